# Clock gates from synthesis drive their whole register group, up to 208 registers spread over a lane. A gate with
# more than gate_sinks_most registers is copied into the fewest copies of near equal size, so that each drives a
# compact set and sits among it, with no buffer behind it. Every copy shares the gate's clock, enable and test enable.
set block [ord::get_db_block]

proc sink_centre {iterm} {
  set box [[$iterm getInst] getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# sinks into parts of near equal size, each at most most, by halving the set across its longer side
proc split_sinks {sinks most} {
  set parts [expr {([llength $sinks] + $most - 1) / $most}]
  if {$parts <= 1} {
    return [list $sinks]
  }
  set xs {}
  set ys {}
  foreach sink $sinks {
    lassign [sink_centre $sink] x y
    lappend xs $x
    lappend ys $y
  }
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= \
    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
  set keyed {}
  foreach sink $sinks {
    lappend keyed [list [lindex [sink_centre $sink] $axis] $sink]
  }
  set sorted {}
  foreach pair [lsort -integer -index 0 $keyed] {
    lappend sorted [lindex $pair 1]
  }
  set low_parts [expr {$parts / 2}]
  set cut [expr {round(double([llength $sorted]) * $low_parts / $parts)}]
  concat [split_sinks [lrange $sorted 0 [expr {$cut - 1}]] $most] [split_sinks [lrange $sorted $cut end] $most]
}

set cloned_gates 0
set gate_copies 0
foreach gate [$block getInsts] {
  set master [$gate getMaster]
  if {![regexp {^ICG} [$master getName]]} {
    continue
  }
  set output [[$gate findITerm GCLK] getNet]
  set sinks {}
  foreach iterm [$output getITerms] {
    if {[$iterm getInst] ne $gate} {
      lappend sinks $iterm
    }
  }
  if {[llength $sinks] <= $gate_sinks_most} {
    continue
  }
  set parts [split_sinks $sinks $gate_sinks_most]
  set name [$gate getName]
  for {set part 1} {$part < [llength $parts]} {incr part} {
    set copy [odb::dbInst_create $block $master "${name}_copy$part"]
    foreach pin {CLK ENA SE} {
      [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
    }
    set net [odb::dbNet_create $block "[$output getName]_copy$part"]
    $net setSigType CLOCK
    [$copy findITerm GCLK] connect $net
    set x 0
    set y 0
    foreach sink [lindex $parts $part] {
      $sink disconnect
      $sink connect $net
      lassign [sink_centre $sink] sink_x sink_y
      incr x $sink_x
      incr y $sink_y
    }
    set count [llength [lindex $parts $part]]
    $copy setLocation [expr {$x / $count}] [expr {$y / $count}]
    $copy setPlacementStatus PLACED
    incr gate_copies
  }
  incr cloned_gates
}
puts "clock gates: $cloned_gates gates with more than $gate_sinks_most registers cloned into $gate_copies more copies"
