# Hand-off views for chip integration

HANDOFF := build/handoff
HANDOFF_WORK := $(HANDOFF)/work
HANDOFF_THREADS := 3
HANDOFF_PNR_RUN := laypnr -exit -no_splash -threads $(HANDOFF_THREADS)
HANDOFF_CORNERS := ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95
HANDOFF_MODES := func shift capture

# The routed design, and the sign-off run that extracted it
HANDOFF_DB ?= $(BUILD)/finish/final.odb
HANDOFF_DEF ?= $(BUILD)/finish/final.def
HANDOFF_NETLIST ?= $(BUILD)/finish/final.v
HANDOFF_PG_NETLIST ?= $(BUILD)/finish/final.pg.v
HANDOFF_GDS ?= $(GDS)
HANDOFF_SIGNOFF ?= $(SIGNOFF_OUT)

# The functional timing views keep the plain name, and those of the test modes carry the mode
handoff_liberty = $(HANDOFF)/positano_avg_$(if $(filter func,$(1)),,$(1)_)$(2).lib
HANDOFF_LIBERTY := $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(call handoff_liberty,$(mode),$(corner))))
HANDOFF_SPEF := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/positano_avg_$(corner).spef)
HANDOFF_SDC := $(foreach mode,$(HANDOFF_MODES),$(HANDOFF)/positano_avg_$(mode).sdc)
HANDOFF_VIEWS := $(HANDOFF)/positano_avg.gds $(HANDOFF)/positano_avg.lef $(HANDOFF)/positano_avg.v $(HANDOFF)/positano_avg.pg.v \
    $(HANDOFF_SPEF) $(HANDOFF_LIBERTY) $(HANDOFF_SDC)
HANDOFF_SETTINGS := $(SETTINGS) $(BACKEND_SETTINGS)

.PHONY: handoff handoff-signoff-found

handoff: handoff-signoff-found $(HANDOFF_WORK)/parasitics.inputs $(HANDOFF_VIEWS)
	@echo "handoff: checking the views in $(HANDOFF)"
	@LAYOUT_BUILD=$(BUILD) HANDOFF_DIR=$(HANDOFF) HANDOFF_CORNERS="$(HANDOFF_CORNERS)" HANDOFF_MODES="$(HANDOFF_MODES)" \
	    $(HANDOFF_PNR_RUN) scripts/check_handoff.tcl > $(HANDOFF_WORK)/check.log 2>&1; status=$$?; \
	grep '^check_handoff: ' $(HANDOFF_WORK)/check.log; \
	if [ $$status -ne 0 ] && ! grep -q '^check_handoff: FAIL' $(HANDOFF_WORK)/check.log; then \
	    tail -5 $(HANDOFF_WORK)/check.log; echo "handoff: the check stopped with status $$status"; \
	fi; \
	exit $$status

# Stop before any work when the sign-off run or one of its SPEF files is missing
handoff-signoff-found:
	@if [ ! -d $(HANDOFF_SIGNOFF)/parasitics ]; then \
	    echo "handoff: FAIL: no sign-off run in $(HANDOFF_SIGNOFF) (its parasitics/ folder is missing); run make signoff first"; exit 1; \
	fi
	@for corner in $(HANDOFF_CORNERS); do \
	    if [ ! -s $(HANDOFF_SIGNOFF)/parasitics/$$corner.spef ]; then \
	        echo "handoff: FAIL: $(HANDOFF_SIGNOFF)/parasitics/$$corner.spef is missing or empty"; exit 1; \
	    fi; \
	done

# Layout, netlists and parasitics, copied
# The sign-off run's SPEF serves only if that run extracted this very layout.
$(HANDOFF_WORK)/layout.inputs: $(HANDOFF_DB) $(HANDOFF_DEF) $(HANDOFF_NETLIST) $(HANDOFF_PG_NETLIST) $(HANDOFF_GDS) FORCE
	$(checksums)
