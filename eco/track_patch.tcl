# Release 1.2 netlist patch on release 1.1's signed database, gate by gate
#
# An acquiring column takes the next F of the first tracking source at its
# own frequency register every cycle. The tracking sources come from the
# loop engine's registered locked masks:
#
#   source[s]       = active[s] & pending[s] & locked_mask7[s]  (tracking only)
#   first[s]        = source[s] & ~|source[s-1:0]
#   track_frequency = next F of the first source
#   track[s]        = mask7[s] & ~locked_mask7[s] & |source & ~core_reset
#   D(F[s])         = track[s] ? track_frequency : next F of column s
#
# The enable load is left as it is, with its lock-based source. The next F
# of a column is the net at its register's D pin as built. The procedures are
# in eco/track_lib.tcl.

# Tracking sources: the enable-load source gate's terms with the registered
# mask in place of the lock, as a NOR of the registers' inverted outputs. The
# enable load itself keeps its gate and its lock.
set sources {}
for {set s 0} {$s < 8} {incr s} {
  set source_net [eco::net "frequency_source\\\[$s\\\]"]
  set lock_flop [eco::inst "u_column_gen\\\[$s\\\].u_column/u_slip_corrector/lock\$_SDFFE_PP0P_"]
  set mask_flop [eco::inst "u_loop_engine/locked_mask7\\\[$s\\\]\$_SDFF_PP0_"]
  set gate [[eco::driver $source_net] getInst]
  if {![string match AND3x* [[$gate getMaster] getName]]} {
    utl::error FLW 1099 "ECO patch: frequency_source\\\[$s\\\] is driven by [[$gate getMaster] getName], not an AND3"
  }
  set lock_pin [eco::input_from $gate $lock_flop 0]
  set inputs {}
  foreach iterm [$gate getITerms] {
    if {![$iterm isInputSignal]} continue
    set pin [[$iterm getMTerm] getName]
    if {$pin eq [[$lock_pin getMTerm] getName]} {
      lappend inputs $pin [eco::state_net $mask_flop 1 "eco_source_n_${s}_$pin"]
      continue
    }
    lassign [eco::source_of [$iterm getNet]] flop polarity
    if {$flop eq "NULL"} {
      utl::error FLW 1069 "ECO patch: input $pin of [$gate getName] comes from no register"
    }
    lappend inputs $pin [eco::state_net $flop [expr {!$polarity}] "eco_source_n_${s}_$pin"]
  }
  set source [eco::new_net eco_source_$s]
  eco::add_cell eco_source_$s NOR3x2_ASAP7_75t_R [concat $inputs [list Y $source]]
  lappend sources $source
}
lassign $sources s0 s1 s2 s3 s4 s5 s6 s7

# Any source, and the sources below each column
eco::add_cell eco_source_any_low OR4x2_ASAP7_75t_R [list A $s0 B $s1 C $s2 D $s3 Y [eco::new_net eco_source_any_low]]
set low [eco::net eco_source_any_low]
eco::add_cell eco_source_any_high OR4x2_ASAP7_75t_R [list A $s4 B $s5 C $s6 D $s7 Y [eco::new_net eco_source_any_high]]
set any [eco::new_net eco_source_any]
eco::add_cell eco_source_any OR2x2_ASAP7_75t_R [list A $low B [eco::net eco_source_any_high] Y $any]

eco::add_cell eco_none_below_1 INVx1_ASAP7_75t_R [list A $s0 Y [eco::new_net eco_none_below_1]]
eco::add_cell eco_none_below_2 NOR2x1_ASAP7_75t_R [list A $s0 B $s1 Y [eco::new_net eco_none_below_2]]
eco::add_cell eco_none_below_3 NOR3x1_ASAP7_75t_R [list A $s0 B $s1 C $s2 Y [eco::new_net eco_none_below_3]]
eco::add_cell eco_none_below_4 INVx2_ASAP7_75t_R [list A $low Y [eco::new_net eco_none_below_4]]
eco::add_cell eco_none_from4_5 INVx1_ASAP7_75t_R [list A $s4 Y [eco::new_net eco_none_from4_5]]
eco::add_cell eco_none_from4_6 NOR2x1_ASAP7_75t_R [list A $s4 B $s5 Y [eco::new_net eco_none_from4_6]]
eco::add_cell eco_none_from4_7 NOR3x1_ASAP7_75t_R [list A $s4 B $s5 C $s6 Y [eco::new_net eco_none_from4_7]]

# First source, one strong driver each for the 24 bits of the mux
set first [list [eco::new_net eco_first_0]]
eco::add_cell eco_first_0 BUFx6f_ASAP7_75t_R [list A $s0 Y [lindex $first 0]]
for {set s 1} {$s < 5} {incr s} {
  lappend first [eco::new_net eco_first_$s]
  eco::add_cell eco_first_$s AND2x6_ASAP7_75t_R [list A [lindex $sources $s] B [eco::net eco_none_below_$s] \
    Y [lindex $first $s]]
}
for {set s 5} {$s < 8} {incr s} {
  lappend first [eco::new_net eco_first_$s]
  eco::add_cell eco_first_$s AND3x4_ASAP7_75t_R [list A [lindex $sources $s] B [eco::net eco_none_below_4] \
    C [eco::net eco_none_from4_$s] Y [lindex $first $s]]
}

