# PAITA-CRU functional mode, in ps and fF
set sdc_mode func
set constraints [file dirname [info script]]

source $constraints/clocks.tcl

# Mode
# The tester holds test_mode and scan_en low in functional operation
set_case_analysis 0 [get_ports {test_mode scan_en}]

source $constraints/controllers.tcl
source $constraints/boundary.tcl
source $constraints/derates.tcl
source /opt/signoff/sdc.tcl
source $constraints/ports_links.tcl
source $constraints/ports_streams.tcl
source $constraints/ports_register_test.tcl
source $constraints/crossings.tcl
