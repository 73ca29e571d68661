# =============================================================================
# tools.mk
# Synthesis, layout, simulation and equivalence commands
# =============================================================================
# Every command line of the team's four tools stands here, so that another
# tool set needs only this file, the synthesis script and the hooks.

THREADS ?= 6
KIT_REF := $(PDK_ROOT)/ihp-sg13g2/libs.ref

SLOW_LIBS := $(KIT_REF)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
             $(KIT_REF)/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib \
             $(KIT_REF)/sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_slow_1p08V_125C.lib

# -----------------------------------------------------------------------------
# Synthesis
# -----------------------------------------------------------------------------
SYNTH_VERSION := $(shell gatesyn --version 2>/dev/null)

$(LANE_SYNTH)/inputs.sha256: FORCE
	@scripts/stamp.sh $@ "$(SYNTH_VERSION)" -- tools/synth.tcl $(LANE_RTL) constraints/search_lane/*.sdc

$(LANE_SYNTH)/search_lane.v: $(LANE_SYNTH)/inputs.sha256
	gatesyn tools/synth.tcl -top search_lane -out $(LANE_SYNTH) -sdc constraints/search_lane/flow.sdc \
	    -threads $(THREADS) -- $(LANE_RTL) 2>&1 | tee $(LANE_SYNTH)/synth.log

$(TOP_SYNTH)/inputs.sha256: FORCE
	@scripts/stamp.sh $@ "$(SYNTH_VERSION)" -- tools/synth.tcl $(TOP_RTL) constraints/picabo_acq/*.sdc

$(TOP_SYNTH)/picabo_acq.v: $(TOP_SYNTH)/inputs.sha256
	gatesyn tools/synth.tcl -top picabo_acq -out $(TOP_SYNTH) -sdc constraints/picabo_acq/flow.sdc \
	    -blackbox search_lane -threads $(THREADS) -- $(TOP_RTL) 2>&1 | tee $(TOP_SYNTH)/synth.log

# -----------------------------------------------------------------------------
# Place and route
# -----------------------------------------------------------------------------
# The layout scripts hold OpenROAD commands only. Settings that this tool
# needs beyond them are hooks, which the scripts source from FLOW_HOOKS.
PNR_VERSION := $(shell laypnr -version 2>/dev/null)
PNR_RUN      = laypnr -no_init -no_splash -threads $(THREADS) -exit
export FLOW_HOOKS := $(CURDIR)/tools/hooks

# -----------------------------------------------------------------------------
# Simulation
# -----------------------------------------------------------------------------
SIM_VERSION := $(shell poppy --version 2>/dev/null)

$(BUILD)/model/inputs.sha256: FORCE
	@scripts/stamp.sh $@ "$(SIM_VERSION)" -- tests/model/model_check.f \
	    $$(sed -e 's/#.*//' tests/model/model_check.f)

$(BUILD)/model/model_check.passed: $(BUILD)/model/inputs.sha256
	rm -f $@
	poppy sim -f tests/model/model_check.f --top model_check_tb --threads $(THREADS) 2>&1 \
	    | tee $(BUILD)/model/model_check.log
	grep -Eq '^[0-9]+ passed, 0 failed$$' $(BUILD)/model/model_check.log
	touch $@

# Saturation of a matched signal in the model's lane arithmetic, for the
# figures of Picabo-ACQ Specification, section 4.7
.PHONY: saturation-figures
saturation-figures:
	@mkdir -p $(BUILD)/model
	poppy sim model/picabo_model_pkg.sv tests/model/saturation_probe.sv --top saturation_probe 2>&1 \
	    | tee $(BUILD)/model/saturation.log | grep '^SUMMARY'
	test $$(grep -c '^SUMMARY' $(BUILD)/model/saturation.log) -eq 6

$(BUILD)/bench/inputs.sha256: FORCE
	@scripts/stamp.sh $@ "$(SIM_VERSION)" $(BENCH_RUNS) -- designs/picabo_acq.json tb/bench.f \
	    $(TOP_RTL) $(BENCH_FILES)

$(BUILD)/bench/bench.passed: $(BUILD)/bench/inputs.sha256
	rm -f $@
	tools/bench.sh $(BUILD)/bench tb/bench.f picabo_tb 7.8125 $(BENCH_RUNS)
	touch $@

# -----------------------------------------------------------------------------
# Equivalence
# -----------------------------------------------------------------------------
EQ_VERSION := $(shell eqcheck --version 2>/dev/null)

# The last netlist of the flow: the placed layout once it exists, else the
# synthesized netlist.
eq_layout  = $(lastword $(foreach stage,3_place 6_final,$(if $(wildcard $(BUILD)/$(1)/pnr/$(stage).odb),$(BUILD)/$(1)/pnr/$(stage).def)))
eq_netlist = $(if $(call eq_layout,$(1)),$(BUILD)/$(1)/equivalence/layout.v,$(BUILD)/$(1)/synth/$(1).v)

eq_views = $(if $(filter picabo_acq,$(1)),$(BUILD)/search_lane/pnr/search_lane)

$(BUILD)/%/equivalence/layout.v: FORCE
	@mkdir -p $(@D)
	LAYOUT_DEF=$(call eq_layout,$*) BLOCK_VIEWS="$(call eq_views,$*)" NETLIST_OUT=$@.next \
	    $(PNR_RUN) scripts/def_netlist.tcl > $(@D)/layout.log 2>&1
	@cmp -s $@.next $@ && rm $@.next || mv $@.next $@

$(BUILD)/search_lane/equivalence/inputs.sha256: FORCE $(call eq_netlist,search_lane)
	@scripts/stamp.sh $@ "$(EQ_VERSION)" "$(SYNTH_VERSION)" -- tools/eqcheck.sh $(LANE_RTL) \
	    $(call eq_netlist,search_lane) $(LANE_SYNTH)/search_lane.v

$(BUILD)/search_lane/equivalence/passed: $(BUILD)/search_lane/equivalence/inputs.sha256 $(LANE_SYNTH)/search_lane.v
	rm -f $@
	tools/eqcheck.sh -top search_lane -netlist $(call eq_netlist,search_lane) -stages $(LANE_SYNTH)/stages \
	    -out $(@D) -threads $(THREADS) -- $(LANE_RTL)
	touch $@

$(BUILD)/picabo_acq/equivalence/inputs.sha256: FORCE $(call eq_netlist,picabo_acq)
	@scripts/stamp.sh $@ "$(EQ_VERSION)" "$(SYNTH_VERSION)" -- tools/eqcheck.sh $(TOP_RTL) \
	    $(call eq_netlist,picabo_acq) $(TOP_SYNTH)/picabo_acq.v

$(BUILD)/picabo_acq/equivalence/passed: $(BUILD)/picabo_acq/equivalence/inputs.sha256 $(TOP_SYNTH)/picabo_acq.v
	rm -f $@
	tools/eqcheck.sh -top picabo_acq -netlist $(call eq_netlist,picabo_acq) -stages $(TOP_SYNTH)/stages \
	    -blackbox search_lane -out $(@D) -threads $(THREADS) -- $(TOP_RTL)
	touch $@

# -----------------------------------------------------------------------------
# Netlist and read loop simulations
# -----------------------------------------------------------------------------
# Phase boundaries of the workload run, printed by the phase probe bound into
# the top beside the testbench
$(BUILD)/energy/phases.log: $(BUILD)/bench/inputs.sha256 tests/phase/phase_probe.sv
	@mkdir -p $(@D)
	poppy sim -f tb/bench.f tests/phase/phase_probe.sv --top picabo_tb --threads $(THREADS) \
	    +test=workload +period_ns=7.8125 > $@.next 2>&1
	mv $@.next $@

.PHONY: scan-flush reset-xcheck read-loop sim-checks-fail

GATE_CELLS   := $(KIT_REF)/sg13g2_stdcell/verilog/sg13g2_stdcell.v
LANE_NETLIST  = $(call eq_netlist,search_lane)
TOP_NETLISTS  = $(call eq_netlist,picabo_acq) $(call eq_netlist,search_lane)

