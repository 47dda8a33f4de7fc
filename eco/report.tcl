# Timing, and power at TT, of one database in one mode at one corner
source $::env(SCRIPTS_DIR)/util.tcl

set corner $::env(CPR_REPORT_CORNER)
set mode $::env(CPR_REPORT_MODE)
set libraries [dict get {ss WC_NLDM_LIB_FILES tt TC_NLDM_LIB_FILES ff BC_NLDM_LIB_FILES} $corner]
foreach library [concat $::env($libraries) $::env(ADDITIONAL_LIBS)] {
  read_liberty $library
}
read_db $::env(CPR_REPORT_DB)
read_spef $::env(CPR_REPORT_SPEF)

set ::clock_tree_built 1
read_sdc $::env(CPR_CONSTRAINTS_DIR)/$mode.sdc
set_propagated_clock [all_clocks]

set label "$::env(CPR_REPORT_NAME) $mode $corner"
puts [format "cpr report %s setup %.2f ps tns %.2f ps hold %.2f ps tns %.2f ps" $label \
  [expr {[sta::worst_slack_cmd max] * 1e12}] [expr {[sta::total_negative_slack_cmd max] * 1e12}] \
  [expr {[sta::worst_slack_cmd min] * 1e12}] [expr {[sta::total_negative_slack_cmd min] * 1e12}]]
puts [format "cpr report %s slew %d capacitance %d fanout %d" $label \
  [sta::max_slew_violation_count] [sta::max_capacitance_violation_count] [sta::max_fanout_violation_count]]
report_checks -path_delay max -fields {slew cap input_pins} -digits 2
report_checks -path_delay min -fields {slew cap input_pins} -digits 2
report_checks -path_delay max -group_path_count 10 -format end -digits 2
report_checks -path_delay min -group_path_count 10 -format end -digits 2

# Power with the same activity for every database: the bench workload's VCD
# where one is given, else the tool's default switching
if {$corner eq "tt" && $mode eq "func"} {
  if {[env_var_exists_and_non_empty CPR_REPORT_ACTIVITY]} {
    read_vcd -scope $::env(CPR_REPORT_SCOPE) $::env(CPR_REPORT_ACTIVITY)
  }
  report_power -digits 4
  set power [sta::design_power [sta::cmd_corner]]
  puts [format "cpr report %s power total %.4f mW leakage %.4f mW" $label \
    [expr {[lindex $power 3] * 1e3}] [expr {[lindex $power 2] * 1e3}]]
}
