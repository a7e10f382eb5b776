# pianette, func mode
set ::pianette_mode func
source flow/constraints/pianette.sdc
