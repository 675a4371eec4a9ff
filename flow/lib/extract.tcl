# Parasitic extraction of routed layouts

# Extract the routed wires with the kit's rules, with capacitance scaled to the corner
# The kit's rules are nominal only; the sign-off takes max and min RC as their capacitance times 1.12 and 0.88.
proc extract_corner_parasitics {corner spef} {
  global platform
  if {![info exists ::extraction_corner_defined]} {
    define_process_corner -ext_model_index 0 X
    set ::extraction_corner_defined 1
  }
  extract_parasitics -ext_model_file $platform/IHP_rcx_patterns.rules
  set scale [dict get {slow 1.12 typ 1.0 fast 0.88} $corner]
  adjust_rc -res_factor 1.0 -cc_factor $scale -gndc_factor $scale
  write_spef $spef
  puts "extract: wrote $spef at $corner, capacitance scaled by $scale"
}
