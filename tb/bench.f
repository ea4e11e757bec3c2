tb/ofm_model.sv
tb/dorado_ofm_tb.sv
