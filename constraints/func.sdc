# CLOCKS
create_clock -name clk_pix -period $pixel_period [get_ports clk_pix]
create_clock -name clk_fab -period 2000 [get_ports clk_fab]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# The SRAM has one timing view for every corner, so it gets twice the derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_64x256]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram7_64x256]

# MODE
# Functional mode: scan shift and the scan bypass of the pixel reset
# synchronizer are off.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports scan_mode]

# PORT ELECTRICALS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

# PORT BUDGETS
source /opt/signoff/sdc.tcl

set pixel_inputs [get_ports {pix_in_data0[*] pix_in_data1[*] pix_in_valid pix_in_sof pix_in_eol}]
set pixel_outputs [get_ports {pix_out_data0[*] pix_out_data1[*] pix_out_valid pix_out_sof pix_out_eol}]
set_input_delay {*}[at_mean_arrival clk_pix] -max 400 $pixel_inputs
set_input_delay {*}[at_mean_arrival clk_pix] -min 0 $pixel_inputs
set_output_delay {*}[at_mean_arrival clk_pix] -max 450 $pixel_outputs
set_output_delay {*}[at_mean_arrival clk_pix] -min 0 $pixel_outputs

# rst_fab_n is a synchronous reset, released on a clk_fab edge like the bus.
set fabric_inputs [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hwdata[*] ahb_hready rst_fab_n}]
set fabric_outputs [get_ports {ahb_hreadyout ahb_hrdata[*] ahb_hresp}]
set_input_delay {*}[at_mean_arrival clk_fab] -max 1000 $fabric_inputs
set_input_delay {*}[at_mean_arrival clk_fab] -min 0 $fabric_inputs
set_output_delay {*}[at_mean_arrival clk_fab] -max 1000 $fabric_outputs
set_output_delay {*}[at_mean_arrival clk_fab] -min 0 $fabric_outputs

# Scan ports carry no data in this mode. They get the budgets of the
# functional ports of their chain's clock, so that every port is timed.
set pixel_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
set pixel_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]
set_input_delay {*}[at_mean_arrival clk_pix] -max 400 $pixel_scan_inputs
set_input_delay {*}[at_mean_arrival clk_pix] -min 0 $pixel_scan_inputs
set_output_delay {*}[at_mean_arrival clk_pix] -max 450 $pixel_scan_outputs
set_output_delay {*}[at_mean_arrival clk_pix] -min 0 $pixel_scan_outputs
set_input_delay {*}[at_mean_arrival clk_fab] -max 1000 [get_ports {scan_in[15]}]
set_input_delay {*}[at_mean_arrival clk_fab] -min 0 [get_ports {scan_in[15]}]
set_output_delay {*}[at_mean_arrival clk_fab] -max 1000 [get_ports {scan_out[15]}]
set_output_delay {*}[at_mean_arrival clk_fab] -min 0 [get_ports {scan_out[15]}]

# CROSSINGS
# Each crossing is bounded to one clk_pix period from the launching register,
# whatever the clock trees do, and has no hold check because the two clocks
# have no phase relation.

# rst_pix_n asserts asynchronously into the two-stage reset synchronizer.
set_max_delay $pixel_period -ignore_clock_latency -from [get_ports rst_pix_n]
set_false_path -hold -from [get_ports rst_pix_n]

# Request, acknowledge, settings-valid, status-flag and status-clear levels
# each enter the first stage of a two-flop synchronizer.
set sync_inputs [get_pins {*sync_stage1*/D}]
set_max_delay $pixel_period -ignore_clock_latency -from [get_clocks clk_fab] -to $sync_inputs
set_false_path -hold -from [get_clocks clk_fab] -to $sync_inputs
set_max_delay $pixel_period -ignore_clock_latency -from [get_clocks clk_pix] -to $sync_inputs
set_false_path -hold -from [get_clocks clk_pix] -to $sync_inputs

# The transfer copy is held stable while the request is high, and the pending
# set takes it only on the synchronized request edge.
set pending_set [get_cells {u_settings_rx.pending*}]
set_max_delay $pixel_period -ignore_clock_latency -from [get_clocks clk_fab] -to $pending_set
set_false_path -hold -from [get_clocks clk_fab] -to $pending_set
