# PROJECT CHECKS
.PHONY: check-remote-latency check-xcheck check-random-start check-random-start-fails

check-remote-latency:
	tests/remote_latency/run.sh

check-xcheck:
	tests/xcheck/run.sh

# Every partition run from three random starts and from all ones. A scaling count without
# its reset fails from these starts alone, and read_seen set at every sweep start fails
# pair_rows and reset_sweep whatever the start.
check-random-start:
	tests/random_start/run.sh

check-random-start-fails:
	mkdir -p build/checks
	! tests/random_start/run.sh --patch tests/faults/scale_count_reset.patch > build/checks/random_start_fails.log 2>&1
	grep -q "^fail column_ports, start 2 seed 1" build/checks/random_start_fails.log
	! tests/random_start/run.sh --patch tests/faults/read_seen_start.patch > build/checks/random_start_fails.log 2>&1
	grep -q "^fail pair_rows, start 2 seed 1: .*solve 2, forward sweep" build/checks/random_start_fails.log
	@echo "PASS check-random-start-fails: both faults fail from random starts"

# TOP BENCH WITH CHECKERS
# Every top run with the arbiter and walker checkers bound inside the design. Each
# fault is one of the top's timing survivors of run 28 in its drawn instance alone,
# and must fail its own checker.
TOP_CHECKS_LOG := build/checks/top_checks_fails.log
.PHONY: check-top-checks check-top-checks-fails

check-top-checks:
	tests/top_checks/run.sh

check-top-checks-fails:
	mkdir -p build/checks
	! tests/top_checks/run.sh --patch tests/faults/round_robin_after_last7.patch --run crossbar > $(TOP_CHECKS_LOG) 2>&1
	grep -q "^fail crossbar: .*g_response_egress\[1\]\.u_arbiter\.u_round_robin_check: grant .* round-robin order" $(TOP_CHECKS_LOG)
	! tests/top_checks/run.sh --patch tests/faults/diagonal_asked_bit1.patch --run isolated > $(TOP_CHECKS_LOG) 2>&1
	grep -q "^fail isolated: .*u_column4\.u_walker\.u_walker_check: diagonal_asked is" $(TOP_CHECKS_LOG)
	! tests/top_checks/run.sh --patch tests/faults/ahead_col_planner.patch --run isolated > $(TOP_CHECKS_LOG) 2>&1
	grep -q "^fail isolated: .*u_column4\.u_walker\.u_walker_check: column table port free" $(TOP_CHECKS_LOG)
	@echo "PASS check-top-checks-fails: each of the three survivors fails its checker"

# BENCHES WITH THE DONE CHECKER
# Every partition and top run with a checker bound to each walker: seq_done only once the
# stream reader holds no job, and no partial sum taken outside a sweep. The model's cases
# two_islands and held_sums reached review finding V11 at both levels in RTL 3741184. The
# failing case puts that RTL's drained term back in a copy of the walker.
WALKER_DONE_LOG ?= build/checks/walker_done/fails.log
.PHONY: check-walker-done check-walker-done-v11 check-walker-done-fails

check-walker-done:
	tests/walker_done/run.sh

check-walker-done-v11:
	tests/walker_done/run.sh --run two_islands --run held_sums

check-walker-done-fails:
	mkdir -p $(dir $(WALKER_DONE_LOG))
	! tests/walker_done/run.sh --level partition --run two_islands --patch tests/faults/walker_drain_stream.patch > $(WALKER_DONE_LOG) 2>&1
	grep -q "^fail partition two_islands: .*seq_done of a sweep in mode" $(WALKER_DONE_LOG)
	@echo "PASS check-walker-done-fails: the walker of RTL 3741184 fails the done checker"

# BENCH CONSTRUCTS
# The partition bench keeps its solve structures in associative arrays of queues.
# The failing case builds the same pushes into a fixed array of 40 queues, which
# Verilator 5.046 cuts down to one item per element, and must fail.
QUEUE_WORK ?= build/checks/queue_array
.PHONY: check-queue-array check-queue-array-fails

check-queue-array:
	rm -rf $(QUEUE_WORK)/keyed
	mkdir -p $(QUEUE_WORK)
	verilator --binary --timing -Wno-fatal -Mdir $(QUEUE_WORK)/keyed tests/cases/queue_array.sv > /dev/null
	$(QUEUE_WORK)/keyed/Vqueue_array

check-queue-array-fails:
	rm -rf $(QUEUE_WORK)/fixed
	mkdir -p $(QUEUE_WORK)
	verilator --binary --timing -Wno-fatal +define+FIXED_ARRAY -Mdir $(QUEUE_WORK)/fixed tests/cases/queue_array.sv > /dev/null
	! $(QUEUE_WORK)/fixed/Vqueue_array
	@echo "PASS check-queue-array-fails: the fixed array of queues loses pushes under this Verilator"

# FORMAL
# Outside CI, because the cover takes minutes. check-v10 reaches the second term of
# the walker's fill_skip, then proves by k-induction that the walker without the term takes
# the same path, with the invariants of pair_fill_proof.sv and the two assumptions left
# there. A proof that ends undecided fails the target. check-v10-fails runs a cover that the
# walker rules out, which must stay unreached, the property alone against a walker that never
# skips a pair entry, which must fail on it, and the harness with the crossbar's credit rule
# dropped, which must fail the credit count. check-v10-adjacent proves the adjacency rule as an
# assertion, with row and entry invariants of its own, under the bound on the tail alone. It
# has not closed, so it fails on its time-out.
V10_WORK ?= build/checks/formal_v10
.PHONY: check-v10 check-v10-fails check-v10-adjacent

check-v10:
	mkdir -p $(V10_WORK)
	cd tests/formal/v10 && sby -f -d $(abspath $(V10_WORK))/reach pair_fill.sby reach
	cd tests/formal/v10 && sby -f -d $(abspath $(V10_WORK))/redundant pair_fill.sby redundant

