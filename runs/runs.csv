run,date,commit,stage,mode,wns_ps,tns_ps,hold_ps,overflow,drc,cells,area_um2,note
place_free,2026-12-20,932e678,global_place,wide,-232.70,-461.28,28.49,0,not run,53550,8439.49,"No unit fences as in commit 746b275, seed 1, four butterfly units"
place_free,2026-12-20,932e678,place,wide,14.19,0.00,24.04,0,not run,54686,8492.56,"No unit fences, seed 1, 0.6% of the die over the router's fill"
place_units,2026-12-20,932e678,global_place,wide,-167.21,-827.92,16.31,0,not run,54225,8470.66,"Pass-through, north and south-west fenced, band left free at 105%, mux at the centre, layout changes not committed"
place_units,2026-12-20,932e678,place,wide,-20.07,-20.07,17.83,0,not run,55507,8531.01,"Miss at u_rotator/x[11][19], 1.5% of the die over the router's fill, mean of seeds 1 to 3 is +22.0"
cts_trial,2026-12-20,932e678,cts_trial,wide,-31.17,-31.17,-17.75,0,not run,56358,8679.88,"No repair after the tree, insertion 314.5 ps, skew 38.2 ps, pin to mux 51.0 ps over its 50"
cts_trial,2026-12-20,932e678,cts_trial,narrow,58.30,0.00,-17.70,0,not run,56358,8679.88,"Insertion 316.0 ps, match 1.5 ps, pin to mux 52.1 ps over its 50, OR3 sized to x4"
