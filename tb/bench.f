tb/mlse_model_pkg.sv
tb/nebo_mlse_tb.sv