check-v10-fails:
	mkdir -p $(V10_WORK)
	cd tests/formal/v10 && ! sby -f -d $(abspath $(V10_WORK))/back_sweep pair_fill.sby back_sweep
	grep -q "DONE (FAIL" $(V10_WORK)/back_sweep/logfile.txt
	cd tests/formal/v10 && ! sby -f -d $(abspath $(V10_WORK))/broken_shadow pair_fill.sby broken_shadow
	grep -q "failed assertion .* at pair_fill_proof.sv:$$(grep -n 'assert (shadow_fill == pre_fill);' tests/formal/v10/pair_fill_proof.sv | cut -d: -f1)\." \
	  $(V10_WORK)/broken_shadow/logfile.txt
	cd tests/formal/v10 && ! sby -f -d $(abspath $(V10_WORK))/free_credit pair_fill.sby free_credit
	grep -q "failed assertion .* at lu_walker_env.sv:$$(grep -n 'assert (3.(u_remote_queue.credits)' tests/formal/v10/lu_walker_env.sv | cut -d: -f1)\." \
	  $(V10_WORK)/free_credit/logfile.txt
	@echo "PASS check-v10-fails: no skip in a back sweep, a walker without any skip fails the check, and free credits fail the credit count"

check-v10-adjacent:
	mkdir -p $(V10_WORK)
	cd tests/formal/v10 && sby -f -d $(abspath $(V10_WORK))/adjacent pair_fill.sby adjacent

# PAIR ROW PROTOCOL
# The pipeline's pair_ready against the rules of the specification, proved by k-induction
# on lu_msub_pipe with every input free. The failing case is the pipeline whose held
# register no longer takes the locked row from its read.
PAIR_WORK ?= build/checks/pair_ready
.PHONY: check-pair-ready check-pair-ready-fails

check-pair-ready:
	mkdir -p $(PAIR_WORK)
	cd tests/formal/pair_ready && sby -f -d $(abspath $(PAIR_WORK))/reach pair_ready.sby reach
	cd tests/formal/pair_ready && sby -f -d $(abspath $(PAIR_WORK))/prove pair_ready.sby prove

check-pair-ready-fails:
	rm -rf $(PAIR_WORK)/source
	mkdir -p $(PAIR_WORK)/source/tb $(PAIR_WORK)/source/tests/formal
	cp -r rtl $(PAIR_WORK)/source/
	cp -r tb/models $(PAIR_WORK)/source/tb/
	cp -r tests/formal/pair_ready $(PAIR_WORK)/source/tests/formal/
	patch -s -p1 -d $(PAIR_WORK)/source < tests/faults/held_catch_row.patch
	cd $(PAIR_WORK)/source/tests/formal/pair_ready && ! sby -f -d $(abspath $(PAIR_WORK))/held_catch_row pair_ready.sby prove
	grep -q "DONE (FAIL" $(PAIR_WORK)/held_catch_row/logfile.txt
	@echo "PASS check-pair-ready-fails: a held register that misses the read fails the pair row rules"

# The same fault in the partition bench, where sign-off's mutant run sees it: pair_rows and
# late_pair from three random starts and from all ones, each sweep held to its count as built.
# The held row a cycle late changes no value, but pattern 476's forward sweep takes two cycles
# more. The run stops there, before pattern 94, whose forward sweep the fault shortens by three.
HELD_CATCH_LOG ?= build/checks/held_catch_fails.log
.PHONY: check-held-catch check-held-catch-fails

check-held-catch:
	tests/random_start/run.sh --run pair_rows --run late_pair

check-held-catch-fails:
	mkdir -p $(dir $(HELD_CATCH_LOG))
	! tests/random_start/run.sh --patch tests/faults/held_catch_row.patch --run pair_rows --run late_pair > $(HELD_CATCH_LOG) 2>&1
	grep -q "^fail pair_rows, start 2 seed 1: .*pattern 476, solve 1: forward sweep 208 cycles, 206 as built" $(HELD_CATCH_LOG)
	@echo "PASS check-held-catch-fails: a held register that misses the read fails pair_rows on its sweep count"

# MUTANT SURVIVORS
# Equivalence proofs for two survivors of the partition's mutant run: the scatter buffer
# SRAM read in every cycle, against lu_msub_pipe, and bank 1 of the factor store enabled in
# every cycle, against lu_factor_store. make_gates.sh writes the mutated copies into a copy
# of the sources under build/. The failing case is a copy that never reads.
SURVIVOR_WORK ?= build/checks/survivors
.PHONY: check-survivors check-survivors-fails

define survivor_sources
	rm -rf $(SURVIVOR_WORK)/$(1)
	mkdir -p $(SURVIVOR_WORK)/$(1)/tb $(SURVIVOR_WORK)/$(1)/tests/formal
	cp -r rtl $(SURVIVOR_WORK)/$(1)/
	cp -r tb/models $(SURVIVOR_WORK)/$(1)/tb/
	cp -r tests/formal/survivors tests/formal/v10 $(SURVIVOR_WORK)/$(1)/tests/formal/
	$(SURVIVOR_WORK)/$(1)/tests/formal/survivors/make_gates.sh $(abspath $(SURVIVOR_WORK))/$(1)/tests/formal/survivors/gates $(2)
endef

check-survivors:
	$(call survivor_sources,source,)
	cd $(SURVIVOR_WORK)/source/tests/formal/survivors && sby -f -d $(abspath $(SURVIVOR_WORK))/section_read survivors.sby section_read
	cd $(SURVIVOR_WORK)/source/tests/formal/survivors && sby -f -d $(abspath $(SURVIVOR_WORK))/bank_enable survivors.sby bank_enable

check-survivors-fails:
	$(call survivor_sources,broken,--broken)
	cd $(SURVIVOR_WORK)/broken/tests/formal/survivors && ! sby -f -d $(abspath $(SURVIVOR_WORK))/section_read_broken survivors.sby section_read
	grep -q "DONE (FAIL" $(SURVIVOR_WORK)/section_read_broken/logfile.txt
	cd $(SURVIVOR_WORK)/broken/tests/formal/survivors && ! sby -f -d $(abspath $(SURVIVOR_WORK))/bank_enable_broken survivors.sby bank_enable
	grep -q "DONE (FAIL" $(SURVIVOR_WORK)/bank_enable_broken/logfile.txt
	@echo "PASS check-survivors-fails: copies that never read fail both proofs"

