# Clock edges at the registers under one hand-off SDC, in a stand-alone
# timer session at one corner
# Usage: sta -no_splash -exit scripts/probe_shift_edges.tcl, with PROBE_SDC,
# PROBE_CORNER (SS or FF), HANDOFF_DIR and FLOW_HOME set
set kit $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set corner $::env(PROBE_CORNER)
set handoff_dir $::env(HANDOFF_DIR)

foreach vt {R L SL} {
  foreach group {AO INVBUF OA SIMPLE SEQ} {
    foreach lib [glob $kit/asap7sc7p5t_${group}_${vt}VT_${corner}_nldm_*.lib*] {
      read_liberty $lib
    }
  }
}
read_liberty $kit/fakeregfile_128x64.lib
read_liberty $kit/fakeram7_64x28.lib
read_verilog $handoff_dir/cru.v
link_design cru
read_spef $handoff_dir/cru_[expr {$corner eq "SS" ? "slow" : "fast"}].spef
read_sdc $::env(PROBE_SDC)

# A rising-edge register counts as clocked when a rising transition of some
# clock reaches its clock pin, and a falling-edge one on a falling transition
set missed 0
foreach {pins transition} [list [all_registers -clock_pins -rise_clock [all_clocks]] r \
                                [all_registers -clock_pins -fall_clock [all_clocks]] f] {
  foreach pin $pins {
    sta::redirect_string_begin
    report_arrival $pin
    set arrivals [sta::redirect_string_end]
    if {![regexp "\[)0-9-\] $transition -?\[0-9\]\[0-9.\]*:" $arrivals]} {
      incr missed
    }
  }
}
puts "PROBE [file tail $::env(PROBE_SDC)] $corner: $missed of [llength [all_registers -clock_pins]] register clock pins without their active clock edge"
