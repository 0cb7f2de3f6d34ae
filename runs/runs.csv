run,level,lags,stage reached,wns_ns,tns_ns,hold_wns_ns,overflow,drc,cell_area_um2,die_um,record
synth_7lag_first,corr_engine,7,synthesis,+0.009 (estimate),,,,,508670,,First synthesis and the choice of LAGS
synth_7lag_first,abingdon_corr,7,synthesis,+0.014 (estimate),,,,,214627,,First synthesis and the choice of LAGS
synth_lags_3,corr_engine,3,synthesis,+0.019 (estimate),,,,,214835,,First synthesis and the choice of LAGS
synth_lags_5,corr_engine,5,synthesis,+0.034 (estimate),,,,,362305,,First synthesis and the choice of LAGS
synth_lags_7,corr_engine,7,synthesis,+0.001 (estimate),,,,,500001,,First synthesis and the choice of LAGS
engine_7lag,corr_engine,7,placed timing,+0.197,0,+0.027 (ideal clocks),routes (104% tightest estimate),not routed,589479,843.64 x 1158.72,Engine placement at 3 lags (7-lag history)
top_7lag_first,abingdon_corr,7,placed timing,-0.565,-3.243,-0.007 (ideal clocks),not recorded,not routed,,3635.38 x 2276.64,Top placement at 3 lags (7-lag history)
top_7lag_rows,abingdon_corr,7,placed timing,-0.068,-0.129,-0.006 (ideal clocks),2% of die over (estimate),not routed,314575,3635.38 x 2276.64,Top placement at 3 lags (7-lag history)
engine_3lag_first,corr_engine,3,placed timing,+0.869,0,-0.007 (ideal clocks),not run,not routed,253616,703.34 x 592.96,Engine placement at 3 lags
engine_3lag,corr_engine,3,placed timing,+0.846,0,+0.019 (ideal clocks),0,not routed,253777,703.34 x 641.92,Engine placement at 3 lags
top_3lag_vias,abingdon_corr,3,power grid failed,,,,,,,3074.18 x 1923.04,Top placement at 3 lags
top_3lag_free,abingdon_corr,3,placed timing,+0.151,0,+0.071 (ideal clocks),not run,not routed,307002,3074.18 x 1923.04,Top placement at 3 lags
top_3lag_bank_regions,abingdon_corr,3,placement failed (DPL-0036),,,,,,,3074.18 x 1923.04,Top placement at 3 lags
top_3lag_west_stage2,abingdon_corr,3,placed timing,-0.446,-10.467,-0.006 (ideal clocks),not run,not routed,,3074.18 x 1923.04,Top placement at 3 lags
top_3lag_fifo_east,abingdon_corr,3,placed timing,+0.143,0,-0.007 (ideal clocks),fails (207%),not routed,,3074.18 x 1923.04,Top placement at 3 lags
top_3lag_east,abingdon_corr,3,placed timing,+0.036,0,-0.007 (ideal clocks),0,not routed,313314,3074.18 x 1923.04,Top placement at 3 lags
top_3lag_bist_centre,abingdon_corr,3,placed timing,-0.891,-23.150,-0.007 (ideal clocks),not run,not routed,,3074.18 x 1923.04,Top placement at 3 lags
top_3lag,abingdon_corr,3,placed timing,+0.591,0,-0.006 (ideal clocks),0,not routed,314925,3074.18 x 1923.04,Top placement at 3 lags
engine_route_1,corr_engine,3,sign-off FAIL (electrical port buffers),+0.745,0,+0.019,0,0,256520,703.34 x 641.92,Engine routing and sign-off
engine_route_2,corr_engine,3,sign-off PASS,+0.783,0,+0.057,0,0,258485,703.34 x 641.92,Engine routing and sign-off
engine_route_3,corr_engine,3,sign-off PASS (slew margin),+0.778,0,+0.056,0,0,258508,703.34 x 641.92,Engine routing and sign-off
top_stock_tree,abingdon_corr,3,detailed route (372 shorts at the engine abstract),-0.02 (global route),-0.02,+0.073,0,372,,3074.18 x 1923.04,Top routing and sign-off
top_abstract_cut,abingdon_corr,3,ECO,+0.005 (flow),0,+0.050,0,0,,3074.18 x 1923.04,Top routing and sign-off
top_trunk,abingdon_corr,3,ECO,+0.853 (flow),0,+0.089,0,0,,3074.18 x 1923.04,Top routing and sign-off
top_trunk_regions,abingdon_corr,3,ECO,+0.963 (flow),0,+0.107,0,0,,3074.18 x 1923.04,Top routing and sign-off
top_partial_signoff,abingdon_corr,3,sign-off FAIL (power ir parasitics clocks electrical),+1.258,0,+0.092,0,0,327030,3074.18 x 1923.04,Top routing and sign-off
top_port_regions,abingdon_corr,3,finish,+0.620 (flow),0,+0.116,0,0,,3074.18 x 1923.04,Top routing and sign-off
top_final,abingdon_corr,3,sign-off PASS,+0.752,0,+0.096,0,0,334379,3074.18 x 1923.04,Top routing and sign-off
top_leaf_balance,abingdon_corr,3,sign-off PASS (clock spread 261 ps flat),+0.750,0,+0.091,0,0,334486,3074.18 x 1923.04,Top routing and sign-off
release_1_0,corr_engine,3,sign-off PASS and release bars (clean rebuild),+0.778,0,+0.056,0,0,258508,703.34 x 641.92,Release build and release bars
release_1_0,abingdon_corr,3,sign-off PASS and release bars (clean rebuild),+0.750,0,+0.091,0,0,334486,3074.18 x 1923.04,Release build and release bars
repair_unkept_pass,abingdon_corr,3,route (116 slew violations; ECO stopped),+0.793 (flow),0,+0.109,0,0,,3074.18 x 1923.04,Top repair split
repair_read_data_kept,abingdon_corr,3,finish (48 slew and 5 load violations),+0.169 (flow),0,+0.091,0,0,,3074.18 x 1923.04,Top repair split
repair_ixq_north,abingdon_corr,3,finish (clock spread 0.319 ns),+0.966 (flow),0,+0.073,0,0,,3074.18 x 1923.04,Top repair split
repair_ixq_south,abingdon_corr,3,finish (clock spread 0.260 ns),+0.490 (flow),0,+0.053,0,0,,3074.18 x 1923.04,Top repair split
repair_baseline,abingdon_corr,3,sign-off trial (8 checks passed),+0.750,0,+0.091,0,0,334486,3074.18 x 1923.04,Top repair split
release_1_1_first,corr_engine,3,sign-off PASS (flow extraction with the platform's via resistance),+0.706,0,+0.056,0,0,211605,703.34 x 541.28,Release 1.1 build
release_1_1_first,abingdon_corr,3,sign-off PASS; clock spread 316 ps flat,+0.640,0,+0.094,0,0,326537,3074.18 x 1923.04,Release 1.1 build
release_1_1,corr_engine,3,sign-off PASS and release bars (clean rebuild),+0.706,0,+0.056,0,0,211605,703.34 x 541.28,Release 1.1 build
release_1_1,abingdon_corr,3,sign-off PASS (clean rebuild); clock spread 305 ps flat,+0.330,0,+0.086,0,0,347560,3074.18 x 1923.04,Release 1.1 build
engine_outline,corr_engine,3,finish with views and GDS (no sign-off),+0.964 (flow),0,+0.047,0,0,213567,703.34 x 546.72,Engine outline margin
engine_outline,abingdon_corr,3,finish (clock spread 0.391 ns),+1.100 (flow),0,+0.090,0,0,,3074.18 x 1923.04,Engine outline margin
read_capture_before,abingdon_corr,3,routed (flow); read data 78 nets with 92 cells and 1 diode,+0.247,0,+0.087,,0,347560,3074.18 x 1923.04,Read capture at routing
read_capture_before_density,abingdon_corr,3,routed (flow); read data 116 nets with 158 cells; 13 slews,+0.429,0,+0.074,,0,355496,3074.18 x 1923.04,Read capture at routing
read_capture,abingdon_corr,3,routed (flow); read data clean,+1.007,0,+0.059,,0,332638,3074.18 x 1923.04,Read capture at routing
read_capture_density,abingdon_corr,3,routed (flow); read data clean,+0.989,0,+0.099,,0,340758,3074.18 x 1923.04,Read capture at routing
clock_trunk_default_wires,abingdon_corr,3,routed (flow on the router's extraction); spread 285 ps flow and 423 ps sign-off,+1.141 (sign-off),0,+0.098,,0,,3074.18 x 1923.04,Top clock tree of release 1.2: trials
clock_trunk_edge_taps,abingdon_corr,3,routed (flow on sign-off's extraction); spread 269 ps flow and sign-off,+0.905 (sign-off),0,+0.101,,0,,3074.18 x 1923.04,Top clock tree of release 1.2: trials
release_1_2,corr_engine,3,sign-off PASS and release bars (clean rebuild),+1.042,0,+0.050,0,0,215050,703.34 x 546.72,Release 1.2 build
release_1_2,abingdon_corr,3,sign-off PASS (clean rebuild); clock spread 268.7 ps flat,+0.905,0,+0.101,0,0,326685,3074.18 x 1923.04,Release 1.2 build
eco_1_3_random_cuts,abingdon_corr_eco,3,ECO routed (flow); cut points by random simulation; equivalence undecided,+0.842 (flow),0,+0.038 (flow),,0,,3074.18 x 1923.04,Release 1.3 ECO: the trailer's count of zero-filled slots
eco_1_3_proved_cuts,abingdon_corr_eco,3,ECO routed (flow); cut points proved; equivalent; clocks failed at 153.47 ps (sign-off),+0.905 (sign-off),0,+0.101,0,0,,3074.18 x 1923.04,Release 1.3 ECO: the trailer's count of zero-filled slots
release_1_3,corr_engine,3,sign-off PASS and release bars (clean rebuild),+1.042,0,+0.050,0,0,215050,703.34 x 546.72,Release 1.3 ECO: the trailer's count of zero-filled slots
release_1_3,abingdon_corr_eco,3,sign-off PASS and release bars (clean rebuild); 94 cells added; 0 moved,+0.815,0,+0.101,0,0,327458,3074.18 x 1923.04,Release 1.3 ECO: the trailer's count of zero-filled slots
release_1_4_build,corr_engine,3,sign-off PASS and release bars (clean rebuild of 892313b); power 26.38 mW,+1.014,0,+0.057,0,0,220460,703.34 x 560.32,Release 1.4: power recovery
release_1_4_build,abingdon_corr,3,sign-off PASS and release bars (clean rebuild of 892313b); power 199.87 mW; clock spread 310.4 ps flat (missed),+1.335,0,+0.064,0,0,327080,3104.08 x 1923.04,Release 1.4: power recovery
release_1_4,corr_engine,3,sign-off PASS and release bars (clean rebuild of 5442472); power 26.38 mW,+1.014,0,+0.057,0,0,220460,703.34 x 560.32,Release 1.4: power recovery
release_1_4,abingdon_corr,3,sign-off PASS and release bars (clean rebuild of 5442472); power 199.86 mW; clock spread 269.9 ps flat,+1.335,0,+0.070,0,0,326892,3104.08 x 1923.04,Release 1.4: power recovery
scan_en_timing,corr_engine,3,sign-off PASS and release bars (clean rebuild of 36cc5f8); scan_en timed in shift; layout of release 1.4,+1.014,0,+0.057,0,0,220460,703.34 x 560.32,Timing of scan_en in shift
scan_en_timing,abingdon_corr,3,sign-off PASS and release bars (clean rebuild of 36cc5f8); scan_en timed in shift; layout of release 1.4,+1.335,0,+0.070,0,0,326892,3104.08 x 1923.04,Timing of scan_en in shift
