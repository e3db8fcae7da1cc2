# Top, layout flow

# Core clock
create_clock -name core_clk -period 1000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# Test clock on the same port
# scan_en changes only between shift and capture, on the test clock, so its paths to the scan enables are timed
# against that clock alone. Both clocks are modes of one port and never run together.
create_clock -name scan_clk -period 10000 -add [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks scan_clk]
set_clock_uncertainty -hold 8 [get_clocks scan_clk]
set_clock_groups -physically_exclusive -group core_clk -group scan_clk

# Port drivers and loads, the clock too
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_inputs]
set_load 10 [all_outputs]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The fakeram macros have only a typical view, so they take twice the derate of the cells.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram7_64x256 */fakeram7_256x256}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram7_64x256 */fakeram7_256x256}]

# Budgets count from the registers' mean clock arrival
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]

# Load stream from the NoC bridge
set_input_delay {*}$outside -max 500 [get_ports {s_load_tvalid s_load_tdata* s_load_tlast}]
set_input_delay {*}$outside -min 0 [get_ports {s_load_tvalid s_load_tdata* s_load_tlast}]
set_output_delay {*}$outside -max 500 [get_ports s_load_tready]
set_output_delay {*}$outside -min 0 [get_ports s_load_tready]

# Query stream from the sampling stage
set_input_delay {*}$outside -max 400 [get_ports {s_query_tvalid s_query_tdata*}]
set_input_delay {*}$outside -min 0 [get_ports {s_query_tvalid s_query_tdata*}]
set_output_delay {*}$outside -max 400 [get_ports s_query_tready]
set_output_delay {*}$outside -min 0 [get_ports s_query_tready]

# Result stream to the MLP engine
set_input_delay {*}$outside -max 450 [get_ports m_result_tready]
set_input_delay {*}$outside -min 0 [get_ports m_result_tready]
set results [get_ports {m_result_tvalid m_result_tdata* m_result_tuser* m_result_tlast}]
set_output_delay {*}$outside -max 450 $results
set_output_delay {*}$outside -min 0 $results

# Reset and status
set_input_delay {*}$outside -max 500 [get_ports rst_n]
set_input_delay {*}$outside -min 0 [get_ports rst_n]
set_output_delay {*}$outside -max 500 [get_ports status_*]
set_output_delay {*}$outside -min 0 [get_ports status_*]

# Scan chains at the core clock
# Shift paths timed at the core clock also meet the test clock, and their hold is the same.
set_input_delay {*}$outside -max 500 [get_ports scan_in*]
set_input_delay {*}$outside -min 0 [get_ports scan_in*]
set_output_delay {*}$outside -max 500 [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]

# Scan enable at the test clock
# scan_en stays free here, unlike in the sign-off modes, because the timer passes no clock edge through a
# clock gate whose test enable is held at 1.
set test_outside [at_mean_arrival scan_clk]
set_input_delay {*}$test_outside -max 3000 [get_ports scan_en]
set_input_delay {*}$test_outside -min 0 [get_ports scan_en]
