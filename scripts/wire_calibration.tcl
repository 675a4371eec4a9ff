# Compare the flow's placement estimate of wire capacitance with the extracted wires
# Reads a level's final database and SPEF, and sums the wire capacitance of up to 300 signal nets
# whose pins span more than 150 um, first as estimated from placement with the platform's layer RC,
# then as annotated from the SPEF. Run from the project's root:
#   env BLOCK=ispp_plane BUILD=build/ispp_plane SDC=flow/ispp_plane/func.sdc THREADS=2 \
#     openroad -exit -no_init scripts/wire_calibration.tcl
source flow/lib/common.tcl
read_db $build/final.odb
read_timing_views
source $platform/setRC.tcl
set_routing_layers -signal $signal_layers

proc wire_cap {name} {
  tee -quiet -variable text [list report_net -digits 4 $name]
  if {![regexp {Wire capacitance: ([0-9.]+)} $text -> cap]} {
    error "calibration: no wire capacitance reported for $name"
  }
  return $cap
}

set nets {}
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] < 2} {
    continue
  }
  set box [$net getTermBBox]
  if {[$box dx] + [$box dy] < 150000} {
    continue
  }
  lappend nets [$net getName]
  if {[llength $nets] >= 300} {
    break
  }
}
if {[llength $nets] == 0} {
  error "calibration: no net spans 150 um"
}
estimate_parasitics -placement
set estimated 0.0
foreach name $nets {
  set estimated [expr {$estimated + [wire_cap $name]}]
}
read_spef $build/final.spef
set extracted 0.0
foreach name $nets {
  set extracted [expr {$extracted + [wire_cap $name]}]
}
puts [format "calibration: %d nets over 150 um, placement estimate %.4g, extracted %.4g, ratio %.3f" \
  [llength $nets] $estimated $extracted [expr {$extracted / $estimated}]]
