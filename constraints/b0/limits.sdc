# ==============================================================================
# limits.sdc
# B0 transition limit, shared by the flow and both modes
# ==============================================================================

# The design-wide 0.75 ns limit of the shared constraints stands in for the
# SRAM address and mask pins, whose own 0.04 ns limit no cell drives. In B0
# every pin keeps the library's own 1.5 ns here, and the flow's run-time
# copies of the SRAM views hold those pins to 0.75 ns themselves (Map Cache
# Specification, section 16.3). An SDC limit cannot name macro pins, so the
# sign-off judges them at 1.5 ns, and the 0.75 ns is measured on its
# extraction by make b0-macro-pin-slew.
set_max_transition 1.5 [current_design]
