# scan shift clock; the CSR clock gate passes it with scan_en high
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 33 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# scan shift on
set_case_analysis 1 [get_ports scan_en]

# At 24 entries the entry index has five bits, so bit 5 of each slice's release
# header is tied low inside the slice, and the slice's timing view has no arc
# for it.
set_case_analysis 0 [get_pins {u_slice*/rel_hdr[5]}]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# every port has 4.0 ns of the 10 ns shift period outside
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set_input_delay {*}$outside -max 4000 [all_inputs -no_clocks]
set_input_delay {*}$outside -min 0 [all_inputs -no_clocks]
set_output_delay {*}$outside -max 4000 [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]

# rst_n stays asynchronous in shift and reaches only the first stage of its
# synchronizer: its delay is bounded to one shift period and its hold check is
# dropped, as in functional mode
set_max_delay 10000 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
