# Macro columns, stream buffers, route tables and taps
source flow/settings.tcl

read_libraries
read_db $place_dir/floorplan.odb
set_thread_count $thread_count
run_hook macros

set block [ord::get_db_block]
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / 1e3}]
set core_bottom [expr {[$core yMin] / 1e3}]
set core_right [expr {[$core xMax] / 1e3}]
set core_top [expr {[$core yMax] / 1e3}]
set row [lindex [$block getRows] 0]
set site_width [expr {[[$row getSite] getWidth] / 1e3}]
set row_height [expr {[[$row getSite] getHeight] / 1e3}]

proc snap {value origin step} {
  expr {$origin + round(($value - $origin) / $step) * $step}
}

proc place_block {inst x y orientation} {
  set x [snap $x $::core_left $::site_width]
  # Rows of 0.27 um and M4 tracks of 0.144 um meet every 2.16 um from the
  # die origin; off that grid the macros' M4 pins miss their tracks
  set y [snap $y 0 2.16]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
  $inst setPlacementStatus FIRM
  puts [format "Macros: %-40s %-4s at %8.3f %8.3f" [plain_name $inst] $orientation $x $y]
}

# Find the macros by master and instance name
set link_buffers {}
set stream_buffers {}
set route_tables {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set name [plain_name $inst]
  if {$master eq "fakeregfile_128x64" && [regexp $link_buffer_pattern $name -> link]} {
    dict set link_buffers $link $inst
  } elseif {$master eq "fakeregfile_128x64" && [regexp $inject_pattern $name]} {
    dict set stream_buffers inject $inst
  } elseif {$master eq "fakeregfile_128x64" && [regexp $eject_pattern $name]} {
    dict set stream_buffers eject $inst
  } elseif {$master eq "fakeram7_64x28" && [regexp $route_table_pattern $name]} {
    dict set route_tables $name $inst
  }
}
if {[dict size $link_buffers] != 6 || [dict size $stream_buffers] != 2 || [dict size $route_tables] != 2} {
  error "Macros: found [dict size $link_buffers] link buffers, [dict size $stream_buffers] stream buffers\
    and [dict size $route_tables] route tables, expected 6, 2 and 2"
}
set buffer_master [[dict get $link_buffers 0] getMaster]
set buffer_width [expr {[$buffer_master getWidth] / 1e3}]
set buffer_height [expr {[$buffer_master getHeight] / 1e3}]
set table_names [lsort [dict keys $route_tables]]
set table_master [[dict get $route_tables [lindex $table_names 0]] getMaster]
set table_width [expr {[$table_master getWidth] / 1e3}]
set table_height [expr {[$table_master getHeight] / 1e3}]
set centre_x [expr {($core_left + $core_right) / 2}]
set centre_y [expr {($core_bottom + $core_top) / 2}]

# Link buffer columns
# The pins lie on the left edge of the macro, so MY turns them east in the
# west column and R0 keeps them west in the east column, both toward the centre.
set column_bottom [expr {$core_bottom + $south_gap}]
set column_top [expr {$core_top - $north_band}]
set slot [expr {($column_top - $column_bottom) / 3}]
dict for {link inst} $link_buffers {
  set position [expr {$link % 3}]
  set y [expr {$column_top - ($position + 0.5) * $slot - $buffer_height / 2}]
  if {$link < 3} {
    place_block $inst [expr {$core_left + $side_band}] $y MY
  } else {
    place_block $inst [expr {$core_right - $side_band - $buffer_width}] $y R0
  }
}

# Stream buffers side by side in the south
# Injection sits west of the centre with its pins west, ejection east with its
# pins east, so each faces the channel that holds its stream port and its
# clock-crossing logic.
set inject_x [expr {$centre_x - $macro_halo - $buffer_width}]
set eject_x [expr {$centre_x + $macro_halo}]
place_block [dict get $stream_buffers inject] $inject_x $column_bottom R0
place_block [dict get $stream_buffers eject] $eject_x $column_bottom MY

# Route tables stacked at the centre
set table_x [expr {$centre_x - $table_width / 2}]
set offset [expr {($route_table_gap + $table_height) / 2}]
place_block [dict get $route_tables [lindex $table_names 0]] $table_x [expr {$centre_y + $offset - $table_height / 2}] R0
place_block [dict get $route_tables [lindex $table_names 1]] $table_x [expr {$centre_y - $offset - $table_height / 2}] R0

# Every macro inside the core, on the site grid and clear of the others
set boxes {}
dict for {name inst} [concat $link_buffers $stream_buffers $route_tables] {
  set box [$inst getBBox]
  set origin_x [expr {[$box xMin] - [$core xMin]}]
  set origin_y [expr {[$box yMin] - [$core yMin]}]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]
      || $origin_x % [[$row getSite] getWidth] != 0 || $origin_y % [[$row getSite] getHeight] != 0} {
    error "Macros: [plain_name $inst] lies off the core or off its grid"
  }
  foreach other $boxes {
    lassign $other x0 y0 x1 y1
    if {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} {
      error "Macros: [plain_name $inst] overlaps another macro"
    }
  }
  lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# Keep-outs and taps
# Rows are cut by the halo around each macro, which keeps cells off the pin
# edges and leaves the router room to reach the M4 pins.
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

save_stage macros
