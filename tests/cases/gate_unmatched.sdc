# ===========================================================================
# gate_unmatched.sdc  Flow constraints plus one that matches nothing
# ===========================================================================

source constraints/flow.sdc

# No such port: the gate after placement must fail on this line
set_input_delay -clock core_clk 100 [get_ports pix_missing]
