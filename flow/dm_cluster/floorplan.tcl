source flow/dm_cluster/setup.tcl

read_kit_lefs
read_lef [flow_setting TILE_LEF]
read_kit_libraries SS
read_liberty [flow_setting TILE_LIB_SS]
read_netlist [flow_setting FLOW_NETLIST] $design
read_constraints [flow_setting FLOW_SDC]
set_kit_parasitics
set_kit_dont_use

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

# slots from the tile's size
set tile [[ord::get_db] findMaster $tile_master]
if {$tile eq "NULL"} {
  error "floorplan: no view of $tile_master"
}
set tile_width [expr {double([$tile getWidth]) / $units}]
set tile_height [expr {double([$tile getHeight]) / $units}]

# one tile's share of a framer or FEC bus, from the width of its bit input
set pin_slice 0
foreach mterm [$tile getMTerms] {
  if {[string match {tx_bits_data*} [$mterm getName]]} {
    incr pin_slice
  }
}
if {!$pin_slice} {
  error "floorplan: $tile_master has no tx_bits_data pins"
}

proc on_grid {value} {
  global macro_grid
  format %.3f [expr {$macro_grid * ceil($value / $macro_grid - 1e-6)}]
}

set column_x [list [on_grid $west_band]]
set row_y [list [on_grid $south_band]]
foreach step {1 2} {
  lappend column_x [on_grid [expr {[lindex $column_x end] + $tile_width + $tile_channel}]]
  lappend row_y [on_grid [expr {[lindex $row_y end] + $tile_height + $tile_channel}]]
}

# L-shaped outline, the notch cut out of the northeast, its edges on the site grid
foreach library [[ord::get_db] getLibs] {
  set site [$library findSite $kit_site]
  if {$site ne "NULL"} {
    break
  }
}
set site_width [expr {double([$site getWidth]) / $units}]
set row_height [expr {double([$site getHeight]) / $units}]
set die_width [format %.3f [expr {$site_width * ceil(([lindex $column_x 2] + $tile_width) / $site_width - 1e-6)}]]
set die_height [format %.3f [expr {$row_height * \
  ceil(([lindex $row_y 2] + $tile_height + $north_band) / $row_height - 1e-6)}]]
set notch_x [format %.3f [expr {$site_width * ceil(([lindex $column_x 1] + $tile_width) / $site_width - 1e-6)}]]
# the notch's south edge on the row grid too, or the top rail below it gets no vias
set notch_y [format %.3f [expr {$row_height * floor([lindex $row_y 2] / $row_height + 1e-6)}]]
set outline [list 0 0 $die_width 0 $die_width $notch_y $notch_x $notch_y $notch_x $die_height 0 $die_height]
puts "floorplan: die $die_width x $die_height um, notch from ($notch_x, $notch_y), tile $tile_width x $tile_height um"

# The rows stop one row short of the notch, since a rail on the die's inner edge is cut away with its vias.
set core_notch_y [format %.3f [expr {$notch_y - $row_height}]]
set core [list 0 0 $die_width 0 $die_width $core_notch_y $notch_x $core_notch_y $notch_x $die_height 0 $die_height]
initialize_floorplan -site $kit_site -die_area $outline -core_area $core
source [flow_setting PLATFORM_DIR]/openRoad/make_tracks.tcl

# tiles
set tiles {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $tile_master} {
    lappend tiles $inst
  }
}
if {[llength $tiles] != [llength $tile_slots]} {
  error "floorplan: [llength $tiles] instances of $tile_master for [llength $tile_slots] slots"
}

set tile_index {}
foreach inst $tiles {
  if {![regexp {([0-9]+)} [$inst getName] -> index] || $index >= [llength $tile_slots]} {
    error "floorplan: no slot for [$inst getName]"
  }
  if {[dict exists $tile_index $index]} {
    error "floorplan: [$inst getName] and [[dict get $tile_index $index] getName] share slot $index"
  }
  dict set tile_index $index $inst
  lassign [lindex $tile_slots $index] column row
  place_macro -macro_name [$inst getName] -location [list [lindex $column_x $column] [lindex $row_y $row]] \
    -orientation R0 -exact
  $inst setPlacementStatus FIRM
}

# rows and taps
tapcell -distance $tap_distance -tapcell_master $kit_tap -endcap_master $kit_tap \
  -halo_width_x $tile_halo -halo_width_y $tile_halo

