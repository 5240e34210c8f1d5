# Register port and test ports, north edge

set register_inputs [concat [get_ports reg_* -filter "direction == input"] [get_ports {test_mode scan_en}]]
set register_outputs [get_ports reg_* -filter "direction == output"]

set outside [at_mean_arrival $register_clock]
set_input_delay {*}$outside -max 4000 $register_inputs
set_input_delay {*}$outside -min 0 $register_inputs
set_output_delay {*}$outside -max 4000 $register_outputs
set_output_delay {*}$outside -min 0 $register_outputs

# Scan data
set scan_inputs [get_ports scan_in*]
set scan_outputs [get_ports scan_out*]

# The scan ports carry paths once the flow has swapped in scan flip-flops
# and stitched the chains. Before that scan_out is tied low.
set stitched [llength [get_pins -quiet -hierarchical */SI]]

if {$sdc_mode eq "shift"} {
  set outside [at_mean_arrival scan_clk]
  set_input_delay {*}$outside -max 4000 $scan_inputs
  set_input_delay {*}$outside -min 0 $scan_inputs
  set_output_delay {*}$outside -max 4000 $scan_outputs
  set_output_delay {*}$outside -min 0 $scan_outputs
} elseif {$stitched} {
  # Outside shift scan_en is low, so no scan input reaches a register
  # through its SI pin. Hold them constant.
  set_case_analysis 0 $scan_inputs
  # scan_out is not sampled outside shift, so it is bounded as asynchronous
  set_max_delay -ignore_clock_latency 4000 -to $scan_outputs
  # scan_out is not sampled outside shift, so there is no hold relation
  set_false_path -hold -to $scan_outputs
}

# Pulse counts
# The tester sets the pulse counts during shift and holds them through
# capture, and each controller loads its count only after its synchronized
# scan_en has fallen. Bound each by its controller's period.

# Tree controller's count, bounded by clk_tree
set_max_delay -ignore_clock_latency $tree_period -from [get_ports occ_tree_pulses*]
# Stream controller's count, bounded by clk_noc
set_max_delay -ignore_clock_latency $noc_period -from [get_ports occ_noc_pulses*]
# Static while they are read, so there is no hold relation
set_false_path -hold -from [get_ports {occ_tree_pulses* occ_noc_pulses*}]
