run,date,commit,level,stage reached,setup WNS (ps),setup TNS (ps),hold WNS (ps),overflow,DRC markers,cell area (um2),note
synth-1,2026-12-23,724e205,pku_slice,synthesis,-32 (estimate),,,,,4898 (3211 macros),first full synthesis; 10902 cells
synth-1,2026-12-23,724e205,pku_top,synthesis,+5 (estimate),,,,,6759,47260 cells with the slices as black boxes
place-1,2026-12-23,76b2fba,pku_top,placement,-824,,,,,,flow mode times scan_en and test_mode as 1 ns paths
place-2,2026-12-23,76b2fba,pku_top,placement,-306,,,,,,functional mode without setup repair
place-3,2026-12-23,76b2fba,pku_slice,placement,+11.4,0,,,,5442 (at CTS),functional mode with setup repair; utilization 57.6%
place-3,2026-12-23,76b2fba,pku_top,placement,+39.2,0,,,,,functional mode with setup repair; utilization 65.5%
route-1,2026-12-23,76b2fba,pku_slice,clock tree,-32.9,-187.0,+8.9,,,5442,trial beyond issue scope
route-1,2026-12-23,76b2fba,pku_slice,detailed route and ECO,-30.6,-177.4,+12.0,not recorded,0,5478,trial; utilization 59.5%
place-5,2026-12-24,8cb891b,pku_slice,placement,+17.3,0,,,,,clean-clone CI run; 11168 cells after synthesis; utilization 54.1% then 57.3%; SLVT 5.1%; 4 chains of 837-838 flops
place-5,2026-12-24,8cb891b,pku_top,placement,+33.2,0,,,,,48135 cells after synthesis; utilization 65.8%; SLVT 3.5%; 4 ck_core chains of 3049-3050 flops and 65 ck_cfg flops
signoff-1,2026-12-23,76b2fba,pku_slice,whole sign-off of route-1,-4.3 (output setup),,,,0 (drc pass),,FAIL: slack; parasitics (149 nets partial); electrical; gatesim/equiv/rtl/structure/crossings/power/ir (final netlist not readable); mutants (fixed since)
route-2,2026-12-24,54c17fb,pku_slice,detailed route and ECO,-26.8 (flow timer),,+11.4,0,0,5682,netlist of 11168 cells; utilization 60.0%; targeted sign-off S4 reads +1.7 ps setup and +11.2 ps hold; S5 reads 41.87 mW and IR drop 0.66% VDD 0.65% VSS
signoff-2,2026-12-24,0e5b0a5,pku_slice,sign-off of route-2 (logic layout decks timing groups),+1.7,,+11.2,,0 (drc pass),2361 (standard cells),PASS of all 20 layout and timing checks that ran (slack failed only on its now stale pending row); 15638 placed cells; utilization 60.0%; power 41.87 mW; IR drop 0.66%; function checks not run
flat-1,2026-12-24,7d86aab,pku_top,flat timing of routed slices in the placed top,-29.1 (exponent loop),-222.7,-11.1 (top input ports before hold repair),,,,estimated top wires and ideal clocks; the loop ends in 163 ps of hold cells in the receiving slice
route-3,2026-12-24,b94d639,pku_slice,detailed route and ECO,-25.4 (flow timer),-133.2,+11.8,0,0,5693,exp_row hold from 60 ps and a buffer at every port that meets a register; utilization 60.1%; targeted sign-off reads +3.7 ps setup and +11.3 ps hold; slack electrical clocks sdc parasitics pass
signoff-3,2026-12-24,72d3f42,pku_slice,whole sign-off of route-3,+3.7 (func SS; shift +5752.9),,+11.3 (FF; SS +23.5),,0 (drc pass),2371 (standard cells),SIGNOFF PASS: 28 passed and 6 not applicable; power 41.98 mW; IR drop 0.66%; utilization 60.1%; 15796 placed cells; mutants 29 of 30 and 18 of 20 with three survivors
top-route-1,2026-12-24,e01b036 (scripts) on the RTL of 03:56,pku_top,detailed route and ECO,+0.0 (flow timer),0,+7.8 (FF),0,0,89824 (with slices; 65.8%),trial E5 of the top's new stages on an older netlist; the ECO repaired hold only
top-route-2,2026-12-24,e01b036,pku_top,detailed route and ECO,+6.9 (flow timer; +13.0 after the tree),0,+4.5,0,0,89736 (with slices; 65.7%),"frozen RTL; 47864 cells after synthesis and 71881 placed; SLVT 2.7%; ECO had nothing to repair; flat timing +5.7 ps setup and +1.5 ps hold, exponent loop +50.5 ps"
flat-2,2026-12-24,e01b036,pku_top,flat timing of the final top with eight final slices,+5.7 (func SS; exponent loop +50.5),0,+1.5 (func SS; +4.7 at FF),,,,every corner and mode passes; 82 top drivers carry no parasitics in the flat run
corr-2,2026-12-24,e01b036,pku_top and pku_slice,correlation figures on the final layouts,,,,,,,"wire delay of nets over 20 um misses on every layer (slice medians 17 to 22%, top 20 to 41%); post-route WNS lands 10.4 ps (slice) and 0.4 ps (top) from the post-tree prediction"
signoff-4,2026-12-24,8d31240,pku_slice,whole sign-off of route-3 on the GDS merged again at 06:38,+3.7 (func SS),,+11.3 (FF),,0 (drc pass),2371 (standard cells),SIGNOFF PASS again; the merge had written a new GDS of the same layout and the top's levels check asks for a run on that file
top-signoff-1,2026-12-24,e01b036,pku_top,whole sign-off of top-route-2,+0.9 (func SS; shift +160.0),0,+1.3 (FF; SS +14.9),,0 (drc pass),10129 (standard cells),SIGNOFF FAIL: 26 passed; structure (15 unused register port bits not listed) and levels (slice run on an older copy of its GDS) failed; goals open (unpack 16.36); power 22.5 mW without the slices; 94 min at -j 8
top-signoff-2,2026-12-24,8d31240,pku_top,targeted sign-off (structure levels power ir),,,,,,,structure and levels pass; power 358.3 mW with the slices; IR drop 3.10% VDD and 3.30% VSS against 2% (FAIL) with the bump plan of the integration notes
flat-3,2026-12-24,bbe412b (layout of e01b036),pku_top,flat timing of the final top with eight final slices,+5.7 (func SS; exponent loop +50.5),0,+1.5 (func SS; +4.7 at FF),,,,no loaded net unannotated (82 unloaded drivers); boundary hold at FF +17.4 (slice to top) +53.2 (top to slice) +133.4 (loop); slice registers +11.8 at FF; fails on a SPEF with one net removed
handoff-1,2026-12-24,dd7977f (layout of e01b036),pku_top and pku_slice,hand-off views,,,,,,,19 views written and checked (PASS); fails with one view removed or emptied
corr-3,2026-12-24,copy of the flow (not taken in),pku_slice and pku_top,eco (both levels rebuilt with rules-based wire values),slice -31.7 extracted (flow timer); top +18.4,,slice +11.9; top +2.1,0,,,wire-delay medians slice 12.4 to 18.7% and top 16.0 to 23.1%; routed WNS lands +3.9 ps (slice) and +11.8 ps (top) from the post-tree prediction; global route estimate of the top -27.4 ps against +18.4 extracted
corr-4,2026-12-24,copy of the flow with a 15 ps global route margin (not taken in),pku_slice and pku_top,GDS of both levels,slice -1.6 (output setup func SS; sign-off timing); top +31.9 extracted (flow timer),,slice +11.4 (FF),0,,,global route margin 15 ps; wire-delay medians slice 12.6 to 19.2% and top 15.3 to 22.6%; routed WNS lands +6.5 ps (slice) and +32.4 ps (top) from the post-tree prediction (top FAIL); slice port buffer missing on rot_receive_valid; top sign-off timing not finished in this session
signoff-5,2026-12-24,aa9773b,pku_slice,whole sign-off of the layout of route-3 (same DEF) on the present GDS,+3.7 (func SS outputs; registers +11.9; shift +5752.9),,+11.3 (FF; SS +23.5),,0 (drc pass),2371 (standard cells),SIGNOFF PASS: 28 passed and 6 not applicable; power 41.58 mW; IR drop 0.66%; recorded to runs/signoff.csv
top-pdn-1,2026-12-24,1934b12,pku_top,GDS with the M7 to M9 mesh over the slices,+22.2 (flow timer after the ECO; global route -15.4),,+1.7 (flow timer),0,0 router violations; DRC pass,,IR drop 1.07% VDD and 1.12% VSS with the slices' power (358.2 mW) against 2%; grid and routing checks pass; slice power given by hand in a copy of the configuration; timing sign-off not run
top-pdn-2,2026-12-24,1934b12,pku_top,targeted sign-off (grid routing power ir),,,,,,,"IR drop 1.07% VDD and 1.12% VSS with the slices' power given as 41.98 mW each in a copy of the configuration, bumps every 43.2 um per rail"
top-pdn-3,2026-12-24,1934b12,pku_top,targeted sign-off (ir),,,,,,,"IR drop 1.01% VDD and 1.00% VSS with a bump on every site (285), slices' power given as in top-pdn-2"
top-pdn-4,2026-12-24,1934b12,pku_top,targeted sign-off (ir),,,,,,,"IR drop 1.61% VDD and 1.82% VSS with a bump on every fourth site (80), slices' power given as in top-pdn-2"
top-pins-1,2026-12-24,87020dd,pku_top,global route (stopped),+4.8 (clock tree; flow timer),0,+8.1 (clock tree; flow timer),1,,,"scan_in[36] and scan_out[36] on the west strip; one gcell edge overflows at global route, so the fix is not taken in; floorplan check 17 and 13 pass; without the fix the run reproduces top-pdn-1"
liberty-1,2026-12-24,df78bcf (layout of 7bc62c5),pku_top and pku_slice,"flat timing, slice model against flat timing, clock report and hand-off views of the final layouts",+5.7 (flat func SS),0,"+5.7 (flat func FF; -9.4 before the port reference fix)",,,,"model less flat slack at the slice pins at most -13.4 ps hold and -4.0 ps setup, model above flat by 1.8 ps setup and 3.5 ps hold at most; ck_core skew 41.1 ps at SS over both levels; hand-off abstract matches the pin table, keep-out and M8 and M9 straps"
corr-5,2026-12-24,043eb24,pku_slice,GDS and sign-off timing and electrical,+2.1 (sign-off output setup func SS),,+11.0 (sign-off FF),0,0,5689 (60.1%),"margins clock tree 20 ps, global route 10 ps; flow timer -27.9 ps in mode flow; slack figure +15.2 ps"
corr-5,2026-12-24,043eb24,pku_top,GDS,+15.6 extracted (flow timer),0,+6.8 (flow timer),0,0,89819 (with slices; 65.8%),"slack figure +41.2 ps (FAIL); sign-off not run"
corr-5b,2026-12-24,a1277b8,pku_slice,GDS and sign-off timing and electrical,+6.1 (sign-off output setup func SS),,+11.0 (sign-off FF),0,0,5694 (60.1%),"margins clock tree 5 ps, global route 15 ps; flow timer -22.6 ps in mode flow; slack figure +0.1 ps; wire-delay medians 12.8 to 21.2%"
corr-5b,2026-12-24,a1277b8,pku_top,GDS and sign-off timing and electrical,+54.0 (sign-off func SS),,+0.2 (sign-off FF),0,0,89975 (with slices; 65.9%),"slack figure +18.5 ps; wire-delay medians 16.3 to 23.8%; flat timing FAIL (hold -12.5 ps SS and -4.8 ps FF at the input ports)"
corr-6a,2026-12-24,043eb24 with trial route scripts,pku_slice,detailed route and ECO,-28.5 (flow timer; mode flow),-127.1,+12.0,0,0,5691 (60.1%),"route adjustments M3 0.3 and M5 0; 34758 um of M3 guides left; not taken in"
corr-6b,2026-12-24,043eb24 with trial route scripts,pku_slice,global route,,,,1 gcell (29),,,"route adjustments M3 0.4 and M5 0; stopped at overflow"
corr-6c,2026-12-24,a1277b8 with trial route scripts,pku_slice,detailed route and ECO,-23.4 (flow timer; mode flow),-111.5,+12.0,0,0,5698 (60.2%),"layer range M4 to M6 for 2133 nets over 20 um; layers agree but wire-delay medians 13.9 to 23.0% (M5 15.6%); not taken in"
bench-tput-2,2026-12-24,1e3c116,pku_top and pku_slice,"function checks, GDS of both levels and timing sign-off","top +11.3 (func SS, sign-off reports); slice +3.7 (func SS outputs)",,"top +6.0 (FF); slice +11.3 (FF)",,,,"held scale write and operand reads ahead of the rotation at four rows: steady state 16.000 at seed 1 (bench), mixed 16.228, even stride 16.000; seeds 1 to 60 average 16.138 against 16.364; top mutants 27 of 30, slice 29 of 30; coverage 100%"
mutants-3,2026-12-24,7fc0ee6,pku_top and pku_slice,"mutant check (design, bench, coverage, mutants) and proofs of the survivors",,,,,,,"check unchanged: top 27 of 30 and 17 of 20, slice 29 of 30 and 18 of 20; proved in stated scopes: top 15, 20, 27 and slice 97, 108; open: top 90, 93, 100 and slice 0"
top-signoff-3,2026-12-24,7bc62c5 (layout of 1934b12),pku_top,whole sign-off of top-pdn-1,+23.5 (func SS; shift +174.4),0,"-1.3 (FF, 2 ends; SS +11.0)",,0 (drc pass),10069 (standard cells),"SIGNOFF FAIL: 27 passed; slack (hold at FF) and record failed; goals open (unpack 16.013); IR drop 1.06% VDD and 1.11% VSS with the slices from signoff-5; power 351.9 mW; 116 min at -j 5"
eco-hold-1,2026-12-24,60e51c7,pku_top,ECO and targeted sign-off (timing),+10.2 (func SS; sign-off),0,+4.1 (FF; sign-off),0,,,"ECO repairs hold below 5 ps: 2258 nets touched, 374 routed again; flow timer hold +7.2 ps and setup +8.9 ps; every slack item passes"
closing-1,2026-12-24,777db2d,pku_slice,"whole sign-off from a clean checkout (record, then release)",+3.7 (func SS outputs; registers +11.9; shift +5752.9),0,+11.3 (FF; SS +23.5),,0 (drc pass),2371 (standard cells),"SIGNOFF PASS: 28 passed; release run SIGNOFF PASS, 29 passed; IR drop 0.66%; power 41.57 mW; recorded to runs/signoff.csv"
closing-1,2026-12-24,777db2d,pku_top,whole sign-off from a clean checkout (record),+8.7 (func SS; shift +134.6),0,+9.3 (FF; SS +27.7),0,0 (drc pass),10254 (standard cells),"SIGNOFF PASS: 29 passed; IR drop 1.06% VDD and 1.11% VSS; power 352.0 mW; unpack 16.000; own checks pass except the wire-delay correlation; 118 min at -j 8; release run not finished at landing"
release-1,2026-12-24,daef414 (design of 777db2d),pku_slice,release run from a clean checkout (make signoff --release),+3.7 (func SS; shift +5752.9),0,+11.3 (FF; SS +23.5),,0 (drc pass),2371 (standard cells),SIGNOFF PASS with release bars: 29 passed; record 24 of 24; same figures as closing-1
release-1,2026-12-24,daef414 (design of 777db2d),pku_top,release run from a clean checkout (make signoff --release),+8.7 (func SS; shift +134.6),0,+9.3 (FF; SS +27.7),0,0 (drc pass),10254 (standard cells),SIGNOFF PASS with release bars: 30 passed; record 26 of 26; own checks pass except the wire-delay correlation; 118 min at -j 8
margins-1,2026-12-24,6314758,pku_slice,"flow to GDS and views, then sign-off timing and electrical",+4.5 (func SS; sign-off; flow timer -25.1 in mode flow),0,+11.4 (FF; sign-off; SS +21.9),0,0,,"one margin table (placement 0, clock tree 5, global route 5, ECO 10 ps) and setup repair on the global routes: -22.0 to -23.6 ps there (exp_slice outputs); slack figure +4.1 ps; SIGNOFF PARTIAL, 8 of 8 selected checks passed"
margins-1,2026-12-24,6314758,pku_top,"flow to GDS, then sign-off timing and electrical",+15.0 (func SS; sign-off; shift +202.4),0,+7.7 (FF; sign-off; SS +25.7),0,0,,"repair on the global routes took -25.7 to +19.2 ps (7774 cells resized, SLVT 6.4%); slack figure +26.7 ps; flat timing setup +10.5, hold +22.9 SS and +10.0 FF; SIGNOFF PARTIAL, 8 of 8 selected checks passed; 84 min at -j 4"
mutants-5,2026-12-24,73705a0,pku_top and pku_slice,"mutant check (design, bench, coverage, mutants) and split proofs of the four open survivors",,,,,,,"check unchanged: top 27 of 30 and 17 of 20, slice 29 of 30 and 18 of 20; proved in a stated scope: top 93 (lemma by pdr in 504 s, miter by the sweep); open: top 90 (miter no answer in 1800 s), top 100 and slice 0 (lemmas no answer)"
closing-2,2026-12-25,7b9597b,pku_slice,"whole sign-off from a clean checkout (record, then release)",+4.5 (func SS outputs; registers +46.1; shift +5757.9),0,+11.4 (FF; SS +21.9),0,0 (drc pass),2359 (standard cells),"SIGNOFF PASS: 28 passed; release run SIGNOFF PASS, 29 passed; IR drop 0.66%; power 41.56 mW; slack figure +4.1 ps; recorded to runs/signoff.csv"
closing-2,2026-12-25,7b9597b,pku_top,"whole sign-off from a clean checkout (record, then release)",+15.0 (func SS; outputs +77.3; shift +202.4),0,+7.7 (FF; SS +25.7),0,0 (drc pass),10530 (standard cells),"SIGNOFF PASS: 29 passed; release run SIGNOFF PASS, 30 passed, record 26 of 26; IR drop 1.06% VDD and 1.11% VSS; power 352.5 mW; slack figure +26.7 ps; own checks pass except the wire-delay correlation; 123 min at -j 6"
seeds-1,2026-12-25,a902912 (RTL of 7b9597b and its patched copy),pku_top,RTL,,,,,,,"the bench's 11 runs at seeds 1 to 500 with Verilator: on release 1.1 only workload fails, at 38 of 500 seeds (CB2_STATE occupancy 1 or 3 too high, a push applied after a CBn_CONF write); the patched RTL passes all 5500 runs"
eco-1,2026-12-25,f58aeaa,pku_top,"functional ECO on release 1.1's routed top, seven builds, then sign-off trials",+8.8 (flow timer; build 7),0,+9.3 (flow timer),,0 router violations,10551 (standard cells),"16 new and 24 changed registers, 305 cone cells; 321 created, 139 removed, 2 hold buffers; frozen passes with 139 removed and 16 new clock sinks listed; trials stopped on net names (power, IR) and on three unbuffered ports (electrical), both fixed"
closing-3,2026-12-25,f58aeaa,pku_slice,"whole sign-off from a clean checkout (record, then release)",+4.5 (func SS outputs; registers +46.1; shift +5757.9),0,+11.4 (FF; SS +21.9),0,0 (drc pass),2359 (standard cells),"release 1.1's slice rebuilt unchanged; SIGNOFF PASS: 28 passed; release run SIGNOFF PASS, 29 passed"
closing-3,2026-12-25,f58aeaa,pku_top (pku_top_eco),"release 1.1 rebuilt, functional ECO, whole sign-off from a clean checkout (record, then release)",+15.8 (func SS; outputs +73.4; shift +200.1),0,+7.3 (FF; SS +22.7),0,0 (drc pass),10551 (standard cells),"SIGNOFF PASS: 30 passed (frozen included); release run SIGNOFF PASS, 31 passed, record 26 of 26; IR drop 1.06% VDD and 1.11% VSS; power 352.5 mW; seed cases 49 of 49; own checks pass except the wire-delay correlation; make signoff 76 min at -j 6"
bench-windows-1,2026-12-25,7cc3864 (RTL of 50237b3),pku_top,"RTL, bench check of sign-off",,,,,,,"workload run over 16 steady, 4 even-stride and 4 mixed windows, each mix from its own seed: steady worst 19.069 (mean 16.813, best 16.000), even stride worst 18.286, mixed worst 21.179, pack 32.000 in every window; the goal of 16 is missed at high transposed shares; bench 16 of 16 pass; on release 1.1 the run fails at 12 of seeds 1 to 500 (T8), which are now the workload seed cases"
bank-plan-1,2026-12-25,dbcf4f4,both,"RTL of the frame plan, bench at seeds 1 to 60; trial layouts to GDS and sign-off runs",-19.6 (slice flow timer; sign-off slack passes); top +19.4 (flow timer),0,slice +10.1 and top +3.4 (flow timer),0,0 (drc pass),2628.6 (slice standard cells after layout),"steady and even-stride windows 16.000 at seeds 1 to 60 (960 and 240 windows), mixed worst 17.081; 660 of 660 bench runs pass; slice sign-off passes every check but record; slice cells 2007.6 um2 after synthesis in the frozen core (55.86%); exponent pins moved beside the me_ pins: exp_slice -31.7 to -19.6 ps by the flow timer"
closing-4,2026-12-25,42cd7e5,pku_slice,"release 2.0, whole sign-off from a clean checkout (record, then release)",+8.8 (func SS outputs; registers +41.6; shift +5744.1),0,+9.8 (FF; SS +18.3),0,0 (drc pass),2628.6 (standard cells),"SIGNOFF PASS: 28 passed; release run SIGNOFF PASS, 29 passed, record 30 of 30; IR drop 0.66%; power 41.95 mW; slack figure +2.8 ps; utilization 55.86% of the frozen core (missed); recorded to runs/signoff.csv"
closing-4,2026-12-25,42cd7e5,pku_top,"release 2.0, whole sign-off from a clean checkout (record, then release)",+22.4 (func SS; outputs +100.9; shift +332.3),0,+4.3 (FF; SS +10.6),0,0 (drc pass),10943.3 (standard cells),"SIGNOFF PASS: 29 passed; release run SIGNOFF PASS, 30 passed, record 32 of 32; IR drop 1.07% VDD and 1.12% VSS; power 356.2 mW; slack figure +26.6 ps; flat setup +26.2, hold +2.8 SS / +6.2 FF; seed cases 22 of 22; own checks pass except utilization and the wire-delay correlation; make signoff 75.5 min at -j 8"
mutants-6,2026-12-25,652b750,pku_top and pku_slice,"mutant check (design, bench, mutants), port records of the eight survivors, and the clamp and FIFO gate proofs keyed again",,,,,,,"check unchanged: top 27 of 30 and 17 of 20, slice 29 of 30 and 19 of 20; no port differed in any cycle of the twelve runs on any survivor, so no check was added; proved in stated scopes: top 14 (3 s) and top 20 (333 s); not proved on this RTL: top 27, 91, 96, 103 and slice 0, 100"
mutants-7,2026-12-25,896fdf8,pku_top and pku_slice,"miter proofs of the staging read enable, operand A filling flag and rotator valid survivors, keyed to release 2.0's draw",,,,,,,"proved in stated scopes: top 27 (47 s), slice 100 (86 s), top 96 (lemmas 149 s, miter by the sweep in 1 s) and top 91 (lemmas 1 s, miter 225 s); each free-input line differs; mutant check not run again; not run on release 2.0: the top100, slice0 and slice108 lines"
closing-5,2026-12-25,5069538,pku_slice,"release 2.0 at its release commit, whole sign-off from a clean checkout (record, then release)",+8.8 (func SS outputs; registers +41.6; shift +5744.1),0,+9.8 (FF; SS +18.3),0,0 (drc pass),2628.6 (standard cells),"same final DEF and netlist as closing-4; SIGNOFF PASS: 28 passed; release run SIGNOFF PASS, 29 passed, record 30 of 30; mutants 29 of 30 and 19 of 20"
closing-5,2026-12-25,5069538,pku_top,"release 2.0 at its release commit, whole sign-off from a clean checkout (record, then release)",+22.4 (func SS; outputs +100.9; shift +332.3),0,+4.3 (FF; SS +10.6),0,0 (drc pass),10943.3 (standard cells),"same final DEF and netlist as closing-4; SIGNOFF PASS: 29 passed; release run SIGNOFF PASS, 30 passed, record 32 of 32; own checks as in closing-4; make signoff 70.7 min at -j 8"
area-1,2026-12-25,f58aeaa and 5069538,pku_slice,synthesis with every module kept,,,,,,1845.0 (1.2) and 2063.9 (2.0) standard cells,"area by unit and cell class for releases 1.2 and 2.0 (runs/area-1.rst); flat 2014.3 um2 for 2.0, 55.86% of the frozen core"
area-2,2026-12-25,a3aa26e,pku_slice,placement,+14.0 (placement estimate),0,,,,1919.6 (synthesis),"lane registers loaded without shared selects, byte and quarter clock gates, bank-order block registers; sizing 54.86%"
area-3,2026-12-25,5c1a610,pku_slice,placement,+14.6 (placement estimate),0,,,,1891.4 (synthesis),"pack row register keeps 18 bits a value; sizing 54.56%"
area-4,2026-12-25,4f15da0,pku_slice,placement,+16.4 (placement estimate),0,,,,1851.1 (synthesis),"narrow pack input register, byte groups, scale mask selected by cmd_slice_id; sizing 54.13%"
area-5,2026-12-25,b3c35e8,pku_slice,placement,+17.8 (placement estimate),0,,,,1811.8 (synthesis),"two scale registers per unpack lane, word 4 waits for its fill buffer; sizing 53.72%; bench passes"
clock-layers-1,2026-12-25,5069538 with the clock hook,pku_slice,ECO and sign-off slack and electrical,+9.5 (func SS; sign-off),,+2.3 (FF; sign-off),0,0,,"every clock net held to M4 to M6: 1.2% of the clock wire on M2 and M3 against 45.7%"
closing-6,2026-12-25,6494298,pku_slice,whole sign-off from a clean checkout,+15.1 (func SS; sign-off),0,+11.3 (FF),0,0 (drc pass),2371.7 (standard cells),"SIGNOFF PASS, 28 passed; liberty-vs-flat fails on 224 scale mask pins"
closing-6,2026-12-25,6494298,pku_top,sign-off stopped after 23 groups passed,,,,0,,,"slack figure +36.9 ps (routed +42.5 against prediction +5.6); stopped by hand for closing-7"
route-3,2026-12-25,1eb7da8,pku_top,ECO from the clock tree stage of closing-6,+3.0 (flow timer after the ECO),0,+9.7 (flow timer),0,,,"repair on the global routes kept to failing paths: +16.9 ps after it against +33.8; slack figure +16.8 ps"
closing-7,2026-12-25,1eb7da8,pku_slice,"release 2.1, whole sign-off from a clean checkout (record, then release)",+7.4 (func SS outputs; shift +5752.3),0,+11.3 (FF; SS +27.5),0,0 (drc pass),2368.3 (standard cells),"SIGNOFF PASS: 28 passed; release run SIGNOFF PASS, 29 passed, record 30 of 30; sizing 53.80%; mutants 30 of 30 and 17 of 20"
closing-7,2026-12-25,1eb7da8,pku_top,"release 2.1, whole sign-off from a clean checkout (record, then release)",+7.2 (func SS; shift +269.0),0,+9.4 (FF; SS +24.0),0,0 (drc pass),10665.4 (standard cells),"SIGNOFF PASS: 29 passed; release run SIGNOFF PASS, 30 passed, record 32 of 32; slack figure +18.6 ps; mutants 27 of 30 and 17 of 20; make signoff 76.2 min at -j 8"
seeds-2,2026-12-25,2d81d8e,pku_top and pku_slice,testbench at seeds 1 to 500,,,,,,,"5,457 of 5,500 pass; 43 stalls runs fail in the testbench's last phase, the same seeds as on release 2.0's RTL"
mutants-8,2026-12-25,d2df293,pku_top and pku_slice,miter and equivalence proofs keyed to release 2.1's draw,,,,,,,"proved: top 14, 21, 27, 91, 96, slice 91, 100, slice 98 for whole words; top 106 lemmas hold, miter undecided after 1200 s; slice0 and slice108 lines dropped"
metal-eco-1,2026-12-25,4fb0b90,pku_slice,"metal-only change on the routed slice with spare cells (base built by ac0e513), not released",-25.5 (flow timer; sign-off +6.9),-142.1 (flow timer),+11.8 (flow timer; sign-off +11.2 at FF),,0 (drc pass),2389.4 (sign-off),"spare inverter pair of group 00 on _09763_: 4 nets rerouted, 16,509 held unchanged, no cell changed; stage 16 s; equiv-slice-final PASS; check_base_layers PASS, 16 base layers; SIGNOFF PASS, 29 passed, with --record; metal-eco cases 9 of 9, base-layer cases 5 of 5; make metal-eco-top not run"
conf-count-1,2026-12-25,34b0f96,pku_top,"directed run conf_count on the RTL, make conf-count",,,,,,,"fails 1 of 4 cases: after 4 CBn_CONF writes during a waiting push, CB1_STATE occupancy 1 against 0; 0, 3 and 5 writes pass; listed as conf-count"
seeds-3,2026-12-25,157e1b3,pku_top and pku_slice,testbench at seeds 1 to 500,,,,,,,"5,500 of 5,500 pass with the stalls run's last phase configuring cb2 and the MXFP4 scale register check bound; make seed-regression SEED_JOBS=8"
mutants-9,2026-12-25,94a2f35,pku_top and pku_slice,"signoff --only lock,design,bench,coverage,mutants on release 2.2's testbench",,,,,,,"top 27 of 30 and 17 of 20, lines and branches 100%; slice 30 of 30 and 18 of 20 (slice 98 now caught by formats), lines 100%, branches 99.68%; survivors top 14, 21, 27, 91, 96, 106, slice 91, 100"
mutants-8b,2026-12-25,395dbac,pku_top,"top 106: port search on the bench and a split miter proof in scope staging_entries",,,,,,,"120 bench runs on the mutated RTL passed with 14 cut block reads, so no test; rotation_staging's sweep now expects differs (its send register differs in simulation); staging_entries lemmas proved (19 s) and seen to fail on the mutant (frame 27); parts given and rest undecided after 600 s; top 106 open"
spares-1,2026-12-25,96ab09b,pku_slice,"spare cells, to final (flow timer), then sign-off timing",+6.5 (func SS sign-off; flow -23.2),0,+11.2 (FF sign-off),0,,2389.4 (standard cells),"11 groups, 143 cells, 13.3 um2; sizing 53.94%"
spares-1,2026-12-25,96ab09b,pku_top,"spare cells: stacked, none and ring builds to final (flow timer)",+5.3 (ring; stacked -18.0),,+9.3,0,,,"global routes -68.5 ps stacked, -15.6 without spares, -32.0 on the ring; 28 groups, 840 cells, 80.8 um2"
closing-8,2026-12-26,45df1f5,pku_slice,"release 2.2, whole sign-off from a clean checkout (record, then release)",+6.5 (func SS outputs; shift +5774.1),0,+11.2 (FF; SS +25.9),0,0 (drc pass),2389.4 (standard cells),"SIGNOFF PASS: 28 passed; release run SIGNOFF PASS, 29 passed, record 30 of 30; sizing 53.94% with spare cells; mutants 30 of 30 and 18 of 20"
closing-8,2026-12-26,45df1f5,pku_top,"release 2.2, whole sign-off from a clean checkout (record, then release)",+8.2 (func SS; shift +280.9),0,+8.6 (FF; SS +19.5),0,0 (drc pass),10739.2 (standard cells),"SIGNOFF PASS: 29 passed; release run SIGNOFF PASS, 30 passed, record 32 of 32; slack figure +9.7 ps; mutants 27 of 30 and 17 of 20; make signoff 96.9 min at -j 8, failing conf-count and correlation"
directed-23,2026-12-26,d39e3d0,pku_top,"directed runs of stale updates, a pack in the clear's cycle, NoC requests across a register write and the operation streams, on RTL only",,,,,,,"every new case fails on release 2.2's RTL and passes on 1660b3f; op_streams c pack 49.709 on 2.2, 32.000 mended; review cases: the clear case fails only on its bad copy, case d in the review's order hangs with rings of eight and nine, so it takes the legal order"
layout-23,2026-12-26,1660b3f,pku_top,"top laid out again to final (flow timer), RTL of 1660b3f",+11.1 (flow; global routes -56.9),0,+9.7 (flow),0,,"7381.9 synthesized","12,979 flops (+172); 81,340 cells final; first sign-off run stopped at gatesim: the slice's assertion fired from start state seed2"
layout-23,2026-12-26,f66ca37,pku_top,"top laid out to final (flow timer), rings of nine",+12.7 (flow; global routes -25.8),0,+9.4 (flow),0,,"7413.0 synthesized","13,131 flops; rings returned to eight in c838574, whose netlist and layout equal 1660b3f's"
closing-9,2026-12-26,206dfce,both,"release 2.3 closing run from a clean checkout, stopped after the top's power check",,,,0,,,"slice SIGNOFF PASS 28 passed; top electrical fails on one pin (rebuffer30779/A 344.8 ps against 320 ps); bad-input case of the slack figure passes at 5 ps; seed regression 5,500 of 5,500; fixed in 1859b9d and 5bbe368"
closing-10,2026-12-26,a650f3b,pku_slice,"release 2.3, whole sign-off from a clean checkout (record)",+6.5 (func SS outputs; shift +5774.1),0,+11.2 (FF; SS +25.9),0,0 (drc pass),2389.4 (standard cells),"SIGNOFF PASS: 28 passed; layout byte for byte release 2.2's; mutants 30 of 30 and 18 of 20"
closing-10,2026-12-26,a650f3b,pku_top,"release 2.3, whole sign-off from a clean checkout (record)",+14.0 (func SS; shift +208.1),0,+8.1 (FF; SS +22.8),0,0 (drc pass),11160.2 (standard cells),"SIGNOFF PASS: 29 passed; slack figure -4.6 ps; mutants 27 of 30 and 17 of 20; make signoff 107.6 min at -j 8, failing only correlation"
directed-24,2026-12-26,db8391e,pku_top,"directed runs of unpacks done once read, op_streams cases d and e, on RTL only at 4 and 2 pack lanes",,,,,,,"cases d and e time out on release 2.3's RTL at both lane counts (case d at cycle 9348, case e at 13368 at 4 lanes) and on the patched copy; every directed run, conf_count and the 22 seed cases pass on the mend of b0eb1c3"
layout-24,2026-12-26,b0eb1c3,pku_top,"top laid out again to final (flow timer), RTL of b0eb1c3",+16.8 (flow; global routes +7.3),0,+9.9 (flow),0,,"7410.1 synthesized","13,019 flops (+40; 988 in the command unit); 78,461 cells final; slice netlist byte for byte release 2.3's"
closing-11,2026-12-26,af29c42,pku_slice,"release 2.4, whole sign-off from a clean checkout (record)",+6.5 (func SS outputs; shift +5774.1),0,+11.2 (FF; SS +25.9),0,0 (drc pass),2389.4 (standard cells),"SIGNOFF PASS: 28 passed; layout byte for byte release 2.3's; mutants 30 of 30 and 18 of 20"
closing-11,2026-12-26,af29c42,pku_top,"release 2.4, whole sign-off from a clean checkout (record)",+19.8 (func SS; shift +465.0),0,+9.4 (FF; SS +26.7),0,0 (drc pass),10919.2 (standard cells),"SIGNOFF PASS: 29 passed; slack figure +15.6 ps; mutants 27 of 30 and 17 of 20; make signoff 138.4 min at -j 8, failing only correlation"
