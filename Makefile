# =============================================================================
# Makefile
# Build, check and sign-off targets of Picabo-ACQ
# =============================================================================

SHELL       := bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:
.PHONY: all synth model-check bench equivalence early floorplan-targets route-targets def-junctions-test ci signoff lock clean FORCE

BUILD   ?= build
# Layout runs repeat exactly only at a fixed thread count
THREADS ?= 6
LEVELS  := search_lane picabo_acq

all: handoff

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
include flow/wait_power.mk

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
# sign-off runs of both levels include the mutants, which take most of the
# time and read only the sources, so they run beside the other steps, each
# group at $(THREADS) threads (scripts/ci_steps.sh).
CI_BESIDE := design-search_lane design-picabo_acq
CI_STEPS  := model-check bench def-junctions-test synth place early floorplan-targets \
             route route-targets gds views equivalence mutant-proofs flat-timing budget-targets check-clock-window handoff \
             check-tm2 read-loop check-phases check-lane-idle \
             scan-flush reset-xcheck sim-checks-fail
CI_TIMES := $(BUILD)/ci_times.txt

design-%:
	signoff run signoff/$*.toml -j $(THREADS) --only lock,design,bench,coverage,mutants

# A failure of the floorplan check passes here only while signoff/pending
# lists it, and a row that no failure matches fails.
floorplan-targets:
	@mkdir -p $(BUILD)
	$(MAKE) --no-print-directory check-floorplan 2>&1 | tee $(BUILD)/check_floorplan.log || true
	python3 scripts/open_items.py check_floorplan signoff/pending $(BUILD)/check_floorplan.log

# Router violations, antennas and final slack, on the same terms
route-targets:
	@mkdir -p $(BUILD)
	$(MAKE) --no-print-directory check-route 2>&1 | tee $(BUILD)/check_route.log || true
	python3 scripts/open_items.py check_route signoff/pending $(BUILD)/check_route.log

# The final DEF's junction rewrite (scripts/def_junctions.py) on its cases
def-junctions-test:
	python3 tests/unit/def_junctions_test.py -v

ci:
	@mkdir -p $(BUILD); rm -f $(CI_TIMES) $(CI_TIMES).beside $(CI_TIMES).steps; start=$$(date +%s); \
	scripts/ci_steps.sh "$(MAKE)" $(CI_TIMES).beside $(CI_BESIDE) > $(BUILD)/ci_beside.log 2>&1 & \
	scripts/ci_steps.sh "$(MAKE)" $(CI_TIMES).steps $(CI_STEPS); \
	wait; \
	echo "=== output of the steps that ran beside the others"; cat $(BUILD)/ci_beside.log; \
	cat $(CI_TIMES).beside $(CI_TIMES).steps > $(CI_TIMES); cat $(CI_TIMES); \
	steps=$$(echo $(CI_BESIDE) $(CI_STEPS) | wc -w); \
	passed=$$(awk '$$2 == "passed"' $(CI_TIMES) | wc -l); \
	failed=$$(awk '$$2 != "passed" && $$2 != "listed"' $(CI_TIMES) | wc -l); \
	ran=$$(wc -l < $(CI_TIMES)); \
	if [ $$ran -ne $$steps ]; then echo "ci: $$ran of $$steps steps recorded"; failed=$$((failed + steps - ran)); fi; \
	echo "$$passed passed, $$failed failed in $$(( ($$(date +%s) - start) / 60 )) minutes"; \
	test $$failed -eq 0

# -----------------------------------------------------------------------------
# Sign-off
# -----------------------------------------------------------------------------
# The lane signs off first, since the top reads its views and its verdict.
# Then the project's own checks run, every one even after a failure, and the
# target fails if any did.
SIGNOFF_CHECKS := floorplan-targets route-targets flat-timing budget-targets check-clock-window check-tm2 check-current \
                  check-ir-sum check-antenna-strict scan-flush reset-xcheck read-loop check-phases check-lane-idle sim-checks-fail \
                  seed-check

