# A small top built from the hand-off views alone, at one corner
source flow/settings.tcl

set handoff_dir [setting HANDOFF_DIR build/handoff]
set corner [setting TRIAL_CORNER slow]
set trial_dir [setting TRIAL_DIR $handoff_dir/trial]
file mkdir $trial_dir
set failures 0

proc judge {passed text} {
  puts "[expr {$passed ? "PASS" : "FAIL"}] $::corner $text"
  if {!$passed} {
    incr ::failures
  }
}

# Kit and block views
set corner_libs [dict create slow $slow_libs fast $fast_libs]
if {![dict exists $corner_libs $corner]} {
  error "Trial: no corner $corner, only [dict keys $corner_libs]"
}
set block_lef $handoff_dir/$design_top.lef
set block_lib $handoff_dir/${design_top}_$corner.lib
set block_clocks $handoff_dir/${design_top}_$corner.clocks.rpt
foreach file [list $block_lef $block_lib $block_clocks] {
  if {![file exists $file]} {
    error "Trial: $file is missing"
  }
}
read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
read_lef $block_lef
foreach lib [dict get $corner_libs $corner] {
  read_liberty $lib
}
read_liberty $block_lib

# Top
# One kit flip-flop drives a receive bit of link 0 and another samples a
# transmit bit, with clk_tree and both flip-flops on one top clock.
set input_pin {link0_rx_data[0]}
set output_pin {link0_tx_data[0]}
set flop DFFHQNx1_ASAP7_75t_R
set netlist [open $trial_dir/trial.v w]
puts $netlist "module ${design_top}_trial (clk, launch_d, capture_q);
  input clk;
  input launch_d;
  output capture_q;
  wire \[63:0\] rx_data;
  wire \[63:0\] tx_data;
  $flop u_launch (.CLK(clk), .D(launch_d), .QN(rx_data\[0\]));
  $design_top u_$design_top (.clk_tree(clk), .link0_rx_data(rx_data), .link0_tx_data(tx_data));
  $flop u_capture (.CLK(clk), .D(tx_data\[0\]), .QN(capture_q));
endmodule"
close $netlist
read_verilog $trial_dir/trial.v
link_design ${design_top}_trial

