# The forced-word flop becomes a scan flop of the tile's usual kind, under the same name, so that equivalence
# and the frozen check pair it with release 1.3's flop. Needs hop_from and hop_to, the chain's flops between
# which it goes, and leaves the new cell unplaced in new_cells.
set word_name {rx_force_word$_SDFF_PP0_}
set scan_master SDFHx1_ASAP7_75t_R
set block [ord::get_db_block]

proc eco2_inst {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    error "eco2: no cell $name"
  }
  return $inst
}

proc eco2_net {inst terminal} {
  set net [[$inst findITerm $terminal] getNet]
  if {$net eq "NULL"} {
    error "eco2: [$inst getName]/$terminal is open"
  }
  return $net
}

set plain_flop [eco2_inst $word_name]
if {![string match DFFHQN* [[$plain_flop getMaster] getName]]} {
  error "eco2: $word_name is [[$plain_flop getMaster] getName], expected a plain flop"
}
set word_clock [eco2_net $plain_flop CLK]
set word_next [eco2_net $plain_flop D]
set word_low [eco2_net $plain_flop QN]
set plain_location [$plain_flop getLocation]
odb::dbInst_destroy $plain_flop

set from_flop [eco2_inst $hop_from]
set to_flop [eco2_inst $hop_to]
set hop_net [eco2_net $to_flop SI]
set scan_enable [eco2_net $to_flop SE]

# the chain's link into hop_to now feeds the new flop, whose output takes hop_to's scan input
set word_flop [odb::dbInst_create $block [[ord::get_db] findMaster $scan_master] $word_name]
[$word_flop findITerm CLK] connect $word_clock
[$word_flop findITerm D] connect $word_next
[$word_flop findITerm QN] connect $word_low
[$word_flop findITerm SE] connect $scan_enable
[$word_flop findITerm SI] connect $hop_net
set to_input [$to_flop findITerm SI]
$to_input disconnect
$to_input connect $word_low
global_connect
set new_cells [list $word_flop]
puts "eco2: $word_name as $scan_master, scan input from [$hop_net getName], scan enable [$scan_enable getName], drives $hop_to/SI"
