# =============================================================================
# flow.mk : synthesis, floorplan and placement of both levels
# =============================================================================

THREADS   ?= 8
BUILD     ?= build

# Every layout stage and timing view runs at this thread count, whatever
# THREADS is given on the command line, so that one commit always builds
# the same databases. THREADS sets only the jobs of the checks and
# sign-off runs.
override LAYOUT_THREADS := 8

# The C library picks its exp, log, pow and trigonometric code by the
# processor's FMA and AVX2 support, and the two paths differ in the last
# bit. Every stage takes the path without them, which any x86-64 machine
# has, so that a build does not depend on the machine's processor.
LAYOUT_ENV := FLOW_THREADS=$(LAYOUT_THREADS) OMP_NUM_THREADS=$(LAYOUT_THREADS) \
              GLIBC_TUNABLES=glibc.cpu.hwcaps=-AVX2,-FMA,-FMA4 TMPDIR=/tmp

FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME

PART_DIR := $(BUILD)/bf_partition
TOP_DIR  := $(BUILD)/bf_top

YOSYS    := yosys
OPENROAD := openroad -no_init -threads $(LAYOUT_THREADS) -exit

# =============================================================================
# Inputs of each stage
# =============================================================================

FLOW_COMMON := flow/flow.mk flow/platform.tcl
OR_COMMON   := $(FLOW_COMMON) flow/config.tcl

PART_RTL := $(shell grep -v '^\#' flow/bf_partition.f)
TOP_RTL  := $(shell grep -v '^\#' flow/bf_top.f)
PART_SDC := $(wildcard constraints/bf_partition*.sdc)
TOP_SDC  := $(wildcard constraints/bf_top*.sdc) scripts/clock_pin_arrival.tcl

PART_SYNTH_V := $(PART_DIR)/1_synth.v
PART_FP_DB   := $(PART_DIR)/2_floorplan.odb
PART_GP_DB   := $(PART_DIR)/3_1_place_gp.odb
PART_PLACED  := $(PART_DIR)/3_place.odb
PART_VIEWS   := $(PART_DIR)/views/bf_partition.lef \
                $(PART_DIR)/views/bf_partition_ss.lib \
                $(PART_DIR)/views/bf_partition_ff.lib \
                $(PART_DIR)/views/bf_partition_tt.lib

TOP_SYNTH_V := $(TOP_DIR)/1_synth.v
TOP_FP_DB   := $(TOP_DIR)/2_floorplan.odb
TOP_GP_DB   := $(TOP_DIR)/3_1_place_gp.odb
TOP_PLACED  := $(TOP_DIR)/3_place.odb

# =============================================================================
# Content stamps
# =============================================================================

# A checkout gives every file a new date, so a stage depends on a stamp of
# its committed inputs' checksums instead. The stamp is rewritten only when
# a checksum changes, which lets a build folder kept from an earlier
# checkout resume from the stage whose inputs changed.
STAMPS := $(BUILD)/stamps

.PHONY: FORCE
FORCE:

# $(call inputs,NAME,FILES): the stamp of FILES, as a prerequisite
define stamp_rule
$(STAMPS)/$(1).sum: FORCE
	@mkdir -p $$(@D)
	@sha256sum $(sort $(2)) > $$@.new
	@if cmp -s $$@.new $$@; then rm -f $$@.new; else mv -f $$@.new $$@; fi
endef
inputs = $(eval $(call stamp_rule,$(1),$(2)))$(STAMPS)/$(1).sum

# $(call stage,LEVEL,TOOL COMMAND,LOG): run one stage with its log and run time
define stage
	@mkdir -p $(BUILD)/$(1)/logs
	@echo "flow: $(1) $(3)"
	@LEVEL=$(1) BUILD_DIR=$(BUILD)/$(1) $(LAYOUT_ENV) \
	  /usr/bin/time -f "$(3): %e s elapsed, %M kB" -a -o $(BUILD)/$(1)/logs/runtime.txt \
	  $(2) > $(BUILD)/$(1)/logs/$(3).log 2>&1 \
	  || { tail -n 30 $(BUILD)/$(1)/logs/$(3).log; echo "flow: $(1) $(3) failed"; exit 1; }
endef

# =============================================================================
# Partition
# =============================================================================

.PHONY: synth-partition floorplan-partition place-partition abstract-partition

synth-partition: $(PART_SYNTH_V)
floorplan-partition: $(PART_FP_DB)
place-partition: $(PART_PLACED)
abstract-partition: $(PART_VIEWS)

$(PART_SYNTH_V): $(call inputs,bf_partition.1_synth,flow/synth.tcl flow/bf_partition.f $(PART_RTL) $(FLOW_COMMON))
	$(call stage,bf_partition,env RTL_LIST=flow/bf_partition.f $(YOSYS) -c flow/synth.tcl,1_synth)