scan-flush: $(LANE_NETLIST) $(TOP_NETLISTS)
	tools/scan_flush.sh -out $(BUILD)/gate/search_lane/scan_flush search_lane $(LANE_NETLIST)
	tools/scan_flush.sh -out $(BUILD)/gate/picabo_acq/scan_flush picabo_acq $(TOP_NETLISTS)

reset-xcheck: $(LANE_NETLIST) $(TOP_NETLISTS)
	tools/reset_xcheck.sh -out $(BUILD)/gate/search_lane/reset_xcheck search_lane $(LANE_NETLIST)
	tools/reset_xcheck.sh -out $(BUILD)/gate/picabo_acq/reset_xcheck picabo_acq $(TOP_NETLISTS)

read-loop:
	@mkdir -p $(BUILD)/read_loop
	poppy sim -f tests/readloop/read_loop.f --top read_loop_tb --threads $(THREADS) \
	    > $(BUILD)/read_loop/read_loop.log 2>&1 || { grep -E '^(FAIL|ERROR)' $(BUILD)/read_loop/read_loop.log; exit 1; }
	grep -E '^(INFO  lane|FIGURE)' $(BUILD)/read_loop/read_loop.log
	grep -qx 'BENCH PASS' $(BUILD)/read_loop/read_loop.log

# Each check must fail on a netlist copy with one fault, and the read loop
# bench on a limit below the measured loop.
FAULTS := $(BUILD)/gate/faults

sim-checks-fail: $(LANE_NETLIST) $(TOP_NETLISTS)
	@mkdir -p $(FAULTS)
	python3 scripts/netlist_fault.py $(LANE_NETLIST) $(FAULTS)/lane_unstitched.v --top search_lane \
	    --cells $(GATE_CELLS) --unstitch 2
	! tools/scan_flush.sh -out $(FAULTS)/lane_unstitched search_lane $(FAULTS)/lane_unstitched.v
	grep -Eq '^chain +2 .*FAIL' $(FAULTS)/lane_unstitched/scan_flush.log
	python3 scripts/netlist_fault.py $(call eq_netlist,picabo_acq) $(FAULTS)/top_hold.v --top picabo_acq \
	    --cells $(GATE_CELLS) --hold 1
	! tools/scan_flush.sh -out $(FAULTS)/top_hold picabo_acq $(FAULTS)/top_hold.v $(LANE_NETLIST)
	grep -Eq '^chain +1 .*FAIL' $(FAULTS)/top_hold/scan_flush.log
	python3 scripts/netlist_fault.py $(LANE_NETLIST) $(FAULTS)/lane_no_reset.v --top search_lane \
	    --cells $(GATE_CELLS) --no-reset rd_valid
	! tools/reset_xcheck.sh -out $(FAULTS)/lane_no_reset search_lane $(FAULTS)/lane_no_reset.v
	grep -q '^control rd_valid FAIL' $(FAULTS)/lane_no_reset/reset_xcheck.log
	python3 scripts/netlist_fault.py $(call eq_netlist,picabo_acq) $(FAULTS)/top_no_reset.v --top picabo_acq \
	    --cells $(GATE_CELLS) --no-reset res_tvalid
	! tools/reset_xcheck.sh -out $(FAULTS)/top_no_reset picabo_acq $(FAULTS)/top_no_reset.v $(LANE_NETLIST)
	grep -q '^control res_tvalid FAIL' $(FAULTS)/top_no_reset/reset_xcheck.log
	! poppy sim -f tests/readloop/read_loop.f --top read_loop_tb --threads $(THREADS) +read_loop_limit=4 \
	    > $(FAULTS)/read_loop_limit.log 2>&1
	grep -q '^FAIL .*over the limit of 4' $(FAULTS)/read_loop_limit.log

