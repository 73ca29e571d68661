# =============================================================================
# Makefile
# Build, check and sign-off targets of Picabo-ACQ
# =============================================================================

SHELL       := bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:
.PHONY: all synth model-check bench equivalence early floorplan-targets ci signoff lock clean FORCE

BUILD   ?= build
THREADS ?= 4
LEVELS  := search_lane picabo_acq

all: synth

# -----------------------------------------------------------------------------
# Sources
# -----------------------------------------------------------------------------
design_files = $(shell python3 scripts/design_files.py designs/$(1).json $(2))

LANE_RTL    := $(call design_files,search_lane,files)
TOP_RTL     := $(call design_files,picabo_acq,files)
BENCH_FILES := $(call design_files,picabo_acq,bench.files)
BENCH_RUNS  := $(call design_files,picabo_acq,bench.plusargs)

LANE_SYNTH := $(BUILD)/search_lane/synth
TOP_SYNTH  := $(BUILD)/picabo_acq/synth

# -----------------------------------------------------------------------------
# Tools and layout
# -----------------------------------------------------------------------------
include tools/tools.mk
include flow/flow.mk

# -----------------------------------------------------------------------------
# Synthesis
# -----------------------------------------------------------------------------
synth: $(LANE_SYNTH)/search_lane.v $(TOP_SYNTH)/picabo_acq.v
	python3 scripts/synth_area.py --lane $(LANE_SYNTH)/search_lane.v --top $(TOP_SYNTH)/picabo_acq.v \
	    | tee $(BUILD)/synth_area.txt

# -----------------------------------------------------------------------------
# Checks
# -----------------------------------------------------------------------------
model-check: $(BUILD)/model/model_check.passed

bench: $(BUILD)/bench/bench.passed

equivalence: $(BUILD)/search_lane/equivalence/passed $(BUILD)/picabo_acq/equivalence/passed

# Each level is held to its constraints on its placed DEF, or on the
# synthesized netlist where no placement exists yet.
early_input = $(firstword $(wildcard $(BUILD)/$(1)/pnr/3_place.def) $(BUILD)/$(1)/synth/$(1).v)

early: synth
	signoff run signoff/search_lane.toml --early $(call early_input,search_lane)
	signoff run signoff/picabo_acq.toml --early $(call early_input,picabo_acq)

lock:
	signoff lock

# -----------------------------------------------------------------------------
# Continuous integration
# -----------------------------------------------------------------------------
# Every step runs, even after a failure, and the last line counts them. The
# sign-off runs of both levels include the mutants, which take most of the time.
CI_STEPS := design-search_lane design-picabo_acq model-check bench synth place early floorplan-targets equivalence
CI_TIMES := $(BUILD)/ci_times.txt

design-%:
	signoff run signoff/$*.toml -j $(THREADS) --only lock,design,bench,mutants

# A failure of the floorplan check passes here only while signoff/pending
# lists it, and a row that no failure matches fails.
floorplan-targets:
	@mkdir -p $(BUILD)
	$(MAKE) --no-print-directory check-floorplan 2>&1 | tee $(BUILD)/check_floorplan.log || true
	python3 scripts/open_items.py check_floorplan signoff/pending $(BUILD)/check_floorplan.log

ci:
	@mkdir -p $(BUILD); : > $(CI_TIMES); passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	    echo "=== $$step"; \
	    start=$$(date +%s); \
	    if $(MAKE) --no-print-directory $$step < /dev/null; then \
	        passed=$$((passed + 1)); verdict=passed; \
	    elif grep -q "^$$step " signoff/pending; then \
	        verdict=listed; \
	    else \
	        failed=$$((failed + 1)); verdict=FAILED; \
	    fi; \
	    seconds=$$(( $$(date +%s) - start )); \
	    echo "=== $$step $$verdict in $$seconds s"; \
	    printf '%-20s %-7s %6d s\n' $$step $$verdict $$seconds >> $(CI_TIMES); \
	done; \
	cat $(CI_TIMES); \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

# -----------------------------------------------------------------------------
# Sign-off
# -----------------------------------------------------------------------------
# The lane signs off first, since the top reads its views and its verdict.
signoff: gds abstract
	signoff run signoff/search_lane.toml
	signoff run signoff/picabo_acq.toml

clean:
	rm -rf $(addprefix $(BUILD)/,$(LEVELS) model bench synth_area.txt)

FORCE:
