../../../rtl/cru_pkg.sv
../../../macros/fakeram7_64x28.sv
../../../rtl/cru_ram_1rw_64x28.sv
../../../rtl/cru_route.sv
tb_route.sv
