include = "signoff/cru.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/synth/cru.v"
def = "build/route/cru.def"
gds = "build/route/cru.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/capture.sdc"]

[[macro]]
name = "fakeregfile_128x64"
model = ["macros/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeram7_64x28"
model = ["macros/fakeram7_64x28.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in after the floorplan and stitched by location after the first placement"

[[allow]]
what = "unread_input"
names = ["reg_wdata[28]", "reg_wdata[29]", "reg_wdata[30]", "reg_wdata[31]"]
reason = "the widest register field is the 28-bit route word, and write data outside a field is ignored"

# Crossings between clk_tree, clk_noc and the register domain
[[crossing]]
scheme = "synchroniser"
from = ["u_inject.u_fifo.publish_toggle", "u_inject.u_fifo.publish_ack", "u_inject.u_fifo.freed_gray", "u_inject.u_fifo.rd_flushing", "u_inject.u_fifo.wr_in_reset", "u_inject.u_fifo.rd_in_reset", "u_eject.u_fifo.publish_toggle", "u_eject.u_fifo.publish_ack", "u_eject.u_fifo.freed_gray", "u_eject.u_fifo.wr_in_reset", "u_eject.u_fifo.rd_in_reset", "u_reg_port.request", "u_reg_port.answer"]
reason = "two-flop synchronizers of single levels and of the Gray-coded freed pointer, which steps one bit at a time"

[[crossing]]
scheme = "qualified"
from = ["u_inject.u_fifo.publish_hold", "u_eject.u_fifo.publish_hold"]
to = ["u_inject.u_fifo.publish_seen", "u_eject.u_fifo.publish_seen"]
reason = "the published pointer is held while its toggle is in flight and loaded only when the synchronized toggle changes"

[[crossing]]
scheme = "qualified"
from = ["u_reg_port.held_write", "u_reg_port.held_addr", "u_reg_port.held_wdata"]
to = ["u_reg_port.access_write", "u_reg_port.access_addr", "u_reg_port.access_wdata"]
reason = "the register side holds the access while its request is high, and the tree side loads it on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_reg_port.answer_data"]
to = ["u_reg_port.reg_rdata"]
reason = "the tree side holds the read data while its answer is high, and the register side loads it on the synchronized answer"

# Resets
[[crossing]]
scheme = "reset"
from = ["rst_tree_n", "rst_noc_n", "rst_reg_n"]
to = ["u_rst_tree.u_first", "u_rst_tree.u_second", "u_rst_noc.u_first", "u_rst_noc.u_second", "u_rst_reg.u_first", "u_rst_reg.u_second", "u_occ_tree.u_mux.test_capture", "u_occ_tree.u_mux.test_on", "u_occ_noc.u_mux.test_capture", "u_occ_noc.u_mux.test_on", "u_mux_reg.test_capture", "u_mux_reg.test_on"]
reason = "each reset pin is released through its domain's synchronizer, and clears the test branch of its clock mux asynchronously"

# Test settings
[[crossing]]
scheme = "static"
from = ["occ_tree_pulses", "occ_noc_pulses"]
modes = ["capture"]
reason = "the tester sets the pulse counts with scan_clk low and scan_en high, and holds them through capture"

# Targets of the specification that the sign-off run measures
[[goal]]
figure = "bench_down_latency_cycles"
max = 6

[[goal]]
figure = "outline_ratio"
value = "die_height_um / die_width_um"
min = 1.5968
max = 1.6032

# Power on the workload at the typical corner with the limits' macro power,
# 15% under release 1.0.1's 148.2 mW (plan, Release 1.1)
[[goal]]
figure = "power_mw"
max = 126
