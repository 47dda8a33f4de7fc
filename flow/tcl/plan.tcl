# Floorplan geometry shared by the hooks and the checks (microns)

namespace eval cpr {
  variable utilization [expr {$::env(CPR_UTILIZATION) / 100.0}]
  variable aspect $::env(CPR_ASPECT)

  # Die margin around the core. 2.16 um is a whole number of rows (0.27),
  # sites (0.054) and M4 tracks (0.048), so macros flush with the core edge
  # keep their M4 pins on track.
  variable margin 2.16

  # West strip, then one column per subcarrier
  variable strip_width 20.0
  variable columns 8

  # Register files: one row along the south edge, pins (left edge in R0)
  # mirrored to face east into a channel for the write and read registers
  variable macro_master fakeregfile_64x64
  variable macro_pitch 21.0
  variable macro_orient MY
  variable channel 10.0
  variable halo 1.35

  # Buffer for the scan ports the stitching adds
  variable port_buffer BUFx2_ASAP7_75t_L

  # Core M6 straps, a VDD and VSS pair each pitch from the core's south edge
  variable m6_width 0.288
  variable m6_spacing 0.096
  variable m6_pitch 5.4
  variable m6_offset 0.513
}

proc cpr::block {} { return [ord::get_db_block] }

proc cpr::dbu {microns} {
  return [expr {round($microns * [[cpr::block] getDbUnitsPerMicron])}]
}

proc cpr::um {dbu} {
  return [expr {double($dbu) / [[cpr::block] getDbUnitsPerMicron]}]
}

proc cpr::core {} {
  set box [[cpr::block] getCoreArea]
  return [list [cpr::um [$box xMin]] [cpr::um [$box yMin]] [cpr::um [$box xMax]] [cpr::um [$box yMax]]]
}

# True if an M6 wire at this height would touch a core M6 strap
proc cpr::on_m6_strap {y} {
  lassign [cpr::core] llx lly urx ury
  set clearance 0.1
  set pair [expr {2 * $cpr::m6_width + $cpr::m6_spacing}]
  set offset [expr {fmod($y - $lly - $cpr::m6_offset + $clearance, $cpr::m6_pitch)}]
  if {$offset < 0} { set offset [expr {$offset + $cpr::m6_pitch}] }
  return [expr {$offset < $pair + 2 * $clearance}]
}

proc cpr::plain_name {name} { return [string map {\\ ""} $name] }

# Scan twin of a plain flop master: DFFHQNxN becomes SDFHxN of the same Vt
proc cpr::scan_twin {master} {
  if {![regexp {^DFFHQNx(\d+)_ASAP7_75t_(\w+)$} [$master getName] -> drive vt]} {
    return NULL
  }
  return [[ord::get_db] findMaster SDFHx${drive}_ASAP7_75t_$vt]
}

# Register files ordered by subcarrier, from the index in the instance name
proc cpr::macros {} {
  set found {}
  foreach inst [[cpr::block] getInsts] {
    if {[[$inst getMaster] getName] ne $cpr::macro_master} continue
    if {![regexp {u_column_gen\\?\[(\d+)\\?\]} [$inst getName] -> index]} {
      utl::error FLW 901 "Register file [$inst getName] has no subcarrier index in its name"
    }
    lappend found [list $index $inst]
  }
  if {[llength $found] != $cpr::columns} {
    utl::error FLW 902 "Found [llength $found] register files, expected $cpr::columns"
  }
  return [lmap entry [lsort -integer -index 0 $found] { lindex $entry 1 }]
}

proc cpr::macro_size {} {
  set master [[ord::get_db] findMaster $cpr::macro_master]
  return [list [cpr::um [$master getWidth]] [cpr::um [$master getHeight]]]
}

# Left edge of each register file. The row of macros and channels is centred
# on the columns as far as the core allows, its start on a site.
proc cpr::macro_x {index} {
  lassign [cpr::core] llx lly urx ury
  lassign [cpr::macro_size] width height
  set unit [expr {$width + $cpr::channel}]
  set span [expr {($cpr::columns - 1) * $cpr::macro_pitch + $unit}]
  set columns_centre [expr {$llx + $cpr::strip_width + ($urx - $llx - $cpr::strip_width) / 2.0}]
  set first [expr {$columns_centre - $span / 2.0}]
  set first [expr {min(max($first, $llx), $urx - $span)}]
  set first [expr {floor(($first - $llx) / 0.054) * 0.054 + $llx}]
  return [expr {$first + $index * $cpr::macro_pitch}]
}

proc cpr::macro_top {} {
  lassign [cpr::core] llx lly urx ury
  lassign [cpr::macro_size] width height
  return [expr {$lly + $height}]
}

# Write and read channel east of each register file
proc cpr::channel_span {index} {
  lassign [cpr::macro_size] width height
  set x [expr {[cpr::macro_x $index] + $width}]
  return [list $x [expr {$x + $cpr::channel}]]
}

# Column of a subcarrier, west strip excluded
proc cpr::column_span {index} {
  lassign [cpr::core] llx lly urx ury
  set width [expr {($urx - $llx - $cpr::strip_width) / $cpr::columns}]
  set x [expr {$llx + $cpr::strip_width + $index * $width}]
  return [list $x [expr {$x + $width}]]
}

