# Synthesis of the CRU at the slow corner, run as: gatesyn tools/synth.tcl
# The make include passes the file lists and settings in the environment.

set out $::env(SYNTH_OUT)
file mkdir $out
set_thread_count $::env(SYNTH_THREADS)

# Libraries
foreach lib $::env(SYNTH_LIBS) {
  read_liberty $lib
}

# Macros last, because the first library sets the units (ps and fF)
foreach lib $::env(SYNTH_MACRO_LIBS) {
  read_liberty $lib
}

# Cells kept out of the netlist
# DFFHQx4 and DFFLQx4 have no scan twin, so every inferred flip-flop maps to
# DFFHQN, which the scan step swaps for SDFH. Scan cells come with that
# step, and the weak *xp* and *x1p* cells are barred as in the layout flow.
set barred {*x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFLQx4*}
if {!$::env(SYNTH_SLVT)} {
  lappend barred *_ASAP7_75t_SL
}
set_dont_use $barred

# Registers as written
# Sign-off compares the netlist with the RTL register by register, so no
# register may be merged, dropped as constant, or stored inverted.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# Design
set parameters {}
foreach setting $::env(SYNTH_PARAMETERS) {
  lappend parameters -parameter $setting
}
read_rtl -top $::env(SYNTH_TOP) {*}$parameters $::env(SYNTH_FILES)
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# High effort builds the medium netlist too and keeps the better one. On
# this design it gave 12% fewer cells and 60 ps more slack for 2.5 times
# the run time.
# The layout estimate counts the constraints' 5% derate, so synthesis does
# not relax paths that only meet without it
set_layout_estimate -figures {derate 0.05}

synthesize -effort high -stages $out/stages

# Reports
report_results > $out/results.txt
report_cell_usage -flat > $out/cells.txt
report_checks -path_count 20 > $out/paths.txt
report_checks -path_count 500 -format end > $out/endpoints.txt

foreach clock [all_clocks] {
  set name [get_name $clock]
  report_checks -path_count 5 -to [get_clocks $name] > $out/paths_$name.txt
}

# Threshold voltage share
set counts [dict create R 0 L 0 SL 0]
set macros 0
foreach cell [get_cells *] {
  set master [get_property $cell ref_name]
  if {[regexp {_ASAP7_75t_(SL|L|R)$} $master -> flavour]} {
    dict incr counts $flavour
  } else {
    incr macros
  }
}
set total [expr {[dict get $counts R] + [dict get $counts L] + [dict get $counts SL]}]
set report [open $out/vt_share.txt w]
puts $report [format "%-8s %8s %7s" flavour cells share]
foreach {flavour label} {R RVT L LVT SL SLVT} {
  set count [dict get $counts $flavour]
  puts $report [format "%-8s %8d %6.1f%%" $label $count [expr {100.0 * $count / max($total, 1)}]]
}
puts $report [format "%-8s %8d" cells $total]
puts $report [format "%-8s %8d" macros $macros]
close $report

# The netlist comes last, so a run that stops early leaves none
write_netlist $out/$::env(SYNTH_TOP).v