# Survivor 102 of the same run: ahead_col without its planner != PL_IDLE term. The walker,
# column table and server are proved equal to a copy with the mutant walker, by k-induction
# with every other register of the copies paired (register_pairs.py writes the pairs from the
# RTL). The failing case lets seq_start through in the first cycle after the core reset, which
# the pin register of lu_column rules out, and the outputs must then differ.
AHEAD_COL_WORK ?= build/checks/ahead_col
AHEAD_COL_INPUTS := $(AHEAD_COL_WORK)/inputs
pair_registers = python3 tests/formal/ahead_col/register_pairs.py --module $(1) --top $(2) \
  --first 'ahead_col_miter.g_copy[0].$(3)' --second 'ahead_col_miter.g_copy[1].$(3)' --out $(AHEAD_COL_INPUTS)/$(1).sv
.PHONY: check-ahead-col check-ahead-col-fails ahead-col-inputs

ahead-col-inputs:
	rm -rf $(AHEAD_COL_INPUTS)
	mkdir -p $(AHEAD_COL_INPUTS)
	patch -s -o - rtl/lu_walker.sv tests/faults/ahead_col_idle.patch \
	  | sed 's/^module lu_walker$$/module lu_walker_mutant/' > $(AHEAD_COL_INPUTS)/lu_walker_mutant.sv
	grep -q '^module lu_walker_mutant$$' $(AHEAD_COL_INPUTS)/lu_walker_mutant.sv
	$(call pair_registers,walker_pairs,lu_walker,g_walker.u_walker) \
	  --skip next_state --skip col_busy --skip col_ahead --skip next_word --skip u_next_word_gate.u_icg.enable_latch \
	  --skip kword --skip kword_local --skip bound --skip jword \
	  rtl/lu_pkg.sv rtl/lu_clock_gate.sv tb/models/ICGx1_ASAP7_75t_R.v rtl/lu_walker.sv
	$(call pair_registers,table_pairs,lu_column_table,u_table) \
	  --skip held --skip held_addr --skip walk_col_data_valid --skip srv_col_data \
	  tb/models/fakeram7_128x64.v rtl/lu_sram_column.sv rtl/lu_column_table.sv
	$(call pair_registers,server_pairs,lu_remote_server,u_server) rtl/lu_pkg.sv rtl/lu_remote_server.sv

check-ahead-col: ahead-col-inputs
	cd tests/formal/ahead_col && sby -f -d $(abspath $(AHEAD_COL_WORK))/prove ahead_col.sby prove
	@echo "PASS check-ahead-col: survivor 102 equal to the original at the walker, column table and server"

check-ahead-col-fails: ahead-col-inputs
	cd tests/formal/ahead_col && ! sby -f -d $(abspath $(AHEAD_COL_WORK))/fails ahead_col.sby fails
	grep -q "failed assertion .* at ahead_col_miter.sv:$$(grep -n 'assert (outputs\[0\] == outputs\[1\]);' tests/formal/ahead_col/ahead_col_miter.sv | cut -d: -f1)\." \
	  $(AHEAD_COL_WORK)/fails/logfile.txt
	@echo "PASS check-ahead-col-fails: a seq_start in the first cycle after the reset makes the outputs differ"

# SURVIVORS OF THE TOP'S MUTANT RUN
# check-top-survivors proves four survivors of run 28 equivalent under the rules the block's
# neighbours keep: the request station with read_select held at 1 and the update receiver with
# head_injection held at 1 against their originals, and lemmas on the original egress and
# write-back that leave their mutants no state in which they differ (see the run record). check-top-survivors-fails runs each check on a broken input, which
# must fail.
TOP_SURVIVORS_WORK := build/checks/formal_top_survivors
TOP_SURVIVORS_INPUTS := $(TOP_SURVIVORS_WORK)/inputs
.PHONY: check-top-survivors check-top-survivors-fails top-survivors-inputs

top-survivors-inputs:
	rm -rf $(TOP_SURVIVORS_INPUTS)
	mkdir -p $(TOP_SURVIVORS_INPUTS)
	patch -s -o - rtl/lu_fifo.sv tests/faults/station_read_select.patch \
	  | sed 's/^module lu_fifo /module lu_fifo_mutant /' > $(TOP_SURVIVORS_INPUTS)/lu_fifo_mutant.sv
	patch -s -o - rtl/lu_writeback.sv tests/faults/writeback_issue_unfilled.patch > $(TOP_SURVIVORS_INPUTS)/lu_writeback_fault.sv
	patch -s -o - rtl/lu_update_receiver.sv tests/faults/head_injection_blocked.patch \
	  | sed 's/^module lu_update_receiver$$/module lu_update_receiver_mutant/' > $(TOP_SURVIVORS_INPUTS)/lu_update_receiver_mutant.sv
	grep -q '^module lu_update_receiver_mutant$$' $(TOP_SURVIVORS_INPUTS)/lu_update_receiver_mutant.sv

check-top-survivors: top-survivors-inputs
	cd tests/formal/top_survivors && for task in station egress writeback receiver; do \
	  sby -f -d $(abspath $(TOP_SURVIVORS_WORK))/$$task survivors.sby $$task || exit 1; done
	@echo "PASS check-top-survivors: station and update receiver equivalent, egress compare and write-back slot lemmas proved"

check-top-survivors-fails: top-survivors-inputs
	cd tests/formal/top_survivors && for task in station_fails egress_fails writeback_fails; do \
	  ! sby -f -d $(abspath $(TOP_SURVIVORS_WORK))/$$task survivors.sby $$task || exit 1; \
	  grep -q "DONE (FAIL" $(abspath $(TOP_SURVIVORS_WORK))/$$task/logfile.txt || exit 1; done
	cd tests/formal/top_survivors && ! sby -f -d $(abspath $(TOP_SURVIVORS_WORK))/receiver_fails survivors.sby receiver_fails
	grep -q "failed assertion .* at receiver_miter.sv:$$(grep -n 'assert (original == mutant);' tests/formal/top_survivors/receiver_miter.sv | cut -d: -f1)\." \
	  $(TOP_SURVIVORS_WORK)/receiver_fails/logfile.txt
	@echo "PASS check-top-survivors-fails: a three-entry station, units that send without a credit, an early issue and a busy pipeline between sweeps each fail"

