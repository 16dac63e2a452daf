# ----------------------------------------------------------------------------
# flow.mk
# Synthesis, floorplan and placement through ORFS
# ----------------------------------------------------------------------------

# Packages go first, since slang reads the files in order
FLOW_WORK     ?= build/flow
FLOW_RTL      ?= $(wildcard rtl/*_pkg.sv) $(filter-out %_pkg.sv,$(sort $(wildcard rtl/*.sv)))
PYTHON_EXE    ?= python3

FLOW_RESULTS  := $(FLOW_WORK)/results/asap7/davao_scu/base
FLOW_REPORTS  := $(FLOW_WORK)/reports/asap7/davao_scu/base
SYNTH_ODB     := $(FLOW_WORK)/synth.odb
FLOORPLAN_ODB := $(FLOW_WORK)/floorplan.odb
PLACE_GP_ODB  := $(FLOW_WORK)/place_gp.odb
PLACED_ODB    := $(FLOW_WORK)/placed.odb
PINS_ODB      := $(FLOW_WORK)/pins.odb
CTS_ODB       := $(FLOW_WORK)/cts.odb
GRT_ODB       := $(FLOW_WORK)/grt.odb
ECO_ODB       := $(FLOW_WORK)/eco.odb
CLOSE_ODB     := $(FLOW_WORK)/close.odb
FINAL_ODB     := $(FLOW_RESULTS)/6_final.odb
FINAL_GDS     := $(FLOW_RESULTS)/6_final.gds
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

# From the tree on, timing is repaired at both corners, so that hold is
# also met at FF
LATE_CORNERS   = CORNERS="slow fast"

.PHONY: cts-trial clock-invert-case route-image synth floorplan pins place cts grt eco close finish stage-times place-image grt-trial route-window route-window-case clock-report floorplan-cases FORCE

# ============================================================================
# Stages
# ============================================================================

synth: $(SYNTH_ODB)
floorplan: $(FLOORPLAN_ODB)
pins: $(PINS_ODB)
place: $(PLACED_ODB)
cts: $(CTS_ODB)
grt: $(GRT_ODB)
eco: $(ECO_ODB)
close: $(CLOSE_ODB)
finish: $(FINAL_GDS)

# Stage inputs by content
# A stage reruns when the content of its inputs changes, not their dates,
# since every checkout lays its files anew. Each stage's stamp holds the
# checksums of its files and its part of flow/config.mk (the sections up to
# its own), and is rewritten only when they change. Whole-line comments and
# blank lines of the settings, scripts and constraints are left out, so
# that a change of wording reruns nothing.
INPUTS_synth     := $(FLOW_RTL) $(FUNC_SDC)
INPUTS_floorplan := flow/floorplan_pre.tcl flow/macro_place.tcl flow/scan_swap.tcl flow/clock_cells.tcl \
                    flow/pdn.tcl flow/m7_reserve.tcl
INPUTS_place_gp  := flow/pins.tcl flow/scan_stitch.tcl
INPUTS_place     := $(SHIFT_SDC) flow/place_repair.tcl flow/place_post.tcl flow/place_checks.tcl
INPUTS_cts       := flow/cts_pre.tcl flow/cts_post.tcl flow/clock_sinks.tcl flow/clock_datapath_tree.tcl \
                    flow/clock_split.tcl flow/clock_wide.tcl
INPUTS_grt       := flow/grt_pre.tcl flow/grt_post.tcl flow/clock_wide.tcl
INPUTS_eco       := $(FUNC_SDC) $(SHIFT_SDC) flow/eco.tcl flow/eco_func.tcl flow/eco_shift.tcl flow/eco_route.tcl \
                    flow/eco_drt.tcl flow/eco_util.tcl flow/grt_pre.tcl flow/clock_split.tcl \
                    flow/scan_enable_tree.tcl flow/shift_clock.tcl flow/clock_repeaters.tcl flow/route_post.tcl \
                    flow/clock_wide.tcl
INPUTS_close     := $(FUNC_SDC) flow/close_vt.tcl flow/close_apply.tcl flow/close_util.tcl flow/eco_util.tcl
INPUTS_finish    :=

SECTION_END_synth    := Floorplan
SECTION_END_floorplan := Placement
SECTION_END_place_gp := Clock tree
SECTION_END_place    := Clock tree
SECTION_END_cts      := Routing
SECTION_END_grt      := Routed ECO
SECTION_END_eco      := end of settings
SECTION_END_close    := end of settings
SECTION_END_finish   := end of settings

$(FLOW_WORK)/%.inputs: flow/config.mk FORCE
	@mkdir -p $(@D)
	@new=$$(mktemp $@.XXXXXX); \
	{ sed -n '1,/^# $(SECTION_END_$*)/p' flow/config.mk | grep -v -e '^[[:space:]]*#' -e '^[[:space:]]*$$'; \
	  for file in $(INPUTS_$*); do \
	    case $$file in \
	      *.tcl|*.sdc|*.mk) echo "$$file $$(grep -v -e '^[[:space:]]*#' -e '^[[:space:]]*$$' $$file | md5sum)" ;; \
	      *) echo "$$file $$(md5sum < $$file)" ;; \
	    esac; \
	  done; } > $$new; \
	if cmp -s $$new $@; then rm $$new; else mv $$new $@; fi

# Stage times
# Each OpenROAD or Yosys session adds its stage, wall time in seconds and
# peak memory in kB to the stage log; make stage-times sums them by stage.
STAGE_TIMES := $(FLOW_WORK)/stage_times.txt
timed = /usr/bin/time -a -o $(abspath $(STAGE_TIMES)) -f "$(1) %e %M"

$(SYNTH_ODB): $(FLOW_WORK)/synth.inputs
	$(call timed,synth) $(ORFS) DONT_USE_CELLS="$(RVT_DONT_USE)" clean_synth synth
	ln -f $(FLOW_RESULTS)/1_synth.odb $@

$(FLOORPLAN_ODB): $(SYNTH_ODB) $(FLOW_WORK)/floorplan.inputs
	$(call timed,floorplan) $(ORFS) DONT_USE_CELLS="$(FLOW_DONT_USE)" do-floorplan
	ln -f $(FLOW_RESULTS)/2_floorplan.odb $@

# Pins on their edges after the first, rough placement, for the landing
# checks. No later stage reads this database: global placement repeats both
# steps.
$(PINS_ODB): $(FLOORPLAN_ODB) $(FLOW_WORK)/place_gp.inputs
	$(call timed,pins) $(ORFS) DONT_USE_CELLS="$(RVT_DONT_USE)" do-3_1_place_gp_skip_io do-3_2_place_iop
	ln -f $(FLOW_RESULTS)/3_2_place_iop.odb $@

# Global placement is kept apart, so that a change to the repair or the
# checks restarts from its database.
$(PLACE_GP_ODB): $(FLOORPLAN_ODB) $(FLOW_WORK)/place_gp.inputs
	$(call timed,place) $(ORFS) DONT_USE_CELLS="$(RVT_DONT_USE)" do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp
	ln -f $(FLOW_RESULTS)/3_3_place_gp.odb $@

$(PLACED_ODB): $(PLACE_GP_ODB) $(FLOW_WORK)/place.inputs
	DAVAO_DONT_USE="$(FLOW_DONT_USE)" $(call timed,place) $(ORFS) DONT_USE_CELLS="$(RVT_DONT_USE)" \
	    do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc
	CHECK_MODE=func CHECK_SDC=$(abspath $(FUNC_SDC)) $(call timed,place) $(ORFS) DONT_USE_CELLS="$(FLOW_DONT_USE)" \
	    run RUN_SCRIPT=$(abspath flow/place_checks.tcl) RUN_LOG_NAME_STEM=3_6_checks_func
	CHECK_MODE=shift CHECK_SDC=$(abspath $(SHIFT_SDC)) $(call timed,place) $(ORFS) DONT_USE_CELLS="$(FLOW_DONT_USE)" \
	    run RUN_SCRIPT=$(abspath flow/place_checks.tcl) RUN_LOG_NAME_STEM=3_6_checks_shift
	ln -f $(FLOW_RESULTS)/3_place.odb $@

# The tree step builds the trunk and the trees, pads the short trees and
# repairs timing on the built tree.
$(CTS_ODB): $(PLACED_ODB) $(FLOW_WORK)/cts.inputs
	$(call timed,cts) $(ORFS) DONT_USE_CELLS="$(FLOW_DONT_USE)" $(LATE_CORNERS) do-cts
	ln -f $(FLOW_RESULTS)/4_cts.odb $@

# Global routing is kept apart from detailed routing, so that its
# congestion and timing are judged before the long step starts.
$(GRT_ODB): $(CTS_ODB) $(FLOW_WORK)/grt.inputs
	$(call timed,grt) $(ORFS) DONT_USE_CELLS="$(FLOW_DONT_USE)" $(LATE_CORNERS) do-5_1_grt
	ln -f $(FLOW_RESULTS)/5_1_grt.odb $@

# Routed ECO on the global-route database, in five sessions:
#   flow/eco.tcl        scan_en buffer tree, sclk input buffer, shift delay
#                       of the hclk tree, clock repeaters
#   flow/eco_func.tcl   long tree nets split, func hold and setup repair
#   flow/eco_shift.tcl  shift hold repair
#   flow/eco_route.tcl  slew, capacitance and wire length, last func hold
#                       repair
#   flow/eco_drt.tcl    the design's one detailed route, fill, extraction
# A route that leaves violations writes a partial database, and eco_drt.tcl
# resumes from it in a new session (ECO_ROUTE_RESUMES in flow/config.mk).
# Repair runs on global-route parasitics with the margins of flow/config.mk.
ECO_SESSIONS := eco:structure eco_func:func eco_shift:shift eco_route:route eco_drt:drt

$(ECO_ODB): $(GRT_ODB) $(FLOW_WORK)/eco.inputs
	rm -f $(FLOW_RESULTS)/5_4_eco_partial.odb
	for session in $(ECO_SESSIONS); do \
	    $(call timed,eco_$${session#*:}) $(ORFS) DONT_USE_CELLS="$(FLOW_DONT_USE)" $(LATE_CORNERS) \
	        run RUN_SCRIPT=$(abspath flow)/$${session%:*}.tcl RUN_LOG_NAME_STEM=5_4_eco_$${session#*:} || exit 1; \
	done
	round=0; while [ -f $(FLOW_RESULTS)/5_4_eco_partial.odb ]; do \
	    round=$$((round + 1)); \
	    mv -f $(FLOW_RESULTS)/5_4_eco_partial.odb $(FLOW_RESULTS)/5_4_eco_resume.odb; \
	    mv -f $(FLOW_REPORTS)/5_4_eco_partial_drc.rpt $(FLOW_REPORTS)/5_4_eco_resume_drc.rpt; \
	    $(call timed,eco_drt) $(ORFS) DONT_USE_CELLS="$(FLOW_DONT_USE)" $(LATE_CORNERS) ECO_DRT_RESUME=$$round \
	        run RUN_SCRIPT=$(abspath flow)/eco_drt.tcl RUN_LOG_NAME_STEM=5_4_eco_drt_$$round || exit 1; \
	done
	ln -f $(FLOW_RESULTS)/5_4_eco_done.odb $@

# Closure on the routed database by threshold swaps alone, which keep every
# wire. The repair's session (flow/close_vt.tcl) writes only its list of
# swaps, since the repair takes the wires off the nets of the cells that it
# swaps; a second session applies the list to the routed database
# (flow/close_apply.tcl). The result is the flow's 5_route.odb, from which
# the stock finish writes the GDS.
$(CLOSE_ODB): $(ECO_ODB) $(FLOW_WORK)/close.inputs
	rm -f $(FLOW_RESULTS)/5_route.odb $(FLOW_RESULTS)/5_5_close_swaps.txt
	$(call timed,close) $(ORFS) DONT_USE_CELLS="$(FLOW_DONT_USE)" $(LATE_CORNERS) \
	    run RUN_SCRIPT=$(abspath flow/close_vt.tcl) RUN_LOG_NAME_STEM=5_5_close_vt
	$(call timed,close) $(ORFS) DONT_USE_CELLS="$(FLOW_DONT_USE)" $(LATE_CORNERS) \
	    run RUN_SCRIPT=$(abspath flow/close_apply.tcl) RUN_LOG_NAME_STEM=5_5_close_apply
	ln -f $(FLOW_RESULTS)/5_route.odb $@

$(FINAL_GDS): $(CLOSE_ODB) $(FLOW_WORK)/finish.inputs
	$(call timed,finish) $(ORFS) DONT_USE_CELLS="$(FLOW_DONT_USE)" $(LATE_CORNERS) do-finish do-gds

$(FINAL_ODB): $(FINAL_GDS)

# Wall time and peak memory by stage
stage-times:
	@awk 'NF == 3 && $$2 ~ /^[0-9.]+$$/ {time[$$1] += $$2; if ($$3 > peak[$$1]) peak[$$1] = $$3; if (!($$1 in seen)) {seen[$$1] = 1; order[++count] = $$1}} \
	    END {for (i = 1; i <= count; i++) printf "%-12s %8.1f min %6.1f GB\n", order[i], time[order[i]] / 60, peak[order[i]] / 1048576}' $(STAGE_TIMES)

# Reports and trials
# These read the databases as they stand and start no flow stage, so a
# missing or stale database does not set off a rebuild under a running flow.

# Insertion, skew and gate arrivals of bclk at SS on the built tree
clock-report:
	CLOCK_ODB=$(abspath $(CTS_ODB)) CLOCK_SDC=$(abspath $(FUNC_SDC)) DAVAO_FLOW=$(abspath flow) \
	    $(ORFS) DONT_USE_CELLS="$(FLOW_DONT_USE)" run RUN_SCRIPT=$(abspath scripts/clock_report.tcl) RUN_LOG_NAME_STEM=4_clock_report

# Tree trial on the placed database (scripts/cts_trial.tcl): TRIAL names
# the log, TRIAL_EXTRA adds arguments to the tree builder's, and
# DATAPATH_TREE_LEVELS with DATAPATH_TREE_LEAF_CELL and
# DATAPATH_TREE_UPPER_CELL in the environment give the datapath region the
# four-way tree of flow/clock_datapath_tree.tcl.
TRIAL       ?= base
TRIAL_EXTRA ?=
cts-trial:
	TRIAL_EXTRA="$(TRIAL_EXTRA)" DAVAO_FLOW=$(abspath flow) $(ORFS) DONT_USE_CELLS="$(FLOW_DONT_USE)" \
	    run RUN_SCRIPT=$(abspath scripts/cts_trial.tcl) RUN_LOG_NAME_STEM=4_trial_$(TRIAL)

# The inverter tree's polarity check fails on a tree with one leaf turned
# the other way.
clock-invert-case:
	! TRIAL_INVERT=INVx8_ASAP7_75t_SL TRIAL_INVERT_NETS=datapath_clk TRIAL_INVERT_BAD=1 DAVAO_FLOW=$(abspath flow) \
	    $(ORFS) DONT_USE_CELLS="$(FLOW_DONT_USE)" \
	    run RUN_SCRIPT=$(abspath scripts/cts_trial.tcl) RUN_LOG_NAME_STEM=4_trial_invert_case
	grep -q "FLW-0966.*would see an inverted clock" $(FLOW_WORK)/logs/asap7/davao_scu/base/4_trial_invert_case.log

# Picture of the routed design for the run records (ROUTE_IMAGE_ODB: the
# closed database by default)
ROUTE_IMAGE_ODB ?= $(CLOSE_ODB)
route-image:
	IMAGE_ODB=$(abspath $(ROUTE_IMAGE_ODB)) IMAGE_PNG=$(abspath runs/routed.png) QT_QPA_PLATFORM=offscreen \
	    openroad -exit -no_init -threads 1 flow/route_image.tcl

# Picture of the placed design for the run records
place-image:
	IMAGE_ODB=$(abspath $(PLACED_ODB)) IMAGE_PNG=$(abspath runs/placed.png) QT_QPA_PLATFORM=offscreen \
	    openroad -exit -no_init -threads 1 flow/place_image.tcl

# A quick global route of the placed database at five congestion
# iterations, for comparing floorplans before the tree is built: overflow by
# direction and x band, usage by layer and x band, and one picture a layer.
# It reads the database as it stands and starts no stage. The session has
# the GUI (offscreen) for the heat maps, so a time-out ends it on an error.
GRT_TRIAL_ODB    ?= $(PLACED_ODB)
GRT_TRIAL_DIR    ?= $(FLOW_WORK)/grt_trial
GRT_TRIAL_ADJUST ?=
grt-trial:
	@test -f "$(GRT_TRIAL_ODB)" || { echo "grt-trial: no database at $(GRT_TRIAL_ODB)"; exit 1; }
	rm -rf $(GRT_TRIAL_DIR)
	mkdir -p $(GRT_TRIAL_DIR)
	TRIAL_ODB=$(abspath $(GRT_TRIAL_ODB)) TRIAL_ADJUST="$(GRT_TRIAL_ADJUST)" TRIAL_ITERATIONS=5 \
	    TRIAL_DIR=$(abspath $(GRT_TRIAL_DIR)) QT_QPA_PLATFORM=offscreen \
	    timeout 1800 openroad -gui -no_init -threads $(NUM_CORES) scripts/grt_trial.tcl > $(GRT_TRIAL_DIR)/grt_trial.log 2>&1
	set -o pipefail; $(PYTHON_EXE) scripts/congestion_bins.py $(GRT_TRIAL_DIR)/congestion.rpt | tee $(GRT_TRIAL_DIR)/bins.txt
	set -o pipefail; $(PYTHON_EXE) scripts/congestion_layers.py $(GRT_TRIAL_DIR)/congestion_*.csv --pictures $(GRT_TRIAL_DIR) \
	    | tee $(GRT_TRIAL_DIR)/layers.txt

# A first detailed-route pass over one window and the nets that touch it
# (scripts/route_window.tcl), for judging global routes and rules without
# a full pass. WINDOW_GRT empty keeps the database's
# guides; base or pairs of layer and adjustment route every net again.
WINDOW_ODB     ?= $(FLOW_RESULTS)/5_4_eco_preroute.odb
WINDOW_BOX     ?= 30 95 75 140
WINDOW_GRT     ?=
WINDOW_THREADS ?= 3
WINDOW_DIR     ?= $(FLOW_WORK)/route_window
route-window:
	@test -f "$(WINDOW_ODB)" || { echo "route-window: no database at $(WINDOW_ODB)"; exit 1; }
	mkdir -p $(WINDOW_DIR)
	WINDOW_ODB=$(abspath $(WINDOW_ODB)) WINDOW_BOX="$(WINDOW_BOX)" WINDOW_GRT="$(WINDOW_GRT)" \
	    WINDOW_DRC=$(abspath $(WINDOW_DIR))/drc.rpt \
	    openroad -exit -no_init -threads $(WINDOW_THREADS) scripts/route_window.tcl > $(WINDOW_DIR)/route_window.log 2>&1
	set -o pipefail; $(PYTHON_EXE) scripts/drc_window.py $(WINDOW_DIR)/drc.rpt $(WINDOW_BOX) | tee $(WINDOW_DIR)/inside.txt

# The window count fails on a violation whose layer it cannot read.
route-window-case:
	! $(PYTHON_EXE) scripts/drc_window.py tests/cases/drc_window_no_layer.rpt 30 95 75 140

# ============================================================================
# Floorplan check cases
# ============================================================================

# Each case damages a copy of the placed design, and the check must fail
# on it with the message that the case names.
# The case starts from the placed database, or from the one that
# FLOORPLAN_CASE_ODB names (the landing checks give the pin database).
FLOORPLAN_CASE_ODB ?= $(PLACED_ODB)
floorplan-cases: $(FLOORPLAN_CASE_ODB)
	CASE_ODB=$(FLOORPLAN_CASE_ODB) CASE_DEF=$(FLOW_WORK)/cases/pin_wrong_edge.def \
	    openroad -exit -no_init -threads $(NUM_CORES) tests/cases/pin_wrong_edge.tcl
	! $(PYTHON_EXE) scripts/check_floorplan.py $(FLOW_WORK)/cases/pin_wrong_edge.def \
	    --floorplan $(FLOORPLAN_ODB) > $(FLOW_WORK)/cases/pin_wrong_edge.log 2>&1
	grep -q "^FAIL pins: .*core0_req_valid on east" $(FLOW_WORK)/cases/pin_wrong_edge.log

# ============================================================================
# Quick timing
# ============================================================================

# Synthesis of a copy of rtl/ with the flow's settings, then a rough
# placement and timing at SS in one OpenROAD session. The copy keeps edits
# in progress out of the run. QUICK_DIR names an earlier copy to time again
# without synthesis.
QUICK_WORK  ?= build/quick
QUICK_STAMP := $(shell date +%m%d_%H%M)
QUICK_DIR   ?= $(QUICK_WORK)/$(QUICK_STAMP)

.PHONY: quick-timing quick-synth

quick-synth:
	@mkdir -p $(QUICK_DIR)/rtl
	@test -e $(QUICK_DIR)/synth.done || cp -p rtl/*.sv $(QUICK_DIR)/rtl/
	@test -e $(QUICK_DIR)/synth.done || { \
	    files="$$(echo $(abspath $(QUICK_DIR))/rtl/*_pkg.sv) $$(ls $(abspath $(QUICK_DIR))/rtl/*.sv | grep -v '_pkg\.sv$$' | tr '\n' ' ')"; \
	    $(MAKE) --no-print-directory -C $(FLOW_HOME) \
	        DESIGN_CONFIG=$(abspath flow/config.mk) \
	        WORK_HOME=$(abspath $(QUICK_DIR)) \
	        FLOW_RTL="$$files" NUM_CORES=$(NUM_CORES) DONT_USE_CELLS="$(RVT_DONT_USE)" \
	        do-yosys-canonicalize do-yosys > $(QUICK_DIR)/synth.log 2>&1 \
	    && touch $(QUICK_DIR)/synth.done; }

quick-timing: quick-synth
	DAVAO_QUICK_DIR=$(abspath $(QUICK_DIR)) DAVAO_FLOW=$(abspath flow) DAVAO_DONT_USE="$(FLOW_DONT_USE)" \
	$(MAKE) --no-print-directory -C $(FLOW_HOME) \
	    DESIGN_CONFIG=$(abspath flow/config.mk) WORK_HOME=$(abspath $(QUICK_DIR)) \
	    NUM_CORES=$(NUM_CORES) DONT_USE_CELLS="$(RVT_DONT_USE)" \
	    run RUN_SCRIPT=$(abspath flow/quick_timing.tcl) RUN_LOG_NAME_STEM=quick_timing > $(QUICK_DIR)/timing.log 2>&1
	cat $(QUICK_DIR)/summary.md
