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
BANK_LEF = $(FLOW_DIR)/fakeram_256x64.lef

include tools/tools.mk

# A stage that fails leaves no output behind
.DELETE_ON_ERROR:

.PHONY: all synth floorplan place cts groute route eco finish bench bench-extra bench-open early check equivalence picture picture-final tools ci clean FORCE
all: place

# Stamps
# A stamp holds the hash of its inputs and is rewritten only when that hash
# changes, so a stage reruns when the content of an input changes, not its date.
# Each make writes its own scratch hash, because two makes side by side in CI
# check the same stamps and shared scratch files made them see false changes.
define stamp
$(STAMP_DIR)/$(1).hash: $(2) FORCE
	@mkdir -p $(STAMP_DIR)
	@scratch=$$$$(mktemp $$@.XXXXXX); sha256sum $(2) > $$$$scratch; \
	if cmp -s $$$$scratch $$@; then rm $$$$scratch; else mv $$$$scratch $$@; echo "Stamp: $(1) inputs changed"; fi
endef

$(eval $(call stamp,synth,design.json $(RTL_FILES) $(SDC_FILES) tools/synth.tcl tools/tools.mk))
$(eval $(call stamp,setup,$(SYNTH_NETLIST) $(BANK_LEF) $(LAYOUT_COMMON) flow/setup.tcl))
$(eval $(call stamp,floorplan,$(FLOW_DIR)/1_setup.odb $(LAYOUT_COMMON) flow/floorplan.tcl))
$(eval $(call stamp,power,$(FLOW_DIR)/2_floorplan.odb $(LAYOUT_COMMON) flow/power.tcl))
$(eval $(call stamp,scan,$(FLOW_DIR)/3_power.odb $(LAYOUT_COMMON) flow/scan.tcl))
$(eval $(call stamp,place,$(FLOW_DIR)/4_scan.odb $(LAYOUT_COMMON) flow/place.tcl flow/stitch.tcl flow/report.tcl))
$(eval $(call stamp,cts,$(FLOW_DIR)/5_place.def $(LAYOUT_COMMON) flow/cts.tcl flow/report.tcl))
$(eval $(call stamp,groute,$(FLOW_DIR)/6_cts.def $(LAYOUT_COMMON) flow/groute.tcl flow/report.tcl))
$(eval $(call stamp,route,$(FLOW_DIR)/7_groute.def $(LAYOUT_COMMON) flow/route.tcl))
$(eval $(call stamp,eco,$(FLOW_DIR)/8_route.def $(LAYOUT_COMMON) flow/eco.tcl))
$(eval $(call stamp,finish,$(FLOW_DIR)/8_eco.def $(LAYOUT_COMMON) flow/finish.tcl flow/report.tcl))
$(eval $(call stamp,handoff,$(FLOW_DIR)/9_final.def $(LAYOUT_COMMON) flow/handoff.tcl))
$(eval $(call stamp,equivalence,$(FLOW_DIR)/5_place.v $(RTL_FILES) tools/equivalence.sh tools/drop_port.py))

# Synthesis
synth: $(SYNTH_NETLIST)
$(SYNTH_NETLIST): $(STAMP_DIR)/synth.hash
	@mkdir -p $(SYNTH_DIR)
	@echo "Synthesis of $(words $(RTL_FILES)) files"
	$(call synthesize,$(SYNTH_DIR),$(RTL_FILES))

# Bank abstract
# The kit's abstract ends 35 of each bank's M4 supply straps 24 nm from a
# signal pin in the same track, below the 40 nm spacing rule. The layout and
# the GDS read a copy with those strap ends pulled back.
$(BANK_LEF): $(PLATFORM_DIR)/lef/fakeram_256x64.lef scripts/bank_abstract.py
	@mkdir -p $(FLOW_DIR)
	python3 scripts/bank_abstract.py --lef $< --output $@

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

# Clock tree and global route
cts: $(FLOW_DIR)/6_cts.def
groute: $(FLOW_DIR)/7_groute.def

$(FLOW_DIR)/6_cts.def: $(STAMP_DIR)/cts.hash
	@echo "Layout: clock tree"
	$(call layout_stage,cts)
	@grep -E '^(Clock tree|Report|worst slack|tns)' $(FLOW_DIR)/cts.log

