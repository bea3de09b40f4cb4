# OWN CHECKS
# Scan shift and reset simulations, clock trees, Gray buses, SLVT share and flat timing,
# on the netlists of CHECK_STAGE (the routed ones by default) and the hand-off SPEF.
CHECKS ?= $(BUILD)/checks
CHECK_STAGE ?= final
CHECK_THREADS ?= 3
LANE_NETLIST ?= $(BUILD)/bfsync_lane/$(CHECK_STAGE).v
TOP_NETLIST ?= $(BUILD)/bfsync/$(CHECK_STAGE).v
LANE_CHAINS ?= $(BUILD)/bfsync_lane/scan_chains.txt
TOP_CHAINS ?= $(BUILD)/bfsync/scan_chains.txt

SRAM_MODELS := $(KIT)/verilog/fakeram_256x64.v $(KIT)/verilog/fakeram7_256x256.v
RESET_RTL_bfsync_lane := $(RTL_bfsync_lane) tb/cells/ICGx1_ASAP7_75t_R.sv
RESET_RTL_bfsync := $(RTL_bfsync_lane) $(filter-out $(RTL_bfsync_lane),$(RTL_bfsync)) tb/cells/ICGx1_ASAP7_75t_R.sv

.PHONY: own-checks check-clock-slew check-scan-lane check-scan-top check-reset-lane check-reset-top \
  check-reset-lane-netlist check-reset-top-netlist check-clock-lane check-clock-top \
  check-gray-lane check-gray-top check-slvt check-flat

$(CHECKS)/cells/cells.f: flow/checks/cell_models.py
	@python3 flow/checks/cell_models.py --cells $(KIT)/verilog/stdcell --out $(@D)

# SCAN SHIFT
check-scan-lane: $(CHECKS)/cells/cells.f
	@python3 flow/checks/scan_bench.py --design bfsync_lane --netlist $(LANE_NETLIST) --chains $(LANE_CHAINS) \
	  --models $$(cat $<) $(SRAM_MODELS) --out $(CHECKS)/scan_lane
	@$(SIM_RUN) $(CHECKS)/scan_lane/files.f scan_bench $(CHECKS)/scan_lane/run.log > /dev/null \
	  || { tail -12 $(CHECKS)/scan_lane/run.log; exit 1; }
	@tail -1 $(CHECKS)/scan_lane/run.log

check-scan-top: $(CHECKS)/cells/cells.f
	@python3 flow/checks/scan_bench.py --design bfsync --netlist $(TOP_NETLIST) --chains $(TOP_CHAINS) \
	  --partition-netlist $(LANE_NETLIST) --partition-chains $(LANE_CHAINS) \
	  --models $$(cat $<) $(SRAM_MODELS) --out $(CHECKS)/scan_top
	@$(SIM_RUN) $(CHECKS)/scan_top/files.f scan_bench $(CHECKS)/scan_top/run.log > /dev/null \
	  || { tail -12 $(CHECKS)/scan_top/run.log; exit 1; }
	@tail -1 $(CHECKS)/scan_top/run.log

# RESET
# Each level's RTL, and its netlist with the kit's cell models, from X.
define reset_check
	@mkdir -p $(CHECKS)/$(1)
	@printf '%s\n' $(2) > $(CHECKS)/$(1)/files.f
	@$(SIM_RUN) $(CHECKS)/$(1)/files.f $(3) $(CHECKS)/$(1)/run.log > /dev/null \
	  || { tail -12 $(CHECKS)/$(1)/run.log; exit 1; }
	@tail -1 $(CHECKS)/$(1)/run.log
endef

check-reset-lane:
	$(call reset_check,reset_lane,$(RESET_RTL_bfsync_lane) $(SRAM_MODELS) flow/checks/reset_lane.sv,reset_lane)

check-reset-top:
	$(call reset_check,reset_top,$(RESET_RTL_bfsync) $(SRAM_MODELS) flow/checks/reset_top.sv,reset_top)

check-reset-lane-netlist: $(CHECKS)/cells/cells.f
	$(call reset_check,reset_lane_netlist,$$(cat $<) $(SRAM_MODELS) $(RTL_DIR)/bfsync_pkg.sv $(LANE_NETLIST) flow/checks/reset_lane.sv,reset_lane)

