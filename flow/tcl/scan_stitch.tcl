# Scan chains stitched by location
source $::env(CPR_TCL_DIR)/plan.tcl

set block [ord::get_db_block]

# Hierarchical paths of the synchronizer instances (modules cpr_sync*)
proc cpr::synchronizer_paths {netlist top} {
  set children {}
  set module ""
  set file [open $netlist]
  while {[gets $file line] >= 0} {
    if {[regexp {^\s*module\s+(\\\S+|[\w$]+)} $line -> name]} {
      set module [string trimleft $name \\]
      dict set children $module {}
    } elseif {[regexp {^\s*(\\\S+|[A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\($} $line -> type inst]} {
      if {[string match *_ASAP7_75t_* $type]} continue
      dict lappend children $module [list [string trimleft $type \\] [string trimleft $inst \\]]
    }
  }
  close $file

  set found {}
  set pending [list [list $top ""]]
  while {[llength $pending]} {
    set pending [lassign $pending entry]
    lassign $entry module path
    if {![dict exists $children $module]} continue
    foreach child [dict get $children $module] {
      lassign $child type inst
      set child_path [expr {$path eq "" ? $inst : "$path/$inst"}]
      if {[string match cpr_sync* $type]} {
        lappend found $child_path
      } else {
        lappend pending [list $type $child_path]
      }
    }
  }
  return $found
}

proc cpr::location {inst} {
  lassign [$inst getLocation] x y
  return [list [cpr::um $x] [cpr::um $y]]
}

# Flops in the fan-in cone of a flop's D, through a few levels of logic
proc cpr::data_sources {inst} {
  set found {}
  set nets [list [[$inst findITerm D] getNet]]
  set seen {}
  for {set depth 0} {$depth < 6 && [llength $nets]} {incr depth} {
    set next {}
    foreach net $nets {
      if {$net eq "NULL" || [dict exists $seen $net]} continue
      dict set seen $net 1
      foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set source [$iterm getInst]
        if {[[$source getMaster] isSequential]} {
          lappend found $source
          continue
        }
        foreach input [$source getITerms] {
          if {[$input isInputSignal]} { lappend next [$input getNet] }
        }
      }
    }
    set nets $next
  }
  return $found
}

# Clock domain of each scan flop
set domain {}
foreach clock {core_clk ring_clk} {
  foreach register [all_registers -clock $clock -cells] {
    set inst [sta::sta_to_db_inst $register]
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    if {[dict exists $domain $inst]} {
      utl::error FLW 910 "[$inst getName] is clocked by both core_clk and ring_clk"
    }
    dict set domain $inst $clock
  }
}
set flops {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  if {![dict exists $domain $inst]} {
    utl::error FLW 911 "Scan flop [$inst getName] has no clock"
  }
  lappend flops $inst
}

# Synchronizers shift as one unit, first stage first, so that no chain ends
# on a first stage and each first stage feeds only the stage after it.
set paths [cpr::synchronizer_paths $::env(RESULTS_DIR)/1_2_yosys.v $::env(DESIGN_NAME)]
set members {}
foreach inst $flops {
  set name [cpr::plain_name [$inst getName]]
  foreach path $paths {
    if {[string first "$path/" $name] == 0} { dict lappend members $path $inst }
  }
}
if {[dict size $members] != [llength $paths]} {
  utl::error FLW 912 "Found flops of [dict size $members] of [llength $paths] synchronizers"
}
set units {}
set followers {}
dict for {path group} $members {
  set ordered {}
  set rest $group
  while {[llength $rest]} {
    set next ""
    foreach inst $rest {
      set inside 0
      foreach source [cpr::data_sources $inst] {
        if {$source ne $inst && [lsearch -exact $rest $source] >= 0} { set inside 1 }
      }
      if {!$inside} { set next $inst; break }
    }
    if {$next eq ""} { utl::error FLW 913 "Synchronizer $path has no first stage" }
    lappend ordered $next
    set rest [lsearch -all -inline -not -exact $rest $next]
  }
  foreach inst [lrange $ordered 1 end] { dict set followers $inst 1 }
  dict set units [lindex $ordered 0] $ordered
}

# Chains as lists of units, each unit placed at its first flop
proc cpr::unit {inst} {
  upvar units units
  if {[dict exists $units $inst]} { return [dict get $units $inst] }
  return [list $inst]
}

# Up one half of the chain's stripe and down the other
proc cpr::u_order {insts} {
  if {![llength $insts]} { return {} }
  set xs [lsort -real [lmap inst $insts { lindex [cpr::location $inst] 0 }]]
  set middle [lindex $xs [expr {[llength $xs] / 2}]]
  set up {}
  set down {}
  foreach inst $insts {
    lassign [cpr::location $inst] x y
    if {$x < $middle} { lappend up [list $y $inst] } else { lappend down [list $y $inst] }
  }
  set order [lmap entry [lsort -real -index 0 $up] { lindex $entry 1 }]
  lappend order {*}[lmap entry [lsort -real -decreasing -index 0 $down] { lindex $entry 1 }]
  return $order
}

# Split a list of flops into two halves of equal count by x
proc cpr::split_by_x {insts} {
  set sorted [lmap entry [lsort -real -index 0 [lmap inst $insts {
    list [lindex [cpr::location $inst] 0] $inst }]] { lindex $entry 1 }]
  set half [expr {[llength $sorted] / 2}]
  return [list [lrange $sorted 0 [expr {$half - 1}]] [lrange $sorted $half end]]
}

set bins [lrepeat $cpr::columns {}]
set ring {}
lassign [cpr::column_span 0] first_x
lassign [cpr::column_span 1] second_x
set column_width [expr {$second_x - $first_x}]
foreach inst $flops {
  if {[dict exists $followers $inst]} continue
  if {[dict get $domain $inst] eq "ring_clk"} {
    lappend ring $inst
    continue
  }
  lassign [cpr::location $inst] x y
  set column [expr {int(floor(($x - $first_x) / $column_width))}]
  set column [expr {min(max($column, 0), $cpr::columns - 1)}]
  lset bins $column [concat [lindex $bins $column] [list $inst]]
}

# Two core_clk chains per column (scan_in[15:0] on the south edge), one
# ring_clk chain (scan_in[16] on the west edge)
set chains {}
for {set column 0} {$column < $cpr::columns} {incr column} {
  foreach half [cpr::split_by_x [lindex $bins $column]] {
    lappend chains [list core_clk [cpr::u_order $half]]
  }
}
lappend chains [list ring_clk [cpr::u_order $ring]]

# A port's bit as a plain name (scan_in[3] gives scan_in_3), since brackets
# inside a cell or net name are read as a bus index by parasitics readers
proc cpr::port_name {port} { return [string map {[ _ ] ""} $port] }

# Port buffers, placed at the port: scan ports get one each, like the rest
proc cpr::port_buffer {port input output} {
  set block [cpr::block]
  set master [[ord::get_db] findMaster $cpr::port_buffer]
  set buffer [odb::dbInst_create $block $master "[cpr::port_name $port]_buffer"]
  [$buffer findITerm A] connect $input
  [$buffer findITerm Y] connect $output
  set box [[$block findBTerm $port] getBBox]
  set core [$block getCoreArea]
  set x [expr {min(max([$box xMin], [$core xMin]), [$core xMax] - [$master getWidth])}]
  set y [expr {min(max([$box yMin], [$core yMin]), [$core yMax] - [$master getHeight])}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  return $buffer
}

proc cpr::new_net {name} {
  set block [cpr::block]
  set suffix ""
  while {[$block findNet "$name$suffix"] ne "NULL"} { append suffix _ }
  return [odb::dbNet_create $block "$name$suffix"]
}

# Drop a tie cell, or a buffer of one, left driving nothing
proc cpr::drop_if_unused {net} {
  if {$net eq "NULL" || [llength [$net getBTerms]]} return
  set loads 0
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { set driver [$iterm getInst] } else { incr loads }
  }
  if {$loads} return
  if {$driver ne ""} {
    set inputs [lmap iterm [$driver getITerms] {
      if {[$iterm isInputSignal]} { $iterm getNet } else continue
    }]
    odb::dbInst_destroy $driver
    foreach input $inputs { cpr::drop_if_unused $input }
  }
  odb::dbNet_destroy $net
}

# Stitch. SDFH has only QN, so every element inverts what it shifts on, and
# the order file says so for the shift simulation.
set report [open $::env(CPR_SCAN_CHAINS) w]
puts $report "# chain position instance clock (every element inverts: SDFH has only QN)"
set index 0
foreach chain $chains {
  lassign $chain clock units_of_chain
  set elements {}
  foreach inst $units_of_chain { lappend elements {*}[cpr::unit $inst] }
  if {![llength $elements]} { utl::error FLW 914 "Scan chain $index is empty" }

  # scan_in: port, buffer, first SI
  set scan_in "scan_in\[$index\]"
  set bterm [$block findBTerm $scan_in]
  set port_net [$bterm getNet]
  if {$port_net eq "NULL"} {
    set port_net [cpr::new_net $scan_in]
    $bterm connect $port_net
  }
  set previous [cpr::new_net "[cpr::port_name $scan_in]_buffered"]
  cpr::port_buffer $scan_in $port_net $previous

  set position 0
  foreach inst $elements {
    set si [$inst findITerm SI]
    $si disconnect
    $si connect $previous
    set previous [[$inst findITerm QN] getNet]
    puts $report "$index $position [$inst getName] $clock"
    incr position
  }

  # scan_out: last QN, buffer, port. The tie that held the port low goes.
  set scan_out "scan_out\[$index\]"
  set bterm [$block findBTerm $scan_out]
  set old [$bterm getNet]
  $bterm disconnect
  cpr::drop_if_unused $old
  set port_net [cpr::new_net $scan_out]
  $bterm connect $port_net
  cpr::port_buffer $scan_out $previous $port_net

  utl::info FLW 915 "Scan chain $index ($clock): $position flops"
  incr index
}
close $report
global_connect
utl::info FLW 916 "Stitched $index scan chains, order in $::env(CPR_SCAN_CHAINS)"
