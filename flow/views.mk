# =============================================================================
# views.mk : hand-off views of both levels for the radio SoC
# =============================================================================

BUILD      ?= build
CHECKS_DIR ?= $(BUILD)/checks

VIEW_CORNERS := ss tt ff
VIEW_MODES   := func shift

PART_VIEW_DIR := $(PART_DIR)/views
TOP_VIEW_DIR  := $(TOP_DIR)/views

# $(call level_views,LEVEL,FOLDER): every hand-off file of one level
level_views = $(2)/$(1).gds $(2)/$(1).lef $(2)/$(1).v \
              $(foreach corner,$(VIEW_CORNERS),$(2)/$(1)_$(corner).lib $(2)/$(1)_$(corner).spef) \
              $(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(2)/$(1)_$(mode)_$(corner).sdc))

PART_HANDOFF := $(call level_views,bf_partition,$(PART_VIEW_DIR))
TOP_HANDOFF  := $(call level_views,bf_top,$(TOP_VIEW_DIR)) \
                $(foreach corner,$(VIEW_CORNERS),$(TOP_VIEW_DIR)/bf_top_$(corner)_min.lib)

.PHONY: views views-partition views-top

views: views-partition views-top
views-partition: $(PART_HANDOFF)
views-top: $(TOP_HANDOFF)

# =============================================================================
# Files of the final stage
# =============================================================================

# The final stage writes the netlist and the SPEF beside its database.
# ASAP7 has one set of extraction rules, so the SPEF of every corner is
# that one extraction, under the corner's name.
define final_files
$(2)/$(1).gds: $(BUILD)/$(1)/6_final.gds
	@mkdir -p $(2)
	cp $$< $$@

$(2)/$(1).v: $(BUILD)/$(1)/6_final.odb
	@mkdir -p $(2)
	cp $(BUILD)/$(1)/6_final.v $$@

$(2)/$(1)_%.spef: $(BUILD)/$(1)/6_final.odb
	@mkdir -p $(2)
	cp $(BUILD)/$(1)/6_final.spef $$@
endef

$(eval $(call final_files,bf_partition,$(PART_VIEW_DIR)))
$(eval $(call final_files,bf_top,$(TOP_VIEW_DIR)))

# =============================================================================
# Abstracts and timing views
# =============================================================================

# The partition's LEF and Liberty come from its own rules in flow.mk.
$(TOP_VIEW_DIR)/bf_top.lef: $(TOP_DIR)/6_final.odb flow/abstract_top.tcl $(OR_COMMON)
	@mkdir -p $(TOP_VIEW_DIR)
	$(call stage,bf_top,$(OPENROAD) flow/abstract_top.tcl,7_view_lef)

# The top's setup and hold views of a corner come from one OpenSTA session
# that times both levels' final netlists and SPEF flat at that corner.
TOP_VIEW_INPUTS := PART_NETLIST=$(PART_DIR)/6_final.v TOP_NETLIST=$(TOP_DIR)/6_final.v \
                   PART_SPEF=$(PART_DIR)/6_final.spef TOP_SPEF=$(TOP_DIR)/6_final.spef

# That session runs at one thread, whatever THREADS or LAYOUT_THREADS say.
# At 8 threads the two builds of run r31 wrote different TT and FF views
# from equal netlists and SPEF: the same timing groups with the same
# values, but those of scan_en (and at TT dfe_rst_n0's) in another order.
# At one thread on r31's build A, three sessions each of TT and FF and two
# of SS wrote equal files, in 185 to 246 s a session against r31's 97 to
# 132 s at 8 threads.
override TOP_VIEW_THREADS := 1

define top_timing_views
$(TOP_VIEW_DIR)/bf_top_$(1).lib $(TOP_VIEW_DIR)/bf_top_$(1)_min.lib &: $(TOP_DIR)/6_final.odb $(PART_DIR)/6_final.odb \
    flow/timing_view_top.tcl scripts/timing_design.tcl $(TOP_SDC) constraints/bf_flat_crossings.sdc $(FLOW_COMMON)
	@mkdir -p $(TOP_VIEW_DIR)
	$$(call stage,bf_top,env VIEW=$(1) REPORT=$(TOP_DIR)/logs/7_view_$(1).rpt $(TOP_VIEW_INPUTS) \
	  sta -no_init -no_splash -threads $(TOP_VIEW_THREADS) -exit flow/timing_view_top.tcl,7_view_$(1))
