# the cone as release 1.2's synthesis left it, found from the registers and checked cell by cell
proc driver_of {pin} {
  set net [[find_iterm $pin] getNet]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  error "eco: no driver on [$net getName]"
}

proc find_iterm {pin} {
  lassign [split $pin /] name terminal
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    error "eco: no cell $name"
  }
  set iterm [$inst findITerm $terminal]
  if {$iterm eq "NULL"} {
    error "eco: no pin $pin"
  }
  return $iterm
}

proc expect_master {inst pattern} {
  set master [[$inst getMaster] getName]
  if {![string match $pattern $master]} {
    error "eco: [$inst getName] is $master, expected $pattern"
  }
}

proc pin_net {inst terminal} {
  set net [[$inst findITerm $terminal] getNet]
  if {$net eq "NULL"} {
    error "eco: [$inst getName]/$terminal is open"
  }
  return $net
}

proc same_net {inst terminal net} {
  if {[pin_net $inst $terminal] ne $net} {
    error "eco: [$inst getName]/$terminal is on [[pin_net $inst $terminal] getName], expected [$net getName]"
  }
}

proc reconnect {inst terminal net} {
  set iterm [$inst findITerm $terminal]
  $iterm disconnect
  $iterm connect $net
}

set pending_flop {rx_force_pending$_SDFF_PP0_}
set port_flop {rx_force_port$_SDFF_PP0_}
set retire_flop {rx_retire$_SDFF_PP0_}

# pop: (settled | pending) & room & active
set pop_gate [driver_of "rx_pop\$_SDFF_PP0_/D"]
expect_master $pop_gate OA211x2_*
set settled [pin_net $pop_gate A1]
set pending [pin_net $pop_gate A2]
set room [pin_net $pop_gate B]
set active [pin_net $pop_gate C]
set pop_next [pin_net $pop_gate Y]

# release: active & (pending & ~retire & room)
set release_gate [driver_of "rx_release_lane\[0\]\$_SDFF_PP0_/D"]
expect_master $release_gate AND2x*
set release_term [pin_net $release_gate B]
set active_strong [pin_net $release_gate A]
set term_gate [driver_of "[$release_gate getName]/B"]
expect_master $term_gate AND3x*
same_net $term_gate A $pending
same_net $term_gate B [pin_net [$block findInst $retire_flop] QN]
same_net $term_gate C $room

# retire: the release term inverted into the last AND of the next-state decode
set retire_gate [driver_of "rx_retire\$_SDFF_PP0_/D"]
expect_master $retire_gate AND3x*
set retire_inverter [driver_of "[$retire_gate getName]/B"]
expect_master $retire_inverter INVx*
same_net $retire_inverter A $release_term

# pending: ~(~port & ~pending | ~port & release_term | ~active), inverted into the flop
set pending_inverter [driver_of "$pending_flop/D"]
expect_master $pending_inverter INVx*
set pending_gate [driver_of "[$pending_inverter getName]/A"]
expect_master $pending_gate AO221x*
set port_low [pin_net [$block findInst $port_flop] QN]
set pending_low [pin_net [$block findInst $pending_flop] QN]
same_net $pending_gate A1 $port_low
same_net $pending_gate A2 $pending_low
same_net $pending_gate B1 $port_low
same_net $pending_gate B2 $release_term
set active_low [pin_net $pending_gate C]

set retire_low [pin_net [$block findInst $retire_flop] QN]
set clock [pin_net [$block findInst $pending_flop] CLK]

# new cells and nets
set new_cells {}
proc new_cell {master name} {
  global new_cells
  set inst [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $master] $name]
  if {$inst eq "NULL"} {
    error "eco: cannot make $name as $master"
  }
  lappend new_cells $inst
  return $inst
}

proc new_net {name} {
  odb::dbNet_create [ord::get_db_block] $name
}

set word_next [new_net eco1_force_word_next]
set word_low [new_net eco1_force_word_low]
set word [new_net eco1_force_word]
set word_pop_low [new_net eco1_force_word_pop_low]
set pending_hold [new_net eco1_pending_hold]
set active_idle [new_net eco1_active_idle]
set retire_yield [new_net eco1_retire_yield]
set forcing [new_net eco1_forcing]
set forcing_low [new_net eco1_forcing_low]
set pop_forced [new_net eco1_pop_forced]

# The forced-word flop, its true output and its next state: active & (word | release) & ~pop_next. With word or
# release high, pop_next is room & ~retire & active, so ~(room & ~retire) stands for ~pop_next and keeps the
# rx_bits_ready port two gates from the flop.
set word_flop [new_cell DFFHQNx1_ASAP7_75t_R {rx_force_word$_SDFF_PP0_}]
[$word_flop findITerm CLK] connect $clock
[$word_flop findITerm D] connect $word_next
[$word_flop findITerm QN] connect $word_low

set word_inverter [new_cell INVx1_ASAP7_75t_R eco1_force_word_inverter]
[$word_inverter findITerm A] connect $word_low
[$word_inverter findITerm Y] connect $word

set word_pop_gate [new_cell NAND2x1_ASAP7_75t_R eco1_force_word_pop_gate]
[$word_pop_gate findITerm A] connect $room
[$word_pop_gate findITerm B] connect $retire_low
[$word_pop_gate findITerm Y] connect $word_pop_low

set word_gate [new_cell OA211x2_ASAP7_75t_R eco1_force_word_gate]
[$word_gate findITerm A1] connect $word
[$word_gate findITerm A2] connect $release_term
[$word_gate findITerm B] connect $active_strong
[$word_gate findITerm C] connect $word_pop_low
[$word_gate findITerm Y] connect $word_next

# release without output room: pending & ~retire & active
reconnect $term_gate C $active_strong

# pending: ~pending & (~port | word) in place of ~port & ~pending, the release term twice
set hold_gate [new_cell OR2x2_ASAP7_75t_R eco1_pending_hold_gate]
[$hold_gate findITerm A] connect $port_low
[$hold_gate findITerm B] connect $word
[$hold_gate findITerm Y] connect $pending_hold
reconnect $pending_gate A1 $pending_low
reconnect $pending_gate A2 $pending_hold
reconnect $pending_gate B1 $release_term

# Retire yields to a pending force and to a forced word with output room: ~(word & room) & ~pending & active.
# Room comes from the rx_bits_ready port, so it meets one NAND ahead of the last AND, and the pending term
# joins the active term of the room decode, off the port's path.
set yield_gate [new_cell NAND2x1_ASAP7_75t_R eco1_retire_yield_gate]
[$yield_gate findITerm A] connect $word
[$yield_gate findITerm B] connect $room
[$yield_gate findITerm Y] connect $retire_yield
set room_decode [driver_of "[$retire_gate getName]/C"]
expect_master $room_decode AND5x*
same_net $room_decode A $active_strong
set active_idle_gate [new_cell AND2x2_ASAP7_75t_R eco1_active_idle_gate]
[$active_idle_gate findITerm A] connect $active_strong
[$active_idle_gate findITerm B] connect $pending_low
[$active_idle_gate findITerm Y] connect $active_idle
reconnect $room_decode A $active_idle
reconnect $retire_gate B $retire_yield
odb::dbInst_destroy $retire_inverter

# pop: (settled | forcing) & room & (active & (~forcing | ~retire))
set forcing_gate [new_cell OR2x2_ASAP7_75t_R eco1_forcing_gate]
[$forcing_gate findITerm A] connect $pending
[$forcing_gate findITerm B] connect $word
[$forcing_gate findITerm Y] connect $forcing
set forcing_low_gate [new_cell NOR2x1_ASAP7_75t_R eco1_forcing_low_gate]
[$forcing_low_gate findITerm A] connect $pending
[$forcing_low_gate findITerm B] connect $word
[$forcing_low_gate findITerm Y] connect $forcing_low
set pop_forced_gate [new_cell OA21x2_ASAP7_75t_R eco1_pop_forced_gate]
[$pop_forced_gate findITerm A1] connect $forcing_low
[$pop_forced_gate findITerm A2] connect $retire_low
[$pop_forced_gate findITerm B] connect $active
[$pop_forced_gate findITerm Y] connect $pop_forced
reconnect $pop_gate A2 $forcing
reconnect $pop_gate C $pop_forced

foreach net [list $word_next $word_low $word $word_pop_low $pending_hold $active_idle $retire_yield $forcing $forcing_low $pop_forced] {
  $net setSigType SIGNAL
}
global_connect
