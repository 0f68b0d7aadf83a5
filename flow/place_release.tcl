# ------------------------------------------------------------------
# place_release.tcl : corridor released, tiles beside the victim logic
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

# Spare tiles beside the victim logic, where this placement left it
set ::spare_stage late
source [file join [file dirname [file normalize [info script]]] spares.tcl]
