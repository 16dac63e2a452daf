# ----------------------------------------------------------------------------
# cosim.mk
# RTL against netlist co-simulation
# ----------------------------------------------------------------------------

COSIM_NETLIST ?= build/synth_netlist.v
COSIM_WORK    ?= build/cosim
COSIM_CYCLES  ?= 100000
COSIM_SEEDS   ?= 2
COSIM_JOBS    ?= 4

.PHONY: cosim cosim-build

# Random inputs into both designs, outputs and named registers compared at
# every clock edge (scripts/cosim.sh lists the clock setups and modes)
cosim:
	bash scripts/cosim.sh --netlist $(COSIM_NETLIST) --work $(COSIM_WORK) \
	    --cycles $(COSIM_CYCLES) --seeds $(COSIM_SEEDS) --jobs $(COSIM_JOBS)

cosim-build:
	bash scripts/cosim.sh --netlist $(COSIM_NETLIST) --work $(COSIM_WORK) --build-only
