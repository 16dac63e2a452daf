# ----------------------------------------------------------------------------
# flow.mk
# Synthesis, floorplan and placement through ORFS
# ----------------------------------------------------------------------------

# Packages go first, since slang reads the files in order
FLOW_WORK     ?= build/flow
FLOW_RTL      ?= $(wildcard rtl/*_pkg.sv) $(filter-out %_pkg.sv,$(sort $(wildcard rtl/*.sv)))
NUM_CORES     ?= 4
PYTHON_EXE    ?= python3

FLOW_RESULTS  := $(FLOW_WORK)/results/asap7/davao_scu/base
FLOW_REPORTS  := $(FLOW_WORK)/reports/asap7/davao_scu/base
SYNTH_ODB     := $(FLOW_WORK)/synth.odb
FLOORPLAN_ODB := $(FLOW_WORK)/floorplan.odb
PLACED_ODB    := $(FLOW_WORK)/placed.odb
FUNC_SDC      := constraints/davao_scu_func.sdc
SHIFT_SDC     := constraints/davao_scu_shift.sdc

# The platform assigns DONT_USE_CELLS itself, so only the command line
# reaches it. DFFHQx4 has no scan twin. LVT and SLVT stay out of synthesis
# and of the buffering in placement, so that only timing repair brings them
# in, where slack needs them.
FLOW_DONT_USE  := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*
RVT_DONT_USE   := $(FLOW_DONT_USE) *_ASAP7_75t_L *_ASAP7_75t_SL

ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
       DESIGN_CONFIG=$(abspath flow/config.mk) \
       WORK_HOME=$(abspath $(FLOW_WORK)) \
       FLOW_RTL="$(abspath $(FLOW_RTL))" \
       NUM_CORES=$(NUM_CORES)

.PHONY: synth floorplan place floorplan-cases FORCE

# ============================================================================
# Stages
# ============================================================================

synth: $(SYNTH_ODB)
floorplan: $(FLOORPLAN_ODB)
place: $(PLACED_ODB)

# Only the design and synthesis sections of flow/config.mk restart
# synthesis. They are copied to a stamp that changes with them alone.
$(FLOW_WORK)/synth.settings: flow/config.mk FORCE
	@mkdir -p $(@D)
	@sed -n '1,/^# Floorplan/p' flow/config.mk > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(SYNTH_ODB): $(FLOW_RTL) $(FUNC_SDC) $(FLOW_WORK)/synth.settings
	$(ORFS) DONT_USE_CELLS="$(RVT_DONT_USE)" clean_synth synth
	ln -f $(FLOW_RESULTS)/1_synth.odb $@

$(FLOORPLAN_ODB): $(SYNTH_ODB) flow/config.mk flow/floorplan_pre.tcl flow/macro_place.tcl flow/scan_swap.tcl \
                  flow/clock_cells.tcl flow/pdn.tcl flow/m7_reserve.tcl
	$(ORFS) DONT_USE_CELLS="$(FLOW_DONT_USE)" do-floorplan
	ln -f $(FLOW_RESULTS)/2_floorplan.odb $@

$(PLACED_ODB): $(FLOORPLAN_ODB) flow/config.mk $(SHIFT_SDC) flow/pins.tcl flow/place_post.tcl flow/place_checks.tcl
	$(ORFS) DONT_USE_CELLS="$(RVT_DONT_USE)" do-place
	CHECK_MODE=func CHECK_SDC=$(abspath $(FUNC_SDC)) $(ORFS) DONT_USE_CELLS="$(FLOW_DONT_USE)" \
	    run RUN_SCRIPT=$(abspath flow/place_checks.tcl) RUN_LOG_NAME_STEM=3_6_checks_func
	CHECK_MODE=shift CHECK_SDC=$(abspath $(SHIFT_SDC)) $(ORFS) DONT_USE_CELLS="$(FLOW_DONT_USE)" \
	    run RUN_SCRIPT=$(abspath flow/place_checks.tcl) RUN_LOG_NAME_STEM=3_6_checks_shift
	ln -f $(FLOW_RESULTS)/3_place.odb $@

# ============================================================================
# Floorplan check cases
# ============================================================================

# Each case damages a copy of the placed design, and the check must fail
# on it with the message that the case names.
floorplan-cases: $(PLACED_ODB)
	CASE_ODB=$(PLACED_ODB) CASE_DEF=$(FLOW_WORK)/cases/pin_wrong_edge.def \
	    openroad -exit -no_init -threads $(NUM_CORES) tests/cases/pin_wrong_edge.tcl
	! $(PYTHON_EXE) scripts/check_floorplan.py $(FLOW_WORK)/cases/pin_wrong_edge.def \
	    --floorplan $(FLOORPLAN_ODB) > $(FLOW_WORK)/cases/pin_wrong_edge.log 2>&1
	grep -q "^FAIL pins: .*core0_req_valid on east" $(FLOW_WORK)/cases/pin_wrong_edge.log
