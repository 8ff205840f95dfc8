# =============================================================================
# setup.tcl
# Lane tile settings by stage
# =============================================================================

# -----------------------------------------------------------------------------
# Design
# -----------------------------------------------------------------------------
set design       vcvt_tile
set rtl_dir      [expr {[info exists ::env(RTL_DIR)] ? $::env(RTL_DIR) : "rtl"}]
set rtl_files    [concat $rtl_dir/vcvt_pkg.sv [lsort [lsearch -all -inline -not [glob $rtl_dir/*.sv] */vcvt_pkg.sv]]]
set black_boxes  {}
set black_box_liberty {}
set black_box_parameters {}

# -----------------------------------------------------------------------------
# Synthesis
# -----------------------------------------------------------------------------
# The first threshold voltage gives the flip-flops and the tie cells.
set synth_vts    {LVT RVT}
set abc_delay    700

# -----------------------------------------------------------------------------
# Libraries for placement and repair
# -----------------------------------------------------------------------------
set flow_vts     {LVT RVT SLVT}
set macro_lefs  {}
set macro_liberty {SS {} FF {} TT {}}
set flow_sdc     [expr {[info exists ::env(FLOW_SDC)] ? $::env(FLOW_SDC) : "constraints/vcvt_tile_flow.sdc"}]

# -----------------------------------------------------------------------------
# Scan
# -----------------------------------------------------------------------------
set scan_enable  scan_en

# -----------------------------------------------------------------------------
# Floorplan
# -----------------------------------------------------------------------------
set utilization  0.58
set core_margin  0.54
set site         asap7sc7p5t
set pin_layer_horizontal M4
set pin_layer_vertical   M5
set tap_cell     TAPCELL_ASAP7_75t_L
set tap_distance 25

# -----------------------------------------------------------------------------
# Routing layers
# -----------------------------------------------------------------------------
set min_routing_layer M2
set max_routing_layer M6

# -----------------------------------------------------------------------------
# Placement
# -----------------------------------------------------------------------------
set place_density 0.70
set max_fanout   16
