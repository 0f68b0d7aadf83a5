# ------------------------------------------------------------------
# layer_rc.tcl : wire estimates that foretell the worst-case extraction
# ------------------------------------------------------------------

# With the platform's per-layer figures alone, the tree and the repairs
# saw about half the capacitance that the sign-off extraction finds on
# long wires, so clock branches balanced at the tree came out 0.58 ns
# apart once routed. The router's estimates follow the extraction rules
# once it has read them, and -flow keeps them in force when the flow
# sources the platform's figures again.
source $::env(PLATFORM_DIR)/setRC.tcl
set_extraction_rules_file -flow $::env(WORST_RCX_RULES)
