# worst setup slack at the slow corner, worst hold slack at both, and the limits missed
# Hold is read at SS too, since some paths of the top hold less there than at FF.
proc eco_timing {} {
  dict create \
    setup_ss_ps [format %.1f [worst_slack -max -corner SS]] \
    hold_ff_ps [format %.1f [worst_slack -min -corner FF]] \
    hold_ss_ps [format %.1f [worst_slack -min -corner SS]] \
    slew_violations [sta::max_slew_violation_count] \
    cap_violations [sta::max_capacitance_violation_count]
}

# master and place of every cell, and the pins of every signal net
proc eco_snapshot {} {
  set cells {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  }
  set nets {}
  foreach net [[ord::get_db_block] getNets] {
    if {![$net isSpecial]} {
      dict set nets [$net getName] [eco_net_pins $net]
    }
  }
  dict create cells $cells nets $nets
}

proc eco_net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  lsort $pins
}

# cells added, resized and removed since a snapshot
proc eco_cell_changes {snapshot} {
  set before [dict get $snapshot cells]
  set added {}
  set resized {}
  set present {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    dict set present $name 1
    if {![dict exists $before $name]} {
      lappend added $name
    } elseif {[lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} {
      lappend resized $name
    }
  }
  set removed {}
  foreach name [dict keys $before] {
    if {![dict exists $present $name]} {
      lappend removed $name
    }
  }
  dict create added $added resized $resized removed $removed
}

# Every placed cell is locked from the snapshot on, so that repair moves none and the legalizer moves only new
# and resized cells. Cells that the floorplan fixed keep their own status.
proc eco_lock {} {
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  return $locked
}

proc eco_legalize {snapshot locked} {
  set before [dict get $snapshot cells]
  foreach inst $locked {
    if {[lindex [dict get $before [$inst getName]] 0] ne [[$inst getMaster] getName]} {
      $inst setPlacementStatus PLACED
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }

  set moved {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name]} {
      lassign [dict get $before $name] master location
      if {$master eq [[$inst getMaster] getName] && $location ne [$inst getLocation]} {
        lappend moved $name
      }
    }
  }
  if {[llength $moved]} {
    error "eco: [llength $moved] unchanged cells moved, first [lindex $moved 0]"
  }
}

# wires off every signal net whose pins changed, or whose cells are new, resized or moved
proc eco_release_nets {snapshot} {
  set block [ord::get_db_block]
  set before_cells [dict get $snapshot cells]
  set before_nets [dict get $snapshot nets]
  set touched {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set now [list [[$inst getMaster] getName] [$inst getLocation]]
    if {[dict exists $before_cells $name] && [dict get $before_cells $name] eq $now} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set touched [$net getName] $net
      }
    }
  }
  foreach net [$block getNets] {
    set name [$net getName]
    if {![$net isSpecial] && (![dict exists $before_nets $name] || [dict get $before_nets $name] ne [eco_net_pins $net])} {
      dict set touched $name $net
    }
  }

  set released 0
  dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr released
    }
  }
  puts "eco: [dict size $touched] nets changed, [expr {[dict size $touched] - $released}] already without wires"
  dict size $touched
}

# figures of the round, one name and value a line, in the log and beside the stage's reports
proc eco_summarize {before after changes hold_changes markers} {
  set figures {}
  foreach figure {setup_ss_ps hold_ff_ps hold_ss_ps slew_violations cap_violations} {
    lappend figures ${figure}_before [dict get $before $figure] ${figure}_after [dict get $after $figure]
  }
  lappend figures \
    cells_added [llength [dict get $changes added]] \
    cells_resized [llength [dict get $changes resized]] \
    cells_removed [llength [dict get $changes removed]] \
    hold_cells_added [llength [dict get $hold_changes added]] \
    router_violations $markers

  set channel [open [stage_folder]/reports/eco_summary.txt w]
  foreach {figure value} $figures {
    puts $channel "$figure $value"
    puts "eco_summary: $figure $value"
  }
  close $channel
}

# A worst slack that ends negative and lower than it began, or more than eco_slack_tolerance lower, fails the
# round, as does a limit missed more often or any router violation. Hold buffers that the round adds load the
# nets beside them, which moved the top's worst setup path by 0.1 ps in one run with 11 ps in hand.
set eco_slack_tolerance 1.0
proc eco_judge {before after markers violations} {
  global eco_slack_tolerance
  set faults {}
  foreach figure {setup_ss_ps hold_ff_ps hold_ss_ps} {
    set start [dict get $before $figure]
    set end [dict get $after $figure]
    if {$end < $start && ($end < 0 || $start - $end > $eco_slack_tolerance)} {
      lappend faults "$figure fell from $start to $end"
    }
  }
  foreach figure {slew_violations cap_violations} {
    if {[dict get $after $figure] > [dict get $before $figure]} {
      lappend faults "$figure rose from [dict get $before $figure] to [dict get $after $figure]"
    }
  }
  if {$markers} {
    lappend faults "$markers router violations, see $violations"
  }
  if {[llength $faults]} {
    error "eco: [join $faults {, }]"
  }
}
