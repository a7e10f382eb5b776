# Register arrays
# The slang frontend reads every unpacked array as a memory, and synthesis
# would widen most of them and renumber their words (back_innovation[0] and [1]
# become one 34-bit word), so the RTL comparison finds no partner for them.
# They are mapped to flip-flops first, word by word.
memory_collect
memory_map
