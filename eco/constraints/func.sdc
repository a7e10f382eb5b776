# pianette 120 MHz revision, func mode
# The period comes from CLK_PERIOD_NS (8.333 ns), which the ECO make fragment
# and the ECO sign-off configuration both set.
if {![info exists ::env(CLK_PERIOD_NS)]} {
  error "eco func.sdc: CLK_PERIOD_NS is not set, so the clock would fall back to the base period"
}
set ::pianette_mode func
source flow/constraints/pianette.sdc

# Setup uncertainty of clk is held at the specification's least value, 3% of
# the base period (0.2604 ns), because that bar binds this revision too. It is
# 0.01 ns more than 3% of 8.333 ns, which pianette.sdc would set.
set_clock_uncertainty -setup 0.2604 [get_clocks clk]
