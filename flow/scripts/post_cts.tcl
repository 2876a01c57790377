# After the clock tree

# Read the constraints again on the built tree, so that the port budgets
# count from the mean clock arrival at the registers. ORFS has unset
# SDC_FILE by this stage, so the path comes from COUCAL_FUNC_SDC.
set ::clock_tree_built 1
read_sdc $::env(COUCAL_FUNC_SDC)
estimate_parasitics -placement

# Repair setup and hold on the propagated clocks
repair_timing -hold_margin $::env(HOLD_SLACK_MARGIN) -repair_tns $::env(TNS_END_PERCENT) -verbose
detailed_placement
check_placement -verbose

# Connect the supplies of the clock and repair buffers
global_connect