endef

$(foreach corner,$(VIEW_CORNERS),$(eval $(call top_timing_views,$(corner))))

# =============================================================================
# Constraints of each mode and corner
# =============================================================================

# The stem is MODE_CORNER.
view_mode   = $(word 1,$(subst _, ,$(1)))
view_corner = $(word 2,$(subst _, ,$(1)))

$(PART_VIEW_DIR)/bf_partition_%.sdc: $(PART_DIR)/6_final.odb flow/write_constraints.tcl $(PART_SDC) $(OR_COMMON)
	@mkdir -p $(PART_VIEW_DIR)
	$(call stage,bf_partition,env MODE=$(call view_mode,$*) CORNER=$(call view_corner,$*) \
	  $(OPENROAD) flow/write_constraints.tcl,7_view_$*)

$(TOP_VIEW_DIR)/bf_top_%.sdc: $(TOP_DIR)/6_final.odb $(PART_VIEWS) flow/write_constraints.tcl $(TOP_SDC) $(OR_COMMON)
	@mkdir -p $(TOP_VIEW_DIR)
	$(call stage,bf_top,env MODE=$(call view_mode,$*) CORNER=$(call view_corner,$*) \
	  $(OPENROAD) flow/write_constraints.tcl,7_view_$*)

# =============================================================================
# Views read back
# =============================================================================

VIEW_CHECK_DIR  := $(CHECKS_DIR)/views
VIEW_FAULT_DIR  := $(CHECKS_DIR)/fault/views
VIEW_CHECK_OR   := openroad -no_init -threads 3 -exit
VIEW_CHECK_STA  := sta -no_init -no_splash -threads 3 -exit
VIEW_SDC_RUNS   := $(foreach level,bf_partition bf_top,$(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(level)_$(mode)_$(corner))))
VIEW_CHECK_RUNS := gds_bf_partition gds_bf_top lef_bf_partition lef_bf_top \
                   $(foreach run,$(VIEW_SDC_RUNS),sdc_$(run)) \
                   $(foreach corner,$(VIEW_CORNERS),arcs_$(corner).model arcs_$(corner))

.PHONY: views-check views-check-fault

# $(call view_gds_check,LEVEL,GDS,REPORT,LOG): the GDS against the level's LEF
view_gds_check = $(PYTHON_EXE) scripts/check_view_gds.py $(1) $(2) $(BUILD)/$(1)/views/$(1).lef $(3) > $(4) 2>&1

# $(call view_lef_check,LEVEL,LEF,REPORT,LOG): the LEF against the final database
view_lef_check = LEVEL=$(1) BUILD_DIR=$(BUILD)/$(1) FLOW_THREADS=3 LEF=$(2) REPORT=$(3) \
  $(VIEW_CHECK_OR) scripts/check_view_lef.tcl > $(4) 2>&1

# $(call view_sdc_check,LEVEL,MODE,CORNER,VIEW FOLDER,REPORT,LOG): a constraint
# view read onto the level's netlist and SPEF views
view_sdc_check = LEVEL=$(1) MODE=$(2) CORNER=$(3) VIEW_DIR=$(4) PART_VIEW_DIR=$(PART_VIEW_DIR) REPORT=$(5) \
  $(VIEW_CHECK_STA) scripts/check_view_sdc.tcl > $(6) 2>&1

# $(call view_arcs,CORNER,SETUP LIB,HOLD LIB,REPORT,LOG): a few arcs of the
# top's views, timed on two placed copies, against the flat timing of the
# corner from the netlist and SPEF views of both levels
view_arcs = rm -f $(basename $(4)).model; \
  LEVEL=bf_top BUILD_DIR=$(TOP_DIR) FLOW_THREADS=3 CORNER=$(1) MODEL_LIB=$(2) MODEL_MIN_LIB=$(3) \
    LEF=$(TOP_VIEW_DIR)/bf_top.lef ARCS=$(basename $(4)).model REPORT=$(basename $(4)).model.rpt \
    $(VIEW_CHECK_OR) scripts/view_arcs.tcl > $(basename $(5)).model.log 2>&1; \
  CORNER=$(1) SIDE=flat ARCS=$(basename $(4)).model REPORT=$(4) \
    PART_NETLIST=$(PART_VIEW_DIR)/bf_partition.v TOP_NETLIST=$(TOP_VIEW_DIR)/bf_top.v \
    PART_SPEF=$(PART_VIEW_DIR)/bf_partition_$(1).spef TOP_SPEF=$(TOP_VIEW_DIR)/bf_top_$(1).spef \
    $(VIEW_CHECK_STA) scripts/view_arcs.tcl > $(5) 2>&1

