include tools/tools.mk

BUILD ?= build
RTL_DIR ?= rtl
THREADS ?= 8
KIT := $(FLOW_HOME)/platforms/asap7

.PHONY: lane-synth lane-place lane-cts lane-route lane-gds lane-views lane-early top-synth top-early lane-equiv lane-floorplan-check ci FORCE
.DELETE_ON_ERROR:

# DESIGNS
COMMON_RTL := bfsync_pkg.sv bfsync_sync.sv bfsync_clock_gate.sv

RTL_bfsync_lane := $(addprefix $(RTL_DIR)/,$(COMMON_RTL) bfsync_sram_256x64.sv \
  lane_rx.sv lane_eb.sv lane_quant.sv lane_delay.sv lane_corr.sv lane_track.sv lane_regs.sv \
  bfsync_lane.sv)
MACRO_LIBS_bfsync_lane := $(KIT)/lib/NLDM/fakeram_256x64.lib
MACRO_LEFS_bfsync_lane := $(KIT)/lef/fakeram_256x64.lef

RTL_bfsync := $(addprefix $(RTL_DIR)/,$(COMMON_RTL) bfsync_sram_256x256.sv \
  deskew.sv winbuf.sv sched.sv ring_node.sv regs.sv bfsync_lane.sv bfsync.sv)
MACRO_LIBS_bfsync := $(KIT)/lib/NLDM/fakeram7_256x256.lib
MACRO_LEFS_bfsync := $(KIT)/lef/fakeram7_256x256.lef

MODES := func shift

