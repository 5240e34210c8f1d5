../../../rtl/cru_pkg.sv
../../../rtl/cru_sync.sv
../../../rtl/cru_reset_sync.sv
../../../macros/fakeram7_64x28.sv
../../../rtl/cru_ram_1rw_64x28.sv
../../../rtl/cru_route.sv
../../../rtl/cru_reg_port.sv
tb_reg_port.sv
