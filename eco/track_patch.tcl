# Release 1.2 netlist patch on release 1.1's signed database, gate by gate
#
# The source set of the frequency loads now comes from the loop engine's
# registered locked masks, and an acquiring column takes the source's next
# F at its own frequency register every cycle:
#
#   source[s]       = active[s] & pending[s] & locked_mask7[s]
#   first[s]        = source[s] & ~|source[s-1:0]
#   track_frequency = next F of the first source
#   track[s]        = mask7[s] & ~locked_mask7[s] & |source & ~core_reset
#   D(F[s])         = track[s] ? track_frequency : next F of column s
#
# The source gate keeps its cell and takes the mask for the lock, and a copy
# of it feeds the new logic. The next F
# of a column is the net at its register's D pin as built. The procedures are
# in eco/track_lib.tcl.

# Source set: the lock input of each frequency_source gate moves to the mask
set sources {}
for {set s 0} {$s < 8} {incr s} {
  set source_net [eco::net "frequency_source\\\[$s\\\]"]
  set lock_flop [eco::inst "u_column_gen\\\[$s\\\].u_column/u_slip_corrector/lock\$_SDFFE_PP0P_"]
  set mask_flop [eco::inst "u_loop_engine/locked_mask7\\\[$s\\\]\$_SDFF_PP0_"]
  set gate [[eco::driver $source_net] getInst]
  set lock_pin [eco::input_from $gate $lock_flop 0]
  eco::move_pin $lock_pin [eco::state_net $mask_flop 0 "eco_locked_mask7_$s"]

  # A copy of the gate drives the new logic, so that the enable load's
  # select keeps its load
  set copy [eco::new_net eco_source_$s]
  set inputs {}
  foreach iterm [$gate getITerms] {
    if {[$iterm isInputSignal]} {
      lappend inputs [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  eco::add_cell eco_source_$s [[$gate getMaster] getName] [concat $inputs [list Y $copy]]
  lappend sources $copy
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
eco::add_cell eco_none_below_4 INVx1_ASAP7_75t_R [list A $low Y [eco::new_net eco_none_below_4]]
eco::add_cell eco_none_below_5 NOR2x1_ASAP7_75t_R [list A $low B $s4 Y [eco::new_net eco_none_below_5]]
eco::add_cell eco_none_below_6 NOR3x1_ASAP7_75t_R [list A $low B $s4 C $s5 Y [eco::new_net eco_none_below_6]]
eco::add_cell eco_any_below_7 OR4x2_ASAP7_75t_R [list A $low B $s4 C $s5 D $s6 Y [eco::new_net eco_any_below_7]]
eco::add_cell eco_none_below_7 INVx1_ASAP7_75t_R [list A [eco::net eco_any_below_7] Y [eco::new_net eco_none_below_7]]

# First source, one strong driver each for the 24 bits of the mux
set first [list [eco::new_net eco_first_0]]
eco::add_cell eco_first_0 BUFx6f_ASAP7_75t_R [list A $s0 Y [lindex $first 0]]
for {set s 1} {$s < 8} {incr s} {
  lappend first [eco::new_net eco_first_$s]
  eco::add_cell eco_first_$s AND2x6_ASAP7_75t_R [list A [lindex $sources $s] B [eco::net eco_none_below_$s] \
    Y [lindex $first $s]]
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
    utl::error FLW 998 "ECO patch: the reset mux behind core_rst_n_sync is not a single non-inverting cell"
  }
  set reset_root [eco::output_net $inst]
}

# Per column: the select, its inverse, and a mux at each frequency register
for {set s 0} {$s < 8} {incr s} {
  set mask_flop [eco::inst "u_loop_engine/mask7\\\[$s\\\]\$_SDFF_PP0_"]
  set locked_flop [eco::inst "u_loop_engine/locked_mask7\\\[$s\\\]\$_SDFF_PP0_"]
  set flops {}
  for {set bit 0} {$bit < 24} {incr bit} {
    lappend flops [eco::inst "u_loop_engine/u_carrier_gen\\\[$s\\\].u_carrier_loop/frequency\\\[$bit\\\]\$_SDFF_PP0_"]
  }
  set reset_n [eco::tree_net $reset_root 0 [eco::centre $flops]]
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
