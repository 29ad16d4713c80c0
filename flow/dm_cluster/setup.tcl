foreach library [lsort [glob flow/lib/*.tcl]] {
  source $library
}
source [flow_setting LAYOUT_HOOKS]

set design dm_cluster
set_thread_count [flow_setting THREADS 4]

# tiles
# slot {column row} of tile 0, 1 and on, counted from the southwest; the notch is slot {2 2}
# The tiles run from the southeast corner to the northwest one. With the framer bits counted from the south
# and the FEC bits from the east, each tile then sits near its share of both buses, and every bypass path
# between the two port registers is about as long as one side of the die.
set tile_master dm_tile
set tile_slots {{2 0} {1 0} {2 1} {0 0} {1 1} {0 1} {1 2} {0 2}}
set notch_slot {2 2}
set tile_channel 8.0
set tile_halo 1.0
# tile corners step on a grid that keeps the tiles' M4 to M7 tracks in line with the top's
set macro_grid 0.192

# bands around the tiles
set west_band 20.0
set south_band 20.0
set north_band 8.0

# top cells kept beside each tile, by instance name with TILE for its index: the skid buffers and clamps go to
# the side of the tile pins that they meet, the per-tile copies of the registers that drive the tile's control
# pins to the side named
set tile_neighbours {
  u_bit_dist.g_tile[TILE].u_skid. pins
  u_bit_merge.g_tile[TILE].u_skid. pins
  u_amp_merge.g_tile[TILE].u_skid. pins
  u_amp_dist.g_tile[TILE].u_skid. pins
  g_tile[TILE].u_clamp. pins
  u_power_ctrl.g_tile[TILE]. north
  u_power_ctrl.clamp_enable[TILE] north
  u_power_ctrl.clock_enable[TILE] north
  u_power_ctrl.tile_rst_n[TILE] north
  u_config_clk.tile_enable[TILE] north
  u_tx_monitor.force_step[TILE] north
  u_rx_monitor.force_step[TILE] north
}
# depth of a tile's region into a channel that its north side shares with the next tile's south side
set shared_north_depth 2.16

# pins, in bus order from the south end of the west edge, the east end of the south edge and the west end of
# the north edge, the framer and FEC buses in slices of one tile's bits (the floorplan counts them)
set west_ports {fr_in_data[*] fr_in_valid fr_in_ready fr_out_data[*] fr_out_valid fr_out_ready}
set south_ports {fec_out_data[*] fec_out_valid fec_out_ready fec_in_data[*] fec_in_valid fec_in_ready}
set north_ports {rst_n pwr_iso_req pwr_iso_ack ring_clk ring_rst_n ring_in_data[*] ring_in_valid ring_out_data[*]
  ring_out_valid scan_en scan_in[*] scan_out[*]}
set clock_port clk
set side_pin_layer M4
set end_pin_layer M5
set pin_corner 2.0

# power grid
set supply_nets {VDD VSS VDD_DM}
set tile_supply VDD_DM
set tap_distance 25
set strap_width 0.12
set strap_spacing 0.072
set strap_pitch 5.4
set strap_offset 0.3
set strap_clearance 0.25
set mesh_width 1.6
set mesh_groups_per_tile 12
# The M6 and M7 pieces of an M5-M8 stack are as tall as its via rows, and M6 may be at most 0.64 um wide.
set stack_rows 6

# the top's own scan chains by clock and port number, after the tiles' 32
set scan_chains {clk {32 33 34 35} ring_clk {36}}

# placement
set signal_layers M2-M7
set clock_layers M4-M7
set place_density 0.60

# clock tree
# registers behind one clock gate at most
set gate_sinks_most 24
set clock_root_buffer BUFx12f_ASAP7_75t_R
set clock_buffers {BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12f_ASAP7_75t_R}
set hold_margin 5
# The ECO stage holds 10 ps: sign-off's own extraction read one path of release 1.2's first layout 5.3 ps under
# the ECO stage's 5 ps (run tree-4).
set eco_hold_margin 10
# setup slack, ps, that hold repair keeps on the paths it delays
set hold_setup_margin 55
# leaf balancing on the routed tree: pairs wider than this at SS are voted on, in at most this many rounds,
# within the tree's slew aim at SS
set leaf_balance_limit_ps 35
set leaf_balance_rounds 40
set leaf_balance_slew_ps 60

# every full-height M7 supply strap of every tile meets the M8 mesh of its net
proc check_tile_straps {} {
  global tile_master
  set faults {}
  set straps 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne $tile_master} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] ni {POWER GROUND}} {
        continue
      }
      set vias {}
      foreach swire [[$iterm getNet] getSWires] {
        foreach box [$swire getWires] {
          if {[$box isVia] && [$box getBlockVia] ne "NULL" && [[[$box getBlockVia] getBottomLayer] getName] eq "M7"} {
            lappend vias $box
          }
        }
      }
      foreach geometry [$iterm getGeometries] {
        lassign $geometry layer rect
        if {[$layer getName] ne "M7" || [$rect dy] < [[$inst getMaster] getHeight] / 2} {
          continue
        }
        incr straps
        set reached 0
        foreach via $vias {
          if {[$rect intersects [odb::Point [$via xCenter] [$via yCenter]]]} {
            incr reached
          }
        }
        if {!$reached} {
          lappend faults "[$inst getName]/[[$iterm getMTerm] getName] at x [$rect xMin]"
        }
      }
    }
  }
  if {!$straps || [llength $faults]} {
    error "supplies: [llength $faults] of $straps tile straps meet no M8 strap, first [lindex $faults 0]"
  }
  puts "supplies: all $straps tile straps meet the M8 mesh"
}
