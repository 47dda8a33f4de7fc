# Procedures of the functional ECO: netlist edits by name, and placement of
# new cells on free sites beside their loads

namespace eval eco {
  variable added {}
  variable changed [dict create]
  variable removed_fill {}
}

proc eco::block {} { return [ord::get_db_block] }

proc eco::inst {name} {
  set inst [[eco::block] findInst $name]
  if {$inst eq "NULL"} {
    utl::error FLW 1070 "ECO patch: no instance $name"
  }
  return $inst
}

proc eco::net {name} {
  set net [[eco::block] findNet $name]
  if {$net eq "NULL"} {
    utl::error FLW 1071 "ECO patch: no net $name"
  }
  return $net
}

proc eco::note {net} {
  variable changed
  dict set changed [$net getName] $net
}

proc eco::new_net {name} {
  if {[[eco::block] findNet $name] ne "NULL"} {
    utl::error FLW 1072 "ECO patch: net $name exists already"
  }
  set net [odb::dbNet_create [eco::block] $name]
  eco::note $net
  return $net
}

proc eco::add_cell {name master_name connections} {
  variable added
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    utl::error FLW 1073 "ECO patch: no master $master_name"
  }
  set inst [odb::dbInst_create [eco::block] $master $name]
  foreach {pin net} $connections {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
      utl::error FLW 1074 "ECO patch: $master_name has no pin $pin"
    }
    $iterm connect $net
    eco::note $net
  }
  lappend added $inst
  return $inst
}

proc eco::move_pin {iterm net} {
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    eco::note $old
    $iterm disconnect
  }
  $iterm connect $net
  eco::note $net
}

proc eco::is_sequential {inst} {
  return [regexp {^(DFF|SDF|DHL|DLL|ICG|ASYNC)} [[$inst getMaster] getName]]
}

proc eco::is_buffer {inst} {
  return [regexp {^(BUF|HB)} [[$inst getMaster] getName]]
}

proc eco::is_inverter {inst} {
  return [regexp {^INV} [[$inst getMaster] getName]]
}

proc eco::output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return "NULL"
}

proc eco::input_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      return $iterm
    }
  }
  return "NULL"
}

proc eco::driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  utl::error FLW 1075 "ECO patch: net [$net getName] has no driver"
}

# The register and polarity behind a net, through buffers and inverters: 0
# when the net carries the register's state, 1 when it carries its inverse
proc eco::source_of {net} {
  set polarity 0
  for {set depth 0} {$depth < 32} {incr depth} {
    set found 0
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} continue
      set found 1
      set inst [$iterm getInst]
      if {[eco::is_sequential $inst]} {
        if {[[$iterm getMTerm] getName] eq "QN"} {
          set polarity [expr {!$polarity}]
        }
        return [list $inst $polarity]
      }
      if {[eco::is_inverter $inst]} {
        set polarity [expr {!$polarity}]
      } elseif {![eco::is_buffer $inst]} {
        return [list NULL $polarity]
      }
      set net [[eco::input_iterm $inst] getNet]
      break
    }
    if {!$found} {
      return [list NULL $polarity]
    }
  }
  return [list NULL $polarity]
}

# The input of a gate that carries a register's state at a polarity
proc eco::input_from {gate flop polarity} {
  foreach iterm [$gate getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
    lassign [eco::source_of [$iterm getNet]] source source_polarity
    if {$source ne "NULL" && [$source getName] eq [$flop getName] && $source_polarity == $polarity} {
      return $iterm
    }
  }
  utl::error FLW 1076 "ECO patch: no input of [$gate getName] carries [$flop getName] at polarity $polarity"
}

# Nets of a register's output tree through buffers and inverters, with their
# polarity, and the tree's leaf pins
proc eco::output_tree {flop} {
  set qn "NULL"
  foreach iterm [$flop getITerms] {
    if {[[$iterm getMTerm] getName] eq "QN"} {
      set qn [$iterm getNet]
    }
  }
  if {$qn eq "NULL"} {
    utl::error FLW 1077 "ECO patch: [$flop getName] has no QN net"
  }
  set nets [list [list $qn 1]]
  set leaves {}
  set queue [list [list $qn 1]]
  while {[llength $queue] > 0} {
    set queue [lassign $queue item]
    lassign $item net polarity
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[eco::is_buffer $inst] || [eco::is_inverter $inst]} {
        set next [expr {[eco::is_inverter $inst] ? !$polarity : $polarity}]
        set out [eco::output_net $inst]
        if {$out ne "NULL"} {
          lappend nets [list $out $next]
          lappend queue [list $out $next]
        }
      } else {
        lappend leaves [list $iterm $polarity]
      }
    }
  }
  return [list $nets $leaves]
}

