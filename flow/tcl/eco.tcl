# Hold ECO on the routed database, timed on its extracted wires
#
# The flow repairs hold on global-route estimates, and the fast corner then
# loses a few picoseconds on short routed paths. We time the routed wires,
# repair hold against them with a margin, and route only what the repair
# touched.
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

# Parasitics from the final report's extraction of the same wires. The
# extractor must not run in this session before the detailed route: it
# leaves the routed wires in a form that the router reads as hundreds of
# thousands of violations, with no edit at all (runs/eco.rst).
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(CPR_ECO_SPEF)
}

puts "cpr eco: before"
cpr::report_corners

# Routing state: nets with wires, and with the global router's guides
proc cpr::route_census {label} {
  set wired 0
  set guided 0
  set wired_unguided {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [$net getITermCount] + [$net getBTermCount] < 2} continue
    set has_wire [expr {[$net getWire] ne "NULL"}]
    set has_guide [expr {[llength [$net getGuides]] > 0}]
    incr wired $has_wire
    incr guided $has_guide
    if {$has_wire && !$has_guide} {
      lappend wired_unguided [$net getName]
    }
  }
  utl::info FLW 941 "ECO $label: $wired nets with wires, $guided with guides, [llength $wired_unguided] wired without guides [lrange $wired_unguided 0 4]"
}

proc cpr::supply_census {label} {
  set open 0
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        incr open
      }
    }
  }
  utl::info FLW 942 "ECO $label: $open supply pins without a net"
}

cpr::route_census "as read"
utl::info FLW 943 "ECO: global router has routes: [grt::have_routes]"

# Cells and places before the repair
set block [ord::get_db_block]
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [$inst getLocation]
}

# The global router records every edit from here on, so that it routes the
# new and changed nets and keeps the guides of the others
if {[env_var_exists_and_non_empty FASTROUTE_TCL]} {
  source $::env(FASTROUTE_TCL)
}
global_route -start_incremental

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
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}

# New cells reach the rails before the router sees them
cpr::supply_census "after the repair"
global_connect
cpr::supply_census "after global_connect"

global_route -end_incremental

# The routed database keeps the global router's guides, and the detailed
# router assigns tracks to every net that has guides (553,000 wire pieces
# against 2,900 for the changed nets alone). Only the nets we changed keep
# theirs, and the others' wires stand as they are. The others' guides are
# kept aside, because a net whose old wire blocks a new one must be rerouted.
set saved_guides [dict create]
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    set pieces {}
    foreach guide [$net getGuides] {
      set box [$guide getBox]
      lappend pieces [list [$guide getLayer] [$guide getViaLayer] \
        [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$guide isCongested]]
    }
    dict set saved_guides [$net getName] $pieces
    $net clearGuides
  }
}
cpr::route_census "before detailed route"

# Nets named by the detailed router's markers, read from its report (the
# database's marker sets come back to Tcl as bare pointers)
proc cpr::marker_nets {report} {
  set block [ord::get_db_block]
  set stream [open $report]
  set text [read $stream]
  close $stream
  set reported [regexp -all -line {^\s*violation type} $text]
  set nets [dict create]
  set markers 0
  foreach {- sources} [regexp -all -inline -line {^\s*srcs: (.*)$} $text] {
    incr markers
    foreach source [split [string trim $sources] " "] {
      if {![string match "net:*" $source]} continue
      set net [$block findNet [string range $source 4 end]]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set nets [$net getName] $net
      }
    }
  }
  if {$markers != $reported} {
    utl::error FLW 948 "$markers markers with sources but $reported violations in $report"
  }
  return [list $markers $nets]
}

# Route, then reroute every net in a marker with its guides back, until the
# router leaves no marker. A wire of an untouched net that blocks a new one
# can only move when that net is routed again.
set rounds $::env(CPR_ECO_ROUTE_ROUNDS)
for {set round 1} {1} {incr round} {
  # Each round ends after a few passes: the stubborn passes made no progress
  # on the last markers (eco-9, eco-11: 66 for over ten minutes), and only
  # rerouting the nets they name moves the old wires
  detailed_route -output_drc $::env(REPORTS_DIR)/eco_route_drc_$round.rpt \
    -output_maze $::env(RESULTS_DIR)/eco_maze.log -verbose 1 \
    -droute_end_iter $::env(CPR_ECO_ROUTE_ITERATIONS)
  lassign [cpr::marker_nets $::env(REPORTS_DIR)/eco_route_drc_$round.rpt] markers marked
  utl::info FLW 945 "ECO route round $round: $markers markers on [dict size $marked] nets"
  if {$markers == 0} break
  if {$round == $rounds} {
    utl::error FLW 946 "ECO route: $markers markers left after $round rounds"
  }
  foreach net [$block getNets] {
    if {![$net isSpecial] && ![dict exists $marked [$net getName]]} {
      $net clearGuides
    }
  }
  set restored 0
  dict for {name net} $marked {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    if {[llength [$net getGuides]] == 0 && [dict exists $saved_guides $name]} {
      foreach piece [dict get $saved_guides $name] {
        lassign $piece layer via_layer x0 y0 x1 y1 congested
        if {$via_layer eq "NULL"} { set via_layer $layer }
        odb::dbGuide_create $net $layer $via_layer [odb::new_Rect $x0 $y0 $x1 $y1] $congested
        incr restored
      }
    }
  }
  utl::info FLW 947 "ECO route round $round: [dict size $marked] nets to route again, $restored guides restored"
  cpr::route_census "before route round [expr {$round + 1}]"
}
filler_placement $::env(FILL_CELLS)
global_connect
cpr::route_census "after detailed route"

write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc

# Timing on the new wires
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/6_0_eco_after.spef
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_0_eco_after.spef
}
puts "cpr eco: after"
cpr::report_corners
