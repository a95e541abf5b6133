RING_BUILD := build/ring
RING_SOURCES := rtl/lu_pkg.sv rtl/lu_ring_node.sv tb/unit/ring_node_tb.sv
RING_SEEDS := 1 2 3 4
RING_VERILATOR := verilator --binary --timing -j 4 -O2 -Wno-fatal -Wno-TIMESCALEMOD \
  --timescale 1ps/1ps --x-assign unique --x-initial unique --top-module ring_node_tb

.PHONY: ring_node_tb

# The bench runs on the synchronizer of the RTL, on a model that takes a changed input one
# cycle late at random, and four-state on Icarus.
ring_node_tb:
	@mkdir -p $(RING_BUILD)
	$(RING_VERILATOR) -Mdir $(RING_BUILD)/sync rtl/lu_sync.sv $(RING_SOURCES) > $(RING_BUILD)/sync.log 2>&1
	$(RING_VERILATOR) -Mdir $(RING_BUILD)/random_delay tb/unit/lu_sync_random_delay.sv $(RING_SOURCES) > $(RING_BUILD)/random_delay.log 2>&1
	iverilog -g2012 -s ring_node_tb -o $(RING_BUILD)/ring_node_tb.vvp rtl/lu_sync.sv $(RING_SOURCES)
	@for seed in $(RING_SEEDS); do \
	  for build in sync random_delay; do \
	    $(RING_BUILD)/$$build/Vring_node_tb +verilator+rand+reset+2 +verilator+seed+$$seed +seed=$$seed \
	      > $(RING_BUILD)/$$build.seed$$seed.log 2>&1 || { tail -20 $(RING_BUILD)/$$build.seed$$seed.log; exit 1; }; \
	    echo "$$build seed $$seed: $$(grep passed $(RING_BUILD)/$$build.seed$$seed.log)"; \
	  done; \
	done
	vvp -n $(RING_BUILD)/ring_node_tb.vvp +seed=1 > $(RING_BUILD)/icarus.log 2>&1 || { tail -20 $(RING_BUILD)/icarus.log; exit 1; }
	@echo "icarus: $$(grep passed $(RING_BUILD)/icarus.log)"
