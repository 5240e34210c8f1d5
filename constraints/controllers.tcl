# Clock controllers and the register-port mux

# Glitch-free mux branches
# Each mux settles on one branch once test_mode is steady, but the branch
# enables are registers, which case analysis can't see through. Hold the
# other branch's enable low. In a netlist the enable is the inverted QN of
# its flip-flop.
if {$sdc_mode eq "func"} {
  set closed test_on
} else {
  set closed func_on
}
foreach mux {u_occ_tree.u_mux u_occ_noc.u_mux u_mux_reg} {
  set inverted [get_pins -quiet $mux.$closed*/QN]
  if {[llength $inverted]} {
    # The unused branch of the glitch-free mux stays closed in this mode
    set_case_analysis 1 $inverted
  } else {
    # The unused branch of the glitch-free mux stays closed in this mode
    set_case_analysis 0 [get_pins $mux.$closed*/Q]
  }
}

# Test clock gates
# The timer carries no constant through a gate's latch, so hold the output
# of each gate that the mode keeps shut.
if {$sdc_mode eq "shift"} {
  # The pulse gates stay shut through shift, because the count is cleared
  # while the synchronized scan_en is high
  set_case_analysis 0 [get_pins {u_occ_tree.u_capture_gate.u_icg/GCLK u_occ_noc.u_capture_gate.u_icg/GCLK}]
} else {
  # scan_en is low, so the shift gates stay shut
  set_case_analysis 0 [get_pins {u_occ_tree.u_shift_gate.u_icg/GCLK u_occ_noc.u_shift_gate.u_icg/GCLK}]
}
