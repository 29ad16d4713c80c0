foreach library [lsort [glob flow/lib/*.tcl]] {
  source $library
}

set design dm_tile
set_thread_count [flow_setting THREADS 8]

# floorplan
set utilization 0.58
set core_margin 0.54
set outline_file [flow_setting FLOW_OUTLINE flow/dm_tile/outline.tcl]
set tap_distance 25

# pins
set west_ports {rx_bits_data[*] rx_bits_valid rx_bits_ready tx_bits_data[*] tx_bits_valid tx_bits_ready}
set south_ports {tx_amp_data[*] tx_amp_valid tx_amp_ready rx_amp_data[*] rx_amp_valid rx_amp_ready}
set north_ports {cfg_enable cfg_k[*] cfg_n[*] cfg_tx_force cfg_rx_force rst_n clk scan_en scan_in[*] scan_out[*] stat_rx_overflow}
set side_pin_layer M4
set end_pin_layer M5

# placement
set place_density 0.70

# clock tree
# registers behind one clock gate at most
set gate_sinks_most 24
set clock_root_buffer BUFx12f_ASAP7_75t_R
set clock_buffers {BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12f_ASAP7_75t_R}
set hold_margin 5
