# After the clock tree
source $::env(CPR_TCL_DIR)/plan.tcl

# The buffers of a clock subtree whose output drives a register: its leaves
proc cpr::leaf_buffers {net {depth 0}} {
  set leaves {}
  set drives_register 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[string match BUF* [$master getName]]} {
      set out [[$inst findITerm Y] getNet]
      if {$out ne "NULL" && $depth < 16} {
        set below [cpr::leaf_buffers $out [expr {$depth + 1}]]
        if {[llength $below] == 0} {
          foreach sink [$out getITerms] {
            if {![$sink isOutputSignal] && [[[$sink getInst] getMaster] isSequential]} {
              lappend leaves $inst
              break
            }
          }
        } else {
          lappend leaves {*}$below
        }
      }
    }
  }
  return $leaves
}

# Each register file gets a clock buffer of its own, balanced into its
# column's subtree: the same cell as the column's leaf buffer nearest the
# register file's clock pin, on the net that feeds that leaf buffer. The
# register file's clock then passes as many tree levels as the column's flops.
set block [ord::get_db_block]
foreach entry $::cpr_macro_clocks {
  lassign $entry inst net
  set pin [[$inst findITerm wclk] getBBox]
  set px [$pin xMax]
  set py [$pin yMin]
  set nearest ""
  set best 0
  foreach leaf [cpr::leaf_buffers $net] {
    lassign [$leaf getLocation] lx ly
    set d [expr {abs($lx - $px) + abs($ly - $py)}]
    if {$nearest eq "" || $d < $best} {
      set nearest $leaf
      set best $d
    }
  }
  if {$nearest eq ""} {
    utl::error FLW 922 "No leaf clock buffer under [$net getName] for [$inst getName]"
  }
  set master [$nearest getMaster]
  set feed [[$nearest findITerm A] getNet]
  set name [cpr::plain_name [$inst getName]]
  set buffer [odb::dbInst_create $block $master "[string map {/ _ . _ [ _ ] _} $name]_clock_buffer"]
  set clock [odb::dbNet_create $block "[$buffer getName]_out"]
  $clock setSigType CLOCK
  [$buffer findITerm A] connect $feed
  [$buffer findITerm Y] connect $clock
  [$inst findITerm wclk] connect $clock
  [$inst findITerm rclk] connect $clock
  $buffer setLocation [expr {$px + [cpr::dbu 1.0]}] $py
  $buffer setPlacementStatus PLACED
  utl::info FLW 923 "[$inst getName]: clock buffer [$master getName] on [$feed getName], beside leaf [$nearest getName] ([format %.1f [cpr::um $best]] um)"
}
global_connect

# Port budgets count from the mean arrival once the tree exists
set ::clock_tree_built 1
read_sdc $::env(CPR_SDC)
estimate_parasitics -placement
repair_timing_helper
detailed_placement
estimate_parasitics -placement
report_tns
report_wns
