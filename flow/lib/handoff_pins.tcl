# Hand-off pin order
source flow/lib/common.tcl

set handoff $::env(HANDOFF)
set output $handoff/${design}_pins.tsv
puts "handoff: reading $build/final.odb"
read_db $build/final.odb
set block_db [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set die [$block_db getDieArea]

# Find each signal pin's edge from the die boundary its shape touches
set rows {}
foreach bterm [$block_db getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set bpins [$bterm getBPins]
  if {[llength $bpins] != 1 || [llength [[lindex $bpins 0] getBoxes]] != 1} {
    error "handoff: pin [$bterm getName] has [llength $bpins] placements, expected one shape"
  }
  set box [lindex [[lindex $bpins 0] getBoxes] 0]
  if {[$box yMin] == [$die yMin]} {
    set edge south
  } elseif {[$box yMax] == [$die yMax]} {
    set edge north
  } elseif {[$box xMin] == [$die xMin]} {
    set edge west
  } elseif {[$box xMax] == [$die xMax]} {
    set edge east
  } else {
    error "handoff: pin [$bterm getName] is not on the die boundary"
  }
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set along [expr {$edge in {south north} ? $x : $y}]
  lappend rows [list $edge $along [$bterm getName] [string tolower [$bterm getIoType]] \
    [[$box getTechLayer] getName] $x $y [expr {[$box xMax] - [$box xMin]}] [expr {[$box yMax] - [$box yMin]}]]
}

# Number the pins of each edge, west to east along south and north, south to north along west and east
set channel [open $output w]
puts $channel [join {pin direction edge order layer x_um y_um width_um height_um} "\t"]
set counts {}
foreach edge {south north west east} {
  set order 0
  foreach row [lsort -integer -index 1 [lsearch -all -inline -index 0 $rows $edge]] {
    lassign $row edge along name direction layer x y width height
    puts $channel [join [list $name $direction $edge [incr order] $layer \
      [format %.3f [expr {double($x) / $dbu}]] [format %.3f [expr {double($y) / $dbu}]] \
      [format %.3f [expr {double($width) / $dbu}]] [format %.3f [expr {double($height) / $dbu}]]] "\t"]
  }
  lappend counts "$order $edge"
}
close $channel
puts "handoff: wrote $output, [llength $rows] pins: [join $counts {, }]"
