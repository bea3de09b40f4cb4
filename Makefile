include tools/tools.mk

BUILD ?= build
RTL_DIR ?= rtl
THREADS ?= 8
KIT := $(FLOW_HOME)/platforms/asap7

.PHONY: lane-synth lane-place lane-early top-synth top-early FORCE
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

flow_common = flow/platform.tcl flow/setup.tcl flow/settings/$(1).tcl constraints/$(1)_func.sdc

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
	$$(call hash_inputs,$(BUILD)/$(1)/$(3) $(call stage_script,$(2)) tools/tools.mk $(call flow_common,$(1)),$(THREADS))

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

$(eval $(call level_rules,bfsync_lane))
$(eval $(call synth_rules,bfsync))

# TARGETS
LANE := $(BUILD)/bfsync_lane

lane-synth: $(LANE)/synth.v
	@grep -E '^(cells|registers|area|worst|total)' $(LANE)/synth_results.txt

lane-place: $(LANE)/8_place_detail.odb $(foreach mode,$(MODES),$(LANE)/reports/8_place_detail.$(mode).summary.txt) $(LANE)/8_place_detail.png
	@cat $(foreach mode,$(MODES),$(LANE)/reports/8_place_detail.$(mode).summary.txt)

TOP := $(BUILD)/bfsync

top-synth: $(TOP)/synth.v
	@grep -E '^(cells|registers|area|worst|total)' $(TOP)/synth_results.txt

# EARLY SIGN-OFF
# Constraints and taps of each level, on its placed design or, before that, its netlist.
lane-early: $(LANE)/8_place_detail.odb
	signoff run signoff/bfsync_lane.toml --early $(LANE)/8_place_detail.def

top-early: $(TOP)/synth.v
	signoff run signoff/bfsync.toml --early $(TOP)/synth.v

FORCE:
