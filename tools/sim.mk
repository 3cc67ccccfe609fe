# Netlist simulations

# Simulator: poppy compiles and runs in one call, in four states, and exits 1 on $error or a failed assertion
NETSIM := build/netsim
NETLIST ?= $(NETSIM)/placed.v
NETSIM_RUN = $(NETSIM)/$(basename $(notdir $(NETLIST)))
SIM_SEED ?= 1
SIM_THREADS ?= 2
SIM_RUN = poppy sim --threads $(SIM_THREADS) --build-threads $(SIM_THREADS) --seed $(SIM_SEED) +seed=$(SIM_SEED)

# Kit cell models run functionally: flops and latches get a 1 ns delay, gates none, so clock buffers cannot race the data
CELL_MODELS := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog
NETLIST_MODELS := $(CELL_MODELS)/primitives.v $(CELL_MODELS)/sky130_fd_sc_hd.v tb/$(SRAM).sv
NETLIST_OPTIONS := -DFUNCTIONAL -DUNIT_DELAY=\#1 -nospecify $(NETLIST_MODELS)

# The placed netlist is made on request; any other NETLIST must already exist
NETLIST_INPUT := $(filter $(NETSIM)/placed.v,$(NETLIST))
$(NETSIM)/placed.v: $(PLACED) scripts/placed_netlist.tcl
	@mkdir -p $(@D)
	LAYOUT_BUILD=$(BUILD) STAGE_INPUT=$(PLACED) STAGE_OUTPUT=$@ $(PNR_RUN) scripts/placed_netlist.tcl > $(NETSIM)/placed_netlist.log 2>&1 || (tail -20 $(NETSIM)/placed_netlist.log; false)

# Fail with a summary line when an input file is missing
define need_files
	@for file in $(1); do \
	    if [ ! -f "$$file" ]; then echo "$(2): FAIL: $$file is missing"; exit 1; fi; \
	done
endef

.PHONY: netsim scan-shift four-state four-state-rtl capture-pulses capture-pulses-rtl
netsim: scan-shift four-state capture-pulses

# Scan shift through every chain, with the chains traced from the netlist
scan-shift: $(NETLIST_INPUT)
	$(call need_files,$(NETLIST) $(NETLIST_MODELS) tb/scan_shift_tb.sv,scan_shift)
	@mkdir -p $(NETSIM_RUN)
	python3 scripts/scan_chains.py $(NETLIST) $(NETSIM_RUN)/scan_chains.txt --models $(CELL_MODELS)/sky130_fd_sc_hd.v tb/$(SRAM).sv
	$(SIM_RUN) $(NETLIST_OPTIONS) $(NETLIST) tb/scan_shift_tb.sv --top scan_shift_tb +chains=$(NETSIM_RUN)/scan_chains.txt 2>&1 \
	    | tee $(NETSIM_RUN)/scan_shift.log | grep -v 'port without net type'; status=$${PIPESTATUS[0]}; \
	    grep -q '^scan_shift: PASS' $(NETSIM_RUN)/scan_shift.log || status=1; exit $$status

# Control outputs known after every reset, from an unknown start, on the netlist and on the RTL
four-state: $(NETLIST_INPUT)
	$(call need_files,$(NETLIST) $(NETLIST_MODELS) tb/reset_x_tb.sv,reset_x)
	@mkdir -p $(NETSIM_RUN)
	$(SIM_RUN) $(NETLIST_OPTIONS) $(NETLIST) tb/reset_x_tb.sv --top reset_x_tb 2>&1 \
	    | tee $(NETSIM_RUN)/reset_x.log | grep -v 'port without net type'; status=$${PIPESTATUS[0]}; \
	    grep -q '^reset_x: PASS' $(NETSIM_RUN)/reset_x.log || status=1; exit $$status

four-state-rtl:
	$(call need_files,$(DESIGN) $(RTL_FILES) $(NETLIST_MODELS) tb/reset_x_tb.sv,reset_x)
	@mkdir -p $(NETSIM)/rtl
	$(SIM_RUN) -DFUNCTIONAL -DUNIT_DELAY=\#1 $(NETLIST_MODELS) $(RTL_FILES) tb/reset_x_tb.sv --top reset_x_tb +scan_out_defined 2>&1 \
	    | tee $(NETSIM)/rtl/reset_x.log | grep -v 'port without net type'; status=$${PIPESTATUS[0]}; \
	    grep -q '^reset_x: PASS' $(NETSIM)/rtl/reset_x.log || status=1; exit $$status

