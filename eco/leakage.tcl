# Leakage recovery: threshold-voltage swaps on the signed, routed database
#
# The three flavours of a cell share footprint and pins, so a swap moves no
# cell and changes no wire. We time the layout as it stands (the final
# report's extracted wires, both corners, shift paths included) and raise cells one flavour at a time,
# from the most slack down. A pass that takes any endpoint below the guard
# band, or lower than it already was under the guard band, gives back the
# swaps on that endpoint's worst path and on the side loads of its nets.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(CPR_LEAKAGE_SOURCE)
source $::env(CPR_TCL_DIR)/layer_rc.tcl
source $::env(PLATFORM_DIR)/setRC.tcl

set ::clock_tree_built 1
read_sdc $::env(CPR_SDC)
set_propagated_clock [all_clocks]

set guard_setup $::env(CPR_LEAKAGE_GUARD_SETUP)
set guard_hold $::env(CPR_LEAKAGE_GUARD_HOLD)
set thresholds $::env(CPR_LEAKAGE_THRESHOLDS)
set out_dir $::env(RESULTS_DIR)
set block [ord::get_db_block]

# Parasitics from the final report's extraction of the same layout. A swap
# keeps the pins, so the annotation of its nets stays valid.
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(CPR_LEAKAGE_SPEF)
}

# Leakage of every cell at TT: the mean over its states, from the typical
# Liberty, which gives leakage by state only
set leakage [dict create]
foreach lib [concat $::env(TC_NLDM_LIB_FILES) $::env(TC_NLDM_DFF_LIB_FILE)] {
  if {[string match *.gz $lib]} {
    set text [exec zcat $lib]
  } else {
    set channel [open $lib]
    set text [read $channel]
    close $channel
  }
  set cell ""
  set in_leakage 0
  foreach line [split $text "\n"] {
    if {[regexp {^\s*cell\s*\(\s*"?([A-Za-z0-9_]+)"?\s*\)} $line -> name]} {
      set cell $name
      dict set leakage_states $cell {}
    } elseif {[regexp {^\s*leakage_power\s*\(} $line]} {
      set in_leakage 1
    } elseif {$in_leakage && [regexp {^\s*value\s*:\s*([0-9.eE+-]+)} $line -> value]} {
      set state_value $value
    } elseif {$in_leakage && [regexp {^\s*related_pg_pin\s*:\s*"?(\w+)} $line -> pg_pin]} {
      if {$pg_pin eq "VDD"} {
        dict lappend leakage_states $cell $state_value
      }
      set in_leakage 0
    }
  }
}
dict for {cell values} $leakage_states {
  if {[llength $values] > 0} {
    dict set leakage $cell [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  }
}
if {[dict size $leakage] < 100} {
  utl::error FLW 957 "leakage: only [dict size $leakage] cells with leakage in the typical Liberty"
}
utl::info FLW 950 "leakage: [dict size $leakage] cells read from the typical Liberty"

# Flavour steps: SLVT to LVT, LVT to RVT
proc cpr_next_flavour {master} {
  if {[regexp {^(.*)_ASAP7_75t_SL$} $master -> base]} {
    return ${base}_ASAP7_75t_L
  }
  if {[regexp {^(.*)_ASAP7_75t_L$} $master -> base]} {
    return ${base}_ASAP7_75t_R
  }
  return ""
}

# Candidates: logic cells off the clock network. Flops, clock gates, the
# tree's buffers and anything on a clock net stay as built.
set candidates {}
set skipped_clock 0
set skipped_sequential 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isCore] || [$master isFiller]} continue
  set name [$master getName]
  if {[cpr_next_flavour $name] eq ""} continue
  if {[regexp {^(DFF|SDF|DHL|DLL|ICG|ASYNC)} $name]} {
    incr skipped_sequential
    continue
  }
  set on_clock 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
      set on_clock 1
      break
    }
  }
  if {$on_clock} {
    incr skipped_clock
    continue
  }
  lappend candidates $inst
}

