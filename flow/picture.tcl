# ------------------------------------------------------------------
# picture.tcl : picture of a placed or routed layout DEF
# ------------------------------------------------------------------

set platform $::env(FLOW_HOME)/platforms/sky130hd
read_lef $platform/lef/sky130_fd_sc_hd.tlef
read_lef $platform/lef/sky130_fd_sc_hd_merged.lef
foreach lef [glob $::env(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/lef/sky130_sram_*kbyte_1rw1r_32x*_8.lef] {
    read_lef $lef
}
read_def $::env(DEF)

# Cells, macros and pins without the supply grid and the taps
set width [expr {[info exists ::env(WIDTH)] ? $::env(WIDTH) : 1600}]
save_image -width $width \
    -display_option {{Nets/Power} false} \
    -display_option {{Nets/Ground} false} \
    -display_option {{Instances/Physical/*} false} \
    $::env(IMAGE)
