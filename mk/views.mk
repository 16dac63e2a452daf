# ----------------------------------------------------------------------------
# views.mk
# Hand-off views of the routed block
# ----------------------------------------------------------------------------

VIEWS_DIR        ?= build/views
VIEWS_ODB        ?= $(FLOW_RESULTS)/6_final.odb
VIEWS_GDS        ?= $(FLOW_RESULTS)/6_final.gds
VIEWS_PARASITICS ?= spef
VIEWS_THREADS    ?= 2
VIEWS_TIMEOUT    ?= 3600
PYTHON_EXE       ?= python3
VIEWS_COMMA      := ,

VIEWS_WORK       := $(VIEWS_DIR)/work
VIEWS_CORNERS    := ss tt ff
VIEWS_MODES      := func shift
VIEWS_SPEF       := $(VIEWS_DIR)/davao_scu.spef
VIEWS_LIB_FILES  := $(VIEWS_CORNERS:%=$(VIEWS_DIR)/davao_scu_%.lib)
VIEWS_SDC_FILES  := $(VIEWS_MODES:%=$(VIEWS_DIR)/davao_scu_%.sdc)
VIEWS_MODEL_SDC  := $(VIEWS_WORK)/davao_scu_func_model.sdc

# Platform corner that selects the standard-cell Liberty of each view
VIEWS_CORNER_ss := WC
VIEWS_CORNER_tt := TC
VIEWS_CORNER_ff := BC

# The timing sessions read the views' SPEF. VIEWS_PARASITICS=grt times a
# database before detailed routing on its global routes instead, for work on
# the scripts. Such views are no hand-off, and their headers say so.
ifeq ($(VIEWS_PARASITICS),spef)
VIEWS_TIMING_SPEF := $(VIEWS_SPEF)
else ifneq ($(VIEWS_PARASITICS),grt)
$(error VIEWS_PARASITICS is $(VIEWS_PARASITICS), not spef or grt)
endif

# The views read the database and GDS as they stand and start no flow stage,
# so a missing input stops them instead of starting a long run
VIEWS_INPUT_ODB := $(wildcard $(VIEWS_ODB))
VIEWS_INPUT_GDS := $(wildcard $(VIEWS_GDS))

VIEWS_ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
             DESIGN_CONFIG=$(abspath flow/config.mk) \
             WORK_HOME=$(abspath $(VIEWS_WORK)) \
             NUM_CORES=$(VIEWS_THREADS)
VIEWS_RUN  = timeout $(VIEWS_TIMEOUT) $(VIEWS_ORFS) VIEWS_PARASITICS=$(VIEWS_PARASITICS) \
             VIEWS_SPEF=$(abspath $(VIEWS_SPEF)) run

# A value of the platform's settings, such as LIB_FILES at one corner
views_setting = $(shell $(VIEWS_ORFS) $(2) print-$(1) 2>/dev/null | sed -n 's/^$(1): //p')

# Each read-back runs under scripts/views/read_back.py, which fails it on an
# error or a warning not allowed here, on a missing closing line, a crash or
# a time-out. The kit's SLVT Liberty has timing groups on output ports
# (STA-1212), which the readers skip.
VIEWS_READ = $(PYTHON_EXE) scripts/views/read_back.py --timeout $(VIEWS_TIMEOUT) --log $(@:.ok=.log)

.PHONY: views views-hand-off views-inputs views-gds views-lef views-netlist views-spef views-liberty views-sdc views-cases views-pin-table

views: views-hand-off views-gds views-lef views-netlist views-spef views-liberty views-sdc

views-hand-off:
	@test "$(VIEWS_PARASITICS)" = spef || { echo "views: VIEWS_PARASITICS=$(VIEWS_PARASITICS) makes no hand-off"; exit 1; }

views-inputs:
	@test -f "$(VIEWS_ODB)" || { echo "views: no database at $(VIEWS_ODB)"; exit 1; }

# ============================================================================
# Layout
# ============================================================================

views-gds: $(VIEWS_DIR)/davao_scu.gds $(VIEWS_WORK)/read_gds.ok

# The finished GDS already holds the fill
$(VIEWS_DIR)/davao_scu.gds: $(VIEWS_INPUT_GDS)
	@test -f "$(VIEWS_GDS)" || { echo "views: no GDS at $(VIEWS_GDS)"; exit 1; }
	@mkdir -p $(@D)
	cp $(VIEWS_GDS) $@

