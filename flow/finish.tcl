source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/fill_stream.tcl

set ::clock_tree_built 1
open_stage $run/route.odb
set_propagated_clock [all_clocks]

# fill
fill_routed

# views
write_stage final
write_verilog $run/final.v
write_def $run/final.def
write_abstract_lef -bloat_occupied_layers $run/final.lef

# stream
stream_stage final

# picture
exec openroad -python -no_splash $::env(FLOW_DIR)/image.py $run/final.odb $reports/final.png >& $run/logs/image_final.log

# reports
# timing from the routed wires, with the kit's extraction rules
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $kit/rcx_patterns.rules
report_stage_timing final
tee -file $reports/final_area.rpt -quiet [list report_design_area]
report_cell_usage -verbose -file $reports/final_cells.rpt