# A net with a register's state at a polarity: the output tree's nearest such
# net, or the output of a new inverter
proc eco::state_net {flop polarity name} {
  lassign [eco::output_tree $flop] nets leaves
  foreach item $nets {
    lassign $item net net_polarity
    if {$net_polarity == $polarity} {
      return $net
    }
  }
  set qn [lindex $nets 0 0]
  set out [eco::new_net $name]
  eco::add_cell $name INVx1_ASAP7_75t_R [list A $qn Y $out]
  return $out
}

# Placement: each new cell on the free site nearest the centre of the cells
# on its nets, in the rows as they stand. Only fill is taken out under it.
proc eco::is_fill {master} {
  return [expr {[$master isFiller] || [string match DECAP* [$master getName]]}]
}

proc eco::place_new {order halo max_fanout} {
  variable added
  variable removed_fill
  set block [eco::block]

  # Rows by their y, and what stands on each
  set rows [dict create]
  foreach row [$block getRows] {
    lassign [$row getOrigin] x y
    set site [$row getSite]
    set step [$site getWidth]
    set height [$site getHeight]
    set x1 [expr {$x + [$row getSiteCount] * $step}]
    dict lappend rows $y [list $x $x1 $step $height [$row getOrient]]
  }
  set row_ys [lsort -integer [dict keys $rows]]
  set height [lindex [dict get $rows [lindex $row_ys 0]] 0 3]
  set y0 [lindex $row_ys 0]

  set busy [dict create]
  set fill [dict create]
  set new_names [dict create]
  foreach inst $added {
    dict set new_names [$inst getName] 1
  }
  foreach inst [$block getInsts] {
    if {[dict exists $new_names [$inst getName]] || ![$inst isPlaced]} continue
    set box [$inst getBBox]
    set master [$inst getMaster]
    set xlo [$box xMin]
    set xhi [$box xMax]
    set ylo [$box yMin]
    set yhi [$box yMax]
    if {[$inst isBlock]} {
      set xlo [expr {$xlo - $halo}]
      set xhi [expr {$xhi + $halo}]
      set ylo [expr {$ylo - $halo}]
      set yhi [expr {$yhi + $halo}]
    }
    set first [expr {max(0, ($ylo - $y0) / $height)}]
    set last [expr {($yhi - 1 - $y0) / $height}]
    for {set r $first} {$r <= $last} {incr r} {
      set y [expr {$y0 + $r * $height}]
      if {[eco::is_fill $master]} {
        dict lappend fill $y [list $xlo $xhi $inst]
      } else {
        dict lappend busy $y [list $xlo $xhi]
      }
    }
  }
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    set first [expr {max(0, ([$box yMin] - $y0) / $height)}]
    set last [expr {([$box yMax] - 1 - $y0) / $height}]
    for {set r $first} {$r <= $last} {incr r} {
      dict lappend busy [expr {$y0 + $r * $height}] [list [$box xMin] [$box xMax]]
    }
  }

  set placed {}
  foreach pattern $order {
    foreach inst $added {
      if {[$inst isPlaced] || ![string match $pattern [$inst getName]]} continue

      # Centre of the placed cells on the cell's nets, high-fanout nets
      # aside unless the cell has no other
      foreach limit [list $max_fanout 1000] {
        set sx 0.0
        set sy 0.0
        set count 0
        foreach iterm [$inst getITerms] {
          set net [$iterm getNet]
          if {$net eq "NULL" || [$net isSpecial] || [$net getITermCount] > $limit} continue
          foreach other [$net getITerms] {
            set neighbour [$other getInst]
            if {$neighbour eq $inst || ![$neighbour isPlaced]} continue
            set box [$neighbour getBBox]
            set sx [expr {$sx + ([$box xMin] + [$box xMax]) / 2.0}]
            set sy [expr {$sy + ([$box yMin] + [$box yMax]) / 2.0}]
            incr count
          }
        }
        if {$count > 0} break
      }
      if {$count == 0} {
        utl::error FLW 1079 "ECO place: [$inst getName] has no placed neighbour"
      }
      set tx [expr {$sx / $count}]
      set ty [expr {$sy / $count}]
      set width [[$inst getMaster] getWidth]

      # Nearest gap wide enough, row by row outwards from the target
      set best ""
      set best_cost 1e30
      foreach y [lsort -command [list eco::by_distance $ty $height] $row_ys] {
        if {abs($y + $height / 2.0 - $ty) > $best_cost} break
        set intervals {}
        if {[dict exists $busy $y]} {
          set intervals [lsort -integer -index 0 [dict get $busy $y]]
        }
        foreach segment [dict get $rows $y] {
          lassign $segment x0 x1 step - orient
          set start $x0
          foreach interval [concat $intervals [list [list $x1 $x1]]] {
            lassign $interval lo hi
            set end [expr {min($lo, $x1)}]
            if {$end - $start >= $width} {
              set want [expr {$tx - $width / 2.0}]
              set x [expr {max($start, min($want, $end - $width))}]
              set x [expr {$x0 + int(ceil(($x - $x0) / double($step))) * $step}]
              if {$x + $width > $end} {
                set x [expr {$x - $step}]
              }
              if {$x >= $start && $x + $width <= $end} {
                set cost [expr {abs($x + $width / 2.0 - $tx) + abs($y + $height / 2.0 - $ty)}]
                if {$cost < $best_cost} {
                  set best_cost $cost
                  set best [list $x $y $orient]
                }
              }
            }
            set start [expr {max($start, $hi)}]
            if {$start >= $x1} break
          }
        }
      }
      if {$best eq ""} {
        utl::error FLW 1080 "ECO place: no free site for [$inst getName]"
      }
      lassign $best x y orient
      $inst setOrient $orient
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
      dict lappend busy $y [list $x [expr {$x + $width}]]

      # Fill under the new cell
      set kept {}
      if {[dict exists $fill $y]} {
        foreach item [dict get $fill $y] {
          lassign $item lo hi filler
          if {$lo < $x + $width && $hi > $x} {
            lappend removed_fill [list [$filler getName] [[$filler getMaster] getName] $lo $y]
            odb::dbInst_destroy $filler
          } else {
            lappend kept $item
          }
        }
        dict set fill $y $kept
      }
      lappend placed [list [$inst getName] [[$inst getMaster] getName] $x $y [format %.2f [expr {$best_cost / 1000.0}]]]
    }
  }
  foreach inst $added {
    if {![$inst isPlaced]} {
      utl::error FLW 1081 "ECO place: [$inst getName] matched no placement pattern"
    }
  }
  return $placed
}

