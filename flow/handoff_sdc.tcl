# Plain SDC of one mode of the routed block
source flow/settings.tcl

set handoff_dir [setting HANDOFF_DIR build/handoff]
set mode [setting HANDOFF_MODE func]
if {![dict exists $mode_sdcs $mode]} {
  error "Hand-off: no mode $mode, only [dict keys $mode_sdcs]"
}
set sdc [dict get $mode_sdcs $mode]

set ::clock_tree_built 1
foreach lib [concat $slow_libs $fast_libs $macro_libs] {
  read_liberty $lib
}
read_db $route_dir/$design_top.odb
set_thread_count $thread_count

# One mode a session
# The project's mode files are Tcl that measures the routed trees to place
# the port budgets at the register nearest each clock's mean arrival. With
# several modes loaded, that mean takes in every mode's clock of the same
# name, and capture's register-domain budgets were tied to a clk_tree
# register through shift's scan_clk. Each file is therefore written from a
# session that holds its own mode alone.
set_mode $mode
define_scene ${mode}_slow -mode $mode -liberty [concat $slow_libs $macro_libs]
define_scene ${mode}_fast -mode $mode -liberty [concat $fast_libs $macro_libs]
read_spef $route_dir/$design_top.spef
with_output_to_variable sdc_log {read_sdc -mode $mode $sdc}
puts -nonewline $sdc_log
set misses [regexp -all -line {not found|does nothing|matches nothing} $sdc_log]
if {$misses > 0} {
  error "Hand-off: $misses lines of $sdc match nothing"
}

# The writer names the slow library in every set_driving_cell, which stops a
# session that has only the fast libraries loaded. The library is left out,
# so that the buffer is found by name at whichever corner reads the file.
set output $handoff_dir/${design_top}_$mode.sdc
write_sdc -mode $mode $output
set file [open $output]
set text [read $file]
close $file
regsub -all -line {^(set_driving_cell) -library \S+ } $text {\1 } text
set file [open $output w]
puts -nonewline $file $text
close $file