$(FLOW_DIR)/7_groute.def: $(STAMP_DIR)/groute.hash
	@echo "Layout: global route"
	$(call layout_stage,groute)
	@grep -E '^(Report|worst slack|tns)' $(FLOW_DIR)/groute.log

# Detailed route, timing repair and finish
route: $(FLOW_DIR)/8_route.def
eco: $(FLOW_DIR)/8_eco.def
finish: $(FLOW_DIR)/9_final.def

$(FLOW_DIR)/8_route.def: $(STAMP_DIR)/route.hash
	@echo "Layout: detailed route on $(THREADS) threads"
	$(call layout_stage,route)
	@grep -E 'violations|Total wire length' $(FLOW_DIR)/route.log | tail -3

$(FLOW_DIR)/8_eco.def: $(STAMP_DIR)/eco.hash
	@echo "Layout: timing repair on the routed design"
	$(call layout_stage,eco)
	@grep -E '^(Eco|worst slack|tns)|violations' $(FLOW_DIR)/eco.log | tail -8

$(FLOW_DIR)/9_final.def $(FLOW_DIR)/9_final.v: $(STAMP_DIR)/finish.hash
	@echo "Layout: finish"
	$(call layout_stage,finish)
	@grep -E '^(Report|worst slack|tns)' $(FLOW_DIR)/finish.log

# GDS of the final layout
# The banks have no layout in the kit and stay as their LEF abstracts.
.PHONY: gds
GDS_PYTHON ?= $(or $(PYTHON_EXE),python3)
GDS_LEF = $(addprefix $(PLATFORM_DIR)/lef/,asap7_tech_1x_201209.lef asap7sc7p5t_28_L_1x_220121a.lef \
  asap7sc7p5t_28_SL_1x_220121a.lef) $(BANK_LEF)
GDS_LIBRARIES = $(addprefix $(PLATFORM_DIR)/gds/,asap7sc7p5t_28_L_220121a.gds asap7sc7p5t_28_SL_220121a.gds)
gds: $(FLOW_DIR)/9_final.gds
$(FLOW_DIR)/9_final.gds: $(FLOW_DIR)/9_final.def $(BANK_LEF) scripts/def_to_gds.py
	$(GDS_PYTHON) scripts/def_to_gds.py --def $< --lyt $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  --lef $(GDS_LEF) --gds $(GDS_LIBRARIES) --abstract fakeram_256x64 --top dorado_ofm --output $@

# Hand-off views of the routed block
# The slow session writes the views that hold at every corner and its timing
# model. The fast session reads the slow session's parasitics.
.PHONY: handoff
HANDOFF_DIR = $(FLOW_DIR)/handoff
HANDOFF_VIEWS = $(addprefix $(HANDOFF_DIR)/dorado_ofm,.lef .v .spef .sdc _slow.lib)
handoff: $(HANDOFF_VIEWS) $(HANDOFF_DIR)/dorado_ofm_fast.lib $(HANDOFF_DIR)/dorado_ofm.gds

$(HANDOFF_VIEWS) &: $(STAMP_DIR)/handoff.hash
	@echo "Hand-off: abstract, netlist, parasitics, constraints and the slow timing model"
	$(call layout_stage,handoff,slow)
	@grep -E '^Handoff: .*(mean|budgets|slack|unconstrained)' $(FLOW_DIR)/handoff_slow.log

$(HANDOFF_DIR)/dorado_ofm_fast.lib: $(HANDOFF_DIR)/dorado_ofm.spef
	@echo "Hand-off: fast timing model"
	$(call layout_stage,handoff,fast)
	@grep -E '^Handoff: .*(mean|budgets|slack|unconstrained)' $(FLOW_DIR)/handoff_fast.log

$(HANDOFF_DIR)/dorado_ofm.gds: $(FLOW_DIR)/9_final.gds
	@mkdir -p $(HANDOFF_DIR)
	ln -f $< $@

