# ------------------------------------------------------------------
# floorplan.tcl : B0 floorplan with the fill response staging
# ------------------------------------------------------------------

set b0_dir [file dirname [file normalize [info script]]]
source [file join $b0_dir .. floorplan.tcl]

# ------------------------------------------------------------------
# Fill response staging below the entry row's middle opening
# ------------------------------------------------------------------

# The staging registers hold up to four fill responses so that a single
# 38-bit response word crosses the entry row. The placer can take them
# into the north band beside the ports instead, and the MSHR's fill and
# slot registers then follow them there and overflow global routing at the
# opening. A region below the opening holds the staging registers in the
# centre band, as the RTL intends. It stands FLOORPLAN_STAGING_GAP below
# the row's halo, so that the read selects of the entry banks still pass
# straight through the opening's mouth.
set opening_west [lindex $entry_boxes 1 2]
set opening_east [lindex $entry_boxes 2 0]
set opening_x    [expr {($opening_west + $opening_east) / 2}]
set staging_half [expr {[um $::env(FLOORPLAN_STAGING_WIDTH)] / 2}]
set staging_top  [expr {[lindex $entry_boxes 2 1] - [um $halo_y] - [um $::env(FLOORPLAN_STAGING_GAP)]}]
set staging_box  [list [expr {$opening_x - $staging_half}] \
    [expr {$staging_top - [um $::env(FLOORPLAN_STAGING_HEIGHT)]}] \
    [expr {$opening_x + $staging_half}] $staging_top]

set staging {}
foreach inst [$block getInsts] {
    if {[regexp {^u_lookup\.lane_(response|port|valid)\\?\[} [$inst getName]]} {
        lappend staging $inst
    }
}
if {[llength $staging] == 0} {
    utl::error FLW 987 "no fill response staging registers found"
}
set region [odb::dbRegion_create $block fill_staging]
$region setRegionType INCLUSIVE
odb::dbBox_create $region {*}$staging_box
foreach inst $staging {
    $region addInst $inst
}
utl::info FLW 988 "fill_staging: [llength $staging] registers"
