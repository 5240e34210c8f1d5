# On-chip variation

set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Macros with a typical view only
# Their arcs are scaled as the kit's flip-flops scale from typical to the
# corner (scripts/flop_corner_scaling.py), and never by less than 10%. Where
# the session holds both corners in one mode, as the flow does, each
# derate takes the stricter corner's value.
# The timer scales setup by the late check derate and hold by the early one,
# so a larger early check factor makes hold stricter.
set macro_derates {
  TT {delay_late 1.10 delay_early 0.90 setup 1.10 hold 1.10}
  SS {delay_late 1.50 delay_early 0.90 setup 1.75 hold 1.50}
  FF {delay_late 1.10 delay_early 0.70 setup 1.10 hold 1.10}
}
set macro_corners {}
foreach kit_library [get_libs *] {
  if {[regexp {^asap7sc7p5t_[A-Z]+_[A-Z]+_(TT|SS|FF)_} [get_name $kit_library] -> kit_corner]
      && $kit_corner ni $macro_corners} {
    lappend macro_corners $kit_corner
  }
}
if {[llength $macro_corners] == 0} {
  error "derates.tcl: no kit library of a known corner (TT, SS or FF) is loaded"
}
set macro_derate [dict get $macro_derates [lindex $macro_corners 0]]
foreach kit_corner [lrange $macro_corners 1 end] {
  dict for {arc factor} [dict get $macro_derates $kit_corner] {
    set stricter [expr {$arc eq "delay_early" ? "min" : "max"}]
    dict set macro_derate $arc [::tcl::mathfunc::$stricter [dict get $macro_derate $arc] $factor]
  }
}
foreach macro {fakeregfile_128x64 fakeram7_64x28} {
  set macro_cells [get_lib_cells */$macro]
  set_timing_derate -late -cell_delay [dict get $macro_derate delay_late] $macro_cells
  set_timing_derate -early -cell_delay [dict get $macro_derate delay_early] $macro_cells
  set_timing_derate -late -cell_check [dict get $macro_derate setup] $macro_cells
  set_timing_derate -early -cell_check [dict get $macro_derate hold] $macro_cells
}