# CONTENT HASHES
# A stage runs again only when the hash of its inputs changes: the hash file is
# rewritten only then, and make compares its date alone.
define hash_inputs
	@mkdir -p $$(readlink -m $(@D))
	@{ sha256sum $(1); echo '$(2)'; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# Each stage keeps its log and its run time beside its checkpoint.
define run_stage
	@echo "$(1): $(2)"
	@/usr/bin/time -f '$(2) %e s' -a -o $(BUILD)/$(1)/times.txt \
	  env $(call stage_env,$(1)) $(3) > $(BUILD)/$(1)/$(2).log 2>&1 \
	  || { tail -20 $(BUILD)/$(1)/$(2).log; exit 1; }
endef

stage_env = DESIGN=$(1) STAGE_DIR=$(BUILD)/$(1) RTL_FILES="$(RTL_$(1))" \
  MACRO_LIBS="$(MACRO_LIBS_$(1))" MACRO_LEFS="$(MACRO_LEFS_$(1))" \
  SDC_FILE=constraints/$(1)_func.sdc SYNTH_THREADS=$(THREADS) PNR_THREADS=$(THREADS)

flow_common = flow/platform.tcl flow/setup.tcl tools/layout_hook.tcl flow/settings/$(1).tcl constraints/$(1)_func.sdc

# SYNTHESIS
define synth_rules
$(BUILD)/$(1)/synth.hash: FORCE
	$$(call hash_inputs,$(RTL_$(1)) tools/synth.tcl tools/tools.mk $(call flow_common,$(1)) $(MACRO_LIBS_$(1)),$(KIT))

$(BUILD)/$(1)/synth.v: $(BUILD)/$(1)/synth.hash
	$$(call run_stage,$(1),synth,$$(SYNTH_RUN))
endef

# PLACEMENT STAGES
PLACE_STAGES := 1_floorplan 2_scan_swap 3_power_grid 4_place_rough 5_scan_stitch \
  6_place_global 7_place_repair 8_place_detail

stage_script = flow/$(patsubst $(firstword $(subst _, ,$(1)))_%,%,$(1)).tcl

define stage_rules
$(BUILD)/$(1)/$(2).hash: FORCE $(BUILD)/$(1)/$(3)
	$$(call hash_inputs,$(BUILD)/$(1)/$(3) $(call stage_script,$(2)) $(4) tools/tools.mk $(call flow_common,$(1)),$(THREADS))

$(BUILD)/$(1)/$(2).odb: $(BUILD)/$(1)/$(2).hash
	$$(call run_stage,$(1),$(2),$$(PNR_RUN) $(call stage_script,$(2)))
endef

define level_rules
$(call synth_rules,$(1))
$(call stage_rules,$(1),1_floorplan,synth.v)
$(foreach i,2 3 4 5 6 7 8,$(call stage_rules,$(1),$(word $(i),$(PLACE_STAGES)),$(word $(shell expr $(i) - 1),$(PLACE_STAGES)).odb)
)

$(BUILD)/$(1)/reports/%.summary.txt: $(BUILD)/$(1)/8_place_detail.odb flow/report_timing.tcl constraints/$(1)_func.sdc constraints/$(1)_shift.sdc
	@mkdir -p $$(@D)
	@echo "$(1): timing $$*"
	@env $(call stage_env,$(1)) REPORT_STAGE=$$(basename $$*) REPORT_MODE=$$(subst .,,$$(suffix $$*)) \
	  SDC_FILE=constraints/$(1)_$$(subst .,,$$(suffix $$*)).sdc \
	  $$(PNR_RUN) flow/report_timing.tcl > $$(@D)/$$*.log 2>&1 || { tail -20 $$(@D)/$$*.log; exit 1; }

$(BUILD)/$(1)/8_place_detail.png: $(BUILD)/$(1)/8_place_detail.odb flow/picture.tcl
	@env DESIGN=$(1) MACRO_LEFS="$(MACRO_LEFS_$(1))" PICTURE_DEF=$(BUILD)/$(1)/8_place_detail.def \
	  PICTURE_PNG=$$@ $$(IMAGE_RUN) flow/picture.tcl > $(BUILD)/$(1)/picture.log 2>&1
endef

# CLOCK TREE, ROUTING AND HAND-OFF
TECH_LEF := $(KIT)/lef/asap7_tech_1x_201209.lef
CELL_LEFS := $(sort $(wildcard $(KIT)/lef/asap7sc7p5t_28_*_1x_220121a.lef))
CELL_GDS := $(sort $(wildcard $(KIT)/gds/asap7sc7p5t_28_*_220121a.gds))
GDS_RUN = klayout -zz -r flow/gds_merge.py
VIEW_CORNERS := SS TT FF

define route_rules
$(call stage_rules,$(1),9_cts,8_place_detail.odb,flow/figures.tcl flow/scan_stitch.tcl)
$(call stage_rules,$(1),10_route_global,9_cts.odb,flow/figures.tcl)
$(call stage_rules,$(1),11_route_detail,10_route_global.odb,flow/figures.tcl)
$(call stage_rules,$(1),12_eco,11_route_detail.odb,flow/figures.tcl)

$(BUILD)/$(1)/final.hash: FORCE $(BUILD)/$(1)/12_eco.odb
	$$(call hash_inputs,$(BUILD)/$(1)/12_eco.odb flow/final.tcl flow/figures.tcl tools/tools.mk $(call flow_common,$(1)),$(THREADS))

$(BUILD)/$(1)/final.odb: $(BUILD)/$(1)/final.hash
	$$(call run_stage,$(1),final,$$(PNR_RUN) flow/final.tcl)

# The SRAMs have no layout in the kit and stay black boxes in the GDS.
$(BUILD)/$(1)/final.gds: $(BUILD)/$(1)/final.odb flow/gds_merge.py
	$$(call run_stage,$(1),gds,$$(GDS_RUN) -rd def=$(BUILD)/$(1)/final.def -rd out=$$@ \
	  -rd tech=$(KIT)/KLayout/asap7.lyt -rd lefs="$(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS_$(1))" \
	  -rd gds="$(CELL_GDS)" -rd black_boxes="fakeram.*")

$(BUILD)/$(1)/views/$(1).lef: $(BUILD)/$(1)/final.odb flow/abstract.tcl
	$$(call run_stage,$(1),abstract,$$(PNR_RUN) flow/abstract.tcl)

$(BUILD)/$(1)/views/$(1)_%.lib: $(BUILD)/$(1)/final.odb flow/timing_view.tcl $(BUILD)/$(1)/views/$(1)_SS.spef
	$$(call run_stage,$(1),timing_view_$$*,VIEW_CORNER=$$* $$(PNR_RUN) flow/timing_view.tcl)
endef

# Placed cells by class, of either level's final database.
$(BUILD)/%/reports/final.classes.txt: $(BUILD)/%/final.odb flow/cell_classes.tcl
	@mkdir -p $(@D)
	@CLASS_DB=$< CLASS_REPORT=$@ $(PNR_RUN) flow/cell_classes.tcl > $(@D)/final.classes.log 2>&1 \
	  || { tail -20 $(@D)/final.classes.log; exit 1; }

# Larger pictures of either level for the run records: the placement with its macros
# and regions, and the routed layout, each about 1,600 pixels on its longer side.
picture_lefs_bfsync_lane = $(MACRO_LEFS_bfsync_lane)
picture_lefs_bfsync = $(TOP_LEFS)
run_picture = env DESIGN=$(1) MACRO_LEFS="$(picture_lefs_$(1))" PICTURE_DEF=$(BUILD)/$(1)/$(2).def PICTURE_PIXELS=1600 \
  PICTURE_PNG=$(3) $(4) $(IMAGE_RUN) flow/picture.tcl > $(BUILD)/$(1)/run_picture.log 2>&1 \
  || { tail -20 $(BUILD)/$(1)/run_picture.log; exit 1; }

runs/%_placement.png: $(BUILD)/%/8_place_detail.odb flow/picture.tcl
	@$(call run_picture,$*,8_place_detail,$@,PICTURE_VIEW=placement)

runs/%_routed.png: $(BUILD)/%/final.odb flow/picture.tcl
	@$(call run_picture,$*,final,$@)

runs/%_clock.png: $(BUILD)/%/final.odb flow/picture.tcl
	@$(call run_picture,$*,final,$@,PICTURE_VIEW=clock)

.PHONY: run-pictures
run-pictures: $(foreach level,bfsync_lane bfsync,runs/$(level)_placement.png runs/$(level)_routed.png runs/$(level)_clock.png)

$(eval $(call level_rules,bfsync_lane))
$(eval $(call route_rules,bfsync_lane))
$(eval $(call synth_rules,bfsync))

# TOP LEVEL LAYOUT
# The partitions enter the top as hard macros through the abstract and timing views of
# the routed partition. LANE_VIEWS=$(PLACED_VIEWS) lets the top start from views of the
# placed partition instead, as an estimate.
PLACED_VIEWS := $(BUILD)/bfsync_lane/views_placed
LANE_VIEWS ?= $(BUILD)/bfsync_lane/views
TOP_LIBS = $(MACRO_LIBS_bfsync) $(LANE_VIEWS)/bfsync_lane_SS.lib
TOP_LEFS = $(MACRO_LEFS_bfsync) $(LANE_VIEWS)/bfsync_lane.lef
top_env = MACRO_LIBS="$(TOP_LIBS)" MACRO_LEFS="$(TOP_LEFS)"

$(PLACED_VIEWS)/bfsync_lane_%.lib: $(BUILD)/bfsync_lane/8_place_detail.odb flow/top_partition_views.tcl constraints/bfsync_lane_func.sdc
	$(call run_stage,bfsync_lane,placed_view_$*,VIEW_DIR=$(PLACED_VIEWS) VIEW_STAGE=8_place_detail VIEW_CORNER=$* $(PNR_RUN) flow/top_partition_views.tcl)

$(PLACED_VIEWS)/bfsync_lane.lef: $(PLACED_VIEWS)/bfsync_lane_SS.lib ;

define top_stage_rules
$(BUILD)/bfsync/$(1).hash: FORCE $(BUILD)/bfsync/$(2) $(TOP_LIBS) $(TOP_LEFS) $(4)
	$$(call hash_inputs,$(BUILD)/bfsync/$(2) flow/$(3).tcl $(4) $(TOP_LIBS) $(TOP_LEFS) tools/tools.mk $(call flow_common,bfsync),$(THREADS))

$(BUILD)/bfsync/$(1).odb: $(BUILD)/bfsync/$(1).hash
	$$(call run_stage,bfsync,$(1),$(top_env) $$(PNR_RUN) flow/$(3).tcl)
endef

$(eval $(call top_stage_rules,1_floorplan,synth.v,top_floorplan))
$(eval $(call top_stage_rules,2_scan_swap,1_floorplan.odb,scan_swap))
$(eval $(call top_stage_rules,3_power_grid,2_scan_swap.odb,top_power_grid))
$(eval $(call top_stage_rules,4_place_rough,3_power_grid.odb,place_rough))
$(eval $(call top_stage_rules,5_scan_stitch,4_place_rough.odb,scan_stitch))
$(eval $(call top_stage_rules,6_place_global,5_scan_stitch.odb,top_place_global))
$(eval $(call top_stage_rules,7_place_repair,6_place_global.odb,top_place_repair))
$(eval $(call top_stage_rules,8_place_detail,7_place_repair.odb,top_place_detail))

# The routing stages and the final one serve both levels. The timing views of the
# other corners lie beside the slow one.
TOP_CORNER_LIBS = $(foreach corner,$(VIEW_CORNERS),$(LANE_VIEWS)/bfsync_lane_$(corner).lib)
$(eval $(call top_stage_rules,9_cts,8_place_detail.odb,top_cts,flow/figures.tcl flow/top_clock_figures.tcl flow/top_clock_trunk.tcl flow/top_clock_balance.tcl flow/top_clock_lines.tcl flow/top_clock_spine.tcl flow/top_clock_spine_balance.tcl flow/top_clock_region_trees.tcl flow/top_clock_tree_balance.tcl flow/top_ring_balance.tcl flow/scan_stitch.tcl $(TOP_CORNER_LIBS)))
$(eval $(call top_stage_rules,10_route_global,9_cts.odb,route_global,flow/figures.tcl $(TOP_CORNER_LIBS)))
$(eval $(call top_stage_rules,11_route_detail,10_route_global.odb,route_detail,flow/figures.tcl flow/top_clock_balance.tcl flow/top_clock_spine_balance.tcl flow/top_clock_tree_balance.tcl flow/top_ring_balance.tcl $(TOP_CORNER_LIBS)))
$(eval $(call top_stage_rules,12_eco,11_route_detail.odb,eco,flow/figures.tcl $(TOP_CORNER_LIBS)))
$(eval $(call top_stage_rules,final,12_eco.odb,final,flow/figures.tcl $(TOP_CORNER_LIBS)))

$(BUILD)/bfsync/reports/final.clocks.txt: $(BUILD)/bfsync/final.odb flow/top_clock_report.tcl flow/top_clock_figures.tcl
	$(call run_stage,bfsync,clock_report,$(top_env) $(PNR_RUN) flow/top_clock_report.tcl)

# The top's own abstract and timing views, for chip integration.
$(BUILD)/bfsync/views/bfsync.lef: $(BUILD)/bfsync/final.odb flow/abstract.tcl
	$(call run_stage,bfsync,abstract,$(top_env) $(PNR_RUN) flow/abstract.tcl)

$(BUILD)/bfsync/views/bfsync_%.lib: $(BUILD)/bfsync/final.odb flow/timing_view.tcl $(TOP_CORNER_LIBS) $(BUILD)/bfsync/views/bfsync_SS.spef
	$(call run_stage,bfsync,timing_view_$*,$(top_env) VIEW_CORNER=$* $(PNR_RUN) flow/timing_view.tcl)

# The partition's layout comes from its own GDS. The SRAMs of both levels have no
# layout in the kit and stay black boxes.
LANE_GDS ?= $(BUILD)/bfsync_lane/final.gds

$(BUILD)/bfsync/final.gds: $(BUILD)/bfsync/final.odb flow/gds_merge.py $(LANE_GDS)
	$(call run_stage,bfsync,gds,$(GDS_RUN) -rd def=$(BUILD)/bfsync/final.def -rd out=$@ \
	  -rd tech=$(KIT)/KLayout/asap7.lyt -rd lefs="$(TECH_LEF) $(CELL_LEFS) $(TOP_LEFS)" \
	  -rd gds="$(CELL_GDS)" -rd blocks="$(LANE_GDS)" -rd black_boxes="fakeram.*")

TOP_REPORT = env $(call stage_env,bfsync) $(top_env) REPORT_STAGE=8_place_detail REPORT_MODE=$* \
  SDC_FILE=constraints/bfsync_$*.sdc $(PNR_RUN)

$(BUILD)/bfsync/reports/8_place_detail.%.summary.txt: $(BUILD)/bfsync/8_place_detail.odb flow/report_timing.tcl flow/top_report_paths.tcl constraints/bfsync_%.sdc
	@mkdir -p $(@D)
	@echo "bfsync: timing $*"
	@$(TOP_REPORT) flow/top_report_paths.tcl > $(@D)/8_place_detail.$*.paths.log 2>&1 || { tail -20 $(@D)/8_place_detail.$*.paths.log; exit 1; }
	@$(TOP_REPORT) flow/report_timing.tcl > $(@D)/8_place_detail.$*.log 2>&1 || { tail -20 $(@D)/8_place_detail.$*.log; exit 1; }

$(BUILD)/bfsync/8_place_detail.png: $(BUILD)/bfsync/8_place_detail.odb flow/picture.tcl
	@env DESIGN=bfsync MACRO_LEFS="$(TOP_LEFS)" PICTURE_DEF=$(BUILD)/bfsync/8_place_detail.def \
	  PICTURE_PNG=$@ $(IMAGE_RUN) flow/picture.tcl > $(BUILD)/bfsync/picture.log 2>&1

# TARGETS
LANE := $(BUILD)/bfsync_lane

lane-synth: $(LANE)/synth.v
	@grep -E '^(cells|registers|area|worst|total)' $(LANE)/synth_results.txt

# The placed lane must have no unconstrained endpoint, no constraint that matches
# nothing, no loose or overlapping macro and no unconnected supply pin, in each mode.
$(LANE)/reports/8_place_detail.%.checks.txt: $(LANE)/8_place_detail.odb flow/place_checks.tcl constraints/bfsync_lane_%.sdc
	@mkdir -p $(@D)
	@echo "bfsync_lane: placement checks $*"
	@env $(call stage_env,bfsync_lane) CHECK_STAGE=8_place_detail CHECK_MODE=$* $(PNR_RUN) flow/place_checks.tcl > $(@D)/8_place_detail.$*.checks.log 2>&1 \
	  || { grep -E 'FAIL|checks' $(@D)/8_place_detail.$*.checks.log; exit 1; }
	@grep -E 'FAIL|checks' $(@D)/8_place_detail.$*.checks.log > $@

lane-place: $(LANE)/8_place_detail.odb $(foreach mode,$(MODES),$(LANE)/reports/8_place_detail.$(mode).summary.txt $(LANE)/reports/8_place_detail.$(mode).checks.txt) $(LANE)/8_place_detail.png
	@cat $(foreach mode,$(MODES),$(LANE)/reports/8_place_detail.$(mode).summary.txt $(LANE)/reports/8_place_detail.$(mode).checks.txt)

lane-cts: $(LANE)/9_cts.odb
	@cat $(LANE)/reports/9_cts.figures.txt

lane-route: $(LANE)/final.odb
	@cat $(LANE)/reports/10_route_global.figures.txt $(LANE)/reports/final.figures.txt

lane-gds: $(LANE)/final.gds

lane-views: $(LANE)/views/bfsync_lane.lef $(foreach corner,$(VIEW_CORNERS),$(LANE)/views/bfsync_lane_$(corner).lib)

TOP := $(BUILD)/bfsync

top-synth: $(TOP)/synth.v
	@grep -E '^(cells|registers|area|worst|total)' $(TOP)/synth_results.txt

.PHONY: top-place top-place-views
top-place-views: $(foreach corner,$(VIEW_CORNERS),$(PLACED_VIEWS)/bfsync_lane_$(corner).lib)

top-place: $(TOP)/8_place_detail.odb $(foreach mode,$(MODES),$(TOP)/reports/8_place_detail.$(mode).summary.txt) $(TOP)/8_place_detail.png
	@cat $(foreach mode,$(MODES),$(TOP)/reports/8_place_detail.$(mode).summary.txt $(TOP)/reports/8_place_detail.$(mode).paths.txt)

.PHONY: top-cts top-route top-gds
top-cts: $(TOP)/9_cts.odb
	@cat $(TOP)/reports/9_cts.figures.txt $(TOP)/reports/9_cts.clocks.txt

top-route: $(TOP)/final.odb $(TOP)/reports/final.clocks.txt
	@cat $(TOP)/reports/10_route_global.figures.txt $(TOP)/reports/final.figures.txt $(TOP)/reports/final.clocks.txt

top-gds: $(TOP)/final.gds

# HAND-OFF
# GDS, abstract, timing views, netlist, parasitics and constraints of both levels, with
# each corner's parasitics extracted and each mode's constraints written afresh on the
# final database, and the Gray-bus reports. The delivered set is then read in fresh
# timing sessions that know nothing of the sign-off installation.
HANDOFF := $(BUILD)/handoff
VIEW_READ_RUN = openroad -no_init -exit
EXTRACT_RUN = openroad -no_init -exit
handoff_env_bfsync = $(top_env)
handoff_deps_bfsync = $(TOP_CORNER_LIBS)
handoff_sdc_mode = $(firstword $(subst _, ,$(1)))
handoff_sdc_corner = $(lastword $(subst _, ,$(1)))

HANDOFF_LEVEL_FILES = $(addprefix $(HANDOFF)/$(1)/$(1),.gds .lef .v \
  $(foreach corner,$(VIEW_CORNERS),_$(corner).lib _$(corner).spef) \
  $(foreach mode,$(MODES),$(foreach corner,$(VIEW_CORNERS),_$(mode)_$(corner).sdc)))

$(BUILD)/%/final.v $(BUILD)/%/final.spef: $(BUILD)/%/final.odb ;

# The views are kept where they are built, although make reaches some only through
# the pattern that copies them.
HANDOFF_VIEW_FILES = $(addprefix $(BUILD)/$(1)/views/$(1),.lef \
  $(foreach corner,$(VIEW_CORNERS),_$(corner).lib _$(corner).spef) \
  $(foreach mode,$(MODES),$(foreach corner,$(VIEW_CORNERS),_$(mode)_$(corner).sdc)))
.SECONDARY: $(call HANDOFF_VIEW_FILES,bfsync_lane) $(call HANDOFF_VIEW_FILES,bfsync)

# The port budgets of each mode are written once per corner, because the register that
# stands for the mean clock arrival is chosen at each corner, as at sign-off.
define handoff_rules
$(BUILD)/$(1)/views/$(1)_SS.spef: $(BUILD)/$(1)/final.odb flow/handoff_spef.tcl
	$$(call run_stage,$(1),handoff_spef,$(handoff_env_$(1)) VIEW_CORNERS="$(VIEW_CORNERS)" $$(EXTRACT_RUN) flow/handoff_spef.tcl)

$(BUILD)/$(1)/views/$(1)_TT.spef $(BUILD)/$(1)/views/$(1)_FF.spef: $(BUILD)/$(1)/views/$(1)_SS.spef ;

$(BUILD)/$(1)/views/$(1)_%.sdc: $(BUILD)/$(1)/final.odb $(BUILD)/$(1)/views/$(1)_SS.spef flow/handoff_sdc.tcl \
  $(foreach mode,$(MODES),constraints/$(1)_$(mode).sdc) $(handoff_deps_$(1))
	$$(call run_stage,$(1),handoff_sdc_$$*,$(handoff_env_$(1)) VIEW_MODE=$$(call handoff_sdc_mode,$$*) \
	  VIEW_CORNER=$$(call handoff_sdc_corner,$$*) SDC_FILE=constraints/$(1)_$$(call handoff_sdc_mode,$$*).sdc \
	  $$(PNR_RUN) flow/handoff_sdc.tcl)

$(HANDOFF)/$(1)/$(1).gds: $(BUILD)/$(1)/final.gds
	@install -D -m 644 $$< $$@

$(HANDOFF)/$(1)/$(1).v: $(BUILD)/$(1)/final.v
	@install -D -m 644 $$< $$@

$(HANDOFF)/$(1)/%: $(BUILD)/$(1)/views/%
	@install -D -m 644 $$< $$@
endef

$(eval $(call handoff_rules,bfsync_lane))
$(eval $(call handoff_rules,bfsync))

# The partitions' crossing bounds, which the top's own SDC cannot hold because its
# timing views hide those paths. They are read after a mode's SDC to time the block flat.
HANDOFF_FLAT_SDC := $(HANDOFF)/bfsync/bfsync_flat.sdc

$(HANDOFF_FLAT_SDC): constraints/bfsync_flat.sdc
	@install -D -m 644 $< $@

# VIEW READING
# Each level, mode and corner in a session of its own, on the files of VIEWS alone. The
# results go to $(VIEW_LOGS)/read_views.txt, and the target fails if any session did.
VIEWS ?= $(HANDOFF)
VIEW_LOGS ?= $(CHECKS)/read_views
read_view = log=$(VIEW_LOGS)/$(1)_$(2)_$(3).log; \
  env LEVEL=$(1) MODE=$(2) CORNER=$(3) VIEWS=$(VIEWS) KIT_MACRO_LEFS="$(MACRO_LEFS_$(1))" KIT_MACRO_LIBS="$(MACRO_LIBS_$(1))" \
    $(VIEW_READ_RUN) flow/checks/read_views.tcl > $$log 2>&1 || failed=$$((failed + 1)); \
  result=$$(grep -h '^read views' $$log) || { result="read views $(1) $(2) $(3): FAIL, no result (see $$log)"; failed=$$((failed + 1)); }; \
  echo "$$result" | tee -a $(VIEW_LOGS)/read_views.txt;

.PHONY: handoff check-views
check-views:
	@mkdir -p $(VIEW_LOGS); rm -f $(VIEW_LOGS)/read_views.txt; failed=0; \
	$(foreach level,bfsync_lane bfsync,$(foreach mode,$(MODES),$(foreach corner,$(VIEW_CORNERS),$(call read_view,$(level),$(mode),$(corner))))) \
	[ $$failed -eq 0 ]

# Files of an earlier hand-off that are no longer built are removed, so that none of
# them is taken for a view.
GRAY_REPORTS = $(foreach corner,SS FF,gray_bus_lane_$(corner).txt gray_bus_top_$(corner).txt)
HANDOFF_FILES = $(call HANDOFF_LEVEL_FILES,bfsync_lane) $(call HANDOFF_LEVEL_FILES,bfsync) $(HANDOFF_FLAT_SDC) \
  $(addprefix $(HANDOFF)/,$(GRAY_REPORTS) read_views.txt)

handoff: $(call HANDOFF_LEVEL_FILES,bfsync_lane) $(call HANDOFF_LEVEL_FILES,bfsync) $(HANDOFF_FLAT_SDC) check-gray-lane check-gray-top
	@cp $(addprefix $(CHECKS)/,$(GRAY_REPORTS)) $(HANDOFF)/
	@$(MAKE) --no-print-directory check-views VIEWS=$(HANDOFF)
	@cp $(VIEW_LOGS)/read_views.txt $(HANDOFF)/
	@for file in $$(find $(HANDOFF) -type f); do \
	  case " $(HANDOFF_FILES) " in *" $$file "*) ;; *) rm $$file; echo "removed $$file, not a view";; esac; \
	done
	@ls -R $(HANDOFF)

