# A mode's written SDC read back on the written netlist and parasitics
source $::env(CPR_TCL_DIR)/views.tcl
set mode $::env(CPR_VIEWS_MODE)
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
define_corners ss tt ff
foreach corner {ss tt ff} {
  foreach file [cpr::corner_lib_files $corner] {
    read_liberty -corner $corner $file
  }
}
read_verilog [cpr::view .v]
link_design $cpr::views_name
foreach corner {ss tt ff} {
  read_spef -corner $corner [cpr::spef $corner]
}
report_parasitic_annotation

read_sdc [cpr::view _$mode.sdc]

set channel [open [file join $cpr::views_dir work ${mode}_slack_readback.txt] w]
foreach corner {ss tt ff} {
  foreach side {max min} {
    puts $channel [format "%s %s %.3f" $corner $side [sta::time_sta_ui [sta::worst_slack_scene $corner $side]]]
  }
}
close $channel
