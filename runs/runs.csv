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
cts,2026-12-20,389c402,cts,wide,20.48,0.00,10.20,0,not run,56599,8744.97,"Tree as in the trial, budgets from the mean arrival, setup repair then hold repair at a 10 ps margin (256 buffers); insertion 316.9 ps, skew 41.2 ps"
cts,2026-12-20,389c402,cts,narrow,94.30,0.00,10.20,0,not run,56599,8744.97,"make cts-timing; insertion 320.3 ps, match 3.4 ps"
cts,2026-12-20,389c402,cts,shift,505.22,0.00,-139.79,0,not run,56599,8744.97,"make cts-timing; hold TNS -7150.32 ps at the D pins of 70 flops (6 synchronizer stages) and at scan_out[15], not repaired"
global_route,2026-12-20,389c402,global_route,wide,12.68,0.00,11.40,66,not run,56685,8753.23,"Signals on M1-M7, trunks on M6-M7, adjustments 0.6/0.45/0.2/0.15, bus rule lifts 89% of the pass-through to M6-M7; overflow only against the adjusted capacity"
global_route,2026-12-20,389c402,global_route,narrow,105.11,0.00,11.40,66,not run,56685,8753.23,"make global-route-timing"
global_route,2026-12-20,389c402,global_route,shift,481.95,0.00,-69.13,66,not run,56685,8753.23,"make global-route-timing; hold TNS -2362.86 ps, not repaired"
grt_scenes,2026-12-20,99c3a43,global_route,all,12.85,0.00,5.40,62,not run,59557,8931.24,"Six scenes (wide, narrow, shift at SS and FF) repaired together, HB delay cells freed, hold margin 4 ps, 2,958 cells added; worst of all scenes"
drt_pin_stripes,2026-12-20,99c3a43,detail_route,all,,,,62,1557,59557,8931.24,"1,343 markers at the pin edges of two bank pairs: M5 supply stripes within 1 um of the edge (runs/routing.rst)"
drt_pin_vias,2026-12-20,99c3a43,detail_route,all,,,,78,1786,59435,8875.47,"Stripes cut near pin edges; markers where V4 vias land on macro pins beside the macros' M4 supply stubs"
drt_pair_gap,2026-12-20,99c3a43,detail_route,all,,,,78,26,59435,8875.47,"M5 blockage along pin edges; 26 markers between back-to-back macros 10 and 20 nm apart"
final_first,2026-12-20,3503382,final,all,25.98,0.00,4.54,71,0,61203,9021.74,"Pair gap 0.1 um, fill before routing; extracted with the SDC derates; worst hold shift FF; flow's own extraction"
signoff_first,2026-12-20,3503382,signoff,all,37.37,0.00,4.33,,0,61203,9021.74,"Whole sign-off run: FAIL on rtl (false loop), electrical (382 ports unbuffered, 21 pins 5 ps over slew), ir (10.6%/10.9%, estimates with the specification's macro powers) and stale pending rows (runs/signoff_first.rst)"
final_buffered,2026-12-20,6cef4a2,final,all,13.41,0.00,9.52,45,0,60936,9002.76,"Crossbar without the false loop, port buffers, 10% slew and load margins; flow's own extraction"
final_grid,2026-12-20,385c664,final,all,32.97,0.00,5.39,,0,61062,,"Power grid with M7 at 5.4 um and M8 at 10.8 um, port buffers; flow's own extraction"
signoff_run3,2026-12-21,560ade5,signoff,all,,,,,,61062,,"Stopped after structure: loops and fighting drivers where the port buffers left the logic on a net named like the port (commit e701188 mends it)"
signoff_whole,2026-12-21,e701188,signoff,all,41.50,0.00,4.30,,0,61062,9002.38,"Whole sign-off run: every check passes but electrical (40 pins over the 320 ps slew limit at SS, scan_en tree and HB cells); IR 1.85% VDD, 1.68% VSS; 186 mW; IR, power and macro-path slack are estimates (specification's macro powers, typical-only macro views)"
signoff_electrical,2026-12-21,e2e40cf,signoff,all,40.62,0.00,2.59,,,61065,9002.38,"--only electrical,slack after a repair_design behind hold repair: 43 pins still over, all on the scan_en tree"
signoff_case_ports,2026-12-21,f8b6fda,global_route,all,22.23,0.00,9.81,98,,61065,9002.38,"repair_design -case_ports after hold repair: the stage wrote the same layout as commit e2e40cf"
signoff_x8_tree,2026-12-21,5a66c75,signoff,all,41.33,0.00,1.95,,0,,,"--only electrical,slack with the scan_en tree at x8: 22 pins up to 527 ps over the slew limit at every corner, worse; taken back"
enable_tree_names,2026-12-21,d89c132,signoff,all,22.36,0.00,2.98,,,59689,8921.60,"--only timing checks; scan_en tree built from its pins but buffers named like their nets: parasitics failed on the 277 tree nets, clocks on 8 pll_slow clock pins at 63.0 ps slew at TT (limit 60), sdc on core_clk_out's uncertainty, which no limit listed; electrical passed with no pin over"
enable_tree,2026-12-21,d89c132,signoff,all,,,,,,59689,8921.60,"Same layout with the tree's buffers named apart from their nets: parasitics, electrical (no pin over), slack (63 of 63) and corners pass; scan_en tree 298 buffers in 6 levels, worst slew 251.3 ps SS, 155.8 ps FF (runs/scan_enable.rst)"
macro_offset_levels,2026-12-21,d89c132,cts,wide,-36.74,,-94.80,,,,,"Macro clock pins two tree levels higher: macros 75.1 ps late to 50.4 ps early against the registers' mean, before repair (runs/hold.rst); clock tree stage of the working tree, not committed"
macro_offset_nearest,2026-12-21,d89c132,cts,wide,-25.33,,-266.20,,,,,"Each macro clock pin on the nearest core_clk tree buffer leading it by 45 to 60 ps: macros 308.6 ps late to 48.1 ps early; up to ten bank macros on one upper net (runs/hold.rst); clock tree stage of the working tree, not committed"
macro_offset_branch,2026-12-21,d89c132,cts,wide,4.28,,-18.05,,,,,"Macro clock pins on a branch of their own off the core_clk root (a root buffer and eight group buffers): 45.8 ps late to 15.2 ps early; no offset kept (runs/hold.rst); clock tree stage of the working tree, not committed"
clocks_pll_sync,2026-12-21,476530f,signoff,all,20.19,0.00,1.98,,,60018,8948.24,"--only timing checks on the release layout, built before its commit from the same files, after the PLL synchronizers got their own clock buffers: clocks 33 of 33 (the TT clock slew of pll_slow cleared), sdc 34 of 34 with core_clk_out listed, electrical, parasitics, slack, constrained and exceptions pass"
drc_seed2,2026-12-21,476530f,signoff,all,,,,,1,60018,8948.24,"--only drc --seed 2 on the release layout: 1 marker of V0.M1.AUX.3 at (10.66, 138.92), the router's M1 across a scan_en tree buffer's pin over its V0"
drc_seed3,2026-12-21,476530f,signoff,all,,,,,1,60018,8948.24,"--only drc --seed 3 on the release layout: 1 marker of V0.M1.AUX.3 at (40.58, 16.07), the router's M1 across a hold cell's pin over its V0"
release_1.0,2026-12-21,476530f,signoff,all,20.19,0.00,1.98,,2,60018,8948.24,"make signoff on a fresh clone with an empty build folder, 76 min: SIGNOFF FAIL with 27 checks passed and drc failed (the same 2 markers of V0.M1.AUX.3); all 18 own checks pass; IR 1.85%/1.68% and 186.9 mW are estimates (runs/signoff_excerpts.rst)"
route_m2_first,2026-12-21,55d46c2,route_eco,all,33.37,0.00,10.43,138,67,,,"Signals on M2 to M7, before the repair stage got the macro pin blockages in the same commit: the routed-stage repair rerouted 268 nets and left 67 markers after 3 rounds, at macro pins and north-west of the capture block (runs/routing_layers.rst)"
route_m2,2026-12-21,55d46c2,final,all,33.35,0.00,5.87,138,0,59830,8937.53,"Signals on M2 to M7 and the repair stage's reroute with the macro pin blockages: no M1 wire segment in the DEF, one repair round, 0 router violations; flow's own extraction"
drc_m2_seed2,2026-12-21,55d46c2,signoff,all,,,,,0,59830,8937.53,"--only drc --seed 2 on the layout with signals on M2 to M7: drc passes, the window of the earlier marker at (10.66, 138.92) included"
drc_m2_seed3,2026-12-21,55d46c2,signoff,all,,,,,0,59830,8937.53,"--only drc --seed 3 on the layout with signals on M2 to M7: drc passes"
signoff_m2,2026-12-21,55d46c2,signoff,all,38.44,0.00,4.52,,0,59830,8937.53,"make signoff on a fresh clone, 59 min: SIGNOFF FAIL only because nothing failed under the drc pending row any more (drc passed its own draw); all 18 own checks pass; IR 1.85%/1.68% and 187.0 mW are estimates"
release_1.1,2026-12-21,dbbc1d7,signoff,all,38.44,0.00,4.52,,0,59830,8937.53,"make signoff on a fresh clone with an empty build folder, 57 min: SIGNOFF PASS with 28 checks passed; all 18 own checks pass; IR 1.85%/1.68% and 187.0 mW are estimates (runs/signoff_excerpts.rst)"
drc_m2_seed4,2026-12-21,6fb2983,signoff,all,,,,,0,59830,8937.53,"--only drc --seed 4 on the release 1.1 layout (same DEF), rebuilt on a new machine: drc passes, 1760 s at 3 threads"
drc_m2_seed5,2026-12-21,6fb2983,signoff,all,,,,,0,59830,8937.53,"--only drc --seed 5 on the release 1.1 layout (same DEF), rebuilt on a new machine: drc passes, 1592 s at 3 threads"
drc_m2_seed6,2026-12-21,6fb2983,signoff,all,,,,,0,59830,8937.53,"--only drc --seed 6 on the release 1.1 layout (same DEF), rebuilt on a new machine: drc passes, 1608 s at 3 threads"
drc_m2_seed7,2026-12-21,6fb2983,signoff,all,,,,,0,59830,8937.53,"--only drc --seed 7 on the release 1.1 layout (same DEF), rebuilt on a new machine: drc passes, 1776 s at 3 threads"
drc_m2_seed8,2026-12-21,6fb2983,signoff,all,,,,,0,59830,8937.53,"--only drc --seed 8 on the release 1.1 layout (same DEF), rebuilt on a new machine: drc passes, 1739 s at 3 threads"
drc_m2_default_rebuilt,2026-12-21,c2f8143,signoff,all,,,,,0,59830,8937.53,"--only drc (default draw) on the release 1.1 layout (same DEF), rebuilt on a new machine: drc passes, 1854 s at 3 threads"
drc_m2_seed2_rebuilt,2026-12-21,c2f8143,signoff,all,,,,,0,59830,8937.53,"--only drc --seed 2 again on the release 1.1 layout (same DEF), rebuilt on a new machine: drc passes, 1876 s at 3 threads"
drc_m2_seed3_rebuilt,2026-12-21,c2f8143,signoff,all,,,,,0,59830,8937.53,"--only drc --seed 3 again on the release 1.1 layout (same DEF), rebuilt on a new machine: drc passes, 1741 s at 3 threads"
drc_m2_seed9,2026-12-21,c2f8143,signoff,all,,,,,0,59830,8937.53,"--only drc --seed 9 on the release 1.1 layout (same DEF), rebuilt on a new machine: drc passes, 1557 s at 3 threads"
drc_m2_seed10,2026-12-21,c2f8143,signoff,all,,,,,0,59830,8937.53,"--only drc --seed 10 on the release 1.1 layout (same DEF), rebuilt on a new machine: drc passes, 1492 s at 3 threads"
drc_m2_seed11,2026-12-21,c2f8143,signoff,all,,,,,0,59830,8937.53,"--only drc --seed 11 on the release 1.1 layout (same DEF), rebuilt on a new machine: drc passes, 1625 s at 3 threads"
drc_m2_seed12,2026-12-21,c2f8143,signoff,all,,,,,0,59830,8937.53,"--only drc --seed 12 on the release 1.1 layout (same DEF), rebuilt on a new machine: drc passes, 1638 s at 3 threads"
drc_m2_seed13,2026-12-21,c2f8143,signoff,all,,,,,0,59830,8937.53,"--only drc --seed 13 on the release 1.1 layout (same DEF), rebuilt on a new machine: drc passes, 1575 s at 3 threads"
drc_m2_seed14,2026-12-21,c2f8143,signoff,all,,,,,0,59830,8937.53,"--only drc --seed 14 on the release 1.1 layout (same DEF), rebuilt on a new machine: drc passes, 1810 s at 3 threads"
drc_m2_seed15,2026-12-21,c2f8143,signoff,all,,,,,0,59830,8937.53,"--only drc --seed 15 on the release 1.1 layout (same DEF), rebuilt on a new machine: drc passes, 1790 s at 3 threads"
drc_m2_seed16,2026-12-21,c2f8143,signoff,all,,,,,0,59830,8937.53,"--only drc --seed 16 on the release 1.1 layout (same DEF), rebuilt on a new machine: drc passes, 1822 s at 3 threads"
drc_m2_seed17,2026-12-21,c2f8143,signoff,all,,,,,0,59830,8937.53,"--only drc --seed 17 on the release 1.1 layout (same DEF), rebuilt on a new machine: drc passes, 1855 s at 3 threads"
drc_m2_seed18,2026-12-21,c2f8143,signoff,all,,,,,0,59830,8937.53,"--only drc --seed 18 on the release 1.1 layout (same DEF), rebuilt on a new machine: drc passes, 1862 s at 3 threads"
drc_m2_seed19,2026-12-21,c2f8143,signoff,all,,,,,0,59830,8937.53,"--only drc --seed 19 on the release 1.1 layout (same DEF), rebuilt on a new machine: drc passes, 1850 s at 3 threads"
drc_m2_seed20,2026-12-21,c2f8143,signoff,all,,,,,0,59830,8937.53,"--only drc --seed 20 on the release 1.1 layout (same DEF), rebuilt on a new machine: drc passes, 1878 s at 3 threads"
power_r11,2026-12-21,a26f271,signoff,wide,,,,,,59830,8937.53,"--only power on the release 1.1 layout (design dbbc1d7, same DEF): 187.03 mW, of which 115.9 mW is the macros' own clock-pin power; baseline of make power-report (runs/power.rst)"
power_gated,2026-12-21,c7821ee,signoff,wide,,,,,,60775,9057.60,"--only power on the gated layout (final DEF d29d768b9a3a8501, the release 1.2 layout): 74.84 mW against 187.03, the macros' own power 4.99 mW against 115.90 (runs/power.rst)"
trial_gated,2026-12-21,c7821ee,cts_trial,wide,-30.60,-48.28,-23.63,0,not run,56921,8758.15,"Tree trial of the gated netlist, no repair after the tree: skew 38.0 ps, insertion 281.3/283.7 ps, match 2.4 ps, gates 48 to 55 ps ahead of their macro pins, worst enable setup +482.8 ps (runs/cts_trial.rst)"
layout_gated,2026-12-21,c7821ee,final,all,20.84,0.00,9.66,167,0,60775,9057.60,"make final at 8 threads: detailed routing left 484 markers in the north-west corner and the routed-stage repair cleared them in one round; overflow is global routing's; 3862 hold cells, 783 of them on shift crossings (runs/hold.rst)"
release_1.2_try,2026-12-21,338b9fd,signoff,all,,,,,,60775,9057.60,"make signoff on a fresh clone, stopped after 29 minutes: pin-order-check failed on 845 moved pins, because the floorplan had sized the core from the gated netlist (one row and 0.3 um larger), a die of 31,658 um2 against the goal of 31,553; fixed by the frozen outline (commit dd40ee2)"
layout_1.2,2026-12-21,51ee1b5,final,all,9.22,0.00,6.27,223,0,61427,9058.60,"make final at 8 threads on the frozen outline: detailed routing clean, the routed-stage repair took hold from 1.92 to 6.27 ps in one round; overflow is global routing's; final clock skew 47.4 ps, insertion 271.6/268.3 ps"
release_1.2,2026-12-21,51ee1b5,signoff,all,23.50,0.00,2.96,,0,61427,9058.63,"make signoff on a fresh clone with an empty build folder, 74 min: SIGNOFF PASS with 28 checks passed; all 23 own checks pass; 74.91 mW against 187.03 for release 1.1; IR 1.53%/1.27% and power are estimates (runs/signoff_excerpts.rst)"
link_1.2,2026-12-21,51ee1b5,final,wide,,,,,,61427,9058.63,"make link-report on the release 1.2 layout (same DEF): el_ready setup +45.2 ps at SS, output hold +40.8 ps at FF, core_clk_out at the port 291.9 ps at SS and 181.6 ps at FF"
release_1.2_try2,2026-12-21,dd40ee2,signoff,all,9.22,0.00,6.27,,,61427,9058.60,"make signoff on a fresh clone, stopped after 11 minutes: the same layout's pin order check failed on 257 pins that the pin placer had moved along the north and south edges for the gated netlist; the pin order page was written again (commit 51ee1b5)"
drc_1.2_seed2,2026-12-21,51ee1b5,signoff,all,,,,,0,61427,9058.63,"--only drc --seed 2 on the release 1.2 layout (same DEF): drc passes, 867 s at 7 threads"
drc_1.2_seed3,2026-12-21,51ee1b5,signoff,all,,,,,0,61427,9058.63,"--only drc --seed 3 on the release 1.2 layout (same DEF): drc passes, 840 s at 7 threads"
pin_file_1.2.1,2026-12-21,d66a0f9,final,all,9.22,0.00,6.27,223,0,61427,9058.63,"make final with every pin placed from the pin file (the release 1.2 pins): final DEF equal to release 1.2's but for 292 pin statuses PLACED to FIXED; GDS equal but for time stamps (runs/pin_file.rst)"
drc_1.2.1_seed4,2026-12-21,d66a0f9,signoff,all,,,,,0,61427,9058.63,"--only drc --seed 4 on the layout with pins from the pin file (GDS equal to release 1.2's but for time stamps): drc passes, 769 s at 6 threads"
drc_1.2.1_seed5,2026-12-21,d66a0f9,signoff,all,,,,,0,61427,9058.63,"--only drc --seed 5 on the layout with pins from the pin file (GDS equal to release 1.2's but for time stamps): drc passes, 745 s at 6 threads"
drc_1.2.1_seed6,2026-12-21,d66a0f9,signoff,all,,,,,0,61427,9058.63,"--only drc --seed 6 on the layout with pins from the pin file (GDS equal to release 1.2's but for time stamps): drc passes, 756 s at 6 threads"
drc_1.2.1_seed7,2026-12-21,d66a0f9,signoff,all,,,,,0,61427,9058.63,"--only drc --seed 7 on the layout with pins from the pin file (GDS equal to release 1.2's but for time stamps): drc passes, 1312 s at 4 threads"
drc_windows_1.2.1,2026-12-21,4e12aea,signoff,all,,,,,,61427,9058.63,"make drc-windows on the default draw and seeds 2 to 7: 206 of 320 grid cells reached, 114 not, 61 of them mostly under macros (runs/drc_windows.rst)"
function_1.2.1,2026-12-21,a2680fe,signoff,all,,,,,,,,"--only design,bench,coverage,mutants with run reenable and the macro clock extra bench: all pass; mutants 29 of 30 (14 caught in the extra bench; 28 of 30 by the main bench alone) and 19 of 20, survivors 13 and 104; coverage 98.4% lines, 97.2% branches"
release_1.2.1,2026-12-22,4e12aea,signoff,all,23.50,0.00,2.96,,0,61427,9058.63,"make signoff on a fresh clone with an empty build folder, 67 min: SIGNOFF PASS with 28 checks passed; all 25 own checks pass, the pin order check against the pin file and the macro clock check on both netlists among them; final DEF equal to the working rebuild (pins fixed from the pin file), figures equal to release 1.2; mutants 29 of 30 with 14 caught by the extra bench"
chain_order,2026-12-22,ef4cae1,global_route,all,11.96,0.00,0.28,228,not run,60313,8996.34,"Chains ordered by clock leaf after the tree, at 4 threads: leaf changes 4,248 to 660; the repair added 3,268 cells against 3,978 on commit 4014d91 (8.07 / 0.64 ps, 61,149 cells), scan inputs 110 hold cells against 593 by the hold report"
chain_order,2026-12-22,ef4cae1,final,all,8.26,0.00,2.81,228,0,60313,8996.34,"make final at 4 threads: no routed-stage repair round (hold above the 2 ps floor); hold report 3,665 cells, 110 on scan inputs; scan-shift 16 of 16 chains, 12,604 bits, 0 mismatches; overflow is global routing's"
macro_tree_off,2026-12-22,8ba2771,cts,wide,28.02,0.00,10.14,0,not run,57171,8794.77,"macro_clock_offset 0, gates on the register tree, 4 threads: 462 macro inputs under 12 ps at FF without cells (runs/macro_tree.rst)"
macro_tree_off,2026-12-22,8ba2771,global_route,wide,8.07,0.00,0.64,223,not run,61149,9043.43,"macro_clock_offset 0, 4 threads: 4,377 hold cells by the hold report, class for class as the 8-thread release checkpoint"
macro_tree,2026-12-22,8ba2771,cts,wide,8.77,0.00,10.17,0,not run,57186,8798.61,"Macro clock gates on a tree of their own from the OR3, no pad: 263 macro inputs under 12 ps at FF without cells, 462 on the register tree"
macro_tree,2026-12-22,8ba2771,global_route,wide,3.19,0.00,1.60,217,not run,60131,8972.53,"2,945 cells added by repair against 3,978; 3,189 hold cells by the hold report against 4,377, 1,008 on macro inputs against 1,525"
macro_tree,2026-12-22,8ba2771,final,all,4.95,0.00,3.81,,0,,,"0 router violations, 0 antenna nets; 3,189 hold cells; raw core_clk spread 38.3 ps at SS, enable setup +489.2 ps, setup into the macros 401.5 ps; sign-off not run"
scan_branches,2026-12-22,d9d6ec9,global_route,all,20.31,0.00,0.15,226,not run,59637,8939.57,"Scan clock branch of its own for each test mux, aimed at FF from the hold estimate; 4 threads; hold cells by class 2,713 against 4,377 (shift crossings 41 against 1,066, dfab_out 137 against 779)"
scan_branches,2026-12-22,d9d6ec9,final,all,22.94,0.00,9.78,,0,,,"make final once after the global routing run above: 0 router violations, 0 antenna nets; hold cells by class 3,013 (184.3 um2) against 4,712 in release 1.2.1; scan shift passes"
ref_pick,2026-12-22,d94513c,final,all,9.41,0.00,9.04,,0,,,"Release 1.2.1 tree, global routing onward with the reference register picked with both corners in and the routed aim at 8.8 ps, 8 threads: 4,849 hold cells by the hold report (runs/hold_step.rst)"
ref_pick_slack,2026-12-22,d94513c,signoff,all,23.52,0.00,5.68,,,,,"signoff run --only slack on the layout above: pass; largest hold step 5.21 ps at FF and 8.61 ps at SS, on dfab_in"
joined_chains_macro,2026-12-22,6d6f187,global_route,all,10.53,0.00,12.03,,not run,,,"Chains by clock leaf and the macro tree 33 ps ahead at SS with one pad buffer at the register root, 8 threads: repair added 2,322 cells"
joined_chains_macro,2026-12-22,6d6f187,final,all,10.69,0.00,8.90,,0,,,"2,543 hold cells (macro inputs 231, shift crossings 1,546) by the hold report"
joined_branches,2026-12-22,72528bd,global_route,all,20.47,0.00,12.00,135,not run,58342,8875.92,"Scan branches added with the aims of the release 1.2.1 layout: repair added 1,471 cells, 1,772 hold cells"
joined_branches,2026-12-22,72528bd,final,all,31.65,0.00,9.62,,0,,,"1,772 hold cells (dfab_in 612, shift crossings 512); pass-through 1.4 ps before the reference at FF"
joined_aims,2026-12-22,7b729d0,global_route,all,17.22,0.00,10.71,221,not run,58565,8888.58,"Branch aims retaken at global routing (hclk 50, rf 64, dfab -21): repair added 1,386 cells, 1,648 hold cells (dfab_out 598); not routed"
joined_final,2026-12-22,5dbab0b,global_route,all,9.10,0.00,11.97,134,not run,58109,8842.07,"dfab aim -8: repair added 938 cells, 1,195 hold cells; 34 macro inputs under 12 ps at FF on the tree checkpoint"
joined_final,2026-12-22,5dbab0b,final,all,16.84,0.00,9.10,,0,,,"No routed repair round; 1,195 hold cells (73.0 um2); raw core_clk spread 64.7 ps, insertion 287.8/286.5 ps; scan-shift 12,604 bits, 0 mismatches"
joined_final_slack,2026-12-22,5dbab0b,signoff,all,25.46,0.00,6.81,,,,,"signoff run --only slack,electrical,clocks: pass; largest hold step 4.70 ps at FF, 8.86 ps at SS, inside the floors"
release_1.3,2026-12-22,c437178,signoff,all,25.46,0.00,6.81,,0,58109,8842.07,"make signoff on a fresh clone with an empty build folder, 81 min: SIGNOFF PASS with 28 checks passed; all 33 own checks pass; 1,195 hold cells; final DEF equal to the working run of 5dbab0b; 75.28 mW; mutants 29 of 30 and 19 of 20; coverage 98.4% and 97.2%"
drc_windows_1.3,2026-12-22,c437178,signoff,all,,,,,0,58109,8842.07,"Default draw in the release run and seeds 2 to 7 (own --out each): all pass; make drc-windows: 204 of 320 grid cells reached, 116 not, 61 of them mostly under macros"
eco_trial_1.4.1,2026-12-22,202bf97,synth,all,,,,,,,,"Release 1.4.1 change as RTL, 4 threads: both CTRL.ENABLE outcomes hold in the release 1.4 RTL (directed bench, 42 trials; k-induction of the FREQ_CORR read); the metal change needs no spare gate (runs/eco_trial.rst)"
spare_1,2026-12-22,2b98fb9,final,all,11.88,0.00,11.14,,0,,,"993 spare cells in 60 groups, 137.0 um2; 1,536 hold cells; core_clk skew 75.0 ps, registers' own 48.2 ps; 997 core_clk registers beyond reach of a core_clk spare flop at placement (runs/spare_cells.rst)"
spare_2,2026-12-22,14ea699,final,all,15.83,0.00,9.88,,0,,,"REVISION merged: two register tree roots on the OR3, pad in front of one; skew 95.7 ps and tree 240.8 ps over their limits"
spare_3,2026-12-22,547fdc1,final,all,,0.00,9.10,,0,,,"Pad in front of every register root: skew 65.9 ps; 1,493 hold cells; sign-off equiv failed on 57 spare flops undecided, rtl passed"
spare_4,2026-12-22,26fc0c0,final,all,21.22,0.00,8.14,,0,,,"Leaf buffer behind each spare gate, hclk and dfab aims retaken: 1,398 hold cells, skew 66.1 ps; spare report: 16 rf_clk registers beyond reach"
spare_5,2026-12-22,5fc3ae0,final,all,12.90,0.00,10.00,,0,,,"rf_clk pairs 24 um east of the RF pins: spare report passes; 1,144 hold cells; two pads, skew 92.1 ps and tree 240.7 ps over their limits; sign-off structure, equiv, electrical and slack pass"
spare_6,2026-12-22,3b40da2,final,all,15.29,0.00,7.32,,0,,,"Pad chosen by lead and estimated spread: one BUFx4, lead 28.4 ps; skew 69.2 ps, tree 219.6 ps; 1,405 hold cells, 5 over 1,400; spare, revision, check and chain checks pass"
release_1.4,2026-12-22,5829988,signoff,all,25.72,0.00,6.24,,0,59500,9056.67,"make signoff on a fresh clone, empty build and HOME: SIGNOFF FAIL on constrained (56/56/58 endpoints behind spare flops), 27 passed; 33 of 36 own checks (chain-order-selftest, revision-check-selftest, handoff-check failed); final DEF aa04876c4687eab9 as spare_6; drc seeds 2 and 3 pass"
release_1.4_b,2026-12-23,7b5411a,signoff,all,19.48,0.00,8.64,,0,59518,9049.31,"Spare flops at chain ends, shift clocks at the spare gates: 24 passed, sdc/exceptions/clocks/constrained ERROR (shift audit past 60 min); all 37 own checks pass; 1,413 hold cells; skew 69.4 ps; 75.7 mW; final DEF bb798d873cd0bc33"
drc_windows_1.4_b,2026-12-23,7b5411a,signoff,all,,,,,0,59518,9049.31,"Default draw and seeds 2 to 7 (own --out each) pass; make drc-windows: 205 of 320 grid cells, 115 not, 61 of them mostly under macros"
release_1.4_c,2026-12-23,1554988,signoff,all,21.15,0.00,9.43,,0,59683,9058.42,"Shift clocks dropped, shift endpoints pending as a timer fault: SIGNOFF OPEN, 27 passed, constrained open (15 scan outputs in shift); all 37 own checks pass; 1,623 hold cells; skew 68.4 ps; 75.7 mW; final DEF be1accbc41437b6d"
stitch_end,2026-12-23,f63c544,final,wide,18.97,0.00,8.93,,,,,"Spare flops at the chain ends from the stitch on, the tree builder's macro tree: stage check passes in all modes, early run PARTIAL; skew 75.0 ps, macros 2.9 to 48.6 ps ahead, 1,398 hold cells; final DEF ebadbd8b1cf4033f; the flow's own timing at 8 threads"
trunk_trial,2026-12-23,,final,wide,19.23,0.00,9.21,,,,,"Trial, not committed: macro trunk of two levels, branch pads, single root pads, routed margin 12 ps, 6 threads by the stage scripts: skew 76.6 ps, macros 34.2 to 49.3 ps ahead, 1,158 hold cells"
trunk,2026-12-23,de23d96,final,wide,37.68,0.00,9.59,,,,,"Macro trunk with pad pairs and a 16 ps routed margin: skew 65.3 ps, macros 30.2 to 43.4 ps ahead, 1,279 hold cells; the same final DEF (dec02f7d7c3fc906) at 8 threads by make and at 6 by the stage scripts"
release_1.4_d,2026-12-23,ea81e2a,signoff,all,42.29,0.00,7.04,,0,59287,9048.86,"make signoff on a fresh clone, empty build and HOME: SIGNOFF OPEN, 27 passed, constrained open on the pending shift timer fault alone; 36 of 37 own checks (handoff-check: el_ready's view 5.2 ps optimistic in shift SS against 5); 1,279 hold cells; skew 65.3 ps; 75.9 mW; IR 1.29%; final DEF dec02f7d7c3fc906, kept in eco/release_1_4"
drc_windows_1.4_d,2026-12-23,ea81e2a,signoff,all,,,,,0,59287,9048.86,"Default draw and seeds 2 to 7 (own --out each) pass on the release layout; make drc-windows: 204 of 320 grid cells, 116 not, 60 of them mostly under macros"
eco_router,2026-12-23,8a73a79,eco,all,37.68,0.00,9.59,,0,,,"ECO stage with the router: REVISION bit 0's load disconnected and connected to the tie-high, both nets routed again: 5 nets changed (3 neighbours moved by the router), V1-V6 and M2-M7 differ over 4.64 um2; frozen M1 item fails on two moved V1 cuts"
eco_rejoin,2026-12-23,7f1f25c,eco,all,37.68,0.00,9.59,,0,,,"Rejoin in place of the router: one net changed, its V1 cut and M2 stub moved to the tie-high; only V1 (0.000648 um2) and M2 (0.003402 um2) differ; frozen figures 0 cells added, removed, resized, moved, 1 net rerouted; M1 item fails on the moved V1 cut"
release_1.4.1_a,2026-12-23,fcf20d0,signoff,all,42.29,0.00,7.04,,0,59287,9048.86,"make signoff on a fresh clone: SIGNOFF OPEN (frozen M1 item, shift timer fault, both pending); 24 of 31 own checks, six failing for want of the main flow's chain record, spare groups and placed stage and on METAL 1, and the hand-off read-back; final DEF c7d142e7f5dd76d5"
release_1.4.1,2026-12-23,66d1508,signoff,all,42.29,0.00,7.04,,0,59287,9048.86,"make signoff on a fresh clone, empty build and HOME: SIGNOFF OPEN, 27 passed, frozen (M1 item) and constrained (shift) open on pending rows; frozen figures 0/0/0/0, nets_rerouted 1; 30 of 31 own checks (hand-off read-back on el_ready); every release 1.4 figure held (75.9 mW, skew 65.3 ps, 1,279 hold cells); only V1 and M2 differ from release 1.4; final DEF c7d142e7f5dd76d5"
drc_windows_1.4.1,2026-12-23,66d1508,signoff,all,,,,,0,59287,9048.86,"Release 1.4.1 layout: default draw and seeds 2 to 7 (own --out each) pass; make drc-windows: 204 of 320 grid cells, 116 not, 60 of them mostly under macros"
rebuild_1.4.1_all_layers,2026-12-23,722ad1e,final,wide,26.75,0.00,8.90,127,0,,,"Release 1.4.1 RTL through the main flow on all layers (ECO_BASE empty), 8 threads, on a new machine: the flow's own slack at SS and FF, as the reference for the release 1.5 RTL; 19 minutes to GDS"
trial_1.5,2026-12-23,02c90dd,final,wide,12.66,0.00,11.82,285,0,,,"Release 1.5 RTL (timing loop, tracking and commit crossing mends) through the main flow, 8 threads: flow's own slack at SS and FF; signoff --only slack,electrical on it: setup +25.6 ps, hold +10.5 ps, 63 of 63 and 19 of 19 items"
release_1.5_a,2026-12-23,06d3034,signoff,all,25.62,0.00,10.48,285,0,60191,9292.80,"make signoff on a fresh clone: SIGNOFF FAIL on gatesim, whose last run was ended by a kill signal, constrained open on the shift timer fault; own checks 35 of 37: insertion 416.4 ps and tree 339.4 ps over their limits after fifteen root pads of the macro tree, and the macro gate report stopped on an inverter pair on one gate's enable; 4,127 hold cells"
release_1.5,2026-12-23,6d738a1,signoff,all,48.25,0.00,10.95,,0,60169,9141.51,"make signoff on a fresh clone, empty build and HOME: SIGNOFF OPEN, 26 passed, constrained (shift timer fault) open on its pending row; 37 of 37 own checks; insertion 286.6 ps, skew 60.8 ps, match 0.9 ps; 1,781 hold cells; 75.8 mW; mutants 29 of 30 and 19 of 20"
trial_1.6,2026-12-23,002624b,final,wide,16.37,0.00,9.42,,0,,,"Release 1.6 RTL (sticky stopped and restarted marks) through the main flow, 8 threads: flow's own slack at SS and FF; make signoff on it: SIGNOFF OPEN on the shift timer fault alone, 37 of 37 own checks, same final DEF as the release run"
release_1.6,2026-12-24,b938e0b,signoff,all,22.57,0.00,6.21,,0,60320,9168.40,"make signoff on a fresh clone, empty build and HOME: SIGNOFF OPEN, 26 passed, constrained (shift timer fault) open on its pending row; 37 of 37 own checks; insertion 296.6 ps, skew 64.1 ps, match 1.1 ps; 1,519 hold cells; 75.6 mW; mutants 29 of 30 and 19 of 20; DRC seeds 2 and 3 passed beside it"
trial_1.7a,2026-12-24,538ebfd,final,wide,15.78,0.00,8.35,,0,,,"Release 1.7 RTL (stopped mark while the enable is 0) through the flow of release 1.6, 8 threads: flow's own slack at SS and FF; final-clock-report FAIL, tree 249.1 ps against 230 after five root pads of the macro tree; 2,739 hold cells"
trial_1.7b,2026-12-24,de7b631,final,wide,15.54,0.00,8.74,,0,60157,9157.16,"tree stage again with a root padding step taken only if it gains 3 ps of lead: one pad, tree 202.8 ps, insertion 278.7 ps, skew 66.2 ps, 1,682 hold cells; same final DEF as the release run; a whole sign-off run of it was stopped part-way, with every finished check passed but constrained on its pending row, so that one whole run went at a time"
release_1.7,2026-12-24,78ba67a,signoff,all,27.29,0.00,6.57,,0,60157,9157.16,"make signoff on a fresh clone, empty build and HOME: SIGNOFF OPEN, 26 passed, constrained (shift timer fault) open on its pending row; 37 of 37 own checks; insertion 278.7 ps, tree 202.8 ps, skew 66.2 ps, match 1.3 ps; 1,682 hold cells; 75.8 mW; mutants 29 of 30 and 20 of 20"
