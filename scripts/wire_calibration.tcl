# Compare the flow's estimates of wire capacitance with the extracted wires
#
# Reads ESTIMATE_DB (a placed or globally routed database of a level) and sums the wire capacitance of
# up to 300 signal nets whose pins span more than 150 um, as estimated from placement and, where the
# database holds routing guides, from global routing (ESTIMATES, default "placement"), each with the layer RC that the flow uses
# at the typical corner, with the level's calibration (CAP_SCALE overrides it, so that the raw ratio can
# be read). It then
# reads SPEF (the kit's nominal extraction of a routed database of the same netlist) and sums the same
# nets' extracted wire capacitance. Nets missing from either side are left out and counted.
# Run from the project's root, for example:
#   env BLOCK=ispp_plane BUILD=build/ispp_plane SDC=flow/ispp_plane/func.sdc THREADS=2 \
#     ESTIMATE_DB=build/ispp_plane/route_global.odb SPEF=build/ispp_plane/final.spef \
#     openroad -exit -no_init scripts/wire_calibration.tcl
if {$::env(BLOCK) eq "stomp_ispp"} {
  source flow/lib/top_common.tcl
} else {
  source flow/lib/common.tcl
}
set estimate_db $::env(ESTIMATE_DB)
set spef $::env(SPEF)
if {[info exists ::env(CAP_SCALE)]} {
  set ::wire_cap_calibration [dict create placement $::env(CAP_SCALE) global_routing $::env(CAP_SCALE)]
}
set timing_corners {typ}
read_db $estimate_db
read_timing_views

proc wire_cap {name} {
  tee -quiet -variable text [list report_net -digits 4 $name]
  if {![regexp {Wire capacitance: ([0-9.]+(?:[eE][-+]?[0-9]+)?)} $text -> cap]} {
    error "calibration: no wire capacitance reported for $name"
  }
  return $cap
}

# Long signal nets, by the spread of their pins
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

# Nets that the SPEF names (the routed database may have renamed or removed some)
set channel [open $spef]
set spef_nets {}
set names {}
while {[gets $channel line] >= 0} {
  if {[regexp {^\*([0-9]+) (\S+)$} $line -> index name]} {
    dict set names "*$index" $name
  } elseif {[regexp {^\*D_NET (\S+) } $line -> ref]} {
    dict set spef_nets [expr {[dict exists $names $ref] ? [dict get $names $ref] : $ref}] 1
  }
}
close $channel
set kept {}
foreach name $nets {
  if {[dict exists $spef_nets [string map {{[} {\[} {]} {\]}} $name]] || [dict exists $spef_nets $name]} {
    lappend kept $name
  }
}
if {[llength $kept] == 0} {
  error "calibration: none of the [llength $nets] long nets is in $spef"
}

set estimates [expr {[info exists ::env(ESTIMATES)] ? $::env(ESTIMATES) : "placement"}]
foreach estimate $estimates {
  set_parasitic_estimates $estimate
  set cap_scale($estimate) [wire_cap_scale $estimate]
  estimate_parasitics -$estimate
  set sum($estimate) 0.0
  foreach name $kept {
    set sum($estimate) [expr {$sum($estimate) + [wire_cap $name]}]
  }
}
read_spef $spef
set extracted 0.0
foreach name $kept {
  set extracted [expr {$extracted + [wire_cap $name]}]
}
foreach estimate $estimates {
  puts [format "calibration: %d of %d nets over 150 um, %s estimate (capacitance x %.2f) %.4g, extracted %.4g, ratio %.3f" \
    [llength $kept] [llength $nets] $estimate $cap_scale($estimate) $sum($estimate) $extracted [expr {$extracted / $sum($estimate)}]]
}
