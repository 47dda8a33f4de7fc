# Timing of a release 1.2 ECO database on its extracted wires: the changed
# groups and the lock-register groups, then the stage's threshold swaps
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(CPR_TIMING_DB)
source $::env(CPR_TCL_DIR)/layer_rc.tcl
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(CPR_ECO_DIR)/track_lib.tcl

set ::clock_tree_built 1
read_sdc $::env(CPR_SDC)
read_sdc $::env(CPR_CONSTRAINTS_DIR)/track.sdc
set_propagated_clock [all_clocks]
if {[env_var_exists_and_non_empty DONT_USE_CELLS]} {
  set_dont_use $::env(DONT_USE_CELLS)
}

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/track_timing.spef
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/track_timing.spef
}

proc cpr_groups {label} {
  foreach {group kind pattern} {
    frequency to *u_carrier_loop/frequency*/D
    detector to *u_detector_*/phase_error*/D
    lock from *u_slip_corrector/lock*/CLK
    mask from *u_loop_engine/*mask7*/CLK
  } {
    set pins [get_pins -hierarchical $pattern]
    if {[llength $pins] == 0} {
      utl::error FLW 1061 "track timing: no pins match $pattern"
    }
    foreach corner {slow fast} delay {max min} {
      set path [find_timing_paths -path_delay $delay -corner $corner -$kind $pins -group_path_count 1]
      puts [format "cpr track %s %s %s %s: worst %.2f ps" $label $group $corner $delay [expr {[get_property $path slack] * 1e12}]]
    }
  }
  puts [format "cpr track %s all: setup %.2f ps, hold %.2f ps" $label \
    [expr {[sta::worst_slack_cmd max] * 1e12}] [expr {[sta::worst_slack_cmd min] * 1e12}]]
}

cpr_groups routed
report_checks -path_delay max -corner slow -fields {slew cap} -digits 2
set swaps [eco::repair_setup 20]
utl::info FLW 1060 "track timing: [llength $swaps] swaps"
cpr_groups swapped
report_checks -path_delay max -corner slow -fields {slew cap} -digits 2