signoff: gds views
	@mkdir -p $(BUILD); : > $(BUILD)/signoff_checks.txt
	signoff run signoff/search_lane.toml -j $(THREADS) || echo "search_lane signoff FAILED" >> $(BUILD)/signoff_checks.txt
	signoff run signoff/picabo_acq.toml -j $(THREADS) || echo "picabo_acq signoff FAILED" >> $(BUILD)/signoff_checks.txt
	@for check in $(SIGNOFF_CHECKS); do \
	    if $(MAKE) --no-print-directory $$check < /dev/null; then verdict=passed; else verdict=FAILED; fi; \
	    echo "$$check $$verdict" >> $(BUILD)/signoff_checks.txt; \
	done
	@cat $(BUILD)/signoff_checks.txt
	@! grep -q FAILED $(BUILD)/signoff_checks.txt

# -----------------------------------------------------------------------------
# Flat timing
# -----------------------------------------------------------------------------
# Both levels' routed netlists and extractions, timed flat, one mode and
# corner a session. Each report ends in its verdict, which is read again at
# every call, so that a report kept from an earlier run can't pass unseen.
FLAT_TIMING  := $(BUILD)/picabo_acq/flat
FLAT_REPORTS := $(foreach mode,func capture shift,$(foreach corner,slow fast,$(FLAT_TIMING)/$(mode)_$(corner).rpt))
.PHONY: flat-timing
flat-timing: $(FLAT_REPORTS)
	@for report in $^; do \
	    grep -q '^flat timing: [0-9]* failed$$' $$report || { echo "flat-timing: $$report has no verdict"; exit 1; }; \
	done
	@! grep -H '^FAIL' $^

$(FLAT_TIMING)/%.rpt: scripts/flat_timing.tcl flow/lib/kit.tcl constraints/picabo_acq/picabo_acq.sdc \
        constraints/picabo_acq/func.sdc constraints/picabo_acq/capture.sdc constraints/picabo_acq/shift.sdc \
        $(TOP_PNR)/6_final.spef $(LANE_PNR)/6_final.spef
	@mkdir -p $(@D)
	TOP_NETLIST=$(TOP_PNR)/6_final.v TOP_SPEF=$(TOP_PNR)/6_final.$(word 2,$(subst _, ,$*)).spef \
	LANE_NETLIST=$(LANE_PNR)/6_final.v LANE_SPEF=$(LANE_PNR)/6_final.$(word 2,$(subst _, ,$*)).spef \
	MODE=$(word 1,$(subst _, ,$*)) CORNER=$(word 2,$(subst _, ,$*)) \
	SDC=constraints/picabo_acq/$(word 1,$(subst _, ,$*)).sdc REPORT=$@.next \
	    $(PNR_RUN) scripts/flat_timing.tcl > $(@D)/$*.log 2>&1 \
	    || { tail -20 $(@D)/$*.log; exit 1; }
	mv $@.next $@

# The top's side of every lane port at every instance against the lane's
# revised budget in the port budget document. The check first runs on
# altered copies of the reports, where every bad_* copy must fail.
.PHONY: check-budget
check-budget: $(FLAT_REPORTS) scripts/check_budget.py doc/budget.rst
	@rm -rf $(CHECKS)/budget
	python3 $(CASES)/make_budget_cases.py $(FLAT_TIMING) $(CHECKS)/budget
	@for input in $(CHECKS)/budget/bad_*/; do \
	    input=$${input%/}; name=$$(basename $$input); \
	    if python3 scripts/check_budget.py $$input doc/budget.rst > $$input.log; \
	    then cat $$input.log; echo "check-budget: $$name passed"; exit 1; fi; \
	    echo "check-budget: $$name fail  $$(grep -m1 '^FAIL\|^check_budget: FAIL' $$input.log)"; \
	done
	python3 scripts/check_budget.py $(FLAT_TIMING) doc/budget.rst

# The lanes' mean clock arrival against the top's, in the specification's
# window, after the check has failed on every altered copy of the reports.
.PHONY: check-clock-window
check-clock-window: $(FLAT_REPORTS) scripts/check_clock_window.py doc/spec.rst
	@rm -rf $(CHECKS)/clock_window
	python3 $(CASES)/make_clock_window_cases.py $(FLAT_TIMING) $(CHECKS)/clock_window
	@for input in $(CHECKS)/clock_window/bad_*/; do \
	    input=$${input%/}; name=$$(basename $$input); \
	    if python3 scripts/check_clock_window.py $$input doc/spec.rst > $$input.log; \
	    then cat $$input.log; echo "check-clock-window: $$name passed"; exit 1; fi; \
	    echo "check-clock-window: $$name fail  $$(grep -m1 'FAIL\|ERROR' $$input.log)"; \
	done
	python3 scripts/check_clock_window.py $(CHECKS)/clock_window/good_copy doc/spec.rst
	python3 scripts/check_clock_window.py $(FLAT_TIMING) doc/spec.rst