# Timing names carry no escapes, the database's do
set timing_name [dict create]
set database_name [dict create]
foreach inst $candidates {
  set name [get_full_name [get_cells [$inst getName]]]
  dict set timing_name [$inst getName] $name
  dict set database_name $name [$inst getName]
}
utl::info FLW 951 "leakage: [llength $candidates] candidates, $skipped_clock on clock nets and $skipped_sequential sequential left alone"

proc cpr_inst_slack {inst} {
  set worst 1e30
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} continue
    set slack [get_property [get_pins [$inst getName]/[[$iterm getMTerm] getName]] slack_max]
    if {$slack ne "INF" && $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

# Endpoints under a limit, with their slack
proc cpr_endpoints {delay limit} {
  set ends [dict create]
  foreach path_end [find_timing_paths -path_delay $delay -group_path_count 1000000 \
                      -endpoint_path_count 1 -slack_max $limit] {
    set pin [get_full_name [get_property $path_end endpoint]]
    set slack [get_property $path_end slack]
    if {![dict exists $ends $pin] || $slack < [dict get $ends $pin]} {
      dict set ends $pin $slack
    }
  }
  return $ends
}

# Cells of an endpoint's worst paths, with the other loads of its nets and,
# to the given depth, the drivers of its cells' other inputs: the timer
# carries the worst slew of any input to a cell's output, so a slower side
# input can slow the path too
proc cpr_path_insts {delay pin depth} {
  set insts {}
  set to [get_pins -quiet $pin]
  if {$to eq ""} {
    set to [get_ports $pin]
  }
  # The worst path of each path group that the endpoint is in
  set points {}
  foreach path_end [find_timing_paths -path_delay $delay -to $to -group_path_count 1] {
    lappend points {*}[get_property $path_end points]
  }
  set cells {}
  foreach point $points {
    set path_pin [get_property $point pin]
    if {[get_property $path_pin is_port]} continue
    set cell [get_cells -of_objects $path_pin]
    lappend insts [get_name $cell]
    lappend cells $cell
    if {[get_property $path_pin direction] eq "output"} {
      foreach load [get_pins -quiet -of_objects [get_nets -quiet -of_objects $path_pin] -filter "direction==input"] {
        lappend insts [get_name [get_cells -of_objects $load]]
      }
    }
  }
  for {set level 0} {$level < $depth} {incr level} {
    set next {}
    foreach cell $cells {
      foreach input [get_pins -quiet -of_objects $cell -filter "direction==input"] {
        foreach driver [get_pins -quiet -of_objects [get_nets -quiet -of_objects $input] -filter "direction==output"] {
          set driver_cell [get_cells -of_objects $driver]
          lappend insts [get_name $driver_cell]
          lappend next $driver_cell
        }
      }
    }
    set cells $next
  }
  return [lsort -unique $insts]
}

proc cpr_electrical_count {} {
  return [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
}

proc cpr_leakage_total {} {
  global block leakage
  set total 0.0
  foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {[dict exists $leakage $name]} {
      set total [expr {$total + [dict get $leakage $name]}]
    }
  }
  return [expr {$total * 1e-3}]
}

# Slew and capacitance limits first. The routed wires can load a driver
# beyond what the flow's repair saw on global-route estimates. A driver of a
# violating pin moves to a faster flavour (RVT to LVT, LVT to SLVT unless the
# flow bars that cell), which keeps its footprint and pins, so no wire
# changes. Such drivers stay out of the leakage passes.
proc cpr_faster_flavour {master} {
  if {[regexp {^(.*)_ASAP7_75t_R$} $master -> base]} {
    set faster ${base}_ASAP7_75t_L
  } elseif {[regexp {^(.*)_ASAP7_75t_L$} $master -> base]} {
    set faster ${base}_ASAP7_75t_SL
  } else {
    return ""
  }
  if {[env_var_exists_and_non_empty DONT_USE_CELLS]} {
    foreach pattern $::env(DONT_USE_CELLS) {
      if {[string match $pattern $faster]} {
        return ""
      }
    }
  }
  return $faster
}

set repaired [dict create]
for {set round 1} {[cpr_electrical_count] > 0} {incr round} {
  if {$round > 3} {
    utl::error FLW 959 "leakage: [cpr_electrical_count] slew and capacitance violations left after [expr {$round - 1}] rounds of driver swaps"
  }
  with_output_to_variable report { report_check_types -max_slew -max_capacitance -violators }
  set drivers {}
  foreach line [split $report "\n"] {
    if {[regexp {^(\S+)/(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)} $line -> inst_name pin_name]} {
      set pin [get_pins -quiet $inst_name/$pin_name]
      if {$pin eq ""} {
        utl::error FLW 960 "leakage: violating pin $inst_name/$pin_name not found"
      }
      foreach driver [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin] -filter "direction==output"] {
        lappend drivers [get_name [get_cells -of_objects $driver]]
      }
    }
  }
  set swapped 0
  foreach name [lsort -unique $drivers] {
    set inst [sta::sta_to_db_inst [get_cells $name]]
    set master [[$inst getMaster] getName]
    set faster [cpr_faster_flavour $master]
    if {$faster eq ""} {
      utl::warn FLW 962 "leakage: driver $name ($master) of a violating net has no faster flavour allowed"
      continue
    }
    replace_cell [$inst getName] $faster
    if {[dict exists $repaired $name]} {
      dict set repaired $name [list [lindex [dict get $repaired $name] 0] $faster]
    } else {
      dict set repaired $name [list $master $faster]
    }
    incr swapped
    utl::info FLW 963 "leakage: driver $name $master to $faster for slew and capacitance"
  }
  if {$swapped == 0} {
    utl::error FLW 965 "leakage: [cpr_electrical_count] slew and capacitance violations and no driver to swap"
  }
}
set kept {}
foreach inst $candidates {
  if {![dict exists $repaired [dict get $timing_name [$inst getName]]]} {
    lappend kept $inst
  }
}
set candidates $kept
utl::info FLW 966 "leakage: [dict size $repaired] drivers swapped to a faster flavour, [cpr_electrical_count] slew and capacitance violations left"

