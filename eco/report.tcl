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
puts [format "cpr report %s slew %d capacitance %d" $label \
  [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
report_checks -path_delay max -fields {slew cap input_pins} -digits 2
report_checks -path_delay min -fields {slew cap input_pins} -digits 2
report_checks -path_delay max -group_path_count 10 -format end -digits 2
report_checks -path_delay min -group_path_count 10 -format end -digits 2

# Worst paths into the logic that release 1.1 changed: the detectors' phase
# errors, the radius flags and the carrier loops' frequency registers
if {$corner eq "ss" && $mode eq "func"} {
  foreach {group pattern} {detector *u_detector_*/phase_error*/D radius *u_radius_class*/D
                           frequency *u_carrier_loop/frequency*/D} {
    set pins [get_pins -hierarchical $pattern]
    if {[llength $pins] == 0} {
      puts "cpr report $label changed $group: no such registers"
      continue
    }
    set path [find_timing_paths -path_delay max -to $pins -group_path_count 1]
    puts [format "cpr report %s changed %s: %d endpoints, worst setup %.2f ps" $label $group \
      [llength $pins] [get_property $path slack]]
    report_checks -path_delay max -to $pins -fields {slew cap} -digits 2
  }
}

# Power at TT with the tool's default activity, the same for both databases
# (sign-off's power check gives the workload's)
if {$corner eq "tt" && $mode eq "func"} {
  with_output_to_variable power { report_power -digits 4 }
  puts $power
  if {![regexp -line {^Total\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $power -> internal switching leakage total]} {
    utl::error FLW 960 "report: no total line in the power report"
  }
  puts [format "cpr report %s power total %.4f mW leakage %.4f mW" $label [expr {$total * 1e3}] [expr {$leakage * 1e3}]]
}
