# PAITA-CRU at-speed capture mode, in ps and fF
set sdc_mode capture
set constraints [file dirname [info script]]

source $constraints/clocks.tcl

# Mode
# The tester holds test_mode high through capture
set_case_analysis 1 [get_ports test_mode]
# The tester lowers scan_en before the capture pulses and holds it low
set_case_analysis 0 [get_ports scan_en]

source $constraints/controllers.tcl
source $constraints/boundary.tcl
source $constraints/derates.tcl
source /opt/signoff/sdc.tcl
source $constraints/ports_links.tcl
source $constraints/ports_streams.tcl
source $constraints/ports_register_test.tcl
source $constraints/crossings.tcl