# The workload run's phase boundaries against release 1.1's, to the cycle.
# The check first fails on a reference with one boundary a cycle late and on
# a log that did not pass.
.PHONY: phase-log check-phases
phase-log: $(BUILD)/energy/phases.log

check-phases: $(BUILD)/energy/phases.log scripts/check_phases.py tests/phase/workload_phases.txt
	@rm -rf $(CHECKS)/phases; mkdir -p $(CHECKS)/phases
	@sed -e '/transform_end/s/cycle 26764/cycle 26765/' tests/phase/workload_phases.txt > $(CHECKS)/phases/bad_cycle.txt
	@grep -v 'BENCH PASS' $(BUILD)/energy/phases.log > $(CHECKS)/phases/bad_log.log
	@if python3 scripts/check_phases.py $(BUILD)/energy/phases.log $(CHECKS)/phases/bad_cycle.txt \
	    > $(CHECKS)/phases/bad_cycle.log; then echo "check-phases: bad_cycle passed"; exit 1; fi
	@echo "check-phases: bad_cycle fail  $$(grep -m1 '^FAIL' $(CHECKS)/phases/bad_cycle.log)"
	@if python3 scripts/check_phases.py $(CHECKS)/phases/bad_log.log tests/phase/workload_phases.txt \
	    > $(CHECKS)/phases/bad_log.out; then echo "check-phases: bad_log passed"; exit 1; fi
	@echo "check-phases: bad_log fail  $$(cat $(CHECKS)/phases/bad_log.out)"
	python3 scripts/check_phases.py $(BUILD)/energy/phases.log tests/phase/workload_phases.txt

# Sign-off power over the workload run's phase windows, each in a run of its
# own, and the tables by unit and class of both levels. The whole run's
# figures come from the levels' sign-off runs in $(BUILD)/signoff.
ENERGY         := $(BUILD)/energy
ENERGY_WINDOWS := capture transform ready search tail
.PHONY: energy-windows energy-tables energy-model
energy-windows:
	@mkdir -p $(ENERGY)
	@for level in $(LEVELS); do for window in $(ENERGY_WINDOWS); do \
	    echo "energy: $$level $$window"; \
	    signoff run signoff/energy/$${level}_$${window}.toml --only power -j $(THREADS) \
	        --out $(ENERGY)/$${level}_$${window} > $(ENERGY)/$${level}_$${window}.log 2>&1 \
	        || { tail -5 $(ENERGY)/$${level}_$${window}.log; exit 1; }; \
	done; done

energy-tables:
	@for level in $(LEVELS); do \
	    python3 scripts/energy_table.py --def $(BUILD)/$$level/pnr/6_final.def --title "$$level" \
	        --run whole=$(BUILD)/signoff/$$level \
	        $(foreach window,$(ENERGY_WINDOWS),--run $(window)=$(ENERGY)/$${level}_$(window)) \
	        > $(ENERGY)/$$level.tsv || exit 1; \
	    echo "energy: $(ENERGY)/$$level.tsv"; \
	done

# The phases' energy and the live-rate re-acquisition, from the windows, the
# whole runs and the waiting power
energy-model:
	python3 scripts/energy_model.py $(BUILD)/signoff $(ENERGY) $(WAIT_POWER)/wait_power.txt | tee $(ENERGY)/model.txt

# A group outside its budget passes here only while signoff/pending lists it
.PHONY: budget-targets
budget-targets:
	@mkdir -p $(BUILD)
	$(MAKE) --no-print-directory check-budget 2>&1 | tee $(BUILD)/check_budget.log || true
	python3 scripts/open_items.py check_budget signoff/pending $(BUILD)/check_budget.log

# The lane's revised port budget in the port budget document, from the flat
# reports. BUDGET_RUN names the layouts that they timed.
BUDGET_RUN ?= the layouts in $(BUILD)
.PHONY: port-budget
port-budget: $(FLAT_REPORTS)
	python3 scripts/port_budget.py $(FLAT_TIMING) doc/budget.rst --run "$(BUDGET_RUN)"

