# PAITA-CRU functional mode for the block's timing model, in ps
set sdc_mode func
set constraints [file dirname [info script]]

source $constraints/clocks.tcl

# Mode
# The tester holds test_mode and scan_en low in functional operation
set_case_analysis 0 [get_ports {test_mode scan_en}]

source $constraints/controllers.tcl

# The model writer counts these derates into the port checks but not into
# the clock-to-output arcs, which the top derates as it does any cell.
source $constraints/derates.tcl

# No driving cell, load or port budget is set. The model writer would count
# a clock port's driving cell into every arc, and the top brings its own
# drivers, loads and budgets.