$(VIEWS_WORK)/read_gds.ok: $(VIEWS_DIR)/davao_scu.gds scripts/views/load_gds.py scripts/views/read_back.py
	@mkdir -p $(@D)
	$(VIEWS_READ) --done "views: GDS read" -- $(PYTHON_EXE) scripts/views/load_gds.py $<
	touch $@

views-lef: $(VIEWS_DIR)/davao_scu.lef $(VIEWS_WORK)/read_lef.ok

$(VIEWS_DIR)/davao_scu.lef: $(VIEWS_INPUT_ODB) scripts/views/abstract.tcl | views-inputs
	@mkdir -p $(@D)
	@rm -f $@.new
	$(VIEWS_RUN) VIEWS_ODB=$(abspath $(VIEWS_ODB)) VIEWS_FILE=$(abspath $@.new) \
	    RUN_SCRIPT=$(abspath scripts/views/abstract.tcl) RUN_LOG_NAME_STEM=abstract
	mv $@.new $@

$(VIEWS_WORK)/read_lef.ok: $(VIEWS_DIR)/davao_scu.lef scripts/views/load_lef.tcl scripts/views/read_back.py
	@mkdir -p $(@D)
	$(VIEWS_READ) --done "views: LEF read" -- $(VIEWS_RUN) VIEWS_LEF=$(abspath $<) \
	    RUN_SCRIPT=$(abspath scripts/views/load_lef.tcl) RUN_LOG_NAME_STEM=read_lef
	touch $@

# ============================================================================
# Netlists
# ============================================================================

views-netlist: $(VIEWS_DIR)/davao_scu.v $(VIEWS_DIR)/davao_scu_pg.v \
               $(VIEWS_WORK)/read_netlist.ok $(VIEWS_WORK)/read_netlist_pg.ok

$(VIEWS_DIR)/davao_scu.v $(VIEWS_DIR)/davao_scu_pg.v &: $(VIEWS_INPUT_ODB) scripts/views/netlist.tcl | views-inputs
	@mkdir -p $(@D)
	@rm -f $(VIEWS_DIR)/davao_scu.v.new $(VIEWS_DIR)/davao_scu_pg.v.new
	$(VIEWS_RUN) VIEWS_ODB=$(abspath $(VIEWS_ODB)) \
	    VIEWS_FILE=$(abspath $(VIEWS_DIR)/davao_scu.v.new) VIEWS_PG_FILE=$(abspath $(VIEWS_DIR)/davao_scu_pg.v.new) \
	    RUN_SCRIPT=$(abspath scripts/views/netlist.tcl) RUN_LOG_NAME_STEM=netlist
	mv $(VIEWS_DIR)/davao_scu.v.new $(VIEWS_DIR)/davao_scu.v
	mv $(VIEWS_DIR)/davao_scu_pg.v.new $(VIEWS_DIR)/davao_scu_pg.v

$(VIEWS_WORK)/read_netlist.ok: $(VIEWS_DIR)/davao_scu.v scripts/views/load_netlist.tcl scripts/views/read_back.py
	@mkdir -p $(@D)
	$(VIEWS_READ) --done "views: netlist read" -- $(VIEWS_RUN) VIEWS_NETLIST=$(abspath $<) \
	    RUN_SCRIPT=$(abspath scripts/views/load_netlist.tcl) RUN_LOG_NAME_STEM=read_netlist
	touch $@

# The SRAM macros' Liberty has no supply pins, and physical-only cells have
# no Liberty, so the supply netlist's reader names them.
$(VIEWS_WORK)/read_netlist_pg.ok: $(VIEWS_DIR)/davao_scu_pg.v scripts/views/load_netlist.tcl scripts/views/read_back.py
	@mkdir -p $(@D)
	$(VIEWS_READ) --done "views: netlist read" \
	    --allow 'STA-0201:u_macro +port (VDD|VSS) not found' --allow 'ORD-2011:master (TAPCELL|FILLER|DECAP)' -- \
	    $(VIEWS_RUN) VIEWS_NETLIST=$(abspath $<) \
	    RUN_SCRIPT=$(abspath scripts/views/load_netlist.tcl) RUN_LOG_NAME_STEM=read_netlist_pg
	touch $@

# ============================================================================
# Parasitics
# ============================================================================

