LEVELS := lu_column dabola_lu
JOBS ?= 4

.PHONY: all ci vectors check-vectors bench early signoff own-checks

all: handoff

include flow/flow.mk
-include model/murphi/model.mk
include tests/checks.mk

# MODEL AND VECTORS
vectors:
	python3 model/vectors.py

check-vectors:
	rm -rf build/vectors_check
	python3 model/vectors.py --out build/vectors_check
	diff -r -x '.*' tb/vectors build/vectors_check

# DOCUMENTS
# Cells and area per unit of both levels, each synthesized as the flow does it
# and in the flow's environment (libraries, cells not to use, ABC settings).
CELL_TABLE := build/cell_table
.PHONY: cell-table cell-table-lu_column cell-table-dabola_lu

cell-table: cell-table-lu_column cell-table-dabola_lu
	python3 doc/cell_table.py lu_column=$(CELL_TABLE)/lu_column.stat.json dabola_lu=$(CELL_TABLE)/dabola_lu.stat.json

cell-table-lu_column cell-table-dabola_lu: cell-table-%:
	mkdir -p $(CELL_TABLE)
	rm -f $(CELL_TABLE)/$*.stat.json
	CELL_TABLE_DIR=$(abspath $(CELL_TABLE)) $(call orfs,$*) run-yosys RUN_YOSYS_ARGS="-c $(abspath doc/cell_table.tcl)" \
	  > $(CELL_TABLE)/$*.log 2>&1 || { tail -n 20 $(CELL_TABLE)/$*.log; exit 1; }

# Per-tap clock table of the integration notes, from the report of
# make check-clock-budget. RUN names the runs that the report measured.
CLOCK_REPORT ?= build/checks/clock_budget.rpt
CLOCK_CASES := build/checks/clock_table
clock_table_on = python3 doc/clock_table.py --report $(1) --run "bad input" --out $(CLOCK_CASES)/$(2).inc \
  > $(CLOCK_CASES)/$(2).log 2>&1
.PHONY: clock-table clock-table-fails

clock-table:
	@test -n "$(RUN)" || { echo 'clock-table: RUN must name the runs, as in RUN="run 29 (top) and run 27 (partition)"'; exit 1; }
	python3 doc/clock_table.py --report $(CLOCK_REPORT) --run "$(RUN)" --out doc/clock_table.inc

# The table is made from a missing report, from the report with one row
# garbled, from the report without its ring_clk section at FF, and from a
# report whose check could not build the budget. Each must fail with its
# reason and leave no table.
clock-table-fails:
	rm -rf $(CLOCK_CASES)
	mkdir -p $(CLOCK_CASES)
	! $(call clock_table_on,$(CLOCK_CASES)/none.rpt,missing)
	grep -q "^FAIL clock_table: cannot read $(CLOCK_CASES)/none.rpt" $(CLOCK_CASES)/missing.log
	line=$$(grep -n -m 1 '^u_column3 ' $(CLOCK_REPORT) | cut -d: -f1) && \
	  sed "$${line}s/ [0-9.]*$$/ late/" $(CLOCK_REPORT) > $(CLOCK_CASES)/garbled.rpt && \
	  ! $(call clock_table_on,$(CLOCK_CASES)/garbled.rpt,garbled) && \
	  grep -q "^FAIL clock_table: $(CLOCK_CASES)/garbled.rpt line $$line: cannot parse 'u_column3 " $(CLOCK_CASES)/garbled.log
	sed '/^ring_clk at FF$$/,/^$$/d' $(CLOCK_REPORT) > $(CLOCK_CASES)/no_section.rpt
	! $(call clock_table_on,$(CLOCK_CASES)/no_section.rpt,no_section)
	grep -q "^FAIL clock_table: .*: no section 'ring_clk at FF'$$" $(CLOCK_CASES)/no_section.log
	{ sed -n '1,/^$$/p' $(CLOCK_REPORT); echo "FAIL cannot build the budget: flat slow: no sink of clk"; \
	  tail -n 1 $(CLOCK_REPORT); } > $(CLOCK_CASES)/not_built.rpt
	! $(call clock_table_on,$(CLOCK_CASES)/not_built.rpt,not_built)
	grep -q "^FAIL clock_table: .* the check did not build the budget (flat slow: no sink of clk)$$" $(CLOCK_CASES)/not_built.log
	test -z "$$(ls $(CLOCK_CASES)/*.inc $(CLOCK_CASES)/*.new 2> /dev/null)"
	@echo "PASS clock-table-fails: a missing report, a garbled row, a missing section and an unbuilt budget each fail the table"

# FUNCTION
bench:
	signoff run signoff/lu_column.toml --only lock,design,bench -j $(JOBS) --out build/signoff/lu_column.bench
	signoff run signoff/dabola_lu.toml --only lock,design,bench -j $(JOBS) --out build/signoff/dabola_lu.bench

# CONSTRAINTS BEFORE ROUTING
early: place-lu_column
	signoff run signoff/lu_column.toml --early build/flow/lu_column/6_detail_place.odb -j $(JOBS)
	signoff run signoff/dabola_lu.toml --early build/flow/dabola_lu/1_2_yosys.v -j $(JOBS)

# SIGN-OFF
# Both levels from a clean checkout to GDS, the sign-off command on each, and
# the project's own checks on the routed design.
signoff: handoff
	signoff run signoff/lu_column.toml --record -j $(JOBS)
	signoff run signoff/dabola_lu.toml --record -j $(JOBS)
	$(MAKE) own-checks

# Every own check runs, whatever the checks before it gave, and the target
# fails at the end if any of them failed, naming them.
OWN_CHECKS ?= check-remote-latency check-xcheck check-scan check-physical-shares check-clock-budget \
  check-flat-timing check-top-checks check-views check-throughput
own-checks:
	@failed=""; for check in $(OWN_CHECKS); do \
	  $(MAKE) --no-print-directory $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "FAIL own-checks:$$failed"; exit 1; fi; \
	echo "PASS own-checks: $(words $(OWN_CHECKS)) checks"

# CI
ci:
	bash tests/ci.sh
