# =============================================================================
# wait_power.mk
# Power of the block waiting in CAPTURE, and its check
# =============================================================================
# activity_run, which holds the simulator's command line, stands in the
# tools' make include.

.PHONY: wait-power wait-power-check

# -----------------------------------------------------------------------------
# Layout and windows
# -----------------------------------------------------------------------------
# WAIT_LAYOUT is the build folder whose final layouts are read, and
# WAIT_POWER the folder written.
WAIT_LAYOUT ?= $(BUILD)
WAIT_POWER  ?= $(BUILD)/wait_power

WAIT_NETLISTS   = $(WAIT_LAYOUT)/picabo_acq/pnr/6_final.v $(WAIT_LAYOUT)/search_lane/pnr/6_final.v
WAIT_LANE_SPEF ?= $(WAIT_LAYOUT)/search_lane/pnr/6_final.typ.spef
WAIT_TOP_SPEF  ?= $(WAIT_LAYOUT)/picabo_acq/pnr/6_final.typ.spef
WAIT_LANE_LIB   = $(WAIT_LAYOUT)/search_lane/pnr/search_lane_typ.lib

# The waiting bench enters CAPTURE near 190 ns, so its window starts some
# 230 cycles later and holds 7,680 cycles.
WAIT_WINDOW ?= 2000 62000

# Windows of the workload run whose sign-off figures are known: the lanes
# idle while the top transforms, and the top in READY without its lanes.
CHECK_LANE_WINDOW ?= 32103.414 209138.958
CHECK_TOP_WINDOW  ?= 209138.958 216802.530
CHECK_LANE_MW     ?= 4.911
CHECK_TOP_MW      ?= 15.251
CHECK_PERCENT     ?= 3

# -----------------------------------------------------------------------------
# Power read
# -----------------------------------------------------------------------------
# $(call power_read,LEVEL,VCD,SCOPE,WINDOW,REPORT)
define power_read
	LEVEL=$(1) NETLIST=$(WAIT_LAYOUT)/$(1)/pnr/6_final.v \
	SPEF=$(if $(filter search_lane,$(1)),$(WAIT_LANE_SPEF),$(WAIT_TOP_SPEF)) LANE_LIB=$(WAIT_LANE_LIB) \
	VCD=$(2) SCOPE=$(3) FROM_NS=$(word 1,$(4)) TO_NS=$(word 2,$(4)) REPORT=$(5) \
	    sta -no_init -exit scripts/wait_power.tcl > $(basename $(5)).sta.log 2>&1 \
	    || { tail -5 $(basename $(5)).sta.log; exit 1; }
endef

# $(call total_mw,REPORT) is the total of a report in mW
total_mw = $$(awk '$$1 == "total" { print $$5 }' $(1))

# -----------------------------------------------------------------------------
# Waiting block
# -----------------------------------------------------------------------------
# The typical-corner copies of the extractions come with the typical views.
wait-power: $(WAIT_LAYOUT)/search_lane/pnr/search_lane_typ.lib $(WAIT_LAYOUT)/picabo_acq/pnr/picabo_acq_typ.lib
	@mkdir -p $(WAIT_POWER)
	$(call activity_run,tests/phase/wait_gate.f,wait_tb,$(WAIT_POWER)/wait.vcd,both,$(word 1,$(WAIT_WINDOW)),$(word 2,$(WAIT_WINDOW)),$(WAIT_NETLISTS))
	$(call power_read,search_lane,$(WAIT_POWER)/wait.vcd,wait_tb/dut/u_lane0,$(WAIT_WINDOW),$(WAIT_POWER)/wait_lane.rpt)
	$(call power_read,picabo_acq,$(WAIT_POWER)/wait.vcd,wait_tb/dut,$(WAIT_WINDOW),$(WAIT_POWER)/wait_top.rpt)
	@lane=$(call total_mw,$(WAIT_POWER)/wait_lane.rpt); top=$(call total_mw,$(WAIT_POWER)/wait_top.rpt); \
	{ echo "Power while waiting in CAPTURE, layouts of $(WAIT_LAYOUT)"; echo; \
	  printf '%-34s %8.3f mW\n' "lane (u_lane0)" $$lane "top without lanes" $$top; \
	  printf '%-34s %8.3f mW\n' "block, four lanes alike" $$(echo "$$top + 4 * $$lane" | bc -l); \
	  echo; cat $(WAIT_POWER)/wait_lane.rpt; echo; cat $(WAIT_POWER)/wait_top.rpt; } > $(WAIT_POWER)/wait_power.txt
	@cat $(WAIT_POWER)/wait_power.txt
	rm -f $(WAIT_POWER)/wait.vcd

# -----------------------------------------------------------------------------
# Check against the sign-off's windows
# -----------------------------------------------------------------------------
# The same read on two windows of the locked testbench's workload run, whose
# totals must lie within CHECK_PERCENT of the sign-off's figures.
wait-power-check:
	@mkdir -p $(WAIT_POWER)
	$(call activity_run,tests/phase/bench_gate.f,picabo_tb,$(WAIT_POWER)/check_lane.vcd,lane,$(word 1,$(CHECK_LANE_WINDOW)),$(word 2,$(CHECK_LANE_WINDOW)),$(WAIT_NETLISTS),+test=workload +period_ns=7.8125)
	$(call activity_run,tests/phase/bench_gate.f,picabo_tb,$(WAIT_POWER)/check_top.vcd,top,$(word 1,$(CHECK_TOP_WINDOW)),$(word 2,$(CHECK_TOP_WINDOW)),$(WAIT_NETLISTS),+test=workload +period_ns=7.8125)
	$(call power_read,search_lane,$(WAIT_POWER)/check_lane.vcd,picabo_tb/dut/u_lane0,$(CHECK_LANE_WINDOW),$(WAIT_POWER)/check_lane.rpt)
	$(call power_read,picabo_acq,$(WAIT_POWER)/check_top.vcd,picabo_tb/dut,$(CHECK_TOP_WINDOW),$(WAIT_POWER)/check_top.rpt)
	rm -f $(WAIT_POWER)/check_lane.vcd $(WAIT_POWER)/check_top.vcd
	@lane=$(call total_mw,$(WAIT_POWER)/check_lane.rpt); top=$(call total_mw,$(WAIT_POWER)/check_top.rpt); \
	{ printf '%-18s %-24s %9s %9s %8s\n' read window "mW" "sign-off" "diff %"; \
	  printf '%-18s %-24s %9.3f %9.3f %8.2f\n' lane "$(CHECK_LANE_WINDOW)" $$lane $(CHECK_LANE_MW) \
	      $$(echo "100 * ($$lane - $(CHECK_LANE_MW)) / $(CHECK_LANE_MW)" | bc -l); \
	  printf '%-18s %-24s %9.3f %9.3f %8.2f\n' "top without lanes" "$(CHECK_TOP_WINDOW)" $$top $(CHECK_TOP_MW) \
	      $$(echo "100 * ($$top - $(CHECK_TOP_MW)) / $(CHECK_TOP_MW)" | bc -l); } > $(WAIT_POWER)/check.txt
	@cat $(WAIT_POWER)/check.txt
	@awk 'NR > 1 && ($$NF > $(CHECK_PERCENT) || $$NF < -$(CHECK_PERCENT)) { bad = 1 } END { exit bad }' $(WAIT_POWER)/check.txt \
	    || { echo "wait-power-check: a total is more than $(CHECK_PERCENT) % from the sign-off's"; exit 1; }