# ASAP7 has one set of extraction rules, so one extraction serves SS, TT
# and FF
views-spef: $(VIEWS_SPEF) $(VIEWS_WORK)/read_spef.ok

$(VIEWS_SPEF): $(VIEWS_INPUT_ODB) scripts/views/spef.tcl | views-inputs
	@mkdir -p $(@D)
	@rm -f $@.new
	$(VIEWS_RUN) VIEWS_ODB=$(abspath $(VIEWS_ODB)) VIEWS_FILE=$(abspath $@.new) \
	    RUN_SCRIPT=$(abspath scripts/views/spef.tcl) RUN_LOG_NAME_STEM=spef
	mv $@.new $@

$(VIEWS_WORK)/read_spef.ok: $(VIEWS_SPEF) $(VIEWS_DIR)/davao_scu.v $(VIEWS_DIR)/davao_scu_func.sdc \
                            scripts/views/load_spef.tcl scripts/views/read_back.py
	@mkdir -p $(@D)
	VIEWS_LIBS="$(call views_setting,LIB_FILES,CORNER=$(VIEWS_CORNER_ss))" VIEWS_NETLIST=$(VIEWS_DIR)/davao_scu.v \
	VIEWS_SDC=$(VIEWS_DIR)/davao_scu_func.sdc VIEWS_SPEF=$< \
	    $(VIEWS_READ) --done "views: SPEF read" --allow STA-1212 -- \
	    sta -no_init -no_splash -threads $(VIEWS_THREADS) -exit scripts/views/load_spef.tcl
	touch $@

# ============================================================================
# Clock latency
# ============================================================================

# One session for each mode and corner, with the mode's constraints as they
# stand and only that corner's Liberty loaded
define views_latency_rule
$(VIEWS_WORK)/latency_$(1)_$(2).txt: $(VIEWS_INPUT_ODB) $(VIEWS_TIMING_SPEF) constraints/davao_scu_$(1).sdc \
                                     scripts/views/latency.tcl scripts/views/parasitics.tcl | views-inputs
	@mkdir -p $$(@D)
	@rm -f $$@.new
	$$(VIEWS_RUN) CORNER=$$(VIEWS_CORNER_$(2)) VIEWS_CORNER_NAME=$(2) VIEWS_MODE=$(1) \
	    VIEWS_ODB=$$(abspath $$(VIEWS_ODB)) VIEWS_SDC=$$(abspath constraints/davao_scu_$(1).sdc) \
	    VIEWS_FILE=$$(abspath $$@.new) RUN_SCRIPT=$$(abspath scripts/views/latency.tcl) \
	    RUN_LOG_NAME_STEM=latency_$(1)_$(2)
	mv $$@.new $$@
endef
$(foreach mode,$(VIEWS_MODES),$(foreach corner,$(VIEWS_CORNERS),$(eval $(call views_latency_rule,$(mode),$(corner)))))

# ============================================================================
# Constraints
# ============================================================================

# The top level reads each mode's SDC alone: the constraints' budget procedure
# gives way to the clock, and the latency of each clock stands beside its
# budgets. scripts/views/sdc.py refuses any line that it cannot resolve.
views-sdc: $(VIEWS_SDC_FILES)

define views_sdc_rule
$(VIEWS_DIR)/davao_scu_$(1).sdc: constraints/davao_scu_$(1).sdc $(VIEWS_CORNERS:%=$(VIEWS_WORK)/latency_$(1)_%.txt) scripts/views/sdc.py
	@mkdir -p $$(@D)
	$$(PYTHON_EXE) scripts/views/sdc.py --mode $(1) --constraints $$< \
	    --latency $(VIEWS_CORNERS:%=$(VIEWS_WORK)/latency_$(1)_%.txt) --out $$@.new
	mv $$@.new $$@
endef
$(foreach mode,$(VIEWS_MODES),$(eval $(call views_sdc_rule,$(mode))))

# ============================================================================
# Timing models
# ============================================================================

