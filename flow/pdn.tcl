# ------------------------------------------------------------------
# pdn.tcl : met4 and met5 grid with the SRAM supplies
# ------------------------------------------------------------------

# ------------------------------------------------------------------
# Supply nets
# ------------------------------------------------------------------

add_global_connection -net VDD -pin_pattern {^VPWR$} -power
add_global_connection -net VDD -pin_pattern {^VPB$}
add_global_connection -net VDD -pin_pattern {^vccd1$}
add_global_connection -net VSS -pin_pattern {^VGND$} -ground
add_global_connection -net VSS -pin_pattern {^VNB$}
add_global_connection -net VSS -pin_pattern {^vssd1$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ------------------------------------------------------------------
# Core grid
# ------------------------------------------------------------------

# The met5 straps run out to the west and east edges, where the SoC
# grid joins them.
define_pdn_grid -name core -voltage_domains CORE -pins {met5}
add_pdn_stripe -grid core -layer met1 -width 0.48 -followpins
add_pdn_stripe -grid core -layer met4 -width 1.60 -pitch 54.40 -offset 27.20
add_pdn_stripe -grid core -layer met5 -width 1.60 -pitch 40.80 -offset 20.40 \
    -extend_to_boundary
add_pdn_connect -grid core -layers {met1 met4}
add_pdn_connect -grid core -layers {met4 met5}

# ------------------------------------------------------------------
# SRAMs
# ------------------------------------------------------------------

# Each SRAM has its vccd1 and vssd1 rings on met3 and met4. The met5
# straps cross the met4 sides, and vias join them there. The grid picks
# the macros by master, since instance names would also match the tie
# cells that hold their unused address bits.
set srams {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend srams [[$inst getMaster] getName]
    }
}
define_pdn_grid -name sram -voltage_domains CORE -macro -cells [lsort -unique $srams] \
    -halo {2 2 2 2} -grid_over_boundary
add_pdn_connect -grid sram -layers {met4 met5}
