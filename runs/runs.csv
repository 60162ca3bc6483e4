run,date,commit,level,stage reached,setup WNS (ps),setup TNS (ps),hold WNS (ps),overflow,DRC markers,cell area (um2),note
synth-1,2026-12-23,724e205,pku_slice,synthesis,-32 (estimate),,,,,4898 (3211 macros),first full synthesis; 10902 cells
synth-1,2026-12-23,724e205,pku_top,synthesis,+5 (estimate),,,,,6759,47260 cells with the slices as black boxes
place-1,2026-12-23,76b2fba,pku_top,placement,-824,,,,,,flow mode times scan_en and test_mode as 1 ns paths
place-2,2026-12-23,76b2fba,pku_top,placement,-306,,,,,,functional mode without setup repair
place-3,2026-12-23,76b2fba,pku_slice,placement,+11.4,0,,,,5442 (at CTS),functional mode with setup repair; utilization 57.6%
place-3,2026-12-23,76b2fba,pku_top,placement,+39.2,0,,,,,functional mode with setup repair; utilization 65.5%
route-1,2026-12-23,76b2fba,pku_slice,clock tree,-32.9,-187.0,+8.9,,,5442,trial beyond issue scope
route-1,2026-12-23,76b2fba,pku_slice,detailed route and ECO,-30.6,-177.4,+12.0,not recorded,0,5478,trial; utilization 59.5%
place-4,2026-12-24,67de35e,pku_slice,placement,+17.3,0,,,,,CI flow run in a clean clone; 11283 cells after synthesis; utilization 54.1% at the floorplan and 57.3% placed; 4 chains of 837-838 flops
