# clk
create_clock -name clk -period 893 [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# cfg_clk
create_clock -name cfg_clk -period 10000 [get_ports cfg_clk]
set_clock_uncertainty -setup 27 [get_clocks cfg_clk]
set_clock_uncertainty -hold 8 [get_clocks cfg_clk]

# test controls
# scan_en and test_mode stay low in functional operation
set_case_analysis 0 [get_ports {scan_en test_mode}]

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

# track inputs
set outside [at_mean_arrival clk]
set track_inputs [get_ports {trk_first trk_bx[*] trk_valid[*] trk_data[*]}]
set_input_delay {*}$outside -max 313 $track_inputs
set_input_delay {*}$outside -min 0 $track_inputs

# jet inputs
set jet_inputs [get_ports {jet_first jet_bx[*] jet_data[*]}]
set_input_delay {*}$outside -max 446 $jet_inputs
set_input_delay {*}$outside -min 0 $jet_inputs

# ranked jets
set ranked_outputs [get_ports {rjet_valid rjet_bx[*] rjet_data[*]}]
set_output_delay {*}$outside -max 402 $ranked_outputs
set_output_delay {*}$outside -min 0 $ranked_outputs

# ring ports
set ring_outside [at_mean_arrival cfg_clk]
set ring_inputs [get_ports {cfg_in cfg_shift cfg_update}]
set_input_delay {*}$ring_outside -max 4000 $ring_inputs
set_input_delay {*}$ring_outside -min 0 $ring_inputs
set_output_delay {*}$ring_outside -max 4000 [get_ports cfg_out]
set_output_delay {*}$ring_outside -min 0 [get_ports cfg_out]

# resets
# Both resets are asynchronous and released through synchronisers. The release is bounded to one period of
# its own clock so that the first synchroniser stage sees it settle within a cycle.
set_max_delay 893 -ignore_clock_latency -from [get_ports rst_n]
set_max_delay 10000 -ignore_clock_latency -from [get_ports cfg_rst_n]
set_max_delay 893 -ignore_clock_latency -from [get_ports cfg_rst_n] -to [get_clocks clk]
set_false_path -hold -from [get_ports {rst_n cfg_rst_n}]

# ring to core and back
# The request and the holding register, and the acknowledge and the snapshot, are held for the handshake, so
# each side samples them at least two of its own cycles after they change. Every path between the clocks is
# bounded to one core period, which keeps the data settled before the synchronised strobe uses it.
set_max_delay 893 -ignore_clock_latency -from [get_clocks cfg_clk] -to [get_clocks clk]
set_max_delay 893 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks cfg_clk]
set_false_path -hold -from [get_clocks cfg_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks cfg_clk]

# scan ports
# The chains carry no data in functional mode, where scan_en is held low. The ports are held to the clock
# edge, so that every port is constrained, and their paths are false.
set_input_delay {*}$outside 0 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3]}]
set_output_delay {*}$outside 0 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3]}]
set_input_delay {*}$ring_outside 0 [get_ports scan_in[4]]
set_output_delay {*}$ring_outside 0 [get_ports scan_out[4]]
set_false_path -from [get_ports scan_in[*]]
set_false_path -to [get_ports scan_out[*]]
