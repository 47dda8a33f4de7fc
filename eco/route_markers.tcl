# The detailed router's checker on a routed database with no edit, as the
# ECO route stage reads it before it changes anything
source $::env(SCRIPTS_DIR)/util.tcl
read_db $::env(CPR_MARKERS_DB)
source $::env(CPR_ECO_DIR)/track_lib.tcl

set block [ord::get_db_block]
set fill 0
foreach inst [$block getInsts] {
  if {[eco::is_fill [$inst getMaster]]} { incr fill }
}
utl::info FLW 1066 "markers: [llength [$block getInsts]] cells, $fill of them fill"

set markers [eco::markers Check $::env(CPR_MARKERS_OUT)/markers.rpt [eco::die_tiles 4 2]]
set stream [open $::env(CPR_MARKERS_OUT)/markers.tsv w]
dict for {key sources} $markers {
  lassign $key rule layer x0 y0 x1 y1
  puts $stream "$rule\t$layer\t$x0 $y0 $x1 $y1\t$sources"
}
close $stream
utl::info FLW 1068 "markers: [dict size $markers] markers"
