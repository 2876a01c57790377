# Placed timing report

source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl

# Read the database of the stage given by TIMING_ODB
read_db $::env(TIMING_ODB)
source $::env(PLATFORM_DIR)/setRC.tcl

# Hold scan enable and test mode low, as sign-off reads the functional mode
if {[info exists ::env(TEST_PORTS_FREE)]} {
  unset ::env(TEST_PORTS_FREE)
}
read_sdc $::env(COUCAL_FUNC_SDC)
estimate_parasitics -placement

# Report the worst paths and the endpoint summary
report_checks -path_delay max -corner slow -group_path_count 10 -fields {fanout cap slew} -digits 1
report_checks -path_delay max -corner slow -group_path_count 200 -endpoint_path_count 1 -unique_paths_to_endpoint -format end
report_checks -path_delay min -corner fast -group_path_count 5 -format end
puts "setup worst slack (slow) [format %.1f [sta::worst_slack -max]] ps"
puts "setup total negative slack (slow) [format %.1f [sta::total_negative_slack -max]] ps"
puts "hold worst slack (fast) [format %.1f [sta::worst_slack -min]] ps"
