# Detailed routing threads
# Detailed routing takes most of a run and has the machine to itself, so it
# gets 14 threads. The earlier stages keep NUM_CORES, so that two runs can
# share the machine, and each stage repeats exactly at its own count.
set_thread_count 14