views-liberty: $(VIEWS_LIB_FILES) \
               $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_MODES:%=$(VIEWS_WORK)/read_lib_$(corner)_%.ok))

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
$(VIEWS_LIB_FILES): $(VIEWS_DIR)/davao_scu_%.lib: $(VIEWS_INPUT_ODB) $(VIEWS_TIMING_SPEF) $(VIEWS_MODEL_SDC) \
                                                  scripts/views/liberty.tcl scripts/views/parasitics.tcl | views-inputs
	@rm -f $@.new
	$(VIEWS_RUN) CORNER=$(VIEWS_CORNER_$*) VIEWS_CORNER_NAME=$* VIEWS_ODB=$(abspath $(VIEWS_ODB)) \
	    VIEWS_SDC=$(abspath $(VIEWS_MODEL_SDC)) VIEWS_LIBRARY=davao_scu_$* VIEWS_FILE=$(abspath $@.new) \
	    RUN_SCRIPT=$(abspath scripts/views/liberty.tcl) RUN_LOG_NAME_STEM=liberty_$*
	mv $@.new $@

# OpenSTA reads each model with each mode's SDC, beside the corner's cell
# and SRAM Liberty, which the SDC names for its drivers and derates
define views_read_lib_rule
$(VIEWS_WORK)/read_lib_$(1)_$(2).ok: $(VIEWS_DIR)/davao_scu_$(1).lib $(VIEWS_DIR)/davao_scu_$(2).sdc \
                                     scripts/views/load_liberty.tcl scripts/views/read_back.py
	@mkdir -p $$(@D)
	VIEWS_LIB=$$< VIEWS_SDC=$(VIEWS_DIR)/davao_scu_$(2).sdc VIEWS_WRAPPER=$$(@:.ok=.v) \
	VIEWS_LIBS="$$(call views_setting,LIB_FILES,CORNER=$$(VIEWS_CORNER_$(1)))" \
	    $$(VIEWS_READ) --done "views: Liberty read" --allow STA-1212 -- sta -no_init -no_splash -exit scripts/views/load_liberty.tcl
	touch $$@
endef
$(foreach corner,$(VIEWS_CORNERS),$(foreach mode,$(VIEWS_MODES),$(eval $(call views_read_lib_rule,$(corner),$(mode)))))

# ============================================================================
# Pin table
# ============================================================================

# Rewrites the generated tables of doc/integration.rst from a placed or
# later database (VIEWS_ODB)
views-pin-table:
	$(PYTHON_EXE) scripts/views/pin_table.py $(VIEWS_ODB) doc/integration.rst

# ============================================================================
# Cases
# ============================================================================

# Each case gives a check of the views a bad input, on which the check must
# fail with the message named. A good input beside it must pass.
VIEWS_CASES := $(VIEWS_DIR)/cases
views_case = ! $(2) > $(VIEWS_CASES)/$(1).log 2>&1 && grep -q -e '$(call views_message,$(3))' $(VIEWS_CASES)/$(1).log \
             && echo "views: case $(1) fails: $(call views_message,$(3))" \
             || { echo "views: case $(1) did not fail with: $(call views_message,$(3))"; exit 1; }
views_pass = $(2) > $(VIEWS_CASES)/$(1).log 2>&1 && echo "views: case $(1) passes" \
             || { echo "views: case $(1) should pass, see $(VIEWS_CASES)/$(1).log"; exit 1; }

# A message may follow a continued line
views_message = $(strip $(subst \,,$(1)))
VIEWS_CASE_SEQ_LIB = $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib

VIEWS_CASE_SDC = $(PYTHON_EXE) scripts/views/sdc.py --mode func --out $(VIEWS_CASES)/sdc.out
VIEWS_CASE_LEF = $(PYTHON_EXE) scripts/views/read_back.py --log $(VIEWS_CASES)/$(1)_tool.log --done "views: LEF read" -- \
                 $(VIEWS_RUN) VIEWS_LEF=$(abspath $(VIEWS_CASES)/$(1).lef) RUN_SCRIPT=$(abspath scripts/views/load_lef.tcl) \
                 RUN_LOG_NAME_STEM=case_$(1)
VIEWS_CASE_NETLIST = $(PYTHON_EXE) scripts/views/read_back.py --log $(VIEWS_CASES)/$(1)_tool.log --done "views: netlist read" -- \
                     $(VIEWS_RUN) VIEWS_NETLIST=$(abspath $(2)) RUN_SCRIPT=$(abspath scripts/views/load_netlist.tcl) \
                     RUN_LOG_NAME_STEM=case_$(1)
VIEWS_CASE_LIB = VIEWS_LIB=$(2) VIEWS_SDC=$(3) VIEWS_LIBS= VIEWS_WRAPPER=$(VIEWS_CASES)/$(1).v \
                 $(PYTHON_EXE) scripts/views/read_back.py --log $(VIEWS_CASES)/$(1)_tool.log --done "views: Liberty read" -- \
                 sta -no_init -no_splash -exit scripts/views/load_liberty.tcl
