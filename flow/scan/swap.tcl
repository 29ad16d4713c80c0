set block [ord::get_db_block]
set db [ord::get_db]

# plain flops and their scan twins, in every threshold flavour
set scan_twins {
  DFFHQNx1 SDFHx1
  DFFHQNx2 SDFHx2
  DFFHQNx3 SDFHx3
  DFFLQNx1 SDFLx1
  DFFLQNx2 SDFLx2
  DFFLQNx3 SDFLx3
}

set scan_enable_port [$block findBTerm scan_en]
if {$scan_enable_port eq "NULL"} {
  error "scan swap: the design has no scan_en port"
}
set scan_enable [$scan_enable_port getNet]
if {$scan_enable eq "NULL"} {
  set scan_enable [odb::dbNet_create $block scan_en]
  $scan_enable_port connect $scan_enable
}

set swapped 0
set missing {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^([A-Z]+[0-9]*x[0-9]+)(_ASAP7_75t_[A-Z]+)$} $master_name -> base flavour]} {
    continue
  }
  if {![dict exists $scan_twins $base]} {
    if {[regexp {^(DFF|DHL|DLL)} $base]} {
      lappend missing $master_name
    }
    continue
  }
  set twin [$db findMaster [dict get $scan_twins $base]$flavour]
  if {$twin eq "NULL"} {
    lappend missing $master_name
    continue
  }

  # the library refuses a master swap with other pins, so the flop is rebuilt under its own name and region
  set name [$inst getName]
  set location [$inst getLocation]
  set orient [$inst getOrient]
  set status [$inst getPlacementStatus]
  set region [$inst getRegion]
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$iterm isSpecial]} {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst

  set scan_flop [odb::dbInst_create $block $twin $name]
  $scan_flop setOrient $orient
  $scan_flop setLocation {*}$location
  $scan_flop setPlacementStatus $status
  if {$region ne "NULL"} {
    $region addInst $scan_flop
  }
  foreach {pin net} $connections {
    [$scan_flop findITerm $pin] connect $net
  }
  [$scan_flop findITerm SE] connect $scan_enable
  incr swapped
}

if {[llength $missing]} {
  error "scan swap: no scan twin for [lsort -unique $missing]"
}
puts "scan swap: $swapped flops now scan flops"

# Synthesis ties the test enable of the clock gates that it inserts low. It takes scan_en, so that every gate is
# open while the chains shift; a gate whose test enable already has a driver other than a tie cell keeps it.
proc tie_driven {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [regexp {^TIE(LO|HI)} [[[$iterm getInst] getMaster] getName]]} {
      return 1
    }
  }
  return 0
}

set opened 0
foreach inst [$block getInsts] {
  if {![regexp {^ICGx} [[$inst getMaster] getName]]} {
    continue
  }
  set test_enable [$inst findITerm SE]
  set net [$test_enable getNet]
  if {$net eq "NULL" || [tie_driven $net]} {
    if {$net ne "NULL"} {
      $test_enable disconnect
    }
    $test_enable connect $scan_enable
    incr opened
  }
}
puts "scan swap: $opened clock gates now take scan_en as test enable"
