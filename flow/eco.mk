# Functional ECO of A0
# A0 was signed off at the RTL of rtl/ (run 045). Its ECO makes the same
# netlist edit in the frozen synthesis, which becomes the reference of the
# equivalence check, and in the signed-off routed database, which it then
# finishes in a work folder of its own, build/a0-eco, so that the frozen
# database under build/a0 stays as built. The rtl check ties the result to
# the patched RTL.

ECO_WORK      = $(abspath $(FLOW_BUILD))/$(REVISION)-eco
ECO_RESULTS   = $(ECO_WORK)/results/asap7/coucal_ha/$(REVISION)
ECO_LOGS      = $(ECO_WORK)/logs/asap7/coucal_ha/$(REVISION)
ECO_RTL_FILES = $(sort $(wildcard $(ECO_SRC)/rtl/*.sv))

ORFS_ECO = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
           DESIGN_CONFIG=$(COUCAL_FLOW)/config.mk \
           WORK_HOME=$(ECO_WORK) \
           REVISION=$(REVISION) \
           VERILOG_FILES="$(ECO_RTL_FILES)" \
           DONT_USE_CELLS="$(FLOW_DONT_USE)"

eco_stage = $(if $(shell $(STAGE_INPUTS) $(ECO_RESULTS)/$(1).inputs $(COUCAL_TOP) $(2) -- \
    $(foreach name,$(3),'$(name)=$($(name))')),FORCE)
eco_stage_done = @test ! -f $(ECO_RESULTS)/$(1).inputs.new || mv -f $(ECO_RESULTS)/$(1).inputs.new $(ECO_RESULTS)/$(1).inputs

.PHONY: eco-synth eco-netlist eco-ring eco-final eco-check
eco-synth: $(ECO_RESULTS)/1_synth.odb
eco-netlist: $(ECO_RESULTS)/1_synth_eco.v
eco-ring: $(ECO_RESULTS)/5_route.odb
eco-final: $(ECO_RESULTS)/6_final.gds $(ECO_RESULTS)/1_synth_eco.v

# Refuse B0, which has no signed-off database to change
eco-check:
	@test "$(REVISION)" = a0 || { echo "eco: only A0 has a signed-off database"; exit 1; }

# Synthesize the patched RTL with A0's settings, for comparison only
# Its syndrome trees come out restructured, and the equivalence check could
# not decide 26 of their points against the edited database (run 046).
$(ECO_RESULTS)/1_synth.odb: $(call eco_stage,synth,$(ECO_RTL_FILES) $(COUCAL_FLOW)/config.mk \
    $(COUCAL_TOP)/constraints/func.sdc, \
    REVISION FLOW_DONT_USE FLOW_HOME $(FLOW_OVERRIDES)) | eco-check
	@echo "eco-synth: $(REVISION) from $(words $(ECO_RTL_FILES)) patched RTL files"
	$(ORFS_ECO) clean_synth
	$(ORFS_ECO) synth
	$(call eco_stage_done,synth)

# Edit the frozen synthesis
$(ECO_RESULTS)/1_synth_eco.v: $(call eco_stage,netlist,$(FLOW_RESULTS)/1_synth.odb $(FLOW_RESULTS)/1_synth.sdc \
    $(FLOW_SCRIPTS)/eco_ring_synth.tcl $(FLOW_SCRIPTS)/eco_ring_edit.tcl $(FLOW_SCRIPTS)/eco_util.tcl) \
    | eco-check $(FLOW_RESULTS)/1_synth.odb
	mkdir -p $(ECO_RESULTS)
	cp $(FLOW_RESULTS)/1_synth.odb $(ECO_RESULTS)/1_synth_frozen.odb
	cp $(FLOW_RESULTS)/1_synth.sdc $(ECO_RESULTS)/1_synth_frozen.sdc
	$(ORFS_ECO) run RUN_SCRIPT=$(FLOW_SCRIPTS)/eco_ring_synth.tcl RUN_LOG_NAME_STEM=1_3_eco_ring \
	    ECO_INPUT=1_synth_frozen.odb ECO_OUTPUT=1_synth_eco.v
	$(call eco_stage_done,netlist)

# Edit the signed-off routed database
# The frozen database is copied in as 5_5_frozen.odb with its SDC, and the
# edited one is written as 5_route.odb, which the finish stage reads. The
# frozen database counts by content, not by date, because the hold ECO's
# pass-through rewrites it with the same content at every make of A0.
$(ECO_RESULTS)/5_route.odb: $(call eco_stage,ring,$(FLOW_RESULTS)/5_route.odb $(FLOW_RESULTS)/5_route.sdc \
    $(FLOW_SCRIPTS)/eco_ring.tcl $(FLOW_SCRIPTS)/eco_ring_edit.tcl $(FLOW_SCRIPTS)/eco_util.tcl \
    $(FLOW_SCRIPTS)/eco_timing.tcl) \
    | eco-check $(FLOW_RESULTS)/5_route.odb
	mkdir -p $(ECO_RESULTS)
	cp $(FLOW_RESULTS)/clock_period.txt $(ECO_RESULTS)/clock_period.txt
	cp $(FLOW_RESULTS)/5_route.odb $(ECO_RESULTS)/5_5_frozen.odb
	cp $(FLOW_RESULTS)/5_route.sdc $(ECO_RESULTS)/5_5_frozen.sdc
	$(ORFS_ECO) run RUN_SCRIPT=$(FLOW_SCRIPTS)/eco_ring.tcl RUN_LOG_NAME_STEM=5_6_eco_ring \
	    ECO_INPUT=5_5_frozen.odb ECO_OUTPUT=5_6_eco_ring.odb
	cp $(ECO_RESULTS)/5_6_eco_ring.sdc $(ECO_RESULTS)/5_route.sdc
	cp $(ECO_RESULTS)/5_6_eco_ring.odb $@
	$(call eco_stage_done,ring)

$(ECO_RESULTS)/6_final.gds: $(ECO_RESULTS)/5_route.odb $(call eco_stage,final,$(FLOW_SETTINGS)/final.mk \
    $(FLOW_SCRIPTS)/upper_mesh_rc.tcl) | eco-check
	$(ORFS_ECO) do-finish
	$(ORFS_ECO) do-gds
	$(call eco_stage_done,final)
