# =============================================================================
# unknown_command.sdc
# Tile clock with a command the model check does not read
# =============================================================================

create_clock -name clk -period 937.5 [get_ports clk]
set_input_delay 0 -clock clk [get_ports in_first]
set_data_check -from [get_ports in_first] -to [get_ports in_last] -setup 10
