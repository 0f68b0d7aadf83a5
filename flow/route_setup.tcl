# ------------------------------------------------------------------
# route_setup.tcl : global routing capacity and tie padding
# ------------------------------------------------------------------

source [file join [file dirname [info script]] padding.tcl]

# met1 carries the cells' own pins and the rails, met2 the pin access,
# and met4 and met5 the grid's straps, so each keeps a share of its
# tracks for detailed routing.
set_global_routing_layer_adjustment met1 $::env(ROUTE_ADJUST_MET1)
set_global_routing_layer_adjustment met2 $::env(ROUTE_ADJUST_MET2)
set_global_routing_layer_adjustment met3 $::env(ROUTE_ADJUST_MET3)
set_global_routing_layer_adjustment met4 $::env(ROUTE_ADJUST_MET4)
set_global_routing_layer_adjustment met5 $::env(ROUTE_ADJUST_MET5)

# ------------------------------------------------------------------
# No signal wires on met5 over the macros
# ------------------------------------------------------------------

# A net routed over a macro on met5 and dropped to one of its side pins
# leaves a via4 and a long met5 wire on a piece that has only the macro's
# gate behind it, which broke the antenna rule at u_tag0, u_tag2 and u_ent3
# (route-r3, route-r4). Without met5 there, such nets go round through the
# bands and openings on met1 to met4, where diodes can also be placed.
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        set_global_routing_region_adjustment [list \
            [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] \
            [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]] \
            -layer met5 -adjustment 1.0
    }
}
