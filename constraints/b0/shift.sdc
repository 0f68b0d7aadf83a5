# ==============================================================================
# shift.sdc
# B0 constraints, scan shift mode
# ==============================================================================

set b0_mode_dir [file dirname [file normalize [info script]]]
source [file join $b0_mode_dir .. shift.sdc]
source [file join $b0_mode_dir limits.sdc]

# In scan mode rst_n resets all three domains and pt_rst_n reaches no flop.
