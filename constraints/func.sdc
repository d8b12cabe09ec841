# Functional mode

# Clocks
create_clock -name core_clk -period 6.45 [get_ports core_clk]
create_clock -name reg_clk -period 50.0 [get_ports reg_clk]

# Functional use holds every test input low.
set_case_analysis 0 [get_ports {test_mode test_scan_en test_mbist_en}]

source [file join [file dirname [info script]] environment.sdc]
source [file join [file dirname [info script]] budgets.sdc]
source [file join [file dirname [info script]] crossings.sdc]
