# Pins by edge, each link beside its buffer
source flow/settings.tcl

read_libraries
read_db $place_dir/macros.odb
read_constraints
source $platform_dir/setRC.tcl
set_thread_count $thread_count
run_hook pins

set block [ord::get_db_block]
set die [$block getDieArea]
set die_right [expr {[$die xMax] / 1e3}]
set core [$block getCoreArea]
set core_bottom [expr {[$core yMin] / 1e3}]
set core_top [expr {[$core yMax] / 1e3}]

# Macro boxes by query
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set name [plain_name $inst]
  set box [$inst getBBox]
  set bounds [list [expr {[$box xMin] / 1e3}] [expr {[$box yMin] / 1e3}] [expr {[$box xMax] / 1e3}] [expr {[$box yMax] / 1e3}]]
  if {[regexp $link_buffer_pattern $name -> link]} {
    set buffer_box($link) $bounds
  } elseif {[regexp $inject_pattern $name]} {
    set inject_box $bounds
  } elseif {[regexp $eject_pattern $name]} {
    set eject_box $bounds
  }
}

# Ports by group
foreach port [get_ports *] {
  set name [get_name $port]
  if {[regexp {^link([0-5])_} $name -> link]} {
    lappend link_ports($link) $name
  } elseif {[string match axis_in_* $name]} {
    lappend axis_in_ports $name
  } elseif {[string match axis_out_* $name]} {
    lappend axis_out_ports $name
  } elseif {$name in {clk_noc rst_noc_n}} {
    lappend noc_ports $name
  } elseif {$name in {clk_tree clk_reg scan_clk rst_tree_n rst_reg_n}} {
    lappend root_ports $name
  } else {
    lappend north_ports $name
  }
}

# Each link's pins span its buffer's share of the column, from the midpoints
# of the gaps to the neighbouring buffers or out to the core's ends.
foreach column {{0 1 2} {3 4 5}} {
  foreach link $column {
    set above [expr {$link - 1}]
    set below [expr {$link + 1}]
    if {$above in $column} {
      set high [expr {([lindex $buffer_box($above) 1] + [lindex $buffer_box($link) 3]) / 2}]
    } else {
      set high [expr {$core_top - $pin_edge_margin}]
    }
    if {$below in $column} {
      set low [expr {([lindex $buffer_box($link) 1] + [lindex $buffer_box($below) 3]) / 2}]
    } else {
      set low [expr {$core_bottom + $pin_edge_margin}]
    }
    set edge [expr {$link < 3 ? "left" : "right"}]
    set_io_pin_constraint -pin_names $link_ports($link) -region [format "%s:%.3f-%.3f" $edge $low $high]
    puts [format "Pins: link %d on the %s edge from %.3f to %.3f um" $link $edge $low $high]
  }
}

# Streams below the channels beside the stream buffers
set west_channel [list [expr {[lindex $buffer_box(2) 2] + $macro_halo}] [expr {[lindex $inject_box 0] - $macro_halo}]]
set east_channel [list [expr {[lindex $eject_box 2] + $macro_halo}] [expr {[lindex $buffer_box(5) 0] - $macro_halo}]]
set_io_pin_constraint -pin_names $axis_in_ports -region [format "bottom:%.3f-%.3f" {*}$west_channel]
set_io_pin_constraint -pin_names $axis_out_ports -region [format "bottom:%.3f-%.3f" {*}$east_channel]
set_io_pin_constraint -pin_names $noc_ports -region [format "bottom:%.3f-%.3f" [lindex $inject_box 0] [lindex $eject_box 2]]

# Clocks, resets, register port and test on the north edge
set centre_x [expr {$die_right / 2}]
set_io_pin_constraint -pin_names $root_ports -region [format "top:%.3f-%.3f" \
  [expr {$centre_x - $root_pin_span / 2}] [expr {$centre_x + $root_pin_span / 2}]]
set_io_pin_constraint -pin_names $north_ports -region top:*

place_pins -hor_layers [lindex $horizontal_pin_layers 0] -ver_layers [lindex $vertical_pin_layers 0] \
  -corner_avoidance $pin_edge_margin

save_stage pins
