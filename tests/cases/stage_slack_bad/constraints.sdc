create_clock -name clk -period 625 [get_ports clk]
create_clock -name reg_clk -period 5000 [get_ports reg_clk]

# Paths of clk keep slack at both corners
set_input_delay -max 100 -clock clk [get_ports data_in]
set_input_delay -min 100 -clock clk [get_ports data_in]
set_output_delay -max 100 -clock clk [get_ports {data_out reg_out}]
set_output_delay -min 0 -clock clk [get_ports {data_out reg_out}]

# The reg_clk input misses hold
set_input_delay -max 100 -clock reg_clk [get_ports reg_in]
set_input_delay -min -300 -clock reg_clk [get_ports reg_in]

# The crossing's bound misses setup
set_max_delay -ignore_clock_latency 1 -from [get_cells reg_flop] -to [get_cells cross_flop]
set_false_path -hold -from [get_cells reg_flop] -to [get_cells cross_flop]