# tile pins by side, from the view
proc pin_side {mterm} {
  set master [$mterm getMaster]
  set box [$mterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
  set distances [list west $x east [expr {[$master getWidth] - $x}] \
    south $y north [expr {[$master getHeight] - $y}]]
  lindex [lsort -real -stride 2 -index 1 $distances] 0
}

set side_of {}
foreach mterm [$tile getMTerms] {
  if {[$mterm getSigType] ni {POWER GROUND}} {
    dict set side_of [$mterm getName] [pin_side $mterm]
  }
}

# regions beside each tile for its skid buffers, clamps and control copies
proc tile_box {index} {
  global tile_slots column_x row_y tile_width tile_height
  lassign [lindex $tile_slots $index] column row
  set x [lindex $column_x $column]
  set y [lindex $row_y $row]
  list $x $y [expr {$x + $tile_width}] [expr {$y + $tile_height}]
}

proc slot_taken {column row} {
  global tile_slots
  expr {[lsearch -exact $tile_slots [list $column $row]] >= 0}
}

proc is_single_stage {inst} {
  set inputs 0
  set outputs 0
  foreach mterm [[$inst getMaster] getMTerms] {
    if {[$mterm getSigType] ne "SIGNAL"} {
      continue
    }
    switch [$mterm getIoType] {
      INPUT { incr inputs }
      OUTPUT { incr outputs }
      default { return 0 }
    }
  }
  expr {$inputs == 1 && $outputs == 1}
}

# which tile and side each of these cells belongs to
set owner {}
dict for {index inst} $tile_index {
  # cells on each tile pin's net, and behind an inverter or buffer that drives or reads it alone
  set near {}
  set tails {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    set side [dict get $side_of [[$iterm getMTerm] getName]]
    set others {}
    foreach far [$net getITerms] {
      if {[$far getInst] ne $inst} {
        lappend others $far
      }
    }
    foreach far $others {
      dict set near [$far getInst] $side
    }
    if {[llength $others] != 1 || ![is_single_stage [[lindex $others 0] getInst]]} {
      continue
    }
    set tail [[lindex $others 0] getInst]
    dict set tails $tail $side
    foreach tail_iterm [$tail getITerms] {
      set tail_net [$tail_iterm getNet]
      if {$tail_net eq "NULL" || $tail_net eq $net || [$tail_net getSigType] ne "SIGNAL"} {
        continue
      }
      foreach far [$tail_net getITerms] {
        if {[$far getInst] ne $tail} {
          dict set near [$far getInst] $side
        }
      }
    }
  }

  # a named cell goes to the side that it meets, the rest of its group to the group's side
  dict for {tail side} $tails {
    dict set owner $tail [list $index $side]
  }
  foreach {pattern placement} $tile_neighbours {
    set prefix [string map [list TILE $index] $pattern]
    set cells {}
    set sides {}
    foreach candidate [$block getInsts] {
      if {[string first $prefix [string map {\\ ""} [$candidate getName]]] != 0 || [dict exists $tails $candidate]} {
        continue
      }
      set side ""
      if {[dict exists $near $candidate]} {
        set side [dict get $near $candidate]
        dict incr sides $side
      }
      lappend cells [list $candidate $side]
    }
    if {![llength $cells]} {
      error "floorplan: no cell is named $prefix*"
    }
    if {$placement ne "pins"} {
      foreach cell $cells {
        dict set owner [lindex $cell 0] [list $index $placement]
      }
      continue
    }
    if {![dict size $sides]} {
      error "floorplan: no cell named $prefix* meets a pin of [$inst getName]"
    }
    set group_side [lindex [lsort -integer -stride 2 -index 1 -decreasing $sides] 0]
    foreach cell $cells {
      lassign $cell candidate side
      dict set owner $candidate [list $index [expr {$side eq "" ? $group_side : $side}]]
    }
  }
}

# Synthesis leaves the gates of these modules unnamed. A gate that only drives cells of one region joins it, so
# that the region does not keep its registers apart from their own logic. So does a clock gate, which must sit
# among its registers, since its enable arrives the subtree's delay later than theirs.
foreach pass {1 2 3} {
  foreach candidate [$block getInsts] {
    set master [$candidate getMaster]
    if {[dict exists $owner $candidate] || [$master isBlock] || ([$master isSequential] && ![regexp {^ICG} [$master getName]])} {
      continue
    }
    set keys {}
    foreach iterm [$candidate getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
        continue
      }
      foreach far [[$iterm getNet] getITerms] {
        if {[$far getInst] ne $candidate} {
          lappend keys [expr {[dict exists $owner [$far getInst]] ? [dict get $owner [$far getInst]] : "none"}]
        }
      }
    }
    set keys [lsort -unique $keys]
    if {[llength $keys] == 1 && $keys ne "none"} {
      dict set owner $candidate [lindex $keys 0]
    }
  }
}

