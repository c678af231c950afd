model/emt_model_pkg.sv
tb/emt_tb_pkg.sv
tb/emt_tb_port.sv
tb/emt_tb.sv
