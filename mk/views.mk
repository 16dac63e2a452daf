# ----------------------------------------------------------------------------
# views.mk
# Hand-off views of the routed block
# ----------------------------------------------------------------------------

VIEWS_DIR        ?= build/views
VIEWS_ODB        ?= $(FLOW_RESULTS)/6_final.odb
VIEWS_GDS        ?= $(FLOW_RESULTS)/6_final.gds
VIEWS_THREADS    ?= 2
VIEWS_WORK       := $(VIEWS_DIR)/work
VIEWS_CORNERS    := ss tt ff

VIEWS_LIB_FILES  := $(VIEWS_CORNERS:%=$(VIEWS_DIR)/davao_scu_%.lib)
VIEWS_SPEF_FILES := $(VIEWS_CORNERS:%=$(VIEWS_DIR)/davao_scu_%.spef)
VIEWS_SDC_FILES  := $(VIEWS_DIR)/davao_scu_func.sdc $(VIEWS_DIR)/davao_scu_shift.sdc
VIEWS_MODEL_SDC  := $(VIEWS_WORK)/davao_scu_func_model.sdc

# Platform corner that selects the standard-cell Liberty of each view
VIEWS_CORNER_ss := WC
VIEWS_CORNER_tt := TC
VIEWS_CORNER_ff := BC

VIEWS_RUN = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
            DESIGN_CONFIG=$(abspath flow/config.mk) \
            WORK_HOME=$(abspath $(VIEWS_WORK)) \
            NUM_CORES=$(VIEWS_THREADS) \
            run

.PHONY: views views-cases

views: $(VIEWS_DIR)/davao_scu.gds $(VIEWS_DIR)/davao_scu.lef $(VIEWS_DIR)/davao_scu.v \
       $(VIEWS_LIB_FILES) $(VIEWS_SPEF_FILES) $(VIEWS_SDC_FILES)

# ============================================================================
# Layout
# ============================================================================

$(VIEWS_DIR)/davao_scu.gds: $(VIEWS_GDS)
	@mkdir -p $(@D)
	cp $< $@

$(VIEWS_DIR)/davao_scu.lef: $(VIEWS_ODB) scripts/views/abstract.tcl
	@mkdir -p $(@D)
	@rm -f $@.new
	$(VIEWS_RUN) VIEWS_ODB=$(abspath $(VIEWS_ODB)) VIEWS_FILE=$(abspath $@.new) \
	    RUN_SCRIPT=$(abspath scripts/views/abstract.tcl) RUN_LOG_NAME_STEM=abstract
	mv $@.new $@

# ============================================================================
# Netlist
# ============================================================================

$(VIEWS_DIR)/davao_scu.v: $(VIEWS_ODB) scripts/views/netlist.tcl
	@mkdir -p $(@D)
	@rm -f $@.new
	$(VIEWS_RUN) VIEWS_ODB=$(abspath $(VIEWS_ODB)) VIEWS_FILE=$(abspath $@.new) \
	    RUN_SCRIPT=$(abspath scripts/views/netlist.tcl) RUN_LOG_NAME_STEM=netlist
	mv $@.new $@

# ============================================================================
# Parasitics
# ============================================================================

# ASAP7 has one set of extraction rules, so one extraction serves every
# corner and the corner files are links to it.
$(VIEWS_SPEF_FILES) &: $(VIEWS_ODB) scripts/views/spef.tcl
	@mkdir -p $(VIEWS_WORK)
	@rm -f $(VIEWS_WORK)/davao_scu.spef.new
	$(VIEWS_RUN) VIEWS_ODB=$(abspath $(VIEWS_ODB)) VIEWS_FILE=$(abspath $(VIEWS_WORK)/davao_scu.spef.new) \
	    RUN_SCRIPT=$(abspath scripts/views/spef.tcl) RUN_LOG_NAME_STEM=spef
	mv $(VIEWS_WORK)/davao_scu.spef.new $(VIEWS_WORK)/davao_scu.spef
	for file in $(VIEWS_SPEF_FILES); do ln -f $(VIEWS_WORK)/davao_scu.spef $$file; done

# ============================================================================
# Timing models
# ============================================================================

# write_timing_model adds the driving cell of a clock port to every arc of
# the model, so the model reads a copy of the functional SDC whose driving
# cells stop at the data inputs. Any other form of the driving-cell lines
# stops the build, because it would need a new filter.
$(VIEWS_MODEL_SDC): $(FUNC_SDC)
	@mkdir -p $(@D)
	sed -e '/^[[:space:]]*set_driving_cell .*\<[bhs]clk\>/d' \
	    -e '/^[[:space:]]*set_driving_cell /s/\[all_inputs\]/[all_inputs -no_clocks]/' $< > $@.new
	@if grep '^[[:space:]]*set_driving_cell' $@.new | grep -v '\[all_inputs -no_clocks\][[:space:]]*$$'; then \
	    echo "views: a driving cell in $< may reach a clock port"; rm $@.new; exit 1; fi
	mv $@.new $@

# One OpenROAD session for each corner, with only that corner's Liberty
# loaded. With several corners in one session, the fast model takes the
# slow corner's clock-to-output delays and hides hold misses at the top.
$(VIEWS_LIB_FILES): $(VIEWS_DIR)/davao_scu_%.lib: $(VIEWS_ODB) $(VIEWS_DIR)/davao_scu_%.spef \
                                                  $(VIEWS_MODEL_SDC) scripts/views/liberty.tcl
	@rm -f $@.new
	$(VIEWS_RUN) CORNER=$(VIEWS_CORNER_$*) VIEWS_ODB=$(abspath $(VIEWS_ODB)) VIEWS_SDC=$(abspath $(VIEWS_MODEL_SDC)) \
	    VIEWS_SPEF=$(abspath $(VIEWS_DIR)/davao_scu_$*.spef) VIEWS_LIBRARY=davao_scu_$* VIEWS_FILE=$(abspath $@.new) \
	    RUN_SCRIPT=$(abspath scripts/views/liberty.tcl) RUN_LOG_NAME_STEM=liberty_$*
	mv $@.new $@

# ============================================================================
# Constraints
# ============================================================================

$(VIEWS_SDC_FILES): $(VIEWS_DIR)/%.sdc: constraints/%.sdc
	@mkdir -p $(@D)
	cp $< $@

# ============================================================================
# Cases
# ============================================================================

# The filter must refuse an SDC whose driving cell reaches the clock ports
# through a wildcard.
views-cases:
	@mkdir -p $(VIEWS_DIR)/cases
	! $(MAKE) --no-print-directory $(VIEWS_DIR)/cases/model.sdc VIEWS_MODEL_SDC=$(VIEWS_DIR)/cases/model.sdc \
	    FUNC_SDC=tests/cases/clock_driver_wildcard.sdc > $(VIEWS_DIR)/cases/clock_driver_wildcard.log 2>&1
	grep -q "^views: a driving cell in tests/cases/clock_driver_wildcard.sdc may reach a clock port" \
	    $(VIEWS_DIR)/cases/clock_driver_wildcard.log
