# ==============================================================================
# limits.sdc
# B0 transition limit, shared by the flow and both modes
# ==============================================================================

# The design-wide 0.75 ns limit of the shared constraints stands in for the
# SRAM address and mask pins, whose own 0.04 ns limit no cell drives. In B0
# the flow's run-time copies of the SRAM views hold those pins to 0.75 ns
# themselves, and every other pin keeps the library's own 1.5 ns (Map Cache
# Specification, section 16.3).
set_max_transition 1.5 [current_design]
