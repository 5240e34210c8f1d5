model/cru_model.sv
tb/cru_tb_pkg.sv
tb/cru_tb.sv
