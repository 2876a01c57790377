# Hand-off views

# Source database and output folder
# HANDOFF_ODB can name an earlier stage, for example 3_3_place_gp.odb, to
# build the views that need no routing. Such a database has no wires to
# extract and, before the tree stage, no clock tree, so its parasitics are
# estimated from the placement and its clocks stay ideal.
# A0's final database is the ring node ECO's.
HANDOFF_FINAL       = $(if $(filter a0,$(REVISION)),$(ECO_RESULTS),$(FLOW_RESULTS))
HANDOFF_ODB        ?= $(HANDOFF_FINAL)/6_final.odb
HANDOFF_GDS         = $(basename $(HANDOFF_ODB)).gds
HANDOFF_DIR         = $(FLOW_WORK)/handoff
HANDOFF_PARASITICS ?= $(if $(filter 1_% 2_% 3_% 4_% 5_1_%,$(notdir $(HANDOFF_ODB))),placement,extracted)
HANDOFF_CLOCK_TREE ?= $(if $(filter 1_% 2_% 3_%,$(notdir $(HANDOFF_ODB))),0,1)
HANDOFF_MODES       = func shift
HANDOFF_CORNERS     = slow fast

HANDOFF_RUN = $(ORFS) run HANDOFF_ODB=$(abspath $(HANDOFF_ODB)) HANDOFF_DIR=$(HANDOFF_DIR) \
              HANDOFF_PARASITICS=$(HANDOFF_PARASITICS) HANDOFF_CLOCK_TREE=$(HANDOFF_CLOCK_TREE)
HANDOFF_SPEF_STEP = $(if $(filter extracted,$(HANDOFF_PARASITICS)),handoff-spef)

# The final database comes with the GDS, the finish stage's target
HANDOFF_SOURCE = $(if $(filter $(HANDOFF_FINAL)/6_final.odb,$(HANDOFF_ODB)),$(HANDOFF_FINAL)/6_final.gds,$(HANDOFF_ODB))

.PHONY: handoff handoff-gds handoff-spef handoff-sdc handoff-views handoff-liberty handoff-timing \
        handoff-sdc-selftest

handoff: handoff-gds handoff-spef handoff-sdc handoff-views handoff-liberty handoff-timing
	@echo "handoff: $(REVISION) views from $(notdir $(HANDOFF_ODB)) in $(HANDOFF_DIR)"
	@ls -l $(HANDOFF_DIR) $(HANDOFF_DIR)/timing

# Layout
handoff-gds: $(HANDOFF_SOURCE)
	@test -f $(HANDOFF_GDS) || { echo "handoff-gds: no GDS beside $(notdir $(HANDOFF_ODB))"; exit 1; }
	mkdir -p $(HANDOFF_DIR)
	cp $(HANDOFF_GDS) $(HANDOFF_DIR)/coucal_ha.gds

# Extracted parasitics of each corner
handoff-spef: $(HANDOFF_SOURCE)
	@test "$(HANDOFF_PARASITICS)" = extracted || \
	    { echo "handoff-spef: $(notdir $(HANDOFF_ODB)) is read as unrouted, so it has no wires to extract"; exit 1; }
	$(HANDOFF_RUN) RUN_SCRIPT=$(FLOW_SCRIPTS)/handoff_spef.tcl RUN_LOG_NAME_STEM=handoff_spef

# Standalone SDC of each mode
# Each SDC is written in one session from the mode's own SDC and read alone
# in a fresh one, which fails on a line that loads a file and on a worst
# slack more than 0.1 ps away from the original.
handoff-sdc: $(HANDOFF_SOURCE) $(HANDOFF_SPEF_STEP)
	$(foreach mode,$(HANDOFF_MODES), \
	    $(HANDOFF_RUN) RUN_SCRIPT=$(FLOW_SCRIPTS)/handoff_sdc.tcl RUN_LOG_NAME_STEM=handoff_sdc_$(mode) \
	        HANDOFF_MODE=$(mode) HANDOFF_MODE_SDC=$(COUCAL_TOP)/constraints/$(mode).sdc && \
	    $(HANDOFF_RUN) RUN_SCRIPT=$(FLOW_SCRIPTS)/handoff_sdc_check.tcl RUN_LOG_NAME_STEM=handoff_sdc_check_$(mode) \
	        HANDOFF_MODE=$(mode) &&) true

# The standalone check must reject a functional SDC that sources the
# sign-off script and whose late cell derate is 1% higher
HANDOFF_CASES = $(FLOW_WORK)/handoff-cases
handoff-sdc-selftest: handoff-sdc
	mkdir -p $(HANDOFF_CASES)
	sed -e 's/^\(set_timing_derate.* -late\) 1.0500$$/\1 1.0600/' \
	    $(HANDOFF_DIR)/coucal_ha_func.sdc > $(HANDOFF_CASES)/func_bad.sdc
	echo "source /opt/signoff/sdc.tcl" >> $(HANDOFF_CASES)/func_bad.sdc
	! $(HANDOFF_RUN) RUN_SCRIPT=$(FLOW_SCRIPTS)/handoff_sdc_check.tcl RUN_LOG_NAME_STEM=handoff_sdc_selftest \
	    HANDOFF_MODE=func HANDOFF_CHECK_SDC=$(HANDOFF_CASES)/func_bad.sdc
	grep -q "^FAIL: func_bad.sdc, .*, 1 that load a file" $(FLOW_LOGS)/handoff_sdc_selftest.log
	grep -q "^FAIL: no procedure of the sign-off port budgets" $(FLOW_LOGS)/handoff_sdc_selftest.log
	grep -q "^FAIL: func slow setup, " $(FLOW_LOGS)/handoff_sdc_selftest.log
	@echo "handoff-sdc-selftest: the bad case was rejected as expected"

# Abstract, netlists and pin order
handoff-views: $(HANDOFF_SOURCE)
	$(HANDOFF_RUN) RUN_SCRIPT=$(FLOW_SCRIPTS)/handoff_views.tcl RUN_LOG_NAME_STEM=handoff_views \
	    PIN_ORDER_FILE=$(COUCAL_TOP)/constraints/coucal_ha.pins

# Timing models, one session a corner
# A session with both corners loaded gives the fast model the slow
# clock-to-output, which hides hold misses at the top level.
handoff-liberty: $(HANDOFF_SOURCE) handoff-sdc
	$(foreach corner,$(HANDOFF_CORNERS), \
	    $(HANDOFF_RUN) RUN_SCRIPT=$(FLOW_SCRIPTS)/handoff_liberty.tcl RUN_LOG_NAME_STEM=handoff_liberty_$(corner) \
	        HANDOFF_CORNER=$(corner) &&) true

# Setup and hold of each mode at each corner
handoff-timing: $(HANDOFF_SOURCE) handoff-sdc
	rm -rf $(HANDOFF_DIR)/timing
	$(foreach mode,$(HANDOFF_MODES), \
	    $(HANDOFF_RUN) RUN_SCRIPT=$(FLOW_SCRIPTS)/handoff_timing.tcl RUN_LOG_NAME_STEM=handoff_timing_$(mode) \
	        HANDOFF_MODE=$(mode) &&) true
	cat $(HANDOFF_DIR)/timing/summary_*.txt > $(HANDOFF_DIR)/timing/summary.txt
	cat $(HANDOFF_DIR)/timing/summary.txt
