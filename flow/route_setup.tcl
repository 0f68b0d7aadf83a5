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
