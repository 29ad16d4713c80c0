# the mended configuration handshake on release 1.5's routed top, found from the registers
set answered_flop [eco3_inst {u_config.request_answered$_SDFF_PP0_}]
set ring_sync_flop [eco3_inst u_ring_reset_sync.u_sync_second]
set ring_sync_first [eco3_inst u_ring_reset_sync.u_sync_first]
set pin_sync_flop [eco3_inst u_config_clk.u_ring_reset_sync.u_sync_first]

# ring_reset_n_synced is the ring synchronizer's QN, buffered to the ring side's reset terms and to the clk
# side's synchronizer
set ring_running [eco3_net $pin_sync_flop D]
lassign [eco3_source $ring_running] source inverted
if {$source ne [eco3_net $ring_sync_flop QN] || $inverted} {
  error "eco4: [eco3_pin [$pin_sync_flop findITerm D]] is not driven by [$ring_sync_flop getName]/QN through buffers"
}

# Answer: request_synced in place of request_synced & ~request_answered. The register's QN reaches the toggle's
# logic at one pin, which takes ring_reset_n_synced instead, so the term is unchanged outside the ring reset and
# the toggle is held at 0 by the reset inside it. The register stays in the ring chain with no other load.
set answered_loads [eco3_loads [eco3_net $answered_flop QN]]
if {[llength $answered_loads] != 1} {
  error "eco4: [$answered_flop getName]/QN has [llength $answered_loads] loads besides the chain, expected 1"
}
set answer_pin [lindex $answered_loads 0]
eco3_expect [$answer_pin getInst] AO21x*
if {[[$answer_pin getMTerm] getName] ni {A1 A2}} {
  error "eco4: [eco3_pin $answer_pin] is not an AND input"
}
eco3_reconnect $answer_pin $ring_running

# Ring reset seen on the clk side: the pin's input buffer, in place of the ring domain's synchronizer
set port [[ord::get_db_block] findBTerm ring_rst_n]
if {$port eq "NULL"} {
  error "eco4: no port ring_rst_n"
}
set port_loads [[$port getNet] getITerms]
if {[llength $port_loads] != 1 || ![eco3_is_buffer [[lindex $port_loads 0] getInst]]} {
  error "eco4: ring_rst_n does not reach one input buffer"
}
set ring_pin [eco3_net [[lindex $port_loads 0] getInst] Y]
if {[eco3_net $ring_sync_first D] ne $ring_pin} {
  error "eco4: the input buffer of ring_rst_n does not drive [$ring_sync_first getName]/D"
}
eco3_reconnect [$pin_sync_flop findITerm D] $ring_pin
