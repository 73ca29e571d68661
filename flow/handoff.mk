# =============================================================================
# handoff.mk
# Hand-off folder of both levels for chip integration
# =============================================================================

.PHONY: handoff handoff-sdc

HANDOFF        := $(BUILD)/handoff
HANDOFF_LIST   := flow/handoff_files.txt
HANDOFF_CHECKS := $(BUILD)/checks/handoff
MODES          := func capture shift
TECH_LEF       := $(KIT)/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef
STA_RUN        := sta -no_init -no_splash -exit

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

# $(call handoff_level,LEVEL,PNR) copies the views, netlist and GDS of
# LEVEL and writes its SPEF of each corner.
define handoff_level
	@mkdir -p $(HANDOFF)/$(1)/sdc
	cp $(2)/$(1).lef $(HANDOFF)/$(1)/$(1).lef
	cp $(2)/6_final.gds $(HANDOFF)/$(1)/$(1).gds
	cp $(2)/6_final.v $(HANDOFF)/$(1)/$(1).v
	cp $(foreach corner,$(CORNERS),$(2)/$(1)_$(corner).lib) $(HANDOFF)/$(1)/
	for scale in $(foreach corner,$(CORNERS),$(corner):$(SPEF_SCALE_$(corner))); do \
	    python3 scripts/spef_corner.py $(2)/6_final.spef $(HANDOFF)/$(1)/$(1)_$${scale%%:*}.spef \
	        --factor $${scale#*:}; \
	done
endef

# -----------------------------------------------------------------------------
# Hand-off SDC
# -----------------------------------------------------------------------------

# Each mode SDC of a level is flattened, with the sign-off's port budget
# reference resolved to a register clock pin, in a session on the hand-off
# netlist, Liberty and SPEF. The pin is resolved at the corner where the SDC
# is read back, the setup corner of the sign-off, so that both give the same
# port slacks there. The slacks follow the pin's late and early arrivals, and
# the choice ranks their midpoint. With the fast corner loaded too, the lane's
# pin lay 2.6 ps from the mean at the slow corner, but arrived 21 ps later
# than the pin of the slow corner alone, and the port slacks moved by as much.
SDC_CORNER := slow
SDC_CHECKS := $(HANDOFF_CHECKS)/sdc_checks
SDC_CHECK   = python3 scripts/check_handoff_sdc.py --sta "$(STA_RUN)" --corner $(SDC_CORNER)

# $(call handoff_sdc,LEVEL,BLOCK_VIEWS) writes the rules of LEVEL's mode
# SDCs, of their read-back and of the functional pin's arrival at every
# corner.
define handoff_sdc
$(HANDOFF)/$(1)/sdc/%.sdc: constraints/$(1)/%.sdc constraints/$(1)/$(1).sdc scripts/handoff_sdc.tcl
	@mkdir -p $(SDC_CHECKS)/$(1)
	DESIGN=$(1) NETLIST=$(HANDOFF)/$(1)/$(1).v SPEFS="$(SDC_CORNER) $(HANDOFF)/$(1)/$(1)_$(SDC_CORNER).spef" \
	BLOCK_VIEWS="$(2)" SDC=$$< OUT=$$@ $(STA_RUN) scripts/handoff_sdc.tcl > $(SDC_CHECKS)/$(1)/$$*_sdc.log 2>&1 \
	    || { tail -5 $(SDC_CHECKS)/$(1)/$$*_sdc.log; exit 1; }
	@tail -1 $(SDC_CHECKS)/$(1)/$$*_sdc.log

$(SDC_CHECKS)/$(1)/%.passed: $(HANDOFF)/$(1)/sdc/%.sdc scripts/check_handoff_sdc.py scripts/sdc_slack.tcl
	$(SDC_CHECK) --handoff $$< --project constraints/$(1)/$$*.sdc --folder $(HANDOFF) --design $(1) \
	    --netlist $(HANDOFF)/$(1)/$(1).v --spef $(HANDOFF)/$(1)/$(1)_$(SDC_CORNER).spef --block-views $(2) \
	    --out $(SDC_CHECKS)/$(1)/$$* --name "$(1) $$*"
	@touch $$@

$(SDC_CHECKS)/$(1)/reference.txt: $(HANDOFF)/$(1)/sdc/func.sdc
	DESIGN=$(1) NETLIST=$(HANDOFF)/$(1)/$(1).v BLOCK_VIEWS="$(2)" SDC=constraints/$(1)/func.sdc \
	SPEFS="$(foreach corner,$(CORNERS),$(corner) $(HANDOFF)/$(1)/$(1)_$(corner).spef)" \
	REFERENCE_PIN="$$$$(sed -n 's/^# Reference pin //p' $$<)" OUT=$$@ \
	    $(STA_RUN) scripts/handoff_sdc.tcl > $(SDC_CHECKS)/$(1)/reference.log 2>&1 \
	    || { tail -5 $(SDC_CHECKS)/$(1)/reference.log; exit 1; }
	@cat $$@
endef

$(eval $(call handoff_sdc,search_lane,))
$(eval $(call handoff_sdc,picabo_acq,$(HANDOFF)/search_lane/search_lane))

HANDOFF_SDC := $(foreach level,$(LEVELS),$(foreach mode,$(MODES),$(HANDOFF)/$(level)/sdc/$(mode).sdc))

handoff-sdc: $(HANDOFF_SDC) $(foreach level,$(LEVELS),$(SDC_CHECKS)/$(level)/reference.txt \
                 $(foreach mode,$(MODES),$(SDC_CHECKS)/$(level)/$(mode).passed))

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

# The SDC cases share one small design, whose hand-off SDC is generated like
# the levels' and then changed in one way for each bad case.
SDC_DESIGN = $(HANDOFF_CHECKS)/sdc_design
SDC_CASE   = $(SDC_CHECK) --handoff $$input/func.sdc --project $(SDC_DESIGN)/constraints/func.sdc \
             --folder $$input --design handoff_case --netlist $(SDC_DESIGN)/handoff_case.v \
             --spef $(SDC_DESIGN)/handoff_case_$(SDC_CORNER).spef --out $$input/check --name $$name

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
	DESIGN=handoff_case NETLIST=$(SDC_DESIGN)/handoff_case.v SDC=$(SDC_DESIGN)/constraints/func.sdc \
	SPEFS="$(SDC_CORNER) $(SDC_DESIGN)/handoff_case_$(SDC_CORNER).spef" OUT=$(SDC_DESIGN)/handoff.sdc \
	    $(STA_RUN) scripts/handoff_sdc.tcl
	python3 tests/cases/handoff/make_cases.py --sdc-cases $(SDC_DESIGN)/handoff.sdc $(HANDOFF_CHECKS)
	@for input in $(HANDOFF_CHECKS)/sdc/*/; do \
	    input=$${input%/}; name=$$(basename $$input); log=$$input.log; \
	    if $(SDC_CASE) > $$log 2>&1; then verdict=pass; else verdict=fail; fi; \
	    $(call expect_verdicts,handoff-sdc,^handoff sdc check: FAIL); \
	done

	$(MAKE) --no-print-directory -j$(THREADS) --output-sync=target handoff-sdc
	@for level in $(LEVELS); do \
	    DESIGN=$$level TECH_LEF=$(TECH_LEF) LEF=$(HANDOFF)/$$level/$$level.lef NETLIST=$(HANDOFF)/$$level/$$level.v \
	    LIBS="$(foreach corner,$(CORNERS),$(corner) $(HANDOFF)/$$level/$${level}_$(corner).lib)" \
	        $(PNR_RUN) scripts/read_back.tcl > $(HANDOFF_CHECKS)/read_back_$$level.log 2>&1 \
	        || { tail -20 $(HANDOFF_CHECKS)/read_back_$$level.log; exit 1; }; \
	    grep '^read back:' $(HANDOFF_CHECKS)/read_back_$$level.log; \
	done
	python3 scripts/handoff_manifest.py $(HANDOFF) --expect $(HANDOFF_LIST) --out $(HANDOFF)/manifest.txt \
	    --signoff signoff/picabo_acq.toml --build $(BUILD)
