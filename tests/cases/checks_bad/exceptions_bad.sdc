# ==============================================================================
# exceptions_bad.sdc           Functional mode with two faulty exceptions
# ==============================================================================

source constraints/func.sdc

# The ring registers never reach tdo, so this false path matches no path
set_false_path -from [get_clocks ring_clk] -to [get_ports tdo]

set_multicycle_path 2 -setup -from [get_clocks clk] -to [get_ports {p_data[*]}]
