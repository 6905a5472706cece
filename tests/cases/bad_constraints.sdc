# Constraints with faults for the flow checks

create_clock -name clk_core -period 8.620 [get_ports clk_core]
set_input_delay -clock clk_core 3.0 [get_ports head_valid]

# A register that does not exist
set_false_path -hold -to [get_pins u_head_rx.missing_q/D]
