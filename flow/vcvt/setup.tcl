# =============================================================================
# setup.tcl
# Top-level settings by stage
# =============================================================================

source flow/vcvt/plan.tcl

# -----------------------------------------------------------------------------
# Design
# -----------------------------------------------------------------------------
set design       vcvt
set rtl_dir      [expr {[info exists ::env(RTL_DIR)] ? $::env(RTL_DIR) : "rtl"}]
set rtl_files    [concat $rtl_dir/vcvt_pkg.sv [lsort [lsearch -all -inline -not [glob $rtl_dir/*.sv] */vcvt_pkg.sv]]]

# -----------------------------------------------------------------------------
# Macros
# -----------------------------------------------------------------------------
# The tile enters as its abstract and its func timing views, which the
# model check holds to STA of the routed tile. Until run P14 the flow read
# the views that write_timing_model gives, whose input hold checks are
# about 16 ps kinder than the tile's own timing.
set tile_build   [expr {[info exists ::env(TILE_BUILD_DIR)] ? $::env(TILE_BUILD_DIR) : "build/vcvt_tile"}]
set sram         fakeregfile_128x64
set sram_lef     [kit_dir]/lef/$sram.lef
set sram_liberty [kit_dir]/lib/NLDM/$sram.lib
set black_boxes  {vcvt_tile}
set black_box_liberty [list $sram_liberty]
set black_box_parameters {SLOTS}
set macro_lefs   [list $sram_lef $tile_build/vcvt_tile.lef]
set macro_liberty [dict create \
  SS [list $sram_liberty $tile_build/vcvt_tile_func_ss.lib] \
  FF [list $sram_liberty $tile_build/vcvt_tile_func_ff.lib] \
  TT [list $sram_liberty $tile_build/vcvt_tile_func_tt.lib]]

# -----------------------------------------------------------------------------
# Synthesis
# -----------------------------------------------------------------------------
set synth_vts    {LVT RVT}
set abc_delay    700

# -----------------------------------------------------------------------------
# Libraries for placement and repair
# -----------------------------------------------------------------------------
set flow_vts     {LVT RVT SLVT}
set flow_sdc     [expr {[info exists ::env(FLOW_SDC)] ? $::env(FLOW_SDC) : "constraints/vcvt_flow.sdc"}]

# -----------------------------------------------------------------------------
# Scan
# -----------------------------------------------------------------------------
set scan_enable  scan_en

# -----------------------------------------------------------------------------
# Floorplan
# -----------------------------------------------------------------------------
set site         asap7sc7p5t
set core_margin  1.08
set macro_halo   2.0
set sram_north_gap 6.0
set pin_layer_horizontal M4
set pin_layer_vertical   M5
set tap_cell     TAPCELL_ASAP7_75t_L
set tap_distance 25

# -----------------------------------------------------------------------------
# Clock tree
# -----------------------------------------------------------------------------
# The SRAM trunk is aimed this far ahead of the register window. The
# SRAMs' inputs need 50 ps of hold in their view, and their read data
# leaves 196 ps after the clock at the early derate, so a lead gives the
# inputs hold at little cost. Run P14 aimed 40 ps ahead, which left the
# SRAMs 17 to 20 ps ahead of the registers' mean, SRAM input hold at FF
# at -27.2 ps before repair, and 440.7 ps of read setup at SS and
# 144.9 ps of SRAM input setup at SS.
set sram_lead    95.0

# -----------------------------------------------------------------------------
# Routing layers
# -----------------------------------------------------------------------------
set min_routing_layer M2
set max_routing_layer M7

# -----------------------------------------------------------------------------
# Placement
# -----------------------------------------------------------------------------
set place_density 0.60
set max_fanout   16