check-reset-top-netlist: $(CHECKS)/cells/cells.f
	$(call reset_check,reset_top_netlist,$$(cat $<) $(SRAM_MODELS) $(RTL_DIR)/bfsync_pkg.sv $(LANE_NETLIST) $(TOP_NETLIST) flow/checks/reset_top.sv,reset_top)

# TIMING FROM EXTRACTED PARASITICS
# Every timing check reads the OpenRCX parasitics of the hand-off views at its corner,
# which are those that the sign-off times.
lane_view_spef = $(BUILD)/bfsync_lane/views/bfsync_lane_$(1).spef
top_view_spef = $(BUILD)/bfsync/views/bfsync_$(1).spef
lane_spefs = $(foreach corner,$(1),$(call lane_view_spef,$(corner)))
top_spefs = $(foreach corner,$(1),$(call top_view_spef,$(corner)) $(call lane_view_spef,$(corner)))

lane_timing_env = DESIGN=bfsync_lane NETLIST=$(LANE_NETLIST) CORNER=$(1) SPEF=$(call lane_view_spef,$(1)) \
  MACRO_LIBS="$(MACRO_LIBS_bfsync_lane)" CHECK_THREADS=$(CHECK_THREADS)
top_timing_env = DESIGN=bfsync NETLIST=$(TOP_NETLIST) CORNER=$(1) SPEF=$(call top_view_spef,$(1)) \
  PARTITION_NETLIST=$(LANE_NETLIST) PARTITION_SPEF=$(call lane_view_spef,$(1)) \
  MACRO_LIBS="$(MACRO_LIBS_bfsync) $(MACRO_LIBS_bfsync_lane)" CHECK_THREADS=$(CHECK_THREADS)

define timing_check
	@mkdir -p $(CHECKS)
	@env $(2) $(TIMING_RUN) flow/checks/$(3).tcl > $(CHECKS)/$(1).log 2>&1 \
	  || { grep -v '^Warning' $(CHECKS)/$(1).log | tail -20; exit 1; }
	@grep -v '^Warning' $(CHECKS)/$(1).log | sed -n '/^clock tree\|^Gray pointer\|^flat timing/,$$p'
endef

check-clock-lane: $(call lane_spefs,SS)
	$(call timing_check,clock_lane,$(call lane_timing_env,SS) SDC_FILE=constraints/bfsync_lane_func.sdc,clock_tree)

check-clock-top: $(call top_spefs,SS)
	$(call timing_check,clock_top,$(call top_timing_env,SS) SDC_FILE=constraints/bfsync_func.sdc,clock_tree)

# Both levels at the slow and the fast corner.
gray_lane_env = $(call lane_timing_env,$(1)) SDC_FILE=constraints/bfsync_lane_func.sdc REPORT=$(CHECKS)/gray_bus_lane_$(1).txt
gray_top_env = $(call top_timing_env,$(1)) SDC_FILE=constraints/bfsync_func.sdc REPORT=$(CHECKS)/gray_bus_top_$(1).txt

# Each corner runs and prints its whole report, or the end of its log if it stopped
# before one. The target fails once every corner has been reported.
gray_corner = env $(2) $(TIMING_RUN) flow/checks/gray_bus.tcl > $(CHECKS)/$(1).log 2>&1 \
    && grep -q '^gray bus pass' $(CHECKS)/$(1).log || failed=$$((failed + 1)); \
  if grep -q '^Gray pointer' $(CHECKS)/$(1).log; then \
    grep -v '^Warning' $(CHECKS)/$(1).log | sed -n '/^Gray pointer/,$$p'; \
  else \
    grep -v '^Warning' $(CHECKS)/$(1).log | tail -20; echo "gray bus FAIL: no report in $(CHECKS)/$(1).log"; \
  fi;

check-gray-lane: $(call lane_spefs,SS FF)
	@mkdir -p $(CHECKS); failed=0; \
	$(call gray_corner,gray_lane_SS,$(call gray_lane_env,SS)) \
	$(call gray_corner,gray_lane_FF,$(call gray_lane_env,FF)) \
	[ $$failed -eq 0 ] || { echo "$@: $$failed of 2 corners failed"; exit 1; }

