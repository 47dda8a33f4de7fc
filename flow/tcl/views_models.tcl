# The abstract and the three timing models read back
source $::env(CPR_TCL_DIR)/views.tcl
read_lef $::env(TECH_LEF)
read_lef [cpr::view .lef]
set master [[ord::get_db] findMaster $cpr::views_name]
if {$master eq "NULL"} {
  utl::error FLW 962 "[cpr::view .lef] holds no macro $cpr::views_name"
}
set signal {}
foreach mterm [$master getMTerms] {
  if {[$mterm getSigType] ni {POWER GROUND}} { lappend signal [$mterm getName] }
}

foreach corner {ss tt ff} {
  read_liberty [cpr::view _$corner.lib]
  set cell [[sta::find_liberty ${cpr::views_name}_$corner] find_liberty_cell $cpr::views_name]
  set missing {}
  foreach name $signal {
    if {[$cell find_liberty_port $name] eq "NULL"} { lappend missing $name }
  }
  puts "cpr views: ${cpr::views_name}_$corner lacks [llength $missing] of the abstract's [llength $signal] signal pins"
  if {[llength $missing]} {
    utl::error FLW 963 "${cpr::views_name}_$corner lacks [lrange $missing 0 4]"
  }
}
