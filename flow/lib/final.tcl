# Final stage
source flow/lib/common.tcl

set timing_corners {slow fast}
set ::clock_tree_built 1
load_stage eco
source flow/lib/extract.tcl

# Write the layout before extraction, which drops the router's patches
save_stage final
write_def $build/final.def
write_verilog $build/final.v
puts "stage: wrote $build/final.def and $build/final.v"

# Extract parasitics with the kit's rules: nominal for the hand-off, scaled for the slow and fast corners
extract_corner_parasitics typ $build/final.spef
foreach name $timing_corners {
  extract_corner_parasitics $name $build/final_$name.spef
  read_spef -corner $name $build/final_$name.spef
}
puts "stage: wrote $build/final.spef and one SPEF a corner"

report_clock_arrivals final
report_hold_buffers
report_timing_summary final
report_design_area
