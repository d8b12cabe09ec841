# Memory BIST mode

# Clocks
create_clock -name core_clk -period 6.45 [get_ports core_clk]
create_clock -name reg_clk -period 50.0 [get_ports reg_clk]

# BIST runs with test_mbist_en held high, so the controller owns every macro's BIST port.
set_case_analysis 1 [get_ports test_mbist_en]
# Scan stays off, and test_mode stays low because it forces every BIST_EN to 0.
set_case_analysis 0 [get_ports {test_mode test_scan_en}]

source [file join [file dirname [info script]] environment.sdc]
source [file join [file dirname [info script]] budgets.sdc]
source [file join [file dirname [info script]] crossings.sdc]
