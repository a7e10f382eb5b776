# After global placement: ties in front of their SRAM pins, and the label
# queue's block released to the later stages
source $::env(FLOW_SCRIPTS)/ties.tcl
source $::env(FLOW_SCRIPTS)/queue_block.tcl
queue_block_release
