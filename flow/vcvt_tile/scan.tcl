# =============================================================================
# scan.tcl
# Lane tile scan flip-flop replacement
# =============================================================================

set build_dir $::env(BUILD_DIR)
source flow/common/kit.tcl
source flow/common/stage.tcl
source flow/common/scan.tcl
source flow/vcvt_tile/setup.tcl
source [kit_dir]/liberty_suppressions.tcl
set_thread_count $::env(THREADS)

# -----------------------------------------------------------------------------
# Netlist
# -----------------------------------------------------------------------------
flow_read_lefs $flow_vts $macro_lefs
flow_read_liberty SS $flow_vts $macro_liberty
read_verilog $build_dir/synth.v
link_design $design

# -----------------------------------------------------------------------------
# Scan flip-flops
# -----------------------------------------------------------------------------
set count [scan_replace_flops $scan_enable]
puts "scan: $count flip-flops replaced by SDFH"

flow_report $build_dir/scan_cells.rpt {
  report_cell_usage -verbose
}
flow_save scan
write_verilog $build_dir/scan.v