$(PART_DIR)/2_1_floorplan.odb: $(PART_SYNTH_V) $(call inputs,bf_partition.2_1_floorplan,flow/floorplan_partition.tcl \
                                flow/pins_partition.tcl flow/scan_swap.tcl $(PART_SDC) $(OR_COMMON))
	$(call stage,bf_partition,$(OPENROAD) flow/floorplan_partition.tcl,2_1_floorplan)

$(PART_FP_DB): $(PART_DIR)/2_1_floorplan.odb $(call inputs,bf_partition.2_2_pdn,flow/pdn_partition.tcl $(PART_SDC) $(OR_COMMON))
	$(call stage,bf_partition,$(OPENROAD) flow/pdn_partition.tcl,2_2_pdn)

$(PART_GP_DB): $(PART_FP_DB) $(call inputs,bf_partition.3_1_place_gp,flow/global_place.tcl flow/pins_partition.tcl \
                 flow/scan_stitch.tcl flow/report.tcl $(PART_SDC) $(OR_COMMON))
	$(call stage,bf_partition,$(OPENROAD) flow/global_place.tcl,3_1_place_gp)

$(PART_DIR)/3_2_place_repair.odb: $(PART_GP_DB) $(call inputs,bf_partition.3_2_place_repair,flow/repair.tcl $(PART_SDC) $(OR_COMMON))
	$(call stage,bf_partition,$(OPENROAD) flow/repair.tcl,3_2_place_repair)

$(PART_PLACED): $(PART_DIR)/3_2_place_repair.odb $(call inputs,bf_partition.3_3_place_detail,flow/detail_place.tcl \
                 flow/report.tcl $(PART_SDC) $(OR_COMMON))
	$(call stage,bf_partition,$(OPENROAD) flow/detail_place.tcl,3_3_place_detail)

# The views come from the routed partition. The landing checks, which stop
# at placement, write them from the placed one (PART_VIEW_DB=3_place).
PART_VIEW_DB ?= 6_final

$(PART_DIR)/views/bf_partition.lef: $(PART_DIR)/$(PART_VIEW_DB).odb \
                                     $(call inputs,bf_partition.4_abstract_lef,flow/abstract.tcl $(PART_SDC) $(OR_COMMON))
	@mkdir -p $(PART_DIR)/views
	$(call stage,bf_partition,env VIEW=lef VIEW_DB=$(PART_VIEW_DB) $(OPENROAD) flow/abstract.tcl,4_abstract_lef)

$(PART_DIR)/views/bf_partition_%.lib: $(PART_DIR)/$(PART_VIEW_DB).odb \
                                       $(call inputs,bf_partition.4_abstract_lib,flow/abstract.tcl $(PART_SDC) $(OR_COMMON))
	@mkdir -p $(PART_DIR)/views
	$(call stage,bf_partition,env VIEW=$* VIEW_DB=$(PART_VIEW_DB) $(OPENROAD) flow/abstract.tcl,4_abstract_$*)

# =============================================================================
# Top
# =============================================================================

.PHONY: synth-top floorplan-top place-top

synth-top: $(TOP_SYNTH_V)
floorplan-top: $(TOP_FP_DB)
place-top: $(TOP_PLACED)

$(TOP_SYNTH_V): $(PART_DIR)/views/bf_partition_ss.lib \
                 $(call inputs,bf_top.1_synth,flow/synth.tcl flow/bf_top.f $(TOP_RTL) $(FLOW_COMMON))
	$(call stage,bf_top,env RTL_LIST=flow/bf_top.f $(YOSYS) -c flow/synth.tcl,1_synth)

$(TOP_DIR)/2_1_floorplan.odb: $(TOP_SYNTH_V) $(PART_VIEWS) $(call inputs,bf_top.2_1_floorplan,flow/floorplan_top.tcl \
                               flow/pins_top.tcl flow/scan_swap.tcl $(TOP_SDC) $(OR_COMMON))
	$(call stage,bf_top,$(OPENROAD) flow/floorplan_top.tcl,2_1_floorplan)

$(TOP_FP_DB): $(TOP_DIR)/2_1_floorplan.odb $(call inputs,bf_top.2_2_pdn,flow/pdn_top.tcl $(TOP_SDC) $(OR_COMMON))
	$(call stage,bf_top,$(OPENROAD) flow/pdn_top.tcl,2_2_pdn)

$(TOP_GP_DB): $(TOP_FP_DB) $(call inputs,bf_top.3_1_place_gp,flow/global_place.tcl flow/pins_top.tcl \
                flow/scan_stitch.tcl flow/report.tcl $(TOP_SDC) $(OR_COMMON))
	$(call stage,bf_top,$(OPENROAD) flow/global_place.tcl,3_1_place_gp)

