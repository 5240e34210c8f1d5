# PAITA-CRU scan shift mode, in ps and fF
set sdc_mode shift
set constraints [file dirname [info script]]

source $constraints/clocks.tcl

# Mode
# The tester holds test_mode and scan_en high through shift
set_case_analysis 1 [get_ports test_mode]

# Scan enable
# The constant goes on the scan flip-flops' SE pins, not on scan_en. Some
# timers pass no rising edge through a clock gate whose enable is held at 1,
# and scan_en is the enable of both shift gates, so a constant on the port
# would leave the tree and stream domains unclocked there. scan_en itself is
# then timed into the shift gates and the controllers' synchronizers. The
# synthesized netlist has no scan flip-flops yet.
set scan_enables {}
foreach scan_input [get_pins -quiet -hierarchical */SI] {
  lappend scan_enables [regsub {/SI$} [get_full_name $scan_input] /SE]
}
if {[llength $scan_enables]} {
  set_case_analysis 1 [get_pins $scan_enables]
}

source $constraints/controllers.tcl
source $constraints/boundary.tcl
source $constraints/derates.tcl
source /opt/signoff/sdc.tcl
source $constraints/ports_links.tcl
source $constraints/ports_streams.tcl
source $constraints/ports_register_test.tcl
source $constraints/crossings.tcl
