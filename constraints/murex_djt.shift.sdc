# clk
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# cfg_clk
create_clock -name cfg_clk -period 10000 [get_ports cfg_clk]
set_clock_uncertainty -setup 27 [get_clocks cfg_clk]
set_clock_uncertainty -hold 8 [get_clocks cfg_clk]

# test mode
# test_mode is high for the whole test
set_case_analysis 1 [get_ports test_mode]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The track buffer macro has a typical view only, so its delays take 10% each way in place of the 5%.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_128x64]

source /opt/signoff/sdc.tcl

# scan chains
set outside [at_mean_arrival clk]
set_input_delay {*}$outside -max 4000 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3]}]
set_output_delay {*}$outside -max 4000 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3]}]
set ring_outside [at_mean_arrival cfg_clk]
set_input_delay {*}$ring_outside -max 4000 [get_ports scan_in[4]]
set_input_delay {*}$ring_outside -min 0 [get_ports scan_in[4]]
set_output_delay {*}$ring_outside -max 4000 [get_ports scan_out[4]]
set_output_delay {*}$ring_outside -min 0 [get_ports scan_out[4]]

# scan enable
# The tester drives it 4 ns from the edge like every port, and it must settle at the scan enable of every register
# and clock gate, the tiles' included, before the next edge.
set_input_delay {*}$outside -max 4000 [get_ports scan_en]
set_input_delay {*}$outside -min 0 [get_ports scan_en]

# resets
# In test mode the reset pins drive the registers directly, from the tester, like the scan inputs.
set_input_delay {*}$outside -max 4000 [get_ports rst_n]
set_input_delay {*}$outside -min 0 [get_ports rst_n]
set_input_delay {*}$ring_outside -max 4000 [get_ports cfg_rst_n]
set_input_delay {*}$ring_outside -min 0 [get_ports cfg_rst_n]

# ports of both domains
# scan_en and cfg_rst_n reach registers on both clocks, and the tester drives each 4 ns after an edge of either.
# A launch on one clock into the other clock's registers is bounded to the 10 ns shift period, in place of the
# one core period of the handshake's crossings below.
set both_domains [get_ports {scan_en cfg_rst_n}]
set_input_delay {*}$ring_outside -max 4000 -add_delay [get_ports scan_en]
set_input_delay {*}$ring_outside -min 0 -add_delay [get_ports scan_en]
set_input_delay {*}$outside -max 4000 -add_delay [get_ports cfg_rst_n]
set_input_delay {*}$outside -min 0 -add_delay [get_ports cfg_rst_n]
set_max_delay 10000 -ignore_clock_latency -from [get_clocks cfg_clk] -through $both_domains -to [get_clocks clk]
set_max_delay 10000 -ignore_clock_latency -from [get_clocks clk] -through $both_domains -to [get_clocks cfg_clk]

# functional ports
# The tester holds the functional inputs and ignores the functional outputs while shifting.
set_input_delay {*}$outside -max 4000 [get_ports {trk_* jet_*}]
set_input_delay {*}$outside -min 0 [get_ports {trk_* jet_*}]
set_output_delay {*}$outside -max 4000 [get_ports rjet_*]
set_output_delay {*}$outside -min 0 [get_ports rjet_*]
set_input_delay {*}$ring_outside -max 4000 [get_ports {cfg_in cfg_shift cfg_update}]
set_input_delay {*}$ring_outside -min 0 [get_ports {cfg_in cfg_shift cfg_update}]
set_output_delay {*}$ring_outside -max 4000 [get_ports cfg_out]
set_output_delay {*}$ring_outside -min 0 [get_ports cfg_out]

# ring to core and back
# The two scan clocks are pulsed apart by the tester, and the functional crossings stay bounded as in func.
set_max_delay 893 -ignore_clock_latency -from [get_clocks cfg_clk] -to [get_clocks clk]
set_max_delay 893 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks cfg_clk]
set_false_path -hold -from [get_clocks cfg_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks cfg_clk]