# SIGN-OFF
# Both levels from their sources to GDS, then the sign-off command at each level, the
# partition first, and the own checks. Every step runs, and the target fails if any
# of them failed. SIGNOFF_FLAGS=--record records the runs' figures.
SIGNOFF_JOBS ?= $(THREADS)
.PHONY: signoff
signoff: lane-gds lane-views top-gds
	@failed=0; \
	signoff run signoff/bfsync_lane.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) || failed=1; \
	signoff run signoff/bfsync.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) || failed=1; \
	$(MAKE) own-checks || failed=1; \
	[ $$failed -eq 0 ]

# README PICTURE
# The routed top at one micron a pixel, committed with the README.
doc/layout.png: $(TOP)/final.odb flow/picture.tcl
	@env DESIGN=bfsync MACRO_LEFS="$(TOP_LEFS)" PICTURE_DEF=$(TOP)/final.def PICTURE_RESOLUTION=1.0 \
	  PICTURE_PNG=$@ $(IMAGE_RUN) flow/picture.tcl > $(TOP)/readme_picture.log 2>&1

# EARLY SIGN-OFF
# Constraints and taps of each level, on its placed design or, before that, its netlist.
LANE_EARLY_OUT ?= $(BUILD)/signoff/bfsync_lane.early
TOP_EARLY_OUT ?= $(BUILD)/signoff/bfsync.early