$(TOP_DIR)/3_2_place_repair.odb: $(TOP_GP_DB) $(call inputs,bf_top.3_2_place_repair,flow/repair.tcl $(TOP_SDC) $(OR_COMMON))
	$(call stage,bf_top,$(OPENROAD) flow/repair.tcl,3_2_place_repair)

$(TOP_PLACED): $(TOP_DIR)/3_2_place_repair.odb $(call inputs,bf_top.3_3_place_detail,flow/detail_place.tcl \
                flow/report.tcl $(TOP_SDC) $(OR_COMMON))
	$(call stage,bf_top,$(OPENROAD) flow/detail_place.tcl,3_3_place_detail)

# =============================================================================
# Clock trees, routing and hand-off files of each level
# =============================================================================

KLAYOUT_TECH := $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt
ASAP7_LEFS   := $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef \
                $(foreach vt,L R SL,$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
ASAP7_GDS    := $(foreach vt,L R SL,$(FLOW_HOME)/platforms/asap7/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
PYTHON_EXE   ?= python3

# $(call back_end,LEVEL,EXTRA LEFS,EXTRA GDS,SDC FILES,TREE INPUTS): stages after placement
define back_end
$(BUILD)/$(1)/4_1_cts.odb: $(BUILD)/$(1)/3_place.odb $(5) $$(call inputs,$(1).4_1_cts,flow/cts.tcl flow/clock_top.tcl \
                            flow/scan_stitch.tcl $(4) $(OR_COMMON))
	$$(call stage,$(1),$(OPENROAD) flow/cts.tcl,4_1_cts)

$(BUILD)/$(1)/4_cts.odb: $(BUILD)/$(1)/4_1_cts.odb $$(call inputs,$(1).4_2_cts_repair,flow/cts_repair.tcl flow/report.tcl $(4) $(OR_COMMON))
	$$(call stage,$(1),$(OPENROAD) flow/cts_repair.tcl,4_2_cts_repair)

$(BUILD)/$(1)/5_1_grt.odb: $(BUILD)/$(1)/4_cts.odb $$(call inputs,$(1).5_1_grt,flow/global_route.tcl flow/report.tcl $(4) $(OR_COMMON))
	$$(call stage,$(1),$(OPENROAD) flow/global_route.tcl,5_1_grt)

$(BUILD)/$(1)/5_2_route.odb: $(BUILD)/$(1)/5_1_grt.odb $$(call inputs,$(1).5_2_route,flow/detail_route.tcl $(OR_COMMON))
	$$(call stage,$(1),$(OPENROAD) flow/detail_route.tcl,5_2_route)

# Port buffers, then two ECO rounds on the routed database: the first
# trims clock pins and repairs, the second repairs what routing the first
# one's cells left.
$(BUILD)/$(1)/5_4_eco.odb: $(BUILD)/$(1)/5_2_route.odb $$(call inputs,$(1).5_3_eco,flow/port_buffers.tcl flow/eco.tcl \
                            flow/eco_apply.tcl flow/report.tcl $(4) $(OR_COMMON))
	$$(call stage,$(1),$(OPENROAD) flow/port_buffers.tcl,5_3_ports)
	$$(call stage,$(1),$(OPENROAD) flow/eco.tcl,5_3_eco)
	$$(call stage,$(1),$(OPENROAD) flow/eco_apply.tcl,5_3_eco_apply)
	$$(call stage,$(1),env ECO_IN=5_3_eco ECO_STAGE=5_4_eco ECO_PREFIX=eco2 ECO_TRIMS=0 $(OPENROAD) flow/eco.tcl,5_4_eco)
	$$(call stage,$(1),env ECO_IN=5_3_eco ECO_STAGE=5_4_eco ECO_PREFIX=eco2 $(OPENROAD) flow/eco_apply.tcl,5_4_eco_apply)

$(BUILD)/$(1)/6_final.odb: $(BUILD)/$(1)/5_4_eco.odb $$(call inputs,$(1).6_final,flow/final.tcl flow/report.tcl $(4) $(OR_COMMON))
	$$(call stage,$(1),$(OPENROAD) flow/final.tcl,6_final)

# The technology file lists its LEFs relative to the DEF's folder, or the
# stream loses its vias.
$(BUILD)/$(1)/6_final.gds: $(BUILD)/$(1)/6_final.odb $(3) $$(call inputs,$(1).6_gds,flow/flow.mk)
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(KLAYOUT_TECH) \
	  --output $(BUILD)/$(1)/klayout.lyt --lef-files $(ASAP7_LEFS) $(2) --reference-dir $(BUILD)/$(1)
	$$(call stage,$(1),env GDS_ALLOW_EMPTY='fakeram.*' klayout -zz -rd design_name=$(1) \
	  -rd in_def=$(BUILD)/$(1)/6_final.def -rd in_files='$(ASAP7_GDS) $(3)' -rd seal_file= \
	  -rd out_file=$(BUILD)/$(1)/6_final.gds -rd tech_file=$(BUILD)/$(1)/klayout.lyt -rd layer_map= \
	  -r $(FLOW_HOME)/util/def2stream.py,6_gds)
endef

$(eval $(call back_end,bf_partition,,,$(PART_SDC)))
$(eval $(call back_end,bf_top,$(FLOW_HOME)/platforms/asap7/lef/fakeram_256x64.lef $(PART_DIR)/views/bf_partition.lef,$(PART_DIR)/6_final.gds,$(TOP_SDC),$(PART_DIR)/6_final.odb))

.PHONY: route-partition route-top gds-partition gds-top
route-partition: $(PART_DIR)/6_final.odb
route-top: $(TOP_DIR)/6_final.odb
gds-partition: $(PART_DIR)/6_final.gds
gds-top: $(TOP_DIR)/6_final.gds

# =============================================================================
# Landing checks
# =============================================================================

.PHONY: ci-flow check-floorplan check-floorplan-fault

# The partition through global placement, then the failure checks on it
# with the flow's constraints and with each sign-off mode's.
ci-flow: $(PART_GP_DB) flow/ci_checks.tcl
	@rm -f $(PART_DIR)/ci_checks.rpt
	$(call stage,bf_partition,env SDC=constraints/bf_partition.sdc $(OPENROAD) flow/ci_checks.tcl,ci_flow)
	$(call stage,bf_partition,env SDC=constraints/bf_partition_func.sdc $(OPENROAD) flow/ci_checks.tcl,ci_func)
	$(call stage,bf_partition,env SDC=constraints/bf_partition_shift.sdc $(OPENROAD) flow/ci_checks.tcl,ci_shift)
	@cat $(PART_DIR)/ci_checks.rpt

check-floorplan: $(PART_FP_DB) $(PART_GP_DB) scripts/check_floorplan.tcl
	$(call stage,bf_partition,env FLOORPLAN_DB=2_floorplan.odb PLACED_DB=3_1_place_gp.odb \
	  $(OPENROAD) scripts/check_floorplan.tcl,check_floorplan)
	@cat $(PART_DIR)/check_floorplan.rpt
	@if [ -f $(TOP_PLACED) ]; then \
	  LEVEL=bf_top BUILD_DIR=$(TOP_DIR) FLOW_THREADS=$(THREADS) FLOORPLAN_DB=2_floorplan.odb \
	    PLACED_DB=3_place.odb $(OPENROAD) scripts/check_floorplan.tcl > $(TOP_DIR)/logs/check_floorplan.log 2>&1 \
	    || { tail -n 30 $(TOP_DIR)/logs/check_floorplan.log; exit 1; }; \
	  cat $(TOP_DIR)/check_floorplan.rpt; \
	else \
	  echo "check-floorplan: bf_top is not placed, so only bf_partition was checked"; \
	fi

# The check must fail on a copy of the partition with one pin on the wrong
# side. This target passes only when it does.
check-floorplan-fault: $(PART_GP_DB) scripts/check_floorplan.tcl scripts/damage_floorplan.tcl
	@mkdir -p $(BUILD)/flow_scratch/logs
	LEVEL=bf_partition BUILD_DIR=$(PART_DIR) FLOW_THREADS=$(THREADS) \
	  $(OPENROAD) scripts/damage_floorplan.tcl > $(BUILD)/flow_scratch/logs/damage.log 2>&1
	@if LEVEL=bf_partition BUILD_DIR=$(BUILD)/flow_scratch FLOW_THREADS=$(THREADS) \
	     FLOORPLAN_DB=damaged.odb PLACED_DB=damaged.odb \
	     $(OPENROAD) scripts/check_floorplan.tcl > $(BUILD)/flow_scratch/logs/check_damaged.log 2>&1; then \
	  echo "check-floorplan-fault: the check passed a damaged database"; exit 1; \
	elif grep -q "^FAIL north_pins" $(BUILD)/flow_scratch/check_floorplan.rpt; then \
	  grep FAIL $(BUILD)/flow_scratch/check_floorplan.rpt; \
	  echo "check-floorplan-fault: the check failed on the moved pin, as it must"; \
	else \
	  tail -n 20 $(BUILD)/flow_scratch/logs/check_damaged.log; \
	  echo "check-floorplan-fault: the check failed without naming the moved pin"; exit 1; \
	fi
