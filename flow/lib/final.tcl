# Final stage
source flow/lib/common.tcl

set timing_corners {slow fast}
set ::clock_tree_built 1
load_stage eco

# Write the layout before extraction, which drops the router's patches
save_stage final
write_def $build/final.def
write_verilog $build/final.v
puts "stage: wrote $build/final.def and $build/final.v"

# Extract parasitics with the kit's rules, at both corners
set rules $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
define_process_corner -ext_model_index 0 $rules
set ::extraction_corner_defined 1
extract_parasitics -ext_model_file $rules
write_spef $build/final.spef
puts "stage: wrote $build/final.spef"

# Write the slow and fast extractions for the partition's timing views and the report below
source flow/lib/extract.tcl
foreach name $timing_corners {
  extract_corner_parasitics $name $build/final_$name.spef
}
foreach name $timing_corners {
  read_spef -corner $name $build/final_$name.spef
}

report_clock_arrivals final
report_hold_buffers
report_timing_summary final
report_design_area
