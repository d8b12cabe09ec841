run,netlist,stage,setup_wns_ns,setup_tns_ns,hold_wns_ns,overflow,drc,cell_area_um2,utilization_pct,record
pnr_standin_grid,synthesis stand-in,place,-0.41,-13.09,0.08,global route fits (tightest 142%),not routed,602531,19.6,runs/pnr_grid_feeds.rst
be_standin_macro_clock,synthesis stand-in,cts,,,,global route overflows in the buffer column,not routed,634075,,runs/be_macro_clock.rst
be_three_lanes,three lanes,cts,0.064,0.00,0.100,global route overflows in the buffer column (1386 nets for 860 tracks),not routed,3180106,75,runs/be_three_lanes.rst
pnr_place_1,synthesized (8 lanes),place,-0.967,-85.03,0.063,405% tightest; 6161 edges short,not routed,,,runs/pnr_first_placement.rst
pnr_place_2,synthesized (8 lanes),place,-0.832,-12.58,0.060,224% tightest; 2933 edges short,not routed,,,runs/pnr_first_placement.rst
pnr_place_3,synthesized (8 lanes),place,0.214,0.00,0.057,208% tightest; 976 edges short,not routed,4046061,68.3,runs/pnr_first_placement.rst
pnr_place_l3,synthesized (3 lanes; c1e4504),place,-0.055,-0.05,0.072,213% tightest; 927 edges short,not routed,2894469,68.3,runs/place_three_lanes.rst
be_eight_lanes,eight lanes,cts,-0.033,-0.03,0.100,global route overflows at the south strip (1129 nets for 627 tracks),not routed,4126474,74,runs/be_placed_design.rst
be_three_lanes_placed,three lanes,cts,0.052,0.00,0.077,global route overflows between buffer banks 4 and 5 (481 nets for 165 tracks),not routed,2957904,76,runs/be_placed_design.rst
be_street_50,three lanes (solver area changes),global route,-6.173,-1148.59,-2.215,"4805 gcell edges over derated capacity, 7 over free tracks",not routed,,,runs/route_first_pass.rst
be_street_120,three lanes (solver area changes),global route,-3.406,-37.80,-0.194,every edge with free tracks,not routed,,,runs/route_first_pass.rst
be_reset_bound,three lanes (solver area changes),global route,-1.541,-7.68,-0.063,every edge with free tracks,not routed,,,runs/route_first_pass.rst
be_decap_rows,three lanes (solver area changes),route,-0.822,-3.01,0.082,every edge with free tracks,624,,,runs/route_first_pass.rst
be_first_route,three lanes (daaa68b),route,-0.554,-0.55,-0.023,every edge with free tracks,0,2804874,73.6,runs/route_first_pass.rst
signoff_first_pass,three lanes (daaa68b; final stage ca24508),signoff,-0.848,-1.42,0.032,every edge with free tracks,19 (deck),2804874,80.5 (sign-off figure with macros),runs/signoff_first_pass.rst
be_second_route,three lanes (f582a4d),route,0.038,0.00,0.053,every edge with free tracks,0,2853282,67.0,runs/second_pass.rst
signoff_second_pass,three lanes (f582a4d; fill 990f23e),signoff,-0.321,-0.62,0.035,every edge with free tracks,1 (deck),2853282,67.0,runs/second_pass.rst
place_third_pass,three lanes (4ea9b97 flow),place,0.354,0.00,0.077,0 tracks short in the congestion map,not routed,2644111,62.1,runs/closure.rst
cts_third_pass,three lanes (4ea9b97 flow),cts,0.030,0.00,0.100,,not routed,,,runs/closure.rst
gr_third_pass_try1,three lanes (91009d8 flow),global route,-1.403,-25.35,0.066,every edge with free tracks,held back (52 deep misses),,,runs/closure.rst
gr_third_pass,three lanes (4ea9b97 flow),global route,-0.369,-7.84,0.100,every edge with free tracks,,,,runs/closure.rst
route_third_pass,three lanes (4ea9b97 flow),route,-0.182,-2.38,0.050,every edge with free tracks,0,,,runs/closure.rst
eco_third_pass,three lanes (9d14fd2 flow),eco,0.038,0.00,0.051,every edge with free tracks,0,2873993,67.5,runs/closure.rst
eco_closing,three lanes (edce2d3 flow),eco,0.038,0.00,0.051,every edge with free tracks,0,2873993,67.5,runs/closure.rst
signoff_closing,three lanes (edce2d3 flow),signoff,0.145,0.00,0.048,every edge with free tracks,1 (deck; TM2.c tool row),2873993,67.5,runs/closure.rst
fill_bound_closing,three lanes (edce2d3 flow),signoff extraction with grounded fill,0.102,0.00,0.054,,,2873993,67.5,runs/closure.rst
signoff_release,three lanes (5eb76ee; make signoff from a clean clone),signoff,0.145,0.00,0.048,every edge with free tracks,1 (deck; TM2.c tool row),2873993,67.5,runs/closure.rst
flow_revision1,revision 1 (metal-only change on release 1.0's final database),eco route with the flow's extraction,0.028,0.00,0.050,44 nets rerouted up to Metal4; every other wire held,0,2873993,67.5,runs/eco_revision1.rst
signoff_revision1,revision 1 (metal-only change on release 1.0's final database),signoff (second attempt; faults and record not ended at landing),0.145,0.00,0.047,44 nets rerouted up to Metal4; every other wire held,1 (deck; TM2.c tool row),2873993,67.5,runs/eco_revision1.rst
signoff_release_1_1,revision 1 as release 1.1 (47e2350; make signoff from a clean clone),signoff,0.145,0.00,0.047,44 nets rerouted up to Metal4; every other wire held,1 (deck; TM2.c tool row),2873993,67.5,runs/release_1_1.rst
gr_release_1_2_try1,release 1.2 (b8f37c5 RTL; release 1.0 flow),global route,-0.157,-1.25,-0.032,every edge with free tracks,held back (hold -0.032 at bank 5),,,runs/release_1_2.rst
gr_release_1_2_try2,release 1.2 (ebaa3c8 flow; hold-only repair on the final routes),global route,-1.623,-8.89,0.079,every edge with free tracks,not routed (stopped),,,runs/release_1_2.rst
route_release_1_2,release 1.2 (6404941 flow; three repair passes),route,-0.330,-1.83,0.071,every edge with free tracks,0,,,runs/release_1_2.rst
eco_release_1_2,release 1.2 (6404941 flow),eco,0.058,0.00,0.071,every edge with free tracks,0,2885912,67.8,runs/release_1_2.rst
signoff_release_1_2,release 1.2 (4cd7777; make signoff on the session's build; faults and record not ended at landing),signoff,0.093,0.00,0.083,every edge with free tracks,1 (deck; TM2.c tool row),2885912,67.8,runs/release_1_2.rst
gr_release_1_3,release 1.3 (ea3689f flow; scan ends on ungated flops),global route,-0.227,-1.00,0.100,every edge with free tracks,not routed,,,runs/release_1_3.rst
route_release_1_3,release 1.3 (ea3689f flow),route,-0.575,-3.62,0.060,every edge with free tracks,0,,,runs/release_1_3.rst
eco_release_1_3,release 1.3 (90df939 flow; scan input delays),eco,0.058,0.00,0.058,every edge with free tracks,0,2861213,67.2,runs/release_1_3.rst
signoff_release_1_3,release 1.3 (90df939; make signoff on the session's build),signoff,0.103,0.00,0.058,every edge with free tracks,1 (deck; TM2.c tool row),2861213,67.2,runs/release_1_3.rst
gr_release_1_4a,release 1.4 first layout (136ca0e flow; ack_armed alone; superseded),global route,-1.396,-8.57,0.100,every edge with free tracks,not routed,,,runs/release_1_4.rst
eco_release_1_4a,release 1.4 first layout (136ca0e flow; superseded; not signed off),eco,0.040,0.00,0.053,every edge with free tracks,0,,,runs/release_1_4.rst
gr_release_1_4,release 1.4 (73a10c1 flow; from synthesis),global route,0.039,0.00,0.101,every edge with free tracks,not routed,,,runs/release_1_4.rst
route_release_1_4,release 1.4 (73a10c1 flow),route,-0.284,-0.54,0.064,every edge with free tracks,0,,,runs/release_1_4.rst
eco_release_1_4,release 1.4 (73a10c1 flow; 1 round),eco,0.078,0.00,0.064,every edge with free tracks,0,2869441,67.4,runs/release_1_4.rst
signoff_release_1_4,release 1.4 (c785bbc; the steps of make signoff by their own targets),signoff,0.164,0.00,0.062,every edge with free tracks,1 (deck; TM2.c tool row),2869441,67.4,runs/release_1_4.rst
