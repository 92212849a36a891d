# Reset pins in functional mode

# The reset synchronizers sample each pin on a D input, so the bound of
# crossings.sdc needs a clocked start to count from. The pins stay
# asynchronous: that bound and its false hold take every path from them.
set_input_delay 0 -clock clk_core [get_ports {rst_core_n rst_fe_n rst_apb_n}]
