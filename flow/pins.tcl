# ------------------------------------------------------------------
# pins.tcl : pin order and pitch on each edge
# ------------------------------------------------------------------

set block [ord::get_db_block]
set die   [$block getDieArea]
set die_x1 [ord::dbu_to_microns [$die xMin]]
set die_x2 [ord::dbu_to_microns [$die xMax]]
set die_y1 [ord::dbu_to_microns [$die yMin]]
set die_y2 [ord::dbu_to_microns [$die yMax]]

proc port_names {block patterns} {
    set names {}
    foreach pattern $patterns {
        set matched {}
        foreach bterm [$block getBTerms] {
            if {[$bterm getSigType] ni {POWER GROUND} && [string match $pattern [$bterm getName]]} {
                lappend matched [$bterm getName]
            }
        }
        lappend names {*}[lsort -dictionary $matched]
    }
    return $names
}

# One row of pins along an edge, from a start point in equal steps.
# Pins land on the nearest track of their layer at the die boundary.
proc pin_row {names layer edge start pitch} {
    upvar die_x1 x1 die_x2 x2 die_y1 y1 die_y2 y2
    set position $start
    foreach name $names {
        switch $edge {
            north { set location [list $position $y2] }
            south { set location [list $position $y1] }
            west  { set location [list $x1 $position] }
            east  { set location [list $x2 $position] }
        }
        place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
        set position [expr {$position + $pitch}]
    }
    return $position
}

# ------------------------------------------------------------------
# FTL ports, north
# ------------------------------------------------------------------

set pitch $::env(PINS_NORTH_PITCH)
set ftl {}
for {set port 0} {$port < 4} {incr port} {
    lappend ftl {*}[port_names $block [list ftl${port}_*]]
}
set start [expr {($die_x1 + $die_x2 - ([llength $ftl] - 1) * $pitch) / 2}]
pin_row $ftl met2 north $start $pitch

# ------------------------------------------------------------------
# DRAM, clocks, registers and scan, south
# ------------------------------------------------------------------

# The clocks and the reset sit at the middle of the edge, with the AXI4
# write channels to their west and the read channels, the register port
# and scan to their east.
set pitch  $::env(PINS_SOUTH_PITCH)
set write  [port_names $block {m_axi_aw* m_axi_w* m_axi_b*}]
set clocks [port_names $block {clk pclk dclk rst_n}]
set east   [port_names $block {m_axi_ar* m_axi_r* s_axil_* scan_*}]
set middle [expr {($die_x1 + $die_x2) / 2 - 1.5 * $pitch}]
pin_row $write  met2 south [expr {$middle - [llength $write] * $pitch}] $pitch
pin_row $clocks met2 south $middle $pitch
pin_row $east   met2 south [expr {$middle + [llength $clocks] * $pitch}] $pitch

# ------------------------------------------------------------------
# Pass-through, west to east across the corridor
# ------------------------------------------------------------------

set entry_low [$die yMax]
set tag_high  [$die yMin]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    if {[string match "u_ent*" [$inst getName]]} {
        set entry_low [expr {min($entry_low, [$box yMin])}]
    } else {
        set tag_high [expr {max($tag_high, [$box yMax])}]
    }
}
set pitch $::env(PINS_CORRIDOR_PITCH)
set pt_in  [port_names $block {pt_in_valid pt_in_data*}]
set pt_out [port_names $block {pt_out_valid pt_out_data*}]
set middle [ord::dbu_to_microns [expr {($entry_low + $tag_high) / 2}]]
set start  [expr {$middle - ([llength $pt_in] - 1) * $pitch / 2}]
pin_row $pt_in  met3 west $start $pitch
pin_row $pt_out met3 east $start $pitch

# B0's pass-through reset comes from the front end with pt_in, one pitch
# below pt_in_valid. A0 and A1 have no such port.
set pt_reset [port_names $block {pt_rst_n}]
pin_row $pt_reset met3 west [expr {$start - $pitch}] $pitch

# ------------------------------------------------------------------
# Every port placed
# ------------------------------------------------------------------

set loose {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND} && [$bterm getFirstPinPlacementStatus] eq "NONE"} {
        lappend loose [$bterm getName]
    }
}
if {[llength $loose] > 0} {
    utl::error FLW 911 "ports without an edge: $loose"
}
