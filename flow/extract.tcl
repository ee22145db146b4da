# Parasitics of a routed DEF, run by the open tool (see extract_with_open_tool
# in common.tcl): the session's LEFs, the platform's extraction rules, and the
# platform's via resistances in ohms a cut, which the technology LEF lacks
foreach lef $::env(EXTRACT_LEFS) {
  read_lef $lef
}
read_def $::env(EXTRACT_DEF)
foreach {layer ohms} $::env(EXTRACT_VIAS) {
  set cut [[ord::get_db_tech] findLayer $layer]
  if {$cut eq "NULL" || [$cut getType] ne "CUT"} {
    error "no cut layer $layer in the technology"
  }
  $cut setResistance $ohms
}
define_process_corner -ext_model_index 0 rules
extract_parasitics -ext_model_file $::env(EXTRACT_RULES)
write_spef $::env(EXTRACT_SPEF)
