# ------------------------------------------------------------------
# route_rcx.tcl : routed DEF extracted with the kit's rules
# ------------------------------------------------------------------

foreach lef $::env(ECO_RCX_LEFS) {
    read_lef $lef
}
read_def $::env(ECO_RCX_DEF)

foreach {layer ohms} $::env(ECO_RCX_CUTS) {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(WORST_RCX_RULES)
write_spef $::env(ECO_RCX_SPEF)
