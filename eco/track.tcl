# Functional ECO of release 1.2 on release 1.1's signed leakage database
#
# Start cells stay where they are. The patch's cells go on free sites beside
# their loads, with only the fill under them taken out, and only the changed
# nets are routed. The router's own reading of the start database is kept as
# the baseline, so that the stage neither clears nor hides markers it did not
# make. After the route the changed paths are timed on extracted wires and
# mended by threshold-voltage swaps, which keep every footprint.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl

# CPR_ECO_RESUME = a database written after routing round N-1 (with
# CPR_ECO_RESUME_ROUND = N) goes on from that round's marker check
set resume [expr {[env_var_exists_and_non_empty CPR_ECO_RESUME] ? $::env(CPR_ECO_RESUME) : ""}]
read_db [expr {$resume ne "" ? $resume : $::env(CPR_ECO_SOURCE)}]
source $::env(CPR_TCL_DIR)/layer_rc.tcl
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(CPR_ECO_DIR)/track_lib.tcl

# CPR_ECO_STOP = place ends the stage after placement, for a first look
set stop [expr {[env_var_exists_and_non_empty CPR_ECO_STOP] ? $::env(CPR_ECO_STOP) : ""}]
set ::clock_tree_built 1
read_sdc $::env(CPR_SDC)
set_propagated_clock [all_clocks]
if {[env_var_exists_and_non_empty DONT_USE_CELLS]} {
  set_dont_use $::env(DONT_USE_CELLS)
}
set block [ord::get_db_block]

proc eco::write_markers {markers file} {
  set stream [open $file w]
  dict for {key sources} $markers {
    lassign $key rule layer x0 y0 x1 y1
    puts $stream "$rule\t$layer\t$x0 $y0 $x1 $y1\t$sources"
  }
  close $stream
}