VIEWS_CASE_SPEF = VIEWS_LIBS="$(2)" VIEWS_NETLIST=tests/cases/views_spef_small.v VIEWS_SDC=tests/cases/views_small.sdc \
                  VIEWS_SPEF=$(3) $(PYTHON_EXE) scripts/views/read_back.py --log $(VIEWS_CASES)/$(1)_tool.log \
                  --done "views: SPEF read" --allow STA-1212 -- sta -no_init -no_splash -exit scripts/views/load_spef.tcl
VIEWS_CASE_LATENCY = $(VIEWS_RUN) CORNER=WC VIEWS_CORNER_NAME=ss VIEWS_MODE=func VIEWS_ODB=$(abspath $(2)) \
                     VIEWS_SDC=$(abspath $(3)) VIEWS_FILE=$(abspath $(VIEWS_CASES)/$(1).txt) \
                     RUN_SCRIPT=$(abspath scripts/views/latency.tcl) RUN_LOG_NAME_STEM=case_$(1)

.PHONY: views-case-inputs views-case-model-sdc views-case-sdc views-case-read-back views-case-gds views-case-lef views-case-netlist \
        views-case-liberty views-case-spef views-case-latency views-case-pin-table

views-cases: views-case-inputs views-case-model-sdc views-case-sdc views-case-read-back views-case-gds views-case-lef views-case-netlist \
             views-case-liberty views-case-spef views-case-latency views-case-pin-table

# A missing database or GDS, an unknown kind of parasitics, and views timed
# on global routes taken for a hand-off
views-case-inputs:
	@mkdir -p $(VIEWS_CASES)
	@$(call views_case,inputs_parasitics,$(MAKE) --no-print-directory views-lef VIEWS_PARASITICS=wire,\
	    VIEWS_PARASITICS is wire$(VIEWS_COMMA) not spef or grt)
	@$(call views_case,inputs_hand_off,$(MAKE) --no-print-directory views VIEWS_DIR=$(VIEWS_CASES)/inputs VIEWS_PARASITICS=grt,\
	    VIEWS_PARASITICS=grt makes no hand-off)
	@$(call views_case,inputs_odb,$(MAKE) --no-print-directory views-lef VIEWS_DIR=$(VIEWS_CASES)/inputs \
	    VIEWS_ODB=$(VIEWS_CASES)/missing.odb,views: no database at)
	@$(call views_case,inputs_gds,$(MAKE) --no-print-directory $(VIEWS_CASES)/inputs/davao_scu.gds VIEWS_DIR=$(VIEWS_CASES)/inputs \
	    VIEWS_GDS=$(VIEWS_CASES)/missing.gds,views: no GDS at)

# The filter must refuse an SDC whose driving cell reaches the clock ports
# through a wildcard.
views-case-model-sdc:
	@mkdir -p $(VIEWS_CASES)
	@$(call views_case,clock_driver_wildcard,$(MAKE) --no-print-directory $(VIEWS_CASES)/model.sdc \
	    VIEWS_MODEL_SDC=$(VIEWS_CASES)/model.sdc FUNC_SDC=tests/cases/clock_driver_wildcard.sdc,a driving cell in tests/cases/clock_driver_wildcard.sdc may reach a clock port)