# Block pins by name
set block [ord::get_db_block]
set master [[ord::get_db] findMaster $design_top]
judge [expr {$master ne "NULL"}] "abstract has a macro $design_top"
if {$master eq "NULL"} {
  error "Trial: $block_lef has no macro $design_top"
}
set inst [$block findInst u_$design_top]
foreach pin [list $input_pin $output_pin clk_tree] {
  set mterm [$master findMTerm $pin]
  set shapes [expr {$mterm eq "NULL" ? 0 : [llength [$mterm getMPins]]}]
  judge [expr {$shapes > 0}] "abstract pin $pin found by name, $shapes shapes"
  set iterm [$inst findITerm $pin]
  judge [expr {$iterm ne "NULL" && [$iterm getNet] ne "NULL"}] "netlist connects u_$design_top/$pin"
}
set lef_pins {}
foreach mterm [$master getMTerms] {
  if {[$mterm getSigType] ni {POWER GROUND}} {
    lappend lef_pins [$mterm getName]
  }
}
set lib_pins [lmap pin [get_lib_pins -quiet ${design_top}_$corner/$design_top/*] {get_name $pin}]
set lef_only [lmap name $lef_pins {expr {$name in $lib_pins ? [continue] : $name}}]
set lib_only [lmap name $lib_pins {expr {$name in $lef_pins ? [continue] : $name}}]
judge [expr {[llength $lef_only] == 0 && [llength $lib_only] == 0}] \
  "[llength $lef_pins] abstract pins, [llength $lib_pins] model pins, [llength $lef_only] in the abstract only, [llength $lib_only] in the model only"

# Floorplan
# The die leaves a 30 um ring of rows around the block for the two flops.
set width [ord::dbu_to_microns [$master getWidth]]
set height [ord::dbu_to_microns [$master getHeight]]
set ring 30.24
set die_width [expr {$width + 2 * $ring}]
set die_height [expr {$height + 2 * $ring}]
initialize_floorplan -site $site_name -die_area [list 0 0 $die_width $die_height] \
  -core_area [list 1.08 1.08 [expr {$die_width - 1.08}] [expr {$die_height - 1.08}]]
source $platform_dir/openRoad/make_tracks.tcl
place_macro -macro_name u_$design_top -location [list $ring $ring] -orientation R0
judge [expr {[$inst getPlacementStatus] ne "NONE" && [$inst getPlacementStatus] ne "UNPLACED"}] \
  "u_$design_top placed at [lmap value [$inst getLocation] {ord::dbu_to_microns $value}]"

# Flip-flops beside their pins
# Each flop goes 2 um outside the block's edge, on the row of its pin.
set row_height 0.27
set flop_width [ord::dbu_to_microns [[[ord::get_db] findMaster $flop] getWidth]]
foreach {flop_name pin} [list u_launch $input_pin u_capture $output_pin] {
  set box [[$inst findITerm $pin] getBBox]
  set pin_x [ord::dbu_to_microns [$box xMin]]
  set pin_y [ord::dbu_to_microns [$box yMin]]
  if {$pin_x < $ring + $width / 2} {
    set x [expr {$pin_x - 2.0 - $flop_width}]
  } else {
    set x [expr {$pin_x + 2.0}]
  }
  set y [expr {floor($pin_y / $row_height) * $row_height}]
  place_inst -name $flop_name -location [list $x $y] -status PLACED
  puts [format "%s placed at %.3f %.3f beside %s at %.3f %.3f" $flop_name $x $y $pin $pin_x $pin_y]
}

# Constraints
# The top's flops are clocked at the block's mean arrival, as the
# integration notes ask of the link layer's registers, and the top derates
# its cells and the model's delay arcs by 5%.
set period 941
set mean_arrival ""
set file [open $block_clocks]
set rows [split [read $file] \n]
close $file
set column [lsearch -exact [lindex $rows 0] mean_ps]
foreach line $rows {
  if {[lindex $line 0] eq "clk_tree" && $column >= 0} {
    set mean_arrival [lindex $line $column]
  }
}
judge [string is double -strict $mean_arrival] "clk_tree mean arrival '$mean_arrival' ps from $block_clocks"
create_clock -name clk_tree -period $period [get_ports clk]
set_clock_latency $mean_arrival [get_pins {u_launch/CLK u_capture/CLK}]
set_clock_uncertainty -setup 30 [get_clocks clk_tree]
set_clock_uncertainty -hold 8 [get_clocks clk_tree]
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
source $platform_dir/setRC.tcl
estimate_parasitics -placement

# Paths into the link input and out of the link output
# The slacks are those of this top, whose flops sit at the pins. The budget
# margin is what the same path leaves when the link layer takes its 612 ps
# from the mean arrival, as the block's port constraints assume. The output
# margin is counted at the capturing flop, 2 um from the block's pin.
file delete $trial_dir/$corner.paths.rpt
set link_budget 612
set paths [dict create \
  input [list -from [get_pins u_launch/CLK] -to [get_pins u_$design_top/$input_pin]] \
  output [list -through [get_pins u_$design_top/$output_pin] -to [get_pins u_capture/D]]]
set lines [list [format "%-6s %-5s %10s %10s %10s %10s" path check arrival_ps required_ps slack_ps budget_margin_ps]]
dict for {name objects} $paths {
  foreach side {max min} check {setup hold} {
    set found [find_timing_paths -path_delay $side {*}$objects -group_path_count 1]
    if {[llength $found] == 0} {
      judge 0 "$name $check: no path"
      continue
    }
    set end [lindex $found 0]
    set arrival [get_property $end arrival]
    set required [get_property $end required]
    set slack [get_property $end slack]
    if {$name eq "input" && $check eq "setup"} {
      set margin [expr {$required - $mean_arrival - $link_budget}]
    } elseif {$name eq "input"} {
      set margin [expr {$mean_arrival - $required}]
    } elseif {$check eq "setup"} {
      set margin [expr {$period - 30 + $mean_arrival - $link_budget - $arrival}]
    } else {
      set margin [expr {$arrival - $mean_arrival - 8}]
    }
    lappend lines [format "%-6s %-5s %10.2f %10.2f %10.2f %10.2f" $name $check $arrival $required $slack $margin]
    set start [get_full_name [get_property $end startpoint]]
    set finish [get_full_name [get_property $end endpoint]]
    puts [format "FIGURE %s %s %s slack_ps %.2f budget_margin_ps %.2f from %s to %s" \
      $corner $name $check $slack $margin $start $finish]
  }
  report_checks -path_delay min_max {*}$objects -format full_clock_expanded -fields {slew capacitance} \
    >> $trial_dir/$corner.paths.rpt
}
puts [join $lines \n]
set report [open $trial_dir/$corner.rpt w]
puts $report [join $lines \n]
close $report

puts "CHECK handoff_trial $corner [expr {$failures ? "FAIL" : "PASS"}], $failures faults"
if {$failures > 0} {
  error "Trial at $corner: $failures faults"
}
