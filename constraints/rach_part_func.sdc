# CLOCK
set clk_period 625
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 20 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# MODE
# Scan enable held low, so the scan flops take their functional inputs
set_case_analysis 0 [get_ports scan_en]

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

# Reset from the reset pipeline in the spine
set_input_delay {*}$outside -max 180 [get_ports rst_n]
set_input_delay {*}$outside -min 0 [get_ports rst_n]

# Samples from the stream slices in the spine
set_input_delay {*}$outside -max 180 [get_ports {smp_tdata* smp_tvalid smp_tlast}]
set_input_delay {*}$outside -min 0 [get_ports {smp_tdata* smp_tvalid smp_tlast}]
set_output_delay {*}$outside -max 300 [get_ports smp_tready]
set_output_delay {*}$outside -min 0 [get_ports smp_tready]

# Search control from the spine registers
set_input_delay {*}$outside -max 180 [get_ports {search_start search_bank bank_release seq_coef*}]
set_input_delay {*}$outside -min 0 [get_ports {search_start search_bank bank_release seq_coef*}]
set_output_delay {*}$outside -max 300 [get_ports {win_ready* win_bad* smp_error}]
set_output_delay {*}$outside -min 0 [get_ports {win_ready* win_bad* smp_error}]

# Energy chain across the spine. The earliest change is the head's fastest clock to output at FF, less the
# spread between the taps (constraint budgets note).
set_input_delay {*}$outside -max 200 [get_ports {nrg_in_data* nrg_in_valid}]
set_input_delay {*}$outside -min 30 [get_ports {nrg_in_data* nrg_in_valid}]
set_output_delay {*}$outside -max 300 [get_ports {nrg_out_data* nrg_out_valid}]
set_output_delay {*}$outside -min 0 [get_ports {nrg_out_data* nrg_out_valid}]

# Scan ports. They carry no functional data in this mode, but their paths still cross the top to its pins, so
# they take the budgets of the other spine ports: a nominal 10 ps let the partition spend the whole cycle
# between a chain's last register and scan_out, and the top then missed by up to 212 ps.
set_input_delay {*}$outside -max 180 [get_ports {scan_mode scan_in*}]
set_input_delay {*}$outside -min 0 [get_ports {scan_mode scan_in*}]
set_output_delay {*}$outside -max 300 [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]
