# CLOCK
create_clock -name clk -period 900 [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# MODE
# Functional mode: scan shift is off, so the scan muxes pass functional data only.
set_case_analysis 0 [get_ports scan_en]

# SCAN PORTS
# scan_in feeds only scan inputs and partition scan pins, which act only while shifting, and the
# shift mode times them at 10 ns. In functional mode the chip holds them low, as it holds scan_en,
# so they are constants here rather than asynchronous inputs.
set_case_analysis 0 [get_ports scan_in*]
# Nothing samples scan_out in functional mode. The shift mode times it at 10 ns.
set_false_path -to [get_ports scan_out*]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# load-store ports
foreach port {ls0 ls1} {
  set inputs [get_ports "${port}_req_valid ${port}_req_addr* ${port}_req_type ${port}_req_tag*"]
  set outputs [get_ports "${port}_req_ready ${port}_rsp_* ${port}_cpl_*"]
  set_input_delay {*}$outside -max 360 $inputs
  set_input_delay {*}$outside -min 0 $inputs
  set_output_delay {*}$outside -max 405 $outputs
  set_output_delay {*}$outside -min 0 $outputs
}

# fetch port
set inputs [get_ports "if_req_valid if_req_addr* if_req_type if_req_tag*"]
set outputs [get_ports "if_req_ready if_rsp_* if_cpl_*"]
set_input_delay {*}$outside -max 495 $inputs
set_input_delay {*}$outside -min 0 $inputs
set_output_delay {*}$outside -max 450 $outputs
set_output_delay {*}$outside -min 0 $outputs

# walker
set inputs [get_ports "wk_req_ready wk_fill_valid wk_fill_walk* wk_fill_status* wk_fill_size* wk_fill_data*"]
set outputs [get_ports "wk_req_valid wk_req_walk* wk_req_addr* wk_req_type wk_req_vpid* wk_req_pcid* wk_req_ept_en wk_req_slot* wk_req_eptp* wk_fill_ready"]
set_input_delay {*}$outside -max 450 $inputs
set_input_delay {*}$outside -min 0 $inputs
set_output_delay {*}$outside -max 450 $outputs
set_output_delay {*}$outside -min 0 $outputs

# commands, reset and scan
set inputs [get_ports "cmd_valid cmd_data* rst_n scan_en scan_in*"]
set outputs [get_ports "cmd_ready cmd_ack scan_out*"]
set_input_delay {*}$outside -max 405 $inputs
set_input_delay {*}$outside -min 0 $inputs
set_output_delay {*}$outside -max 405 $outputs
set_output_delay {*}$outside -min 0 $outputs
