# Dorado-OFM build

FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
SYNTH_DIR = build/synth
FLOW_DIR = build/flow
STAMP_DIR = $(FLOW_DIR)/stamps
EQUIV_DIR = $(FLOW_DIR)/equivalence
SYNTH_NETLIST = $(SYNTH_DIR)/dorado_ofm.v
FLOW_SDC = constraints/dorado_ofm_func.sdc
SIGNOFF_CONFIG = signoff/dorado_ofm.toml
RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
SDC_FILES := $(wildcard constraints/*.sdc)
LAYOUT_COMMON = $(SDC_FILES) flow/libraries.tcl flow/timing.tcl

include tools/tools.mk

# A stage that fails leaves no output behind
.DELETE_ON_ERROR:

.PHONY: all synth floorplan place bench early check equivalence picture tools ci clean FORCE
all: place

# Stamps
# A stamp holds the hash of its inputs and is rewritten only when that hash
# changes, so a stage reruns when the content of an input changes, not its date.
define stamp
$(STAMP_DIR)/$(1).hash: $(2) FORCE
	@mkdir -p $(STAMP_DIR)
	@sha256sum $(2) > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; echo "Stamp: $(1) inputs changed"; fi
endef

$(eval $(call stamp,synth,design.json $(RTL_FILES) $(SDC_FILES) tools/synth.tcl tools/tools.mk))
$(eval $(call stamp,setup,$(SYNTH_NETLIST) $(LAYOUT_COMMON) flow/setup.tcl))
$(eval $(call stamp,floorplan,$(FLOW_DIR)/1_setup.odb $(LAYOUT_COMMON) flow/floorplan.tcl))
$(eval $(call stamp,power,$(FLOW_DIR)/2_floorplan.odb $(LAYOUT_COMMON) flow/power.tcl))
$(eval $(call stamp,scan,$(FLOW_DIR)/3_power.odb $(LAYOUT_COMMON) flow/scan.tcl))
$(eval $(call stamp,place,$(FLOW_DIR)/4_scan.odb $(LAYOUT_COMMON) flow/place.tcl flow/stitch.tcl flow/report.tcl))
$(eval $(call stamp,equivalence,$(FLOW_DIR)/5_place.v $(RTL_FILES) tools/equivalence.sh tools/drop_port.py))

# Synthesis
synth: $(SYNTH_NETLIST)
$(SYNTH_NETLIST): $(STAMP_DIR)/synth.hash
	@mkdir -p $(SYNTH_DIR)
	@echo "Synthesis of $(words $(RTL_FILES)) files"
	$(call synthesize,$(SYNTH_DIR),$(RTL_FILES))

# Layout through placement
floorplan: $(FLOW_DIR)/3_power.odb
place: $(FLOW_DIR)/5_place.def

$(FLOW_DIR)/1_setup.odb: $(STAMP_DIR)/setup.hash
	@echo "Layout: setup"
	$(call layout_stage,setup)

$(FLOW_DIR)/2_floorplan.odb: $(STAMP_DIR)/floorplan.hash
	@echo "Layout: floorplan"
	$(call layout_stage,floorplan)

$(FLOW_DIR)/3_power.odb: $(STAMP_DIR)/power.hash
	@echo "Layout: power grid"
	$(call layout_stage,power)

$(FLOW_DIR)/4_scan.odb: $(STAMP_DIR)/scan.hash
	@echo "Layout: scan flops"
	$(call layout_stage,scan)

$(FLOW_DIR)/5_place.def $(FLOW_DIR)/5_place.v: $(STAMP_DIR)/place.hash
	@echo "Layout: placement"
	$(call layout_stage,place)
	@grep -E '^(Stitch|Report|worst slack|tns)' $(FLOW_DIR)/place.log

# Equivalence of the placed netlist with the RTL
equivalence: $(EQUIV_DIR)/pass
$(EQUIV_DIR)/pass: $(STAMP_DIR)/equivalence.hash $(SYNTH_NETLIST)
	@rm -f $@
	$(call equivalence,$(FLOW_DIR)/5_place.v,$(RTL_FILES))
	@touch $@

# Testbench in Verilator
bench:
	python3 scripts/run_bench.py --build $(FLOW_DIR)/bench --threads $(THREADS)

# Constraints and taps of the placed design
early: $(FLOW_DIR)/5_place.def
	signoff run $(SIGNOFF_CONFIG) --early $(FLOW_DIR)/5_place.def

# Floorplan and scan targets
check: $(FLOW_DIR)/5_place.def
	@echo "Check: floorplan and scan targets"
	@CHECK_STAGE=floorplan CHECK_DEF=$(FLOW_DIR)/2_floorplan.def PLATFORM_DIR=$(PLATFORM_DIR) \
	  openroad -no_init -exit scripts/check_floorplan.tcl > $(FLOW_DIR)/check_floorplan.log 2>&1 \
	  || { grep -E '^(Check|  FAIL|Error)' $(FLOW_DIR)/check_floorplan.log; exit 1; }
	@grep -E '^(Check|  ok|  FAIL)' $(FLOW_DIR)/check_floorplan.log
	@CHECK_STAGE=place CHECK_DEF=$(FLOW_DIR)/5_place.def PLATFORM_DIR=$(PLATFORM_DIR) \
	  openroad -no_init -exit scripts/check_floorplan.tcl > $(FLOW_DIR)/check_place.log 2>&1 \
	  || { grep -E '^(Check|  FAIL|Error)' $(FLOW_DIR)/check_place.log; exit 1; }
	@grep -E '^(Check|  ok|  FAIL)' $(FLOW_DIR)/check_place.log

# Picture of the placed design
picture: $(FLOW_DIR)/5_place.png
$(FLOW_DIR)/5_place.png: $(FLOW_DIR)/5_place.def flow/picture.tcl
	@QT_QPA_PLATFORM=offscreen PICTURE_DEF=$< PICTURE_PNG=$@ PLATFORM_DIR=$(PLATFORM_DIR) \
	  openroad -no_init -exit flow/picture.tcl > $(FLOW_DIR)/picture.log 2>&1
	@echo "Picture: $@"

# Continuous integration
tools:
	@for command in $(TOOL_COMMANDS) openroad verilator signoff python3; do \
	  command -v $$command > /dev/null || { echo "Tools: $$command is not installed"; exit 1; }; \
	done
	@echo "Tools: all installed"

ci: tools
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench
	$(MAKE) place
	$(MAKE) equivalence
	$(MAKE) early
	$(MAKE) check

clean:
	rm -rf $(SYNTH_DIR) $(FLOW_DIR)

FORCE:
