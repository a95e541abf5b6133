FLOW_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
FLOW_BUILD ?= $(FLOW_ROOT)/build/flow
FLOW_THREADS ?= 4

# DESIGN SOURCES
lu_column_JSON ?= designs/lu_column.json
dabola_lu_JSON ?= design.json
flow_json_files = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(FLOW_ROOT)/$(1) 2>/dev/null)

# ORFS runs synthesis and gives its environment (libraries, corners, layers)
# to every own stage through its run target.
ORFS_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_*
orfs = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(FLOW_ROOT)/flow/$(1)/config.mk \
  PROJECT_ROOT=$(FLOW_ROOT) \
  FLOW_BUILD=$(FLOW_BUILD) \
  DESIGN_FILES="$(call flow_json_files,$($(1)_JSON))" \
  WORK_HOME=$(FLOW_BUILD)/$(1) \
  RESULTS_DIR=$(FLOW_BUILD)/$(1) \
  LOG_DIR=$(FLOW_BUILD)/$(1)/logs \
  REPORTS_DIR=$(FLOW_BUILD)/$(1)/reports \
  OBJECTS_DIR=$(FLOW_BUILD)/$(1)/objects \
  NUM_CORES=$(FLOW_THREADS) \
  DONT_USE_CELLS='$(ORFS_DONT_USE)' \
  FLOW_LEVEL=$(1)
flow_time = env time -f '%e s, %M KB peak' -o $(FLOW_BUILD)/$(1)/logs/$(2).time
flow_stage = mkdir -p $(FLOW_BUILD)/$(1)/logs && $(call flow_time,$(1),$(3)) \
  $(call orfs,$(1)) run RUN_SCRIPT=$(FLOW_ROOT)/flow/$(2) RUN_LOG_NAME_STEM=$(3)

# INPUT HASHES
# A stage reruns when the content of its inputs changes. Each stage keeps the
# hashes of its inputs in a .hash file that is rewritten only when they differ,
# since file dates mean nothing in a fresh checkout.
.PHONY: flow-force
flow-force:

define flow_hash
$(FLOW_BUILD)/$(1)/$(2).hash: flow-force | $(3)
	@mkdir -p $$(dir $$@)
	@cd $(FLOW_ROOT) && sha256sum $$(sort $(4)) $(3) > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

# STAGES
define flow_level
$(1)_DIR := $(FLOW_BUILD)/$(1)
$(1)_SDC := constraints/$(1)_func.sdc constraints/$(1)_shift.sdc
$(1)_SYNTH := flow/asap7.mk flow/$(1)/config.mk $$($(1)_SDC)
$(1)_COMMON := $$($(1)_SYNTH) flow/open.tcl

$$(eval $$(call flow_hash,$(1),synth,,$$($(1)_SYNTH) $$($(1)_JSON) $$(call flow_json_files,$$($(1)_JSON))))
$$($(1)_DIR)/1_2_yosys.v: $$($(1)_DIR)/synth.hash
	@test -n "$$(call flow_json_files,$$($(1)_JSON))" || { echo "no file list in $$($(1)_JSON)"; exit 1; }
	rm -f $$($(1)_DIR)/1_1_yosys_canonicalize.rtlil $$@
	mkdir -p $$($(1)_DIR)/logs
	$$(call flow_time,$(1),1_synth) $$(call orfs,$(1)) do-yosys-canonicalize do-yosys

$$(eval $$(call flow_hash,$(1),floorplan,$$($(1)_DIR)/1_2_yosys.v $(2),$$($(1)_COMMON) flow/$(1)/floorplan.tcl))
$$($(1)_DIR)/2_floorplan.odb: $$($(1)_DIR)/floorplan.hash
	$$(call flow_stage,$(1),$(1)/floorplan.tcl,2_floorplan)

$$(eval $$(call flow_hash,$(1),scan,$$($(1)_DIR)/2_floorplan.odb,$$($(1)_COMMON) flow/scan_swap.tcl))
$$($(1)_DIR)/3_scan.odb: $$($(1)_DIR)/scan.hash
	$$(call flow_stage,$(1),scan_swap.tcl,3_scan)

$$(eval $$(call flow_hash,$(1),pdn,$$($(1)_DIR)/3_scan.odb,$$($(1)_COMMON) flow/$(1)/pdn.tcl))
$$($(1)_DIR)/4_pdn.odb: $$($(1)_DIR)/pdn.hash
	$$(call flow_stage,$(1),$(1)/pdn.tcl,4_pdn)

$$(eval $$(call flow_hash,$(1),global_place,$$($(1)_DIR)/4_pdn.odb,$$($(1)_COMMON) flow/global_place.tcl))
$$($(1)_DIR)/5_global_place.odb: $$($(1)_DIR)/global_place.hash
	$$(call flow_stage,$(1),global_place.tcl,5_global_place)

$$(eval $$(call flow_hash,$(1),detail_place,$$($(1)_DIR)/5_global_place.odb,$$($(1)_COMMON) flow/detail_place.tcl flow/report_timing.tcl))
$$($(1)_DIR)/6_detail_place.odb: $$($(1)_DIR)/detail_place.hash
	$$(call flow_stage,$(1),detail_place.tcl,6_detail_place)

$$(eval $$(call flow_hash,$(1),image,$$($(1)_DIR)/6_detail_place.odb,flow/write_image.tcl flow/layout_image.py))
$$($(1)_DIR)/$(1)_placed.png: $$($(1)_DIR)/image.hash
	$$(call flow_stage,$(1),write_image.tcl,7_image)

.PHONY: synth-$(1) floorplan-$(1) scan-$(1) pdn-$(1) global_place-$(1) detail_place-$(1) place-$(1) image-$(1) check-$(1)
synth-$(1): $$($(1)_DIR)/1_2_yosys.v
floorplan-$(1): $$($(1)_DIR)/2_floorplan.odb
scan-$(1): $$($(1)_DIR)/3_scan.odb
pdn-$(1): $$($(1)_DIR)/4_pdn.odb
global_place-$(1): $$($(1)_DIR)/5_global_place.odb
detail_place-$(1): $$($(1)_DIR)/6_detail_place.odb
place-$(1): detail_place-$(1)
image-$(1): $$($(1)_DIR)/$(1)_placed.png

check-$(1): $$($(1)_DIR)/6_detail_place.odb
	cd $(FLOW_ROOT) && CHECK_DB=$$< CHECK_LEVEL=$(1) \
	  openroad -exit -no_splash -no_init -threads 1 tests/floorplan_check.tcl
endef

# PARTITION VIEWS
# The top takes the partition as a hardened block: an abstract LEF and one
# Liberty view for each corner, each written in a session of its own.
PARTITION_VIEWS := $(FLOW_BUILD)/lu_column/lu_column.lef \
  $(FLOW_BUILD)/lu_column/lu_column_slow.lib $(FLOW_BUILD)/lu_column/lu_column_fast.lib \
  $(FLOW_BUILD)/lu_column/lu_column_typical.lib

$(eval $(call flow_hash,lu_column,views,$(FLOW_BUILD)/lu_column/6_detail_place.odb,flow/write_views.tcl constraints/lu_column_func.sdc))
$(PARTITION_VIEWS) &: $(FLOW_BUILD)/lu_column/views.hash
	$(call flow_stage,lu_column,write_views.tcl,7_views) VIEW_CORNER=slow
	$(call flow_stage,lu_column,write_views.tcl,7_views_fast) VIEW_CORNER=fast
	$(call flow_stage,lu_column,write_views.tcl,7_views_typical) VIEW_CORNER=typical

.PHONY: views-lu_column
views-lu_column: $(PARTITION_VIEWS)

$(eval $(call flow_level,lu_column,))
$(eval $(call flow_level,dabola_lu,$(PARTITION_VIEWS)))
