# ----------------------------------------------------------------------------
# cosim.mk
# RTL against netlist co-simulation
# ----------------------------------------------------------------------------

COSIM_NETLIST ?= build/flow/results/asap7/davao_scu/base/1_2_yosys.v
COSIM_WORK    ?= build/cosim
COSIM_CYCLES  ?= 100000
COSIM_SEEDS   ?= 2
COSIM_JOBS    ?= 4

.PHONY: cosim cosim-build cosim-case

# Random inputs into both designs, outputs and named registers compared at
# every clock edge (scripts/cosim.sh lists the clock setups and modes)
cosim:
	bash scripts/cosim.sh --netlist $(COSIM_NETLIST) --work $(COSIM_WORK) \
	    --cycles $(COSIM_CYCLES) --seeds $(COSIM_SEEDS) --jobs $(COSIM_JOBS)

cosim-build:
	bash scripts/cosim.sh --netlist $(COSIM_NETLIST) --work $(COSIM_WORK) --build-only

# The comparison must fail on a netlist whose edge_id[0] is loaded from the
# edge_id[1] input, and name that register.
cosim-case:
	@mkdir -p $(COSIM_WORK)/case
	python3 tests/cases/cosim_edge_id_swap.py $(COSIM_NETLIST) $(COSIM_WORK)/case/edge_id_swap.v
	! bash scripts/cosim.sh --netlist $(COSIM_WORK)/case/edge_id_swap.v --work $(COSIM_WORK)/case \
	    --cycles 20000 --seeds 1 --jobs $(COSIM_JOBS) > $(COSIM_WORK)/case/cosim.log 2>&1
	grep -q "^FAIL random seed 1 " $(COSIM_WORK)/case/cosim.log
	grep -q "^REGISTER .* u_axi_manager.edge_id\[0\]$$" $(COSIM_WORK)/case/run_1_2_2_0_random.log
