# Stitches a level's scan chains again once its clock tree is built, ordered by clock-tree leaf and then by place.
# Each chain keeps its number, scan ports and clock; the chains of a clock are cut from one walk over that clock's
# tree, so their lengths differ by at most one flop. The walk takes the tree depth first, each net's loads nearest
# first from where the walk stands, so that consecutive flops share all of their clock path but the last nets.
# Needs scan_chains {clock {numbers} ...} and the chains of stitch.tcl, each ending in repeaters at its scan_out port.
set block [ord::get_db_block]
set db [ord::get_db]
set report_folder [stage_folder]/reports

proc restitch_plain {inst} {
  string map {\\ ""} [$inst getName]
}

proc restitch_centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]
}

proc restitch_is_repeater {master} {
  regexp {^(BUF|INV|CKINV)} [$master getName]
}

# the loads of a clock net: scan flops stand for themselves, repeaters and gates for their subtrees
proc restitch_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$inst findITerm SI] ne "NULL" && [[$iterm getMTerm] getName] eq "CLK"} {
      lappend loads [list flop $inst]
    } elseif {[restitch_is_repeater $master] || [regexp {^ICG} [$master getName]]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend loads [list net [$output getNet] $inst]
        }
      }
    }
  }
  return $loads
}

# the mean place of a subtree's flops, cached by net
proc restitch_subtree_centre {net} {
  global restitch_centres
  set key [$net getName]
  if {[dict exists $restitch_centres $key]} {
    return [dict get $restitch_centres $key]
  }
  set sx 0.0
  set sy 0.0
  set count 0
  foreach load [restitch_loads $net] {
    if {[lindex $load 0] eq "flop"} {
      lassign [restitch_centre [lindex $load 1]] x y
      set weight 1
    } else {
      lassign [restitch_subtree_centre [lindex $load 1]] x y weight
    }
    if {$weight} {
      set sx [expr {$sx + $x * $weight}]
      set sy [expr {$sy + $y * $weight}]
      incr count $weight
    }
  }
  set centre [expr {$count ? [list [expr {$sx / $count}] [expr {$sy / $count}] $count] : [list 0 0 0]}]
  dict set restitch_centres $key $centre
  return $centre
}

# depth-first walk: appends the flops below net to the order, nearest first from the cursor
proc restitch_walk {net} {
  global restitch_order restitch_cursor
  set pending {}
  foreach load [restitch_loads $net] {
    if {[lindex $load 0] eq "flop"} {
      lappend pending [list {*}[restitch_centre [lindex $load 1]] $load]
    } else {
      lassign [restitch_subtree_centre [lindex $load 1]] x y weight
      if {$weight} {
        lappend pending [list $x $y $load]
      }
    }
  }
  # flops of this net first, nearest first, then the subtrees nearest first
  foreach kind {flop net} {
    set left {}
    foreach entry $pending {
      if {[lindex [lindex $entry 2] 0] eq $kind} {
        lappend left $entry
      }
    }
    while {[llength $left]} {
      lassign $restitch_cursor cx cy
      set best 0
      set best_distance 1e30
      set index 0
      foreach entry $left {
        set distance [expr {abs([lindex $entry 0] - $cx) + abs([lindex $entry 1] - $cy)}]
        if {$distance < $best_distance} {
          set best $index
          set best_distance $distance
        }
        incr index
      }
      set entry [lindex $left $best]
      set left [lreplace $left $best $best]
      set load [lindex $entry 2]
      if {$kind eq "flop"} {
        lappend restitch_order [lindex $load 1]
        set restitch_cursor [lrange $entry 0 1]
      } else {
        restitch_walk [lindex $load 1]
      }
    }
  }
}

# the flops on each clock, in the order of its tree
set restitch_centres {}
set orders {}
dict for {clock numbers} $scan_chains {
  set port [$block findBTerm $clock]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    error "scan restitch: no clock port $clock"
  }
  set restitch_order {}
  set box [$port getBBox]
  set restitch_cursor [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
  restitch_walk [$port getNet]
  dict set orders $clock $restitch_order
}

# every scan flop is on exactly one clock's walk
set seen {}
dict for {clock order} $orders {
  foreach inst $order {
    if {[dict exists $seen $inst]} {
      error "scan restitch: [restitch_plain $inst] is reached from [dict get $seen $inst] and $clock"
    }
    dict set seen $inst $clock
  }
}
set flops 0
foreach inst [$block getInsts] {
  if {[$inst findITerm SI] ne "NULL"} {
    incr flops
    if {![dict exists $seen $inst]} {
      error "scan restitch: [restitch_plain $inst] is on no clock tree walk"
    }
  }
}

# cuts of near equal length, no chain ending on a synchronizer's first stage
set chains {}
dict for {clock numbers} $scan_chains {
  set order [dict get $orders $clock]
  set count [llength $numbers]
  set per_chain [expr {double([llength $order]) / $count}]
  for {set index 0} {$index < $count} {incr index} {
    set part [lrange $order [expr {round($index * $per_chain)}] [expr {round(($index + 1) * $per_chain) - 1}]]
    set last [expr {[llength $part] - 1}]
    while {$last > 0 && [string match *u_sync_first* [[lindex $part $last] getName]]} {
      incr last -1
    }
    if {$last < [llength $part] - 1} {
      set tail [lindex $part end]
      lset part end [lindex $part $last]
      lset part $last $tail
    }
    if {[string match *u_sync_first* [[lindex $part end] getName]]} {
      error "scan restitch: every flop of a chain is a synchronizer's first stage"
    }
    lappend chains [lindex $numbers $index] $clock $part
  }
}

