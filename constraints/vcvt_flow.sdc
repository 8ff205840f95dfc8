# =============================================================================
# vcvt_flow.sdc
# Top-level constraints for the implementation flow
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
# scan_en and scan_mode are left free, so that placement and repair see the
# shift paths behind the clock gates. Each sign-off mode holds them by case
# analysis.

# Both change only in shift mode, whose clock period is 10 ns,
# and stay at 0 in functional mode, so paths from them get the shift period
# here instead of the core period.
set_multicycle_path -setup 10 -from [get_ports {scan_en scan_mode}]
set_multicycle_path -hold  9  -from [get_ports {scan_en scan_mode}]

# Chain data moves on scan_in and scan_out only while scan_en is high, in
# shift mode, so the paths between these ports and the chain ends get the
# shift period here too.
set_multicycle_path -setup 10 -from [get_ports {scan_in[*]}]
set_multicycle_path -hold  9  -from [get_ports {scan_in[*]}]
set_multicycle_path -setup 10 -to   [get_ports {scan_out[*]}]
set_multicycle_path -hold  9  -to   [get_ports {scan_out[*]}]

# -----------------------------------------------------------------------------
# Drivers, loads and derates
# -----------------------------------------------------------------------------
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [delete_from_list [all_inputs] [get_ports {clk apb_clk}]]
# Timing views are written with ::timing_view set, which leaves the clocks
# undriven, because write_timing_model adds their driver to every arc.
if {![info exists ::timing_view] || !$::timing_view} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports {clk apb_clk}]
}
set_load 10 [all_inputs]
set_load 10 [all_outputs]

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
# Clock domain crossings
# -----------------------------------------------------------------------------
# The APB request and the core's acknowledge, error and defaults flags each
# enter a two-flop synchronizer, and the payload is held while the request is
# up. Bound every crossing between registers to one core period. The test
# ports are left out, because their bound would count the reference pin's
# clock latency as input delay, and they keep the shift multicycle above.
set_max_delay 937.5 -ignore_clock_latency -from [all_registers -clock apb_clk] -to [get_clocks clk]
set_max_delay 937.5 -ignore_clock_latency -from [all_registers -clock clk] -to [get_clocks apb_clk]

# The synchronizers absorb the unrelated edges, so crossings keep no hold check.
set_false_path -hold -from [get_clocks apb_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks apb_clk]

# -----------------------------------------------------------------------------
# Asynchronous resets
# -----------------------------------------------------------------------------
# A zero input delay gives each reset pin its clock, and the bound below
# replaces its budget.
set_input_delay {*}$core       0 [get_ports rst_n]
set_input_delay {*}$peripheral 0 [get_ports apb_rst_n]

# Each reset pin enters the first stage of its three-flop synchronizer, and
# that path is bounded to one core period like a crossing.
set reset_first_stages [get_cells {u_core_reset_sync.stage1_reg u_apb_reset_sync.stage1_reg}]
set_max_delay 937.5 -ignore_clock_latency -from [get_ports {rst_n apb_rst_n}] -to $reset_first_stages

# Through the scan bypass rst_n reaches the logic directly, but only with
# scan_mode high, where the clock period is 10 ns, so those paths get the
# shift period. Hold stays at the launch edge, as the shift constraints
# check it, so that repair covers the reset pins too.
set_multicycle_path -setup 10 -from [get_ports rst_n]
set_multicycle_path -hold  9  -from [get_ports rst_n]
