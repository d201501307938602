run,date,commit,stage,mode,wns_ps,tns_ps,hold_ps,overflow,drc,cells,area_um2,note
place_free,2026-12-20,932e678,global_place,wide,-232.70,-461.28,28.49,0,not run,53550,8439.49,"No unit fences as in commit 746b275, seed 1, four butterfly units"
place_free,2026-12-20,932e678,place,wide,14.19,0.00,24.04,0,not run,54686,8492.56,"No unit fences, seed 1, 0.6% of the die over the router's fill"
place_units,2026-12-20,932e678,global_place,wide,-167.21,-827.92,16.31,0,not run,54225,8470.66,"Pass-through, north and south-west fenced, band left free at 105%, mux at the centre, layout changes committed in ed7d23d"
place_units,2026-12-20,932e678,place,wide,-20.07,-20.07,17.83,0,not run,55507,8531.01,"Miss at u_rotator/x[11][19], 1.5% of the die over the router's fill, mean of seeds 1 to 3 is +22.0"
cts_trial,2026-12-20,932e678,cts_trial,wide,-31.17,-31.17,-17.75,0,not run,56358,8679.88,"No repair after the tree, insertion 314.5 ps, skew 38.2 ps, pin to mux 51.0 ps over its 50"
cts_trial,2026-12-20,932e678,cts_trial,narrow,58.30,0.00,-17.70,0,not run,56358,8679.88,"Insertion 316.0 ps, match 1.5 ps, pin to mux 52.1 ps over its 50, OR3 sized to x4"
synth_bfu2,2026-12-20,932e678,synthesis,wide,,,,,,41980,14056.92,"First synthesis of the full design with NUM_BFU = 2, macros included; worst path +2.4 ps by the synthesis estimate"
synth_bfu4,2026-12-20,932e678,synthesis,wide,,,,,,50966,15278.36,"First synthesis with NUM_BFU = 4, nearest 50,000 cells, so the top sets it"
place_final,2026-12-20,653071d,place,wide,8.66,0.00,7.82,0,not run,55429,8524.74,"make place and make mode-timing, ideal clocks, 54.05% at the floorplan and 55.58% placed"
place_final,2026-12-20,653071d,place,narrow,78.68,0.00,7.82,0,not run,55429,8524.74,"make mode-timing, ideal clocks"
place_final,2026-12-20,653071d,place,shift,605.96,0.00,7.82,0,not run,55429,8524.74,"make mode-timing, ideal clocks"
cts_trial_final,2026-12-20,653071d,cts_trial,wide,-30.51,-60.24,-57.69,0,not run,56281,8694.75,"No repair after the tree; insertion 314.9 ps, skew 39.3 ps, SLVT 10.6%"
cts_trial_final,2026-12-20,653071d,cts_trial,narrow,,,,0,not run,56281,8694.75,"Insertion 318.3 ps, match 3.4 ps, skew 39.3 ps"
