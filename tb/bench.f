tb/ofm_model.sv
tb/dorado_ofm_tb.sv
# The sequencer probe reaches into the core, so it is left out of the bench files that also run on netlists
tb/sequencer_probe.sv