# the old links: every scan-in pin is freed, and cells that then drive nothing go
proc restitch_remove_unread {inst} {
  if {[dict exists $::kept $inst]} {
    return 0
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$iterm isOutputSignal]} {
      if {[llength [$net getBTerms]] || [llength [$net getITerms]] > 1} {
        return 0
      }
    }
  }
  set inputs {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    $iterm disconnect
    if {[$iterm isOutputSignal]} {
      if {![llength [$net getITerms]] && ![llength [$net getBTerms]]} {
        odb::dbNet_destroy $net
      }
    } else {
      lappend inputs $net
    }
  }
  odb::dbInst_destroy $inst
  set removed 1
  foreach net $inputs {
    if {![llength [$net getITerms]] && ![llength [$net getBTerms]]} {
      odb::dbNet_destroy $net
      continue
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] && [restitch_is_repeater [[$iterm getInst] getMaster]]} {
        incr removed [restitch_remove_unread [$iterm getInst]]
      }
    }
  }
  return $removed
}

# each chain starts at its scan_in port, behind the port's buffer where it has one; those buffers stay
set starts {}
set kept {}
foreach {chain clock order} $chains {
  set in_port [$block findBTerm "scan_in\[$chain\]"]
  if {$in_port eq "NULL" || [$in_port getNet] eq "NULL"} {
    error "scan restitch: scan_in\[$chain\] has no net"
  }
  set start [$in_port getNet]
  foreach iterm [$start getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isOutputSignal] && [restitch_is_repeater [$inst getMaster]] && [llength [$start getITerms]] == 1} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          set start [$output getNet]
          dict set kept $inst 1
        }
      }
    }
  }
  dict set starts $chain $start
}

set freed {}
foreach inst [dict keys $seen] {
  set si [$inst findITerm SI]
  set net [$si getNet]
  if {$net ne "NULL"} {
    $si disconnect
    dict set freed [$net getName] $net
  }
}
set removed 0
dict for {name net} $freed {
  if {[catch {$net getName}]} {
    continue
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [restitch_is_repeater [[$iterm getInst] getMaster]] \
        && ![string match scan_out_driver_* [[$iterm getInst] getName]] && ![dict exists $kept [$iterm getInst]]} {
      incr removed [restitch_remove_unread [$iterm getInst]]
    }
  }
}

# stitching, each chain from its scan_in port to its scan_out driver
set summary [open $report_folder/scan_chains.txt w]
set listing [open $report_folder/scan_chains.order w]
puts $listing "# chain position flop inverted"
foreach {chain clock order} $chains {
  set previous [dict get $starts $chain]
  set position 0
  foreach inst $order {
    [$inst findITerm SI] connect $previous
    set output [$inst findITerm QN]
    set previous [$output getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "scan_relink_${chain}_$position"]
      $output connect $previous
    }
    incr position
    puts $listing "$chain $position [restitch_plain $inst] [expr {$position % 2}]"
  }

  # The port is reached through repeaters: the one that stitch.tcl put behind the last flop, where repair kept it,
  # and the port's buffer. Only repeaters that drive nothing but the next cell towards the port belong to the
  # chain's end; the first of them takes the new last flop, and changes between buffer and inverter where the
  # new length asks for it (every flop inverts, so a chain of odd length ends in an odd number of inverters).
  # A repeater that also drives other logic is left as it is.
  set out_port [$block findBTerm "scan_out\[$chain\]"]
  if {$out_port eq "NULL" || [$out_port getNet] eq "NULL"} {
    error "scan restitch: scan_out\[$chain\] has no net"
  }
  set net [$out_port getNet]
  set ending_cells {}
  while {[llength [$net getBTerms]] + [llength [$net getITerms]] - 1 == 1} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![restitch_is_repeater [$driver getMaster]]} {
      break
    }
    lappend ending_cells $driver
    set net [[$driver findITerm A] getNet]
  }
  if {![llength $ending_cells]} {
    error "scan restitch: scan_out\[$chain\] has no repeater of its own behind it"
  }
  set first [lindex $ending_cells end]
  set inverters 0
  foreach cell $ending_cells {
    if {[regexp {^INV} [[$cell getMaster] getName]]} {
      incr inverters
    }
  }
  if {($inverters + [llength $order]) % 2} {
    if {[regexp {^INV} [[$first getMaster] getName]]} {
      $first swapMaster [$db findMaster $kit_buffer]
    } else {
      $first swapMaster [$db findMaster $kit_inverter]
    }
  }
  set ending [expr {[llength $order] % 2 ? "inverter" : "buffer"}]
  set input [$first findITerm A]
  set old [$input getNet]
  $input disconnect
  if {$old ne "NULL" && ![llength [$old getITerms]] && ![llength [$old getBTerms]]} {
    odb::dbNet_destroy $old
  }
  $input connect $previous
  set last_flop [lindex $order end]
  $first setLocation {*}[$last_flop getLocation]
  $first setPlacementStatus PLACED

  puts $summary [format "chain %d: scan_in\[%d\] to scan_out\[%d\], %d flops on %s, first %s, last %s, ends in %s" \
    $chain $chain $chain [llength $order] $clock [restitch_plain [lindex $order 0]] [restitch_plain $last_flop] \
    $ending]
}
close $summary
close $listing
puts [read_text $report_folder/scan_chains.txt]
puts "scan restitch: $flops flops in [expr {[llength $chains] / 3}] chains by clock-tree leaf, $removed cells of the old links removed"