# Capture sequences, counting pulses at each controller's output clock net
CAPTURE_SEQUENCES ?= 50
capture-pulses: $(NETLIST_INPUT)
	$(call need_files,$(NETLIST) $(NETLIST_MODELS) tb/capture_tb.sv,capture)
	@mkdir -p $(NETSIM_RUN)
	python3 scripts/occ_clocks.py $(NETLIST) $(NETSIM_RUN)/occ_clocks.svh --models $(CELL_MODELS)/sky130_fd_sc_hd.v tb/$(SRAM).sv
	$(SIM_RUN) $(NETLIST_OPTIONS) -I $(NETSIM_RUN) $(NETLIST) tb/capture_tb.sv --top capture_tb +sequences=$(CAPTURE_SEQUENCES) 2>&1 \
	    | tee $(NETSIM_RUN)/capture.log | grep -v 'port without net type'; status=$${PIPESTATUS[0]}; \
	    grep -q '^capture: PASS' $(NETSIM_RUN)/capture.log || status=1; exit $$status

capture-pulses-rtl:
	$(call need_files,$(DESIGN) $(RTL_FILES) $(NETLIST_MODELS) tb/capture_tb.sv,capture)
	@mkdir -p $(NETSIM)/rtl
	printf 'assign occ_core_clock = u_dut.u_occ_core.clk_out;\nassign occ_smp_clock = u_dut.u_occ_smp.clk_out;\n' > $(NETSIM)/rtl/occ_clocks.svh
	$(SIM_RUN) -DFUNCTIONAL -DUNIT_DELAY=\#1 $(NETLIST_MODELS) $(RTL_FILES) -I $(NETSIM)/rtl tb/capture_tb.sv --top capture_tb +sequences=$(CAPTURE_SEQUENCES) 2>&1 \
	    | tee $(NETSIM)/rtl/capture.log | grep -v 'port without net type'; status=$${PIPESTATUS[0]}; \
	    grep -q '^capture: PASS' $(NETSIM)/rtl/capture.log || status=1; exit $$status

# Capture sequences on the routed netlist with the kit's timing models and the router's delays
# The SDF of each corner comes from the router's timer, on the extracted SPEF of TIMED_SPEF_DIR where it
# is given, else on the router's own extraction. The slow corner takes the SDF's late values, the fast
# corner its early ones and the typical corner their mean. Every cell runs its specify block, and poppy
# writes every timing-check violation to a table (report-only, no X from the notifiers), which
# scripts/timing_checks.py sorts. The macros and then the chains are filled with random data once, so
# that the root gates' enables are known rather than X from unwritten macro words.
TIMED_DB ?= $(BUILD)/finish/final.odb
TIMED_NETLIST ?= $(BUILD)/finish/final.v
TIMED_SPEF_DIR ?=
TIMED_CORNERS ?= typical slow fast
TIMED_SEQUENCES ?= $(CAPTURE_SEQUENCES)
TIMED_LOAD_CYCLES ?= 1200
TIMED_LATENCY ?= 4.5
TIMED_WIDTH_TOLERANCE ?= 0.5
TIMED_RUN = $(NETSIM)/timed
TIMED_OPTIONS := $(NETLIST_MODELS)
SDF_RUN := laypnr -exit -no_splash -threads $(SIM_THREADS)
timed_spef_typical := tt_025C_1v80.spef
timed_spef_slow := ss_100C_1v60.spef
timed_spef_fast := ff_n40C_1v95.spef
timed_value_typical := typ
timed_value_slow := max
timed_value_fast := min

.PHONY: capture-pulses-timed $(addprefix capture-pulses-timed-,typical slow fast)
capture-pulses-timed: $(addprefix capture-pulses-timed-,$(TIMED_CORNERS))

# Write each corner's SDF, again when the database, the script or that corner's SPEF changes
define timed_sdf
$(TIMED_RUN)/$(1)/positano_avg.sdf: $(TIMED_DB) scripts/write_sdf.tcl $(VIEWS) $(if $(TIMED_SPEF_DIR),$(TIMED_SPEF_DIR)/$(timed_spef_$(1)))
	@mkdir -p $$(@D)
	LAYOUT_BUILD=$(BUILD) STAGE_INPUT=$(TIMED_DB) SDF_CORNER=$(1) SDF_OUTPUT=$$@ SDF_SPEF=$(if $(TIMED_SPEF_DIR),$(TIMED_SPEF_DIR)/$(timed_spef_$(1))) \
	    $(SDF_RUN) scripts/write_sdf.tcl > $$(@D)/write_sdf.log 2>&1 || (tail -20 $$(@D)/write_sdf.log; rm -f $$@; false)
	@grep '^write_sdf:' $$(@D)/write_sdf.log
endef
$(foreach corner,typical slow fast,$(eval $(call timed_sdf,$(corner))))

