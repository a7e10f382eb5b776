# pianette 120 MHz revision, shift mode (40 ns, as in the base revision)
set ::pianette_mode shift
source flow/constraints/pianette.sdc