# Every session runs, one at a time, and any failure fails the target.
views-check: views scripts/check_view_gds.py scripts/check_view_lef.tcl scripts/check_view_sdc.tcl scripts/view_arcs.tcl \
             scripts/timing_design.tcl
	@mkdir -p $(VIEW_CHECK_DIR)
	@rm -f $(foreach run,$(VIEW_CHECK_RUNS),$(VIEW_CHECK_DIR)/$(run).rpt)
	@status=0; \
	$(call view_gds_check,bf_partition,$(PART_VIEW_DIR)/bf_partition.gds,$(VIEW_CHECK_DIR)/gds_bf_partition.rpt,$(VIEW_CHECK_DIR)/gds_bf_partition.log) || status=1; \
	$(call view_gds_check,bf_top,$(TOP_VIEW_DIR)/bf_top.gds,$(VIEW_CHECK_DIR)/gds_bf_top.rpt,$(VIEW_CHECK_DIR)/gds_bf_top.log) || status=1; \
	$(call view_lef_check,bf_partition,$(PART_VIEW_DIR)/bf_partition.lef,$(VIEW_CHECK_DIR)/lef_bf_partition.rpt,$(VIEW_CHECK_DIR)/lef_bf_partition.log) || status=1; \
	$(call view_lef_check,bf_top,$(TOP_VIEW_DIR)/bf_top.lef,$(VIEW_CHECK_DIR)/lef_bf_top.rpt,$(VIEW_CHECK_DIR)/lef_bf_top.log) || status=1; \
	for run in $(VIEW_SDC_RUNS); do \
	  set -- $$(echo $$run | tr _ ' '); \
	  $(call view_sdc_check,$$1_$$2,$$3,$$4,$(BUILD)/$$1_$$2/views,$(VIEW_CHECK_DIR)/sdc_$$run.rpt,$(VIEW_CHECK_DIR)/sdc_$$run.log) || status=1; \
	done; \
	for corner in $(VIEW_CORNERS); do \
	  $(call view_arcs,$$corner,$(TOP_VIEW_DIR)/bf_top_$$corner.lib,$(TOP_VIEW_DIR)/bf_top_$${corner}_min.lib,$(VIEW_CHECK_DIR)/arcs_$$corner.rpt,$(VIEW_CHECK_DIR)/arcs_$$corner.log) || status=1; \
	done; \
	for run in $(VIEW_CHECK_RUNS); do \
	  echo "views-check $$run:"; \
	  if [ -s $(VIEW_CHECK_DIR)/$$run.rpt ]; then \
	    grep -E "^(PASS|FAIL|SKIP) " $(VIEW_CHECK_DIR)/$$run.rpt; \
	  else \
	    tail -n 5 $(VIEW_CHECK_DIR)/$$run.log; \
	    echo "FAIL run                       stopped before its report, see $(VIEW_CHECK_DIR)/$$run.log"; \
	  fi; \
	done | tee $(VIEW_CHECK_DIR)/views.rpt; \
	! grep -q "^FAIL" $(VIEW_CHECK_DIR)/views.rpt && [ $$status -eq 0 ]