$(HANDOFF_WORK)/parasitics.inputs: handoff-signoff-found $(HANDOFF_DEF) FORCE
	@if ! cmp -s $(HANDOFF_SIGNOFF)/layout/final.def $(HANDOFF_DEF); then \
	    echo "handoff: FAIL: the sign-off run in $(HANDOFF_SIGNOFF) extracted another layout than $(HANDOFF_DEF)"; exit 1; \
	fi
	@mkdir -p $(@D)
	@sha256sum $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_SIGNOFF)/parasitics/$(corner).spef) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$(notdir $@): inputs changed"; fi

$(HANDOFF)/positano_avg.gds: $(HANDOFF_WORK)/layout.inputs
	cp $(HANDOFF_GDS) $@
$(HANDOFF)/positano_avg.v: $(HANDOFF_WORK)/layout.inputs
	cp $(HANDOFF_NETLIST) $@
$(HANDOFF)/positano_avg.pg.v: $(HANDOFF_WORK)/layout.inputs
	cp $(HANDOFF_PG_NETLIST) $@
$(HANDOFF)/positano_avg_%.spef: $(HANDOFF_WORK)/parasitics.inputs
	cp $(HANDOFF_SIGNOFF)/parasitics/$*.spef $@

# Abstract
$(HANDOFF)/positano_avg.lef: scripts/handoff_lef.tcl $(HANDOFF_WORK)/layout.inputs $(HANDOFF_SETTINGS)
	@echo "handoff: abstract"
	@rm -f $@
	@start=$$SECONDS; LAYOUT_BUILD=$(BUILD) STAGE_INPUT=$(HANDOFF_DB) STAGE_OUTPUT=$@ $(HANDOFF_PNR_RUN) scripts/handoff_lef.tcl \
	    > $(HANDOFF_WORK)/lef.log 2>&1 || (tail -20 $(HANDOFF_WORK)/lef.log; false); \
	echo "handoff: abstract written in $$((SECONDS - start)) s"

# Timing view of one mode at one corner, each in a session of its own
define handoff_liberty_rule
$(call handoff_liberty,$(1),$(2)): scripts/handoff_liberty.tcl $(HANDOFF)/positano_avg_$(2).spef $(HANDOFF_WORK)/layout.inputs \
    constraints/$(1).sdc $(HANDOFF_SETTINGS)
	@echo "handoff: timing view of $(1) at $(2)"
	@rm -f $$@
	@start=$$$$SECONDS; LAYOUT_BUILD=$(BUILD) STAGE_INPUT=$(HANDOFF_DB) STAGE_OUTPUT=$$@ HANDOFF_MODE=$(1) HANDOFF_CORNER=$(2) \
	    HANDOFF_SPEF=$(HANDOFF)/positano_avg_$(2).spef $(HANDOFF_PNR_RUN) scripts/handoff_liberty.tcl \
	    > $(HANDOFF_WORK)/liberty_$(1)_$(2).log 2>&1 || (tail -20 $(HANDOFF_WORK)/liberty_$(1)_$(2).log; false); \
	echo "handoff: timing view of $(1) at $(2) written in $$$$((SECONDS - start)) s"
endef
$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_liberty_rule,$(mode),$(corner)))))

# Constraints of one mode, flat
$(HANDOFF)/positano_avg_%.sdc: scripts/handoff_sdc.tcl $(HANDOFF_SPEF) $(HANDOFF_WORK)/layout.inputs constraints/%.sdc $(HANDOFF_SETTINGS)
	@echo "handoff: constraints of $*"
	@rm -f $@
	@start=$$SECONDS; LAYOUT_BUILD=$(BUILD) STAGE_INPUT=$(HANDOFF_DB) STAGE_OUTPUT=$@ HANDOFF_MODE=$* \
	    HANDOFF_CORNERS="$(HANDOFF_CORNERS)" HANDOFF_PARASITICS=$(HANDOFF) $(HANDOFF_PNR_RUN) scripts/handoff_sdc.tcl \
	    > $(HANDOFF_WORK)/sdc_$*.log 2>&1 || (tail -20 $(HANDOFF_WORK)/sdc_$*.log; false); \
	echo "handoff: constraints of $* written in $$((SECONDS - start)) s"
