# ------------------------------------------------------------------
# cts_hook.tcl : tree step hook with laypnr's skew limit
# ------------------------------------------------------------------

source [file join [file dirname [info script]] .. flow padding.tcl]

# laypnr bounds the tree's skew only by an option of its own, which the
# stock flow has no variable for, so it joins the tree builder's options
# here, ahead of the step.
append ::env(CTS_ARGS) " -max_skew $::env(CTS_MAX_SKEW)"