lane-early: $(LANE)/8_place_detail.odb
	signoff run signoff/bfsync_lane.toml --early $(LANE)/8_place_detail.def --out $(LANE_EARLY_OUT)

top-early: $(TOP)/synth.v
	signoff run signoff/bfsync.toml --early $(TOP)/synth.v --out $(TOP_EARLY_OUT)

# EQUIVALENCE
# The placed and stitched lane netlist against its RTL, in functional mode.
$(LANE)/8_place_detail.v: $(LANE)/8_place_detail.odb flow/netlist.tcl
	$(call run_stage,bfsync_lane,netlist,NETLIST_STAGE=8_place_detail $(PNR_RUN) flow/netlist.tcl)

# EQUIV_NETLIST proves another netlist of the lane, such as a hand-edited copy.
lane-equiv: $(LANE)/8_place_detail.v
	@env $(call stage_env,bfsync_lane) NETLIST=$(or $(EQUIV_NETLIST),$<) CLOCKS="core_clk rx_clk" RESETS_LOW="core_rst_n rx_rst_n" \
	  HOLD_LOW=scan_en SCAN_OUTPUTS=scan_out EQUIV_THREADS=$(THREADS) $(EQUIV_RUN)

# FLOORPLAN AND SCAN TARGETS
level_lefs = $(shell echo 'source flow/platform.tcl; source flow/settings/$(1).tcl; puts "$$tech_lef [vt_lefs $$vt_flavors]"' | tclsh) \
  $(MACRO_LEFS_$(1))

