# Deliberate test input: the func constraints plus one that matches nothing,
# which the placed-database check must reject
source flow/constraints/func.sdc
set_false_path -from [get_ports no_such_port]
