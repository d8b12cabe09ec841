# Router forms of the ECO routing steps

# Route without timing, so that no repeater cures an antenna, and cure antennas with metal bridges alone
set eco_route_seconds 1800
proc eco_detailed_route {top_layer drc_file} {
  global eco_bottom_layer eco_route_seconds
  detailed_route -bottom_routing_layer $eco_bottom_layer -top_routing_layer $top_layer -output_drc $drc_file \
    -or_seed 1 -droute_time_limit $eco_route_seconds -no_timing -bridge_antennas -verbose 1
}

proc eco_bridge_antennas {} {
  drt::fix_antennas
}

proc eco_lift_nets {nets} {
  set_net_routing -layers Metal4-Metal5 $nets
}

# Check every net of the design for opens, which are the changed nets alone in the scratch session
proc eco_count_opens {} {
  check_wiring -verbose
}
