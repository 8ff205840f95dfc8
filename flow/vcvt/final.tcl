# =============================================================================
# final.tcl
# Top-level fill, final views and extracted timing
# =============================================================================

set build_dir $::env(BUILD_DIR)
source flow/common/kit.tcl
source flow/common/stage.tcl
source flow/vcvt/setup.tcl
source flow/vcvt/report.tcl
source [kit_dir]/liberty_suppressions.tcl
set_thread_count $::env(THREADS)

flow_open hold {SS FF}
set_propagated_clock [all_clocks]
set ::clock_tree_built 1
flow_read_sdc $flow_sdc

# -----------------------------------------------------------------------------
# Fill
# -----------------------------------------------------------------------------
# Every row is filled, since the kit's deck checks the wells over whole rows.
set fillers {}
foreach vt $flow_vts {
  lappend fillers [kit_cell FILLER $vt] [kit_cell FILLERxp5 $vt]
}
filler_placement $fillers
global_connect
check_placement -verbose

# -----------------------------------------------------------------------------
# Views
# -----------------------------------------------------------------------------
# The database and DEF are written before extraction, which drops the
# router's patches.
flow_save final
write_def $build_dir/final.def
write_verilog $build_dir/final.v

# -----------------------------------------------------------------------------
# Extracted timing
# -----------------------------------------------------------------------------
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file [kit_dir]/rcx_patterns.rules
write_spef $build_dir/final.spef
foreach corner {SS FF} {
  read_spef -corner $corner $build_dir/final.spef
}
# Port budgets on the extracted wires (reason in eco.tcl)
flow_read_sdc $flow_sdc
top_report_corners final
flow_report $build_dir/final.area.rpt {
  report_design_area
  report_cell_usage -verbose
}
foreach net {VDD VSS} {
  check_power_grid -net $net
}