# The flat timing record of the layouts to be signed off, from the same
# reports. FLAT_COMMIT and FLAT_RUN name the commit and the run that made the
# layouts, and both must be given.
FLAT_COMMIT ?=
FLAT_RUN    ?=
.PHONY: flat-record
flat-record: $(FLAT_REPORTS)
	python3 scripts/flat_record.py $(FLAT_TIMING) doc/budget.rst --commit "$(FLAT_COMMIT)" --run "$(FLAT_RUN)"

clean:
	rm -rf $(addprefix $(BUILD)/,$(LEVELS) model bench handoff synth_area.txt)

FORCE:

# -----------------------------------------------------------------------------
# Own layout checks
# -----------------------------------------------------------------------------
# Each check first runs on its small inputs, where every bad_* input must
# fail and every good_* input must pass, then on the layout. The TopMetal2 and
# antenna inputs are committed under tests/cases and must equal what their
# generators write, and the others are made from the runs under check.
.PHONY: check-tm2 check-current check-ir-sum check-antenna-strict cases

CHECKS       := $(BUILD)/checks
CASES        := tests/cases
CURRENT_RUNS ?= $(BUILD)/signoff/search_lane $(BUILD)/signoff/picabo_acq
IR_RUNS      ?= $(BUILD)/signoff/search_lane $(BUILD)/signoff/picabo_acq

# Writes the committed inputs anew
cases:
	@for check in tm2 antenna; do \
	    rm -f $(CASES)/$$check/*.gds; \
	    $(PYTHON_EXE) $(CASES)/make_$${check}_cases.py $(CASES)/$$check || exit 1; \
	done

check-cases-%:
	@rm -rf $(CHECKS)/cases/$*
	$(PYTHON_EXE) $(CASES)/make_$*_cases.py $(CHECKS)/cases/$*
	diff -r $(CASES)/$* $(CHECKS)/cases/$*

check-tm2: check-cases-tm2 $(TOP_PNR)/6_final.gds
	@rm -rf $(CHECKS)/tm2; mkdir -p $(CHECKS)/tm2
	@for input in $(CASES)/tm2/*.gds; do \
	    name=$$(basename $$input .gds); \
	    if $(PYTHON_EXE) scripts/check_tm2_spacing.py $$input --top tm2_case > $(CHECKS)/tm2/$$name.log; \
	    then verdict=pass; else verdict=fail; fi; \
	    case $$name in bad_*) expected=fail ;; *) expected=pass ;; esac; \
	    echo "check-tm2: $$name $$verdict"; \
	    if [ $$verdict != $$expected ]; then cat $(CHECKS)/tm2/$$name.log; exit 1; fi; \
	done
	$(PYTHON_EXE) scripts/check_tm2_spacing.py $(TOP_PNR)/6_final.gds --top picabo_acq

check-current:
	@rm -rf $(CHECKS)/current
	$(PYTHON_EXE) $(CASES)/make_current_cases.py $(firstword $(CURRENT_RUNS)) $(CHECKS)/current
	@for input in $(CHECKS)/current/*/; do \
	    name=$$(basename $$input); lef=; \
	    if [ -f $$input/tech.lef ]; then lef="--tech-lef $$input/tech.lef"; fi; \
	    if $(PYTHON_EXE) scripts/check_current_density.py $$input $$lef > $(CHECKS)/current/$$name.log; \
	    then verdict=pass; else verdict=fail; fi; \
	    case $$name in bad_*) expected=fail ;; *) expected=pass ;; esac; \
	    echo "check-current: $$name $$verdict"; \
	    if [ $$verdict != $$expected ]; then cat $(CHECKS)/current/$$name.log; exit 1; fi; \
	done
	@for run in $(CURRENT_RUNS); do \
	    echo "check-current: $$run"; \
	    $(PYTHON_EXE) scripts/check_current_density.py $$run --lef $(KIT_LEFS) $(LANE_PNR)/search_lane.lef || exit 1; \
	done

# The sum of both levels' drops needs both sign-off runs, so it runs only
# with them and not in CI.
IR_SUM = $(PYTHON_EXE) scripts/check_ir_sum.py --lane-lef $(LANE_PNR)/search_lane.lef