# Read-back of the hand-off views
# The abstract, netlist, constraints and parasitics are read together, and
# each timing model is wrapped in a top that applies the port budgets. Each
# model is then written again with no drive on the clock pins and compared
# with the hand-off model, table by table.
.PHONY: check-handoff
check-handoff: handoff
	@echo "Check: hand-off views"
	@PLATFORM_DIR=$(PLATFORM_DIR) HANDOFF_DIR=$(HANDOFF_DIR) BANK_LEF=$(BANK_LEF) \
	  openroad -no_init -threads $(THREADS) -exit scripts/check_handoff.tcl > $(FLOW_DIR)/check_handoff.log 2>&1 \
	  || { grep -E '^(Check|  FAIL|Error)' $(FLOW_DIR)/check_handoff.log; exit 1; }
	@grep -E '^(Check|  ok|  info|  FAIL)' $(FLOW_DIR)/check_handoff.log
	@for corner in slow fast; do \
	  PLATFORM_DIR=$(PLATFORM_DIR) HANDOFF_DIR=$(HANDOFF_DIR) CHECK_DIR=$(FLOW_DIR) CHECK_CORNER=$$corner \
	    HANDOFF_LOG=$(FLOW_DIR)/handoff_$$corner.log \
	    openroad -no_init -exit scripts/check_handoff_model.tcl > $(FLOW_DIR)/check_handoff_$$corner.log 2>&1 \
	    || { grep -E '^(Check|  FAIL|Error)' $(FLOW_DIR)/check_handoff_$$corner.log; exit 1; }; \
	  grep -E '^(Check|  ok|  info|  FAIL)' $(FLOW_DIR)/check_handoff_$$corner.log; \
	  PLATFORM_DIR=$(PLATFORM_DIR) FLOW_DIR=$(FLOW_DIR) HANDOFF_DIR=$(HANDOFF_DIR) CHECK_CORNER=$$corner \
	    CHECK_MODEL=$(FLOW_DIR)/check_handoff_undriven_$$corner.lib \
	    $(ROUTER) -no_init -threads $(THREADS) -exit scripts/check_handoff_drive.tcl > $(FLOW_DIR)/check_handoff_drive_$$corner.log 2>&1 \
	    || { grep -E '^(Check|Error)' $(FLOW_DIR)/check_handoff_drive_$$corner.log; exit 1; }; \
	  grep -E '^Check' $(FLOW_DIR)/check_handoff_drive_$$corner.log; \
	  python3 scripts/compare_models.py $(HANDOFF_DIR)/dorado_ofm_$$corner.lib \
	    $(FLOW_DIR)/check_handoff_undriven_$$corner.lib || exit 1; \
	done

# Static drop trial of the clock-tree database
# Set DROP_GRID to a file of grid commands to try another grid in its place.
.PHONY: drop
export DROP_GRID
drop: $(FLOW_DIR)/6_cts.def
	@echo "Drop: trial on the clock-tree database$(if $(DROP_GRID), with the grid of $(DROP_GRID))"
	$(call layout_stage,drop)
	@grep -E '^(Net|Worstcase voltage|Percentage drop)' $(FLOW_DIR)/drop.log

# Equivalence of the placed netlist with the RTL
equivalence: $(EQUIV_DIR)/pass
$(EQUIV_DIR)/pass: $(STAMP_DIR)/equivalence.hash $(SYNTH_NETLIST)
	@rm -f $@
	$(call equivalence,$(FLOW_DIR)/5_place.v,$(RTL_FILES))
	@touch $@

# Testbench in Verilator
bench:
	python3 scripts/run_bench.py --build $(FLOW_DIR)/bench --threads $(THREADS)

# Runs outside the sign-off's list of twelve
bench-extra:
	python3 scripts/run_bench.py --build $(FLOW_DIR)/bench-extra --threads $(THREADS) \
	  --runs "+test=aligned_line" "+test=switch_edge" "+test=reset_split"

# Runs that fail on the frozen RTL, each an open item
bench-open:
	python3 scripts/run_bench.py --build $(FLOW_DIR)/bench --threads $(THREADS) --runs "+test=aligned_full"

