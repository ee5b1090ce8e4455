# CLOCK
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 20 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# MODE
# Scan enable held high, so the scan flops take their scan inputs
set_case_analysis 1 [get_ports scan_en]

# DERATES
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# The SRAM has only a typical view, so its delays take twice the usual derate
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram_256x128]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram_256x128]

# PORT DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 8 [all_outputs]

# CLK INTERFACES
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Scan chains from and to the tester
set_input_delay {*}$outside -max 2000 [get_ports scan_in*]
set_input_delay {*}$outside -min 0 [get_ports scan_in*]
set_output_delay {*}$outside -max 2000 [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]

# Functional ports, held by the tester during shift
set_input_delay {*}$outside -max 2000 [get_ports {rst_n smp_tdata* smp_tvalid smp_tlast search_start search_bank bank_release seq_coef* scan_mode}]
set_input_delay {*}$outside -min 0 [get_ports {rst_n smp_tdata* smp_tvalid smp_tlast search_start search_bank bank_release seq_coef* scan_mode}]

# The energy chain comes from the head's output registers, which shift with their chains, so its earliest change
# is the head's clock to output as in functional mode (constraint budgets note).
set_input_delay {*}$outside -max 2000 [get_ports {nrg_in_data* nrg_in_valid}]
set_input_delay {*}$outside -min 30 [get_ports {nrg_in_data* nrg_in_valid}]
set_output_delay {*}$outside -max 2000 [get_ports {smp_tready win_ready* win_bad* smp_error nrg_out_data* nrg_out_valid}]
set_output_delay {*}$outside -min 0 [get_ports {smp_tready win_ready* win_bad* smp_error nrg_out_data* nrg_out_valid}]