check-ir-sum:
	@rm -rf $(CHECKS)/ir_sum
	$(PYTHON_EXE) $(CASES)/make_ir_sum_cases.py $(IR_RUNS) $(CHECKS)/ir_sum
	@for input in $(CHECKS)/ir_sum/*/; do \
	    input=$${input%/}; \
	    name=$$(basename $$input); \
	    if $(IR_SUM) --lane-run $$input/search_lane --top-run $$input/picabo_acq > $(CHECKS)/ir_sum/$$name.log; \
	    then verdict=pass; else verdict=fail; fi; \
	    case $$name in bad_*) expected=fail ;; *) expected=pass ;; esac; \
	    echo "check-ir-sum: $$name $$verdict"; \
	    if [ $$verdict != $$expected ]; then cat $(CHECKS)/ir_sum/$$name.log; exit 1; fi; \
	done
	$(IR_SUM) --lane-run $(word 1,$(IR_RUNS)) --top-run $(word 2,$(IR_RUNS))

# Antenna ratios of the assembled GDS. The top's GDS holds the lanes, so only
# the top is checked at sign-off, and ANTENNA_LEVELS="search_lane picabo_acq"
# adds the lane by itself. The deck takes about 25 minutes on the top, so CI
# leaves this check out.
ANTENNA_LEVELS ?= picabo_acq

check-antenna-strict: check-cases-antenna $(foreach level,$(ANTENNA_LEVELS),$(BUILD)/$(level)/pnr/6_final.gds)
	@rm -rf $(CHECKS)/antenna; mkdir -p $(CHECKS)/antenna
	@for input in $(CASES)/antenna/*.gds; do \
	    name=$$(basename $$input .gds); \
	    if $(PYTHON_EXE) scripts/check_antenna_strict.py $$input --top antenna_case \
	        --out $(CHECKS)/antenna/$$name > $(CHECKS)/antenna/$$name.log; \
	    then verdict=pass; else verdict=fail; fi; \
	    case $$name in bad_*) expected=fail ;; *) expected=pass ;; esac; \
	    echo "check-antenna-strict: $$name $$verdict"; \
	    if [ $$verdict != $$expected ]; then cat $(CHECKS)/antenna/$$name.log; exit 1; fi; \
	done
	head -c 2000 $(CHECKS)/antenna/good_short/antenna_case.lyrdb > $(CHECKS)/antenna/bad_cut_short.lyrdb
	! $(PYTHON_EXE) scripts/check_antenna_strict.py --report $(CHECKS)/antenna/bad_cut_short.lyrdb
	@for level in $(ANTENNA_LEVELS); do \
	    $(PYTHON_EXE) scripts/check_antenna_strict.py $(BUILD)/$$level/pnr/6_final.gds --top $$level \
	        --out $(BUILD)/$$level/antenna || failed=1; \
	done; \
	exit $${failed:-0}

# -----------------------------------------------------------------------------
# Lane transfers after idle
# -----------------------------------------------------------------------------
# The lane idle testbench runs first on altered copies of the lane, where every
# bad_* copy must fail with the line that its case names and every good_* copy
# must pass, then on the lane itself. A run that ends without its summary line
# fails the target whatever the case.
.PHONY: check-lane-idle

LANE_IDLE       := $(BUILD)/lane_idle
LANE_IDLE_FILES := tests/lane_idle/lane_idle.f

check-lane-idle:
	@rm -rf $(LANE_IDLE); mkdir -p $(LANE_IDLE)
	python3 $(CASES)/make_lane_idle_cases.py $(LANE_IDLE_FILES) $(LANE_IDLE)/cases
	@for input in $(LANE_IDLE)/cases/*/; do \
	    input=$${input%/}; name=$$(basename $$input); status=0; \
	    tools/lane_idle.sh $$input.log $$input/files.f $(THREADS) > $$input.summary || status=$$?; \
	    case $$status in 0) verdict=pass ;; 1) verdict=fail ;; *) verdict=no_run ;; esac; \
	    case $$name in bad_*) expected=fail ;; *) expected=pass ;; esac; \
	    echo "check-lane-idle: $$name $$verdict  $$(cat $$input.summary)"; \
	    if [ $$verdict = fail ]; then grep -m1 '^FAIL' $$input.log; fi; \
	    if [ $$verdict != $$expected ]; then grep -E '^(FAIL|ERROR)' $$input.log | head -20; exit 1; fi; \
	    if [ $$expected = fail ] && ! grep -Eq -f $$input/expected $$input.log; then \
	        echo "check-lane-idle: $$name failed without the line $$(cat $$input/expected)"; exit 1; \
	    fi; \
	done
	tools/lane_idle.sh $(LANE_IDLE)/lane_idle.log $(LANE_IDLE_FILES) $(THREADS) \
	    || { grep -E '^(FAIL|ERROR)' $(LANE_IDLE)/lane_idle.log | head -20; exit 1; }


