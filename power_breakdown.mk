# Power by unit and class

# The sign-off's power of every instance, and the idle-power run's two windows computed again
# instance by instance. Set BUILD, SIGNOFF_OUT and POWER_BUILD to take another build's files.
BREAKDOWN_OUT := build/power_breakdown
BREAKDOWN_DEF ?= $(POWER_DEF)
BREAKDOWN_SPEF ?= $(SIGNOFF_OUT)/parasitics/tt_025C_1v80.spef
BREAKDOWN_SIGNOFF_TABLE ?= $(SIGNOFF_OUT)/power/instances.tsv
BREAKDOWN_ACTIVITY = $(POWER_BUILD)/load.saif $(POWER_BUILD)/idle.saif
BREAKDOWN_IDLE_REPORT = $(POWER_BUILD)/idle_power.txt

.PHONY: power-breakdown
power-breakdown:
	@for file in $(BREAKDOWN_DEF) $(BREAKDOWN_SPEF) $(BREAKDOWN_SIGNOFF_TABLE) $(BREAKDOWN_ACTIVITY) $(BREAKDOWN_IDLE_REPORT); do \
	    test -f $$file -a -r $$file || { echo "power-breakdown: FAIL: $$file is missing or unreadable"; exit 1; }; \
	done
	@mkdir -p $(BREAKDOWN_OUT)
	@rm -f $(BREAKDOWN_OUT)/*.tsv $(BREAKDOWN_OUT)/*.txt
	@echo "power-breakdown: power of every instance in the load and idle windows"
	@LAYOUT_BUILD=$(BUILD) POWER_DATABASE=$(BREAKDOWN_DEF) POWER_SPEF=$(BREAKDOWN_SPEF) POWER_SCOPE=$(POWER_SCOPE) \
	    POWER_LOAD_ACTIVITY=$(word 1,$(BREAKDOWN_ACTIVITY)) POWER_IDLE_ACTIVITY=$(word 2,$(BREAKDOWN_ACTIVITY)) \
	    POWER_REPORT=$(BREAKDOWN_OUT)/idle_power.txt POWER_INSTANCE_TABLES=$(BREAKDOWN_OUT) \
	    $(POWER_PNR_RUN) scripts/idle_power.tcl > $(BREAKDOWN_OUT)/idle_power.log 2>&1; \
	status=$$?; grep '^idle_power:' $(BREAKDOWN_OUT)/idle_power.log; \
	if [ $$status -ne 0 ] && ! grep -q '^idle_power: idle ' $(BREAKDOWN_OUT)/idle_power.log; then \
	    tail -1 $(BREAKDOWN_OUT)/idle_power.log | grep -q '^idle_power:' || tail -3 $(BREAKDOWN_OUT)/idle_power.log; \
	    echo "power-breakdown: FAIL: the idle-power session stopped"; exit 1; \
	fi
	@echo "power-breakdown: breakdown by unit and class"
	@LAYOUT_BUILD=$(BUILD) BREAKDOWN_DATABASE=$(BREAKDOWN_DEF) BREAKDOWN_SPEF=$(BREAKDOWN_SPEF) \
	    BREAKDOWN_SIGNOFF_TABLE=$(BREAKDOWN_SIGNOFF_TABLE) BREAKDOWN_LOAD_TABLE=$(BREAKDOWN_OUT)/load_instances.tsv \
	    BREAKDOWN_IDLE_TABLE=$(BREAKDOWN_OUT)/idle_instances.tsv BREAKDOWN_IDLE_REPORT=$(BREAKDOWN_IDLE_REPORT) \
	    POWER_LOAD_ACTIVITY=$(word 1,$(BREAKDOWN_ACTIVITY)) POWER_IDLE_ACTIVITY=$(word 2,$(BREAKDOWN_ACTIVITY)) \
	    POWER_SCOPE=$(POWER_SCOPE) BREAKDOWN_OUT=$(BREAKDOWN_OUT) \
	    $(POWER_PNR_RUN) scripts/power_breakdown.tcl > $(BREAKDOWN_OUT)/power_breakdown.log 2>&1; \
	status=$$?; grep '^power_breakdown:' $(BREAKDOWN_OUT)/power_breakdown.log; \
	if [ $$status -ne 0 ]; then \
	    tail -1 $(BREAKDOWN_OUT)/power_breakdown.log | grep -q '^power_breakdown:' || tail -3 $(BREAKDOWN_OUT)/power_breakdown.log; \
	    exit 1; \
	fi
	@test -s $(BREAKDOWN_OUT)/power_breakdown.txt || { echo "power-breakdown: FAIL: no breakdown was written"; exit 1; }
	@echo "power-breakdown: tables in $(BREAKDOWN_OUT)"