# -----------------------------------------------------------------------------
# Activity windows on the final netlists
# -----------------------------------------------------------------------------
# $(call activity_run,FILE_LIST,TOP,VCD,SCOPE,FROM_NS,TO_NS,NETLISTS,PLUSARGS)
# runs a bench on both levels' final netlists and dumps one window of it. The
# run stops at the window's end, and its log lies beside the dump.
define activity_run
	@mkdir -p $(dir $(3))
	poppy sim -f $(1) $(7) --top $(2) --top activity_window -nospecify --threads $(THREADS) $(8) \
	    +activity_vcd=$(3) +activity_scope=$(4) +activity_from_ns=$(5) +activity_to_ns=$(6) \
	    > $(basename $(3)).log 2>&1 || { tail -20 $(basename $(3)).log; rm -f $(3); exit 1; }
	grep -q '^ACTIVITY window' $(basename $(3)).log || { rm -f $(3); exit 1; }
endef

# -----------------------------------------------------------------------------
# Mutant proofs
# -----------------------------------------------------------------------------
# Each mutation of scripts/mutate_rtl.py is synthesized and compared with the
# unchanged RTL, both inside their module of tests/mutants/harness.sv, in the
# functional mode. A proof must end equivalent and each fault different. No
# answer or a refused input fails the target.
#
# eqcheck finds no register relation for upper_word_unreset, whose upper_word
# pair is equal only while the port is active, and ends without an answer at
# any budget. That proof runs by k-induction with the open tools instead, and
# that proof must also find upper_word_not_cleared.
#
# The top's read_xbar mutants match only through the held A_DOUT of the bank
# macros, which eqcheck cuts out. They run with the open tools on the banks
# and read_xbar, with a model of the macro pins.
.PHONY: mutant-proofs

MUTANTS          := $(BUILD)/mutants
MUTANT_KEYS      := -hold test_mode=0 -key 'race: hold' -key 'unset_registers: chosen_after_reset' \
                    -key 'control_rule: off'
INDUCTION_PROOFS := upper_word_unreset
BANK_PROOFS      := read_done_stuck_high bank2_read_enable_stuck bank2_read_enable_idle \
                    read_done_stuck_low bank2_write_loaded

mutant-proofs:
	@mkdir -p $(MUTANTS); : > $(MUTANTS)/verdicts.txt
	@python3 scripts/mutate_rtl.py --list > $(MUTANTS)/list.txt
	@while read -r name top expected; do \
	    python3 scripts/mutate_rtl.py $$name $(MUTANTS)/$$name; \
	    status=0; \
	    if echo " $(INDUCTION_PROOFS) " | grep -q " $$name "; then \
	        tests/mutants/product_port_proof.sh $(MUTANTS)/$$name || status=$$?; \
	    elif echo " $(BANK_PROOFS) " | grep -q " $$name "; then \
	        TMPDIR=/tmp tests/mutants/bank_read_path_proof.sh $(MUTANTS)/$$name || status=$$?; \
	    else \
	        tools/mutant_eq.sh -top $$top -sdc constraints/search_lane/flow.sdc -out $(MUTANTS)/$$name \
	            $(MUTANT_KEYS) -threads 1 -wall 900 -golden $(LANE_RTL) tests/mutants/harness.sv \
	            -mutated $$(cat $(MUTANTS)/$$name/files.txt) tests/mutants/harness.sv || status=$$?; \
	    fi; \
	    case $$status in 0) verdict=equivalent ;; 1) verdict=different ;; *) verdict=no_answer ;; esac; \
	    printf '%-24s %-22s %-11s expected %s\n' $$name $$top $$verdict $$expected | tee -a $(MUTANTS)/verdicts.txt; \
	done < $(MUTANTS)/list.txt
	@status=0; tests/mutants/product_port_proof.sh $(MUTANTS)/upper_word_not_cleared || status=$$?; \
	    test $$status -eq 1 || { echo "mutant-proofs: the induction proof misses upper_word_not_cleared" >&2; exit 1; }
	@awk '$$3 != $$5 { bad = 1 } END { exit bad }' $(MUTANTS)/verdicts.txt