set members {}
dict for {cell key} $owner {
  dict lappend members $key $cell
}

dict for {key cells} $members {
  lassign $key index side
  lassign [lindex $tile_slots $index] column row
  lassign [tile_box $index] x_low y_low x_high y_high
  set below [slot_taken $column [expr {$row - 1}]]
  set above [slot_taken $column [expr {$row + 1}]]
  set west_low [expr {$x_low - $tile_channel + ([slot_taken [expr {$column - 1}] $row] ? $tile_halo : 0)}]
  set south_low [expr {$y_low - $tile_channel + ($below ? $tile_halo + $shared_north_depth : 0)}]
  set north_high [expr {$y_high + ($above ? $tile_halo + $shared_north_depth : $north_band)}]
  set boxes [dict create \
    west [list $west_low $y_low [expr {$x_low - $tile_halo}] $y_high] \
    south [list $x_low $south_low $x_high [expr {$y_low - $tile_halo}]] \
    north [list $x_low [expr {$y_high + $tile_halo}] $x_high $north_high]]

  lassign [dict get $boxes $side] x1 y1 x2 y2
  set region [odb::dbRegion_create $block "tile_${index}_$side"]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region [expr {round($x1 * $units)}] [expr {round($y1 * $units)}] \
    [expr {round($x2 * $units)}] [expr {round($y2 * $units)}]
  foreach cell $cells {
    $region addInst $cell
  }
  puts [format "floorplan: region tile_%d_%s (%.3f %.3f %.3f %.3f) holds %d cells" $index $side $x1 $y1 $x2 $y2 \
    [llength $cells]]
}

# scan flops, which keep their regions
source flow/scan/swap.tcl

# pins, a tile's slice of every bus side by side, the single ports in the middle
proc bus_order {patterns {slice 0}} {
  set slices {}
  set singles {}
  foreach pattern $patterns {
    set bits {}
    foreach port [get_ports $pattern] {
      set name [get_full_name $port]
      if {[regexp {\[([0-9]+)\]$} $name -> index]} {
        lappend bits [list $index $name]
      } else {
        lappend singles $name
      }
    }
    if {![llength $bits] && [lsearch -exact $singles $pattern] < 0} {
      error "pins: no port matches $pattern"
    }
    foreach bit [lsort -integer -index 0 $bits] {
      lassign $bit index name
      dict lappend slices [expr {$slice ? $index / $slice : 0}] $name
    }
  }
  set ordered {}
  set middle [expr {[dict size $slices] / 2}]
  dict for {number names} $slices {
    if {$number == $middle} {
      lappend ordered {*}$singles
      set singles {}
    }
    lappend ordered {*}$names
  }
  concat $ordered $singles
}

# even spacing on free tracks of the layer, between low and high along an edge at a fixed coordinate, from the
# high end where the bus order runs backwards
proc place_edge_pins {patterns edge at low high layer {order forward}} {
  global units pin_corner pin_slice
  set grid [[ord::get_db_block] findTrackGrid [[ord::get_db_tech] findLayer $layer]]
  if {$edge eq "west"} {
    set tracks [$grid getGridY]
  } else {
    set tracks [$grid getGridX]
  }
  set ports [bus_order $patterns [expr {$edge eq "north" ? 0 : $pin_slice}]]

  # A pin beside an M5 supply strap cuts the strap short of the edge row, whose rail on the die's edge then gets
  # no via there and feeds its cells along M1 alone. Pins on M5 keep clear of the straps.
  global strap_width strap_spacing strap_pitch strap_offset strap_clearance
  if {$layer eq "M5"} {
    set pair [expr {2 * $strap_width + $strap_spacing}]
    set clear {}
    foreach track $tracks {
      set phase [expr {fmod(double($track) / $units - $strap_offset + $strap_width / 2 + $strap_clearance, $strap_pitch)}]
      if {$phase >= $pair + 2 * $strap_clearance} {
        lappend clear $track
      }
    }
    set tracks $clear
  }

  if {$order eq "backward"} {
    set ports [lreverse $ports]
  }
  set first [expr {($low + $pin_corner) * $units}]
  set step [expr {($high - $low - 2 * $pin_corner) * $units / [llength $ports]}]
  set taken {}
  set index 0
  foreach port $ports {
    set wanted [expr {$first + ($index + 0.5) * $step}]
    set best ""
    foreach track $tracks {
      if {$track in $taken} {
        continue
      }
      if {$best eq "" || abs($track - $wanted) < abs($best - $wanted)} {
        set best $track
      }
    }
    lappend taken $best
    set along [expr {double($best) / $units}]
    if {$edge eq "west"} {
      set location [list $at $along]
    } else {
      set location [list $along $at]
    }
    place_pin -pin_name $port -layer $layer -location $location -force_to_die_boundary
    incr index
  }
}

place_edge_pins $west_ports west 0 0 $die_height $side_pin_layer
place_edge_pins $south_ports south 0 0 $die_width $end_pin_layer backward
place_edge_pins $north_ports north $die_height 0 $notch_x $end_pin_layer

# the clock enters at the notch's inner corner, nearest the middle of the tiles
# The notch's edge lies inside the die's box, where the pin placer's snap to the boundary would move it away.
set grid [$block findTrackGrid [[ord::get_db_tech] findLayer $end_pin_layer]]
set wanted [expr {($notch_x + $pin_corner) * $units}]
set best ""
foreach track [$grid getGridX] {
  if {$best eq "" || abs($track - $wanted) < abs($best - $wanted)} {
    set best $track
  }
}
place_pin -pin_name $clock_port -layer $end_pin_layer -pin_size {0.024 0.4} \
  -location [list [expr {double($best) / $units}] [expr {$notch_y - 0.2}]]

# The tile's view holds no obstruction for its own signal wires, so the layers that it routes on are blocked
# over each tile, for the grid's straps and the router alike, and only M7 crosses it. An edge strip as deep as
# the pins plus two pitches stays open around each pin, for the wire that reaches it from outside.
set tile_layers {M1 M2 M3 M4 M5 M6}
foreach inst $tiles {
  set tile [[$inst getBBox] getBox]
  set tile_x1 [$tile xMin]
  set tile_y1 [$tile yMin]
  set tile_x2 [$tile xMax]
  set tile_y2 [$tile yMax]
  foreach layer_name $tile_layers {
    set layer [[ord::get_db_tech] findLayer $layer_name]
    set margin [expr {2 * [$layer getPitch]}]

    # pins of this layer by edge, as intervals along it
    set pins {west {} east {} south {} north {}}
    set depth 0
    foreach iterm [$inst getITerms] {
      foreach geometry [$iterm getGeometries] {
        lassign $geometry pin_layer box
        if {$pin_layer ne $layer} {
          continue
        }
        if {[$box xMin] == $tile_x1} {
          dict lappend pins west [list [$box yMin] [$box yMax]]
          set depth [expr {max($depth, [$box dx])}]
        } elseif {[$box xMax] == $tile_x2} {
          dict lappend pins east [list [$box yMin] [$box yMax]]
          set depth [expr {max($depth, [$box dx])}]
        } elseif {[$box yMin] == $tile_y1} {
          dict lappend pins south [list [$box xMin] [$box xMax]]
          set depth [expr {max($depth, [$box dy])}]
        } elseif {[$box yMax] == $tile_y2} {
          dict lappend pins north [list [$box xMin] [$box xMax]]
          set depth [expr {max($depth, [$box dy])}]
        } else {
          error "floorplan: a pin of [$inst getName] on $layer_name lies off its edges"
        }
      }
    }
    set strip [expr {$depth ? $depth + $margin : 0}]

    # the inside, then each edge strip between the pins' openings
    odb::dbObstruction_create $block $layer [expr {$tile_x1 + $strip}] [expr {$tile_y1 + $strip}] \
      [expr {$tile_x2 - $strip}] [expr {$tile_y2 - $strip}]
    if {!$strip} {
      continue
    }
    dict for {edge intervals} $pins {
      switch $edge {
        west {
          set along [list [expr {$tile_y1 + $strip}] [expr {$tile_y2 - $strip}]]
          set across [list $tile_x1 [expr {$tile_x1 + $strip}]]
        }
        east {
          set along [list [expr {$tile_y1 + $strip}] [expr {$tile_y2 - $strip}]]
          set across [list [expr {$tile_x2 - $strip}] $tile_x2]
        }
        south {
          set along [list $tile_x1 $tile_x2]
          set across [list $tile_y1 [expr {$tile_y1 + $strip}]]
        }
        north {
          set along [list $tile_x1 $tile_x2]
          set across [list [expr {$tile_y2 - $strip}] $tile_y2]
        }
      }
      lassign $along start end
      set pieces {}
      foreach interval [lsort -integer -index 0 $intervals] {
        lassign $interval low high
        lappend pieces [list $start [expr {$low - $margin}]]
        set start [expr {max($start, $high + $margin)}]
      }
      lappend pieces [list $start $end]
      lassign $across near far
      foreach piece $pieces {
        lassign $piece low high
        if {$high <= $low} {
          continue
        }
        if {$edge in {west east}} {
          odb::dbObstruction_create $block $layer $near $low $far $high
        } else {
          odb::dbObstruction_create $block $layer $low $near $high $far
        }
      }
    }
  }
}