proc eco::by_distance {target height a b} {
  set da [expr {abs($a + $height / 2.0 - $target)}]
  set db [expr {abs($b + $height / 2.0 - $target)}]
  return [expr {$da < $db ? -1 : ($da > $db ? 1 : ($a < $b ? -1 : ($a > $b ? 1 : 0)))}]
}

# Markers of the router's checker, by rule, layer and box (microns), read
# from its reports. The checker holds its whole window in memory (27 GB for
# the whole die in one window), so it runs tile by tile.
proc eco::markers {name report tiles} {
  set start [clock seconds]
  set found [dict create]
  set index 0
  foreach tile $tiles {
    incr index
    drt::check_drc -output_file $report.$index -marker_name $name$index -box $tile
    set stream [open $report.$index]
    set text [read $stream]
    close $stream
    set count [regexp -all -line {^violation type:} $text]
    set parsed 0
    foreach {- rule sources x0 y0 x1 y1 layer} [regexp -all -inline -line \
        {^violation type: (.*)\n\s*srcs: (.*)\n\s*bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)} $text] {
      incr parsed
      dict set found [list $rule $layer $x0 $y0 $x1 $y1] [string trim $sources]
    }
    if {$parsed != $count} {
      utl::error FLW 1062 "ECO check $name: $count violations in $report.$index, $parsed read"
    }
  }
  utl::info FLW 1083 "ECO check $name: [dict size $found] markers in [llength $tiles] tiles, [expr {[clock seconds] - $start}] s"
  return $found
}

# Tiles of the die, and the tiles that a set of nets' pins and guides touch
proc eco::die_tiles {columns rows} {
  set die [[ord::get_db_block] getDieArea]
  set width [expr {([$die xMax] - [$die xMin]) / $columns}]
  set height [expr {([$die yMax] - [$die yMin]) / $rows}]
  set tiles {}
  for {set i 0} {$i < $columns} {incr i} {
    for {set j 0} {$j < $rows} {incr j} {
      set x0 [expr {[$die xMin] + $i * $width}]
      set y0 [expr {[$die yMin] + $j * $height}]
      lappend tiles [list $x0 $y0 [expr {$x0 + $width}] [expr {$y0 + $height}]]
    }
  }
  return $tiles
}

