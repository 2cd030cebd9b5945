run,date,commit,stage reached,WNS (ns),TNS (ns),hold (ns),overflow,DRC count,cells,area (um2)
strip_grid,2026-12-25,6fcdb4d with the flow uncommitted,floorplan (ports and macros only),,,,,,,
channel_mouths,2026-12-25,6fcdb4d with the flow uncommitted,global route,-0.656,-1.40,0.045,27733,,34161,429722
channel_keepout,2026-12-25,6fcdb4d with the flow uncommitted,global route,-0.415,-1.56,0.054,10948,,33729,427136
frozen_outline,2026-12-25,6fcdb4d with the flow uncommitted,global route,-0.553,-0.72,0.081,15449,,33000,423778
checks_bad_inputs,2026-12-25,6fcdb4d with the flow uncommitted,floorplan check,,,,,,33000,423778
clock_trial,2026-12-25,6fcdb4d with the flow uncommitted,clock tree (stopped by the endpoint check),,,,,,,
outline_ten_engines,2026-12-25,74c4595 with the flow uncommitted,floorplan,,,,,,30772,426734
ten_engine_first_route,2026-12-25,74c4595 with the flow uncommitted,global route,-9.307,-2517.22,0.060,36674,,37201,467359
band_congestion,2026-12-25,74c4595 with the flow uncommitted,global route,-0.286,-0.48,0.103,29650,,37330,469538
band_reserve,2026-12-25,62eba5f with the flow uncommitted,global route (before the tree),-1.010,-3.09,0.113,174,,39077,480115
first_detailed_route,2026-12-25,62eba5f with the flow uncommitted,final (one pass; extracted),0.685,0.00,0.026,427,0,41069,509340
clock_tree,2026-12-25,62eba5f with the flow uncommitted,clock tree,0.313,0.00,0.060,,,40925,501103
routed_flow,2026-12-25,62eba5f with the flow uncommitted,final after ECO (extracted),0.634,0.00,0.089,341,0,42549,514594
engine_assignment,2026-12-25,15f4b02 with the RTL change uncommitted,global route,,,,17525,,,
rtl_freeze,2026-12-25,ed6d204,final after ECO (extracted by the flow),0.006,0.00,0.063,2411,0,43571,519616
signoff_pass,2026-12-25,ed6d204,sign-off (whole run; extracted by sign-off),0.119,0.00,0.068,2411,0,43571,519616
make_signoff_clean,2026-12-25,0e6c0be,make signoff from a clean checkout,0.119,0.00,0.068,2411,0,43571,519616
outline_3_2,2026-12-25,98a8bf0,global route,0.241,0.00,0.058,3298,,43476,522968
gap_regions,2026-12-25,98a8bf0 with the flow uncommitted,global route,-1.094,-23.40,-0.513,76463,,48621,574670
sparse_met4_straps,2026-12-25,75ab9ab with the grid change of e12d756,final (extracted by the flow),0.375,0.00,0.081,341,0,43158,520883
flush_strips,2026-12-25,e12d756 with the floorplan change of the next commit,final (extracted by the flow),0.065,0.00,0.057,131,0,42267,517524
eco_setup_margin,2026-12-25,259ebb6,final (extracted by the flow),0.193,0.00,0.057,131,0,,
clock_trunk,2026-12-25,975a74d,final (extracted by the flow),0.151,0.00,0.075,228,0,42962,532575
signoff_3_2,2026-12-25,975a74d,sign-off (whole run; extracted by sign-off),0.333,0.00,0.086,228,0,42962,532575
release_1_0,2026-12-25,ebd487f,make signoff from a clean checkout and --release,0.333,0.00,0.086,228,0,42962,532575
slew_aim,2026-12-25,bf55920 with the clock settings uncommitted,final (extracted by the flow),0.224,0.00,0.093,132,0,42753,511698
sram_clock_gates,2026-12-25,1416db1,final (extracted by the flow),0.288,0.00,0.101,194,0,43332,513347
clock_wires_met3_met4,2026-12-25,1416db1 with clock wires on met3 and met4,final (extracted by the flow),0.863,0.00,0.094,351,0,43333,516135
slot_cycle_copies,2026-12-25,1416db1 with the copies uncommitted,global route,1.055,0.00,0.084,246,,46496,535676
late_buffering,2026-12-25,1416db1 with clock wires on met3 and met4 and late placement buffering,final (extracted by the flow),0.687,0.00,0.100,218,0,42670,520931
signoff_1_1,2026-12-25,ce0c34d,make signoff from a clean checkout (whole run; extracted by sign-off),0.415,0.00,0.095,194,0,43332,513347
slew_repeaters,2026-12-25,cff2fe8 with buffers every 120 um in the clock tree,final (extracted by the flow),0.112,0.00,0.101,298,0,,538562
release_1_1,2026-12-25,cff2fe8,make signoff --release from a clean checkout,0.415,0.00,0.095,194,0,43332,513347
release_1_1_at_10ns,2026-12-25,c2baf42 (release 1.1 layout) under the 100 MHz constraints,sign-off timing only (extracted by sign-off),-2.085,-1206,0.095,194,,43332,513347
closure_attempt1,2026-12-25,3230e88 (rebuilt arithmetic; layout at 10 ns),sign-off timing at 100 MHz (extracted by sign-off),0.220,0.00,0.091,792,,50733,545357
padding_three_sites,2026-12-25,3230e88 with three sites of padding around the engines and window,first global route,-14.417,-661.88,0.130,,,,
max_density_075,2026-12-25,3230e88 with the placer's density cap at 0.75,clock tree (placement equal to attempt 1),0.224,0.00,0.355,,,,
flow_at_12_5ns,2026-12-25,3230e88 with synthesis and layout at the 80 MHz bounds (diagnostic),global route,,,,176,,,541606
placement_at_12_5ns,2026-12-25,3230e88 with global placement weighed by the 80 MHz bounds,global route,-0.561,-1.44,0.445,1467,,,546264
closure_attempt2,2026-12-25,3230e88 with up to eight ECO rounds,sign-off timing at 100 MHz (extracted by sign-off),0.220,0.00,0.091,792,,50735,545387
closure_attempt3,2026-12-25,f24005d (synthesis at the 80 MHz bounds),sign-off timing at 100 MHz (extracted by sign-off),0.188,0.00,0.092,519,,53510,554222
signoff_1_2_80mhz,2026-12-25,9937d4b,make signoff from a clean checkout (whole run; extracted by sign-off),1.272,0.00,0.092,614,0,53082,553552
signoff_1_2_100mhz,2026-12-25,9937d4b,make signoff from a clean checkout (whole run; extracted by sign-off),0.274,0.00,0.092,614,0,53082,553552
release_1_2_80mhz,2026-12-25,7239904,make signoff --release from a clean checkout (80 MHz run),1.272,0.00,0.092,614,0,53082,553552
release_1_2_100mhz,2026-12-25,7239904,make signoff --release from a clean checkout (100 MHz run),0.274,0.00,0.092,614,0,53082,553552
clock_stages_1_2,2026-12-25,2b7dfdc with the stage databases kept,final (clock check at every stage; runs/clock_stages_1_2.rst),,,,614,,53082,553552
trial_32_taps_depth,2026-12-25,b80c7d4 with the clock stage uncommitted,detailed route (32 taps; depth evened; slew repair in the clock stage),,,,3684,8916,,
trial_gate_copies_no_repair,2026-12-25,b80c7d4 with the clock stage uncommitted,global route (gate copies; four taps; no clock repair),0.342,0.00,0.347,89,,,
signoff_1_3_80mhz,2026-12-25,56173c0,make signoff --record (whole run; extracted by sign-off; rebuilt failed on stale views),1.260,0.00,0.088,126,0,52965,562581
signoff_1_3_100mhz,2026-12-25,56173c0,make signoff --record (whole run; extracted by sign-off),0.314,0.00,0.088,126,0,52965,562581
release_1_3_80mhz,2026-12-25,d838a12,make signoff --release from a clean checkout (80 MHz run),1.260,0.00,0.088,126,0,52965,562581
release_1_3_100mhz,2026-12-25,d838a12,make signoff --release from a clean checkout (100 MHz run),0.314,0.00,0.088,126,0,52965,562581
timing_1_3_layout_measured_views,2026-12-26,1a5dd35 (views) on release 1.3's layout,signoff --only timing (80 MHz),-4.213,-780.8,-0.146,126,0,52965,562581
read_attempt_1a,2026-12-26,ba7c415 with the flow uncommitted,detailed route (failed),-0.866,-49.54,-0.072,2299,10600,55070,565007
read_attempt_1b,2026-12-26,ba7c415 with the flow uncommitted,ECO round 2 (stopped),-1.512,-141.86,0.074,626,0,,
read_attempt_1c,2026-12-26,ba7c415 with the flow uncommitted,global route (stopped),-0.776,-70.58,0.022,1680,,,
read_attempt_2a,2026-12-26,ba7c415 with the flow uncommitted,global route (stopped),-0.506,-12.02,0.100,622,,,
read_attempt_2b,2026-12-26,ba7c415 with the flow uncommitted,ECO round 3 (extraction refused 1671 shorts),-0.362,-19.05,0.065,543,0,,
read_attempt_3,2026-12-26,ba7c415 with the flow uncommitted,ECO (10 rounds),-0.453,-5.33,0.077,362,0,,
retime_1_5_80mhz,2026-12-26,a93a123 layout of fa1f3c7 with the release 1.5 SRAM views,sign-off timing only,0.183,0.00,0.075,,,,
retime_1_5_100mhz,2026-12-26,a93a123 layout of fa1f3c7 with the release 1.5 SRAM views,sign-off timing only,0.183,0.00,0.075,,,,
views_1_5_attempt_1,2026-12-26,a93a123 with provisional release 1.5 SRAM views,ECO (extraction refused 6922 faults),-1.992,-108.29,-0.224,,,,
mend_layout_l6,2026-12-27,85ba81a,sign-off (release runs W80 and W100; extracted by sign-off),0.007,0.00,0.081,,0,49194,544745
release_1_5_clean,2026-12-27,122d92b,make signoff from a clean checkout and --release,0.007,0.00,0.081,,0,49194,544745
clock_slew_x1,2026-12-27,97d7c45,sign-off (release runs X80 and X100; extracted by sign-off),0.007,0.00,0.081,,0,49202,544870
