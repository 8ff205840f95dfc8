# =============================================================================
# vcvt_tile_shift.sdc
# Lane tile constraints, scan shift mode
# =============================================================================

# -----------------------------------------------------------------------------
# Clock
# -----------------------------------------------------------------------------
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 28 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# -----------------------------------------------------------------------------
# Test mode
# -----------------------------------------------------------------------------
# Hold scan_en high to time the chains as they shift. The gates' test enable
# then forces every stage clock on.
set_case_analysis 1 [get_ports scan_en]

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
  set_input_transition 15 [delete_from_list [all_inputs] [get_ports clk]]
}

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# -----------------------------------------------------------------------------
# Interface budgets against the mean clock arrival
# -----------------------------------------------------------------------------
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Every port: 40% of the 10 ns shift period each way
set_input_delay  {*}$outside -max 4000 [delete_from_list [all_inputs] [get_ports clk]]
set_input_delay  {*}$outside -min 0    [delete_from_list [all_inputs] [get_ports clk]]
set_output_delay {*}$outside -max 4000 [all_outputs]
set_output_delay {*}$outside -min 0    [all_outputs]