# Reset states in four-state simulation
# Set RESET_STATES_RTL to run the check on another copy of the RTL.
.PHONY: reset-states
RESET_STATES_DIR = $(FLOW_DIR)/reset_states
RESET_STATES_RTL ?= $(RTL_FILES)
RESET_STATES_SEED ?= 1
reset-states:
	@mkdir -p $(RESET_STATES_DIR)
	@printf '%s\n' $(RESET_STATES_RTL) $(wildcard tb/models/*.v) tb/reset_states_tb.sv > $(RESET_STATES_DIR)/files.f
	@echo "Reset states: $(words $(RESET_STATES_RTL)) RTL files, seed $(RESET_STATES_SEED)"
	$(call four_state_sim,$(RESET_STATES_DIR)/files.f,reset_states_tb,$(RESET_STATES_DIR)/reset_states.log,$(RESET_STATES_SEED))
	@grep -E '^[0-9.]+ ns, |^RESET STATES' $(RESET_STATES_DIR)/reset_states.log
	@grep -q '^RESET STATES PASS$$' $(RESET_STATES_DIR)/reset_states.log \
	  || { echo "Reset states: no pass line in the log"; exit 1; }

# Scan shift of the placed netlist
# Set SCAN_SHIFT_NETLIST to shift another copy of the netlist.
.PHONY: scan-shift
SCAN_SHIFT_DIR = $(FLOW_DIR)/scan_shift
SCAN_SHIFT_NETLIST ?= $(FLOW_DIR)/5_place.v
scan-shift: $(SCAN_SHIFT_NETLIST)
	@mkdir -p $(SCAN_SHIFT_DIR)
	@python3 scripts/scan_shift_setup.py --netlist $(SCAN_SHIFT_NETLIST) --stitch-report $(FLOW_DIR)/place.log \
	  --platform $(PLATFORM_DIR) --models $(wildcard tb/models/*.v) --out $(SCAN_SHIFT_DIR)
	@printf '%s\n' $(SCAN_SHIFT_NETLIST) $(SCAN_SHIFT_DIR)/cells.v $(wildcard tb/models/*.v) tb/scan_shift_tb.sv > $(SCAN_SHIFT_DIR)/files.f
	$(call scan_shift_sim,$(SCAN_SHIFT_DIR)/files.f,$(SCAN_SHIFT_DIR)/chains.txt,$(SCAN_SHIFT_DIR)/scan_shift.log)
	@grep -q '^SCAN SHIFT PASS$$' $(SCAN_SHIFT_DIR)/scan_shift.log \
	  || { echo "Scan shift: no pass line in the log"; exit 1; }

# Constraints and taps of the placed design
early: $(FLOW_DIR)/5_place.def
	signoff run $(SIGNOFF_CONFIG) --early $(FLOW_DIR)/5_place.def

# Floorplan and scan targets
check: $(FLOW_DIR)/5_place.def
	@echo "Check: floorplan and scan targets"
	@CHECK_STAGE=floorplan CHECK_DEF=$(FLOW_DIR)/2_floorplan.def PLATFORM_DIR=$(PLATFORM_DIR) BANK_LEF=$(BANK_LEF) \
	  openroad -no_init -exit scripts/check_floorplan.tcl > $(FLOW_DIR)/check_floorplan.log 2>&1 \
	  || { grep -E '^(Check|  FAIL|Error)' $(FLOW_DIR)/check_floorplan.log; exit 1; }
	@grep -E '^(Check|  ok|  FAIL)' $(FLOW_DIR)/check_floorplan.log
	@CHECK_STAGE=place CHECK_DEF=$(FLOW_DIR)/5_place.def PLATFORM_DIR=$(PLATFORM_DIR) BANK_LEF=$(BANK_LEF) \
	  openroad -no_init -exit scripts/check_floorplan.tcl > $(FLOW_DIR)/check_place.log 2>&1 \
	  || { grep -E '^(Check|  FAIL|Error)' $(FLOW_DIR)/check_place.log; exit 1; }
	@grep -E '^(Check|  ok|  FAIL)' $(FLOW_DIR)/check_place.log

# Keep-out, pin sides, chains and threshold mix of the routed design
.PHONY: check-final
check-final: $(FLOW_DIR)/9_final.def
	@echo "Check: routed design"
	@CHECK_STAGE=final CHECK_DEF=$(FLOW_DIR)/9_final.def PLATFORM_DIR=$(PLATFORM_DIR) BANK_LEF=$(BANK_LEF) \
	  openroad -no_init -exit scripts/check_floorplan.tcl > $(FLOW_DIR)/check_final.log 2>&1 \
	  || { grep -E '^(Check|  FAIL|Error)' $(FLOW_DIR)/check_final.log; exit 1; }
	@grep -E '^(Check|  ok|  FAIL)' $(FLOW_DIR)/check_final.log
	python3 scripts/check_keepout_wires.py --def $(FLOW_DIR)/9_final.def

# Clock arrival at the port registers and clock pin slew of the routed design
# This stands in for the sign-off's clock item, whose run outlasts the build
# machine's window at this size. The corners run side by side.
PORT_CLOCKS_DEF ?= $(FLOW_DIR)/9_final.def
PORT_CLOCKS_DIR = $(FLOW_DIR)/port_clocks
.PHONY: check-port-clocks
check-port-clocks: $(PORT_CLOCKS_DEF) $(BANK_LEF)
	@mkdir -p $(PORT_CLOCKS_DIR)
	@status=0; jobs=""; \
	for corner in SS TT FF; do \
	  CHECK_CORNER=$$corner CHECK_DEF=$(PORT_CLOCKS_DEF) CHECK_SPEF=$(PORT_CLOCKS_DIR)/$$corner.spef \
	    PLATFORM_DIR=$(PLATFORM_DIR) BANK_LEF=$(BANK_LEF) \
	    openroad -no_init -threads 4 -exit scripts/check_port_clocks.tcl > $(PORT_CLOCKS_DIR)/$$corner.log 2>&1 & \
	  jobs="$$jobs $$!"; \
	done; \
	for job in $$jobs; do wait $$job || status=1; done; \
	for corner in SS TT FF; do grep -E '^(Check|  ok|  info|  FAIL|Error)' $(PORT_CLOCKS_DIR)/$$corner.log; done; \
	exit $$status

# Sign-off of the routed block
# The block is flat, so there is no timing across a hierarchy to check. The
# project's own checks follow the sign-off command: reset states in four-state
# simulation, the scan shift of the routed netlist, the routed design's
# keep-out, pin sides and threshold mix, and the port registers' clocks.
.PHONY: signoff
SIGNOFF_JOBS ?= 4
signoff: gds
	-signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS)
	$(MAKE) reset-states
	$(MAKE) scan-shift SCAN_SHIFT_NETLIST=$(FLOW_DIR)/9_final.v
	$(MAKE) check-final
	$(MAKE) check-port-clocks
	@python3 -c 'import json, sys; verdict = json.load(open("build/signoff/dorado_ofm/report.json"))["verdict"]; \
	  print("Sign-off: verdict", verdict); sys.exit(verdict != "PASS")'

# Pictures of the placed and the routed design
PICTURE_RESOLUTION ?= 0.15
picture: $(FLOW_DIR)/5_place.png
picture-final: $(FLOW_DIR)/9_final.png
$(FLOW_DIR)/%.png: $(FLOW_DIR)/%.def $(BANK_LEF) flow/picture.tcl
	@QT_QPA_PLATFORM=offscreen PICTURE_DEF=$< PICTURE_PNG=$@ PICTURE_RESOLUTION=$(PICTURE_RESOLUTION) PLATFORM_DIR=$(PLATFORM_DIR) BANK_LEF=$(BANK_LEF) \
	  openroad -no_init -exit flow/picture.tcl > $(FLOW_DIR)/picture.log 2>&1
	@echo "Picture: $@"

# Continuous integration
tools:
	@for command in $(TOOL_COMMANDS) openroad verilator signoff python3; do \
	  command -v $$command > /dev/null || { echo "Tools: $$command is not installed"; exit 1; }; \
	done
	@echo "Tools: all installed"

# The function checks and the layout checks share no files, so they run side
# by side, each with its own sign-off folder; each one's output is printed
# when it ends.
.PHONY: ci ci-function ci-layout ci-placed ci-extra
ci: tools $(BANK_LEF)
	$(MAKE) -j3 --output-sync=recurse ci-function ci-layout ci-extra

# Run the function checks at a lower priority, because synthesis, placement
# and the early sign-off set the length of CI and the cores are shared.
CI_NICE = nice -n 10
ci-function:
	$(CI_NICE) signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff-function
	$(CI_NICE) $(MAKE) reset-states

# The extra bench run builds its own model, which takes about 12 minutes on
# one core, so it starts at once.
ci-extra:
	$(CI_NICE) $(MAKE) bench-extra

# After placement the early sign-off runs beside the other checks of the
# placed design, which read it and write separate folders, at a lower
# priority. Equivalence starts last, after the floorplan check. Its checker
# once left out its hint ladder and gave no answer when it started with the
# early sign-off in a memory group at its limit.
ci-layout:
	$(MAKE) place
	$(MAKE) -j2 --output-sync=recurse early ci-placed

ci-placed:
	$(CI_NICE) $(MAKE) scan-shift
	$(CI_NICE) $(MAKE) check
	$(CI_NICE) $(MAKE) equivalence

clean:
	rm -rf $(SYNTH_DIR) $(FLOW_DIR)

FORCE:
