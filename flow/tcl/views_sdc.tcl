# Constraints of one mode (CPR_VIEWS_MODE) with every value resolved
source $::env(CPR_TCL_DIR)/views.tcl
set mode $::env(CPR_VIEWS_MODE)
read_db $::env(CPR_VIEWS_DB)

# The mode's SDC places its port budgets at the register nearest the mean
# clock arrival. With all three corners loaded, the register it picks is the
# nearest at every corner, and the file written names that register.
define_corners ss tt ff
foreach corner {ss tt ff} {
  foreach file [cpr::corner_lib_files $corner] {
    read_liberty -corner $corner $file
  }
}
foreach corner {ss tt ff} {
  read_spef -corner $corner [cpr::spef $corner]
}

set ::clock_tree_built 1
read_sdc [file join $::env(CPR_CONSTRAINTS_DIR) $mode.sdc]
set_propagated_clock [all_clocks]
write_sdc -no_timestamp [cpr::view _$mode.sdc]

# Slack to compare with the written file read back
set report [file join $cpr::views_dir work ${mode}_slack_source.txt]
file mkdir [file dirname $report]
set channel [open $report w]
foreach corner {ss tt ff} {
  foreach side {max min} {
    puts $channel [format "%s %s %.3f" $corner $side [sta::time_sta_ui [sta::worst_slack_scene $corner $side]]]
  }
}
close $channel
