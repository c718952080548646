# ------------------------------------------------------------------
# setup.tcl               Pipeline partition flow settings
# ------------------------------------------------------------------

# ------------------------------------------------------------------
# Design
# ------------------------------------------------------------------

set design         vrc_pipe
set sdc_file       constraints/vrc_pipe.sdc
set macro_masters  {fakeram_256x64 fakeram7_256x32}

# ------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------

# ABC's delay target in ps; the SDC holds the clock itself
set synth_period   909

# ------------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------------

# Standard-cell area over the core less the macros and their keep-outs
set utilisation    0.52
set core_aspect    1.05

# A margin of 2.16 um is a whole number of rows and of M4 tracks, so a
# macro flush with the core edge keeps its pins on track.
set core_margin    2.16

# Macros from west to east along the south edge, in data-flow order:
# role, instance pattern, master, orientation. The pins of a fakeram lie
# on its west edge, so MY turns them east to face its partner's.
set macro_row {
  slice_bank0  *slice_bank0*  fakeram7_256x32  MY
  slice_bank1  *slice_bank1*  fakeram7_256x32  R0
  table        *class_table*  fakeram7_256x32  R0
  ray_bank0    *ray_bank0*    fakeram_256x64   MY
  ray_bank1    *ray_bank1*    fakeram_256x64   R0
}

# Keep-out on every side of a macro, and the routing gap that its pin
# edge faces (shared by a pair)
set macro_halo     1.08
set pin_gap        {slice 6.48 table 4.32 ray 10.8}

# Pin edges by port name
set pin_edges {
  north {clk rst_n beam_* tile_* cfg_* scan_en test_mode scan_in* scan_out*}
  south {pix_*}
  west  {ring_prev_*}
  east  {ring_next_*}
}

# ------------------------------------------------------------------
# Routing
# ------------------------------------------------------------------

set signal_layers  {M2 M6}
set clock_layers   {M4 M6}
set supply_layer   M6

# ------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------

set place_density  0.62

# Sites kept free on each side of the pixel output buffers, which drive
# the long wires to the gather (see pad_output_buffers)
set padded_outputs {pix_valid pix_data*}
set output_padding 6
