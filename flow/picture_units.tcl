# picture of the final cluster with the top's cells coloured by unit, in OpenROAD's display (run with -gui)
foreach lef $::env(PICTURE_LEFS) {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)
set block [ord::get_db_block]

proc is_logic {inst} {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE"} {
    return 0
  }
  return [expr {![string match *TAP* [$master getName]]}]
}

# units by register and module names, each with its highlight group and that group's colour
set units {
  {0 green "ports and queues" {u_bit_dist.u_port* u_amp_dist.u_port* u_bit_merge.u_port* u_amp_merge.u_port*}}
  {1 yellow "skid buffers" {u_bit_dist.g_tile* u_amp_dist.g_tile* u_bit_merge.g_tile* u_amp_merge.g_tile*}}
  {2 cyan "distribution, merge" {u_bit_dist.* u_amp_dist.* u_bit_merge.* u_amp_merge.*}}
  {3 magenta "bypass" {u_bypass.*}}
  {4 red "ring, configuration" {u_ring_node.* u_config.* u_config_clk.* u_ring_reset_sync.*}}
  {7 #5060ff "clamps, power control" {g_tile*u_clamp* u_power_ctrl.*}}
}
set unit [dict create]
foreach inst [$block getInsts] {
  if {![is_logic $inst]} continue
  set name [$inst getName]
  foreach entry $units {
    lassign $entry group colour label patterns
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        dict set unit $name $group
        break
      }
    }
    if {[dict exists $unit $name]} break
  }
}

# Synthesis renames the gates between registers, and repair adds buffers, so each of these takes the
# unit of the nearest named cell along its nets. Wide nets (resets, enables) and clock nets are not followed.
set queue [dict keys $unit]
set head 0
while {$head < [llength $queue]} {
  set name [lindex $queue $head]
  incr head
  set group [dict get $unit $name]
  foreach iterm [[$block findInst $name] getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    set pins [$net getITerms]
    if {[llength $pins] > 40} continue
    foreach pin $pins {
      set other [$pin getInst]
      set other_name [$other getName]
      if {[dict exists $unit $other_name] || [string match clkbuf* $other_name] || ![is_logic $other]} continue
      dict set unit $other_name $group
      lappend queue $other_name
    }
  }
}

set counts [dict create]
dict for {name group} $unit {
  dict incr counts $group
  gui::highlight_inst $name $group
}
set logic 0
foreach inst [$block getInsts] {
  if {[is_logic $inst] && ![string match *FILLER* [$inst getName]]} {
    incr logic
  }
}
puts "top cells $logic, coloured [dict size $unit]"

# legend in the notch, tile names in the tiles
set die [$block getDieArea]
set right [expr {[$die xMax] / 1000.0}]
set top [expr {[$die yMax] / 1000.0}]
# The legend starts at the notch's west edge, the left end of the die's top edge that lies east of the rest.
set notch_x $right
set points [[$block getDieAreaPolygon] getPoints]
for {set index 0} {$index < [$points size]} {incr index} {
  set x [[$points get $index] getX]
  set y [[$points get $index] getY]
  if {$y == [$die yMax] && $x > [$die xMin]} {
    set notch_x [expr {min($notch_x, $x / 1000.0)}]
  }
}
set row [expr {$top - 12}]
foreach entry $units {
  lassign $entry group colour label patterns
  set count [expr {[dict exists $counts $group] ? [dict get $counts $group] : 0}]
  puts "unit $label: $count cells"
  gui::add_label [expr {$notch_x + 5}] $row "$label ($count)" "left center" $colour 10
  set row [expr {$row - 12}]
}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  regexp {\[([0-9]+)\\?\]} [$inst getName] match index
  gui::add_label [expr {([$box xMin] + [$box xMax]) / 2000.0}] [expr {([$box yMin] + [$box yMax]) / 2000.0}] \
    "tile $index" "center" "gray" 11
}

set display {}
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getType] ni {ROUTING CUT}} continue
  lappend display -display_option [list "Layers/[$layer getName]" false]
}
# the display stays open after an error, so end here with a failure
# a margin round the die, so that the tiles on its east and north edges show their own edges
set margin 4
set failed [catch {save_image -resolution $::env(PICTURE_RESOLUTION) \
  -area [list -$margin -$margin [expr {$right + $margin}] [expr {$top + $margin}]] \
  {*}$display \
  -display_option {Nets/Signal false} \
  -display_option {Nets/Clock false} \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option {Misc/Instances/Names false} \
  -display_option {Misc/Instances/Pins false} \
  -display_option {Misc/Instances/Blockages false} \
  -display_option [list "Instances/Physical/Fill cell" false] \
  $::env(PICTURE_PNG)} message]
if {$failed} {
  puts "picture: $message"
  exit 1
}
exit