# Survivor 1 of the top's mutant run on RTL 72b4627: bit 38 of write-back slot 0 inverted in
# unit 4's factor store. It is the entry's row bit 6, which the next refactorization reads back.
# The slot takes a write-back only when a remote read holds its bank, which no write-back of
# unit 4 meets in the crossbar network as first laid out. The crossbar run then plays it again
# with unit u's columns in unit u + 2, and the mutant must fail there, after the first layout's
# 1,539 output words.
SLOT_ROW_LOG := build/checks/top_checks/wb_slot_row_bit6/run_crossbar.log
.PHONY: check-slot-row check-slot-row-fails

check-slot-row:
	tests/top_checks/run.sh --reuse --run crossbar

check-slot-row-fails:
	! tests/top_checks/run.sh --patch tests/faults/wb_slot_row_bit6.patch --run crossbar
	grep -q "^BENCH FAIL crossbar" $(SLOT_ROW_LOG)
	awk '/output mismatches from output word/ && !found { first = $$NF; found = 1 } END { exit !(found && first >= 1539) }' $(SLOT_ROW_LOG)
	@echo "PASS check-slot-row-fails: row bit 6 inverted in unit 4's write-back slot 0 fails the crossbar run in its second layout"

# PLAIN AND ORDERED INJECTION FRAMES
# The reference network's first six steps with plain and ordered injection frames in turn, so
# that each kind follows each: top run mixed_frames, and partition run mixed_frames, in which the
# separator unit gets its order entries with the structure and its words as update kinds 4 and 6,
# one every eight cycles from the forward sweep's seq_start. The failing case is the partition
# view with one column's need cut by 2, whose plain first step must still match and whose first
# ordered step must not. The runs reuse the builds of make check-top-checks and check-walker-done.
VECTOR_MUTANTS := build/checks/vector_mutants
TOP_RUNS := build/checks/top_checks/plain
PARTITION_RUNS := build/checks/walker_done/partition
vector_mutant = python3 tests/cases/vector_mutant.py --case $(1) --view $(2) --mutation $(3) --out $(VECTOR_MUTANTS)/$(4)
top_vectors = tests/top_checks/run.sh --reuse --vectors $(VECTOR_MUTANTS)/$(1) --run $(2)
partition_vectors = tests/walker_done/run.sh --level partition --reuse --vectors $(VECTOR_MUTANTS)/$(1) --run $(2)
.PHONY: check-mixed-frames check-mixed-frames-fails

check-mixed-frames:
	tests/top_checks/run.sh --reuse --run mixed_frames
	tests/walker_done/run.sh --level partition --reuse --run mixed_frames

check-mixed-frames-fails:
	rm -f $(PARTITION_RUNS)/run_mixed_frames_partition_need.log
	$(call vector_mutant,mixed_frames,partition,need,partition_need)
	! $(call partition_vectors,partition_need,mixed_frames)
	grep -q "step 0 (update kind 4): forward sweep" $(PARTITION_RUNS)/run_mixed_frames_partition_need.log
	grep -q "step 1 (update kind 6): x of local row [0-9]* is .*, the model gives" $(PARTITION_RUNS)/run_mixed_frames_partition_need.log
	@echo "PASS check-mixed-frames-fails: a need cut by 2 passes the plain step and fails the first ordered step"

# WRONG INDEP FLAG, SHORT NEED AND ORDER WITH A PAIR NAMED TWICE
# One word of a case's structure load changed by tests/cases/vector_mutant.py, which prints the
# entry and the rule that picked it: the indep flag set on a U entry where the interface forbids
# it, a column's need cut by 2, or one injection order field set to the pair of the next field.
# The model's voltages do not depend on the flags or on the order, so each mutant must fail the
# top bench on its voltages. check-vector-mutants runs the script's unchanged copies, which must
# pass.
.PHONY: check-vector-mutants check-need-fails check-indep-fails check-indep-workload-fails check-order-fails

check-vector-mutants:
	$(call vector_mutant,workload,top,none,unchanged)
	$(call vector_mutant,crossbar,top,none,unchanged)
	$(call vector_mutant,mixed_frames,partition,none,unchanged)
	$(call top_vectors,unchanged,workload) --run crossbar
	$(call partition_vectors,unchanged,mixed_frames)

check-need-fails:
	rm -f $(TOP_RUNS)/run_workload_need.log
	$(call vector_mutant,workload,top,need,need)
	! $(call top_vectors,need,workload)
	grep -q "^BENCH FAIL workload" $(TOP_RUNS)/run_workload_need.log
	grep -q "output mismatches from output word" $(TOP_RUNS)/run_workload_need.log
	@echo "PASS check-need-fails: the workload with a need cut by 2 fails on its voltages"

check-indep-fails:
	rm -f $(TOP_RUNS)/run_crossbar_indep_crossbar.log
	$(call vector_mutant,crossbar,top,indep,indep_crossbar)
	! $(call top_vectors,indep_crossbar,crossbar)
	grep -q "^BENCH FAIL crossbar" $(TOP_RUNS)/run_crossbar_indep_crossbar.log
	grep -q "output mismatches from output word" $(TOP_RUNS)/run_crossbar_indep_crossbar.log
	@echo "PASS check-indep-fails: the crossbar case with a forbidden indep flag fails on its voltages"

check-order-fails:
	rm -f $(TOP_RUNS)/run_workload_order.log
	$(call vector_mutant,workload,top,order,order)
	@if $(call top_vectors,order,workload); then \
	  echo "MISS check-order-fails: the workload with a pair of buffer words named twice passes the bench"; exit 1; fi
	grep -q "^BENCH FAIL workload" $(TOP_RUNS)/run_workload_order.log
	grep -q "output mismatches from output word" $(TOP_RUNS)/run_workload_order.log
	@echo "PASS check-order-fails: the workload with a pair of buffer words named twice fails on its voltages"

