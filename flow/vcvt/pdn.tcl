# =============================================================================
# pdn.tcl
# Top-level power grid from M9 down to tiles and SRAMs
# =============================================================================

set build_dir $::env(BUILD_DIR)
source flow/common/kit.tcl
source flow/common/stage.tcl
source flow/vcvt/setup.tcl
set_thread_count $::env(THREADS)

read_db $build_dir/floorplan.odb

# -----------------------------------------------------------------------------
# Supply nets
# -----------------------------------------------------------------------------
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# -----------------------------------------------------------------------------
# Core grid
# -----------------------------------------------------------------------------
# M8 and M9 cover the die for the bumps, each rail at a quarter of the
# bump pitch: at half of it (run P6) VDD dropped 2.094% against the top's
# 2.0%, and these layers carry no signals. M7 runs over the tiles and drops
# onto their M6 straps. M5 and M6 serve the bands' rows and stop at the
# tiles, which block M1 to M6.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12  -spacing 0.072 -pitch 5.4  -offset 1.2
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4  -offset 1.2
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.128 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid core -layer M8 -width 1.6   -spacing 0.8   -pitch 12.5 -offset 5.0
add_pdn_stripe -grid core -layer M9 -width 1.6   -spacing 0.8   -pitch 12.5 -offset 5.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Default via arrays between these layers break the deck's cut spacing.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# -----------------------------------------------------------------------------
# Macro grids
# -----------------------------------------------------------------------------
# The tiles' M6 straps are their supply pins, reached from the core M7.
define_pdn_grid -name tiles -voltage_domains CORE -macro -cells vcvt_tile
add_pdn_connect -grid tiles -layers {M6 M7} -cut_pitch {0.078 0.078}

# The SRAMs' supply pins are M4 bars across the macro, crossed by M5.
# The core grid stops at this halo. At the placement halo of 2 um, the rail
# on the edge of the last row south of each SRAM lay just inside it, so its
# M2-to-M5 vias were dropped along the SRAM's width, and the cells of that
# row drew their current along 25 um of M1 and M2 rail: runs P6 and P7 had
# their worst VDD drop there (2.094% and 2.972%, at y = 126.63 um south of
# SRAM 4), against about 1% one row lower. The grid's halo is 1 um to the
# south and north, so the straps reach the last rows' rails; the SRAMs' pin
# edges keep the full halo, free of via stacks for the pin routes.
set sram_grid_halo 1.0
define_pdn_grid -name srams -voltage_domains CORE -macro -cells $sram \
  -halo [list $macro_halo $sram_grid_halo $macro_halo $sram_grid_halo]
add_pdn_stripe -grid srams -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 1.0
add_pdn_connect -grid srams -layers {M4 M5}
add_pdn_connect -grid srams -layers {M5 M6}

pdngen

# -----------------------------------------------------------------------------
# Checks
# -----------------------------------------------------------------------------
foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning
}

flow_save pdn