# -----------------------------------------------------------------------------
# Hand-off
# -----------------------------------------------------------------------------
include flow/handoff.mk

# -----------------------------------------------------------------------------
# Equivalence with the release
# -----------------------------------------------------------------------------
# The top's RTL against that of release 1.1, register by register, with the
# lanes and banks cut out. The check also runs on a copy whose capture
# writer gate misses the edge after each beat, and must fail there. The
# two runs are independent, so make -j2 runs them side by side.
RELEASE_COMMIT := fdc69ac
RELEASE_EQ     := $(BUILD)/picabo_acq/release_equivalence
IDLE_CHANGED   := tests/equivalence/idle_changed.txt

.PHONY: equivalence-release-top release-top-bad release-top-good
equivalence-release-top: release-top-bad release-top-good

release-top-bad:
	@rm -rf $(RELEASE_EQ)/bad $(RELEASE_EQ)/bad_rtl; mkdir -p $(RELEASE_EQ)/bad_rtl
	cp rtl/top/*.sv $(RELEASE_EQ)/bad_rtl/
	sed -i 's/ || cw_we || !settled/ || !settled/' $(RELEASE_EQ)/bad_rtl/capture_writer.sv
	! cmp -s rtl/top/capture_writer.sv $(RELEASE_EQ)/bad_rtl/capture_writer.sv
	! tests/equivalence/release_top.sh $(RELEASE_COMMIT) $(RELEASE_EQ)/bad_rtl $(RELEASE_EQ)/bad $(IDLE_CHANGED) \
	    > $(RELEASE_EQ)/bad.log 2>&1
	grep -E '^  FAIL +u_capture_writer\.' $(RELEASE_EQ)/bad.log

release-top-good:
	@rm -rf $(RELEASE_EQ)/good; mkdir -p $(RELEASE_EQ)
	tests/equivalence/release_top.sh $(RELEASE_COMMIT) rtl/top $(RELEASE_EQ)/good $(IDLE_CHANGED) \
	    | tee $(RELEASE_EQ)/good.log

# The lane's RTL against that of release 1.1, with its memories modelled and
# the proof run on a sequential miter from reset. One bad copy's port gate
# misses the read data that returns after the last request, the other's
# engine goes idle with a valid result still in its last stage. Each must
# fail there. The bad copies take a shorter limit per check, because the
# engine's fault lies a whole pass deep and is found only as an undecided
# check. The runs use two cores each, so run them one after the other.
#
# The pair proof holds release 1.1 to its peak list invariant, which each
# run first proves on both lanes. Two bad copies break it. One controller
# leaves reset in the send state with an empty list, and the proof must
# show the counterexample. The other peak tracker ranks two samples of equal
# power alike, which leaves a hole in the list only after a whole pass, and
# the proof must fail at its step.
RELEASE_LANE_EQ   := $(BUILD)/search_lane/release_equivalence
IDLE_CHANGED_LANE := tests/equivalence/idle_changed_lane.txt

.PHONY: equivalence-release-lane release-lane-bad release-lane-bad-engine release-lane-good \
        release-lane-bad-invariant release-lane-bad-order
equivalence-release-lane: release-lane-bad-invariant release-lane-bad-order release-lane-bad \
                          release-lane-bad-engine release-lane-good

release-lane-bad-invariant:
	@rm -rf $(RELEASE_LANE_EQ)/bad_invariant $(RELEASE_LANE_EQ)/bad_invariant_rtl
	@mkdir -p $(RELEASE_LANE_EQ)/bad_invariant_rtl
	cp rtl/lane/*.sv $(RELEASE_LANE_EQ)/bad_invariant_rtl/
	sed -i 's/^      state        <= ST_IDLE;/      state        <= ST_SEND;/' \
	    $(RELEASE_LANE_EQ)/bad_invariant_rtl/lane_ctrl.sv
	! cmp -s rtl/lane/lane_ctrl.sv $(RELEASE_LANE_EQ)/bad_invariant_rtl/lane_ctrl.sv
	! LANE_INVARIANT_ONLY=1 tests/equivalence/release_lane.sh $(RELEASE_COMMIT) \
	    $(RELEASE_LANE_EQ)/bad_invariant_rtl $(RELEASE_LANE_EQ)/bad_invariant $(IDLE_CHANGED_LANE) \
	    > $(RELEASE_LANE_EQ)/bad_invariant.log 2>&1
	grep -E '^invariant_proof: gold: PASS' $(RELEASE_LANE_EQ)/bad_invariant.log
	grep -E '^invariant_proof: gate: FAIL, u_lane_invariant\.broken_send rises' \
	    $(RELEASE_LANE_EQ)/bad_invariant.log

release-lane-bad-order:
	@rm -rf $(RELEASE_LANE_EQ)/bad_order $(RELEASE_LANE_EQ)/bad_order_rtl
	@mkdir -p $(RELEASE_LANE_EQ)/bad_order_rtl
	cp rtl/lane/*.sv $(RELEASE_LANE_EQ)/bad_order_rtl/
	sed -i 's/(sum_power\[k\] >= sum_power\[i\]);/(sum_power[k] > sum_power[i]);/' \
	    $(RELEASE_LANE_EQ)/bad_order_rtl/peak_tracker.sv
	! cmp -s rtl/lane/peak_tracker.sv $(RELEASE_LANE_EQ)/bad_order_rtl/peak_tracker.sv
	! LANE_INVARIANT_ONLY=1 tests/equivalence/release_lane.sh $(RELEASE_COMMIT) \
	    $(RELEASE_LANE_EQ)/bad_order_rtl $(RELEASE_LANE_EQ)/bad_order $(IDLE_CHANGED_LANE) \
	    > $(RELEASE_LANE_EQ)/bad_order.log 2>&1
	grep -E '^invariant_proof: gold: PASS' $(RELEASE_LANE_EQ)/bad_order.log
	grep -E '^invariant_proof: gate: FAIL, no counterexample .* not inductive' $(RELEASE_LANE_EQ)/bad_order.log

release-lane-bad:
	@rm -rf $(RELEASE_LANE_EQ)/bad $(RELEASE_LANE_EQ)/bad_rtl; mkdir -p $(RELEASE_LANE_EQ)/bad_rtl
	cp rtl/lane/*.sv $(RELEASE_LANE_EQ)/bad_rtl/
	sed -i 's/ || active || rd_data_valid_q),/ || active),/' $(RELEASE_LANE_EQ)/bad_rtl/product_port.sv
	! cmp -s rtl/lane/product_port.sv $(RELEASE_LANE_EQ)/bad_rtl/product_port.sv
	! LANE_PROOF_SECONDS=30 tests/equivalence/release_lane.sh $(RELEASE_COMMIT) $(RELEASE_LANE_EQ)/bad_rtl \
	    $(RELEASE_LANE_EQ)/bad $(IDLE_CHANGED_LANE) > $(RELEASE_LANE_EQ)/bad.log 2>&1
	grep -E '^  FAIL +u_product_port\.' $(RELEASE_LANE_EQ)/bad.log

release-lane-bad-engine:
	@rm -rf $(RELEASE_LANE_EQ)/bad_engine $(RELEASE_LANE_EQ)/bad_engine_rtl
	@mkdir -p $(RELEASE_LANE_EQ)/bad_engine_rtl
	cp rtl/lane/*.sv $(RELEASE_LANE_EQ)/bad_engine_rtl/
	sed -i 's/ || item_sum.valid || item_result.valid;/ || item_sum.valid;/' $(RELEASE_LANE_EQ)/bad_engine_rtl/fft_engine.sv
	! cmp -s rtl/lane/fft_engine.sv $(RELEASE_LANE_EQ)/bad_engine_rtl/fft_engine.sv
	! LANE_PROOF_SECONDS=30 tests/equivalence/release_lane.sh $(RELEASE_COMMIT) $(RELEASE_LANE_EQ)/bad_engine_rtl \
	    $(RELEASE_LANE_EQ)/bad_engine $(IDLE_CHANGED_LANE) > $(RELEASE_LANE_EQ)/bad_engine.log 2>&1
	grep -E '^  FAIL +u_fft_engine\.' $(RELEASE_LANE_EQ)/bad_engine.log

release-lane-good:
	@rm -rf $(RELEASE_LANE_EQ)/good; mkdir -p $(RELEASE_LANE_EQ)
	tests/equivalence/release_lane.sh $(RELEASE_COMMIT) rtl/lane $(RELEASE_LANE_EQ)/good $(IDLE_CHANGED_LANE) \
	    | tee $(RELEASE_LANE_EQ)/good.log
