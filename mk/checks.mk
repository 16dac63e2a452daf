# ----------------------------------------------------------------------------
# checks.mk
# Layout and clock checks on the routed design
# ----------------------------------------------------------------------------

CHECKS_WORK      ?= build/checks
LAYOUT_ODB       ?= $(FINAL_ODB)
LAYOUT_FLAGS     ?=
CLOCK_REPORT_ODB ?= $(FINAL_ODB)
CLOCK_EXTRACT    ?= 1
PYTHON_EXE       ?= python3

# These targets read the databases as they stand and start no flow stage,
# so a missing database fails the check instead of starting a long run.
CHECKS_ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
              DESIGN_CONFIG=$(abspath flow/config.mk) \
              WORK_HOME=$(abspath $(CHECKS_WORK)) \
              NUM_CORES=$(NUM_CORES) DONT_USE_CELLS="$(FLOW_DONT_USE)"

.PHONY: layout-check clock-report-final layout-cases layout-case-m7 layout-case-slvt layout-case-clock close-cases

# ============================================================================
# Checks
# ============================================================================

# M7 kept tracks, SLVT share, outline and pins. LAYOUT_FLAGS=--unrouted
# lets the placed or clock-tree database through.
layout-check:
	$(PYTHON_EXE) scripts/check_layout.py $(LAYOUT_ODB) $(LAYOUT_FLAGS)

# Insertion, skew and gate arrivals of bclk at SS on the routed database,
# with extracted parasitics unless CLOCK_EXTRACT=0 (placement parasitics)
# or CLOCK_EXTRACT=grt (a global-route database, CLOCK_REPORT_ODB, on its
# global routes)
clock-report-final:
	@mkdir -p $(CHECKS_WORK)
	CLOCK_ODB=$(abspath $(CLOCK_REPORT_ODB)) CLOCK_SDC=$(abspath $(FUNC_SDC)) DAVAO_FLOW=$(abspath flow) \
	CLOCK_EXTRACT=$(CLOCK_EXTRACT) CLOCK_SPEF=$(abspath $(CHECKS_WORK))/clock_report.spef \
	    $(CHECKS_ORFS) run RUN_SCRIPT=$(abspath scripts/clock_report.tcl) RUN_LOG_NAME_STEM=clock_report

# ============================================================================
# Cases
# ============================================================================

# Each case damages a copy of the placed or clock-tree database, and the
# check must fail on it with the message that the case names.
CASES_WORK = $(CHECKS_WORK)/cases

layout-cases: layout-case-m7 layout-case-slvt layout-case-clock

layout-case-m7:
	@mkdir -p $(CASES_WORK)
	CASE_ODB=$(PLACED_ODB) CASE_OUT=$(CASES_WORK)/m7_wire_on_kept_track.odb \
	    openroad -exit -no_init -threads 1 tests/cases/m7_wire_on_kept_track.tcl > $(CASES_WORK)/m7_wire_on_kept_track_tcl.log 2>&1
	! $(PYTHON_EXE) scripts/check_layout.py $(CASES_WORK)/m7_wire_on_kept_track.odb --unrouted \
	    --floorplan $(FLOORPLAN_ODB) > $(CASES_WORK)/m7_wire_on_kept_track.log 2>&1
	grep "^FAIL M7 kept tracks, signal and clock wires: .*core0_req_valid wire at" $(CASES_WORK)/m7_wire_on_kept_track.log

layout-case-slvt:
	@mkdir -p $(CASES_WORK)
	CASE_ODB=$(PLACED_ODB) CASE_OUT=$(CASES_WORK)/slvt_share_high.odb \
	    openroad -exit -no_init -threads 1 tests/cases/slvt_share_high.tcl > $(CASES_WORK)/slvt_share_high_tcl.log 2>&1
	! $(PYTHON_EXE) scripts/check_layout.py $(CASES_WORK)/slvt_share_high.odb --unrouted \
	    --floorplan $(FLOORPLAN_ODB) > $(CASES_WORK)/slvt_share_high.log 2>&1
	grep "^FAIL SLVT share: .* limit 28%" $(CASES_WORK)/slvt_share_high.log

layout-case-clock:
	@mkdir -p $(CASES_WORK)
	CASE_ODB=$(CTS_ODB) CASE_OUT=$(CASES_WORK)/clock_gate_delayed.odb \
	    openroad -exit -no_init -threads 1 tests/cases/clock_gate_delayed.tcl > $(CASES_WORK)/clock_gate_delayed_tcl.log 2>&1
	! CLOCK_ODB=$(abspath $(CASES_WORK))/clock_gate_delayed.odb CLOCK_SDC=$(abspath $(FUNC_SDC)) \
	CLOCK_EXTRACT=0 DAVAO_FLOW=$(abspath flow) \
	    $(CHECKS_ORFS) run RUN_SCRIPT=$(abspath scripts/clock_report.tcl) \
	    RUN_LOG_NAME_STEM=clock_gate_delayed > $(CASES_WORK)/clock_gate_delayed.log 2>&1
	grep "^FAIL gate arrivals within .* ps, limit 20" $(CASES_WORK)/clock_gate_delayed.log
	grep "^slice2 .*u_clock_gate_slice2.u_cell/CLK" $(CASES_WORK)/clock_gate_delayed.log

# The closure's swap check (flow/close_util.tcl) passes a threshold swap and
# stops on a resized cell and on a pin swap; its wire check stops on a net
# that lost its wire after a swap from a list.
close-cases:
	@mkdir -p $(CASES_WORK)
	! CASE_ODB=$(PLACED_ODB) DAVAO_FLOW=$(abspath flow) \
	    openroad -exit -no_init -threads 1 tests/cases/close_resized_cell.tcl > $(CASES_WORK)/close_resized_cell.log 2>&1
	grep "^CASE PASS threshold swap: 1 swapped" $(CASES_WORK)/close_resized_cell.log
	grep "FLW-0974.*BUFx2_ASAP7_75t_R to BUFx4_ASAP7_75t_R, not a threshold swap" $(CASES_WORK)/close_resized_cell.log
	grep "FLW-0975" $(CASES_WORK)/close_resized_cell.log
	! CASE_ODB=$(PLACED_ODB) DAVAO_FLOW=$(abspath flow) \
	    openroad -exit -no_init -threads 1 tests/cases/close_pin_swap.tcl > $(CASES_WORK)/close_pin_swap.log 2>&1
	grep "FLW-0965.*has other nets on its pins" $(CASES_WORK)/close_pin_swap.log
	grep "FLW-0975" $(CASES_WORK)/close_pin_swap.log
	! CASE_ODB=$(PLACED_ODB) CASE_OUT=$(abspath $(CASES_WORK))/close_wire_lost_swaps.txt DAVAO_FLOW=$(abspath flow) \
	    openroad -exit -no_init -threads 1 tests/cases/close_wire_lost.tcl > $(CASES_WORK)/close_wire_lost.log 2>&1
	grep "^CASE PASS swap list: 1 applied, 1 swapped, 2 nets wired" $(CASES_WORK)/close_wire_lost.log
	grep "FLW-0950.*1 of 2 routed nets have lost their wires" $(CASES_WORK)/close_wire_lost.log
