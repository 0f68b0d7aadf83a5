# ------------------------------------------------------------------
# place_release.tcl : corridor released after global placement
# ------------------------------------------------------------------

# The legalizer treats a partial blockage as a full one and rejects the
# taps and spares under it, so the corridor only steers global placement.
set block [ord::get_db_block]
foreach blockage [$block getBlockages] {
    set density [$blockage getMaxDensity]
    if {$density > 0 && $density < 100} {
        odb::dbBlockage_destroy $blockage
    }
}

# ------------------------------------------------------------------
# Clock gates beside their registers
# ------------------------------------------------------------------

# Global placement puts a clock gate beside its enable logic, up to
# 1.4 mm from the registers that it clocks, and spreads the registers of
# some gates, such as an MSHR slot's, over half a millimetre or across a
# macro row. A gate's registers are therefore split into clusters of one
# leaf each (CLOCK_GATE_SINKS registers within CLOCK_GATE_SPAN), each
# cluster gets a copy of the gate with
# the same enable, and every gate moves to the centre of its own
# registers, ahead of the design repair that buffers the longer enables.
set span [ord::microns_to_dbu $::env(CLOCK_GATE_SPAN)]

proc gate_clusters {iterms span} {
    set xs {}
    set ys {}
    foreach iterm $iterms {
        lassign [[$iterm getInst] getLocation] x y
        lappend xs $x
        lappend ys $y
    }
    set width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {(max($width, $height) <= $span && [llength $iterms] <= $::env(CLOCK_GATE_SINKS)) || [llength $iterms] < 2} {
        return [list $iterms]
    }
    set axis [expr {$width >= $height ? 0 : 1}]
    set sorted [lsort -integer -command [list compare_location $axis] $iterms]
    set half [expr {[llength $sorted] / 2}]
    return [concat [gate_clusters [lrange $sorted 0 [expr {$half - 1}]] $span] \
                   [gate_clusters [lrange $sorted $half end] $span]]
}

proc compare_location {axis a b} {
    return [expr {[lindex [[$a getInst] getLocation] $axis] - [lindex [[$b getInst] getLocation] $axis]}]
}

# Bands lie between and beyond the two macro rows. Hooks are sourced
# inside a procedure, so the list is global for the procedures below.
global rows
set rows {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend rows [expr {([$box yMin] + [$box yMax]) / 2}]
    }
}
set rows [lsort -integer -unique $rows]

proc band_clusters {iterms span} {
    set bands [dict create]
    foreach iterm $iterms {
        set y [lindex [[$iterm getInst] getLocation] 1]
        dict lappend bands [expr {$y < [lindex $::rows 0] ? 0 : ($y < [lindex $::rows end] ? 1 : 2)}] $iterm
    }
    set clusters {}
    foreach band [lsort -integer [dict keys $bands]] {
        lappend clusters {*}[gate_clusters [dict get $bands $band] $span]
    }
    return $clusters
}

# ------------------------------------------------------------------
# Macro clock gates beside their pins
# ------------------------------------------------------------------

# A gate of an SRAM clock pin stands at the nearest legal point outside
# the macro's halo on the pin's side of the row: above a pin on the north
# face, and below the south-west corner for a pin low on the west face,
# whose 20 um channel lies wholly in the halos. The gated net then stays
# beside the macro and never crosses a macro row.
proc macro_pin {gate} {
    set gclk [[$gate findITerm GCLK] getNet]
    foreach iterm [$gclk getITerms] {
        if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] isBlock]} {
            return $iterm
        }
    }
    return NULL
}

set site_row [lindex [$block getRows] 0]
set site_width [[$site_row getSite] getWidth]
set row_height [[$site_row getSite] getHeight]
set row_origin [lindex [$site_row getOrigin] 1]
set core [$block getCoreArea]

set gates {}
set macro_gates 0
foreach inst [$block getInsts] {
    set gclk [$inst findITerm GCLK]
    if {$gclk eq "NULL" || [$gclk getNet] eq "NULL"} {
        continue
    }
    set pin [macro_pin $inst]
    if {$pin eq "NULL"} {
        lappend gates $inst
        continue
    }
    set macro [[$pin getInst] getBBox]
    set halo [[$pin getInst] getHalo]
    if {$halo eq "NULL"} {
        utl::error FLW 985 "[[$pin getInst] getName] has no halo"
    }
    set shape [$pin getBBox]
    set x [expr {([$shape xMin] + [$shape xMax]) / 2}]
    if {[$shape yMax] >= [$macro yMax]} {
        set y [expr {[$macro yMax] + [$halo yMax]}]
        set y [expr {$row_origin + (($y - $row_origin + $row_height - 1) / $row_height) * $row_height}]
    } else {
        set y [expr {[$macro yMin] - [$halo yMin] - $row_height}]
        set y [expr {$row_origin + (($y - $row_origin) / $row_height) * $row_height}]
    }
    set x [expr {max($x, [$core xMin])}]
    set x [expr {[$core xMin] + (($x - [$core xMin]) / $site_width) * $site_width}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    incr macro_gates
}
utl::info FLW 986 "$macro_gates macro clock gates placed beside their pins"

set copies 0
foreach inst $gates {
    set gclk [$inst findITerm GCLK]
    set loads {}
    foreach iterm [[$gclk getNet] getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads $iterm
        }
    }
    set index 0
    foreach cluster [band_clusters $loads $span] {
        set gate $inst
        if {$index > 0} {
            incr copies
            set gate [odb::dbInst_create $block [$inst getMaster] [$inst getName]_copy$index]
            set net [odb::dbNet_create $block [[$gclk getNet] getName]_copy$index]
            foreach pin [$inst getITerms] {
                set name [[$pin getMTerm] getName]
                if {$name eq "GCLK"} {
                    [$gate findITerm GCLK] connect $net
                } elseif {[$pin getNet] ne "NULL"} {
                    [$gate findITerm $name] connect [$pin getNet]
                }
            }
            foreach iterm $cluster {
                $iterm disconnect
                $iterm connect $net
            }
        }
        incr index
        set sx 0
        set sy 0
        foreach iterm $cluster {
            lassign [[$iterm getInst] getLocation] x y
            incr sx $x
            incr sy $y
        }
        $gate setLocation [expr {$sx / [llength $cluster]}] [expr {$sy / [llength $cluster]}]
        $gate setPlacementStatus PLACED
    }
}
utl::info FLW 979 "[llength $gates] clock gates moved to their registers, with $copies copies for further clusters"
