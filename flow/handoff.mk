# =============================================================================
# handoff.mk
# Hand-off folder of both levels for chip integration
# =============================================================================

.PHONY: handoff

HANDOFF        := $(BUILD)/handoff
HANDOFF_LIST   := flow/handoff_files.txt
HANDOFF_CHECKS := $(BUILD)/checks/handoff
MODES          := func capture shift
TECH_LEF       := $(KIT)/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef

# Capacitance unit of each corner's SPEF: maximum RC at slow, minimum at
# fast, the extraction itself at typical
SPEF_SCALE_slow := 1.12
SPEF_SCALE_typ  := 1
SPEF_SCALE_fast := 0.88

LANE_HANDOFF_INPUTS := $(LANE_PNR)/search_lane.lef $(LANE_PNR)/6_final.gds $(LANE_PNR)/6_final.v \
                       $(LANE_PNR)/6_final.spef $(foreach corner,$(CORNERS),$(LANE_PNR)/search_lane_$(corner).lib)
TOP_HANDOFF_INPUTS  := $(TOP_PNR)/picabo_acq.lef $(TOP_PNR)/6_final.gds $(TOP_PNR)/6_final.v \
                       $(TOP_PNR)/6_final.spef $(foreach corner,$(CORNERS),$(TOP_PNR)/picabo_acq_$(corner).lib)

# -----------------------------------------------------------------------------
# Copies of one level
# -----------------------------------------------------------------------------

# $(call handoff_level,LEVEL,PNR) copies the views, netlist, GDS and mode
# constraints of LEVEL and writes its SPEF of each corner.
define handoff_level
	@mkdir -p $(HANDOFF)/$(1)/sdc
	cp $(2)/$(1).lef $(HANDOFF)/$(1)/$(1).lef
	cp $(2)/6_final.gds $(HANDOFF)/$(1)/$(1).gds
	cp $(2)/6_final.v $(HANDOFF)/$(1)/$(1).v
	cp $(foreach corner,$(CORNERS),$(2)/$(1)_$(corner).lib) $(HANDOFF)/$(1)/
	cp $(foreach mode,$(MODES) $(1),constraints/$(1)/$(mode).sdc) $(HANDOFF)/$(1)/sdc/
	for scale in $(foreach corner,$(CORNERS),$(corner):$(SPEF_SCALE_$(corner))); do \
	    python3 scripts/spef_corner.py $(2)/6_final.spef $(HANDOFF)/$(1)/$(1)_$${scale%%:*}.spef \
	        --factor $${scale#*:}; \
	done
endef

# -----------------------------------------------------------------------------
# Own checks on small inputs
# -----------------------------------------------------------------------------

# $(call expect_verdicts,CHECK,LOG_PATTERN) closes a loop over case NAME whose
# run set verdict: a bad_* case must fail with a line of the check's own,
# and a good_* case must pass.
define expect_verdicts
	case $$name in bad_*) expected=fail ;; *) expected=pass ;; esac; \
	echo "$(1): $$name $$verdict  $$(grep -h -m1 '$(2)' $$log)"; \
	if [ $$verdict != $$expected ] || { [ $$verdict = fail ] && ! grep -q '$(2)' $$log; }; then \
	    cat $$log; exit 1; \
	fi
endef

READ_BACK_CASE = DESIGN=handoff_case TECH_LEF=$(TECH_LEF) LEF=$$input/handoff_case.lef \
                 NETLIST=$$input/handoff_case.v LIBS="$(foreach corner,$(CORNERS),$(corner) \
                 $$input/handoff_case_$(corner).lib)"

MANIFEST_CASE = python3 scripts/handoff_manifest.py $$input/handoff --expect $$input/expected.txt \
                --out $$input/handoff/manifest.txt --signoff $$input/signoff.toml --build $$input/build

# -----------------------------------------------------------------------------
# Hand-off
# -----------------------------------------------------------------------------

# The top's sign-off reads the lane's views from the paths in its
# configuration, with build/ standing for BUILD, and the manifest fails
# unless the folder's lane views equal them.
handoff: flat-timing $(LANE_HANDOFF_INPUTS) $(TOP_HANDOFF_INPUTS) doc/budget.rst $(HANDOFF_LIST)
	rm -rf $(HANDOFF) $(HANDOFF_CHECKS)
	$(call handoff_level,search_lane,$(LANE_PNR))
	$(call handoff_level,picabo_acq,$(TOP_PNR))
	@mkdir -p $(HANDOFF)/budget/flat
	cp doc/budget.rst $(HANDOFF)/budget/
	cp $(FLAT_REPORTS) $(HANDOFF)/budget/flat/

	python3 tests/cases/handoff/make_cases.py $(HANDOFF_CHECKS)
	@for input in $(HANDOFF_CHECKS)/read_back/*/; do \
	    input=$${input%/}; name=$$(basename $$input); log=$$input.log; \
	    if $(READ_BACK_CASE) $(PNR_RUN) scripts/read_back.tcl > $$log 2>&1; \
	    then verdict=pass; else verdict=fail; fi; \
	    $(call expect_verdicts,read-back,^read back: FAIL); \
	done
	@for input in $(HANDOFF_CHECKS)/manifest/*/; do \
	    input=$${input%/}; name=$$(basename $$input); log=$$input.log; \
	    if $(MANIFEST_CASE) > $$log 2>&1; then verdict=pass; else verdict=fail; fi; \
	    $(call expect_verdicts,manifest,^handoff_manifest: FAIL); \
	done

	@for level in $(LEVELS); do \
	    DESIGN=$$level TECH_LEF=$(TECH_LEF) LEF=$(HANDOFF)/$$level/$$level.lef NETLIST=$(HANDOFF)/$$level/$$level.v \
	    LIBS="$(foreach corner,$(CORNERS),$(corner) $(HANDOFF)/$$level/$${level}_$(corner).lib)" \
	        $(PNR_RUN) scripts/read_back.tcl > $(HANDOFF_CHECKS)/read_back_$$level.log 2>&1 \
	        || { tail -20 $(HANDOFF_CHECKS)/read_back_$$level.log; exit 1; }; \
	    grep '^read back:' $(HANDOFF_CHECKS)/read_back_$$level.log; \
	done
	python3 scripts/handoff_manifest.py $(HANDOFF) --expect $(HANDOFF_LIST) --out $(HANDOFF)/manifest.txt \
	    --signoff signoff/picabo_acq.toml --build $(BUILD)