# Listed miss (signoff/pending). The same rule on the workload sets indep on U(967,1009), and the
# bench passes it with every voltage and every cycle count unchanged.
check-indep-workload-fails:
	rm -f $(TOP_RUNS)/run_workload_indep_workload.log
	$(call vector_mutant,workload,top,indep,indep_workload)
	@if $(call top_vectors,indep_workload,workload); then \
	  echo "MISS check-indep-workload-fails: the workload with a forbidden indep flag passes the bench"; exit 1; fi
	grep -q "output mismatches from output word" $(TOP_RUNS)/run_workload_indep_workload.log
	@echo "PASS check-indep-workload-fails: the workload with a forbidden indep flag fails on its voltages"

# Every mutant of both kinds on its own, from the indep entries of the workload and of the
# crossbar case's first layout to every column of the workload whose need a cut of 2 makes too
# small, and the count of those that pass and fail by kind. Outside CI: about 300 runs.
VECTOR_SWEEP := $(VECTOR_MUTANTS)/every
.PHONY: vector-mutant-sweep

vector-mutant-sweep:
	rm -rf $(VECTOR_SWEEP)
	python3 tests/cases/vector_mutant.py --case workload --mutation indep --every --out $(VECTOR_SWEEP)/workload_indep > /dev/null
	python3 tests/cases/vector_mutant.py --case crossbar --mutation indep --every --out $(VECTOR_SWEEP)/crossbar_indep > /dev/null
	python3 tests/cases/vector_mutant.py --case workload --mutation need --every --out $(VECTOR_SWEEP)/workload_need > /dev/null
	for set in workload_indep:workload crossbar_indep:crossbar workload_need:workload; do \
	  for dir in $(VECTOR_SWEEP)/$${set%:*}/*; do \
	    tests/top_checks/run.sh --reuse --vectors $$dir --run $${set#*:} | grep -E "^(pass|fail) " \
	      | sed "s|^|$${set%:*} $$(basename $$dir) |"; \
	  done; \
	done > $(VECTOR_SWEEP)/results.txt
	awk '{ sub(/_[0-9]+_[0-9]+/, "", $$2); count[$$1 " " $$2 " " $$3]++ } END { for (key in count) print key, count[key] }' \
	  $(VECTOR_SWEEP)/results.txt | sort

# STA AND PHYSICAL CHECKS
# They read the final netlists, SPEF and databases of both levels, and the flat
# timing reads the flat netlist. TOP_NETLIST, TOP_SPEF, COLUMN_NETLIST,
# COLUMN_SPEF, FLAT_NETLIST, TOP_DATABASE and COLUMN_DATABASE on the command
# line select other files. The flat timing links TOP_NETLIST and COLUMN_NETLIST
# when either is given or FLAT_NETLIST is set empty.
.PHONY: check-flat-timing check-clock-budget check-physical-shares
.PHONY: check-flat-timing-fails check-clock-budget-fails check-physical-shares-fails

check-flat-timing: $(TOP_FLAT)
	tests/timing/flat_timing.sh

check-clock-budget:
	tests/timing/clock_budget.sh

check-physical-shares:
	tests/physical/shares.sh

# FAILURE CASES
# Each check runs on a broken input made here, must fail, and must give the
# expected reason.
CASES := build/checks_sta/cases

check-flat-timing-fails: $(TOP_FLAT)
	mkdir -p $(CASES)
	python3 tests/cases/tamper_spef.py --drop-net $${COLUMN_SPEF:-build/flow/lu_column/6_final.spef} $(CASES)/dropped_net.spef
	COLUMN_SPEF=$(CASES)/dropped_net.spef MODES=func CORNERS=slow WORK=$(CASES)/flat_timing \
	  REPORT=build/checks/flat_timing_fails.rpt tests/timing/flat_timing.sh; test $$? -ne 0
	grep -q "loaded drivers without parasitics" $(CASES)/flat_timing/func_slow/sta.log
	@echo "PASS check-flat-timing-fails: a partition SPEF without one net fails the flat timing"

# The budget itself is then run on the arrivals of that case with one line
# garbled, with the SRAM clock pins of one instance left out, and with a plan
# that lacks a segment.
BUDGET_CASE = $(CASES)/clock_budget
budget_on = python3 tests/timing/clock_budget.py --flat-slow $(1) --flat-fast $(BUDGET_CASE)/dabola_lu_fast/arrivals.txt \
  --column-slow $(BUDGET_CASE)/lu_column_slow/arrivals.txt --column-fast $(BUDGET_CASE)/lu_column_fast/arrivals.txt \
  --plan $(2) --report $(3)

check-clock-budget-fails:
	mkdir -p $(CASES)
	python3 tests/cases/tamper_spef.py --slow-net u_column3:clk $${TOP_SPEF:-build/flow/dabola_lu/6_final.spef} $(CASES)/slow_tap.spef
	TOP_SPEF=$(CASES)/slow_tap.spef WORK=$(BUDGET_CASE) \
	  REPORT=build/checks/clock_budget_fails.rpt tests/timing/clock_budget.sh; test $$? -ne 0
	grep -q "^FAIL tap_spread/clk/slow: .* u_column3 latest" build/checks/clock_budget_fails.rpt
	sed '100s/ [0-9.]*$$/ late/' $(BUDGET_CASE)/dabola_lu_slow/arrivals.txt > $(CASES)/garbled_arrivals.txt
	! $(call budget_on,$(CASES)/garbled_arrivals.txt,tests/timing/clock_plan.toml,$(CASES)/garbled.rpt)
	grep -q "^FAIL cannot build the budget: .* line 100: cannot read" $(CASES)/garbled.rpt
	grep -v "^sink clk u_column3/.* sram " $(BUDGET_CASE)/dabola_lu_slow/arrivals.txt > $(CASES)/no_sram_arrivals.txt
	! $(call budget_on,$(CASES)/no_sram_arrivals.txt,tests/timing/clock_plan.toml,$(CASES)/no_sram.rpt)
	grep -q "^FAIL cannot build the budget: flat slow: u_column3 has 0 sram clock pins on clk" $(CASES)/no_sram.rpt
	grep -v "^tap_spread" tests/timing/clock_plan.toml > $(CASES)/short_plan.toml
	! $(call budget_on,$(BUDGET_CASE)/dabola_lu_slow/arrivals.txt,$(CASES)/short_plan.toml,$(CASES)/short_plan.rpt)
	grep -q "^FAIL cannot build the budget: .*short_plan.toml: missing tap_spread$$" $(CASES)/short_plan.rpt
	sed 's/^tap_transition = .*/tap_transition = 10/' tests/timing/clock_plan.toml > $(CASES)/sharp_plan.toml
	! $(call budget_on,$(BUDGET_CASE)/dabola_lu_slow/arrivals.txt,$(CASES)/sharp_plan.toml,$(CASES)/sharp_plan.rpt)
	grep -q "^FAIL tap_transition/clk/slow: .* ps against 10 ps" $(CASES)/sharp_plan.rpt
	@echo "PASS check-clock-budget-fails: a slow tap wire, a garbled arrival, missing SRAM pins, a short plan and a 10 ps tap transition each fail the budget"

