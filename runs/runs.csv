run,date,stage reached,wns_ns,tns_ns,hold_ns,overflow,drc,core_area_um2,cells,note
001,2026-12-24,place,-0.447,-2.65,,,,3011244,22155,scratch top; core Metal5 straps dropped; route adjustments moved to global route
002,2026-12-24,place,-7.125,-7538.51,,,,4477854,74921,first whole RTL; tracker and accumulator paths of 13 to 15 ns in the RTL
003,2026-12-24,place,-3.453,-918.08,,,,4506491,74429,full file list; clock mux cut by mode; error-injection paths of 11.5 ns in the RTL
004,2026-12-24,cts,0.008,0.0,0.050,,,3011244,22155,scratch top; SRAMs 0.45 to 0.56 ns ahead on four early branches
005,2026-12-24,cts (stopped),-3.106,,,,,4506491,74429,run 003 placement; SRAMs 0.44 to 0.57 ns ahead; repair stalled on the RTL path
