run,netlist,stage,setup_wns_ns,setup_tns_ns,hold_wns_ns,overflow,drc,cell_area_um2,utilization_pct,record
pnr_standin_grid,synthesis stand-in,place,-0.41,-13.09,0.08,global route fits (tightest 142%),not routed,602531,19.6,runs/pnr_grid_feeds.rst
