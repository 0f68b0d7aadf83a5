# ------------------------------------------------------------------
# cts_hook.tcl : tree step hook with laypnr's skew limit
# ------------------------------------------------------------------

source [file join [file dirname [info script]] .. flow padding.tcl]

# laypnr bounds the tree's skew only by an option of its own, which the
# stock flow has no variable for, so it joins the tree builder's options
# here, ahead of the step.
append ::env(CTS_ARGS) " -max_skew $::env(CTS_MAX_SKEW)"

# A flow variant with a designed clock top builds it here, before the
# tree builder runs on the nets below it.
if {[info exists ::env(CTS_TOP_TCL)] && $::env(CTS_TOP_TCL) ne ""} {
    source $::env(CTS_TOP_TCL)
}

# The flow's own name for another of laypnr's options: a tree kept as the
# flow built it.
if {[info exists ::env(CTS_KEEP_TREE)] && $::env(CTS_KEEP_TREE)} {
    append ::env(CTS_ARGS) " -keep_tree"
}
