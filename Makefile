# =============================================================================
# Makefile : build, check and sign off Mataranka-BF
# =============================================================================
SHELL   := /bin/bash
export TMPDIR := /tmp

THREADS ?= 8
BUILD   := build

include flow/flow.mk
include flow/checks.mk
include flow/checks_timing.mk
include flow/views.mk

# =============================================================================
# RTL lint
# =============================================================================
RTL_FILES := $(sort $(wildcard rtl/*.sv))

.PHONY: lint
lint:
	verilator --lint-only -Wall -Wno-DECLFILENAME --timescale 1ns/1ps --top-module bf_top \
	    $(RTL_FILES) tb/models/*.sv

# =============================================================================
# Landing checks
# =============================================================================
.PHONY: ci ci-function ci-early

ci: ci-function ci-flow check-floorplan check-floorplan-fault bench-nmac4 bench-nmac4-fault
	$(MAKE) --no-print-directory ci-early PART_VIEW_DB=3_place
	@echo "ci: 7 passed, 0 failed"

# Both levels' configurations side by side
CI_FUNCTION_RUNS := bf_partition bf_top

ci-function:
	$(MAKE) --no-print-directory -j 2 $(foreach run,$(CI_FUNCTION_RUNS),ci-function-$(run))

ci-function-%:
	signoff run signoff/$*.toml --only lock,design,bench,coverage,mutants --out $(BUILD)/ci/$* -j 3

ci-early: abstract-partition synth-top
	signoff run signoff/bf_partition.toml --early $(PART_GP_DB) \
	    --out $(BUILD)/ci/bf_partition.early -j $(THREADS)
	signoff run signoff/bf_top.toml --early $(TOP_SYNTH_V) \
	    --out $(BUILD)/ci/bf_top.early -j $(THREADS)

# =============================================================================
# The partition's benches at N_MAC 4
# =============================================================================
.PHONY: bench-nmac4 bench-nmac4-fault

# The block is built with N_MAC at 2, the only value that the sign-off's
# bench, coverage and mutants elaborate. The interface specification
# (section 11) says that N_MAC changes no port behaviour, so every run of
# both benches must pass with each bf_partition instance at 4, on copies of
# the sources that instantiate it (scripts/bench_nmac.py).
BENCH_NMAC := python3 scripts/bench_nmac.py --design designs/bf_partition.json \
              --config signoff/bf_partition.toml --n-mac 4 --jobs $(THREADS)

bench-nmac4:
	$(BENCH_NMAC) --out $(BUILD)/bench_nmac4

# The fault case: at N_MAC 4 the product sequencer ANDs each CMAC's base
# index with the layer instead of ORing them, so that every product takes
# the weight of the first antenna's first layer. Some run must fail by the
# bench's own checks.
bench-nmac4-fault:
	$(BENCH_NMAC) --out $(BUILD)/bench_nmac4_fault --expect-fail \
	    --mutate rtl/bf_product_sequencer.sv 121 "4'(4 * m) | {2'b00" "4'(4 * m) & {2'b00"

# =============================================================================
# Layout picture for the README
# =============================================================================
.PHONY: layout-image
# The routed pictures are reduced to 128 colours by ImageMagick's convert.
layout-image: $(PART_DIR)/6_final.odb $(TOP_DIR)/6_final.odb scripts/layout_image.tcl
	for level in bf_partition bf_top; do \
	  DB=$(BUILD)/$$level/6_final.odb IMAGE=$(BUILD)/$$level/route.png QT_QPA_PLATFORM=offscreen \
	      openroad -no_init -exit scripts/layout_image.tcl || exit 1; \
	  convert $(BUILD)/$$level/route.png -resize 1000x -colors 128 runs/$${level}_route.png || exit 1; \
	done

# =============================================================================
# Sign-off of both levels and the project's own checks
# =============================================================================
CHECK_STEPS := check-cells check-cells-fault check-channels check-channels-fault check-clocks \
               check-clocks-fault flat-timing flat-timing-fault scan-shift-sim scan-shift-fault \
               reset-sim reset-sim-fault bench-nmac4 bench-nmac4-fault

# Threads of the partition's sign-off, which runs beside the top's build.
SIGNOFF_PART_THREADS ?= 4
# Extra flags of both sign-off runs: --record renews runs/signoff.csv from
# this build's figures, and --release applies the release bars.
SIGNOFF_FLAGS ?=

.PHONY: signoff signoff-partition signoff-top

# The partition's sign-off starts once the partition is built and runs
# beside the top's build. The top's sign-off starts after both, because it
# reads the partition's finished run. The hand-off views, the own checks,
# the clock tree report and the stage checksums follow one by one.
# Every step runs whatever an earlier one gave, and the target fails if any
# step failed.
signoff:
	@failed=""; \
	echo "signoff: signoff-partition gds-top"; \
	$(MAKE) --no-print-directory -k -j 2 signoff-partition gds-top \
	  || failed="$$failed signoff-partition/gds-top"; \
	for step in signoff-top views views-check views-check-fault $(CHECK_STEPS) clock-tree-report \
	            clock-tree-report-fault stage-sums; do \
	  echo "signoff: $$step"; \
	  $(MAKE) --no-print-directory $$step || failed="$$failed $$step"; \
	done; \
	if [ -n "$$failed" ]; then echo "signoff: failed:$$failed"; exit 1; fi; \
	echo "signoff: every step passed"

signoff-partition: gds-partition abstract-partition
	signoff run signoff/bf_partition.toml --out $(BUILD)/signoff/bf_partition -j $(SIGNOFF_PART_THREADS) $(SIGNOFF_FLAGS)

signoff-top: gds-top
	signoff run signoff/bf_top.toml --out $(BUILD)/signoff/bf_top -j $(THREADS) $(SIGNOFF_FLAGS)

# =============================================================================
# Repeatability of the build
# =============================================================================
.PHONY: stage-sums compare-builds compare-builds-fault

# Every stage's database is written as DEF and summed, with the netlists,
# SPEF, GDS and views, into build/stage_sums.txt.
stage-sums:
	python3 scripts/stage_sums.py --build $(BUILD) --dumps $(BUILD)/dumps \
	    --output $(BUILD)/stage_sums.txt --jobs $(THREADS)

# The top's Liberty views of release 1.0.1 (run r31) came from OpenSTA
# sessions at 8 threads, which do not repeat. Builds A and B of r31 wrote
# different TT and FF views from equal netlists and SPEF: the same timing
# groups with the same values, but scan_en's (and at TT dfe_rst_n0's) in
# another order. flow/views.mk now writes them at one thread, and those
# sessions on r31's build A wrote each corner's views again in another
# order, the SS views too, where A and B had agreed. Against release
# 1.0.1's committed sums these six files alone may differ, and are
# reported as known differences; any other result that differs, every
# stage's database, netlist, SPEF, GDS and every other view, fails. Two
# builds of one commit are compared in full, ECO stages included.
COMPARE_KNOWN := bf_top/views/bf_top_tt.lib bf_top/views/bf_top_tt_min.lib \
                 bf_top/views/bf_top_ff.lib bf_top/views/bf_top_ff_min.lib \
                 bf_top/views/bf_top_ss.lib bf_top/views/bf_top_ss_min.lib
RELEASE_SUMS  := runs/r31_stage_sums.txt

# OTHER is the build folder of another clean build, summed the same way, or
# a release's committed sums, such as runs/r31_stage_sums.txt of release
# 1.0.1, which is compared at the release's two levels.
compare-builds: stage-sums
	@test -n "$(OTHER)" || { echo "compare-builds: give OTHER, another build folder or a sums file"; exit 1; }
	@other="$(OTHER)"; options=""; \
	if [ -d "$$other" ]; then other="$$other/stage_sums.txt"; \
	elif [ "$$other" = "$(RELEASE_SUMS)" ]; then options="--levels bf_partition,bf_top $(addprefix --known ,$(COMPARE_KNOWN))"; fi; \
	echo "python3 scripts/stage_sums.py --compare $(BUILD)/stage_sums.txt $$other $$options"; \
	python3 scripts/stage_sums.py --compare $(BUILD)/stage_sums.txt "$$other" $$options

# The comparison, with the known differences above, must fail on a copy of
# the sums with one placement changed.
compare-builds-fault: stage-sums
	@mkdir -p $(BUILD)/flow_scratch
	@awk '$$1 == "bf_partition" && $$2 == "3_place" { $$4 = "0" } { print }' \
	    $(BUILD)/stage_sums.txt > $(BUILD)/flow_scratch/stage_sums_damaged.txt
	@if python3 scripts/stage_sums.py --compare $(BUILD)/stage_sums.txt \
	     $(BUILD)/flow_scratch/stage_sums_damaged.txt $(addprefix --known ,$(COMPARE_KNOWN)) \
	     > $(BUILD)/flow_scratch/compare_damaged.log; then \
	  echo "compare-builds-fault: the comparison passed a changed placement"; exit 1; \
	elif grep -q "^FAIL bf_partition: 1 of .* first 3_place def" $(BUILD)/flow_scratch/compare_damaged.log; then \
	  grep FAIL $(BUILD)/flow_scratch/compare_damaged.log; \
	  echo "compare-builds-fault: the comparison failed on the changed placement, as it must"; \
	else \
	  cat $(BUILD)/flow_scratch/compare_damaged.log; \
	  echo "compare-builds-fault: the comparison failed without naming the changed placement"; exit 1; \
	fi
