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

# Setup is repaired to a margin of 40 ps. On the layout of commit 9d86f87
# the functional setup at SS had fallen 7 ps against release 1.0, on an
# adder path inside the tree's combine node whose launching leaf is late;
# with this margin the flow's worst functional setup at SS rose from +31.1
# to +41.9 ps for 310 buffers and 64 resized cells. The capture mode's link
# input link5_rx_data[27] (+28.7 ps) is not repaired by it: its delay is
# the port buffer and the hold buffers that its hold at FF needs
# (runs/eco_hold_margin_9d86f87.rst).
repair_timing -setup -setup_margin 40
repair_timing -hold -hold_margin 0 -max_buffer_percent 5

# The register port's inputs are repaired to 10 ps more hold than the
# rest: on that layout reg_wdata[22] held +5.1 ps at FF in capture and
# +7.7 ps in func at sign-off, with no hold buffer. The hold uncertainty of
# the register domain's clock (clk_reg in func, scan_clk in capture) is
# raised by 10 ps for one more hold repair and set back to the constraints'
# value (constraints/clocks.tcl) after it. The same margin on every path
# cost 1,673 buffers; on this clock alone it cost 14.
# The timer has no query for a clock's uncertainty, so each mode's value is
# read back from the constraints that the timer writes, with enough digits
# that it goes back unrounded.
set register_clocks {func clk_reg capture scan_clk}
set hold_uncertainty [dict create]
foreach {mode clock} $register_clocks {
  set_mode $mode
  set sdc_file $route_dir/eco_start_$mode.sdc
  write_sdc -digits 12 $sdc_file
  set file [open $sdc_file]
  set text [read $file]
  close $file
  foreach {line value name} [regexp -all -inline -line {^set_clock_uncertainty (?:-hold )?([0-9.]+) (\S+)$} $text] {
    if {$name eq $clock} {
      dict set hold_uncertainty $mode $value
    }
  }
  if {![dict exists $hold_uncertainty $mode]} {
    error "ECO: no hold uncertainty of clock $clock in $sdc_file"
  }
  set_clock_uncertainty -hold [expr {[dict get $hold_uncertainty $mode] + 10}] [get_clocks $clock]
}
set_mode func
repair_timing -hold -hold_margin 0 -max_buffer_percent 5
foreach {mode clock} $register_clocks {
  set_mode $mode
  set_clock_uncertainty -hold [dict get $hold_uncertainty $mode] [get_clocks $clock]
}
set_mode func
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
