model/picabo_model_pkg.sv
tests/model/model_check_tb.sv
