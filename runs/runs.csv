run,date,stage reached,wns_ns,tns_ns,hold_ns,overflow,drc,core_area_um2,cells,note
001,2026-12-24,place,-0.447,-2.65,,,,3011244,22155,scratch top; core Metal5 straps dropped; route adjustments moved to global route
002,2026-12-24,place,-7.125,-7538.51,,,,4477854,74921,first whole RTL; tracker and accumulator paths of 13 to 15 ns in the RTL
003,2026-12-24,place,-3.453,-918.08,,,,4506491,74429,full file list; clock mux cut by mode; error-injection paths of 11.5 ns in the RTL
004,2026-12-24,cts,0.008,0.0,0.050,,,3011244,22155,scratch top; SRAMs 0.45 to 0.56 ns ahead on four early branches
005,2026-12-24,cts (stopped),-3.106,,,,,4506491,74429,run 003 placement; SRAMs 0.44 to 0.57 ns ahead; repair stalled on the RTL path
006,2026-12-24,place,,,,29739,,4506491,74429,run 003 netlist; core Metal5 straps half a row off the followpins; SRAM halo 1 um; supplies connected; shift clock mux; pins by channel; density 0.55; overflow after two congestion passes
007,2026-12-25,global route (stopped),-0.349,-0.36,0.049,about 20000,,4480265,74608,RTL timing commit; placed -0.546 ns at 8.68 and -0.883 ns at 8.333; SRAMs 0.38 to 0.56 ns ahead; global route did not converge over the macro columns
008,2026-12-25,place,-8.054,-395.56,,,,4482677,74829,per-bank grid hand-over copies; frame paths gone; a tracker divider stage mapped as a 35-cell chain misses by 8 ns
009,2026-12-25,place,-1.508,-16.00,,13739,,4500851,75320,radix-4 divider; channel keep-outs tried on run 008 netlist (overflow after two passes); divider spread by an open strip at the core edge
010,2026-12-25,global route (stopped),-0.997,-104.59,-0.068,not converged,,4500851,75320,"keep-outs to the core edge, SRAM ties at their pins; injection path in the grid banks; after the tree setup +0.003 ns; 30 passes without convergence"
011,2026-12-25,cts,-0.548,-1.49,0.050,15420,,4502463,75967,injection compare beside the port select; placed misses only in u_label (35-cell table-enable path); after the tree setup +0.012 ns
012,2026-12-25,detailed route (stopped in the third pass),0.001,0.0,0.050,0,88773 after the first pass,4502463,75967,channel branch buffers; global-route shares 0.30/0.10/0.05/0.05 route with no overflow; after the tree setup and hold from the flow report; SRAMs 0.370 to 0.570 ns ahead
013,2026-12-25,GDS and full sign-off run,-5.078,-1094,-0.309,0,10128 router violations after four passes (limited); 9381 checker markers,4502463,75967,"500 um channel mouths; placed WNS -1.032 ns; after the tree setup +0.006 ns, hold +0.050 ns, SRAMs 0.425 to 0.546 ns ahead; slack from the sign-off run, func slow corner; no repair after the tree"
014,2026-12-25,global route (stopped),-1.058,-138.05,0.050,2778 after 25 passes,,4502463,75967,"680 um channel mouths; placed figures; global route diverged over the macro columns"
015,2026-12-25,detailed route (stopped in the first pass),0.001,0.0,0.050,0,30468 at 60% of the first pass,4502463,75967,"run 012 after the tree with 0.45/0.10/0/0 held back at global route; 15% fewer first-pass violations than run 012"
016,2026-12-25,global route,-0.795,-5.00,0.050,0,,4500851,75502,"register arrays mapped word by word in synthesis; 500 um mouths; eight threads; label table-enable path again"
017,2026-12-25,detailed route (in its ninth pass at this record),-0.251,-0.3,0.033,0,1196 router violations after eight passes,4500851,75502,"run 016 netlist; repair after global route; full router on eight threads; register-port clock tap; chains end on reset flip-flops; SRAM pins on tracks; placed WNS -0.903 ns; slack from the global-route repair"
018,2026-12-25,global route,-0.004,-0.0,0.050,0,,4500851,75502,"flow at the head of main on four threads: rows 2.5 um from macros, clock wires over 300 um buffered; placed WNS -0.556 ns; slack from the global-route repair; 1,503 hold buffers after the tree"
021,2026-12-26,detailed route (antenna loop at this record),,,,0,"76,895 after the first pass; 0 after the 33rd; 16,715 reopened by the antenna diodes, 129 left after thirteen more passes",4500851,75502,"run 018 global route taken through the full router on twelve threads; no GDS yet"
022,2026-12-25,synthesis (modules kept),,,,,,,87715,"logic cells by unit from a synthesis that keeps every module; flat count 75,502 (run 016); not a layout run"
023,2026-12-26,cts (trials on run 018 placement),,,,,,4500851,,"leaf repair in place of the 300 um clock-wire repair: register clock slew 81.6 ps at typical on global route, spread 0.614 ns, 1,160 hold buffers; proposed for the next run, not in the flow"
024,2026-12-26,global route (trials on run 018 floorplan),-0.250,-2.05,0.008,0,,4500851,75502,"shared tie cells (8,048 fewer cells) and a 70% density cap at the middle channel mouths: mouths 57 and 55% after the tree against 88 and 80%; trial B stopped before its global-route database was written; proposed for the next run, not in the flow"
025,2026-12-26,detailed route (pass 17 at this record),-0.043,,0.050,0,"75,214 after the first pass, 41 after pass 16",4500851,75502,"sign-off build (build/base) from synthesis: leaf clock repair, a buffer at each SRAM clock pin, shared ties, 70% cap at the middle channel mouths, antenna margin at global route; placed WNS -0.250 ns (TNS -2.05 ns); slack from the global-route repair; 742 hold buffers after the tree and 241 at global route; router tail beside the parent table"
026,2026-12-26,detailed route (trials on run 013),,,,,"1,871,244 after the fill-stage repair's first router pass; 20,648 to 68,589 after the ECO round's capped router calls",,,"repair on a routed database: fill-stage hook and ECO round 1 taken to the end on copies of run 013; stripped nets routed across kept wires; the fill stage now only reports"
027,2026-12-26,detailed route (trial C at pass 6; run 025 repeated at pass 16),-0.625,-95.3,0.050,0,"trial C: 81,722 after the first pass, 1,890 after pass 5 (93 at the corner; run 025: 2,399, 1,376); run 025 repeated: same counts, 41 after pass 15",4500851,75502,"router tail at the parent table's north-west corner is through traffic between the middle channels; capacity shares there or on Metal4 and Metal5 fail to converge at global route; the table moved 90 um south spreads the demand and the router's violations but costs 0.58 ns at global route (figures of trial C); not taken into the flow yet"
028,2026-12-27,sign-off of the routed base (run 025); base closure round 1 stopped in its reroute,-3.264,-963.6,-0.142,0,"router and antenna loop clean; sign-off: 7 M2.a, 10 M2.b; routing check 21 Metal2 spacing, 3 non-standard, 19,070 minimum-area from the fill stage's extraction",4500851,75502,"route stage resumed from the router's checkpoint (two antenna rounds, 2 h 22 min); sign-off passes LVS, antennas, RTL, equivalence, gate-level bench; func setup and electrical misses from nets routed round SRAM columns and the parent table; fill-stage hook no longer extracts; base closure by ECO rounds added"
029,2026-12-27,base closure round 1: router's first call (leg running at this record),-4.349,-1454.4,0.033,,"27,471 after the first pass, 183 after pass 12 (3 h 35 min on twelve threads); the leg that reroutes the 61 marker nets: 3,997 after its first pass, 420 after its ninth",4500851,75502,"ECO route in a session of its own from a saved global-route database, capped passes and a leg; clock leaf split; timed with sign-off's parasitics after the first call: hold met at every corner, setup worse than round 0 (-3.264 ns) because the round's repairs trusted Steiner estimates on nets that routing stretched; SRAM clock retaps in the closure timed and not taken; typical hold added to the round log"
030,2026-12-27,"base closure round 1 again: edits, router in its first call at this record",0.002,0.0,0.051,,"55,437 after the first pass, 1,034 after pass 9 (first call still running)",4500851,75502,"figures are the round's own estimate (unedited nets with sign-off's parasitics, edited nets stretched 1.9 times), not routed: edited nets estimated as routing made them in run 029; drivers on the worst paths sized by their timed effect after repair_timing stopped at -1.764 ns; 992 cells added, 610 resized, 3,165 nets rerouted; ECO stages stamped by content; same recipe at 8.333 ns on the base before closure: -0.516 ns by estimate, 1.6% of instances"
031,2026-12-27,"base closure round 1: run 030's edits timed after the router's passes 0 to 2; the round routed again with no layer shares and four corners kept out, stopped after pass 9",-1.875,-121.2,-0.009,880,"run 030's edits: 8,938 after pass 2; routed again: 51,635 after the first pass, 549 after pass 8 in 111 minutes (run 030: 1,092 in 156), 548 after pass 9",4500851,75502,"figures with sign-off's parasitics on run 030's edits after three router passes (slew 154, capacitance 68 pins at slow); overflow is the round's incremental global route's; it takes the routed wires as blockages, and 480 of the 482 edited nets routed over 300 um beyond their pin boxes were guided so; rounds now route with no layer shares and keep their guides out of four macro corners; infinite capacity and demand obstructions tried and not used; tail at the parent table's north-west corner, where a TopMetal1 strap's via stacks stand 0.48 um from the macro's edge"
032,2026-12-28,detailed route (pass 44 at this record; base rebuilt from synthesis),-0.363,-1.9,0.050,0,"72,038 after the first pass, 49 after pass 15 (2 h 46 min with pin access), 2 from pass 28 on",4500851,75502,"flow reads per-layer wire RC fitted to sign-off's extraction of run 025 (the platform's gives 0.61 of sign-off's slow capacitance on nets over 1 mm; on run 025's guides the fitted RC reads -2.982 ns against -3.264 ns routed); parent table 26.88 um west, edges 22.4 um clear of the TopMetal1 straps; slack is the global route's repair by the fitted estimate (20 endpoints), not routed; 61 minutes to global route on four threads, 101,277 instances; router's last short on the clock's root net east of the table; stage not ended at this record"
034,2026-12-28,synthesis and placement (21e0eb7); stopped in the tree stage,,,,,,4502463,75445,"RTL with the assign phase bounded at 881 cycles and the count phase without its list rewrite; the outline script sized the core from this netlist to a die over the specification's area, so the outline is now fixed (0.5598 of the fixed core)"
035,2026-12-28,global route (3fb3511),-2.134,-413.3,,0,,4502463,76112,"frozen RTL (frame deadline); after the tree -4.592 ns before repair and -1.190 ns after (run 033: -1.522 and +0.021) at the label queue's entry clock-gate enables: the placer put the union-find engine 560 um south of its queue; slack is the global route's repair by the fitted estimate (812 endpoints), hold not reached; stopped"
036,2026-12-28,global placement (3fb3511),,,,,,4502463,76112,"label engine and queue kept together by a region: an inclusive region was ignored, exclusive fences at 0.5 and 0.3 of the members' area made global placement diverge (GPL-0305); none kept"
033,2026-12-28,"detailed route, no violation after pass 22; antenna loop (236 nets, then 3) stopped at the landing (first freeze e4dd4d6 with default-rule clock roots)",-0.351,-0.772,-0.016,0,"70,162 after the first pass, 47 after pass 12, 2 from pass 15 to 20 (two signal shorts with strap via stacks north of the table), 0 after pass 22 (1 h 58 min on ten threads with pin access)",4500851,75508,"slack with sign-off's parasitics on the router's checkpoint (8 setup endpoints, TNS -0.772 ns; hold -0.016 ns fast on 4); global route's estimate -0.352 ns on 14 endpoints; 19 slew and 31 capacitance pins (OpenSTA, all corners; run 028: 339 and 240 at slow); 42 minutes from synthesis to global route on four threads; core one site narrower than declared because the outline was then derived from the netlist"
037,2026-12-29,"GDS (4 h 19 min from synthesis); detailed route, no violation after pass 17; antenna loop: 222 nets, three rounds (352, 22, 1 diodes) to none, 2 h 3 min; route stage 3 h 21 min (frozen RTL 3fb3511, flow 58c0da6)",-0.499,-4.200,-0.149,0,"71,129 after the first pass, 39 after pass 10, 3 from pass 13 to 15, 0 after pass 17 (1 h 18 min on twelve threads with pin access)",4502463,76112,"label queue's registers placed as a block 258 um north of the parent table and clock gates early in the global placer's timing view (five trials from run 035's floorplan: 035 -1.190 ns after the tree's repair, both changes -0.011 ns); global route -0.732 ns on 20 endpoints by the fitted estimate; slack with sign-off's parasitics on the router's checkpoint (21 setup endpoints, TNS -4.2 ns; hold -0.149 ns fast on 39, tracker to tracker); 21 slew and 34 capacitance pins (OpenSTA, both corners); 34 minutes from synthesis to global route on four threads"
038,2026-12-29,synthesis (trial RTL: runs/038-sorted-list-assign.patch at e5b1b2b),,,,,,,142350,"greedy assignment over sorted pair lists: bench 16 of 16, 1,293 model frames equal to a brute-force greedy, assign 394 cycles for 64 tracks ranking 128 clusters alike, 3,172 for the worst list construction; 142,350 logic cells against 99,000 and the assign unit -0.85 ns alone without wires, so not landed; a lean variant of it (runs/038-lean-assign-rtl.patch, not simulated) 91,074; clustering phases studied in the model only (bound 3,502 + T + 4F cycles, about 10,500 cells estimated)"
039,2026-12-30,"synthesis and CI global placement (main after 01febd5: label find walk, resolve write-back)",,,,,,4502463,76327,"chain frames 21,134 and 20,563 cycles at one lane before, 12,851 and 12,289 after (model = bench); resolve at most 2N + 7 + 2C + 5W; utilization 0.562; the lean greedy assignment (runs/039-lean-assign.patch) passes the bench at 90,611 logic cells but fills 0.616 of the fixed core (FLW-0902), assign phase at most 3,541 cycles, so not landed; the assign deadline stays, its three greedy misses listed in the workload"
040,2026-12-30,"synthesis, flat and by unit (main at ead08e2; the lean patch)",,,,,,4502463,76327,"logic fills 0.5622 of the fixed core, the lean assignment 0.6145 (+240,542 um2); five cycle-exact savings (runs/040-area-savings.patch, bench 16 of 16) bring main to 0.5524 and the lean RTL to 0.6063; about 0.02 of the core can be found, against 0.076 to 0.081 for the lean assignment and a label bound"
041,2026-12-30,"global route (trial: the sorted-list assignment on main with an outline from its netlist, runs/041-lean-assign.patch)",-3.587,-2416.8,,0,,4983964,91283,"landed: resolve keeps 16 passed entries and writes them one a cycle (issue frame G 7,734 to 7,482 cycles at three lanes); trial assignment: 91,283 logic cells, die 2838.72 x 1780.38 um within the locked area, WNS -7.061 ns placed (round counter through the digit minimum into the filter), -3.080 after the tree, -3.587 after global route, no overflow, so not frozen; trial label schedule with core and attached maps (runs/041-label-maps.patch): bench 16 of 16, dense frame label 5,690 to 911, but the label unit 7,651 to 34,038 cells; a searched full frame takes 23,149 cycles of label in either schedule"
