tb/occ_tb.sv
tb/occ_dut.sv
rtl/cru_sync.sv
rtl/cru_clock_gate.sv
rtl/cru_clock_mux.sv
rtl/cru_occ.sv
-v ${FLOW_HOME}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