# The first source's next F, bit by bit
set next_nets [dict create]
for {set s 0} {$s < 8} {incr s} {
  for {set bit 0} {$bit < 24} {incr bit} {
    set flop [eco::inst "u_loop_engine/u_carrier_gen\\\[$s\\\].u_carrier_loop/frequency\\\[$bit\\\]\$_SDFF_PP0_"]
    dict set next_nets $s $bit [[$flop findITerm D] getNet]
  }
}
for {set bit 0} {$bit < 24} {incr bit} {
  set d {}
  for {set s 0} {$s < 8} {incr s} {
    lappend d [dict get $next_nets $s $bit]
  }
  lassign $first f0 f1 f2 f3 f4 f5 f6 f7
  lassign $d d0 d1 d2 d3 d4 d5 d6 d7
  eco::add_cell eco_track_low_$bit AO222x2_ASAP7_75t_R [list A1 $d0 A2 $f0 B1 $d1 B2 $f1 C1 $d2 C2 $f2 \
    Y [eco::new_net eco_track_low_$bit]]
  eco::add_cell eco_track_mid_$bit AO222x2_ASAP7_75t_R [list A1 $d3 A2 $f3 B1 $d4 B2 $f4 C1 $d5 C2 $f5 \
    Y [eco::new_net eco_track_mid_$bit]]
  eco::add_cell eco_track_high_$bit AO22x2_ASAP7_75t_R [list A1 $d6 A2 $f6 B1 $d7 B2 $f7 \
    Y [eco::new_net eco_track_high_$bit]]
  eco::add_cell eco_track_frequency_$bit OR3x4_ASAP7_75t_R [list A [eco::net eco_track_low_$bit] \
    B [eco::net eco_track_mid_$bit] C [eco::net eco_track_high_$bit] Y [eco::new_net eco_track_frequency_$bit]]
}

# The core's active-low reset: the output of the test-mode mux behind the
# reset synchronizer, and the buffer tree behind it
set reset_root ""
foreach iterm [[eco::net core_rst_n_sync] getITerms] {
  set inst [$iterm getInst]
  if {![$iterm isInputSignal] || [string match u_core_reset_sync/* [$inst getName]]} continue
  if {$reset_root ne "" || [regexp {^(AOI|OAI|NAND|NOR|INV|XNOR)} [[$inst getMaster] getName]]} {
    utl::error FLW 1098 "ECO patch: the reset mux behind core_rst_n_sync is not a single non-inverting cell"
  }
  set reset_root [eco::output_net $inst]
}

# The tracking selects take the reset from the root of its tree through a
# buffer of their own, well ahead of the tree's leaves
set reset_n [eco::new_net eco_core_reset_n]
eco::add_cell eco_core_reset_n BUFx4_ASAP7_75t_R [list A $reset_root Y $reset_n]

# Per column: the select, its inverse, and a mux at each frequency register
for {set s 0} {$s < 8} {incr s} {
  set mask_flop [eco::inst "u_loop_engine/mask7\\\[$s\\\]\$_SDFF_PP0_"]
  set locked_flop [eco::inst "u_loop_engine/locked_mask7\\\[$s\\\]\$_SDFF_PP0_"]
  set select [eco::new_net eco_track_select_$s]
  eco::add_cell eco_track_select_$s AND4x2_ASAP7_75t_R [list A [eco::state_net $mask_flop 0 "eco_mask7_$s"] \
    B [eco::state_net $locked_flop 1 "eco_locked_mask7_n_$s"] C $any D $reset_n Y $select]
  set track [eco::new_net eco_track_$s]
  set track_n [eco::new_net eco_track_n_$s]
  eco::add_cell eco_track_$s BUFx6f_ASAP7_75t_R [list A $select Y $track]
  eco::add_cell eco_track_n_$s INVx6_ASAP7_75t_R [list A $select Y $track_n]

  for {set bit 0} {$bit < 24} {incr bit} {
    set flop [eco::inst "u_loop_engine/u_carrier_gen\\\[$s\\\].u_carrier_loop/frequency\\\[$bit\\\]\$_SDFF_PP0_"]
    set next_f [eco::new_net eco_frequency_${s}_$bit]
    eco::add_cell eco_frequency_${s}_$bit AO22x2_ASAP7_75t_R [list A1 [dict get $next_nets $s $bit] A2 $track_n \
      B1 [eco::net eco_track_frequency_$bit] B2 $track Y $next_f]
    eco::move_pin [$flop findITerm D] $next_f
  }
}
