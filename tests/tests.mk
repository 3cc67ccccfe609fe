# Directed tests

# The prefetch alone, and the whole block for the register port
PREFETCH_TEST_FILES = $(filter %/clock_gate.sv %/prefetch.sv,$(RTL_FILES)) tests/prefetch_tb.sv
BLOCK_TEST_FILES = $(RTL_FILES) tb/$(SRAM).sv tests/axi_order_tb.sv
DIRECTED_TESTS := prefetch-wrap-grid0 prefetch-wrap-grid3 prefetch-drain axi-order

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
