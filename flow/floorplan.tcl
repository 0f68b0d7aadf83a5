# ------------------------------------------------------------------
# floorplan.tcl : SRAM rows, keep-outs and pass-through corridor
# ------------------------------------------------------------------

set block [ord::get_db_block]
set core  [$block getCoreArea]

proc um {value} {
    return [ord::microns_to_dbu $value]
}

proc find_macro {block wrapper} {
    set found {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock] && [string match "${wrapper}?u_macro" [$inst getName]]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        utl::error FLW 901 "expected one SRAM under $wrapper, found [llength $found]"
    }
    return [lindex $found 0]
}

# Place one row of macros, west to east, and return their boxes.
# Channels lists the openings from west to east in um. The openings
# marked "*" share what the macros, the other openings and the two edge
# gaps leave of the core width. Without a "*" the row is centred.
proc place_row {block names y_top channels edge} {
    set core   [$block getCoreArea]
    set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
    set grid   [[ord::get_db_tech] getManufacturingGrid]
    set macros [lmap name $names {find_macro $block $name}]
    set widths [lmap inst $macros {[$inst getMaster] getWidth}]
    set total  [tcl::mathop::+ {*}$widths]
    if {[llength $channels] == 1} {
        set channels [lrepeat [expr {[llength $macros] - 1}] $channels]
    }
    set fixed  [tcl::mathop::+ 0 {*}[lmap width $channels {expr {$width eq "*" ? 0 : [um $width]}}]]
    set spare  [expr {[$core dx] - $total - $fixed - 2 * [um $edge]}]
    set stars  [llength [lsearch -all -exact $channels "*"]]
    if {$stars > 0} {
        set share [expr {$spare / $stars}]
        set channels_dbu [lmap width $channels {expr {$width eq "*" ? $share : [um $width]}}]
        set x [expr {[$core xMin] + [um $edge]}]
    } else {
        set channels_dbu [lmap width $channels {um $width}]
        set x [expr {[$core xMin] + [um $edge] + $spare / 2}]
    }
    if {$spare < 0} {
        utl::error FLW 904 "macros and openings of [lindex $names 0] exceed the core width"
    }
    set boxes {}
    foreach inst $macros width $widths channel [concat $channels_dbu 0] {
        set height [[$inst getMaster] getHeight]
        set x_site [expr {[$core xMin] + round(($x - [$core xMin]) / double($site_width)) * $site_width}]
        set x_site [expr {min($x_site, [$core xMax] - $width)}]
        set y [expr {$y_top - $height}]
        set y [expr {round($y / double($grid)) * $grid}]
        $inst setOrient R0
        $inst setLocation $x_site $y
        $inst setPlacementStatus FIRM
        lappend boxes [list $x_site $y [expr {$x_site + $width}] [expr {$y + $height}]]
        set x [expr {$x + $width + $channel}]
    }
    return $boxes
}

# Snap a top edge down to the routing-friendly grid.
proc macro_top {y} {
    set pitch  [um $::env(FLOORPLAN_MACRO_GRID)]
    set offset [um $::env(FLOORPLAN_MACRO_OFFSET)]
    return [expr {(($y - $offset) / $pitch) * $pitch + $offset}]
}

# ------------------------------------------------------------------
# Macro rows
# ------------------------------------------------------------------

set entry_top [macro_top [expr {[$core yMax] - [um $::env(FLOORPLAN_NORTH_BAND)]}]]
set entry_boxes [place_row $block {u_ent0 u_ent1 u_ent2 u_ent3} \
    $entry_top $::env(FLOORPLAN_ENTRY_CHANNELS) $::env(FLOORPLAN_ENTRY_EDGE)]

set tag_height [[[find_macro $block u_tag0] getMaster] getHeight]
set tag_top [expr {[$core yMin] + [um $::env(FLOORPLAN_SOUTH_BAND)] + $tag_height}]
set tag_top [macro_top [expr {$tag_top + [um $::env(FLOORPLAN_MACRO_GRID)]}]]
set tag_boxes [place_row $block {u_tag0 u_tag1 u_age u_tag2 u_tag3} \
    $tag_top $::env(FLOORPLAN_TAG_CHANNELS) $::env(FLOORPLAN_TAG_EDGE)]