proc cpr::strip_span {} {
  lassign [cpr::core] llx lly urx ury
  return [list $llx [expr {$llx + $cpr::strip_width}]]
}

# Area of the netlist with every plain flop counted as its scan twin
proc cpr::netlist_area {} {
  set cells 0
  set flops 0
  set standard 0.0
  set macro 0.0
  foreach inst [[cpr::block] getInsts] {
    set master [$inst getMaster]
    set twin [cpr::scan_twin $master]
    if {$twin ne "NULL"} {
      set master $twin
      incr flops
    } elseif {[string match SDFH* [$master getName]]} {
      incr flops
    }
    set area [expr {[cpr::um [$master getWidth]] * [cpr::um [$master getHeight]]}]
    if {[$master isBlock]} {
      set macro [expr {$macro + $area}]
    } else {
      set standard [expr {$standard + $area}]
      incr cells
    }
  }
  return [dict create cells $cells flops $flops standard $standard macro $macro]
}

# Core width and height for the target utilization and aspect ratio
proc cpr::core_size {} {
  if {[info exists ::env(CPR_CORE_SIZE)]} {
    return $::env(CPR_CORE_SIZE)
  }
  set area [cpr::netlist_area]
  set total [expr {[dict get $area standard] + [dict get $area macro]}]
  set core [expr {$total / $cpr::utilization}]
  set width [expr {sqrt($core * $cpr::aspect)}]
  set width [expr {ceil($width / 0.216) * 0.216}]
  set height [expr {ceil($width / $cpr::aspect / 0.54) * 0.54}]
  return [list $width $height]
}

proc cpr::report_size {} {
  set area [cpr::netlist_area]
  lassign [cpr::core_size] width height
  set sequential 0
  foreach inst [[cpr::block] getInsts] {
    if {[[$inst getMaster] isSequential]} { incr sequential }
  }
  puts [format "cpr size: %d cells, %d scan-capable flops, %d sequential cells" \
    [dict get $area cells] [dict get $area flops] $sequential]
  puts [format "cpr size: standard cells %.1f um2 (flops as scan), macros %.1f um2" \
    [dict get $area standard] [dict get $area macro]]
  puts [format "cpr size: core %.3f x %.3f um at %.0f%%" $width $height [expr {$cpr::utilization * 100}]]
}

# Standard cell area over free area in the west strip and each column; on
# a filled database, fill and decap cells are left out
proc cpr::report_regions {} {
  lassign [cpr::core] llx lly urx ury
  set regions [list [list strip {*}[cpr::strip_span]]]
  for {set column 0} {$column < $cpr::columns} {incr column} {
    lappend regions [list "column $column" {*}[cpr::column_span $column]]
  }
  set blocked {}
  foreach inst [cpr::macros] {
    set box [$inst getBBox]
    lappend blocked [list [expr {[cpr::um [$box xMin]] - $cpr::halo}] [expr {[cpr::um [$box xMax]] + $cpr::halo}] \
      [expr {[cpr::um [$box yMax]] + $cpr::halo - $lly}]]
  }
  foreach region $regions {
    lassign $region name x0 x1
    set free [expr {($x1 - $x0) * ($ury - $lly)}]
    foreach box $blocked {
      lassign $box bx0 bx1 height
      set overlap [expr {min($x1, $bx1) - max($x0, $bx0)}]
      if {$overlap > 0} { set free [expr {$free - $overlap * $height}] }
    }
    set area 0.0
    foreach inst [[cpr::block] getInsts] {
      set master [$inst getMaster]
      if {[$master isBlock] || [$master isFiller] || [string match DECAP* [$master getName]]} continue
      set box [$inst getBBox]
      set x [cpr::um [expr {([$box xMin] + [$box xMax]) / 2}]]
      if {$x < $x0 || $x >= $x1} continue
      set area [expr {$area + [cpr::um [$master getWidth]] * [cpr::um [$master getHeight]]}]
    }
    puts [format "cpr region: %-9s x %7.2f-%7.2f  cells %8.1f um2  free %8.1f um2  %5.1f%%" \
      $name $x0 $x1 $area $free [expr {100.0 * $area / $free}]]
  }
}

# Share of each threshold flavour among the standard cells (taps and fill aside)
proc cpr::report_vt {stage} {
  set counts [dict create L 0 R 0 SL 0]
  foreach inst [[cpr::block] getInsts] {
    set name [[$inst getMaster] getName]
    if {[regexp {^(TAPCELL|FILLER|DECAP|TIEHI|TIELO)} $name]} continue
    if {[regexp {_ASAP7_75t_(SL|L|R)$} $name -> vt]} { dict incr counts $vt }
  }
  set total [expr {[dict get $counts L] + [dict get $counts R] + [dict get $counts SL]}]
  set share [expr {100.0 * [dict get $counts SL] / max($total, 1)}]
  puts [format "cpr vt %s: LVT %d, RVT %d, SLVT %d of %d cells (SLVT %.1f%%)" $stage \
    [dict get $counts L] [dict get $counts R] [dict get $counts SL] $total $share]
  if {$share > 35.0} {
    utl::warn FLW 940 [format "SLVT is %.1f%% of the cells at %s, over 35%%" $share $stage]
  }
}
