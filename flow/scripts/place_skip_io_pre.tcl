# Before the first global placement: the label queue's block (queue_block.tcl)
# Its centre stands 258 um north of the parent table's top edge and 60 um east
# of its east edge, between the engine's reads and the neighbour search.
source $::env(FLOW_SCRIPTS)/queue_block.tcl
queue_block_place 1500 1200 0.5
