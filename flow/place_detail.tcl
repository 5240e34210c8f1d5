# Port buffers, the scan enable tree, legal placement and the first judgement
source flow/settings.tcl

open_stage scan_stitch
run_hook place_detail

# Buffers and repair
# The functional constraints hold scan_en, test_mode and the scan inputs
# constant, which keeps those ports out of the port buffers and of the load
# and slew repair. They are freed for them, so that scan_en's buffer tree to
# every scan flop is built here and every scan input gets its port buffer,
# and held again after. The layout of commit c0e7b72 left scan_in[59] with
# no buffer at its pin.
set held_ports {}
foreach port [get_ports {scan_en test_mode scan_in*}] {
  with_output_to_variable constant_log {report_constant $port}
  set port_case [regexp -inline {case=[01]} $constant_log]
  if {$port_case ne ""} {
    lappend held_ports $port [string index $port_case end]
    unset_case_analysis $port
  }
}
estimate_parasitics -placement
buffer_ports
repair_design
foreach {port value} $held_ports {
  set_case_analysis $value $port
}

# The chains load every QN with one more pin and wire, and the port buffers
# lengthen the port paths, so setup is repaired once more before legalizing.
estimate_parasitics -placement
repair_timing -setup
detailed_placement
optimize_mirroring
check_placement -verbose

# Every supply pin on its net
set block [ord::get_db_block]
set floating {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    set net [$iterm getNet]
    if {($type eq "POWER" && ($net eq "NULL" || [$net getName] ne "VDD"))
        || ($type eq "GROUND" && ($net eq "NULL" || [$net getName] ne "VSS"))} {
      lappend floating "[plain_name $inst]/[[$iterm getMTerm] getName]"
    }
  }
}
if {[llength $floating] > 0} {
  error "Supply: [llength $floating] supply pins off their net, first [lindex $floating 0]"
}

# No endpoint without a constraint
with_output_to_variable setup_log {check_setup -unconstrained_endpoints -verbose}
puts -nonewline $setup_log
if {[regexp {There (is|are) ([0-9]+) unconstrained endpoint} $setup_log -> verb count]} {
  error "Constraints: $count unconstrained endpoints"
}

# Scan enable tree
set enable_loads 0
set enable_nets 0
set widest 0
set pending [list [[$block findBTerm scan_en] getNet]]
while {[llength $pending] > 0} {
  set pending [lassign $pending net]
  incr enable_nets
  set fanout 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    incr fanout
    set inst [$iterm getInst]
    if {[regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]} {
      lappend pending [[$inst findITerm Y] getNet]
    } else {
      incr enable_loads
    }
  }
  set widest [expr {max($widest, $fanout)}]
}
puts "Scan enable: $enable_loads loads on $enable_nets nets, largest fanout $widest"

estimate_parasitics -placement
report_clock_slack place_detail
report_design_area

save_stage place_detail
write_verilog -remove_cells [list $tap_master] $place_dir/$design_top.v

# Static drop estimate at the planned power
# Each macro draws its planned power and the rest of the planned total is
# spread over the cells by area, because switching activity is not known yet.
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight]}]
  }
}
set macro_power 0.0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {[dict exists $planned_macro_mw $master_name]} {
    set macro_power [expr {$macro_power + [dict get $planned_macro_mw $master_name]}]
  }
}
set cell_power [expr {$planned_power_mw - $macro_power}]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[dict exists $planned_macro_mw [$master getName]]} {
    set power [dict get $planned_macro_mw [$master getName]]
  } else {
    set power [expr {$cell_power * [$master getWidth] * [$master getHeight] / $cell_area}]
  }
  set_pdnsim_inst_power -inst [$inst getName] -power [expr {$power * 1e-3}]
}
set_pdnsim_net_voltage -net VDD -voltage $supply_voltage
with_output_to_variable drop_log {
  analyze_power_grid -net VDD -source_type STRAPS
  analyze_power_grid -net VSS -source_type STRAPS
}
puts -nonewline $drop_log
set report [open $place_dir/place_detail.ir.rpt w]
puts $report [format "Planned power %.1f mW, %.1f mW of it in macros" $planned_power_mw $macro_power]
puts $report [join [regexp -all -inline -line {^(?:Net|Worstcase IR drop|Percentage drop).*$} $drop_log] \n]
close $report

# Congestion estimate from a global route of the placed cells
set_routing_adjustments
global_route -verbose -allow_congestion -congestion_report_file $place_dir/place_detail.congestion.rpt