if {$resume ne ""} {
  # The baseline from its file, the changed nets from the patch's cells and
  # the nets that still have guides, and every other net's guides from the
  # start database
  set tiles [eco::die_tiles 4 2]
  set baseline [eco::read_markers $::env(RESULTS_DIR)/eco_baseline_markers.tsv]
  foreach inst [$block getInsts] {
    if {![string match eco_* [$inst getName]]} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} { dict set eco::changed [$net getName] $net }
    }
  }
  foreach net [$block getNets] {
    if {![$net isSpecial] && [llength [$net getGuides]] > 0} { dict set eco::changed [$net getName] $net }
  }
  set saved_guides [eco::start_guides $::env(CPR_ECO_SOURCE)]
  if {[env_var_exists_and_non_empty FASTROUTE_TCL]} {
    source $::env(FASTROUTE_TCL)
  }
  read_sdc $::env(CPR_CONSTRAINTS_DIR)/track.sdc
  set first_round $::env(CPR_ECO_RESUME_ROUND)
  utl::info FLW 1082 "ECO resume at round $first_round: [dict size $baseline] baseline markers, [dict size $eco::changed] changed nets"
} else {
  # Router's reading of the start database, before any edit
  set baseline [dict create]
  if {$stop ne "place"} {
    set tiles [eco::die_tiles 4 2]
    set baseline [eco::markers Baseline $::env(REPORTS_DIR)/eco_baseline_drc.rpt $tiles]
    eco::write_markers $baseline $::env(RESULTS_DIR)/eco_baseline_markers.tsv
  }

  # Cells and places before the patch
  set before [dict create]
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
  }

  if {[env_var_exists_and_non_empty FASTROUTE_TCL]} {
    source $::env(FASTROUTE_TCL)
  }
  if {$stop ne "place"} {
    global_route -start_incremental
  }

  source $::env(CPR_ECO_DIR)/track_patch.tcl
  utl::info FLW 1084 "ECO patch: [llength $eco::added] cells added, [dict size $eco::changed] nets changed"

  set placed [eco::place_new {eco_frequency_* eco_track_frequency_* eco_track_low_* eco_track_mid_* eco_track_high_* \
    eco_track_n_* eco_track_[0-9] eco_track_select_* eco_mask7_* eco_locked_mask7_* eco_core_reset_n \
    eco_first_* eco_none_below_* eco_none_from4_* eco_source_any_low eco_source_any_high eco_source_any eco_source_? eco_source_n_*} \
    [expr {round(1.35 * [$block getDbUnitsPerMicron])}] 4]
  set stream [open $::env(RESULTS_DIR)/eco_cells.tsv w]
  foreach item $placed {
    lassign $item name master x y distance
    puts $stream [format "%s\t%s\t%.3f\t%.3f\t%s" $name $master [expr {$x / 1000.0}] [expr {$y / 1000.0}] $distance]
  }
  close $stream
  set stream [open $::env(RESULTS_DIR)/eco_removed_fill.tsv w]
  foreach item $eco::removed_fill {
    lassign $item name master x y
    puts $stream [format "%s\t%s\t%.3f\t%.3f" $name $master [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
  }
  close $stream
  utl::info FLW 1085 "ECO place: [llength $placed] cells placed, [llength $eco::removed_fill] fill cells taken out"
  check_placement -verbose

  # No start cell moved or changed
  set moved 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name]} continue
    if {[lindex [dict get $before $name] 0] ne [$inst getLocation]} {
      incr moved
      utl::warn FLW 1086 "ECO place: $name moved"
    }
  }
  if {$moved > 0} {
    utl::error FLW 1087 "ECO place: $moved start cells moved"
  }
  global_connect

  # Exceptions of the changed logic, on the names the patch gives
  read_sdc $::env(CPR_CONSTRAINTS_DIR)/track.sdc

  # A first look at the changed paths with placement parasitics, before the
  # route (the stage can stop here)
  if {$stop eq "place"} {
    estimate_parasitics -placement
    set through [get_pins -of_objects [get_cells eco_*] -filter "direction==output"]
    foreach corner $::env(CORNERS) {
      report_checks -path_delay max -corner $corner -through $through -format end -group_path_count 10
    }
    report_checks -path_delay max -through $through -fields {slew cap} -digits 2
    report_checks -path_delay min -through $through -format end -group_path_count 5
    write_db $::env(RESULTS_DIR)/eco_placed.odb
    exit
  }

  # Route the changed nets only. Their old wires go; every other net keeps its
  # wires and loses its guides, which are kept aside in case a marker names it.
  dict for {name net} $eco::changed {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  }
  global_route -end_incremental

  set saved_guides [dict create]
  foreach net [$block getNets] {
    if {[$net isSpecial] || [dict exists $eco::changed [$net getName]]} continue
    set pieces {}
    foreach guide [$net getGuides] {
      set box [$guide getBox]
      lappend pieces [eco::guide_piece $guide]
    }
    dict set saved_guides [$net getName] $pieces
    $net clearGuides
  }

  set first_round 1
}