# Four damaged inputs: the partition's GDS given as the top's, the top's
# LEF with its VDD pin moved to M8, the top's functional SDC at SS with a
# reference register that the netlist lacks, and the FF views timed against
# the SS flat design. This target passes only when the checks fail on each
# and name the damage.
views-check-fault: views scripts/check_view_gds.py scripts/check_view_lef.tcl scripts/check_view_sdc.tcl \
                   scripts/view_arcs.tcl scripts/timing_design.tcl
	@mkdir -p $(VIEW_FAULT_DIR)
	@rm -f $(VIEW_FAULT_DIR)/gds_swapped.rpt $(VIEW_FAULT_DIR)/lef_m8.rpt $(VIEW_FAULT_DIR)/sdc_moved.rpt \
	  $(VIEW_FAULT_DIR)/arcs_ff_at_ss.rpt
	@if $(call view_gds_check,bf_top,$(PART_VIEW_DIR)/bf_partition.gds,$(VIEW_FAULT_DIR)/gds_swapped.rpt,$(VIEW_FAULT_DIR)/gds_swapped.log); then \
	  echo "views-check-fault: the check passed the partition's GDS as the top's"; exit 1; \
	elif grep -E "^FAIL top_cell " $(VIEW_FAULT_DIR)/gds_swapped.rpt | grep -q "bf_partition"; then \
	  grep "^FAIL" $(VIEW_FAULT_DIR)/gds_swapped.rpt; \
	  echo "views-check-fault: the check failed on the top cell, as it must"; \
	else \
	  tail -n 20 $(VIEW_FAULT_DIR)/gds_swapped.log; \
	  echo "views-check-fault: the check failed without naming the top cell"; exit 1; \
	fi
	@awk '/^  PIN VDD$$/ {pin = 1} pin && /LAYER M9/ {sub("M9", "M8")} /^  END VDD$$/ {pin = 0} {print}' \
	  $(TOP_VIEW_DIR)/bf_top.lef > $(VIEW_FAULT_DIR)/bf_top_m8.lef
	@if $(call view_lef_check,bf_top,$(VIEW_FAULT_DIR)/bf_top_m8.lef,$(VIEW_FAULT_DIR)/lef_m8.rpt,$(VIEW_FAULT_DIR)/lef_m8.log); then \
	  echo "views-check-fault: the check passed a LEF with VDD on M8"; exit 1; \
	elif grep -E "^FAIL supply_pins " $(VIEW_FAULT_DIR)/lef_m8.rpt | grep -q "VDD"; then \
	  grep "^FAIL" $(VIEW_FAULT_DIR)/lef_m8.rpt; \
	  echo "views-check-fault: the check failed on VDD's layer, as it must"; \
	else \
	  tail -n 20 $(VIEW_FAULT_DIR)/lef_m8.log; \
	  echo "views-check-fault: the check failed without naming VDD"; exit 1; \
	fi
	@cp $(TOP_VIEW_DIR)/bf_top.v $(TOP_VIEW_DIR)/bf_top_ss.spef $(VIEW_FAULT_DIR)/
	@sed -E '0,/-reference_pin \[get_pins \{[^}]*\}\]/s//-reference_pin [get_pins {no_such_reg\/CLK}]/' \
	  $(TOP_VIEW_DIR)/bf_top_func_ss.sdc > $(VIEW_FAULT_DIR)/bf_top_func_ss.sdc
	@if $(call view_sdc_check,bf_top,func,ss,$(VIEW_FAULT_DIR),$(VIEW_FAULT_DIR)/sdc_moved.rpt,$(VIEW_FAULT_DIR)/sdc_moved.log); then \
	  echo "views-check-fault: the check passed an SDC naming a missing register"; exit 1; \
	elif grep -E "^FAIL sdc_func_ss " $(VIEW_FAULT_DIR)/sdc_moved.rpt | grep -q "no_such_reg"; then \
	  grep "^FAIL" $(VIEW_FAULT_DIR)/sdc_moved.rpt; \
	  echo "views-check-fault: the check failed on the missing register, as it must"; \
	else \
	  tail -n 20 $(VIEW_FAULT_DIR)/sdc_moved.log; \
	  echo "views-check-fault: the check failed without naming the register"; exit 1; \
	fi
	@if ( $(call view_arcs,ss,$(TOP_VIEW_DIR)/bf_top_ff.lib,$(TOP_VIEW_DIR)/bf_top_ff_min.lib,$(VIEW_FAULT_DIR)/arcs_ff_at_ss.rpt,$(VIEW_FAULT_DIR)/arcs_ff_at_ss.log) ); then \
	  echo "views-check-fault: the check passed the FF view against SS flat timing"; exit 1; \
	elif grep -q "^FAIL arc_" $(VIEW_FAULT_DIR)/arcs_ff_at_ss.rpt; then \
	  grep "^FAIL" $(VIEW_FAULT_DIR)/arcs_ff_at_ss.rpt; \
	  echo "views-check-fault: the check failed on the arcs of the wrong corner, as it must"; \
	else \
	  tail -n 20 $(VIEW_FAULT_DIR)/arcs_ff_at_ss.log; \
	  echo "views-check-fault: the check failed without naming an arc"; exit 1; \
	fi

