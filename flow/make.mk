# Physical flow targets

COUCAL_FLOW := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
COUCAL_TOP  := $(abspath $(COUCAL_FLOW)/..)

REVISION   ?= a0
FLOW_BUILD ?= build
RTL_FILES  ?= $(sort $(wildcard $(COUCAL_TOP)/rtl/*.sv))

FLOW_WORK    = $(abspath $(FLOW_BUILD)/$(REVISION))
FLOW_RESULTS = $(FLOW_WORK)/results/asap7/coucal_ha/$(REVISION)
FLOW_REPORTS = $(FLOW_WORK)/reports/asap7/coucal_ha/$(REVISION)
FLOW_LOGS    = $(FLOW_WORK)/logs/asap7/coucal_ha/$(REVISION)

# The platform resets DONT_USE_CELLS after reading the design
# configuration, so the list is given on the command line. DFFHQx4 is
# barred because it has no scan twin, and the ICG cells are allowed so that
# the clock-gate instances of the RTL keep their cells. RVT is loaded only for
# those ICGs: ABC breaks the tie between equal-area LVT and RVT cells towards
# RVT, which put two thirds of the logic on the slower flavour.
FLOW_RVT_LOGIC = A B C D F H INV M N O S T X
FLOW_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7* $(addsuffix *_ASAP7_75t_R,$(FLOW_RVT_LOGIC))

# B0 keeps the outline that A0 derived from its synthesized area.
FLOW_OUTLINE = $(FLOW_BUILD)/a0/results/asap7/coucal_ha/a0/outline.mk

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
       DESIGN_CONFIG=$(COUCAL_FLOW)/config.mk \
       WORK_HOME=$(FLOW_WORK) \
       REVISION=$(REVISION) \
       VERILOG_FILES="$(abspath $(RTL_FILES))" \
       DONT_USE_CELLS="$(FLOW_DONT_USE)" \
       $(if $(filter b0,$(REVISION)),OUTLINE_FILE=$(abspath $(FLOW_OUTLINE)))

FLOW_SCRIPTS = $(COUCAL_FLOW)/scripts

.PHONY: synth floorplan place dplace timing-place check-floorplan check-floorplan-selftest

synth: $(FLOW_RESULTS)/1_synth.odb
floorplan: $(FLOW_RESULTS)/2_floorplan.odb
place: $(FLOW_REPORTS)/3_3_checks.rpt
dplace: $(FLOW_RESULTS)/3_place.odb

# Synthesis
$(FLOW_RESULTS)/1_synth.odb: $(RTL_FILES) $(COUCAL_FLOW)/config.mk $(COUCAL_TOP)/constraints/func.sdc
	@echo "synth: $(REVISION) from $(words $(RTL_FILES)) RTL files"
	$(ORFS) clean_synth
	$(ORFS) synth

# Floorplan, scan flops, taps and power grid
$(FLOW_RESULTS)/2_floorplan.odb: $(FLOW_RESULTS)/1_synth.odb $(COUCAL_FLOW)/config.mk \
    $(FLOW_SCRIPTS)/floorplan.tcl $(FLOW_SCRIPTS)/scan_replace.tcl $(FLOW_SCRIPTS)/pdn.tcl \
    $(if $(filter b0,$(REVISION)),$(FLOW_OUTLINE))
	$(ORFS) do-floorplan

# Global placement, scan stitching and the placement checks
$(FLOW_RESULTS)/3_3_place_gp.odb: $(FLOW_RESULTS)/2_floorplan.odb $(FLOW_SCRIPTS)/scan_stitch.tcl
	$(ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp

$(FLOW_REPORTS)/3_3_checks.rpt: $(FLOW_RESULTS)/3_3_place_gp.odb $(FLOW_SCRIPTS)/checks.tcl \
    $(FLOW_SCRIPTS)/check_floorplan.tcl $(COUCAL_TOP)/constraints/shift.sdc
	$(ORFS) run RUN_SCRIPT=$(FLOW_SCRIPTS)/checks.tcl RUN_LOG_NAME_STEM=3_3_checks
	$(ORFS) run RUN_SCRIPT=$(FLOW_SCRIPTS)/check_floorplan.tcl RUN_LOG_NAME_STEM=3_3_check_floorplan
	cat $(FLOW_LOGS)/3_3_checks.log $(FLOW_LOGS)/3_3_check_floorplan.log > $@

# Electrical repair and detailed placement
# Timing repair waits for the clock tree (post_cts.tcl).
$(FLOW_RESULTS)/3_place.odb: $(FLOW_REPORTS)/3_3_checks.rpt
	$(ORFS) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc

# Slow-corner setup and fast-corner hold of the global placement, functional mode
timing-place: $(FLOW_RESULTS)/3_3_place_gp.odb
	$(ORFS) run RUN_SCRIPT=$(FLOW_SCRIPTS)/report_timing.tcl RUN_LOG_NAME_STEM=3_3_timing \
	    TIMING_ODB=$(FLOW_RESULTS)/3_3_place_gp.odb

# Floorplan targets on the placed design of this revision
check-floorplan: $(FLOW_RESULTS)/3_3_place_gp.odb
	$(ORFS) run RUN_SCRIPT=$(FLOW_SCRIPTS)/check_floorplan.tcl RUN_LOG_NAME_STEM=check_floorplan

# The floorplan check must reject a bad case: a turned macro, the clock pin
# on the wrong edge and signal routing allowed on M8
check-floorplan-selftest: $(FLOW_RESULTS)/3_3_place_gp.odb
	$(ORFS) run RUN_SCRIPT=$(COUCAL_TOP)/tests/cases/floorplan_bad.tcl RUN_LOG_NAME_STEM=selftest_bad_case
	! $(ORFS) run RUN_SCRIPT=$(FLOW_SCRIPTS)/check_floorplan.tcl RUN_LOG_NAME_STEM=selftest_check \
	    CHECK_ODB=$(FLOW_RESULTS)/floorplan_bad.odb MAX_ROUTING_LAYER=M8
	grep -q "^FAIL: u_bank0.u_sram0.u_macro (MY) and u_bank0.u_sram1.u_macro (MY)" $(FLOW_LOGS)/selftest_check.log
	grep -q "^FAIL: port clk at the southwest corner" $(FLOW_LOGS)/selftest_check.log
	grep -q "^FAIL: signal routing on M2 to M8" $(FLOW_LOGS)/selftest_check.log
	@echo "check-floorplan-selftest: the bad case was rejected as expected"
