# Directed tests

# The prefetch and the writer alone, and the whole block for the register port and the run controls
PREFETCH_TEST_FILES = $(filter %/clock_gate.sv %/prefetch.sv,$(RTL_FILES)) tests/prefetch_tb.sv
WRITER_TEST_FILES = $(filter %/clock_gate.sv %/sat_counter.sv %/sticky_flag.sv %/bin_writer.sv,$(RTL_FILES)) tests/bin_writer_tb.sv
BLOCK_TEST_FILES = $(RTL_FILES) tb/$(SRAM).sv tests/axi_order_tb.sv
AVERAGER_TEST_FILES = $(RTL_FILES) tb/$(SRAM).sv tests/averager_tb.sv
DIRECTED_TESTS := prefetch-wrap-grid0 prefetch-wrap-grid3 prefetch-drain axi-order \
    event-drop-clear sample-reset enable-stop settings-copy writer-drop \
    long-line reset-period reset-period-grid2 idle-edge \
    slow-run pause-run run-end-bins \
    base-cfg-reset grid-change-staging sticky-clear-collision \
    skip-drain skip-drain-pause100 skip-drain-rate80 skip-drain-rate93 \
    skip-drain-stop skip-drain-first-line skip-index-marks skip-index-marks-grid1 \
    settings-index-line settings-index-line-grid2 settings-waiting-marks settings-waiting-marks-grid1

# Run every test, also after one fails
.PHONY: directed-tests $(DIRECTED_TESTS)
directed-tests:
	@status=0; \
	for test in $(DIRECTED_TESTS); do \
	    $(MAKE) --no-print-directory $$test || status=1; \
	done; \
	echo "directed-tests: $$( [ $$status = 0 ] && echo PASS || echo FAIL )"; exit $$status

# Prefetch walk across the wrap of p at 2^32
prefetch-wrap-grid0:
	$(call directed_test,$@,prefetch_tb,$(PREFETCH_TEST_FILES),+test=wrap +grid=0)

prefetch-wrap-grid3:
	$(call directed_test,$@,prefetch_tb,$(PREFETCH_TEST_FILES),+test=wrap +grid=3)

# Drain requests in the cycles around the first request of a group
prefetch-drain:
	$(call directed_test,$@,prefetch_tb,$(PREFETCH_TEST_FILES),+test=drain)

# Register writes with the address and the data apart
axi-order:
	$(call directed_test,$@,axi_order_tb,$(BLOCK_TEST_FILES),)

# Event drop counter cleared by COUNT_CLEAR in a cycle without a drop
event-drop-clear:
	$(call directed_test,$@,averager_tb,$(AVERAGER_TEST_FILES),+test=drop_clear)

# rst_smp_n alone in mid-run, then every bin of the next run from samples after the reset
sample-reset:
	$(call directed_test,$@,averager_tb,$(AVERAGER_TEST_FILES),+test=sample_reset)

# CTRL.enable cleared while the resampler waits for samples inside a line at G = 3
enable-stop:
	$(call directed_test,$@,averager_tb,$(AVERAGER_TEST_FILES),+test=enable_stop)

# Thresholds written after the index edge's copy, before the revolution's first bin is decided
settings-copy:
	$(call directed_test,$@,averager_tb,$(AVERAGER_TEST_FILES),+test=settings_copy)

# Writer's done position past dropped bursts, with the data port stalled and the bins paused
writer-drop:
	$(call directed_test,$@,bin_writer_tb,$(WRITER_TEST_FILES),)

# A first line whose bins spread over a 3,000-sample stop of the encoder at G = 2, with no edge lost behind it
long-line:
	$(call directed_test,$@,averager_tb,$(AVERAGER_TEST_FILES),+test=long_line)

# rst_smp_n between line 2,047 and the index edge: the run starts one revolution later
reset-period:
	$(call directed_test,$@,averager_tb,$(AVERAGER_TEST_FILES),+test=reset_period +grid=1)

reset-period-grid2:
	$(call directed_test,$@,averager_tb,$(AVERAGER_TEST_FILES),+test=reset_period +grid=2)

# An edge in the cycle that enters idle counts as the edge before the next index edge
idle-edge:
	$(call directed_test,$@,averager_tb,$(AVERAGER_TEST_FILES),+test=idle_edge)

# Edges every 20 samples at G = 0 within the lag bound: no sample lost, every bin of a revolution interpolated
slow-run:
	$(call directed_test,$@,averager_tb,$(AVERAGER_TEST_FILES),+test=slow_run)