# SDC writer
views-case-sdc:
	@mkdir -p $(VIEWS_CASES)
	@$(call views_pass,sdc_small,$(VIEWS_CASE_SDC) --constraints tests/cases/views_sdc_small.sdc \
	    --latency tests/cases/views_latency_small.txt)
	@sed 's|^source /opt/signoff/sdc.tcl|&\nsource constraints/budgets.tcl|' tests/cases/views_sdc_small.sdc > $(VIEWS_CASES)/sdc_sourced.sdc
	@$(call views_case,sdc_sourced,$(VIEWS_CASE_SDC) --constraints $(VIEWS_CASES)/sdc_sourced.sdc \
	    --latency tests/cases/views_latency_small.txt,sources another file)
	@sed 's/{\*}$$hclk_outside/{*}$$hclk_late/' tests/cases/views_sdc_small.sdc > $(VIEWS_CASES)/sdc_unresolved.sdc
	@$(call views_case,sdc_unresolved,$(VIEWS_CASE_SDC) --constraints $(VIEWS_CASES)/sdc_unresolved.sdc \
	    --latency tests/cases/views_latency_small.txt,value left unresolved)
	@sed '$$a puts "budgets done"' tests/cases/views_sdc_small.sdc > $(VIEWS_CASES)/sdc_command.sdc
	@$(call views_case,sdc_command,$(VIEWS_CASE_SDC) --constraints $(VIEWS_CASES)/sdc_command.sdc \
	    --latency tests/cases/views_latency_small.txt,puts is no SDC command of this writer)
	@sed '/^hclk *ff/d' tests/cases/views_latency_small.txt > $(VIEWS_CASES)/latency_corner.txt
	@$(call views_case,sdc_latency_corner,$(VIEWS_CASE_SDC) --constraints tests/cases/views_sdc_small.sdc \
	    --latency $(VIEWS_CASES)/latency_corner.txt,no latency of hclk at every corner)
	@sed 's/mode func/mode shift/' tests/cases/views_latency_small.txt > $(VIEWS_CASES)/latency_mode.txt
	@$(call views_case,sdc_latency_mode,$(VIEWS_CASE_SDC) --constraints tests/cases/views_sdc_small.sdc \
	    --latency $(VIEWS_CASES)/latency_mode.txt,latency of mode shift$(VIEWS_COMMA) not func)
	@sed 's/^bclk *tt .*/bclk tt many/' tests/cases/views_latency_small.txt > $(VIEWS_CASES)/latency_line.txt
	@$(call views_case,sdc_latency_line,$(VIEWS_CASE_SDC) --constraints tests/cases/views_sdc_small.sdc \
	    --latency $(VIEWS_CASES)/latency_line.txt,unreadable latency line)
	@{ cat tests/cases/views_latency_small.txt; echo "sclk ss 1 1.0 1.0 1.0"; } > $(VIEWS_CASES)/latency_clock.txt
	@$(call views_case,sdc_latency_clock,$(VIEWS_CASE_SDC) --constraints tests/cases/views_sdc_small.sdc \
	    --latency $(VIEWS_CASES)/latency_clock.txt,latency of sclk measured but no budget counts from it)
	@sed 's/small.odb/other.odb/' tests/cases/views_latency_small.txt > $(VIEWS_CASES)/latency_other.txt
	@$(call views_case,sdc_latency_source,$(VIEWS_CASE_SDC) --constraints tests/cases/views_sdc_small.sdc \
	    --latency tests/cases/views_latency_small.txt $(VIEWS_CASES)/latency_other.txt,name 2 databases)

# Read-back runner: a tool that cannot start or does not end
views-case-read-back:
	@mkdir -p $(VIEWS_CASES)
	@$(call views_case,read_back_missing,$(PYTHON_EXE) scripts/views/read_back.py --log $(VIEWS_CASES)/missing_tool.log \
	    --done "views:" -- views_no_such_tool,views_no_such_tool could not start)
	@$(call views_case,read_back_timeout,$(PYTHON_EXE) scripts/views/read_back.py --log $(VIEWS_CASES)/timeout_tool.log \
	    --timeout 1 --done "views:" -- sleep 30,no end after 1 s)

# GDS read-back
views-case-gds:
	@mkdir -p $(VIEWS_CASES)
	@$(PYTHON_EXE) tests/cases/views_gds_small.py $(VIEWS_CASES)/gds_good.gds davao_scu
	@$(call views_pass,gds_good,$(PYTHON_EXE) scripts/views/read_back.py --log $(VIEWS_CASES)/gds_good_tool.log \
	    --done "views: GDS read" -- $(PYTHON_EXE) scripts/views/load_gds.py $(VIEWS_CASES)/gds_good.gds)
	@$(PYTHON_EXE) tests/cases/views_gds_small.py $(VIEWS_CASES)/gds_other_top.gds davao_scu_copy
	@$(call views_case,gds_other_top,$(PYTHON_EXE) scripts/views/read_back.py --log $(VIEWS_CASES)/gds_other_top_tool.log \
	    --done "views: GDS read" -- $(PYTHON_EXE) scripts/views/load_gds.py $(VIEWS_CASES)/gds_other_top.gds,top cells davao_scu_copy$(VIEWS_COMMA) expected davao_scu alone)
	@echo "not a stream file" > $(VIEWS_CASES)/gds_text.gds
	@$(call views_case,gds_text,$(PYTHON_EXE) scripts/views/read_back.py --log $(VIEWS_CASES)/gds_text_tool.log \
	    --done "views: GDS read" -- $(PYTHON_EXE) scripts/views/load_gds.py $(VIEWS_CASES)/gds_text.gds,unknown format)

# LEF read-back
views-case-lef:
	@mkdir -p $(VIEWS_CASES)
	@cp tests/cases/views_block_small.lef $(VIEWS_CASES)/lef_good.lef
	@$(call views_pass,lef_good,$(call VIEWS_CASE_LEF,lef_good))
	@sed 's/RECT  0.384 0 0.48 1.08/RECT  0.3 0 0.48 1.08/' tests/cases/views_block_small.lef > $(VIEWS_CASES)/lef_closed.lef
	@$(call views_case,lef_closed,$(call VIEWS_CASE_LEF,lef_closed),1 of 5 kept M7 tracks closed$(VIEWS_COMMA) first at x 0.336 um)
	@sed 's/RECT  0 0.528 0.084 0.552/RECT  0.3 0.528 0.384 0.552/' tests/cases/views_block_small.lef > $(VIEWS_CASES)/lef_pin.lef
	@$(call views_case,lef_pin,$(call VIEWS_CASE_LEF,lef_pin),pin bclk at (0.3$(VIEWS_COMMA) 0.528) does not reach an edge)
	@sed '/LAYER M3 ;/,+1d' tests/cases/views_block_small.lef > $(VIEWS_CASES)/lef_layer.lef
	@$(call views_case,lef_layer,$(call VIEWS_CASE_LEF,lef_layer),M3 is not obstructed over the whole block)
	@head -n 30 tests/cases/views_block_small.lef > $(VIEWS_CASES)/lef_cut.lef
	@$(call views_case,lef_cut,$(call VIEWS_CASE_LEF,lef_cut),is discarded due to errors)
	@sed 's/MACRO davao_scu/MACRO davao_scu_copy/; s/END davao_scu/END davao_scu_copy/' tests/cases/views_block_small.lef \
	    > $(VIEWS_CASES)/lef_macro.lef
	@$(call views_case,lef_macro,$(call VIEWS_CASE_LEF,lef_macro),no macro davao_scu in)
	@sed 's/CLASS BLOCK/CLASS CORE/' tests/cases/views_block_small.lef > $(VIEWS_CASES)/lef_class.lef
	@$(call views_case,lef_class,$(call VIEWS_CASE_LEF,lef_class),davao_scu has class CORE$(VIEWS_COMMA) not BLOCK)
	@sed '/PIN VDD/,/END VSS/d' tests/cases/views_block_small.lef > $(VIEWS_CASES)/lef_supply.lef
	@$(call views_case,lef_supply,$(call VIEWS_CASE_LEF,lef_supply),2 signal and 0 supply pins)

# Netlist read-back
views-case-netlist:
	@mkdir -p $(VIEWS_CASES)
	@$(call views_pass,netlist_good,$(call VIEWS_CASE_NETLIST,netlist_good,tests/cases/views_spef_small.v))
	@$(call views_case,netlist_unknown_cell,$(call VIEWS_CASE_NETLIST,netlist_unknown_cell,tests/cases/views_netlist_unknown_cell.v),DFFHQNx9_ASAP7_75t_R)
	@sed '/u_flop/d' tests/cases/views_spef_small.v > $(VIEWS_CASES)/netlist_empty.v
	@$(call views_case,netlist_empty,$(call VIEWS_CASE_NETLIST,netlist_empty,$(VIEWS_CASES)/netlist_empty.v),holds no instance)

# Liberty read-back
views-case-liberty:
	@mkdir -p $(VIEWS_CASES)
	@$(call views_pass,lib_good,$(call VIEWS_CASE_LIB,lib_good,tests/cases/views_model_small.lib,tests/cases/views_small.sdc))
	@sed 's/core0_req_valid/core0_req_lost/' tests/cases/views_small.sdc > $(VIEWS_CASES)/lib_port.sdc
	@$(call views_case,lib_port,$(call VIEWS_CASE_LIB,lib_port,tests/cases/views_model_small.lib,$(VIEWS_CASES)/lib_port.sdc),core0_req_lost)
	@sed 's/cell (davao_scu)/cell (davao_scu_copy)/' tests/cases/views_model_small.lib > $(VIEWS_CASES)/lib_cell.lib
	@$(call views_case,lib_cell,$(call VIEWS_CASE_LIB,lib_cell,$(VIEWS_CASES)/lib_cell.lib,tests/cases/views_small.sdc),0 cells davao_scu)
	@head -n 40 tests/cases/views_model_small.lib > $(VIEWS_CASES)/lib_cut.lib
	@$(call views_case,lib_cut,$(call VIEWS_CASE_LIB,lib_cut,$(VIEWS_CASES)/lib_cut.lib,tests/cases/views_small.sdc),FAIL lib_cut_tool.log: .*errors)