check-gray-top: $(call top_spefs,SS FF)
	@mkdir -p $(CHECKS); failed=0; \
	$(call gray_corner,gray_top_SS,$(call gray_top_env,SS)) \
	$(call gray_corner,gray_top_FF,$(call gray_top_env,FF)) \
	[ $$failed -eq 0 ] || { echo "$@: $$failed of 2 corners failed"; exit 1; }

# One corner and mode per session, as check-flat-func-SS.
FLAT_RUNS := func-SS func-FF shift-SS shift-FF

check-flat-func-SS check-flat-shift-SS: $(call top_spefs,SS)
check-flat-func-FF check-flat-shift-FF: $(call top_spefs,FF)

check-flat-%:
	$(call timing_check,flat_$*,$(call top_timing_env,$(lastword $(subst -, ,$*))) \
	  SDC_FILE=constraints/bfsync_$(firstword $(subst -, ,$*)).sdc REPORT=$(CHECKS)/flat_$*.txt,flat_timing)

check-flat: $(addprefix check-flat-,$(FLAT_RUNS))

# CLOCK SLEW
# Every pin of the clock trees of the whole block, flat, at each corner and mode, with
# each pin's slew and class in its report. The six sessions run side by side, and the
# target fails if any of them did.
SLEW_RUNS := func-SS func-TT func-FF shift-SS shift-TT shift-FF
slew_session = env $(call top_timing_env,$(lastword $(subst -, ,$(1)))) \
  SDC_FILE=constraints/bfsync_$(firstword $(subst -, ,$(1))).sdc REPORT=$(CHECKS)/clock_slew_$(1).txt \
  $(TIMING_RUN) flow/checks/clock_slew.tcl > $(CHECKS)/clock_slew_$(1).log 2>&1

check-clock-slew: $(call top_spefs,SS TT FF)
	@mkdir -p $(CHECKS); failed=0; \
	$(foreach run,$(SLEW_RUNS),( $(call slew_session,$(run)) ) & ) wait; \
	for run in $(SLEW_RUNS); do \
	  log=$(CHECKS)/clock_slew_$$run.log; \
	  grep -h '^over the limit: [0-9]' $$log; \
	  grep -h '^clock slew' $$log || { echo "clock slew $$run: FAIL, no result (see $$log)"; failed=1; }; \
	  grep -q '^clock slew pass' $$log || failed=1; \
	done; [ $$failed -eq 0 ]

# SLVT SHARE
check-slvt:
	@python3 flow/checks/slvt_share.py $(LANE_NETLIST) $(TOP_NETLIST)

# ALL
# Every check runs even after a failure, with its log in $(CHECKS).
OWN_CHECKS := check-scan-lane check-scan-top check-reset-lane check-reset-top check-reset-lane-netlist \
  check-reset-top-netlist check-clock-lane check-clock-top check-clock-slew check-gray-lane check-gray-top \
  check-slvt $(addprefix check-flat-,$(FLAT_RUNS))

# A check that fails while signoff/pending lists it as a row 'own:CHECK reason' is
# counted as open, and is still run and printed in full.
own-checks:
	@mkdir -p $(CHECKS); passed=0; failed=0; open=0; \
	for check in $(OWN_CHECKS); do \
	  if $(MAKE) --no-print-directory $$check > $(CHECKS)/$$check.out 2>&1; then \
	    passed=$$((passed + 1)); echo "$$check pass"; \
	  elif grep -q "^own:$$check " signoff/pending; then \
	    open=$$((open + 1)); echo "$$check OPEN: $$(grep "^own:$$check " signoff/pending | cut -d' ' -f2-)"; \
	    tail -5 $(CHECKS)/$$check.out; \
	  else \
	    failed=$$((failed + 1)); echo "$$check FAIL"; tail -5 $(CHECKS)/$$check.out; \
	  fi; \
	done; \
	echo "$$passed passed, $$open open, $$failed failed"; [ $$failed -eq 0 ]
