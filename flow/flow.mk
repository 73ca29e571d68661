# =============================================================================
# flow.mk
# Floorplan to GDS of both levels, and the lane's views
# =============================================================================

.PHONY: floorplan place cts route gds abstract views top-views pictures floorplan-pictures congestion-maps \
        check-floorplan check-route

LANE_PNR  := $(BUILD)/search_lane/pnr
TOP_PNR   := $(BUILD)/picabo_acq/pnr
# The hooks count too, since those of both levels hold settings of every stage
FLOW_LIB  := $(wildcard flow/lib/*.tcl $(FLOW_HOOKS)/*.tcl)
CORNERS   := slow fast typ
IMAGES    := doc/images

# The top is built against the routed lane's views. LANE_VIEW_STAGE=3_place
# lets a trial of the top start from the placed lane instead.
LANE_VIEW_STAGE ?= 6_final

floorplan: $(LANE_PNR)/1_floorplan.odb $(TOP_PNR)/1_floorplan.odb
place: $(LANE_PNR)/3_place.odb $(TOP_PNR)/3_place.odb
cts: $(LANE_PNR)/4_cts.odb $(TOP_PNR)/4_cts.odb
route: $(LANE_PNR)/6_final.spef $(TOP_PNR)/6_final.spef
gds: $(LANE_PNR)/6_final.gds $(TOP_PNR)/6_final.gds
abstract views: $(foreach corner,$(CORNERS),$(LANE_PNR)/search_lane_$(corner).lib) $(LANE_PNR)/search_lane.lef
top-views: $(foreach corner,$(CORNERS),$(TOP_PNR)/picabo_acq_$(corner).lib) $(TOP_PNR)/picabo_acq.lef
pictures: $(IMAGES)/search_lane_routed.png $(IMAGES)/picabo_acq_routed.png floorplan-pictures

# -----------------------------------------------------------------------------
# Stage runner
# -----------------------------------------------------------------------------

# $(call run_stage,LEVEL,STAGE,LOG,ENVIRONMENT) runs flow/LEVEL/STAGE.tcl on
# the place-and-route tool, keeps its log and prints its run time.
define run_stage
	@mkdir -p $(BUILD)/$(1)/pnr/logs
	@echo "pnr: $(1) $(2)"
	@start=$$(date +%s); \
	RESULTS_DIR=$(BUILD)/$(1)/pnr THREADS=$(THREADS) $(4) \
	    $(PNR_RUN) flow/$(1)/$(2).tcl > $(BUILD)/$(1)/pnr/logs/$(3).log 2>&1 \
	    || { tail -40 $(BUILD)/$(1)/pnr/logs/$(3).log; exit 1; }; \
	echo "pnr: $(1) $(3) took $$(( $$(date +%s) - start )) s"
endef

# $(call later_stage,LEVEL,SCRIPT,OUTPUT,INPUT,ENVIRONMENT[,DEF_SCRIPT]) makes
# OUTPUT.odb from INPUT.odb with flow/LEVEL/SCRIPT.tcl, again whenever the
# script, the settings or the input change. A DEF_SCRIPT then rewrites the
# stage's DEF in place, and counts among the stage's inputs.
define later_stage
$(BUILD)/$(1)/pnr/$(2).sha256: FORCE
	@scripts/stamp.sh $$@ "$$(PNR_VERSION)" -- $$(FLOW_LIB) flow/$(1)/setup.tcl flow/$(1)/$(2).tcl \
	    $$(wildcard $$(FLOW_HOOKS)/$(1).$(2).tcl) $(6)

$(BUILD)/$(1)/pnr/$(3).odb: $(BUILD)/$(1)/pnr/$(2).sha256 $(BUILD)/$(1)/pnr/$(4).odb
	$$(call run_stage,$(1),$(2),$(2),$$($(5)))
	$(if $(6),@python3 $(6) $(BUILD)/$(1)/pnr/$(3).def > $(BUILD)/$(1)/pnr/logs/$(notdir $(basename $(6))).log \
	    || { cat $(BUILD)/$(1)/pnr/logs/$(notdir $(basename $(6))).log; exit 1; }; \
	    cat $(BUILD)/$(1)/pnr/logs/$(notdir $(basename $(6))).log)
endef

# The final DEF, which the sign-off and the GDS read, gets straight wires
# through each junction of four wire ends and a via (the script's own notes).
FINAL_DEF_SCRIPT := scripts/def_junctions.py

# $(call extract_stage,LEVEL,ENVIRONMENT) extracts the routed layout and
# times it, in a session of its own.
define extract_stage
$(BUILD)/$(1)/pnr/extract.sha256: FORCE
	@scripts/stamp.sh $$@ "$$(PNR_VERSION)" -- $$(FLOW_LIB) flow/$(1)/setup.tcl flow/$(1)/extract.tcl

$(BUILD)/$(1)/pnr/6_final.spef: $(BUILD)/$(1)/pnr/extract.sha256 $(BUILD)/$(1)/pnr/6_final.odb
	$$(call run_stage,$(1),extract,extract,$$($(2)))
endef

# -----------------------------------------------------------------------------
# Search lane
# -----------------------------------------------------------------------------

LANE_ENV := NETLIST=$(LANE_SYNTH)/search_lane.v SDC=constraints/search_lane/flow.sdc

# The netlist comes before the stamp. A stamp taken before synthesis named it
# missing, and the next call redid every layout stage.
$(LANE_PNR)/floorplan.sha256: FORCE $(LANE_SYNTH)/search_lane.v
	@scripts/stamp.sh $@ "$(PNR_VERSION)" -- $(FLOW_LIB) flow/search_lane/setup.tcl \
	    flow/search_lane/floorplan.tcl $(LANE_SYNTH)/search_lane.v constraints/search_lane/*.sdc

$(LANE_PNR)/1_floorplan.odb: $(LANE_PNR)/floorplan.sha256 $(LANE_SYNTH)/search_lane.v
	$(call run_stage,search_lane,floorplan,floorplan,$(LANE_ENV))

$(LANE_PNR)/pdn.sha256: FORCE
	@scripts/stamp.sh $@ "$(PNR_VERSION)" -- $(FLOW_LIB) flow/search_lane/setup.tcl flow/search_lane/pdn.tcl

$(LANE_PNR)/2_pdn.odb: $(LANE_PNR)/pdn.sha256 $(LANE_PNR)/1_floorplan.odb
	$(call run_stage,search_lane,pdn,pdn,$(LANE_ENV))

$(LANE_PNR)/place.sha256: FORCE
	@scripts/stamp.sh $@ "$(PNR_VERSION)" -- $(FLOW_LIB) flow/search_lane/setup.tcl flow/search_lane/place.tcl

$(LANE_PNR)/3_place.odb: $(LANE_PNR)/place.sha256 $(LANE_PNR)/2_pdn.odb
	$(call run_stage,search_lane,place,place,$(LANE_ENV))

$(eval $(call later_stage,search_lane,clock,4_cts,3_place,LANE_ENV))
$(eval $(call later_stage,search_lane,global_route,5_1_grt,4_cts,LANE_ENV))
$(eval $(call later_stage,search_lane,route,5_5_route,5_1_grt,LANE_ENV))
$(eval $(call later_stage,search_lane,eco,6_final,5_5_route,LANE_ENV,$(FINAL_DEF_SCRIPT)))
$(eval $(call extract_stage,search_lane,LANE_ENV))

# Views of the lane, one session a corner. The LEF comes with the slow view.
$(LANE_PNR)/abstract.sha256: FORCE
	@scripts/stamp.sh $@ "$(PNR_VERSION)" $(LANE_VIEW_STAGE) -- $(FLOW_LIB) flow/search_lane/setup.tcl \
	    flow/search_lane/abstract.tcl

LANE_VIEW_INPUTS := $(LANE_PNR)/$(LANE_VIEW_STAGE).odb $(if $(filter 6_final,$(LANE_VIEW_STAGE)),$(LANE_PNR)/6_final.spef)

$(LANE_PNR)/search_lane_%.lib: $(LANE_PNR)/abstract.sha256 $(LANE_VIEW_INPUTS)
	$(call run_stage,search_lane,abstract,abstract_$*,$(LANE_ENV) CORNER=$* ABSTRACT_STAGE=$(LANE_VIEW_STAGE))

$(LANE_PNR)/search_lane.lef: $(LANE_PNR)/search_lane_slow.lib

$(LANE_PNR)/search_lane_%.clock: $(LANE_PNR)/search_lane_%.lib
	@test -s $@

# Budget views of the lane, which the top's layout stages read in place of
# the lane's own, so that the top meets the lane's port budget wherever it
# meets its own timing. Each figure keeps BUDGET_MARGIN in hand.
LANE_BUDGET   := $(LANE_PNR)/budget
BUDGET_MARGIN := 0.05
# The flat timing read the lanes' scan_out up to 0.17 ns later on the top's
# side than the views put it, where the top's repair had given the rest of
# the figure back for power, so the outputs' latest figures keep 0.25 ns.
BUDGET_OUTPUT_MARGIN := 0.25
# The tester's input delay of scan_en and rst_n in the top's test modes,
# from which their budget counts (the top's constraints, port budgets); the
# layout times them from the clock edge.
TEST_INPUT_DELAY := 10.0

# The margins are stamped, so that a new figure makes new views. A build that
# kept views of an older margin once laid the top out against them unseen.
$(LANE_BUDGET)/margins.sha256: FORCE
	@scripts/stamp.sh $@ "$(BUDGET_MARGIN)" "$(BUDGET_OUTPUT_MARGIN)" "$(TEST_INPUT_DELAY)" --

$(LANE_BUDGET)/search_lane_%.lib: $(LANE_PNR)/search_lane_%.lib $(LANE_PNR)/search_lane_%.clock doc/budget.rst \
        scripts/budget_view.py scripts/check_budget.py scripts/port_budget.py constraints/picabo_acq/picabo_acq.sdc \
        $(LANE_BUDGET)/margins.sha256
	@mkdir -p $(@D)
	python3 scripts/budget_view.py $< $@ --clock $(LANE_PNR)/search_lane_$*.clock \
	    --sdc constraints/picabo_acq/picabo_acq.sdc --doc doc/budget.rst --corner $* --margin $(BUDGET_MARGIN) --output-margin $(BUDGET_OUTPUT_MARGIN) \
	    --test-delay $(TEST_INPUT_DELAY)

# The slow corner's early paths read the outputs at their earliest, since
# one view per corner gave them the latest figure there, and hyp_credit's
# earliest figure binds at that corner.
$(LANE_BUDGET)/search_lane_slow_min.lib: $(LANE_PNR)/search_lane_slow.lib $(LANE_PNR)/search_lane_slow.clock doc/budget.rst \
        scripts/budget_view.py scripts/check_budget.py scripts/port_budget.py constraints/picabo_acq/picabo_acq.sdc \
        $(LANE_BUDGET)/margins.sha256
	@mkdir -p $(@D)
	python3 scripts/budget_view.py $< $@ --clock $(LANE_PNR)/search_lane_slow.clock \
	    --sdc constraints/picabo_acq/picabo_acq.sdc --doc doc/budget.rst --corner slow --margin $(BUDGET_MARGIN) --output-margin $(BUDGET_OUTPUT_MARGIN) \
	    --test-delay $(TEST_INPUT_DELAY) --minimum

# The lane's LEF gives each input's gate area on the layer where the lane
# joins the gate, and the router's antenna check counts it from that layer up
# only. The sign-off's check counts it on every layer, and found a top wire
# on a Metal4 lane pin at 832 of 200 that the flow had passed. The top's
# layout therefore reads the gate areas without their layer.
$(LANE_BUDGET)/search_lane.lef: $(LANE_PNR)/search_lane.lef
	@mkdir -p $(@D)
	sed -E 's/^( *ANTENNAGATEAREA [0-9.]+) LAYER [A-Za-z0-9]+ ;/\1 ;/' $< > $@
	@! grep -q 'ANTENNAGATEAREA .* LAYER' $@

# -----------------------------------------------------------------------------
# Top level
# -----------------------------------------------------------------------------

# The layout stages read the lane's budget views, and extraction and the
# top's own views the lane's real ones.
TOP_ENV := NETLIST=$(TOP_SYNTH)/picabo_acq.v SDC=constraints/picabo_acq/flow.sdc LANE_VIEWS=$(LANE_PNR) \
    LANE_CLOCKS=$(LANE_PNR)
TOP_BUDGET_ENV := NETLIST=$(TOP_SYNTH)/picabo_acq.v SDC=constraints/picabo_acq/flow.sdc LANE_VIEWS=$(LANE_BUDGET) \
    LANE_CLOCKS=$(LANE_PNR)
LANE_VIEW_FILES := $(LANE_PNR)/search_lane.lef $(foreach corner,$(CORNERS),$(LANE_PNR)/search_lane_$(corner).lib)
LANE_BUDGET_FILES := $(LANE_BUDGET)/search_lane.lef $(foreach corner,slow fast,$(LANE_BUDGET)/search_lane_$(corner).lib) \
    $(LANE_BUDGET)/search_lane_slow_min.lib

$(TOP_PNR)/floorplan.sha256: FORCE $(TOP_SYNTH)/picabo_acq.v
	@scripts/stamp.sh $@ "$(PNR_VERSION)" -- $(FLOW_LIB) flow/picabo_acq/setup.tcl \
	    flow/picabo_acq/floorplan.tcl $(TOP_SYNTH)/picabo_acq.v constraints/picabo_acq/*.sdc

$(TOP_PNR)/1_floorplan.odb: $(TOP_PNR)/floorplan.sha256 $(TOP_SYNTH)/picabo_acq.v $(LANE_VIEW_FILES) $(LANE_BUDGET_FILES)
	$(call run_stage,picabo_acq,floorplan,floorplan,$(TOP_BUDGET_ENV))

$(TOP_PNR)/pdn.sha256: FORCE
	@scripts/stamp.sh $@ "$(PNR_VERSION)" -- $(FLOW_LIB) flow/picabo_acq/setup.tcl flow/picabo_acq/pdn.tcl

$(TOP_PNR)/2_pdn.odb: $(TOP_PNR)/pdn.sha256 $(TOP_PNR)/1_floorplan.odb
	$(call run_stage,picabo_acq,pdn,pdn,$(TOP_BUDGET_ENV))

$(TOP_PNR)/place.sha256: FORCE
	@scripts/stamp.sh $@ "$(PNR_VERSION)" -- $(FLOW_LIB) flow/picabo_acq/setup.tcl flow/picabo_acq/place.tcl

$(TOP_PNR)/3_place.odb: $(TOP_PNR)/place.sha256 $(TOP_PNR)/2_pdn.odb
	$(call run_stage,picabo_acq,place,place,$(TOP_BUDGET_ENV))

$(eval $(call later_stage,picabo_acq,clock,4_cts,3_place,TOP_BUDGET_ENV))
$(eval $(call later_stage,picabo_acq,global_route,5_1_grt,4_cts,TOP_BUDGET_ENV))
$(eval $(call later_stage,picabo_acq,route,5_5_route,5_1_grt,TOP_BUDGET_ENV))
$(eval $(call later_stage,picabo_acq,eco,6_final,5_5_route,TOP_BUDGET_ENV,$(FINAL_DEF_SCRIPT)))
$(eval $(call extract_stage,picabo_acq,TOP_ENV))

# Views of the top for the chip, one session a corner, each with the lanes'
# view of its own corner. The LEF comes with the slow view.
$(TOP_PNR)/abstract.sha256: FORCE
	@scripts/stamp.sh $@ "$(PNR_VERSION)" -- $(FLOW_LIB) flow/picabo_acq/setup.tcl flow/picabo_acq/abstract.tcl

$(TOP_PNR)/picabo_acq_%.lib: $(TOP_PNR)/abstract.sha256 $(TOP_PNR)/6_final.odb $(TOP_PNR)/6_final.spef \
        $(LANE_PNR)/search_lane_%.lib
	$(call run_stage,picabo_acq,abstract,abstract_$*,$(TOP_ENV) CORNER=$*)

$(TOP_PNR)/picabo_acq.lef: $(TOP_PNR)/picabo_acq_slow.lib

# -----------------------------------------------------------------------------
# GDS
# -----------------------------------------------------------------------------

# The routed DEF with the kit's cell and SRAM layouts, merged by KLayout. The
# top takes the lane's own GDS.
PYTHON_EXE ?= python3
KIT        := $(PDK_ROOT)/ihp-sg13g2
KIT_LEFS   := $(KIT)/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef $(KIT)/libs.ref/sg13g2_stdcell/lef/sg13g2_stdcell.lef \
              $(foreach sram,1P_512x64 2P_512x32,$(KIT)/libs.ref/sg13g2_sram/lef/RM_IHPSG13_$(sram)_c2_bm_bist.lef)
KIT_GDS    := $(KIT)/libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds \
              $(foreach sram,1P_512x64 2P_512x32,$(KIT)/libs.ref/sg13g2_sram/gds/RM_IHPSG13_$(sram)_c2_bm_bist.gds)
GDS_MAP    := $(KIT)/libs.tech/klayout/tech/sg13g2.map

$(LANE_PNR)/6_final.gds: $(LANE_PNR)/6_final.odb flow/lib/gds.py
	$(PYTHON_EXE) flow/lib/gds.py --def $(LANE_PNR)/6_final.def --lef $(KIT_LEFS) --gds $(KIT_GDS) \
	    --map $(GDS_MAP) --top search_lane $@

$(TOP_PNR)/6_final.gds: $(TOP_PNR)/6_final.odb $(LANE_PNR)/6_final.gds flow/lib/gds.py
	$(PYTHON_EXE) flow/lib/gds.py --def $(TOP_PNR)/6_final.def --lef $(KIT_LEFS) $(LANE_PNR)/search_lane.lef \
	    --gds $(KIT_GDS) $(LANE_PNR)/6_final.gds --map $(GDS_MAP) --top picabo_acq $@

# -----------------------------------------------------------------------------
# Pictures
# -----------------------------------------------------------------------------

# Drawn by OpenROAD from the routed DEF. Each PNG carries the name of its
# generator in a text chunk.
$(IMAGES)/search_lane_routed.png: $(LANE_PNR)/6_final.odb flow/lib/picture.tcl
	@mkdir -p $(@D) $(LANE_PNR)/logs
	QT_QPA_PLATFORM=offscreen DEF=$(LANE_PNR)/6_final.def BLOCK_LEFS= IMAGE=$@ IMAGE_WIDTH=640 \
	    openroad -no_splash -exit flow/lib/picture.tcl > $(LANE_PNR)/logs/picture.log 2>&1
	python3 flow/lib/png_note.py $@ "Generated by flow/lib/picture.tcl (make pictures) from the routed search_lane DEF"

$(IMAGES)/picabo_acq_routed.png: $(TOP_PNR)/6_final.odb $(LANE_PNR)/search_lane.lef flow/lib/picture.tcl
	@mkdir -p $(@D) $(TOP_PNR)/logs
	QT_QPA_PLATFORM=offscreen DEF=$(TOP_PNR)/6_final.def BLOCK_LEFS=$(LANE_PNR)/search_lane.lef IMAGE=$@ \
	    IMAGE_WIDTH=1000 openroad -no_splash -exit flow/lib/picture.tcl > $(TOP_PNR)/logs/picture.log 2>&1
	python3 flow/lib/png_note.py $@ "Generated by flow/lib/picture.tcl (make pictures) from the routed picabo_acq DEF"

# Floorplans of the routed DEF without signal wires, each unit in its own
# colour. ImageMagick draws the SVG that the script writes.
floorplan-pictures: $(IMAGES)/search_lane_floorplan.png $(IMAGES)/picabo_acq_floorplan.png

$(IMAGES)/search_lane_floorplan.png: $(LANE_PNR)/6_final.odb scripts/floorplan_picture.py
	@mkdir -p $(@D)
	$(PYTHON_EXE) scripts/floorplan_picture.py --def $(LANE_PNR)/6_final.def --lef $(KIT_LEFS) --width 1000 $@
	python3 flow/lib/png_note.py $@ \
	    "Generated by scripts/floorplan_picture.py (make floorplan-pictures) from the routed search_lane DEF"

$(IMAGES)/picabo_acq_floorplan.png: $(TOP_PNR)/6_final.odb $(LANE_PNR)/search_lane.lef scripts/floorplan_picture.py
	@mkdir -p $(@D)
	$(PYTHON_EXE) scripts/floorplan_picture.py --def $(TOP_PNR)/6_final.def \
	    --lef $(KIT_LEFS) $(LANE_PNR)/search_lane.lef --width 1000 $@
	python3 flow/lib/png_note.py $@ \
	    "Generated by scripts/floorplan_picture.py (make floorplan-pictures) from the routed picabo_acq DEF"

# -----------------------------------------------------------------------------
# Spare cells
# -----------------------------------------------------------------------------

# The spare cell table of the integration notes, from both final DEFs.
# SPARE_RUN names the layouts that it lists.
SPARE_RUN ?= the layouts in $(BUILD)
.PHONY: spare-list
spare-list: $(LANE_PNR)/6_final.odb $(TOP_PNR)/6_final.odb scripts/spare_list.py
	python3 scripts/spare_list.py --build $(BUILD) --doc doc/integration.rst --run "$(SPARE_RUN)"

# -----------------------------------------------------------------------------
# Congestion maps
# -----------------------------------------------------------------------------

# Overflow from the congestion report of each level's global route, drawn
# over its macros. Red marks horizontal overflow, blue vertical.
congestion-maps: $(IMAGES)/search_lane_congestion.png $(IMAGES)/picabo_acq_congestion.png

SRAM_LEFS := $(foreach sram,1P_512x64 2P_512x32,$(KIT)/libs.ref/sg13g2_sram/lef/RM_IHPSG13_$(sram)_c2_bm_bist.lef)

$(IMAGES)/search_lane_congestion.png: $(LANE_PNR)/5_1_grt.odb scripts/congestion_map.py
	python3 scripts/congestion_map.py --report $(LANE_PNR)/reports/5_1_grt.congestion.rpt \
	    --def $(LANE_PNR)/5_1_grt.def --lef $(SRAM_LEFS) --width 480 \
	    --note "Generated by scripts/congestion_map.py (make congestion-maps) from the search_lane global route" $@

$(IMAGES)/picabo_acq_congestion.png: $(TOP_PNR)/5_1_grt.odb $(LANE_PNR)/search_lane.lef scripts/congestion_map.py
	python3 scripts/congestion_map.py --report $(TOP_PNR)/reports/5_1_grt.congestion.rpt \
	    --def $(TOP_PNR)/5_1_grt.def --lef $(SRAM_LEFS) $(LANE_PNR)/search_lane.lef --width 600 \
	    --note "Generated by scripts/congestion_map.py (make congestion-maps) from the picabo_acq global route" $@

# -----------------------------------------------------------------------------
# Floorplan check
# -----------------------------------------------------------------------------

# The check first runs on altered copies of the placed DEFs, where every
# bad_* copy must fail on the line that its file 'expected' names.
check-floorplan: $(LANE_PNR)/3_place.odb $(TOP_PNR)/3_place.odb
	@rm -rf $(CHECKS)/floorplan
	python3 $(CASES)/make_floorplan_cases.py $(BUILD) $(CHECKS)/floorplan
	@for input in $(CHECKS)/floorplan/*/; do \
	    input=$${input%/}; name=$$(basename $$input); \
	    if python3 scripts/check_floorplan.py --build $$input > $$input.log; then verdict=pass; else verdict=fail; fi; \
	    case $$name in bad_*) expected=fail ;; *) expected=pass ;; esac; \
	    if [ $$verdict != $$expected ]; then cat $$input.log; echo "check-floorplan: $$name $$verdict"; exit 1; fi; \
	    if [ $$expected = fail ] && ! grep -q "^$$(cat $$input/expected) " $$input.log; then \
	        cat $$input.log; echo "check-floorplan: $$name failed, but not with '$$(cat $$input/expected)'"; exit 1; \
	    fi; \
	    echo "check-floorplan: $$name $$verdict  $$(grep -m1 '^FAIL' $$input.log || true)"; \
	done
	python3 scripts/check_floorplan.py --build $(BUILD)

# -----------------------------------------------------------------------------
# Route check
# -----------------------------------------------------------------------------

check-route: $(LANE_PNR)/6_final.spef $(TOP_PNR)/6_final.spef
	python3 scripts/check_route.py --build $(BUILD) search_lane picabo_acq

# -----------------------------------------------------------------------------
# Placement seed check
# -----------------------------------------------------------------------------
# The top is placed, given its tree and routed globally again from its power
# grid with four other placement seeds, two threads each, and must reach no
# overflow at either global route (Picabo-ACQ Design Review, R5). A seed's
# result holds for that thread count only.
SEEDS        := 2 3 4 5
SEED_THREADS := 2
SEED_CHECK   := $(BUILD)/seeds

.PHONY: seed-check
seed-check: $(foreach seed,$(SEEDS),$(SEED_CHECK)/seed$(seed)/reports/5_1_grt.overflow.rpt)
	@for seed in $(SEEDS); do \
	    sed "s/^/seed $$seed /" $(SEED_CHECK)/seed$$seed/reports/5_1_grt.overflow.rpt; \
	done | tee $(SEED_CHECK)/overflow.txt
	@awk 'NF < 5 || $$5 !~ /^[0-9]+$$/ { print "seed-check: line not read: " $$0; bad = 1 } \
	      $$5 != 0 { bad = 1 } END { exit bad }' $(SEED_CHECK)/overflow.txt
	@test $$(wc -l < $(SEED_CHECK)/overflow.txt) -eq $$(( 2 * $(words $(SEEDS)) ))

$(SEED_CHECK)/seed%/reports/5_1_grt.overflow.rpt: $(TOP_PNR)/2_pdn.odb $(TOP_PNR)/place.sha256 \
        $(TOP_PNR)/clock.sha256 $(TOP_PNR)/global_route.sha256
	@rm -rf $(SEED_CHECK)/seed$*; mkdir -p $(SEED_CHECK)/seed$*/logs
	cp $(TOP_PNR)/2_pdn.odb $(SEED_CHECK)/seed$*/
	@for stage in place clock global_route; do \
	    echo "seed $*: picabo_acq $$stage"; \
	    RESULTS_DIR=$(SEED_CHECK)/seed$* PLACE_SEED=$* $(TOP_BUDGET_ENV) \
	        $(subst -threads $(THREADS),-threads $(SEED_THREADS),$(PNR_RUN)) flow/picabo_acq/$$stage.tcl \
	        > $(SEED_CHECK)/seed$*/logs/$$stage.log 2>&1 \
	        || { tail -20 $(SEED_CHECK)/seed$*/logs/$$stage.log; exit 1; }; \
	done
	@grep -q "placement seed $*" $(SEED_CHECK)/seed$*/logs/place.log
