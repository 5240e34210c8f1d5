# Abstract and pin list of the routed block
source flow/settings.tcl

set handoff_dir [setting HANDOFF_DIR build/handoff]

set ::clock_tree_built 1
foreach lib [concat $slow_libs $macro_libs] {
  read_liberty $lib
}
read_db $route_dir/$design_top.odb
set_thread_count $thread_count

# Abstract
# Signals route on M2 to M7 over the whole block, so every layer up to M7 is
# blocked over its outline and the top crosses it on M8 and M9 alone.
write_abstract_lef -bloat_occupied_layers $handoff_dir/$design_top.lef

# Pins by edge
set block [ord::get_db_block]
set die [$block getDieArea]
set pins {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set box [$bterm getBBox]
  set edge inside
  if {[$box xMin] <= [$die xMin]} {
    set edge west
  } elseif {[$box xMax] >= [$die xMax]} {
    set edge east
  } elseif {[$box yMin] <= [$die yMin]} {
    set edge south
  } elseif {[$box yMax] >= [$die yMax]} {
    set edge north
  }
  set layer [[[lindex [[lindex [$bterm getBPins] 0] getBoxes] 0] getTechLayer] getName]
  regsub {\[[0-9]+\]$} [$bterm getName] {} group
  regsub {^(link[0-5]_[rt]x)_.*$} $group {\1} group
  dict lappend pins [list $edge $layer $group] [$bterm getName]
}
set lines [list [format "%-6s %-6s %-16s %6s" edge layer group pins]]
foreach key [lsort [dict keys $pins]] {
  lappend lines [format "%-6s %-6s %-16s %6d" {*}$key [llength [dict get $pins $key]]]
}
set report [open $handoff_dir/$design_top.pins.rpt w]
puts $report [join $lines \n]
close $report
puts [join $lines \n]
if {[dict exists $pins inside]} {
  error "Hand-off: pins off the block's edge"
}