# Starting point
set start_setup [sta::worst_slack_cmd max]
set start_hold [sta::worst_slack_cmd min]
set start_electrical [cpr_electrical_count]
set start_leakage [cpr_leakage_total]
utl::info FLW 952 [format "leakage: start setup %.2f ps, hold %.2f ps, %d slew and capacitance violations, leakage %.1f nW" \
  [expr {$start_setup * 1e12}] [expr {$start_hold * 1e12}] $start_electrical $start_leakage]

# Passes from the most slack down
set original [dict create]
foreach threshold $thresholds {
  set under_setup [cpr_endpoints max $guard_setup]
  set under_hold [cpr_endpoints min $guard_hold]

  set pass [dict create]
  foreach inst $candidates {
    set master [[$inst getMaster] getName]
    set next [cpr_next_flavour $master]
    if {$next eq "" || ![dict exists $leakage $next]} continue
    if {[cpr_inst_slack $inst] <= $threshold} continue
    dict set pass [dict get $timing_name [$inst getName]] $master
  }
  dict for {name master} $pass {
    replace_cell [dict get $database_name $name] [cpr_next_flavour $master]
  }
  set proposed [dict size $pass]

  # Give back swaps until no endpoint is worse than the guard band allows
  set round 0
  while {1} {
    set offenders {}
    dict for {pin slack} [cpr_endpoints max $guard_setup] {
      if {![dict exists $under_setup $pin] || $slack < [dict get $under_setup $pin] - 0.001} {
        lappend offenders max $pin $slack
      }
    }
    dict for {pin slack} [cpr_endpoints min $guard_hold] {
      if {![dict exists $under_hold $pin] || $slack < [dict get $under_hold $pin] - 0.001} {
        lappend offenders min $pin $slack
      }
    }
    set electrical [cpr_electrical_count]
    if {[llength $offenders] == 0 && $electrical <= $start_electrical} break
    incr round

    set back {}
    set unexplained 0
    foreach {delay pin slack} $offenders {
      set on_path {}
      foreach depth {0 1 2} {
        set path_insts [cpr_path_insts $delay $pin $depth]
        foreach name $path_insts {
          if {[dict exists $pass $name]} {
            lappend on_path $name
          }
        }
        if {[llength $on_path] > 0} break
      }
      if {[llength $on_path] == 0 && [incr unexplained] <= 5} {
        set under [expr {$delay eq "max" ? $under_setup : $under_hold}]
        set was [expr {[dict exists $under $pin] ? [dict get $under $pin] : "over the guard"}]
        utl::warn FLW 958 "leakage: $delay endpoint $pin was $was, now $slack, no swap of this pass on its path or side inputs"
      }
      # Give back the half with the least leakage saved, so that long paths
      # keep part of their swaps
      set ranked {}
      foreach name $on_path {
        set from [dict get $pass $name]
        lappend ranked [list $name [expr {[dict get $leakage $from] - [dict get $leakage [cpr_next_flavour $from]]}]]
      }
      set ranked [lsort -real -index 1 $ranked]
      set count [expr {max(1, ([llength $ranked] + 1) / 2)}]
      foreach item [lrange $ranked 0 [expr {$count - 1}]] {
        lappend back [lindex $item 0]
      }
    }
    if {$electrical > $start_electrical} {
      with_output_to_variable report { report_check_types -max_slew -max_capacitance -violators }
      foreach line [split $report "\n"] {
        if {[regexp {^(\S+)/(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)} $line -> inst_name pin_name]} {
          set pin [get_pins -quiet $inst_name/$pin_name]
          if {$pin eq ""} continue
          foreach driver [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin] -filter "direction==output"] {
            set name [get_name [get_cells -of_objects $driver]]
            if {[dict exists $pass $name]} {
              lappend back $name
            }
          }
          if {[dict exists $pass $inst_name]} {
            lappend back $inst_name
          }
        }
      }
    }
    set back [lsort -unique $back]
    # Nothing of this pass on the offending paths: give the whole pass back
    if {[llength $back] == 0} {
      utl::warn FLW 953 "leakage: [expr {[llength $offenders] / 3}] endpoints and $electrical electrical violations that no swap on their paths explains, pass given back"
      set back [dict keys $pass]
      if {[llength $back] == 0} {
        utl::error FLW 956 "leakage: violations remain with no swap left to give back"
      }
    }
    foreach name $back {
      replace_cell [dict get $database_name $name] [dict get $pass $name]
      dict unset pass $name
    }
    }

  dict for {name master} $pass {
    if {![dict exists $original $name]} {
      dict set original $name $master
    }
  }
  utl::info FLW 954 [format "leakage: threshold %g ps, %d proposed, %d kept after %d rounds, setup %.2f ps, hold %.2f ps, leakage %.1f" \
    $threshold $proposed [dict size $pass] $round [expr {[sta::worst_slack_cmd max] * 1e12}] \
    [expr {[sta::worst_slack_cmd min] * 1e12}] [cpr_leakage_total]]
}

# Swap list and results
set channel [open $out_dir/6_0_leakage_swaps.tsv w]
puts $channel "instance\tfrom\tto"
foreach name [lsort [dict keys $original]] {
  set inst [$block findInst [dict get $database_name $name]]
  puts $channel "$name\t[dict get $original $name]\t[[$inst getMaster] getName]"
}
foreach name [lsort [dict keys $repaired]] {
  puts $channel "$name\t[join [dict get $repaired $name] \t]"
}
close $channel

set end_leakage [cpr_leakage_total]
utl::info FLW 955 [format "leakage: %d cells swapped, setup %.2f ps, hold %.2f ps, leakage %.1f of %.1f (%.1f%% saved)" \
  [dict size $original] [expr {[sta::worst_slack_cmd max] * 1e12}] [expr {[sta::worst_slack_cmd min] * 1e12}] \
  $end_leakage $start_leakage [expr {100.0 * (1.0 - $end_leakage / $start_leakage)}]]
foreach corner $::env(CORNERS) {
  report_checks -path_delay max -corner $corner -format end
  report_checks -path_delay min -corner $corner -format end
}

write_db $out_dir/6_1_fill.odb