$(addprefix capture-pulses-timed-,typical slow fast): capture-pulses-timed-%: $(TIMED_RUN)/%/positano_avg.sdf
	$(call need_files,$(TIMED_NETLIST) $(NETLIST_MODELS) tb/capture_tb.sv,capture)
	python3 scripts/occ_clocks.py $(TIMED_NETLIST) $(TIMED_RUN)/$*/occ_clocks.svh --leaves --fill $(SRAM) --models $(CELL_MODELS)/sky130_fd_sc_hd.v tb/$(SRAM).sv
	rm -f $(TIMED_RUN)/$*/timing_checks.tsv
	$(SIM_RUN) $(TIMED_OPTIONS) -I $(TIMED_RUN)/$* $(TIMED_NETLIST) tb/capture_tb.sv --top capture_tb \
	    -sdf $(timed_value_$*):capture_tb.u_dut=$< -tchk_report $(TIMED_RUN)/$*/timing_checks.tsv \
	    +sequences=$(TIMED_SEQUENCES) +load_chains=$(TIMED_LOAD_CYCLES) +clock_latency=$(TIMED_LATENCY) +width_tolerance=$(TIMED_WIDTH_TOLERANCE) 2>&1 \
	    | tee $(TIMED_RUN)/$*/capture.log | grep -v 'port without net type\|min:typ:max without parentheses'; status=$${PIPESTATUS[0]}; \
	    grep -q '^capture: PASS' $(TIMED_RUN)/$*/capture.log || status=1; \
	    grep -q '^\[sdf\].*(0 not found, 0 CELLTYPE mismatch).* 0 unresolved).*parse errors 0;' $(TIMED_RUN)/$*/capture.log \
	        || { echo "capture: FAIL: the SDF of $* was not annotated whole"; status=1; }; \
	    grep -q '^\[tchk\] timing checks (report-only' $(TIMED_RUN)/$*/capture.log \
	        || { echo "capture: FAIL: no timing checks ran"; status=1; }; \
	    python3 scripts/timing_checks.py $(TIMED_RUN)/$*/timing_checks.tsv $(TIMED_RUN)/$*/capture.log || status=1; \
	    echo "capture-pulses-timed: $* $$( [ $$status = 0 ] && echo PASS || echo FAIL )"; exit $$status

# Directed tests: $(call directed_test,NAME,TOP,FILES,PLUSARGS) runs the testbench TOP on the kit's cell models
# and passes when the simulator exits 0 and the log holds the line 'TOP: PASS'
DIRECTED_RUN := build/directed
define directed_test
	$(call need_files,$(3) $(CELL_MODELS)/primitives.v $(CELL_MODELS)/sky130_fd_sc_hd.v,$(1))
	@mkdir -p $(DIRECTED_RUN)
	$(SIM_RUN) --timescale 1ns/1ps -DFUNCTIONAL -DUNIT_DELAY= $(CELL_MODELS)/primitives.v $(CELL_MODELS)/sky130_fd_sc_hd.v $(3) --top $(2) $(4) 2>&1 \
	    | tee $(DIRECTED_RUN)/$(1).log | grep -v 'port without net type'; status=$${PIPESTATUS[0]}; \
	    grep -q '^$(2): PASS' $(DIRECTED_RUN)/$(1).log || status=1; \
	    echo "$(1): $$( [ $$status = 0 ] && echo PASS || echo FAIL )"; exit $$status
endef

# Testbench on the RTL, one test and seed at a time, with the bench files of design.json and the kit's cell models
BENCH_TEST ?= workload
BENCH_SEED ?= 1
BENCH_RUN := $(NETSIM)/bench
BENCH_FILES = $(shell echo 'package require json; puts [dict get [json::json2dict [read [open $(DESIGN)]]] bench files]' | tclsh)
BENCH_LOG = $(BENCH_RUN)/$(BENCH_TEST)_$(BENCH_SEED).log

.PHONY: bench
bench:
	$(call need_files,$(DESIGN) $(RTL_FILES) $(CELL_MODELS)/primitives.v $(CELL_MODELS)/sky130_fd_sc_hd.v $(BENCH_FILES),bench)
	@mkdir -p $(BENCH_RUN)
	poppy sim --threads $(SIM_THREADS) --build-threads $(SIM_THREADS) --seed $(BENCH_SEED) -DFUNCTIONAL -DUNIT_DELAY= \
	    $(CELL_MODELS)/primitives.v $(CELL_MODELS)/sky130_fd_sc_hd.v $(RTL_FILES) $(BENCH_FILES) --top positano_avg_tb +test=$(BENCH_TEST) +seed=$(BENCH_SEED) 2>&1 \
	    | tee $(BENCH_LOG); status=$${PIPESTATUS[0]}; \
	    grep -q '^BENCH PASS' $(BENCH_LOG) || status=1; \
	    echo "bench: test=$(BENCH_TEST),seed=$(BENCH_SEED) $$( [ $$status = 0 ] && echo PASS || echo FAIL )"; exit $$status
