# pianette, shift mode
set ::pianette_mode shift
source flow/constraints/pianette.sdc
