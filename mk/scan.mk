# ----------------------------------------------------------------------------
# scan.mk
# Scan shift and four-state simulations with their cases
# ----------------------------------------------------------------------------

SCAN_WORK         ?= build/scan
SCAN_ODB          ?= build/flow/placed.odb
FOURSTATE_NETLIST ?= build/flow/results/asap7/davao_scu/base/1_2_yosys.v
PYTHON_EXE        ?= python3

.PHONY: scan-sim scan-cases fourstate-sim fourstate-netlist fourstate-cases

# ============================================================================
# Simulations
# ============================================================================

scan-sim: $(SCAN_ODB)
	$(PYTHON_EXE) scripts/scan_shift_sim.py --odb $(SCAN_ODB) --work $(SCAN_WORK)/sim

fourstate-sim:
	bash scripts/fourstate_sim.sh --work $(SCAN_WORK)/fourstate/rtl

fourstate-netlist: $(FOURSTATE_NETLIST)
	bash scripts/fourstate_sim.sh --netlist $(FOURSTATE_NETLIST) --work $(SCAN_WORK)/fourstate/netlist

# ============================================================================
# Cases
# ============================================================================

# Each simulation must fail on its case, for the reason that the case names.
scan-cases: $(SCAN_ODB)
	@mkdir -p $(SCAN_WORK)/cases
	CASE_ODB=$(SCAN_ODB) CASE_NETLIST=$(SCAN_WORK)/cases/scan_chain_cut.v \
	    openroad -exit -no_init -threads 1 tests/cases/scan_chain_cut.tcl > $(SCAN_WORK)/cases/scan_chain_cut_tcl.log 2>&1
	! $(PYTHON_EXE) scripts/scan_shift_sim.py --netlist $(SCAN_WORK)/cases/scan_chain_cut.v \
	    --work $(SCAN_WORK)/cases/sim > $(SCAN_WORK)/cases/scan_chain_cut.log 2>&1
	grep -q "^FAIL chain 3: ends after 700 registers" $(SCAN_WORK)/cases/scan_chain_cut.log
	grep -q "^7 passed, 2 failed$$" $(SCAN_WORK)/cases/scan_chain_cut.log

fourstate-cases:
	@mkdir -p $(SCAN_WORK)/cases
	! bash scripts/fourstate_sim.sh --patch tests/cases/fourstate_arvalid_reset.patch \
	    --work $(SCAN_WORK)/fourstate/case > $(SCAN_WORK)/cases/fourstate_arvalid_reset.log 2>&1
	grep -q "^FAIL axi: .* first axi_arvalid at" $(SCAN_WORK)/cases/fourstate_arvalid_reset.log
	grep -q "^5 passed, 1 failed$$" $(SCAN_WORK)/cases/fourstate_arvalid_reset.log