# =============================================================================
# Clock tree report
# =============================================================================

CLOCK_TREE_DIR      := $(CHECKS_DIR)/clock_tree
CLOCK_TREE_SESSIONS := $(foreach mode,func shift,$(foreach corner,$(VIEW_CORNERS),$(mode)_$(corner)))
CLOCK_TREE_INPUTS   := PART_NETLIST=$(PART_DIR)/6_final.v TOP_NETLIST=$(TOP_DIR)/6_final.v \
                       PART_SPEF=$(PART_DIR)/6_final.spef TOP_SPEF=$(TOP_DIR)/6_final.spef

.PHONY: clock-tree-report clock-tree-report-fault

# One session for each mode and corner, one at a time, then the table of
# all six. A session that stops before its figures fails the target.
clock-tree-report: scripts/clock_tree_report.tcl scripts/clock_tree_table.py scripts/timing_design.tcl
	@mkdir -p $(CLOCK_TREE_DIR)
	@rm -f $(foreach session,$(CLOCK_TREE_SESSIONS),$(CLOCK_TREE_DIR)/$(session).txt) $(CHECKS_DIR)/clock_tree.rpt
	@status=0; \
	for session in $(CLOCK_TREE_SESSIONS); do \
	  echo "clock-tree-report: $$session"; \
	  MODE=$${session%_*} CORNER=$${session#*_} FIGURES=$(CLOCK_TREE_DIR)/$$session.txt \
	    REPORT=$(CLOCK_TREE_DIR)/$$session.rpt $(CLOCK_TREE_INPUTS) \
	    $(TIME_CHECK) $(VIEW_CHECK_STA) scripts/clock_tree_report.tcl > $(CLOCK_TREE_DIR)/$$session.log 2>&1 \
	    || { tail -n 5 $(CLOCK_TREE_DIR)/$$session.log; status=1; }; \
	  tail -n 1 $(CLOCK_TREE_DIR)/$$session.log; \
	done; \
	[ $$status -eq 0 ] && $(PYTHON_EXE) scripts/clock_tree_table.py $(CHECKS_DIR)/clock_tree.rpt \
	  $(foreach session,$(CLOCK_TREE_SESSIONS),$(CLOCK_TREE_DIR)/$(session).txt)

# A copy of the top's netlist with the configuration gate renamed. This
# target passes only when the report fails and names that gate.
clock-tree-report-fault: scripts/clock_tree_report.tcl scripts/timing_design.tcl
	@mkdir -p $(CHECKS_DIR)/fault/clock_tree
	@rm -f $(CHECKS_DIR)/fault/clock_tree/func_ss.txt $(CHECKS_DIR)/fault/clock_tree/func_ss.rpt
	sed 's/\\u_gate_cfg\.u_icg /\\u_gate_cfg.u_icg_moved /' $(TOP_DIR)/6_final.v > $(CHECKS_DIR)/fault/clock_tree/bf_top.v
	@if MODE=func CORNER=ss FIGURES=$(CHECKS_DIR)/fault/clock_tree/func_ss.txt REPORT=$(CHECKS_DIR)/fault/clock_tree/func_ss.rpt \
	     $(CLOCK_TREE_INPUTS) TOP_NETLIST=$(CHECKS_DIR)/fault/clock_tree/bf_top.v \
	     $(VIEW_CHECK_STA) scripts/clock_tree_report.tcl > $(CHECKS_DIR)/fault/clock_tree/func_ss.log 2>&1; then \
	  echo "clock-tree-report-fault: the report passed a netlist without u_gate_cfg.u_icg"; exit 1; \
	elif [ -e $(CHECKS_DIR)/fault/clock_tree/func_ss.txt ]; then \
	  echo "clock-tree-report-fault: the report failed but wrote its figures"; exit 1; \
	elif grep -E "^FAIL point_func_ss " $(CHECKS_DIR)/fault/clock_tree/func_ss.rpt | grep -q "u_gate_cfg.u_icg"; then \
	  grep "^FAIL" $(CHECKS_DIR)/fault/clock_tree/func_ss.rpt; \
	  echo "clock-tree-report-fault: the report failed on the missing gate, as it must"; \
	else \
	  tail -n 20 $(CHECKS_DIR)/fault/clock_tree/func_ss.log; \
	  echo "clock-tree-report-fault: the report failed without naming the gate"; exit 1; \
	fi