lane-floorplan-check: $(LANE)/8_place_detail.odb
	$(LAYOUT_PYTHON_RUN) flow/checks/floorplan_check.py --level bfsync_lane --def $(LANE)/8_place_detail.def \
	  $(addprefix --lef ,$(call level_lefs,bfsync_lane)) --settings flow/settings/bfsync_lane.tcl --stitched

# CI
# Every step runs even after a failure, and keeps its log in $(CI). The function checks
# of both levels run in the background beside the layout steps.
CI_FUNCTION_CHECKS ?= lock,design,bench,coverage,mutants
CI_FUNCTION_JOBS ?= 5
CI_THREADS ?= 4
CI := $(BUILD)/ci

ci_step = start=$$(date +%s); \
  if $(2) > $(CI)/$(1).log 2>&1; then result=pass; passed=$$((passed + 1)); \
  else result=FAIL; failed=$$((failed + 1)); tail -20 $(CI)/$(1).log; fi; \
  echo "ci: $(1) $$result, $$(($$(date +%s) - start)) s";

ci_background = { start=$$(date +%s); signoff run signoff/$(2).toml --only $(CI_FUNCTION_CHECKS) -j $(CI_FUNCTION_JOBS) \
  --out $(CI)/$(2).function > $(CI)/$(1).log 2>&1; echo "$$? $$(($$(date +%s) - start))" > $(CI)/$(1).status; } &

