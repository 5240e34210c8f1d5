# Core streams

set stream_inputs [get_ports axis_* -filter "direction == input"]
set stream_outputs [get_ports axis_* -filter "direction == output"]

if {$sdc_mode eq "shift"} {
  set stream_clock scan_clk
  set stream_budget 4000
} else {
  set stream_clock clk_noc
  set stream_budget 409
}

set outside [at_mean_arrival $stream_clock]
set_input_delay {*}$outside -max $stream_budget $stream_inputs
set_input_delay {*}$outside -min 0 $stream_inputs
set_output_delay {*}$outside -max $stream_budget $stream_outputs
set_output_delay {*}$outside -min 0 $stream_outputs
