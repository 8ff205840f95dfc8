# =============================================================================
# vcvt_tile_func.sdc
# Lane tile constraints, functional mode
# =============================================================================

# -----------------------------------------------------------------------------
# Clock
# -----------------------------------------------------------------------------
create_clock -name clk -period 937.5 [get_ports clk]
set_clock_uncertainty -setup 28 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# -----------------------------------------------------------------------------
# Test mode
# -----------------------------------------------------------------------------
# Hold scan_en low for functional timing. It is also the test enable of every
# clock gate. At 1 the gates pass every edge, but OpenSTA would then pass
# only the falling edge, because the case disables the gate's unconditional
# CLK to GCLK arc, which alone carries the rising edge.
set_case_analysis 0 [get_ports scan_en]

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

# Lane in: 700 ps for the staging register, unpack crossbar and wire in the
# top, 237.5 ps for the pin buffer, lane-in setup and uncertainty here
set lane_in [delete_from_list [get_ports in_*] [get_ports in_valid]]
set_input_delay {*}$outside -max 700 $lane_in
set_input_delay {*}$outside -min 0   $lane_in

# Beat valid opens the root and lane-in clock gates unregistered, so it comes
# straight from the control copy above the tile and leaves 487.5 ps here.
set_input_delay {*}$outside -max 450 [get_ports in_valid]
set_input_delay {*}$outside -min 0   [get_ports in_valid]

# Freeze: unregistered, from the write-port ready copy at the south edge
set_input_delay {*}$outside -max 450 [get_ports freeze]
set_input_delay {*}$outside -min 0   [get_ports freeze]

# Reset: the tile's own synchronizer copy in the top, leaving 637.5 ps for the
# fan-out to every gate enable and stage reset
set_input_delay {*}$outside -max 300 [get_ports rst_n]
set_input_delay {*}$outside -min 0   [get_ports rst_n]

# Assemble out: 237.5 ps for clock-to-output and the pin buffer here, 700 ps
# for the wire, pack crossbar and assembly register setup in the top
set_output_delay {*}$outside -max 700 [get_ports out_*]
set_output_delay {*}$outside -min 0   [get_ports out_*]

# Scan: 40% of the period each way
set_input_delay  {*}$outside -max 375 [get_ports {scan_en scan_in*}]
set_input_delay  {*}$outside -min 0   [get_ports {scan_en scan_in*}]
set_output_delay {*}$outside -max 375 [get_ports scan_out*]
set_output_delay {*}$outside -min 0   [get_ports scan_out*]