set rounds $::env(CPR_ECO_ROUTE_ROUNDS)
set check_only [expr {$resume ne ""}]
for {set round [expr {$first_round - $check_only}]} {1} {incr round} {
  if {$check_only} {
    set check_only 0
  } else {
    set start [clock seconds]
    detailed_route -output_drc $::env(REPORTS_DIR)/eco_route_drc_$round.rpt \
      -output_maze $::env(RESULTS_DIR)/eco_maze.log -verbose 1 \
      -droute_end_iter $::env(CPR_ECO_ROUTE_ITERATIONS)
    utl::info FLW 1088 "ECO route round $round: [expr {[clock seconds] - $start}] s"
    write_db $::env(RESULTS_DIR)/eco_route_$round.odb
  }

  # Markers that the start database did not have
  set after [eco::markers Round$round $::env(REPORTS_DIR)/eco_check_$round.rpt \
    [eco::touched_tiles $tiles [dict values $eco::changed] 2000]]
  set new [dict create]
  set kept 0
  dict for {key nets} $after {
    if {[dict exists $baseline $key]} {
      incr kept
    } else {
      dict set new $key $nets
    }
  }
  eco::write_markers $new $::env(RESULTS_DIR)/eco_new_markers_$round.tsv
  utl::info FLW 1089 "ECO route round $round: [dict size $new] new markers, $kept of [dict size $baseline] baseline markers as before"
  if {[dict size $new] == 0} break
  if {$round == $rounds} {
    utl::error FLW 1090 "ECO route: [dict size $new] new markers left after $round rounds"
  }

  # Route again every net that a new marker names, with its guides back
  set marked [dict create]
  dict for {key sources} $new {
    foreach source [split $sources " "] {
      if {![string match "net:*" $source]} continue
      set net [$block findNet [string range $source 4 end]]
      set name [string range $source 4 end]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set marked $name $net
      }
    }
  }
  foreach net [$block getNets] {
    if {![$net isSpecial] && ![dict exists $marked [$net getName]]} {
      $net clearGuides
    }
  }
  set restored 0
  dict for {name net} $marked {
    dict set eco::changed $name $net
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    if {[llength [$net getGuides]] == 0 && [dict exists $saved_guides $name]} {
      foreach piece [dict get $saved_guides $name] {
        eco::restore_guide $net $piece
        incr restored
      }
    }
  }
  utl::info FLW 1091 "ECO route round $round: [dict size $marked] nets to route again, $restored guides restored"
}

check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log

# Fill back into the gaps beside the new cells
filler_placement -prefix ECOFILL_ $::env(FILL_CELLS)
global_connect
check_placement -verbose

set stream [open $::env(RESULTS_DIR)/eco_changed_nets.txt w]
foreach name [lsort [dict keys $eco::changed]] {
  puts $stream $name
}
close $stream
utl::info FLW 1092 "ECO: [dict size $eco::changed] nets changed or rerouted"

# Timing of the changed paths on extracted wires, and threshold-voltage
# swaps (one flavour faster at a time) on the cells of each failing path
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/6_0_eco_after.spef
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_0_eco_after.spef
}

set swaps [eco::repair_setup 20]
set stream [open $::env(RESULTS_DIR)/eco_swaps.tsv w]
foreach item $swaps {
  puts $stream [join $item "\t"]
}
close $stream
utl::info FLW 1095 "ECO timing: [llength $swaps] swaps to a faster flavour"
set setup_misses [find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 1 -slack_max 0]
if {[llength $setup_misses] > 0} {
  report_checks -path_delay max -fields {slew cap} -digits 2
  write_db $::env(RESULTS_DIR)/eco_unclosed.odb
  utl::error FLW 1063 "ECO timing: [llength $setup_misses] setup misses left after the swaps (eco_unclosed.odb)"
}

# Hold: the patch only lengthens paths, so nothing is repaired here; a miss
# stops the stage
set hold_misses [find_timing_paths -path_delay min -group_path_count 100 -endpoint_path_count 1 -slack_max 0]
if {[llength $hold_misses] > 0} {
  foreach path_end $hold_misses {
    puts [format "cpr eco: hold miss %.2f ps at %s" [get_property $path_end slack] \
      [get_full_name [get_property $path_end endpoint]]]
  }
  utl::error FLW 1064 "ECO timing: [llength $hold_misses] hold misses after the route"
}

puts "cpr eco: after"
foreach corner $::env(CORNERS) {
  report_checks -path_delay max -corner $corner -format end -group_path_count 5
  report_checks -path_delay min -corner $corner -format end -group_path_count 5
}
report_checks -path_delay max -fields {slew cap} -digits 2
report_worst_slack -max
report_worst_slack -min

set final [eco::markers Final $::env(REPORTS_DIR)/eco_final_drc.rpt \
  [eco::touched_tiles $tiles [dict values $eco::changed] 2000]]
set new 0
dict for {key nets} $final {
  if {![dict exists $baseline $key]} { incr new }
}
if {$new > 0} {
  utl::error FLW 1096 "ECO: $new new markers after fill and swaps"
}

write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
