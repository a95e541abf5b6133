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

own-checks: check-remote-latency check-xcheck check-scan check-physical-shares check-clock-budget check-flat-timing check-views

# CI
ci:
	bash tests/ci.sh
