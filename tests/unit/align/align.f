../../../rtl/cru_pkg.sv
../../../rtl/cru_fp64_add.sv
../../../rtl/cru_fp64_minmax.sv
../../../rtl/cru_combine_node.sv
../../../rtl/cru_combine_tree.sv
../../../rtl/cru_leaf_select.sv
../../../rtl/cru_result_fifo.sv
../../../rtl/cru_align.sv
tb_align.sv
