# Clock domain crossings and asynchronous resets

# Every path between the tree, stream and register domains ends in a
# synchronizer: Gray pointers, a request and acknowledge, a reset release.
# Each is bounded by the shorter of the two periods, so the bits of a
# pointer arrive within one period of each other, and has no hold check,
# since the synchronizer takes any arrival. In shift every domain runs on
# scan_clk and these are plain paths.
if {$sdc_mode ne "shift"} {
  # Stream buffers and their pointers, tree to noc, bounded by clk_noc
  set_max_delay -ignore_clock_latency $noc_period -from [get_clocks clk_tree] -to [get_clocks clk_noc]
  # Stream buffers and their pointers, noc to tree, bounded by clk_noc
  set_max_delay -ignore_clock_latency $noc_period -from [get_clocks clk_noc] -to [get_clocks clk_tree]
  # Register port handshake, tree to register domain, bounded by clk_tree
  set_max_delay -ignore_clock_latency $tree_period -from [get_clocks clk_tree] -to [get_clocks $register_clock]
  # Register port handshake, register domain to tree, bounded by clk_tree
  set_max_delay -ignore_clock_latency $tree_period -from [get_clocks $register_clock] -to [get_clocks clk_tree]

  # Synchronized crossings between tree and noc have no hold relation
  set_false_path -hold -from [get_clocks clk_tree] -to [get_clocks clk_noc]
  # Synchronized crossings between noc and tree have no hold relation
  set_false_path -hold -from [get_clocks clk_noc] -to [get_clocks clk_tree]
  # Synchronized crossings from tree to register domain have no hold relation
  set_false_path -hold -from [get_clocks clk_tree] -to [get_clocks $register_clock]
  # Synchronized crossings from register domain to tree have no hold relation
  set_false_path -hold -from [get_clocks $register_clock] -to [get_clocks clk_tree]
}

# Resets
# Each pin is caught asynchronously and its assertion and release pass a
# synchronizer in each domain, so each reset pin is bounded by its domain's
# period and has no hold check. The bound keeps its release within one cycle at both
# synchronizer stages and at the mux branch enables that it clears.

# Tree reset, bounded by clk_tree
set_max_delay -ignore_clock_latency $tree_period -from [get_ports rst_tree_n]
# Stream reset, bounded by clk_noc
set_max_delay -ignore_clock_latency $noc_period -from [get_ports rst_noc_n]
# Register port reset, bounded by clk_reg
set_max_delay -ignore_clock_latency $reg_period -from [get_ports rst_reg_n]
# No clock launches a reset, so there is no hold relation
set_false_path -hold -from [get_ports {rst_tree_n rst_noc_n rst_reg_n}]