ci_collect = read status seconds < $(CI)/$(1).status; \
  if [ "$$status" = 0 ]; then result=pass; passed=$$((passed + 1)); \
  else result=FAIL; failed=$$((failed + 1)); tail -20 $(CI)/$(1).log; fi; \
  echo "ci: $(1) $$result, $$seconds s";

ci:
	@rm -rf $(CI); mkdir -p $(CI); passed=0; failed=0; \
	$(call ci_background,lane-function,bfsync_lane) \
	$(call ci_background,top-function,bfsync) \
	$(call ci_step,lane-place,$(MAKE) lane-place THREADS=$(CI_THREADS)) \
	$(call ci_step,lane-floorplan-check,$(MAKE) lane-floorplan-check THREADS=$(CI_THREADS)) \
	$(call ci_step,lane-equiv,$(MAKE) lane-equiv THREADS=$(CI_THREADS)) \
	$(call ci_step,lane-early,$(MAKE) lane-early THREADS=$(CI_THREADS) LANE_EARLY_OUT=$(CI)/bfsync_lane.early) \
	$(call ci_step,top-early,$(MAKE) top-early THREADS=$(CI_THREADS) TOP_EARLY_OUT=$(CI)/bfsync.early) \
	$(call ci_step,cases,$(MAKE) cases) \
	$(call ci_step,sram-trace,$(MAKE) sram-trace) \
	$(call ci_step,sram-stale,$(MAKE) sram-stale) \
	wait; \
	$(call ci_collect,lane-function) \
	$(call ci_collect,top-function) \
	echo "$$passed passed, $$failed failed"; [ $$failed -eq 0 ]

# DIRECTED CASES AND SEED SWEEP
# Each case holds the plusargs of one bench run that once failed; every case must pass.
# The sweep runs the bench with random data at the symbol copies' edges over many
# seeds and counts windows delivered, aborted and misplaced.
.PHONY: cases seed-sweep
cases:
	bash tests/run_cases.sh $(BUILD)/cases

seed-sweep:
	python3 tests/seed_sweep.py --build $(BUILD)/seed_sweep --tests reset_min,workload --seeds 1-200 --jobs 3

# SRAM IDLE TRACE
# The partition's bench on the RTL and on a copy in which one delay-line SRAM is
# enabled and clocked in every cycle after reset, the change of the surviving control
# mutant; every output must be the same in every cycle of every run.
.PHONY: sram-trace
sram-trace:
	bash tests/sram_idle_trace.sh $(BUILD)/sram_trace

# SRAM STALE READS
# Both levels' benches with SRAM models whose read data are valid only in the core
# clock cycle after the read, also where the SRAM's clock is gated between accesses;
# every run must pass.
.PHONY: sram-stale
sram-stale:
	bash tests/sram_stale_read.sh $(BUILD)/sram_stale

include flow/checks/checks.mk

FORCE:
