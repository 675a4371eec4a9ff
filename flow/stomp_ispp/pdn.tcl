# Top power grid

set block_db [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

proc microns {value} {
  global dbu
  return [expr {double($value) / $dbu}]
}

# Connect cell and partition supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Find the partitions and their TopMetal1 supply pins
set partition_insts {}
foreach name $planes {
  lappend partition_insts [$block_db findInst $name]
}
set partition_master [[lindex $partition_insts 0] getMaster]
set partition_top [[[lindex $partition_insts 0] getBBox] yMax]
foreach net {VDD VSS} {
  set edges {}
  foreach mpin [[$partition_master findMTerm $net] getMPins] {
    foreach box [$mpin getGeometry] {
      if {[[$box getTechLayer] getName] eq $strip_strap_layer && [$box yMax] == [$partition_master getHeight]} {
        lappend edges [microns [$box xMin]]
      }
    }
  }
  set edges [lsort -real -unique $edges]
  dict set supply_pins $net $edges
  puts "pdn: $net has [llength $edges] $strip_strap_layer pins per partition from x = [lindex $edges 0] um"
}
set vss_edges [dict get $supply_pins VSS]
set vdd_edges [dict get $supply_pins VDD]
set pin_pitch [expr {[lindex $vss_edges 1] - [lindex $vss_edges 0]}]
set pin_pairs [expr {min([llength $vss_edges], [llength $vdd_edges])}]
set first_vss [lindex $vss_edges 0]
set vss_to_vdd [expr {[lindex $vdd_edges 0] - $first_vss}]
if {$vss_to_vdd <= $strip_strap_width} {
  error "pdn: expected each partition's first VSS pin west of its first VDD pin"
}

# Core grid with Metal1 rails
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins

# Extend every partition supply pin north through the strip, so the strip mesh lands on its north end
# pdngen takes an offset to the strap's center line.
foreach inst $partition_insts {
  set x [expr {[microns [[$inst getBBox] xMin]] + $first_vss + $strip_strap_width / 2}]
  add_pdn_stripe -grid core -layer $strip_strap_layer -width $strip_strap_width -pitch $pin_pitch \
    -spacing [expr {$vss_to_vdd - $strip_strap_width}] -offset $x -number_of_straps $pin_pairs -starts_with GROUND
}

# Run one TopMetal1 pair down every gap beside a partition, to feed the port strip
set gap [microns [[[lindex $partition_insts 0] getBBox] xMin]]
set partition_pitch [expr {[microns [[[lindex $partition_insts 1] getBBox] xMin]] - $gap}]
set gap_margin 3.0
set gap_spacing [expr {$gap - 2 * $gap_strap_width - 2 * $gap_margin}]
add_pdn_stripe -grid core -layer $strip_strap_layer -width $gap_strap_width -pitch $partition_pitch \
  -spacing $gap_spacing -offset [expr {$gap_margin + $gap_strap_width / 2}] -number_of_straps 5 -starts_with GROUND

# Lay the TopMetal2 mesh over the partitions and the strip, its last pair at the north edge
set core [$block_db getCoreArea]
set core_bottom [microns [$core yMin]]
set core_top [microns [$core yMax]]
set partition_y [microns [[[lindex $partition_insts 0] getBBox] yMin]]
set mesh_spacing [expr {$mesh_pitch / 2 - $mesh_width}]
set north_pair [expr {$core_top - 1.0 - 2 * $mesh_width - $mesh_spacing}]
set mesh_offset [expr {$north_pair - $core_bottom - floor(($north_pair - $partition_y - 1.0) / $mesh_pitch) * $mesh_pitch + $mesh_width / 2}]
add_pdn_stripe -grid core -layer $mesh_layer -width $mesh_width -pitch $mesh_pitch -spacing $mesh_spacing -offset $mesh_offset -starts_with GROUND

# Lay a thinner TopMetal2 pair along the port strip
# Its straps are wider than 5 um and run the die's width, so they keep the kit's 5 um space beside wide
# TopMetal2 (rule TM2.bR) between them. The VDD strap reaches 21.78 um, 11.38 um below the mesh's first strap.
set port_width 6.0
set port_spacing $wide_space
add_pdn_stripe -grid core -layer $mesh_layer -width $port_width -pitch $mesh_pitch -spacing $port_spacing -offset [expr {1.0 + $port_width / 2}] -number_of_straps 1 -starts_with GROUND

add_pdn_connect -grid core -layers [list Metal1 $strip_strap_layer] -max_columns 2
add_pdn_connect -grid core -layers [list $strip_strap_layer $mesh_layer]

# Join each partition from TopMetal2 through its own TopMetal1 pins
define_pdn_grid -name partitions -macro -cells $partition -halo 0 -voltage_domains CORE
add_pdn_connect -grid partitions -layers [list $strip_strap_layer $mesh_layer]

# Leave the block pins to the taps below, since pdngen would pin every strap and rail end on the west and east edges
pdngen -dont_add_pins -failed_via_report $build/reports/pdn_failed_vias.rpt

# Land the strip straps on the partition pins
# pdngen ends each strap at its last via, a row above the partition, so the strap is drawn on down
# to the partition edge, where it meets the north end of the pin below it.
set landed 0
foreach net {VDD VSS} {
  set net_db [$block_db findNet $net]
  foreach swire [$net_db getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne $strip_strap_layer || [$box getDX] != round($strip_strap_width * $dbu)} {
        continue
      }
      foreach inst $partition_insts {
        set bounds [$inst getBBox]
        if {[$box xMin] >= [$bounds xMin] && [$box xMax] <= [$bounds xMax] && [$box yMin] > [$bounds yMax]} {
          odb::dbSBox_create $swire [$box getTechLayer] [$box xMin] [$bounds yMax] [$box xMax] [$box yMin] STRIPE
          incr landed
        }
      }
    }
  }
}
puts "pdn: $landed strip straps drawn down onto partition pins"

# Break the north VDD strap around each VSS tap, so that the VSS tap can rise through it to the edge
# The gaps are cut after pdngen, which would trim a strap it cut itself back to its last via.
set layer [[ord::get_db_tech] findLayer $mesh_layer]
set die_width [microns [[$block_db getDieArea] xMax]]
set die_top [microns [[$block_db getDieArea] yMax]]
set vdd_bottom [expr {$north_pair + $mesh_width + $mesh_spacing}]
set strap_bottom [expr {round($vdd_bottom * $dbu)}]
set strap_top [expr {round(($vdd_bottom + $mesh_width) * $dbu)}]
# The gap on either side of a VSS tap is the mesh's own 5 um, the kit's space beside wide TopMetal2
set tap_gap $mesh_spacing
set gaps {}
for {set tap 0} {$tap < $tap_count} {incr tap} {
  set center [expr {$die_width * (2 * $tap + 1) / (2.0 * $tap_count)}]
  set vss_left [expr {$center - $tap_gap / 2 - $tap_width}]
  lappend gaps [list [expr {round(($vss_left - $tap_gap) * $dbu)}] [expr {round(($vss_left + $tap_width + $tap_gap) * $dbu)}]]
}
set north_strap {}
set gap_vias {}
foreach swire [[$block_db findNet VDD] getSWires] {
  foreach box [$swire getWires] {
    if {![$box isVia]} {
      if {[$box getTechLayer] eq $layer && [$box yMin] == $strap_bottom && [$box yMax] == $strap_top} {
        lappend north_strap $box
      }
      continue
    }
    if {[$box yMin] < $strap_bottom || [$box yMax] > $strap_top} {
      continue
    }
    set via [$box getTechVia]
    if {$via eq "NULL"} {
      set via [$box getBlockVia]
    }
    if {[$via getTopLayer] ne $layer} {
      continue
    }
    foreach gap $gaps {
      if {[$box xMax] > [lindex $gap 0] && [$box xMin] < [lindex $gap 1]} {
        lappend gap_vias $box
        break
      }
    }
  }
}
if {[llength $north_strap] != 1} {
  error "pdn: expected one north VDD strap on $mesh_layer at y = $vdd_bottom um, found [llength $north_strap]"
}
set strap [lindex $north_strap 0]
set swire [$strap getSWire]
set west [$strap xMin]
set east [$strap xMax]
odb::dbSBox_destroy $strap
foreach via $gap_vias {
  odb::dbSBox_destroy $via
}
foreach gap $gaps {
  odb::dbSBox_create $swire $layer $west $strap_bottom [lindex $gap 0] $strap_top STRIPE
  set west [lindex $gap 1]
}
odb::dbSBox_create $swire $layer $west $strap_bottom $east $strap_top STRIPE
puts "pdn: north VDD strap broken at $tap_count gaps, [llength $gap_vias] vias in them removed"

# Run a TopMetal2 tap of each rail up to the north edge at every odd twelfth of the width
# The VSS tap rises from its strap through the gap, and the VDD tap from its strap just east of the gap.
# Each is a stripe and the block pin over it, and pdngen added no other pins.
foreach net {VSS VDD} {
  set net_db [$block_db findNet $net]
  set swire [lindex [$net_db getSWires] 0]
  set bterm [$block_db findBTerm $net]
  if {$bterm eq "NULL"} {
    set bterm [odb::dbBTerm_create $net_db $net]
  }
  $bterm setIoType INOUT
  $bterm setSigType [$net_db getSigType]
  $bterm setSpecial
  for {set tap 0} {$tap < $tap_count} {incr tap} {
    set center [expr {$die_width * (2 * $tap + 1) / (2.0 * $tap_count)}]
    if {$net eq "VSS"} {
      set left [expr {$center - $tap_gap / 2 - $tap_width}]
      set bottom $north_pair
    } else {
      set left [expr {$center + $tap_gap / 2}]
      set bottom $vdd_bottom
    }
    set box [list [expr {round($left * $dbu)}] [expr {round($bottom * $dbu)}] [expr {round(($left + $tap_width) * $dbu)}] [expr {round($die_top * $dbu)}]]
    odb::dbSBox_create $swire $layer {*}$box STRIPE
    set bpin [odb::dbBPin_create $bterm]
    odb::dbBox_create $bpin $layer {*}$box
    $bpin setPlacementStatus FIRM
    puts [format "pdn: %s tap %d from x = %.2f to %.2f um, y = %.2f um to the north edge on %s" $net $tap $left [expr {$left + $tap_width}] $bottom $mesh_layer]
  }
}

# Stop on TopMetal2 supply shapes closer than the kit's wide-metal space (rule TM2.bR): two shapes that
# do not touch, one of them wider than 5 um, facing each other over more than 50 um at under 5 um apart.
# This is the stage's own guard on the boxes it drew; the kit's DRC deck judges the layout.
set wide [expr {round($wide_width * $dbu)}]
set space [expr {round($wide_space * $dbu)}]
set run_over [expr {round($wide_run * $dbu)}]
set boxes {}
foreach net {VDD VSS} {
  foreach swire [[$block_db findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [$box getTechLayer] eq $layer} {
        lappend boxes [list $net [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
}
set close 0
for {set i 0} {$i < [llength $boxes]} {incr i} {
  lassign [lindex $boxes $i] net_a ax0 ay0 ax1 ay1
  for {set j [expr {$i + 1}]} {$j < [llength $boxes]} {incr j} {
    lassign [lindex $boxes $j] net_b bx0 by0 bx1 by1
    if {min($ax1 - $ax0, $ay1 - $ay0) <= $wide && min($bx1 - $bx0, $by1 - $by0) <= $wide} {
      continue
    }
    # Gap and facing run across x and along x
    set gap_x [expr {max($ax0, $bx0) - min($ax1, $bx1)}]
    set gap_y [expr {max($ay0, $by0) - min($ay1, $by1)}]
    if {$gap_y > 0 && $gap_x < 0} {
      set gap $gap_y
      set facing [expr {-$gap_x}]
    } elseif {$gap_x > 0 && $gap_y < 0} {
      set gap $gap_x
      set facing [expr {-$gap_y}]
    } else {
      continue
    }
    if {$gap < $space && $facing > $run_over} {
      puts [format "pdn: %s %s shapes %.2f um apart over %.2f um, at (%.2f, %.2f)" $net_a $net_b \
        [microns $gap] [microns $facing] [microns [expr {(max($ax0, $bx0) + min($ax1, $bx1)) / 2}]] \
        [microns [expr {(max($ay0, $by0) + min($ay1, $by1)) / 2}]]]
      incr close
    }
  }
}
if {$close > 0} {
  error "pdn: $close pairs of $mesh_layer supply shapes closer than $wide_space um beside a shape wider than $wide_width um"
}
puts "pdn: [llength $boxes] $mesh_layer supply shapes keep $wide_space um beside those wider than $wide_width um"
