../../../rtl/cru_pkg.sv
../../../rtl/cru_leaf_select.sv
tb_leaf_select.sv