# Edges at 90% of full rate with one pause of 30 samples: no sample lost over two revolutions
pause-run:
	$(call directed_test,$@,averager_tb,$(AVERAGER_TEST_FILES),+test=pause_run)

# Runs ended by idle and by CTRL.enable: every bin that reaches the decision is written, padding after the last
run-end-bins:
	$(call directed_test,$@,averager_tb,$(AVERAGER_TEST_FILES),+test=run_end_bins)

# Runs at several DRAM bases ended by rst_cfg_n behind a stalled write port, and a base written in mid-run
base-cfg-reset:
	$(call directed_test,$@,averager_tb,$(AVERAGER_TEST_FILES),+test=base_cfg_reset)

# GRID written 0, 1 and 2 in turn in mid-run, with read returns 1 to 300 cycles late
grid-change-staging:
	$(call directed_test,$@,averager_tb,$(AVERAGER_TEST_FILES),+test=grid_change_staging)

# STICKY bit 5 written 1 while filler bins come at irregular cycles: a filler bin in the clear's first core cycle or later leaves it set
sticky-clear-collision:
	$(call directed_test,$@,averager_tb,$(AVERAGER_TEST_FILES),+test=sticky_clear)

# Skipped lines behind a 767-sample pause at G = 1 and 84% of full rate drain at the spare bin rate, every later bin interpolated
skip-drain:
	$(call directed_test,$@,averager_tb,$(AVERAGER_TEST_FILES),+test=skip_drain)

# The same drain after a pause of 100 samples
skip-drain-pause100:
	$(call directed_test,$@,averager_tb,$(AVERAGER_TEST_FILES),+test=skip_drain +pause=100)

# The same drain at 80% of full rate
skip-drain-rate80:
	$(call directed_test,$@,averager_tb,$(AVERAGER_TEST_FILES),+test=skip_drain +rate=80)

# The same drain at 93% of full rate
skip-drain-rate93:
	$(call directed_test,$@,averager_tb,$(AVERAGER_TEST_FILES),+test=skip_drain +rate=93)

# A run that starts at the index edge ending a 3,000-sample stop at G = 1 and 90%, drained within seven revolutions
skip-drain-stop:
	$(call directed_test,$@,averager_tb,$(AVERAGER_TEST_FILES),+test=skip_drain +start=stop +pause=3000 +rate=90 +revolutions=7)

# A run whose first line has a period of 60 samples, with CTRL.enable written in the gap before line 2,047
skip-drain-first-line:
	$(call directed_test,$@,averager_tb,$(AVERAGER_TEST_FILES),+test=skip_drain +start=enable +pause=60)

# Index edges of revolutions 1 and 2 skipped behind a 65,000-sample stop at G = 2: revolution 2 uses its own settings copy
skip-index-marks:
	$(call directed_test,$@,averager_tb,$(AVERAGER_TEST_FILES),+test=skip_index_marks)

# The same at G = 1, a line every 8 samples after a 64,000-sample stop
skip-index-marks-grid1:
	$(call directed_test,$@,averager_tb,$(AVERAGER_TEST_FILES),+test=skip_index_marks +grid=1 +period=2048 +stop=64000)

# Revolution 4's index line waits in the line queue behind a 36,700-sample stop at G = 1 while revolution 5's index
# edge is skipped and copied: every bin of every revolution is decided with its own revolution's settings
settings-index-line:
	$(call directed_test,$@,averager_tb,$(AVERAGER_TEST_FILES),+test=settings_index_line)

# The same at G = 2, a line every 12.5 samples and a 35,000-sample stop before line 2,045
settings-index-line-grid2:
	$(call directed_test,$@,averager_tb,$(AVERAGER_TEST_FILES),+test=settings_index_line +grid=2 +period=3200 +stop=35000 +stop_line=2045)

# Index edges of revolutions 4 to 6 skipped and waiting at once behind a 65,000-sample stop at G = 2: each uses its own copy
settings-waiting-marks:
	$(call directed_test,$@,averager_tb,$(AVERAGER_TEST_FILES),+test=settings_waiting_marks)

# The same at G = 1, a line every 4 samples
settings-waiting-marks-grid1:
	$(call directed_test,$@,averager_tb,$(AVERAGER_TEST_FILES),+test=settings_waiting_marks +grid=1 +period=1024)
