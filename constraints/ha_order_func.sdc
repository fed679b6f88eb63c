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

# the line buffer SRAMs have only a typical view, so their delays and checks take twice the derate
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeregfile_128x64]
# a hold check is scaled by the early factor, so it takes 1.10 to grow
set_timing_derate -early -cell_check 1.10 [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late -cell_check 1.10 [get_lib_cells */fakeregfile_128x64]

# drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# Port budgets, derived from the top's plan. Outside every port of u_order there
# is one flop of a slice or of the top, at most two gates and a repeated wire of
# at most 200 um (a 12 um channel to the slices, the bands for memory data and
# responses). At SS with derates that is 70 ps clock to output, 70 ps for two
# gates, 160 ps of wire and 50 ps of clock arrival between the levels, plus
# 100 ps of margin, so 450 ps outside. Inside remain 1111 - 450 - 33 = 628 ps for
# at most two gates and a flop.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set budget 450

# reset and scan
set_input_delay {*}$outside -max $budget [get_ports {rst_n scan_en scan_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {rst_n scan_en scan_in[*]}]
set_output_delay {*}$outside -max $budget [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]

# Scan outputs carry shift data alone, from the chain's last lockup latch,
# which opens on the falling edge. In functional mode scan_en holds every scan
# flop on its D input, so their setup is timed in shift mode only. Hold stays.
# The scan_en_low check of tb/ha_order_tb.sv fails every functional run at
# the first clock edge with scan_en not 0.
set_false_path -setup -to [get_ports {scan_out[*]}]

# forward beats and releases from the slices
set_input_delay {*}$outside -max $budget [get_ports {fwd*_valid fwd*_line[*] fwd*_beat fwd*_data[*] rel*_valid rel*_line[*] rel*_hdr[*]}]
set_input_delay {*}$outside -min 0 [get_ports {fwd*_valid fwd*_line[*] fwd*_beat fwd*_data[*] rel*_valid rel*_line[*] rel*_hdr[*]}]
set_output_delay {*}$outside -max $budget [get_ports {fwd*_ready rel*_ready}]
set_output_delay {*}$outside -min 0 [get_ports {fwd*_ready rel*_ready}]

# arrival and free events to the slices
set_output_delay {*}$outside -max $budget [get_ports {ord*}]
set_output_delay {*}$outside -min 0 [get_ports {ord*}]

# memory data from the south band
set_input_delay {*}$outside -max $budget [get_ports {mdat_*}]
set_input_delay {*}$outside -min 0 [get_ports {mdat_*}]

# data response to the north band
set_output_delay {*}$outside -max $budget [get_ports {rsp_valid rsp_hdr[*] rsp_data[*]}]
set_output_delay {*}$outside -min 0 [get_ports {rsp_valid rsp_hdr[*] rsp_data[*]}]
set_input_delay {*}$outside -max $budget [get_ports rsp_ready]
set_input_delay {*}$outside -min 0 [get_ports rsp_ready]