proc eco::touched_tiles {tiles nets margin} {
  set boxes {}
  foreach net $nets {
    foreach iterm [$net getITerms] {
      lappend boxes [[$iterm getInst] getBBox]
    }
    foreach guide [$net getGuides] {
      lappend boxes [$guide getBox]
    }
  }
  set touched {}
  foreach tile $tiles {
    lassign $tile x0 y0 x1 y1
    foreach box $boxes {
      if {[$box xMin] - $margin < $x1 && [$box xMax] + $margin > $x0 &&
          [$box yMin] - $margin < $y1 && [$box yMax] + $margin > $y0} {
        lappend touched $tile
        break
      }
    }
  }
  return $touched
}

# Threshold swaps, one flavour faster at a time, on the cells of every
# failing setup path, until none fails or no cell is left to swap
proc eco::faster {master} {
  if {[regexp {^(.*)_ASAP7_75t_R$} $master -> base]} {
    return ${base}_ASAP7_75t_L
  }
  if {[regexp {^(.*)_ASAP7_75t_L$} $master -> base] && ![regexp {^(BUF|INV)} $base]} {
    return ${base}_ASAP7_75t_SL
  }
  return ""
}

proc eco::repair_setup {passes} {
  set swaps {}
  for {set pass 1} {$pass <= $passes} {incr pass} {
    set failing [find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 1 -slack_max 0]
    utl::info FLW 1093 "ECO timing pass $pass: [llength $failing] failing setup endpoints, worst [format %.2f [expr {[sta::worst_slack_cmd max] * 1e12}]] ps"
    if {[llength $failing] == 0} break
    set cells [dict create]
    foreach path_end $failing {
      foreach point [get_property $path_end points] {
        set pin [get_property $point pin]
        if {[get_property $pin is_port]} continue
        set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
        if {$inst eq "NULL" || [eco::is_sequential $inst]} continue
        dict set cells [$inst getName] $inst
      }
    }
    set count 0
    dict for {name inst} $cells {
      set from [[$inst getMaster] getName]
      set to [eco::faster $from]
      if {$to eq ""} continue
      set on_clock 0
      foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} { set on_clock 1 }
      }
      if {$on_clock} continue
      $inst swapMaster [[ord::get_db] findMaster $to]
      lappend swaps [list $name $from $to]
      incr count
    }
    if {$count == 0} {
      utl::warn FLW 1094 "ECO timing: no cell left to swap on the failing paths"
      break
    }
  }
  return $swaps
}

# Guides kept by layer name, so that they can come from another database
proc eco::guide_piece {guide} {
  set box [$guide getBox]
  set via [$guide getViaLayer]
  return [list [[$guide getLayer] getName] [expr {$via eq "NULL" ? "" : [$via getName]}] \
    [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$guide isCongested]]
}

proc eco::restore_guide {net piece} {
  set tech [[ord::get_db] getTech]
  lassign $piece layer via x0 y0 x1 y1 congested
  set layer [$tech findLayer $layer]
  set via [expr {$via eq "" ? $layer : [$tech findLayer $via]}]
  odb::dbGuide_create $net $layer $via [odb::new_Rect $x0 $y0 $x1 $y1] $congested
}

# Every signal net's guides in the start database, by net name
proc eco::start_guides {file} {
  set db [odb::dbDatabase_create]
  odb::read_db $db $file
  set guides [dict create]
  foreach net [[[$db getChip] getBlock] getNets] {
    if {[$net isSpecial]} continue
    set pieces {}
    foreach guide [$net getGuides] {
      lappend pieces [eco::guide_piece $guide]
    }
    dict set guides [$net getName] $pieces
  }
  odb::dbDatabase_destroy $db
  return $guides
}

# Markers written by eco::write_markers
proc eco::read_markers {file} {
  set markers [dict create]
  set stream [open $file]
  while {[gets $stream line] >= 0} {
    set fields [split $line "\t"]
    if {[llength $fields] != 4} {
      utl::error FLW 1081 "ECO resume: $file: unreadable line: $line"
    }
    lassign $fields rule layer box sources
    lassign [split $box " "] x0 y0 x1 y1
    dict set markers [list $rule $layer $x0 $y0 $x1 $y1] $sources
  }
  close $stream
  if {[dict size $markers] == 0} {
    utl::error FLW 1080 "ECO resume: $file holds no marker"
  }
  return $markers
}
