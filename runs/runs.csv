run,netlist,stage,setup_wns_ns,setup_tns_ns,hold_wns_ns,overflow,drc,cell_area_um2,utilization_pct,record
pnr_standin_grid,synthesis stand-in,place,-0.41,-13.09,0.08,global route fits (tightest 142%),not routed,602531,19.6,runs/pnr_grid_feeds.rst
be_standin_macro_clock,synthesis stand-in,cts,,,,global route overflows in the buffer column,not routed,634075,,runs/be_macro_clock.rst
be_three_lanes,three lanes,cts,0.064,0.00,0.100,global route overflows in the buffer column (1386 nets for 860 tracks),not routed,3180106,75,runs/be_three_lanes.rst