check-physical-shares-fails:
	mkdir -p $(CASES)
	DATABASE=$${COLUMN_DATABASE:-build/flow/lu_column/6_final.odb} SWAPPED=$(CASES)/slvt.odb \
	  openroad -no_splash -no_init -exit -threads 1 tests/cases/slvt_swap.tcl
	COLUMN_DATABASE=$(CASES)/slvt.odb WORK=$(CASES)/physical_shares \
	  REPORT=build/checks/physical_shares_fails.rpt tests/physical/shares.sh; test $$? -ne 0
	grep -q "^FAIL lu_column SLVT" build/checks/physical_shares_fails.rpt
	@echo "PASS check-physical-shares-fails: a partition swapped to SLVT fails the SLVT share"

# SCAN SHIFT
# LEVEL picks one level (both by default). SCAN_STAGE=6_detail_place or another
# stage writes the netlists from that database, before the final stage exists.
.PHONY: check-scan check-scan-fails

check-scan:
	tests/scan/run.sh $(if $(SCAN_STAGE),--stage $(SCAN_STAGE)) $(or $(LEVEL),lu_column dabola_lu)

check-scan-fails:
	tests/scan/run.sh $(if $(SCAN_STAGE),--stage $(SCAN_STAGE)) --break scan1 lu_column

# HAND-OFF
# The manifest is written only when every file of the hand-off is there and
# holds something, and when the run is named. The failing cases are a copy of
# the flow folder, made of links, with the partition's FF Liberty view emptied,
# and the real folder without a run label. Neither may leave a hand-off folder.
HANDOFF_CASE := $(CASES)/handoff
.PHONY: handoff-fails

handoff-fails:
	rm -rf $(HANDOFF_CASE)
	mkdir -p $(HANDOFF_CASE)
	cp -rs $(FLOW_BUILD) $(HANDOFF_CASE)/flow
	rm $(HANDOFF_CASE)/flow/lu_column/lu_column_fast.lib
	touch $(HANDOFF_CASE)/flow/lu_column/lu_column_fast.lib
	! python3 flow/handoff.py --flow $(HANDOFF_CASE)/flow --out $(HANDOFF_CASE)/out --run case > $(HANDOFF_CASE)/empty_view.log
	grep -q "^FAIL handoff: 1 of [0-9]* files missing or empty: lu_column_fast.lib (.* is empty)$$" $(HANDOFF_CASE)/empty_view.log
	test ! -e $(HANDOFF_CASE)/out
	! python3 flow/handoff.py --flow $(FLOW_BUILD) --out $(HANDOFF_CASE)/out --run "" > $(HANDOFF_CASE)/no_run.log
	grep -q "^FAIL handoff: HANDOFF_RUN is empty" $(HANDOFF_CASE)/no_run.log
	test ! -e $(HANDOFF_CASE)/out
	@echo "PASS handoff-fails: an empty Liberty view and a missing run label each stop the hand-off"

# HAND-OFF VIEWS
# They read build/handoff, which make handoff writes. The abstracts are held to
# their GDS and DEF by an own check, since the sign-off command's lef check has
# no ASAP7 deck for drawn layouts. The Liberty views are held to the routed
# netlists and SPEF of their corners, and the flat netlist to the flat timing
# of the top's and the partition's netlists.
lef_check = $(PYTHON_EXE) tests/views/lef_check.py --layer-map $(ASAP7_DIR)/KLayout/asap7.lyt
lef_case = --case lu_column $(1) $(2) $(FLOW_BUILD)/lu_column/6_final.def
.PHONY: check-views check-views-lef check-views-liberty check-views-flat
.PHONY: check-views-fails check-views-lef-fails check-views-liberty-fails check-views-flat-fails

check-views: check-views-lef check-views-liberty check-views-flat

check-views-lef:
	mkdir -p build/checks
	$(lef_check) --report build/checks/lef_views.rpt \
	  $(call lef_case,$(HANDOFF)/lu_column.lef,$(HANDOFF)/lu_column.gds) \
	  --case dabola_lu $(HANDOFF)/dabola_lu.lef $(HANDOFF)/dabola_lu.gds $(TOP_DIR)/6_final.def

check-views-liberty:
	tests/views/liberty.sh

check-views-flat:
	tests/views/flat_netlist.sh

check-views-fails: check-views-lef-fails check-views-liberty-fails check-views-flat-fails

# The partition's abstract without its GDS, with a misspelt keyword, with its
# clk pin moved by one track and with its M3 obstruction cut short.
VIEWS_CASE := $(CASES)/views

