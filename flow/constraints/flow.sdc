# pianette, flow mode
set ::pianette_mode flow
source flow/constraints/pianette.sdc
