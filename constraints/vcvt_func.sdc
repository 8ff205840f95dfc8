# =============================================================================
# vcvt_func.sdc
# Top-level constraints, functional mode
# =============================================================================

# -----------------------------------------------------------------------------
# Clocks
# -----------------------------------------------------------------------------
create_clock -name clk     -period 937.5 [get_ports clk]
create_clock -name apb_clk -period 10000 [get_ports apb_clk]
set_clock_uncertainty -setup 28 [get_clocks {clk apb_clk}]
set_clock_uncertainty -hold  8  [get_clocks {clk apb_clk}]

# -----------------------------------------------------------------------------
# Test mode
# -----------------------------------------------------------------------------
# Hold scan_en low for functional timing. It is also the test enable of every
# clock gate. At 1 the gates pass every edge, but OpenSTA would then pass
# only the falling edge, because the case disables the gate's unconditional
# CLK to GCLK arc, which alone carries the rising edge.
set_case_analysis 0 [get_ports scan_en]

# Hold scan_mode low so that logic takes its reset from the synchronizers and
# the raw reset pins reach only their first stages.
set_case_analysis 0 [get_ports scan_mode]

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

# Load stream
set_input_delay  {*}$core -max 470 [get_ports {ld_valid ld_data*}]
set_input_delay  {*}$core -min 0   [get_ports {ld_valid ld_data*}]
set_output_delay {*}$core -max 470 [get_ports ld_ready]
set_output_delay {*}$core -min 0   [get_ports ld_ready]

# Issue
set_input_delay  {*}$core -max 420 [get_ports {op_valid op_word*}]
set_input_delay  {*}$core -min 0   [get_ports {op_valid op_word*}]
set_output_delay {*}$core -max 420 [get_ports op_ready]
set_output_delay {*}$core -min 0   [get_ports op_ready]

# Write port
set_input_delay  {*}$core -max 375 [get_ports wp_ready]
set_input_delay  {*}$core -min 0   [get_ports wp_ready]
set_output_delay {*}$core -max 420 [get_ports {wp_valid wp_data* wp_tag* wp_index*}]
set_output_delay {*}$core -min 0   [get_ports {wp_valid wp_data* wp_tag* wp_index*}]

# Scan on the core clock: 40% of the period each way
set core_scan_in  [get_ports {scan_en scan_mode scan_in[*]}]
set core_scan_in  [delete_from_list $core_scan_in [get_ports {scan_in[38]}]]
set core_scan_out [delete_from_list [get_ports {scan_out[*]}] [get_ports {scan_out[38]}]]
set_input_delay  {*}$core -max 375 $core_scan_in
set_input_delay  {*}$core -min 0   $core_scan_in
set_output_delay {*}$core -max 375 $core_scan_out
set_output_delay {*}$core -min 0   $core_scan_out

# -----------------------------------------------------------------------------
# APB clock interfaces
# -----------------------------------------------------------------------------
set peripheral [at_mean_arrival apb_clk]

# APB
set_input_delay  {*}$peripheral -max 4000 [get_ports {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata*}]
set_input_delay  {*}$peripheral -min 0    [get_ports {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata*}]
set_output_delay {*}$peripheral -max 4000 [get_ports {apb_prdata* apb_pready apb_pslverr}]
set_output_delay {*}$peripheral -min 0    [get_ports {apb_prdata* apb_pready apb_pslverr}]

# Scan chain 38 on the APB clock: 40% of the period each way
set_input_delay  {*}$peripheral -max 4000 [get_ports {scan_in[38]}]
set_input_delay  {*}$peripheral -min 0    [get_ports {scan_in[38]}]
set_output_delay {*}$peripheral -max 4000 [get_ports {scan_out[38]}]
set_output_delay {*}$peripheral -min 0    [get_ports {scan_out[38]}]

# -----------------------------------------------------------------------------
# Tile scan pins
# -----------------------------------------------------------------------------
# With scan_en held at 0 no scan flip-flop of a tile takes its scan input,
# and the chain ends carry nothing that functional logic reads. The tile's
# timing model has no scan-enable condition on these arcs, unlike the top's
# own scan cells, so the paths through the tiles' scan pins are cut here.
# The tile's own sign-off times the same chains in both modes.
set_false_path -through [get_pins {g_tile[*].u_tile/scan_in[*]}] -comment "tile scan inputs are unused with scan_en low"
set_false_path -through [get_pins {g_tile[*].u_tile/scan_out[*]}] -comment "tile chain ends are unused with scan_en low"

# -----------------------------------------------------------------------------
# Clock domain crossings
# -----------------------------------------------------------------------------
# The APB request and the core's acknowledge, error and defaults flags each
# enter a two-flop synchronizer, and the payload is held while the request is
# up. Bound every crossing to one core period.
set_max_delay 937.5 -ignore_clock_latency -from [get_clocks apb_clk] -to [get_clocks clk]
set_max_delay 937.5 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks apb_clk]

# The synchronizers absorb the unrelated edges, so crossings keep no hold check.
set_false_path -hold -from [get_clocks apb_clk] -to [get_clocks clk] -comment "synchronizers absorb the unrelated edges"
set_false_path -hold -from [get_clocks clk] -to [get_clocks apb_clk] -comment "synchronizers absorb the unrelated edges"

# -----------------------------------------------------------------------------
# Asynchronous resets
# -----------------------------------------------------------------------------
# A zero input delay gives each reset pin its clock, and the bound below
# replaces its budget.
set_input_delay {*}$core       0 [get_ports rst_n]
set_input_delay {*}$peripheral 0 [get_ports apb_rst_n]

# Each reset pin enters the first stage of its three-flop synchronizer, so it
# is bounded to one core period like a crossing.
set_max_delay 937.5 -ignore_clock_latency -from [get_ports {rst_n apb_rst_n}]

# The synchronizer takes the pin at any edge, so it keeps no hold check.
set_false_path -hold -from [get_ports {rst_n apb_rst_n}] -comment "the synchronizer takes the pin at any edge"
