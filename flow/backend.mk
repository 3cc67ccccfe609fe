# Layout stages after detailed placement

BACKEND_SETTINGS := flow/settings_backend.tcl
KIT_CELLS := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd
KIT_SRAM := $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
PLATFORM_DIR := $(FLOW_HOME)/platforms/sky130hd
PYTHON ?= $(or $(PYTHON_EXE),python3)
IMAGE_RUN ?= openroad -no_splash -exit
# The open tool's antenna check of the nets into the macros, which the ECO runs on a DEF of each round
ANTENNA_CHECK_RUN ?= openroad -no_splash -exit
export ANTENNA_CHECK_RUN
LAYOUT_LEFS = $(PLATFORM_DIR)/lef/sky130_fd_sc_hd.tlef $(PLATFORM_DIR)/lef/sky130_fd_sc_hd_merged.lef $(word 1,$(VIEWS))
GDS := $(BUILD)/gds/positano_avg.gds
CELL_CUTS := $(BUILD)/views/sky130_fd_sc_hd_cuts.txt
CLOCK_DB ?= $(BUILD)/finish/final.odb
CLOCK_REPORT := $(basename $(CLOCK_DB)).clocks.tsv

.PHONY: cts route eco finish gds clock-report congestion-image

$(eval $(call stage,cts,$(BUILD)/detail_place/placed.odb,$(BUILD)/cts/cts.odb))
$(eval $(call stage,global_route,$(BUILD)/cts/cts.odb,$(BUILD)/global_route/global_route.odb))
$(eval $(call stage,detail_route,$(BUILD)/global_route/global_route.odb,$(BUILD)/detail_route/detail_route.odb))
$(eval $(call stage,eco,$(BUILD)/detail_route/detail_route.odb,$(BUILD)/eco/eco.odb))
$(eval $(call stage,finish,$(BUILD)/eco/eco.odb,$(BUILD)/finish/final.odb))

# Count the backend settings among the inputs of these stages, and the guides and cell cuts among those of the router
$(foreach name,cts global_route detail_route eco finish,$(BUILD)/$(name).inputs): $(BACKEND_SETTINGS)
$(BUILD)/detail_route.inputs: $(BUILD)/global_route/global_route.guide $(CELL_CUTS)
$(BUILD)/eco.inputs: scripts/antenna_pins.tcl
$(BUILD)/global_route/global_route.guide: $(BUILD)/global_route/global_route.odb
$(BUILD)/finish/final.def $(BUILD)/finish/final.v $(BUILD)/finish/final.pg.v: $(BUILD)/finish/final.odb

# mcon cuts of the kit's cell layouts that the cell abstracts leave out, for the router
$(BUILD)/cell_cuts.inputs: scripts/cell_cuts.py FORCE
	$(checksums)
$(CELL_CUTS): $(BUILD)/cell_cuts.inputs
	@mkdir -p $(@D) $(LOGS)
	$(PYTHON) scripts/cell_cuts.py --lef $(PLATFORM_DIR)/lef/sky130_fd_sc_hd_merged.lef --gds $(KIT_CELLS)/gds/sky130_fd_sc_hd.gds \
	    --output $@ > $(LOGS)/cell_cuts.log 2>&1 || (tail -20 $(LOGS)/cell_cuts.log; false)
	@grep 'cells compared' $(LOGS)/cell_cuts.log

cts: $(BUILD)/cts/cts.odb
route: $(BUILD)/detail_route/detail_route.odb
eco: $(BUILD)/eco/eco.odb
finish: $(BUILD)/finish/final.odb

# GDS of the finished block with the kit's cell and SRAM layouts read in place, and a picture of it
gds: $(GDS)
$(BUILD)/gds.inputs: scripts/gds_merge.py scripts/layout_image.tcl $(BUILD)/finish/final.def $(VIEWS) FORCE
	$(checksums)
$(GDS): $(BUILD)/gds.inputs
	@mkdir -p $(@D) $(LOGS)
	rm -f $@
	$(PYTHON) scripts/gds_merge.py --def $(BUILD)/finish/final.def --top positano_avg --tech $(PLATFORM_DIR)/sky130hd.lyt \
	    $(foreach lef,$(LAYOUT_LEFS),--lef $(lef)) --gds $(KIT_CELLS)/gds/sky130_fd_sc_hd.gds --gds $(KIT_SRAM)/gds/$(SRAM).gds \
	    --output $@ > $(LOGS)/gds.log 2>&1 || (tail -20 $(LOGS)/gds.log; false)
	QT_QPA_PLATFORM=offscreen IMAGE_DEF=$(BUILD)/finish/final.def IMAGE_LEFS="$(LAYOUT_LEFS)" IMAGE_OUTPUT=$(basename $@).png \
	    $(IMAGE_RUN) scripts/layout_image.tcl > $(LOGS)/layout_image.log 2>&1 || (tail -20 $(LOGS)/layout_image.log; false)

