run,commit,stage,wns_ps,tns_ps,hold_ps,overflow,drc,cell_area_um2,utilization_pct,note
first_synthesis,c408244,synthesis,,,,,,8737,,four generators; 70336 cells and 9 macros
placement,c0a5585,global placement,-5.9,-113.0,,,,7736,57.2,three generators; func SDC at SS with OCV; 42 failing endpoints
first_routed,before fd82fee,route and sign-off,-6.9,-14.7,-61.3,0,0,8845,59.0,signoff FAIL: setup func SS 4 endpoints; shift hold 16 scan_in paths; 30 scan ports unbuffered; VSS drop 3.46%
second_routed,fd82fee (scan port nets renamed by hand),route and sign-off,11.6,0,4.7,0,0,8851,59.0,signoff FAIL on ir alone: VSS drop 3.46%; recorded in runs/signoff.csv
third_routed,fd82fee,route and sign-off,10.3,0,4.6,0,0,8851,59.0,signoff OPEN: 28 passed; ir open (VSS drop 3.46%)
fourth_routed,430f954 (clean checkout; signed off at b7687e0),route and sign-off,11.6,0,10.4,0,0,8811,58.8,SIGNOFF PASS: 28 passed; first run FAIL on gatesim (bench) and a stale ir row; drop VDD 1.59% VSS 1.95%
rebuild_9f4154f,9f4154f (fresh clone; make signoff end to end),route and sign-off,11.6,0,10.4,0,0,8811,58.8,SIGNOFF PASS: 29 passed with record; own checks pass; 89 min
fifth_routed,0ee2f08 (clean checkout; continued at 1a8bc15 from the clock tree),route and sign-off,10.1,0,5.9,0,0,8820,58.9,SIGNOFF OPEN: 28 passed; mutants 24 of 30 open (pending); clock gates throughout; hold buffers 830 cells (2901 before); idle power 46.27 mW (53.87 before)
release_1.0,5ee1b4f (fresh clone; make signoff end to end),route and sign-off,10.1,0,5.9,0,0,8820,58.9,SIGNOFF OPEN: 29 passed with record; mutants 24 of 30 open (pending); own checks pass; databases equal the fifth build; 168 min
clock_tree_hold,102e5ce with the clock tree and hold change (from the release 1.0 placed database),global route,-0.5,-1.6,15.3,0,,8754,59,RAM clocks ahead of the nearest gate; no dummy loads; hold repaired again at 0.65 of the layer capacitance; sign-off estimate hold FF +14.9 setup SS +15.9 (release +3.4 and +7.7); 1252 hold buffer cells (1485); not routed
sixth_routed,946cfca layout (fresh clone; continued at c190386 from the clock tree; signed off at b17ac49),route and sign-off,17.7,0,11.6,0,0,6218,45.7,SIGNOFF OPEN: 29 passed with record; mutants 24 of 30 open (pending); own checks pass; 43591 synthesized cells (63213); hold buffers 858 top level (830) and 1500 in all (1490); 71.8 mW (81.7)
release_1.1_build,c4b3b13 (fresh clone; make views end to end; signed off at 26a90e2 with make signoff SIGNOFF_FLAGS=--record),route and sign-off,26.3,0,13.1,0,0,6238,45.8,SIGNOFF OPEN: 29 passed with record; mutants 24 of 30 open (pending); rebuilt 9 of 9; own checks pass; 43931 synthesized cells; hold buffers 826 top level (830) and 1254 in all; 71.9 mW; 138 min to views
release_1.1_run,66fa858 (fresh clone; make signoff end to end),route and sign-off,26.3,0,13.1,0,0,6238,45.8,SIGNOFF OPEN: 30 passed with record 22 of 22 and rebuilt 9 of 9; mutants 24 of 30 open (pending); own checks pass; GDS and SPEF equal the release build without dates; 189 min beside a CI run
bridge_first_build,af79669 (fresh clone; make views end to end),route and sign-off,,,,0,0,,,SIGNOFF FAIL on electrical alone: 27 pins over the 320 ps slew limit at SS and 29 at FF on one 71-load net of the predistorter (worst 329.7 ps); 64 min to views
bridge_slvt_swap,4abfd37 (same clone; from finish),finish,,,,0,0,,,driver of the net swapped to SLVT; far sinks 317.3 ps at SS and 326.9 ps at FF in the flow's routed session; not signed off
bridge_fanout,aabe602 (same clone; from global route),route and electrical,,,,0,0,,,fanout limit 40 at the global-route repair; predistorter net passes; 37 SE pins of the split scan-enable tree over at SS (worst 335.9 ps)
bridge_build,ceb9970 (same clone; from global route; views f5f2fce; signed off with make signoff SIGNOFF_FLAGS=--record),route and sign-off,14.4,0,13.2,0,0,6255,45.9,SIGNOFF OPEN: 29 passed; mutants 24 of 30 open (pending); own checks: clock-tree fails at SS (two RAM clock pins 4.3 and 1.5 ps after the latest flip-flop; pending) and gating-share fixed at 42cdb06; 43876 synthesized cells; 72.1 mW
repeat_build,c8fea0c (fresh clone; make signoff SIGNOFF_FLAGS=--record),route and sign-off,14.4,0,13.2,0,0,6255,45.9,same GDS and SPEF without dates as the build of ceb9970; SIGNOFF OPEN: 29 passed; mutants 24 of 30 open; own checks fail on clock-tree alone (two RAM clock pins at SS 4.3 and 1.5 ps after the latest flip-flop); 127 min to views beside another build
ram_clock_build,e3dbe1a (fresh clone; views d4bf743; make signoff SIGNOFF_FLAGS=--record),route and sign-off,13.9,0,13.7,0,0,6251,45.9,RAM clock delay target held a buffer's delay before the latest flip-flop; SIGNOFF OPEN: 29 passed; mutants 24 of 30 open (pending); own checks pass; RAM clocks at SS 250.7 to 283.9 ps within the flip-flops' 231.6 to 297.2 ps; 72.1 mW
release_run,e3dbe1a (same database; fault script of 5c6dd9d),release sign-off,13.9,0,13.7,0,0,6251,45.9,signoff run --release: SIGNOFF FAIL on mutants alone; 30 passed; faults 9 of 9; record 22 of 22 (first release run on this database failed also on the scan_enable_cut fault's script)
