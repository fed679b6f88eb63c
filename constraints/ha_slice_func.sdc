# core clock
set clk_period 1111
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 33 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# scan shift off
set_case_analysis 0 [get_ports scan_en]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# the SRAMs have only a typical view, so their delays and checks take twice the derate
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeregfile_32x46 */fakeram_256x64}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeregfile_32x46 */fakeram_256x64}]
# a hold check is scaled by the early factor, so it takes 1.10 to grow
set_timing_derate -early -cell_check 1.10 [get_lib_cells {*/fakeregfile_32x46 */fakeram_256x64}]
set_timing_derate -late -cell_check 1.10 [get_lib_cells {*/fakeregfile_32x46 */fakeram_256x64}]

# drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# Port budgets, derived from the top's plan. Outside every slice port there is
# one flop of the top or of u_order, at most two gates and a repeated wire of at
# most 200 um (north band to u_slice1 over M7). At SS with derates that is 70 ps
# clock to output, 70 ps for two gates, 160 ps of wire and 50 ps of clock arrival
# between the levels, plus 100 ps of margin, so 450 ps outside. Inside remain
# 1111 - 450 - 33 = 628 ps for at most two gates and a flop.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set budget 450

# reset, configuration and scan
set_input_delay {*}$outside -max $budget [get_ports {rst_n cfg_park_en scan_en scan_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {rst_n cfg_park_en scan_en scan_in[*]}]
set_output_delay {*}$outside -max $budget [get_ports {scan_out[*] sts_*}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*] sts_*}]

# Scan outputs carry shift data alone, from the chain's last lockup latch,
# which opens on the falling edge. In functional mode scan_en holds every scan
# flop on its D input, so their setup is timed in shift mode only. Hold stays.
# The scan_en_low check of tb/ha_slice_bench.sv fails every functional run at
# the first clock edge with scan_en not 0.
set_false_path -setup -to [get_ports {scan_out[*]}]

# request and snoop from the north band
set_input_delay {*}$outside -max $budget [get_ports {req_valid req_data[*] req_bad snp_valid snp_hdr[*] snp_data[*]}]
set_input_delay {*}$outside -min 0 [get_ports {req_valid req_data[*] req_bad snp_valid snp_hdr[*] snp_data[*]}]
set_output_delay {*}$outside -max $budget [get_ports {req_ready snp_ready}]
set_output_delay {*}$outside -min 0 [get_ports {req_ready snp_ready}]

# decision header to the response merge
set_output_delay {*}$outside -max $budget [get_ports {dec_valid dec_hdr[*]}]
set_output_delay {*}$outside -min 0 [get_ports {dec_valid dec_hdr[*]}]
set_input_delay {*}$outside -max $budget [get_ports dec_ready]
set_input_delay {*}$outside -min 0 [get_ports dec_ready]

# memory request to the south band
set_output_delay {*}$outside -max $budget [get_ports {mrq_valid mrq_addr[*] mrq_line[*] mrq_attr[*]}]
set_output_delay {*}$outside -min 0 [get_ports {mrq_valid mrq_addr[*] mrq_line[*] mrq_attr[*]}]
set_input_delay {*}$outside -max $budget [get_ports mrq_ready]
set_input_delay {*}$outside -min 0 [get_ports mrq_ready]

# forward beats and releases to u_order
set_output_delay {*}$outside -max $budget [get_ports {fwd_valid fwd_line[*] fwd_beat fwd_data[*] rel_valid rel_line[*] rel_hdr[*]}]
set_output_delay {*}$outside -min 0 [get_ports {fwd_valid fwd_line[*] fwd_beat fwd_data[*] rel_valid rel_line[*] rel_hdr[*]}]
set_input_delay {*}$outside -max $budget [get_ports {fwd_ready rel_ready}]
set_input_delay {*}$outside -min 0 [get_ports {fwd_ready rel_ready}]

# arrival and free events from u_order
set_input_delay {*}$outside -max $budget [get_ports {ord_*}]
set_input_delay {*}$outside -min 0 [get_ports {ord_*}]