# Pictures of the crowded gcells that global routing leaves, on the whole die and at the table macro
# The open tool draws report markers only in its GUI, which runs here without a display.
CONGESTION_IMAGE ?= $(BUILD)/global_route/global_route.congestion.png
CONGESTION_DEF ?= $(BUILD)/global_route/global_route.def
CONGESTION_REPORT ?= $(BUILD)/global_route/global_route.congestion.rpt
IMAGE_GUI_RUN ?= openroad -gui -no_splash
$(BUILD)/global_route/global_route.def: $(BUILD)/global_route/global_route.odb
congestion-image: $(CONGESTION_DEF)
	@mkdir -p $(LOGS) $(dir $(CONGESTION_IMAGE))
	QT_QPA_PLATFORM=offscreen IMAGE_DEF=$(CONGESTION_DEF) IMAGE_LEFS="$(LAYOUT_LEFS)" IMAGE_REPORT=$(CONGESTION_REPORT) \
	    IMAGE_OUTPUT=$(abspath $(CONGESTION_IMAGE)) $(IMAGE_GUI_RUN) scripts/congestion_image.tcl > $(LOGS)/congestion_image.log 2>&1 \
	    || (tail -20 $(LOGS)/congestion_image.log; false)
	@grep '^congestion_image:' $(LOGS)/congestion_image.log

# Insertion delay and skew of every clock tree, in each mode at each corner, one session apiece
# The wires come from the sign-off run's SPEF of each corner. An unrouted database can be timed on placement
# estimates with CLOCK_SPEF_DIR left empty.
CLOCK_SPEF_DIR ?= $(SIGNOFF_OUT)/parasitics
clock-report: $(CLOCK_DB)
	@mkdir -p $(LOGS)
	@rm -f $(CLOCK_REPORT)
	@touch $(CLOCK_REPORT)
	@status=0; failed=0; \
	for mode in func shift capture; do \
	    for corner in slow fast typical; do \
	        log=$(LOGS)/clocks_$${mode}_$${corner}.log; \
	        echo "clock-report: $$mode at $$corner"; \
	        LAYOUT_BUILD=$(BUILD) STAGE_INPUT=$(CLOCK_DB) CLOCK_MODE=$$mode CLOCK_CORNER=$$corner CLOCK_SPEF_DIR=$(CLOCK_SPEF_DIR) \
	            CLOCK_REPORT_FILE=$(CLOCK_REPORT) $(PNR_RUN) scripts/clock_report.tcl > $$log 2>&1 || status=1; \
	        grep '^clock_report: ' $$log | grep -v '^clock_report: limits '; \
	        if grep -q '^clock_report: FAIL' $$log || ! grep -q '^clock_report: limits ' $$log; then \
	            failed=$$((failed + 1)); status=1; grep -q '^clock_report: ' $$log || tail -3 $$log; \
	        fi; \
	    done; \
	done; \
	( echo "mode corner domain clock sinks insertion_ns earliest_ns skew_ns state"; tr '\t' ' ' < $(CLOCK_REPORT) ) | column -t; \
	awk -F '\t' -v status=$$status -v failed=$$failed '$$9 ~ /^over/ { over++ } \
	    END { if (over) printf "clock-report: FAIL: %d of %d rows over the limits\n", over, NR; \
	        if (failed) printf "clock-report: FAIL: %d of 9 sessions failed, %d rows reported\n", failed, NR; \
	        else if (status && !over) printf "clock-report: FAIL: a session failed, %d rows reported\n", NR; \
	        if (!status && !over) printf "clock-report: pass: %d rows within the limits\n", NR; \
	        exit status || over }' $(CLOCK_REPORT)
$(BUILD)/eco/eco.def: $(BUILD)/eco/eco.odb
# Own extraction of the finished layout at each corner by the kit's slow, nominal and fast rules, named as
# the sign-off run names its SPEF, for the planted clock fault: a fault's copy of the project holds no
# output of the sign-off run that plants it
RCX_RULES := $(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A
OWN_SPEF_DIR ?= $(BUILD)/finish/spef
.PHONY: own-spef
own-spef: $(CLOCK_DB)
	@mkdir -p $(OWN_SPEF_DIR) $(LOGS)
	@status=0; \
	for pair in ss_100C_1v60:max tt_025C_1v80:nom ff_n40C_1v95:min; do \
	    corner=$${pair%%:*}; rules=$(RCX_RULES).$${pair##*:}.calibre; \
	    LAYOUT_BUILD=$(BUILD) STAGE_INPUT=$(CLOCK_DB) EXTRACT_RULES=$$rules STAGE_OUTPUT=$(OWN_SPEF_DIR)/$$corner.spef \
	        $(PNR_RUN) scripts/extract_spef.tcl > $(LOGS)/own_spef_$$corner.log 2>&1 || status=1; \
	    grep '^extract_spef: ' $(LOGS)/own_spef_$$corner.log || { tail -3 $(LOGS)/own_spef_$$corner.log; status=1; }; \
	done; \
	exit $$status

# Map of the spare cell groups on the finished layout
SPARE_MAP_DEF ?= $(BUILD)/finish/final.def
SPARE_MAP ?= $(BUILD)/finish/spare_map.png
.PHONY: spare-map
spare-map: $(SPARE_MAP_DEF)
	$(PYTHON) scripts/spare_map.py --def $(SPARE_MAP_DEF) --output $(SPARE_MAP)
