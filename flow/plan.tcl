# Starting utilizations, macros included. The tile packs a 32-lane multiplier array; the bank is mostly macros and
# wide buses, and the channels between its macros need room for hold buffers and the crossbar's wiring.
set tile_utilization 0.54
set tile_aspect 0.89
set bank_utilization 0.46
set engine_aspect 1.5

# Heights step by 2.16 um from 1.08 and widths by 0.432 um from 0.216, so that rows come in pairs and a pin on an M4 or
# M5 track stays on a track when the tile is mirrored or turned at the top.
set height_grid 2.16
set height_offset 1.08
set width_grid 0.432
set width_offset 0.216

# The core stands back two rows and eight sites from the edge, so that the rails' vias along the outer rows stay
# inside the die.
set core_margin_x 0.432
set core_margin_y 0.54

# Top channels, at most 12 um. The north and south ones are counted from the die's edge and hold the core margin;
# the west tiles stand on the core's west edge and the east tiles on its east edge.
set edge_channel 10.8
set side_channel 10.8
set tile_gap 11.88

# A third of the M7 tracks stay free across the engine for the chip's network links: 32 of every 96 tracks, in
# 2.048 um stripes every 6.144 um from the engine's west edge. The top's M7 supply straps sit in the other two thirds.
set m7_period 6.144
set m7_reserved 2.048
set m7_strap_width 0.544
set m7_strap_offset 0.7
set m7_strap_spacing 1.2

# Rows stop 1.08 um (20 sites, 4 rows) short of every macro and partition.
set macro_halo 1.08

# tile macros
set tile_file_channel 6.0

# bank macros
set bank_pin_channel 20.0
set bank_edge 8.0
set bank_pair_gap 8.0

# pin rows, two tracks a pin, starting on a track
set pin_pitch 0.096
set step_patterns {step_valid* step_pad* step_first* step_tap* step_voxel* step_data*}
set step_base 0.492
set tile_north_patterns {clk_core rst_n scan_en scan_in* scan_out* layer_start layer_wgt_half layer_qmul* layer_qshift*
  wgt_wr_valid wgt_wr_addr* wgt_wr_data* wgt_wr_credit res_valid res_data*}
set tile_north_base 1.020
set bank_north_patterns {fill_*}
set bank_south_patterns {clk_core rst_n scan_en scan_in* scan_out* round_* gen_stall*}
set top_north_patterns {act_* wgt_*}
set top_south_patterns {clk_core rst_core_n clk_cfg rst_cfg_n scan_* res_* cfg_*}

proc snap {value grid offset} {
  return [expr {$offset + $grid * ceil(($value - $offset) / $grid - 1e-9)}]
}

proc pin_offsets {count base} {
  global pin_pitch
  set offsets {}
  for {set i 0} {$i < $count} {incr i} {
    lappend offsets [format %.3f [expr {$base + $i * $pin_pitch}]]
  }
  return $offsets
}

proc centred_base {count length} {
  global pin_pitch
  return [snap [expr {($length - $count * $pin_pitch) / 2}] 0.048 0.012]
}

# scan chains by clock domain, each to its own scan_in and scan_out bit
set scan_chains [dict create tile {clk_core {0 1}} bank {clk_core {0 1}} top {clk_core {10 11} clk_cfg {12}}]
set scan_band 5.4
set synchronizer_first_stage {(^|\.)meta(\[\d+\])?(\$_DFF_P_)?$}
