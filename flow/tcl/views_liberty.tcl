# Timing model of a routed database at one corner (CPR_VIEWS_CORNER)
source $::env(CPR_TCL_DIR)/views.tcl
set corner $::env(CPR_VIEWS_CORNER)
read_db $::env(CPR_VIEWS_DB)

# Only this corner's Liberty, because with several corners loaded
# write_timing_model gives every model the slow corner's clock-to-output
foreach file [cpr::corner_lib_files $corner] {
  read_liberty $file
}
read_spef [cpr::spef $corner]

# Functional constraints without set_driving_cell, which the model would
# count into every arc through the clock port's driver
set source [file join $::env(CPR_CONSTRAINTS_DIR) func.sdc]
set channel [open $source]
set lines [split [read -nonewline $channel] "\n"]
close $channel
set kept [lsearch -all -inline -not -regexp $lines {^\s*set_driving_cell\s}]
if {[llength $kept] == [llength $lines]} {
  utl::error FLW 961 "No set_driving_cell found in $source"
}
set model_sdc [file join $cpr::views_dir work func_model_$corner.sdc]
file mkdir [file dirname $model_sdc]
set channel [open $model_sdc w]
puts $channel [join $kept "\n"]
close $channel

set ::clock_tree_built 1
read_sdc $model_sdc
set_propagated_clock [all_clocks]

set model [cpr::view _$corner.lib]
write_timing_model -library_name ${cpr::views_name}_$corner -cell_name $cpr::views_name $model

# The database's supply ports come out as signal inputs without arcs. The
# RTL and the chip's netlist have no supply ports, so they are dropped.
set channel [open $model]
set text [read $channel]
close $channel
set dropped [regsub -all {\n    pin\("(VDD|VSS)"\) \{\n      direction : input;\n      capacitance : [0-9.]+;\n    \}} \
  $text "" text]
if {$dropped != 2 || [regexp {pin\("(VDD|VSS)"\)} $text]} {
  utl::error FLW 964 "Expected one plain pin each for VDD and VSS in $model, dropped $dropped"
}
set channel [open $model w]
puts -nonewline $channel $text
close $channel
cpr::stamp_view $model "/*" " */"