# supplies: the tiles on their own rail through their M7 pins, the top on VDD
# The first rule that matches a pin decides its net, so the tiles' rules come first.
foreach inst $tiles {
  set name [regsub -all {[][\\.*+?(){}^$|]} [$inst getName] {\\&}]
  add_global_connection -net $tile_supply -inst_pattern "^${name}\$" -pin_pattern "^${kit_supply}\$" -power
}
add_global_connection -net $kit_supply -pin_pattern "^${kit_supply}\$" -power
add_global_connection -net $kit_ground -pin_pattern "^${kit_ground}\$" -ground
global_connect
foreach inst $tiles {
  set net [[$inst findITerm $kit_supply] getNet]
  if {$net eq "NULL" || [$net getName] ne $tile_supply} {
    error "floorplan: [$inst getName] is not on $tile_supply"
  }
}
set_voltage_domain -name CORE -power $kit_supply -ground $kit_ground -secondary_power $tile_supply

# top grid: rails, M5 straps, and the M8 and M9 mesh of all three nets
define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M5 -width $strap_width -spacing $strap_spacing -pitch $strap_pitch \
  -offset $strap_offset -nets [list $kit_supply $kit_ground]

# A tile pitch holds a whole number of M8 groups, so that every channel between tile rows, and the north band,
# holds a full VDD and VSS strap over its rows. A channel that misses a net gets thin strips from the grid builder,
# which break the M8 spacing rules.
set tile_pitch [expr {[lindex $row_y 1] - [lindex $row_y 0]}]
set mesh_pitch [format %.3f [expr {$tile_pitch / $mesh_groups_per_tile}]]
set mesh_spacing [format %.3f [expr {0.004 * floor(($mesh_pitch / [llength $supply_nets] - $mesh_width) / 0.004)}]]
set channel_middle [expr {([lindex $row_y 0] + $tile_height + [lindex $row_y 1]) / 2}]
set mesh_offset [format %.3f [expr {fmod($channel_middle - ($mesh_width + $mesh_spacing) / 2, $mesh_pitch)}]]
puts "floorplan: M8 groups of $supply_nets every $mesh_pitch um from $mesh_offset um"
add_pdn_stripe -grid top -layer M8 -width $mesh_width -spacing $mesh_spacing -pitch $mesh_pitch \
  -offset $mesh_offset -nets $supply_nets
add_pdn_stripe -grid top -layer M9 -width 1.6 -pitch 12.0 -offset 1.0 -nets $supply_nets
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}

# the stock M6-M7 cuts in this stack stand 34 nm apart, where the rule deck wants 45
add_pdn_connect -grid top -layers {M5 M8} -cut_pitch {0.078 0.078} -max_rows $stack_rows
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch {0.114 0.114}

# tiles join the mesh from their M7 straps
define_pdn_grid -name tiles -macro -cells $tile_master -voltage_domains CORE -grid_over_boundary \
  -halo [list $tile_halo $tile_halo $tile_halo $tile_halo]
add_pdn_connect -grid tiles -layers {M7 M8}
pdngen
global_connect

check_supplies $supply_nets
check_tile_straps
check_constraints open
report_stage floorplan
save_stage floorplan
write_def [stage_folder]/floorplan.def