check-views-lef-fails:
	rm -rf $(VIEWS_CASE)/lef
	mkdir -p $(VIEWS_CASE)/lef
	! $(lef_check) --report $(VIEWS_CASE)/lef/missing.rpt $(call lef_case,$(HANDOFF)/lu_column.lef,$(VIEWS_CASE)/lef/none.gds)
	grep -q "^FAIL cannot compare the abstracts: missing .*none.gds$$" $(VIEWS_CASE)/lef/missing.rpt
	sed '0,/DIRECTION INPUT/s//DIRECTON INPUT/' $(HANDOFF)/lu_column.lef > $(VIEWS_CASE)/lef/garbled.lef
	! $(lef_check) --report $(VIEWS_CASE)/lef/garbled.rpt $(call lef_case,$(VIEWS_CASE)/lef/garbled.lef,$(HANDOFF)/lu_column.gds)
	grep -q "^FAIL cannot compare the abstracts: .*garbled.lef line [0-9]*: cannot read 'DIRECTON INPUT ;'" $(VIEWS_CASE)/lef/garbled.rpt
	sed '/^  PIN clk$$/,/^  END clk$$/s/RECT  89.472 0 89.496 0.096/RECT  89.52 0 89.544 0.096/' $(HANDOFF)/lu_column.lef > $(VIEWS_CASE)/lef/moved_pin.lef
	! $(lef_check) --report $(VIEWS_CASE)/lef/moved_pin.rpt $(call lef_case,$(VIEWS_CASE)/lef/moved_pin.lef,$(HANDOFF)/lu_column.gds)
	grep -q "^FAIL lu_column pin shapes: .*shapes unlike the DEF's: clk (1)" $(VIEWS_CASE)/lef/moved_pin.rpt
	awk '/^  OBS/ { obs = 1 } obs && /LAYER M3 ;/ { print; getline; print "     RECT  0 0 150 97.484 ;"; next } { print }' \
	  $(HANDOFF)/lu_column.lef > $(VIEWS_CASE)/lef/short_obstruction.lef
	! $(lef_check) --report $(VIEWS_CASE)/lef/short_obstruction.rpt $(call lef_case,$(VIEWS_CASE)/lef/short_obstruction.lef,$(HANDOFF)/lu_column.gds)
	grep -q "^FAIL lu_column coverage: M3: [0-9]* shapes uncovered" $(VIEWS_CASE)/lef/short_obstruction.rpt
	@echo "PASS check-views-lef-fails: a missing GDS, a misspelt keyword, a moved pin and a short obstruction each fail"

# A hand-off of links with the partition's FF SPEF left out, and then with the
# SS view in place of the FF one. The comparison is then run on that case's
# figures with one line of the SS view garbled.
LIBERTY_CASE := $(VIEWS_CASE)/liberty

check-views-liberty-fails:
	rm -rf $(LIBERTY_CASE)
	mkdir -p $(LIBERTY_CASE)/handoff
	ln -s $(HANDOFF)/* $(LIBERTY_CASE)/handoff/
	rm $(LIBERTY_CASE)/handoff/lu_column_fast.spef
	! HANDOFF=$(LIBERTY_CASE)/handoff WORK=$(LIBERTY_CASE)/work REPORT=$(LIBERTY_CASE)/missing.rpt \
	  tests/views/liberty.sh > $(LIBERTY_CASE)/missing.log
	grep -q "^FAIL liberty_views: missing .*lu_column_fast.spef$$" $(LIBERTY_CASE)/missing.log
	ln -s $(HANDOFF)/lu_column_fast.spef $(LIBERTY_CASE)/handoff/
	ln -sf $(HANDOFF)/lu_column_slow.lib $(LIBERTY_CASE)/handoff/lu_column_fast.lib
	! HANDOFF=$(LIBERTY_CASE)/handoff WORK=$(LIBERTY_CASE)/work REPORT=$(LIBERTY_CASE)/wrong_corner.rpt \
	  tests/views/liberty.sh > $(LIBERTY_CASE)/wrong_corner.log
	grep -q "^lu_column  FF .* FAIL" $(LIBERTY_CASE)/wrong_corner.rpt
	sed '0,/timing_type : setup_rising;/s//timing_type setup_rising;/' $(HANDOFF)/lu_column_slow.lib > $(LIBERTY_CASE)/garbled.lib
	! python3 tests/views/liberty_check.py --report $(LIBERTY_CASE)/garbled.rpt --case lu_column slow $(LIBERTY_CASE)/garbled.lib \
	  $(LIBERTY_CASE)/work/lu_column_slow/figures.txt $(HANDOFF)/lu_column_slow.spef -
	grep -q "^FAIL cannot compare the views: .*garbled.lib line [0-9]*: cannot read 'timing_type setup_rising;'" $(LIBERTY_CASE)/garbled.rpt
	@echo "PASS check-views-liberty-fails: a missing SPEF, the SS view given as FF and a garbled view each fail"

# A missing flat netlist, a flat netlist whose LVT scan flops are all RVT, timed
# in func mode at SS only, and the comparison on that case's report with one
# table line garbled.
FLAT_CASE := $(VIEWS_CASE)/flat

check-views-flat-fails:
	rm -rf $(FLAT_CASE)
	mkdir -p $(FLAT_CASE)
	! HANDOFF_NETLIST=$(FLAT_CASE)/none.v WORK=$(FLAT_CASE)/work REPORT=$(FLAT_CASE)/missing.rpt \
	  tests/views/flat_netlist.sh > $(FLAT_CASE)/missing.log
	grep -q "^FAIL flat_netlist_views: missing .*none.v$$" $(FLAT_CASE)/missing.log
	sed 's/^ SDFHx1_ASAP7_75t_L / SDFHx1_ASAP7_75t_R /' $(HANDOFF)/dabola_lu_flat.v > $(FLAT_CASE)/rvt_flops.v
	! HANDOFF_NETLIST=$(FLAT_CASE)/rvt_flops.v MODES=func CORNERS=slow WORK=$(FLAT_CASE)/work REPORT=$(FLAT_CASE)/rvt_flops.rpt \
	  tests/views/flat_netlist.sh > $(FLAT_CASE)/rvt_flops.log
	grep -q "^func   slow   setup .* DIFFERS$$" $(FLAT_CASE)/rvt_flops.rpt
	sed '/^func   slow  setup/s/ -> / to /' $(FLAT_CASE)/work/two.rpt > $(FLAT_CASE)/garbled.rpt
	! python3 tests/views/flat_compare.py --reference $(FLAT_CASE)/garbled.rpt --flat $(FLAT_CASE)/work/one.rpt \
	  --report $(FLAT_CASE)/garbled_compare.rpt
	grep -q "^FAIL cannot compare the runs: .*garbled.rpt line [0-9]*: cannot read 'func   slow  setup" $(FLAT_CASE)/garbled_compare.rpt
	@echo "PASS check-views-flat-fails: a missing netlist, RVT flops in the flat netlist and a garbled report each fail"

# PARTITION MEAN
# flow/dabola_lu/partition_mean.py on a written report with known figures
# (tests/cases/partition_mean/make_case.py), then on that report missing, with
# its ring_clk section at SS left out and with one tap garbled: each must fail.
PARTITION_MEAN_CASE := tests/cases/partition_mean/clock_budget.rpt
PARTITION_MEAN_CASES := build/checks/partition_mean_cases
partition_mean_on = python3 flow/dabola_lu/partition_mean.py $(1) > $(PARTITION_MEAN_CASES)/$(2).log 2>&1
.PHONY: check-partition-mean
check-partition-mean:
	rm -rf $(PARTITION_MEAN_CASES) && mkdir -p $(PARTITION_MEAN_CASES)
	$(call partition_mean_on,$(PARTITION_MEAN_CASE),case)
	test "$$(tail -n 1 $(PARTITION_MEAN_CASES)/case.log)" = "partition_mean clk 215.0 ring_clk 80.0"
	! $(call partition_mean_on,$(PARTITION_MEAN_CASES)/none.rpt,missing)
	grep -q "^FAIL partition_mean: cannot read" $(PARTITION_MEAN_CASES)/missing.log
	sed '/^ring_clk at SS$$/,/^$$/d' $(PARTITION_MEAN_CASE) > $(PARTITION_MEAN_CASES)/no_section.rpt
	! $(call partition_mean_on,$(PARTITION_MEAN_CASES)/no_section.rpt,no_section)
	grep -q "^FAIL partition_mean: .*: no section 'ring_clk at SS'$$" $(PARTITION_MEAN_CASES)/no_section.log
	sed "$$(grep -n -m 1 '^u_column3 ' $(PARTITION_MEAN_CASE) | cut -d: -f1)s/^u_column3 *[0-9.]*/u_column3 late/" \
	  $(PARTITION_MEAN_CASE) > $(PARTITION_MEAN_CASES)/garbled.rpt
	! $(call partition_mean_on,$(PARTITION_MEAN_CASES)/garbled.rpt,garbled)
	grep -q "^FAIL partition_mean: .*: cannot parse 'u_column3 late" $(PARTITION_MEAN_CASES)/garbled.log
	@echo "PASS check-partition-mean: the written case gives its figures; a missing report, a missing section and a garbled tap each fail"

