# ------------------------------------------------------------------
# unmatched.sdc : constraints with a name that matches nothing
# ------------------------------------------------------------------

source constraints/func.sdc

set_input_delay 1.0 -clock clk [get_ports ftl9_req_valid]
