# CLOCK
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# MODE
# Shift mode holds the scan enable high, so every flop loads its scan input.
set_case_analysis 1 [get_ports scan_en]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# The SRAM has a typical view only, so its delays carry 10% instead of 5%.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_64x256]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram7_64x256]

# PORT LOADS AND DRIVERS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# BUDGETS
# Shift runs at 100 MHz and leaves 2 ns outside the partition on each side of every port.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# OPERATION AND CONFIGURATION
set_input_delay {*}$outside -max 2000 [get_ports {op_* cfg_*}]
set_input_delay {*}$outside -min 0 [get_ports {op_* cfg_*}]

# RESET AND SCAN INPUTS
set_input_delay {*}$outside -max 2000 [get_ports {rst_n scan_en scan_in*}]
set_input_delay {*}$outside -min 0 [get_ports {rst_n scan_en scan_in*}]

# RESULT
set_output_delay {*}$outside -max 2000 [get_ports rsp_*]
set_output_delay {*}$outside -min 0 [get_ports rsp_*]

# SCAN OUTPUTS
set_output_delay {*}$outside -max 2000 [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]
