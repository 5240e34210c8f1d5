# Clocks and margins

set tree_period 941
set noc_period 909
set reg_period 10000
set scan_period 10000

# Each mode times only the clocks that the specification names for it. A
# clock port that a mode leaves out still clocks the select flip-flops on
# its side of a glitch-free mux, so it joins a clock of the mode. clk_reg
# and scan_clk have the same period. In shift the PLL ports join scan_clk,
# and capture times the controllers' PLL-side flip-flops at full rate.
if {$sdc_mode eq "func"} {
  create_clock -name clk_tree -period $tree_period [get_ports clk_tree]
  create_clock -name clk_noc -period $noc_period [get_ports clk_noc]
  create_clock -name clk_reg -period $reg_period [get_ports {clk_reg scan_clk}]
}
if {$sdc_mode eq "capture"} {
  create_clock -name clk_tree -period $tree_period [get_ports clk_tree]
  create_clock -name clk_noc -period $noc_period [get_ports clk_noc]
  create_clock -name scan_clk -period $scan_period [get_ports {scan_clk clk_reg}]
}
if {$sdc_mode eq "shift"} {
  create_clock -name scan_clk -period $scan_period [get_ports {scan_clk clk_tree clk_noc clk_reg}]
}

# The register domain runs on scan_clk in both test modes
if {$sdc_mode eq "func"} {
  set register_clock clk_reg
} else {
  set register_clock scan_clk
}

set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Ideal before the tree is built, propagated after
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}
