# Leaf balancing on a routed layout, in rounds of one leaf each. A round takes the widest timed register pair
# (flow/skew.tcl) and predicts, on the standing wires, what each size of its own kind would give the leaf driver
# (a clock buffer or a clock gate) of either register, or the drivers of up to two levels above it. The best size, if it narrows the worst pair, is taken; the cell is placed and its nets routed and extracted again. The round
# stays only if the routed result narrowed the worst pair and the leaf's clock slew stays within the aim; otherwise
# it is taken back and that move is not tried again.

# drive strength from a cell name: BUFx12f 12, ICGx5p33DC 5.33
proc leaf_drive {name} {
  if {![regexp {x([0-9]+)(p([0-9]+))?} $name -> whole point fraction]} {
    return 0
  }
  expr {$whole + ($fraction eq "" ? 0 : double("0.$fraction"))}
}

# the sizes of a driver's own kind and flavour, weakest first, that the libraries hold and the kit allows
proc leaf_sizes {master} {
  set name [$master getName]
  if {![regexp {^(BUF|ICG)x[0-9p]+(f|DC)?(_ASAP7_75t_[A-Z]+)$} $name -> kind tail flavour]} {
    return {}
  }
  set sizes {}
  foreach library [[ord::get_db] getLibs] {
    foreach candidate [$library getMasters] {
      set other [$candidate getName]
      if {[regexp "^${kind}x\[0-9p\]+(f|DC)?${flavour}\$" $other] && ![regexp {xp} $other] \
          && [get_lib_cells -quiet */$other] ne ""} {
        lappend sizes [list [leaf_drive $other] $candidate]
      }
    }
  }
  set ordered {}
  foreach entry [lsort -real -index 0 $sizes] {
    lappend ordered [lindex $entry 1]
  }
  return $ordered
}

proc leaf_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

proc leaf_slew {net} {
  set worst 0.0
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      set slew [get_property [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"] slew_max]
      if {$slew ne "" && $slew > $worst} {
        set worst $slew
      }
    }
  }
  return $worst
}

# rounds of balancing, one leaf a round; returns the worst skew left
proc balance_leaves {clock limit_ps rounds slew_ps insertion tile_master route_args extract_args {balance_levels 3}} {
  set sinks [skew_sinks $tile_master]
  set pairs {}
  foreach pair [skew_pairs $sinks] {
    if {[lindex [dict get $sinks [lindex $pair 0]] 2] eq $clock} {
      lappend pairs $pair
    }
  }
  puts "leaf balance: [llength $pairs] timed pairs on $clock"
  layout_edits_open
  set tried {}
  set kept 0
  lassign [skew_worst $pairs [skew_arrivals $sinks $insertion] $limit_ps] worst over
  puts [format "leaf balance: worst pair %.1f ps at the start, %d pairs over %.1f ps" $worst [llength $over] $limit_ps]
  for {set round 1} {$round <= $rounds && [llength $over]} {incr round} {
    set arrivals [skew_arrivals $sinks $insertion]
    lassign [lindex [lsort -real -decreasing -index 0 $over] 0] skew launch capture
    # each size of the two leaves' drivers predicted on the standing wires
    set best ""
    set best_worst $worst
    set candidates {}
    foreach sink [list $launch $capture] {
      set net [lindex [dict get $sinks $sink] 1]
      for {set level 0} {$level < $balance_levels} {incr level} {
        set driver [leaf_driver $net]
        if {$driver eq "" || ![regexp {^(BUF|ICG)} [[$driver getMaster] getName]]} {
          break
        }
        dict set candidates $driver $net
        set input [$driver findITerm A]
        if {$input eq "NULL"} {
          set input [$driver findITerm CLK]
        }
        if {$input eq "NULL" || [$input getNet] eq "NULL"} {
          break
        }
        set net [$input getNet]
      }
    }
    dict for {driver net} $candidates {
      set original [$driver getMaster]
      foreach size [leaf_sizes $original] {
        if {$size eq $original || [dict exists $tried "[$driver getName] [$size getName]"]} {
          continue
        }
        $driver swapMaster $size
        set predicted [lindex [skew_worst $pairs [skew_arrivals $sinks $insertion] $limit_ps] 0]
        set slew [leaf_slew $net]
        $driver swapMaster $original
        if {$predicted < $best_worst && $slew <= $slew_ps} {
          set best [list $driver $size $net]
          set best_worst $predicted
        }
      }
    }
    if {$best eq ""} {
      puts [format "leaf balance: round %d finds no size that narrows %s to %s (%.1f ps)" $round $launch $capture $skew]
      break
    }
    lassign $best driver size net
    set from [[$driver getMaster] getName]
    layout_trial_begin
    $driver swapMaster $size
    layout_edits_route $route_args $extract_args
    lassign [skew_worst $pairs [skew_arrivals $sinks $insertion] $limit_ps] new_worst new_over
    if {$new_worst < $worst && [leaf_slew $net] <= $slew_ps} {
      layout_trial_end 1
      incr kept
      puts [format "leaf balance: round %d kept %s %s to %s, worst %.1f to %.1f ps, %d pairs over" $round \
        [$driver getName] $from [$size getName] $worst $new_worst [llength $new_over]]
      set worst $new_worst
      set over $new_over
    } else {
      layout_trial_end 0
      dict set tried "[$driver getName] [$size getName]" 1
      puts [format "leaf balance: round %d took back %s %s to %s, routed it gave %.1f ps" $round [$driver getName] \
        $from [$size getName] $new_worst]
    }
  }
  puts [format "leaf balance: worst pair %.1f ps on %s after %d kept changes" $worst $clock $kept]
  return $worst
}
