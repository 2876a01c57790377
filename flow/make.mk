# Physical flow targets

COUCAL_FLOW := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
COUCAL_TOP  := $(abspath $(COUCAL_FLOW)/..)

REVISION   ?= a0
FLOW_BUILD ?= build
RTL_FILES  ?= $(sort $(wildcard $(COUCAL_TOP)/rtl/*.sv))

# ECO sources
# rtl/ and tb/ stay as A0 was signed off, so that make rebuilds its
# database. The patches in eco/ change the RTL and testbench of both
# revisions. Every make run brings their copy under build/eco/src up to date
# before any stage compares its inputs, and B0 and A0's ECO stages are built
# from that copy (revision.mk, eco.mk).
ECO_SRC := $(abspath $(FLOW_BUILD))/eco/src
ifneq ($(shell bash $(COUCAL_TOP)/scripts/eco_src.sh $(ECO_SRC) && echo applied),applied)
$(error eco-src: the patches in eco/ do not apply)
endif

FLOW_WORK    = $(abspath $(FLOW_BUILD)/$(REVISION))
FLOW_RESULTS = $(FLOW_WORK)/results/asap7/coucal_ha/$(REVISION)
FLOW_REPORTS = $(FLOW_WORK)/reports/asap7/coucal_ha/$(REVISION)
FLOW_LOGS    = $(FLOW_WORK)/logs/asap7/coucal_ha/$(REVISION)

# The platform resets DONT_USE_CELLS after reading the design
# configuration, so the list is given on the command line. DFFHQx4 is
# barred because it has no scan twin, and the ICG cells are allowed so that
# the clock-gate instances of the RTL keep their cells. RVT is loaded only for
# those ICGs: ABC breaks the tie between equal-area LVT and RVT cells towards
# RVT, which put two thirds of the logic on the slower flavour. SLVT is barred
# too, and only the clock tree is moved onto it after it is built.
FLOW_RVT_LOGIC = A B C D F H INV M N O S T X
FLOW_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7* $(addsuffix *_ASAP7_75t_R,$(FLOW_RVT_LOGIC)) *_ASAP7_75t_SL

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
       DESIGN_CONFIG=$(COUCAL_FLOW)/config.mk \
       WORK_HOME=$(FLOW_WORK) \
       REVISION=$(REVISION) \
       VERILOG_FILES="$(abspath $(RTL_FILES))" \
       DONT_USE_CELLS="$(FLOW_DONT_USE)"

FLOW_SCRIPTS  = $(COUCAL_FLOW)/scripts
FLOW_SETTINGS = $(COUCAL_FLOW)/config

# Stage inputs
# A stage reruns when the content of its scripts and settings differs from
# the list kept beside its results (for example synth.inputs), never because
# of a file date, so a fresh checkout reuses a build folder that holds valid
# results. The list is replaced only after the stage has run. Results feed
# the next stage by date, since they are written only inside the build folder
# and their dates keep the order in which they were made.
include $(COUCAL_FLOW)/revision.mk
STAGE_INPUTS = STAGE_RTL_DEFINES="$(subst -D ,-D,$(VERILOG_DEFINES))" bash $(COUCAL_TOP)/scripts/stage_inputs.sh
stage_done   = @test ! -f $(FLOW_RESULTS)/$(1).inputs.new || mv -f $(FLOW_RESULTS)/$(1).inputs.new $(FLOW_RESULTS)/$(1).inputs

# Check one stage: name, files, names of make settings
stage = $(if $(shell $(STAGE_INPUTS) $(FLOW_RESULTS)/$(1).inputs $(COUCAL_TOP) $(2) -- \
    $(foreach name,$(3),'$(name)=$($(name))')),FORCE)

# Any other setting given on the make command line counts as an input of
# synthesis and so of every stage, because it can reach any ORFS step. The
# settings below only choose threads, databases and outputs.
FLOW_RUN_SETTINGS = REVISION NUM_CORES RECORD FLOW_BUILD CHECK_ODB CHECK_SPEF TIMING_ODB ROUTE_USAGE_GATE \
                    PIN_ORDER_FILE NETLIST_FILE NETLIST_ODB NETLIST_CHAINS \
                    HANDOFF_ODB HANDOFF_PARASITICS HANDOFF_CLOCK_TREE
FLOW_OVERRIDES = $(filter-out $(FLOW_RUN_SETTINGS), \
    $(foreach name,$(.VARIABLES),$(if $(filter command line,$(origin $(name))),$(name))))

.PHONY: FORCE
FORCE:

.PHONY: synth floorplan place dplace timing-place check-floorplan check-floorplan-selftest

synth: $(FLOW_RESULTS)/1_synth.odb
floorplan: $(FLOW_RESULTS)/2_floorplan.odb
place: $(FLOW_REPORTS)/3_3_checks.rpt
dplace: $(FLOW_RESULTS)/3_place.odb

# Synthesis
$(FLOW_RESULTS)/1_synth.odb: $(call stage,synth,$(RTL_FILES) $(COUCAL_FLOW)/config.mk \
    $(COUCAL_TOP)/constraints/func.sdc, \
    REVISION RTL_FILES FLOW_DONT_USE FLOW_HOME $(FLOW_OVERRIDES))
	@echo "synth: $(REVISION) from $(words $(RTL_FILES)) RTL files"
	$(ORFS) clean_synth
	$(ORFS) synth
	$(call stage_done,synth)

# Floorplan, scan flops, taps and power grid
$(FLOW_RESULTS)/2_floorplan.odb: $(FLOW_RESULTS)/1_synth.odb $(call stage,floorplan,$(FLOW_SETTINGS)/floorplan.mk \
    $(COUCAL_FLOW)/outline.mk $(FLOW_SCRIPTS)/floorplan.tcl $(FLOW_SCRIPTS)/scan_replace.tcl $(FLOW_SCRIPTS)/pdn.tcl)
	$(ORFS) do-floorplan
	$(call stage_done,floorplan)

# Global placement, scan stitching and the placement checks
$(FLOW_RESULTS)/3_3_place_gp.odb: $(FLOW_RESULTS)/2_floorplan.odb $(call stage,place,$(FLOW_SETTINGS)/place.mk $(FLOW_SETTINGS)/place-$(REVISION).mk \
    $(FLOW_SCRIPTS)/place_screen.tcl $(FLOW_SCRIPTS)/place_stitch.tcl $(FLOW_SCRIPTS)/scan_stitch.tcl)
	$(ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp
	$(call stage_done,place)

$(FLOW_REPORTS)/3_3_checks.rpt: $(FLOW_RESULTS)/3_3_place_gp.odb $(call stage,checks,$(FLOW_SETTINGS)/limits.mk \
    $(FLOW_SCRIPTS)/checks.tcl $(FLOW_SCRIPTS)/check_floorplan.tcl $(COUCAL_TOP)/constraints/shift.sdc \
    $(COUCAL_TOP)/constraints/coucal_ha.pins)
	$(ORFS) run RUN_SCRIPT=$(FLOW_SCRIPTS)/checks.tcl RUN_LOG_NAME_STEM=3_3_checks
	$(ORFS) run RUN_SCRIPT=$(FLOW_SCRIPTS)/check_floorplan.tcl RUN_LOG_NAME_STEM=3_3_check_floorplan
	cat $(FLOW_LOGS)/3_3_checks.log $(FLOW_LOGS)/3_3_check_floorplan.log > $@
	$(call stage_done,checks)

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
# on the wrong edge, signal routing allowed on M8, a square die, one pin
# moved along its edge and a cut chain, and still trace a buffered chain
check-floorplan-selftest: $(FLOW_RESULTS)/3_3_place_gp.odb
	$(ORFS) run RUN_SCRIPT=$(COUCAL_TOP)/tests/cases/floorplan_bad.tcl RUN_LOG_NAME_STEM=selftest_bad_case
	! $(ORFS) run RUN_SCRIPT=$(FLOW_SCRIPTS)/check_floorplan.tcl RUN_LOG_NAME_STEM=selftest_check \
	    CHECK_ODB=$(FLOW_RESULTS)/floorplan_bad.odb MAX_ROUTING_LAYER=M8
	grep -q "^FAIL: u_bank0.u_sram0.u_macro (MY) and u_bank0.u_sram1.u_macro (MY)" $(FLOW_LOGS)/selftest_check.log
	grep -q "^FAIL: port clk at the southwest corner" $(FLOW_LOGS)/selftest_check.log
	grep -q "^FAIL: signal routing on M2 to M8" $(FLOW_LOGS)/selftest_check.log
	grep -q "^FAIL: outline die" $(FLOW_LOGS)/selftest_check.log
	grep -q "^FAIL: pin order of" $(FLOW_LOGS)/selftest_check.log
	grep -q "^  pin ms_rsp_in_valid at south M5 .*, expected south M5 " $(FLOW_LOGS)/selftest_check.log
	grep -q "^FAIL: chain 4: 0 flops in .* to nowhere" $(FLOW_LOGS)/selftest_check.log
	grep -q "^PASS: chain 2: [0-9]* flops in clk from scan_in\[2\] to scan_out\[2\]" $(FLOW_LOGS)/selftest_check.log
	@echo "check-floorplan-selftest: the bad case was rejected as expected"

# Routing, ECOs, final report and GDS
# The global route stops the flow on any overflow that its last table shows,
# so detailed routing starts only from an uncongested route.
.PHONY: route eco-setup eco-vt eco-hold final check-route-usage
eco-setup: $(FLOW_RESULTS)/5_4_eco_setup.odb
eco-vt: $(FLOW_RESULTS)/5_4_eco_vt.odb
eco-hold: $(FLOW_RESULTS)/5_5_eco_hold.odb
route: $(FLOW_RESULTS)/5_route.odb
final: $(FLOW_RESULTS)/6_final.gds

$(FLOW_RESULTS)/5_1_grt.odb: $(FLOW_RESULTS)/4_cts.odb $(call stage,grt,$(FLOW_SETTINGS)/route.mk \
    $(FLOW_SCRIPTS)/global_route_layers.tcl $(FLOW_SCRIPTS)/post_global_route.tcl $(FLOW_SCRIPTS)/report_clock_grt.tcl \
    $(FLOW_SCRIPTS)/clock_balance.tcl)
	$(ORFS) do-5_1_grt
	@overflow=$$(awk '/^Total / {value = $$NF} END {print value}' $(FLOW_LOGS)/5_1_grt.log); \
	  test -n "$$overflow" || { echo "grt: no overflow figure in 5_1_grt.log"; exit 1; }; \
	  echo "grt: overflow $$overflow at the end of the global route"; \
	  test "$$overflow" -eq 0
	$(call stage_done,grt)

# Detailed routing starts only when no 12 um bin of the global route fills its
# east-west layers beyond the share that detailed routing was seen to clear
# (check_route_usage.tcl). ROUTE_USAGE_GATE=report routes on after a failed
# gate and says so; it serves a run that measures whether the router clears
# the bins over the gate, and that run's record names it.
ROUTE_USAGE_GATE ?= stop
$(FLOW_RESULTS)/5_3_fillcell.odb: $(FLOW_RESULTS)/5_1_grt.odb
	@case "$(ROUTE_USAGE_GATE)" in stop|report) ;; *) echo "route: ROUTE_USAGE_GATE is stop or report"; exit 1;; esac
	$(ORFS) run RUN_SCRIPT=$(FLOW_SCRIPTS)/check_route_usage.tcl RUN_LOG_NAME_STEM=5_1_route_usage \
	  $(if $(filter report,$(ROUTE_USAGE_GATE)),|| echo "route: USAGE GATE FAILED; routing on because ROUTE_USAGE_GATE=report")
	$(ORFS) do-5_2_route do-5_3_fillcell

# Global-route usage of 5_1_grt.odb, or of CHECK_ODB
check-route-usage: $(if $(CHECK_ODB),,$(FLOW_RESULTS)/5_1_grt.odb)
	$(ORFS) run RUN_SCRIPT=$(FLOW_SCRIPTS)/check_route_usage.tcl RUN_LOG_NAME_STEM=check_route_usage \
	    $(if $(CHECK_ODB),CHECK_ODB=$(abspath $(CHECK_ODB)))

# Setup and hold ECOs on the filled database
# Each script reads ECO_INPUT and writes ECO_OUTPUT with its SDC beside it,
# both named in the results folder. The fill step writes no SDC, so the
# global route's is copied beside the filled database.
# Nets that share an instance's name are renamed first (net_names.tcl), since
# the SPEF reader drops their parasitics. The setup ECO runs twice. Each
# round routes the whole block again, and each new route moves the worst
# paths by tens of ps: on run 041 a first round took setup from -102.4 to
# -24.3 ps (its estimate +30.1 ps), and a second round on that result,
# estimated at +16.0 ps, read -135.0 ps once routed, with the wire
# capacitance of the nets above 2 fF within 0.3% of the first round's but
# single nets up to 13 fF heavier. A round therefore keeps its input when
# its result fails a check (worse setup or hold, or more router
# violations), and keeps it unrouted when the input meets setup and hold.
$(FLOW_RESULTS)/5_4_eco_setup.odb: $(FLOW_RESULTS)/5_3_fillcell.odb $(call stage,eco-setup,$(FLOW_SCRIPTS)/eco_setup.tcl $(FLOW_SCRIPTS)/eco_util.tcl $(FLOW_SCRIPTS)/eco_timing.tcl \
    $(FLOW_SCRIPTS)/net_names.tcl)
	cp $(FLOW_RESULTS)/5_1_grt.sdc $(FLOW_RESULTS)/5_3_fillcell.sdc
	$(ORFS) run RUN_SCRIPT=$(FLOW_SCRIPTS)/net_names.tcl RUN_LOG_NAME_STEM=5_3_net_names \
	    NAMES_INPUT=5_3_fillcell.odb NAMES_OUTPUT=5_3_named.odb
	$(ORFS) run RUN_SCRIPT=$(FLOW_SCRIPTS)/eco_setup.tcl RUN_LOG_NAME_STEM=5_4_eco_setup_1 \
	    ECO_INPUT=5_3_named.odb ECO_OUTPUT=5_4_eco_setup_1.odb ECO_KEEP_INPUT=1
	$(ORFS) run RUN_SCRIPT=$(FLOW_SCRIPTS)/eco_setup.tcl RUN_LOG_NAME_STEM=5_4_eco_setup \
	    ECO_INPUT=5_4_eco_setup_1.odb ECO_OUTPUT=5_4_eco_setup.odb ECO_KEEP_INPUT=1
	test -f $(FLOW_RESULTS)/5_4_eco_setup.sdc
	$(call stage_done,eco-setup)

# The setup misses that the rounds leave are closed without new wires: the
# LVT cells on their paths take their SLVT twins (eco_vt.tcl). On run 042's
# first round, 244 swaps took setup from -22.6 to +6.9 ps on the extraction,
# as the estimate had read, with hold at +5.0 ps.
$(FLOW_RESULTS)/5_4_eco_vt.odb: $(FLOW_RESULTS)/5_4_eco_setup.odb $(call stage,eco-vt,$(FLOW_SCRIPTS)/eco_vt.tcl $(FLOW_SCRIPTS)/eco_util.tcl $(FLOW_SCRIPTS)/eco_timing.tcl)
	$(ORFS) run RUN_SCRIPT=$(FLOW_SCRIPTS)/eco_vt.tcl RUN_LOG_NAME_STEM=5_4_eco_vt \
	    ECO_INPUT=5_4_eco_setup.odb ECO_OUTPUT=5_4_eco_vt.odb ECO_KEEP_INPUT=1
	test -f $(FLOW_RESULTS)/5_4_eco_vt.sdc
	$(call stage_done,eco-vt)

$(FLOW_RESULTS)/5_5_eco_hold.odb: $(FLOW_RESULTS)/5_4_eco_vt.odb $(call stage,eco-hold,$(FLOW_SCRIPTS)/eco_hold.tcl $(FLOW_SCRIPTS)/eco_util.tcl $(FLOW_SCRIPTS)/eco_timing.tcl)
	$(ORFS) run RUN_SCRIPT=$(FLOW_SCRIPTS)/eco_hold.tcl RUN_LOG_NAME_STEM=5_5_eco_hold \
	    ECO_INPUT=5_4_eco_vt.odb ECO_OUTPUT=5_5_eco_hold.odb
	test -f $(FLOW_RESULTS)/5_5_eco_hold.sdc
	$(call stage_done,eco-hold)

# Hand the last ECO to the finish stage, which reads 5_route.odb
$(FLOW_RESULTS)/5_route.odb: $(FLOW_RESULTS)/5_5_eco_hold.odb
	cp $(FLOW_RESULTS)/5_5_eco_hold.sdc $(FLOW_RESULTS)/5_route.sdc
	cp $(FLOW_RESULTS)/5_5_eco_hold.odb $@

$(FLOW_RESULTS)/6_final.gds: $(FLOW_RESULTS)/5_route.odb $(call stage,final,$(FLOW_SETTINGS)/final.mk \
    $(FLOW_SCRIPTS)/upper_mesh_rc.tcl)
	$(ORFS) do-finish
	$(ORFS) do-gds
	$(call stage_done,final)

# Netlist checks
# They read the routed netlist unless NETLIST_FILE, NETLIST_ODB and
# NETLIST_CHAINS name another stage.
NETLIST_FILE   ?= $(FLOW_RESULTS)/6_final.v
NETLIST_ODB    ?= $(FLOW_RESULTS)/6_final.odb
NETLIST_CHAINS ?= $(FLOW_RESULTS)/scan_chains.txt
NETLIST_WORK    = $(abspath $(FLOW_BUILD))/netlist-checks/$(REVISION)
NETLIST_CASES   = $(NETLIST_WORK)/cases

.PHONY: check-scan check-four-state check-netlist-selftest

# Shift through every scan chain
check-scan: $(NETLIST_FILE) $(NETLIST_CHAINS)
	python3 $(COUCAL_TOP)/scripts/scan_shift.py --netlist $(NETLIST_FILE) --chains $(NETLIST_CHAINS) \
	    --build $(NETLIST_WORK)/scan-shift

# Reset from unknown flops and keep every control output known
check-four-state: $(NETLIST_FILE)
	python3 $(COUCAL_TOP)/scripts/four_state.py --netlist $(NETLIST_FILE) --build $(NETLIST_WORK)/four-state

# Both checks must reject their bad cases: a scan stage bypassed in the
# netlist, two flops swapped in the chain list and a snoop valid flop that
# the reset no longer reaches
check-netlist-selftest: $(NETLIST_ODB) $(NETLIST_FILE) $(NETLIST_CHAINS)
	mkdir -p $(NETLIST_CASES)
	NETLIST_CASE_ODB=$(NETLIST_ODB) NETLIST_CASE_OUT=$(NETLIST_CASES)/scan_chain_break.v \
	    openroad -no_init -threads 1 -exit $(COUCAL_TOP)/tests/cases/scan_chain_break.tcl
	! python3 $(COUCAL_TOP)/scripts/scan_shift.py --netlist $(NETLIST_CASES)/scan_chain_break.v \
	    --chains $(NETLIST_CHAINS) --build $(NETLIST_CASES)/scan-break > $(NETLIST_CASES)/scan_break.log
	grep -q "^chain 3 clk .*: FAIL$$" $(NETLIST_CASES)/scan_break.log
	grep "^SCAN SHIFT FAIL" $(NETLIST_CASES)/scan_break.log
	awk -f $(COUCAL_TOP)/tests/cases/scan_chains_swapped.awk $(NETLIST_CHAINS) > $(NETLIST_CASES)/scan_chains_swapped.txt
	! python3 $(COUCAL_TOP)/scripts/scan_shift.py --netlist $(NETLIST_FILE) \
	    --chains $(NETLIST_CASES)/scan_chains_swapped.txt --build $(NETLIST_CASES)/scan-swapped \
	    > $(NETLIST_CASES)/scan_swapped.log
	grep -q "^chain 5 stages: 2 of [0-9]* wrong, first stage 10 " $(NETLIST_CASES)/scan_swapped.log
	grep "^SCAN SHIFT FAIL" $(NETLIST_CASES)/scan_swapped.log
	NETLIST_CASE_ODB=$(NETLIST_ODB) NETLIST_CASE_OUT=$(NETLIST_CASES)/valid_without_reset.v \
	    openroad -no_init -threads 1 -exit $(COUCAL_TOP)/tests/cases/valid_without_reset.tcl
	! python3 $(COUCAL_TOP)/scripts/four_state.py --netlist $(NETLIST_CASES)/valid_without_reset.v \
	    --build $(NETLIST_CASES)/four-state > $(NETLIST_CASES)/four_state.log
	grep -q "^control ms_snp_out_valid .*: FAIL$$" $(NETLIST_CASES)/four_state.log
	grep "^FOUR STATE FAIL" $(NETLIST_CASES)/four_state.log
	@echo "check-netlist-selftest: every bad case was rejected as expected"

# Pin order
# The committed pin order comes from A0 only, so that B0 is checked against it
# rather than regenerating it.
.PHONY: pin-order
pin-order: $(FLOW_RESULTS)/3_3_place_gp.odb
	@test "$(REVISION)" = a0 || { echo "pin-order: write the pin order from revision a0"; exit 1; }
	$(ORFS) run RUN_SCRIPT=$(FLOW_SCRIPTS)/write_pin_order.tcl RUN_LOG_NAME_STEM=pin_order \
	    PIN_ORDER_FILE=$(COUCAL_TOP)/constraints/coucal_ha.pins

# Clock tree
# The trunk, the tree and the SRAM clock pins come from pre_cts.tcl and
# post_cts.tcl, which also repairs setup and hold. check-clock reads
# 4_cts.odb, or CHECK_ODB with CHECK_SPEF for a routed database.
.PHONY: cts check-clock check-clock-selftest
cts: $(FLOW_RESULTS)/4_cts.odb

$(FLOW_RESULTS)/4_cts.odb: $(FLOW_RESULTS)/3_place.odb $(call stage,cts,$(FLOW_SETTINGS)/cts.mk \
    $(FLOW_SCRIPTS)/pre_cts.tcl $(FLOW_SCRIPTS)/post_cts.tcl $(FLOW_SCRIPTS)/clock_balance.tcl $(FLOW_SCRIPTS)/scan_reorder.tcl)
	$(ORFS) do-4_1_cts do-4_cts
	$(call stage_done,cts)

check-clock: $(if $(CHECK_ODB),,$(FLOW_RESULTS)/4_cts.odb)
	$(ORFS) run RUN_SCRIPT=$(FLOW_SCRIPTS)/check_clock.tcl RUN_LOG_NAME_STEM=check_clock \
	    $(if $(CHECK_ODB),CHECK_ODB=$(abspath $(CHECK_ODB))) $(if $(CHECK_SPEF),CHECK_SPEF=$(abspath $(CHECK_SPEF)))

# The clock check must reject an SRAM clock pin left off the tree
check-clock-selftest: $(FLOW_RESULTS)/4_cts.odb
	$(ORFS) run RUN_SCRIPT=$(COUCAL_TOP)/tests/cases/clock_macro_unconnected.tcl RUN_LOG_NAME_STEM=selftest_clock_bad_case
	! $(ORFS) run RUN_SCRIPT=$(FLOW_SCRIPTS)/check_clock.tcl RUN_LOG_NAME_STEM=selftest_clock_check \
	    CHECK_ODB=$(FLOW_RESULTS)/clock_bad.odb
	grep -q "^FAIL: 9 of 10 macro clock pins on clk" $(FLOW_LOGS)/selftest_clock_check.log
	@echo "check-clock-selftest: the bad case was rejected as expected"

# Functional ECO of A0
include $(COUCAL_FLOW)/eco.mk

# Hand-off views of the final database
include $(COUCAL_FLOW)/handoff.mk
