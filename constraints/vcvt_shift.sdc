# =============================================================================
# vcvt_shift.sdc
# Top-level constraints, scan shift mode
# =============================================================================

# -----------------------------------------------------------------------------
# Clocks
# -----------------------------------------------------------------------------
create_clock -name clk     -period 10000 [get_ports clk]
create_clock -name apb_clk -period 10000 [get_ports apb_clk]
set_clock_uncertainty -setup 28 [get_clocks {clk apb_clk}]
set_clock_uncertainty -hold  8  [get_clocks {clk apb_clk}]

# -----------------------------------------------------------------------------
# Test mode
# -----------------------------------------------------------------------------
# Hold scan_en high to time the chains as they shift. The gates' test enable
# then forces every gated clock on.
set_case_analysis 1 [get_ports scan_en]

# Hold scan_mode high, as the tester does, so that the reset pins bypass their
# synchronizers and act on the logic directly.
set_case_analysis 1 [get_ports scan_mode]

# -----------------------------------------------------------------------------
# Drivers, loads and derates
# -----------------------------------------------------------------------------
set_load 10 [all_outputs]

# A timing view is written with ::timing_view set. write_timing_model would
# add the clock's driver to every arc and each input's load to its pin
# capacitance, and a check at a pin must not hold the driver's delay into
# the block's own port net. The view gives each data input an ideal edge
# of about the slew that the driver gives instead.
if {![info exists ::timing_view] || !$::timing_view} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
  set_load 10 [all_inputs]
} else {
  set_input_transition 15 [delete_from_list [all_inputs] [get_ports {clk apb_clk}]]
}

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The staging SRAM has a typical view only, so it takes 10% each way.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeregfile_128x64]

# -----------------------------------------------------------------------------
# Core clock interfaces
# -----------------------------------------------------------------------------
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]

# Every core port: 40% of the 10 ns shift period each way
set core_in  [get_ports {rst_n ld_valid ld_data* op_valid op_word* wp_ready scan_en scan_mode scan_in[*]}]
set core_in  [delete_from_list $core_in [get_ports {scan_in[38]}]]
set core_out [get_ports {ld_ready op_ready wp_valid wp_data* wp_tag* wp_index* scan_out[*]}]
set core_out [delete_from_list $core_out [get_ports {scan_out[38]}]]
set_input_delay  {*}$core -max 4000 $core_in
set_input_delay  {*}$core -min 0    $core_in
set_output_delay {*}$core -max 4000 $core_out
set_output_delay {*}$core -min 0    $core_out

# -----------------------------------------------------------------------------
# APB clock interfaces
# -----------------------------------------------------------------------------
set peripheral [at_mean_arrival apb_clk]

# Every APB port and scan chain 38: 40% of the period each way
set peripheral_in  [get_ports {apb_rst_n apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata* scan_in[38]}]
set peripheral_out [get_ports {apb_prdata* apb_pready apb_pslverr scan_out[38]}]
set_input_delay  {*}$peripheral -max 4000 $peripheral_in
set_input_delay  {*}$peripheral -min 0    $peripheral_in
set_output_delay {*}$peripheral -max 4000 $peripheral_out
set_output_delay {*}$peripheral -min 0    $peripheral_out

# -----------------------------------------------------------------------------
# Clock domain crossings
# -----------------------------------------------------------------------------
# Both clocks still run apart in shift. The APB request and the core's
# acknowledge, error and defaults flags each enter a two-flop synchronizer,
# and the payload is held while the request is up. Bound every crossing to
# one core period.
set_max_delay 937.5 -ignore_clock_latency -from [get_clocks apb_clk] -to [get_clocks clk]
set_max_delay 937.5 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks apb_clk]

# The synchronizers absorb the unrelated edges, so crossings keep no hold check.
set_false_path -hold -from [get_clocks apb_clk] -to [get_clocks clk] -comment "synchronizers absorb the unrelated edges"
set_false_path -hold -from [get_clocks clk] -to [get_clocks apb_clk] -comment "synchronizers absorb the unrelated edges"
