# Hold ECO on the routed database, timed on its extracted wires
#
# The flow repairs hold on global-route estimates, and the fast corner then
# loses a few picoseconds on short routed paths. We extract the routed
# wires, repair hold against them with a margin, and route only what the
# repair touched.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(CPR_ECO_SOURCE)
source $::env(CPR_TCL_DIR)/plan.tcl
source $::env(CPR_TCL_DIR)/layer_rc.tcl
source $::env(PLATFORM_DIR)/setRC.tcl

proc cpr::report_corners {} {
  foreach corner $::env(CORNERS) {
    puts "cpr eco: corner $corner"
    report_checks -path_delay max -corner $corner -format end
    report_checks -path_delay min -corner $corner -format end
  }
  report_tns -min
}

set ::clock_tree_built 1
read_sdc $::env(CPR_SDC)
set_propagated_clock [all_clocks]
if {[env_var_exists_and_non_empty DONT_USE_CELLS]} {
  set_dont_use $::env(DONT_USE_CELLS)
}

# The extractor reads cut resistance from the technology, which has none:
# give it the platform's values (setRC.tcl, ohms a cut)
foreach {layer ohms} {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3} {
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/6_0_eco_before.spef
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_0_eco_before.spef
}

puts "cpr eco: before"
cpr::report_corners

# Cells and places before the repair
set block [ord::get_db_block]
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [$inst getLocation]
}

remove_fillers
repair_timing -hold -hold_margin $::env(CPR_ECO_HOLD_MARGIN) -setup_margin 0 -verbose
detailed_placement
check_placement -verbose

# Reroute every net on a new or moved cell
set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [$inst getLocation]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} continue
    dict set touched [$net getName] $net
  }
}
utl::info FLW 940 "ECO: [dict size $touched] nets to reroute"
if {[env_var_exists_and_non_empty FASTROUTE_TCL]} {
  source $::env(FASTROUTE_TCL)
} else {
  set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
}
global_route -start_incremental
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -verbose 1
filler_placement $::env(FILL_CELLS)
global_connect

extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/6_0_eco_after.spef
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_0_eco_after.spef
}
puts "cpr eco: after"
cpr::report_corners

write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
