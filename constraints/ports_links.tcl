# Link ports 0 to 5

set link_inputs [get_ports link* -filter "direction == input"]
set link_outputs [get_ports link* -filter "direction == output"]

# The link layer's CRC check and retry mux take 612 ps of each tree cycle,
# counted from its own clock at matched insertion delay.
if {$sdc_mode eq "shift"} {
  set link_clock scan_clk
  set link_budget 4000
} else {
  set link_clock clk_tree
  set link_budget 612
}

set outside [at_mean_arrival $link_clock]
set_input_delay {*}$outside -max $link_budget $link_inputs
set_input_delay {*}$outside -min 0 $link_inputs
set_output_delay {*}$outside -max $link_budget $link_outputs
set_output_delay {*}$outside -min 0 $link_outputs
