# Abstract, netlists and parasitics of a routed database
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(CPR_TCL_DIR)/views.tcl
read_db $::env(CPR_VIEWS_DB)
foreach file [cpr::corner_lib_files tt] {
  read_liberty $file
}

# Abstract
# Every layer that carries metal is blocked over the whole block. Pins stay
# on their own layers at the die edge.
write_abstract_lef -bloat_occupied_layers [cpr::view .lef]
cpr::stamp_view [cpr::view .lef] "#" ""

# Netlists
write_verilog -remove_cells [find_physical_only_masters] [cpr::view .v]
write_verilog -include_pwr_gnd [cpr::view _lvs.v]

# Parasitics
# Cut resistances of setRC.tcl (ohms a cut), as eco.tcl gives them
foreach {layer ohms} {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3} {
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
file mkdir [file join $cpr::views_dir spef]
write_spef [cpr::spef ss]
if {![file exists [cpr::spef ss]]} {
  utl::error FLW 960 "Extraction wrote no SPEF: is [file tail $::env(CPR_VIEWS_DB)] routed?"
}
# The header carries the time of writing, which we blank so that one
# database always gives the same file
exec sed -i {1,10s/^\*DATE .*/*DATE ""/} [cpr::spef ss]

# The kit's rules hold one RC corner, so tt and ff are copies of this
# extraction and differ from ss only in their name.
file copy -force [cpr::spef ss] [cpr::spef tt]
file copy -force [cpr::spef ss] [cpr::spef ff]