# THROUGHPUT ON THE REFERENCE CLASS AND SUBSTATION NETWORKS
# The top bench plays the class's networks and ten substation networks in one
# stream and holds the worst solve and refactorization to their targets. It
# takes about eleven minutes, most of them in the Verilator build, so CI runs
# only the report's check on a written case and on broken inputs.
THROUGHPUT_CASE := tests/cases/throughput
THROUGHPUT_CASES := build/checks/throughput_report
throughput_report_on = python3 tests/throughput/report.py $(1) $(2) > $(THROUGHPUT_CASES)/$(3).log 2>&1
.PHONY: check-throughput check-throughput-report

check-throughput:
	tests/throughput/run.sh

check-throughput-report:
	rm -rf $(THROUGHPUT_CASES) && mkdir -p $(THROUGHPUT_CASES)/garbled
	$(call throughput_report_on,$(THROUGHPUT_CASE)/network_class.log,$(THROUGHPUT_CASE),case)
	grep -q "^1036 .*  2015      6497   1723  -$$" $(THROUGHPUT_CASES)/case.log
	grep -q "^B14-numbered .*  2273      7079   1657  -$$" $(THROUGHPUT_CASES)/case.log
	grep -q "^B7-wide-shuffled4 .*  2257      6701   1699  -$$" $(THROUGHPUT_CASES)/case.log
	grep -q "^worst solve 1769 cycles (target 1800), worst refactorization 7079 cycles (target 7200)$$" $(THROUGHPUT_CASES)/case.log
	! $(call throughput_report_on,$(THROUGHPUT_CASES)/none.log,$(THROUGHPUT_CASE),missing)
	grep -q "^FAIL throughput report: cannot read" $(THROUGHPUT_CASES)/missing.log
	grep -v "solve of step 4:" $(THROUGHPUT_CASE)/network_class.log > $(THROUGHPUT_CASES)/garbled/short_stream.log
	! $(call throughput_report_on,$(THROUGHPUT_CASES)/garbled/short_stream.log,$(THROUGHPUT_CASE),short)
	grep -q "^FAIL throughput report: 103 solves measured for 104$$" $(THROUGHPUT_CASES)/short.log
	awk '!(/refactorization from input word/ && !lost++)' $(THROUGHPUT_CASE)/network_class.log > $(THROUGHPUT_CASES)/garbled/lost_refactor.log
	! $(call throughput_report_on,$(THROUGHPUT_CASES)/garbled/lost_refactor.log,$(THROUGHPUT_CASE),lost)
	grep -q "^FAIL throughput report: 36 refactorizations measured for 37$$" $(THROUGHPUT_CASES)/lost.log
	sed 's/^1036 /10x6 /' $(THROUGHPUT_CASE)/network_class_seeds.txt > $(THROUGHPUT_CASES)/garbled/network_class_seeds.txt
	! $(call throughput_report_on,$(THROUGHPUT_CASE)/network_class.log,$(THROUGHPUT_CASES)/garbled,garbled)
	grep -q "^FAIL throughput report: cannot parse network line '10x6 " $(THROUGHPUT_CASES)/garbled.log
	@echo "PASS check-throughput-report: the written case gives its table; a missing log, a lost solve, a lost refactorization and a garbled network line each fail"
