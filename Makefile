# Positano-AVG build

include tools/tools.mk

SHELL := /bin/bash

BUILD := build/flow
LOGS := $(BUILD)/logs
SRAM := sky130_sram_2kbyte_1rw1r_32x512_8
VIEWS := $(BUILD)/views/$(SRAM).lef $(BUILD)/views/$(SRAM)_TT_1p8V_25C.lib
DESIGN ?= design.json
RTL_FILES := $(shell test -f $(DESIGN) && tclsh scripts/design_files.tcl $(DESIGN))
CONSTRAINTS := $(wildcard constraints/*.sdc constraints/*.tcl)
TOOL_INPUTS := $(CONSTRAINTS) $(VIEWS) $(BUILD)/tool_versions.txt
SETTINGS := flow/settings.tcl flow/pin_places.txt $(TOOL_INPUTS)
PLACED := $(BUILD)/detail_place/placed.def

.PHONY: all views synth floorplan place early check-floorplan FORCE
all: place

# Each stage reruns only when the content of its inputs changes: its .inputs file of
# checksums is rewritten, and so made newer, only when a sum differs.
define checksums
	@mkdir -p $(@D)
	@sha256sum $(filter-out FORCE,$^) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$(notdir $@): inputs changed"; fi
endef

$(BUILD)/tool_versions.txt: FORCE
	@mkdir -p $(@D)
	@( $(TOOL_VERSIONS) ) 2>&1 | grep -v '^$$' > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# SRAM run-time views
views: $(VIEWS)
$(BUILD)/views.inputs: scripts/sram_views.tcl FORCE
	$(checksums)
$(VIEWS) &: $(BUILD)/views.inputs
	tclsh scripts/sram_views.tcl $(BUILD)/views

# Synthesis
synth: $(BUILD)/synth/positano_avg.v
$(BUILD)/synth.inputs: $(DESIGN) $(RTL_FILES) tools/synth.tcl tools/prefetch_names.tcl $(TOOL_INPUTS) FORCE
	$(checksums)
$(BUILD)/synth/positano_avg.v: $(BUILD)/synth.inputs
	@mkdir -p $(@D) $(LOGS)
	rm -f $@
	tclsh scripts/design_files.tcl $(DESIGN) > $(BUILD)/synth/rtl_files.f
	$(SYNTH_RUN) tools/synth.tcl $(BUILD)/synth/rtl_files.f $(word 2,$(VIEWS)) $@ $(BUILD)/synth > $(LOGS)/synth.log 2>&1 || (tail -20 $(LOGS)/synth.log; false)
	@grep -h '^cells\|^area\|^registers' $(BUILD)/synth/synth_results.txt

# Layout stages: the script flow/NAME.tcl, its input and its output database
define stage
$(BUILD)/$(1).inputs: flow/$(1).tcl $(2) $(SETTINGS) FORCE
	$$(checksums)
$(3): $(BUILD)/$(1).inputs
	@mkdir -p $$(@D) $(LOGS)
	rm -f $$@
	LAYOUT_BUILD=$(BUILD) STAGE_INPUT=$(2) STAGE_OUTPUT=$$@ $(PNR_RUN) flow/$(1).tcl > $(LOGS)/$(1).log 2>&1 || (tail -20 $(LOGS)/$(1).log; false)
endef
$(eval $(call stage,floorplan,$(BUILD)/synth/positano_avg.v,$(BUILD)/floorplan/floorplan.odb))
$(eval $(call stage,pdn,$(BUILD)/floorplan/floorplan.odb,$(BUILD)/pdn/pdn.odb))
$(eval $(call stage,scan_swap,$(BUILD)/pdn/pdn.odb,$(BUILD)/scan_swap/scan_swap.odb))
$(eval $(call stage,place,$(BUILD)/scan_swap/scan_swap.odb,$(BUILD)/place/place.odb))
$(eval $(call stage,spares,$(BUILD)/place/place.odb,$(BUILD)/spares/spares.odb))
$(eval $(call stage,scan_stitch,$(BUILD)/spares/spares.odb,$(BUILD)/scan_stitch/scan_stitch.odb))
$(eval $(call stage,detail_place,$(BUILD)/scan_stitch/scan_stitch.odb,$(BUILD)/detail_place/placed.odb))
$(PLACED): $(BUILD)/detail_place/placed.odb

floorplan: $(BUILD)/scan_swap/scan_swap.odb
	@cat $(BUILD)/floorplan/floorplan.txt
place: $(BUILD)/detail_place/timing_func.txt
	@cat $<

# Functional timing at the slow corner after placement
$(BUILD)/detail_place/timing_func.txt: flow/report_timing.tcl $(BUILD)/detail_place/placed.odb $(SETTINGS)
	LAYOUT_BUILD=$(BUILD) STAGE_INPUT=$(BUILD)/detail_place/placed.odb STAGE_OUTPUT=$@ TIMING_MODE=func $(PNR_RUN) flow/report_timing.tcl > $(LOGS)/timing_func.log 2>&1 || (tail -20 $(LOGS)/timing_func.log; false)

# Constraints and taps on the placed layout
early: $(PLACED)
	@mkdir -p $(LOGS)
	signoff run signoff/positano_avg.toml --early $(PLACED) > $(LOGS)/early.log 2>&1; status=$$?; tail -5 $(LOGS)/early.log; exit $$status

# Floorplan and scan targets on the placed layout
check-floorplan: $(PLACED)
	@mkdir -p $(LOGS)
	LAYOUT_BUILD=$(BUILD) PLACED_DEF=$(PLACED) $(PNR_RUN) scripts/check_floorplan.tcl 2>&1 | tee $(LOGS)/check_floorplan.log; exit $${PIPESTATUS[0]}

# Pin edges of the placed or routed layout against the interface specification's table
PIN_EDGES_DEF ?= $(PLACED)
PIN_EDGES_NETLIST ?= $(BUILD)/synth/positano_avg.v
.PHONY: pin-edges
pin-edges: $(PIN_EDGES_DEF)
	@test -f $(PIN_EDGES_NETLIST) || { echo "pin_edges: FAIL: $(PIN_EDGES_NETLIST) is missing"; exit 1; }
	python3 scripts/pin_edges.py --def $(PIN_EDGES_DEF) --spec doc/interface.rst --netlist $(PIN_EDGES_NETLIST)

# Spare cell groups of the placed or routed layout against the specification's table and reach
SPARE_CELLS_DEF ?= $(PLACED)
.PHONY: spare-cells
spare-cells: $(SPARE_CELLS_DEF) $(word 1,$(VIEWS))
	python3 scripts/spare_cells.py --def $(SPARE_CELLS_DEF) --lef $(PLATFORM_DIR)/lef/sky130_fd_sc_hd_merged.lef \
	    --lef $(word 1,$(VIEWS)) --spec doc/specification.rst

# Clock tree, routing, finish and GDS
include flow/backend.mk

# Netlist simulations: scan shift, four-state reset and capture pulses
include tools/sim.mk

# Idle power and SRAM read-data hold
include tools/power.mk

# Directed tests of single functions beside the testbench
include tests/tests.mk

# Power by unit and class, from the sign-off's table and the idle-power windows
include power_breakdown.mk

FORCE:

# Deliberate test faults for the sign-off's fault runs, which plant them in a copy of the build
# FAULT_SCRIPT damages the database FAULT_DATABASE in place.
.PHONY: fault-database
fault-database:
	LAYOUT_BUILD=$(BUILD) FAULT_DATABASE=$(FAULT_DATABASE) $(PNR_RUN) $(FAULT_SCRIPT)

# Continuous integration
.PHONY: ci
ci:
	scripts/ci.sh

# Sign-off of the routed design in every mode and corner, then the project's own checks on it
# Each own check runs even when an earlier one fails, and the target fails if any did that signoff/pending does not list.
FINAL_NETLIST := $(BUILD)/finish/final.v
OWN_CHECK_FILES = CLOCK_DB=$(BUILD)/finish/final.odb CLOCK_SPEF_DIR=$(SIGNOFF_OUT)/parasitics NETLIST=$(FINAL_NETLIST) POWER_DEF=$(BUILD)/finish/final.def \
    POWER_SPEF=$(SIGNOFF_OUT)/parasitics/tt_025C_1v80.spef TIMED_DB=$(BUILD)/finish/final.odb TIMED_NETLIST=$(FINAL_NETLIST) \
    TIMED_SPEF_DIR=$(SIGNOFF_OUT)/parasitics PIN_EDGES_DEF=$(BUILD)/finish/final.def PIN_EDGES_NETLIST=$(FINAL_NETLIST) \
    SPARE_CELLS_DEF=$(BUILD)/finish/final.def
SIGNOFF_OUT := build/signoff/positano_avg
SIGNOFF_FLAGS ?=
OWN_CHECKS := pin-edges spare-cells clock-report scan-shift four-state capture-pulses capture-pulses-timed idle-power sram-read-hold grid-current
.PHONY: signoff
signoff: $(GDS)
	@mkdir -p $(LOGS)
	@status=0; \
	echo "signoff: own extraction for the planted clock fault"; \
	$(MAKE) --no-print-directory own-spef > $(LOGS)/own_spef.log 2>&1 || { status=1; tail -3 $(LOGS)/own_spef.log; }; \
	echo "signoff: sign-off run into $(SIGNOFF_OUT)"; \
	signoff run signoff/positano_avg.toml --out $(SIGNOFF_OUT) $(SIGNOFF_FLAGS) > $(LOGS)/signoff.log 2>&1 || status=1; \
	tail -3 $(LOGS)/signoff.log; \
	for check in $(OWN_CHECKS); do \
	    echo "signoff: $$check"; \
	    listed=$$(awk -v key=$$check '$$1 == key' signoff/pending); \
	    if $(MAKE) --no-print-directory $$check $(OWN_CHECK_FILES) > $(LOGS)/signoff_$$check.log 2>&1; then \
	        if [ -n "$$listed" ]; then status=1; echo "signoff: $$check passes, so remove its row from signoff/pending"; fi; \
	    elif [ -n "$$listed" ]; then \
	        echo "signoff: $$check OPEN, listed in signoff/pending"; \
	    else \
	        status=1; echo "signoff: $$check FAILED"; \
	    fi; \
	    tail -2 $(LOGS)/signoff_$$check.log; \
	done; \
	exit $$status

# Current density of the supply grid, from the sign-off run's static IR currents
GRID_CURRENT_DEF = $(BUILD)/finish/final.def
GRID_CURRENT_FILES = $(SIGNOFF_OUT)/ir/VDD.current.csv $(SIGNOFF_OUT)/ir/VSS.current.csv
.PHONY: grid-current
grid-current:
	@for file in $(GRID_CURRENT_FILES); do \
	    test -f $$file || { echo "grid-current: FAIL: $$file is missing, so run the sign-off's ir step into SIGNOFF_OUT first"; exit 1; }; \
	done
	@for file in $(GRID_CURRENT_DEF) $(word 1,$(VIEWS)); do \
	    test -f $$file || { echo "grid-current: FAIL: $$file is missing"; exit 1; }; \
	done
	python3 scripts/grid_current.py --lef $(PLATFORM_DIR)/lef/sky130_fd_sc_hd.tlef --macro-lef $(word 1,$(VIEWS)) \
	    --def $(GRID_CURRENT_DEF) $(GRID_CURRENT_FILES)

# Views for chip integration, from the routed design and the sign-off run's parasitics
include tools/handoff.mk
include doc.mk