foreach box [concat $entry_boxes $tag_boxes] {
    lassign $box x1 y1 x2 y2
    utl::info FLW 902 [format "macro at (%.2f %.2f) to (%.2f %.2f)" \
        [ord::dbu_to_microns $x1] [ord::dbu_to_microns $y1] \
        [ord::dbu_to_microns $x2] [ord::dbu_to_microns $y2]]
}

# ------------------------------------------------------------------
# Halos
# ------------------------------------------------------------------

lassign $::env(MACRO_PLACE_HALO) halo_x halo_y
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        odb::dbBox_create $inst [um $halo_x] [um $halo_y] [um $halo_x] [um $halo_y]
    }
}

# ------------------------------------------------------------------
# Channels between SRAMs
# ------------------------------------------------------------------

# The placer would fill the channels with logic, and global routing
# then overflows at their mouths. Soft blockages keep them for wires
# and repair buffers.
foreach boxes [list $entry_boxes $tag_boxes] {
    set y_low  [tcl::mathfunc::min {*}[lmap box $boxes {lindex $box 1}]]
    set y_high [tcl::mathfunc::max {*}[lmap box $boxes {lindex $box 3}]]
    for {set i 1} {$i < [llength $boxes]} {incr i} {
        set x_west [lindex $boxes [expr {$i - 1}] 2]
        set x_east [lindex $boxes $i 0]
        set blockage [odb::dbBlockage_create $block $x_west $y_low $x_east $y_high]
        $blockage setSoft
    }
}

# ------------------------------------------------------------------
# Pass-through corridor
# ------------------------------------------------------------------

# The 145 pass-through nets cross the die in the middle of the centre
# band. A partial blockage keeps dense logic out of their way during
# global placement.
set centre_low  [tcl::mathfunc::max {*}[lmap box $tag_boxes {lindex $box 3}]]
set centre_high [tcl::mathfunc::min {*}[lmap box $entry_boxes {lindex $box 1}]]
set centre_mid  [expr {($centre_low + $centre_high) / 2}]
set corridor    [um $::env(FLOORPLAN_CORRIDOR)]
set corridor_low  [expr {$centre_mid - $corridor / 2}]
set corridor_high [expr {$centre_mid + $corridor / 2}]
set stage_width [um $::env(FLOORPLAN_STAGE_WIDTH)]
set blockage [odb::dbBlockage_create $block [expr {[$core xMin] + $stage_width}] $corridor_low \
    [expr {[$core xMax] - $stage_width}] $corridor_high]
$blockage setMaxDensity $::env(FLOORPLAN_CORRIDOR_DENSITY)

# ------------------------------------------------------------------
# Pass-through stages
# ------------------------------------------------------------------

# Each pass-through stage has half a dclk period at its port, and the
# whole period between the stages. The first stage is fenced at the
# west end of the corridor and the second at the east end, so that the
# long wires fall between the stages.
proc stage_cells {block pattern pin} {
    set cells {}
    foreach bterm [$block getBTerms] {
        if {![string match $pattern [$bterm getName]] || [$bterm getNet] == "NULL"} {
            continue
        }
        foreach iterm [[$bterm getNet] getITerms] {
            if {[[$iterm getMTerm] getName] eq $pin} {
                set flop [$iterm getInst]
                lappend cells $flop
                set clock_driver [[[$flop findITerm CLK] getNet] getFirstOutput]
                if {$clock_driver != "NULL" && [[$clock_driver getInst] findITerm GCLK] != "NULL"} {
                    lappend cells [$clock_driver getInst]
                }
            }
        }
    }
    return [lsort -unique $cells]
}

proc fence {block name box cells} {
    set region [odb::dbRegion_create $block $name]
    $region setRegionType EXCLUSIVE
    odb::dbBox_create $region {*}$box
    foreach inst $cells {
        $region addInst $inst
    }
    utl::info FLW 903 "$name: [llength $cells] cells"
}

fence $block passthru_in \
    [list [$core xMin] $corridor_low [expr {[$core xMin] + $stage_width}] $corridor_high] \
    [stage_cells $block pt_in_* D]
fence $block passthru_out \
    [list [expr {[$core xMax] - $stage_width}] $corridor_low [$core xMax] $corridor_high] \
    [stage_cells $block pt_out_* Q]
