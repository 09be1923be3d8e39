# =============================================================================
# eco1.mk : ECO 1, symmetric saturation, on release 1.0.1
# =============================================================================

ECO1_DIR   := $(BUILD)/eco1
ECO1_SRC   := $(ECO1_DIR)/src
ECO1_PART  := $(ECO1_DIR)/bf_partition
ECO1_TOP   := $(ECO1_DIR)/bf_top
ECO1_PATCH := eco/eco1.patch

# The patch changes the rounding, the model and the testbench. It is
# applied to a copy of rtl/ and tb/, so that the release's own files and
# databases stay as they are.
ECO1_COPIED := $(sort $(wildcard rtl/*.sv tb/*.sv tb/models/*.sv))

$(ECO1_SRC)/patched.txt: $(call inputs,eco1.src,$(ECO1_PATCH) $(ECO1_COPIED))
	@rm -rf $(ECO1_SRC)
	@mkdir -p $(ECO1_SRC)/tb
	cp -r rtl $(ECO1_SRC)/
	cp -r tb/*.sv tb/models $(ECO1_SRC)/tb/
	patch -p1 --no-backup-if-mismatch -d $(ECO1_SRC) < $(ECO1_PATCH) > $@

# $(call eco1_stage,LEVEL,TOOL COMMAND,LOG): one stage in the ECO's folder
define eco1_stage
	@mkdir -p $(ECO1_DIR)/$(1)/logs
	@echo "eco1: $(1) $(3)"
	@LEVEL=$(1) BUILD_DIR=$(ECO1_DIR)/$(1) $(LAYOUT_ENV) \
	  /usr/bin/time -f "$(3): %e s elapsed, %M kB" -a -o $(ECO1_DIR)/$(1)/logs/runtime.txt \
	  $(2) > $(ECO1_DIR)/$(1)/logs/$(3).log 2>&1 \
	  || { tail -n 30 $(ECO1_DIR)/$(1)/logs/$(3).log; echo "eco1: $(1) $(3) failed"; exit 1; }
endef

# =============================================================================
# Synthesis of the patched RTL and the patch
# =============================================================================

# The release's synthesis script on the patched copy, in the ECO's folder
$(ECO1_DIR)/%.f: flow/%.f
	@mkdir -p $(@D)
	sed 's|^rtl/|$(ECO1_SRC)/rtl/|' $< > $@

$(ECO1_PART)/1_synth.v: $(ECO1_SRC)/patched.txt $(ECO1_DIR)/bf_partition.f \
                        $(call inputs,eco1.part_synth,flow/synth.tcl $(FLOW_COMMON))
	$(call eco1_stage,bf_partition,env RTL_LIST=$(ECO1_DIR)/bf_partition.f $(YOSYS) -c flow/synth.tcl,1_synth)

# The patch: the registers whose next state changes, the new netlist's
# gates for their cones down to nets that the released layout already has
# (matched by simulation, each match proved), and the released gates that
# then drive nothing
$(ECO1_PART)/eco1_edits.txt: $(ECO1_PART)/1_synth.v $(PART_DIR)/6_final.odb \
                             $(call inputs,eco1.patch,eco/eco_patch.py scripts/netlist.py)
	@mkdir -p $(ECO1_PART)/proof
	$(PYTHON_EXE) eco/eco_patch.py --released $(PART_DIR)/6_final.v --release-synth $(PART_SYNTH_V) \
	  --new $(ECO1_PART)/1_synth.v --top bf_partition --edits $@.new --report $(ECO1_PART)/eco1_patch.rpt \
	  --work $(ECO1_PART)/proof > $(ECO1_PART)/logs/eco1_patch.log 2>&1 \
	  || { tail -n 20 $(ECO1_PART)/logs/eco1_patch.log; exit 1; }
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; fi
	@cat $(ECO1_PART)/eco1_patch.rpt

# =============================================================================
# Layout stages on the released partition database
# =============================================================================

$(ECO1_PART)/7_1_edit.odb: $(ECO1_PART)/eco1_edits.txt $(PART_DIR)/6_final.odb \
                           $(call inputs,eco1.7_1_edit,eco/eco1_edit.tcl eco/eco_place.py $(OR_COMMON))
	$(call eco1_stage,bf_partition,env START_DB=$(PART_DIR)/6_final.odb START_DEF=$(PART_DIR)/6_final.def \
	  EDITS=$(ECO1_PART)/eco1_edits.txt $(OPENROAD) eco/eco1_edit.tcl,7_1_edit)

# Only the touched nets are routed: the router reads every other net as
# special wiring from a DEF of the edited database, and the routed nets'
# wires go back into that database. A held net that the new routes cannot
# pass is routed too, in a further round (eco/eco_route.py).
ECO1_ROUTE_ITERATIONS := 16

$(ECO1_PART)/7_2_route.odb: $(ECO1_PART)/7_1_edit.odb $(call inputs,eco1.7_2_route,eco/eco1_route.tcl \
                            eco/eco_route.py eco/eco_hold.py eco/eco_splice.py $(OR_COMMON))
	$(call eco1_stage,bf_partition,$(PYTHON_EXE) eco/eco_route.py --build-dir $(ECO1_PART) \
	  --def-in $(ECO1_PART)/7_1_edit.def --nets $(ECO1_PART)/7_1_edit.nets \
	  --lef $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef --routed-nets $(ECO1_PART)/7_2_route.nets \
	  env ROUTE_ITERATIONS=$(ECO1_ROUTE_ITERATIONS) $(OPENROAD) eco/eco1_route.tcl,7_2_route)
	$(call eco1_stage,bf_partition,env DB_IN=$(ECO1_PART)/7_1_edit.odb ROUTED_DEF=$(ECO1_PART)/7_2_routed.def \
	  NETS=$(ECO1_PART)/7_2_route.nets DB_OUT=$(ECO1_PART)/7_2_route.odb \
	  openroad -no_init -threads $(LAYOUT_THREADS) -python -exit eco/eco_splice.py,7_2_splice)
	@grep "^eco-route" $(ECO1_PART)/logs/7_2_route.log | grep -v freed

$(ECO1_PART)/7_3_repair.odb: $(ECO1_PART)/7_2_route.odb \
                             $(call inputs,eco1.7_3_repair,eco/eco1_repair.tcl flow/report.tcl $(PART_SDC) $(OR_COMMON))
	$(call eco1_stage,bf_partition,env ECO_IN=7_2_route ECO_STAGE=7_3_repair $(OPENROAD) eco/eco1_repair.tcl,7_3_repair)

# The final files also stand under the release's names, so that the
# release's view, GDS and check rules serve the ECO's folder.
ECO1_FINAL := odb def v spef latency

$(ECO1_PART)/7_final.odb: $(ECO1_PART)/7_3_repair.odb \
                          $(call inputs,eco1.7_final,eco/eco1_final.tcl flow/report.tcl $(PART_SDC) $(OR_COMMON))
	$(call eco1_stage,bf_partition,env ECO_IN=7_3_repair $(OPENROAD) eco/eco1_final.tcl,7_final)
	@for kind in $(ECO1_FINAL); do ln -sfn 7_final.$$kind $(ECO1_PART)/6_final.$$kind; done
	@for file in 2_floorplan.odb 3_place.odb 4_scan_chains.rpt 3_scan_chains.rpt; do \
	  ln -sfn ../../bf_partition/$$file $(ECO1_PART)/$$file; done

# Slack at the changed registers, on the release's layout and on the ECO's
$(ECO1_PART)/eco1_slack.rpt: $(ECO1_PART)/7_final.odb $(call inputs,eco1.slack,eco/eco1_slack.tcl $(PART_SDC) $(OR_COMMON))
	$(call eco1_stage,bf_partition,env DB=$(PART_DIR)/6_final.odb SPEF=$(PART_DIR)/6_final.spef \
	  EDITS=$(ECO1_PART)/eco1_edits.txt REPORT=$(ECO1_PART)/eco1_slack_release.rpt $(OPENROAD) eco/eco1_slack.tcl,7_slack_release)
	$(call eco1_stage,bf_partition,env DB=$(ECO1_PART)/7_final.odb SPEF=$(ECO1_PART)/7_final.spef \
	  EDITS=$(ECO1_PART)/eco1_edits.txt REPORT=$(ECO1_PART)/eco1_slack_eco.rpt $(OPENROAD) eco/eco1_slack.tcl,7_slack_eco)
	paste $(ECO1_PART)/eco1_slack_release.rpt $(ECO1_PART)/eco1_slack_eco.rpt > $@
	@cat $@

# The top keeps its released database; only its GDS is streamed again,
# with the ECO partition's.
$(ECO1_TOP)/linked.txt: $(TOP_DIR)/6_final.odb
	@mkdir -p $(ECO1_TOP)
	@rm -f $@
	@for file in $(TOP_DIR)/*; do \
	  name=$$(basename $$file); \
	  case $$name in 6_final.gds|views|logs|klayout.lyt|1_synth*|abc.constr) continue;; esac; \
	  ln -sfn ../../bf_top/$$name $(ECO1_TOP)/$$name; echo $$name >> $@; \
	done

# =============================================================================
# GDS and views
# =============================================================================

# The release's rules, run in the ECO's folder. Its final databases are
# the ECO's or the release's and are never made there, so the files made
# from them are cleared whenever the ECO's database changes.
ECO1_MAKE := $(MAKE) --no-print-directory BUILD=$(ECO1_DIR) PART_VIEW_DB=6_final \
             -o $(ECO1_PART)/6_final.odb -o $(ECO1_TOP)/6_final.odb
ECO1_VIEW_INPUTS := flow/abstract.tcl flow/abstract_top.tcl flow/timing_view_top.tcl flow/write_constraints.tcl \
                    flow/views.mk flow/flow.mk scripts/timing_design.tcl constraints/bf_flat_crossings.sdc \
                    $(PART_SDC) $(TOP_SDC) $(OR_COMMON)

# The partition's GDS, LEF and Liberty, one corner a session
$(ECO1_DIR)/views_partition.txt: $(ECO1_PART)/7_final.odb $(call inputs,eco1.views_partition,$(ECO1_VIEW_INPUTS))
	rm -rf $(ECO1_PART)/views $(ECO1_PART)/6_final.gds
	$(ECO1_MAKE) gds-partition abstract-partition
	ls -l $(ECO1_PART)/6_final.gds $(ECO1_PART)/views > $@

$(ECO1_TOP)/1_synth.v: $(ECO1_SRC)/patched.txt $(ECO1_DIR)/bf_top.f $(ECO1_DIR)/views_partition.txt \
                       $(call inputs,eco1.top_synth,flow/synth.tcl $(FLOW_COMMON))
	$(call eco1_stage,bf_top,env RTL_LIST=$(ECO1_DIR)/bf_top.f $(YOSYS) -c flow/synth.tcl,1_synth)

$(ECO1_TOP)/6_final.gds: $(ECO1_DIR)/views_partition.txt $(ECO1_TOP)/linked.txt
	rm -f $@
	$(ECO1_MAKE) gds-top

# Hand-off views of both levels, the top's timed on the ECO partition
$(ECO1_DIR)/views.txt: $(ECO1_TOP)/6_final.gds
	find $(ECO1_PART)/views -type f ! -name bf_partition.lef ! -name 'bf_partition_??.lib' -delete
	rm -rf $(ECO1_TOP)/views
	$(ECO1_MAKE) views
	ls -l $(ECO1_PART)/views $(ECO1_TOP)/views > $@

# Picture of the partition with the ECO's cells marked, for the README
eco1-image: $(ECO1_PART)/7_final.odb eco/eco1_image.tcl
	DB=$(ECO1_PART)/7_final.odb CELLS=$(ECO1_PART)/7_1_edit.cells IMAGE=runs/bf_partition_eco1.png \
	  QT_QPA_PLATFORM=offscreen openroad -no_init -exit eco/eco1_image.tcl

.PHONY: eco1 eco1-patch eco1-layout eco1-gds eco1-views eco1-checks eco1-image \
        signoff-partition-eco1 signoff-top-eco1

eco1-patch: $(ECO1_PART)/eco1_edits.txt
eco1-layout: $(ECO1_PART)/7_final.odb $(ECO1_PART)/eco1_slack.rpt
eco1-gds: $(ECO1_TOP)/6_final.gds
eco1-views: $(ECO1_DIR)/views.txt

# =============================================================================
# Sign-off and the project's own checks on the ECO layout
# =============================================================================

signoff-partition-eco1: $(ECO1_DIR)/views_partition.txt $(ECO1_PART)/eco1_slack.rpt
	signoff run signoff/bf_partition_eco1.toml --out $(BUILD)/signoff/bf_partition_eco1 \
	  -j $(SIGNOFF_PART_THREADS) $(SIGNOFF_FLAGS)

signoff-top-eco1: $(ECO1_TOP)/6_final.gds $(ECO1_TOP)/1_synth.v
	signoff run signoff/bf_top_eco1.toml --out $(BUILD)/signoff/bf_top_eco1 -j $(THREADS) $(SIGNOFF_FLAGS)

ECO1_CHECKS := views-check views-check-fault $(CHECK_STEPS) clock-tree-report clock-tree-report-fault

eco1-checks: eco1-views
	@failed=""; \
	for step in $(ECO1_CHECKS); do \
	  echo "eco1-checks: $$step"; \
	  $(ECO1_MAKE) $$step || failed="$$failed $$step"; \
	done; \
	if [ -n "$$failed" ]; then echo "eco1-checks: failed:$$failed"; exit 1; fi; \
	echo "eco1-checks: every check passed"

# The ECO alone on a kept build of the release: patch, layout, views,
# sign-off of both levels and the own checks
eco1:
	@failed=""; \
	for step in signoff-partition-eco1 signoff-top-eco1 eco1-checks; do \
	  echo "eco1: $$step"; \
	  $(MAKE) --no-print-directory $$step || failed="$$failed $$step"; \
	done; \
	if [ -n "$$failed" ]; then echo "eco1: failed:$$failed"; exit 1; fi; \
	echo "eco1: every step passed"