# SPEF read-back
views-case-spef:
	@mkdir -p $(VIEWS_CASES)
	@$(call views_pass,spef_good,$(call VIEWS_CASE_SPEF,spef_good,$(VIEWS_CASE_SEQ_LIB),tests/cases/views_spef_small.txt))
	@sed 's/^\*3 core0_req_ready$$/*3 core0_req_lost/' tests/cases/views_spef_small.txt > $(VIEWS_CASES)/spef_net.spef
	@$(call views_case,spef_net,$(call VIEWS_CASE_SPEF,spef_net,$(VIEWS_CASE_SEQ_LIB),$(VIEWS_CASES)/spef_net.spef),core0_req_lost)
	@$(call views_case,spef_libs,$(call VIEWS_CASE_SPEF,spef_libs,,tests/cases/views_spef_small.txt),no Liberty files)

# Latency: a database without global routes, an unknown kind of parasitics
# and a clock that reaches no register, on the placed database, and
# registers without an arrival, on VIEWS_ODB with VIEWS_PARASITICS
views-case-latency: $(VIEWS_TIMING_SPEF)
	@mkdir -p $(VIEWS_CASES)
	@$(call views_case,latency_routes,$(call VIEWS_CASE_LATENCY,latency_routes,$(PLACED_ODB),$(FUNC_SDC)) \
	    VIEWS_PARASITICS=grt,FLW-0904.*has no global routes)
	@$(call views_case,latency_parasitics,$(call VIEWS_CASE_LATENCY,latency_parasitics,$(PLACED_ODB),$(FUNC_SDC)) \
	    VIEWS_PARASITICS=wire,FLW-0908.*VIEWS_PARASITICS is wire)
	@$(call views_case,latency_register,$(call VIEWS_CASE_LATENCY,latency_register,$(PLACED_ODB),tests/cases/views_latency_no_register.sdc),\
	    FLW-0905.*bclk reaches no register)
	@$(call views_case,latency_arrival,$(call VIEWS_CASE_LATENCY,latency_arrival,$(VIEWS_ODB),tests/cases/views_latency_gate_held.sdc),\
	    FLW-0907.*bclk: no arrival at)

# Pin table: a document without the generated blocks, a missing database
# and a database without a design
views-case-pin-table:
	@mkdir -p $(VIEWS_CASES)
	@echo "Davao-SCU integration" > $(VIEWS_CASES)/pin_table.rst
	@$(call views_case,pin_table_markers,$(PYTHON_EXE) scripts/views/pin_table.py $(PLACED_ODB) $(VIEWS_CASES)/pin_table.rst,\
	    needs one .*begin generated edges)
	@cp doc/integration.rst $(VIEWS_CASES)/pin_table_copy.rst
	@$(call views_case,pin_table_database,$(PYTHON_EXE) scripts/views/pin_table.py $(VIEWS_CASES)/missing.odb \
	    $(VIEWS_CASES)/pin_table_copy.rst,no database at)
	@echo 'read_lef $$::env(TECH_LEF)' > $(VIEWS_CASES)/tech_only.tcl
	@echo 'write_db $$::env(CASE_OUT)' >> $(VIEWS_CASES)/tech_only.tcl
	@$(VIEWS_RUN) CASE_OUT=$(abspath $(VIEWS_CASES)/tech_only.odb) RUN_SCRIPT=$(abspath $(VIEWS_CASES)/tech_only.tcl) \
	    RUN_LOG_NAME_STEM=case_tech_only > $(VIEWS_CASES)/tech_only.log 2>&1
	@$(call views_case,pin_table_design,$(PYTHON_EXE) scripts/views/pin_table.py $(VIEWS_CASES)/tech_only.odb \
	    $(VIEWS_CASES)/pin_table_copy.rst,holds no design)
