# Tool calls of the Dorado-OFM flow

THREADS ?= 4
ASAP7_LIB_DIR = $(PLATFORM_DIR)/lib/NLDM

# Synthesis: $(call synthesize,output folder,sources)
# When SLVT runs over its share, synthesis is run again at a higher leakage
# price, which moves cells on paths with room to LVT.
SYNTH_TOOL = gatesyn
SYNTH_LEAK_PRICES = 0.04 0.15 0.5
define synthesize
@rm -f $(1)/dorado_ofm.v
@passed=0; \
for price in $(SYNTH_LEAK_PRICES); do \
  echo "Synthesis: leakage price $$price"; \
  SYNTH_LEAK_PRICE=$$price SYNTH_DIR=$(1) ASAP7_LIB_DIR=$(ASAP7_LIB_DIR) SYNTH_THREADS=$(THREADS) \
    $(SYNTH_TOOL) tools/synth.tcl $(2) > $(1)/synth.log 2>&1 && { passed=1; break; }; \
  grep -q 'SLVT share .* is above' $(1)/synth.log || { tail -30 $(1)/synth.log; exit 1; }; \
  grep 'SLVT share' $(1)/synth.log | tail -1; \
done; \
test $$passed = 1 || { echo "Synthesis: SLVT share above the limit at every leakage price"; rm -f $(1)/dorado_ofm.v; exit 1; }
@grep -E '^(Note: \[FLOW-04[0-2]\]|SLVT share)' $(1)/synth.log
@test -f $(1)/dorado_ofm.v
endef

# Layout: $(call layout_stage,stage name[,corner])
# A stage fails where a query of the constraints or scripts matches nothing.
# A stage run for one corner reads it from LAYOUT_CORNER and logs to
# STAGE_CORNER.log.
ROUTER = laypnr
layout_log = $(FLOW_DIR)/$(1)$(if $(2),_$(2)).log
define layout_stage
@FLOW_DIR=$(FLOW_DIR) PLATFORM_DIR=$(PLATFORM_DIR) SYNTH_NETLIST=$(SYNTH_NETLIST) FLOW_SDC=$(FLOW_SDC) LAYOUT_CORNER=$(2) \
  $(ROUTER) -exit -no_init -threads $(THREADS) -log $(call layout_log,$(1),$(2)) flow/$(1).tcl > /dev/null \
  || { grep -E 'Error|ERROR' $(call layout_log,$(1),$(2)) | tail -20; exit 1; }
@! grep -E '\[WARNING STA-(0101|0349|0351|0354|0361|0363|0366)\]' $(call layout_log,$(1),$(2))
endef

# Equivalence of the last layout netlist with the RTL
EQUIV_TOOL = eqcheck
define equivalence
@EQUIV_DIR=$(EQUIV_DIR) ASAP7_LIB_DIR=$(ASAP7_LIB_DIR) SYNTH_DIR=$(SYNTH_DIR) THREADS=$(THREADS) \
  bash tools/equivalence.sh $(1) $(2)
endef

# Simulator
SIMULATOR = poppy

# Four-state simulation: $(call four_state_sim,file list,top,log,seed)
# Registers start at X, which is the simulator's default.
SIM_THREADS ?= 2
define four_state_sim
@$(SIMULATOR) sim --timescale 1ns/1ps --threads $(SIM_THREADS) --build-threads $(SIM_THREADS) \
  -f $(1) --top $(2) --seed $(4) > $(3) 2>&1 \
  || { tail -40 $(3); exit 1; }
endef

# Scan shift of a gate-level netlist: $(call scan_shift_sim,file list,chain table,log)
# The cells' specify blocks are left out, so the netlist runs with zero delay.
define scan_shift_sim
@{ $(SIMULATOR) sim --timescale 1ns/1ps -nospecify --threads $(THREADS) --build-threads $(THREADS) \
  -f $(1) --top scan_shift_tb +chains=$(2) 2>&1; echo $$? > $(3).status; } | tee $(3)
@test "$$(cat $(3).status)" = 0
endef

TOOL_COMMANDS = $(SYNTH_TOOL) $(ROUTER) $(EQUIV_TOOL) $(SIMULATOR)
