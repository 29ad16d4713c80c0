# Skew over timed register pairs, as the specification's section "Top clock tree and scan order" counts it: for
# each pair of a launching and a capturing register (or tile) joined by a path, the difference of their latest
# clock arrivals at one corner, where the common part of the two clock paths cancels. A tile counts with its clock
# pin's arrival and its own insertion delay from its timing view. Pairs on different clocks are not timed as pairs
# (the crossings are bounded by max delays), and clock gates, which are clocked ahead of their registers on
# purpose, are left to the clock-gate checks.

# the tile's insertion delay table from its timing view: the clock pin's max_clock_tree_path on the slew axis
proc skew_insertion_table {lib} {
  set text [read_text $lib]
  set templates {}
  foreach {all name index} [regexp -all -inline {lu_table_template\s*\(\s*(\w+)\s*\)\s*\{[^\}]*?index_1\s*\(\s*"([^"]*)"} $text] {
    dict set templates $name [split [string map {" " ""} $index] ,]
  }
  if {![regexp {timing_type\s*:\s*max_clock_tree_path\s*;\s*cell_rise\s*\(\s*(\w+)\s*\)\s*\{\s*values\s*\(\s*"([^"]*)"} \
      $text -> template values]} {
    error "skew: $lib has no max_clock_tree_path table"
  }
  if {![dict exists $templates $template]} {
    error "skew: $lib has no template $template"
  }
  list [dict get $templates $template] [split [string map {" " ""} $values] ,]
}

proc skew_interpolate {table x} {
  lassign $table xs ys
  if {$x <= [lindex $xs 0]} {
    return [lindex $ys 0]
  }
  for {set i 1} {$i < [llength $xs]} {incr i} {
    if {$x <= [lindex $xs $i]} {
      set x0 [lindex $xs [expr {$i - 1}]]
      set x1 [lindex $xs $i]
      set y0 [lindex $ys [expr {$i - 1}]]
      set y1 [lindex $ys $i]
      return [expr {$y0 + ($y1 - $y0) * ($x - $x0) / ($x1 - $x0)}]
    }
  }
  return [lindex $ys end]
}

proc skew_name {inst} {
  string map {\\ ""} [$inst getName]
}

# the clock port above a clock net, through repeaters and gates
proc skew_clock_port {net} {
  set seen 0
  while {[incr seen] < 200} {
    if {[llength [$net getBTerms]]} {
      return [[lindex [$net getBTerms] 0] getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![regexp {^(BUF|INV|HB|CKINV|ICG)} [[$driver getMaster] getName]]} {
      return ""
    }
    set input [$driver findITerm A]
    if {$input eq "NULL"} {
      set input [$driver findITerm CLK]
    }
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

# sinks: name -> {clock pin, leaf net, clock port, is a tile}, for the top's flip-flops and the tiles
proc skew_sinks {tile_master} {
  set sinks {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master getName] eq $tile_master} {
      set pin [$inst findITerm clk]
      set tile 1
    } elseif {[regexp {^(SDF|DFF)} [$master getName]]} {
      set pin [$inst findITerm CLK]
      set tile 0
    } else {
      continue
    }
    if {$pin eq "NULL" || [$pin getNet] eq "NULL"} {
      continue
    }
    dict set sinks [skew_name $inst] [list "[$inst getName]/[[$pin getMTerm] getName]" [$pin getNet] \
      [skew_clock_port [$pin getNet]] $tile]
  }
  return $sinks
}

# timed pairs {launch capture} on one clock, from the fan-in of every data pin of a flip-flop or tile
proc skew_pairs {sinks} {
  set block [ord::get_db_block]
  set pairs {}
  foreach inst [$block getInsts] {
    set name [skew_name $inst]
    if {![dict exists $sinks $name]} {
      continue
    }
    set capture_clock [lindex [dict get $sinks $name] 2]
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL" || [[$iterm getMTerm] getName] in {CLK clk}} {
        continue
      }
      foreach start [get_fanin -to [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"] -startpoints_only] {
        set start_name [get_full_name $start]
        if {[get_ports -quiet $start_name] ne ""} {
          continue
        }
        set launch [string map {\\ ""} [regsub {/[^/]+$} $start_name ""]]
        if {![dict exists $sinks $launch] || [lindex [dict get $sinks $launch] 2] ne $capture_clock} {
          continue
        }
        dict set pairs "$launch $name" 1
      }
    }
  }
  return [dict keys $pairs]
}

# latest arrival of each sink at the corner loaded, a tile's with its insertion delay
proc skew_arrivals {sinks insertion} {
  set arrivals {}
  dict for {name sink} $sinks {
    lassign $sink clock_pin leaf clock tile
    set pin [get_pins $clock_pin]
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq ""} {
      error "skew: no clock arrival at $clock_pin"
    }
    if {$tile} {
      set arrival [expr {$arrival + [skew_interpolate $insertion [get_property $pin slew_max_rise]]}]
    }
    dict set arrivals $name $arrival
  }
  return $arrivals
}

# {worst, pairs over the limit as {skew launch capture}}
proc skew_worst {pairs arrivals limit} {
  set worst 0.0
  set over {}
  foreach pair $pairs {
    lassign $pair launch capture
    set skew [expr {abs([dict get $arrivals $launch] - [dict get $arrivals $capture])}]
    if {$skew > $worst} {
      set worst $skew
    }
    if {$skew > $limit} {
      lappend over [list $skew $launch $capture]
    }
  }
  list $worst $over
}
