# List the cells of the worst setup path at the slow corner, in order
#
# Run through the flow's run target from the repository:
#   make -f $FLOW_HOME/Makefile DESIGN_CONFIG=flow/config.mk WORK_HOME=WORK REVISION=a0 NUM_CORES=2 \
#     run RUN_SCRIPT=runs/worst_path.tcl RUN_LOG_NAME_STEM=worst_path \
#     WORST_ODB=path/to/6_final.odb WORST_SPEF=path/to/6_final.spef WORST_CELLS=path/to/cells.txt
# Writes one instance name a line to WORST_CELLS, for runs/layout_image.py
# (IMAGE_PATH_CELLS), and prints the path with its nets' loads.
foreach variable {WORST_ODB WORST_SPEF WORST_CELLS} {
  if {![info exists ::env($variable)] || $::env($variable) eq ""} {
    error "worst_path: $variable is not set"
  }
}
source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(WORST_ODB)
read_sdc [file rootname $::env(WORST_ODB)].sdc
set_propagated_clock [all_clocks]
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(WORST_SPEF)
}
set path_end [lindex [find_timing_paths -path_delay max -corner slow -sort_by_slack -group_path_count 1] 0]
if {$path_end eq ""} {
  error "worst_path: no setup path found"
}
report_checks -path_delay max -corner slow -to [$path_end pin] -fields {slew cap fanout} -digits 1
set out [open $::env(WORST_CELLS) w]
set last ""
foreach pin [[$path_end path] pins] {
  if {[catch {get_cells -of_objects $pin} cell] || $cell eq ""} continue
  set name [get_full_name $cell]
  if {$name ne $last} {
    puts $out $name
    set last $name
  }
}
close $out
puts "worst_path: [format %.1f [expr {[$path_end slack] * 1e12}]] ps, cells in $::env(WORST_CELLS)"
