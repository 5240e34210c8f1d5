# Last setup, hold and slew repairs on the routed block
source flow/settings.tcl

# Parasitics of the routed wires, extracted before the fillers went in
set ::clock_tree_built 1
open_timed_stage $route_dir fill $route_dir/route_detail.spef
run_hook eco
report_scene_slack eco_start

# Cells as they stand, with their nets, to find what the repairs change
set block [ord::get_db_block]
remove_fillers
set before [dict create]
foreach inst [$block getInsts] {
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} {
      lappend nets [[$iterm getNet] getName]
    }
  }
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] $nets]
}

# Repairs
# The routed wires stay where no cell changes. Hold is repaired to its limit
# alone here, because the parasitics are the extracted ones.
global_route -start_incremental

# The test inputs are held by case analysis in the functional mode, so the
# timer gives their nets no slew and the earlier repairs passed them by. The
# sign-off's slew check of the layout of commit 6b67f39 found test_mode's
# repair inverter driving 265 um of wire (0.69 ns at the slow corner). Their
# case analysis is lifted for the slew and load repair, and set again after.
set test_ports [get_ports {test_mode scan_en}]
unset_case_analysis $test_ports
repair_design
report_check_types -max_slew -max_capacitance -violators
set_case_analysis 0 $test_ports
repair_timing -setup -setup_margin 0
repair_timing -hold -hold_margin 0 -max_buffer_percent 5
detailed_placement

# Wires of every net on a new, resized, moved or removed cell are taken up,
# so that the router lays them again
set touched [dict create]
set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name]} {
    lassign [dict get $before $name] master location
    dict unset before $name
    if {$master eq [[$inst getMaster] getName] && $location eq [$inst getLocation]} {
      continue
    }
  }
  incr changed
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} {
      dict set touched [[$iterm getNet] getName] 1
    }
  }
}
dict for {name item} $before {
  incr changed
  foreach net_name [lindex $item 2] {
    dict set touched $net_name 1
  }
}
foreach net_name [dict keys $touched] {
  set net [$block findNet $net_name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental
puts "ECO: $changed cells changed, [dict size $touched] nets to route again"

# Routing of the touched nets and fillers again
set_thread_count [setting ROUTE_THREADS $thread_count]
set violations 0
if {$changed > 0} {
  close_macro_pin_sides
  detailed_route -output_drc $route_dir/eco.drc.rpt -or_seed 1 -droute_end_iter 64 -verbose 1
  open_macro_pin_sides
  set violations [detailed_route_num_drvs]
}
puts "ECO: $violations routing violations left"
filler_placement $filler_cells
global_connect
check_placement -verbose
set antennas [check_antennas -report_file $route_dir/eco.antenna.rpt]

save_route_stage eco
if {$violations > 0 || $antennas > 0} {
  error "ECO: $violations routing violations and $antennas antenna violations left"
}

extract_routed eco
report_scene_slack eco
