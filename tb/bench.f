tb/ofm_model.sv
tb/dorado_ofm_tb.sv
# The probes reach into the core, so they are left out of the bench files that also run on netlists
tb/sequencer_probe.sv
tb/apb_probe.sv
