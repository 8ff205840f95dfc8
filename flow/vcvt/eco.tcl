# =============================================================================
# eco.tcl
# Top-level hold repair on the routed database
# =============================================================================

set build_dir $::env(BUILD_DIR)
source flow/common/kit.tcl
source flow/common/stage.tcl
source flow/common/eco.tcl
source flow/vcvt/setup.tcl
source flow/vcvt/report.tcl
source flow/vcvt/eco_route.tcl
source flow/vcvt/clock_tree.tcl
source flow/vcvt/clock_pins.tcl
source flow/vcvt/channel_cells.tcl
source [kit_dir]/liberty_suppressions.tcl
set_thread_count $::env(THREADS)

flow_open route {SS TT FF}
source flow/vcvt/layer_rc.tcl
set_propagated_clock [all_clocks]
set ::clock_tree_built 1
flow_read_sdc $flow_sdc
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer 0.25

# -----------------------------------------------------------------------------
# Hold on extracted parasitics
# -----------------------------------------------------------------------------
# The routed wires into the SRAMs came out faster than their global routes,
# so hold is judged again on extracted parasitics.
eco_extract $build_dir/route.odb $build_dir/eco.before.spef {SS TT FF}
# The port budgets name the register nearest the mean clock arrival when the
# constraints are read, so they are read again on the extracted wires. Read
# before extraction, with no wires, they named in run P8 a register whose
# clock came about 46 ps before the mean at FF, and the inputs into the
# staging load registers read -14.7 ps of hold where the same database
# timed after the extraction reads -6.2 ps.
flow_read_sdc $flow_sdc
top_report_corners eco_before

# In run P6 detailed routing of 22 hold buffers had not converged after two
# iterations of 19 minutes each (292 and 247 spacing markers on M1 and M2),
# so the routed database can be passed on unchanged with ECO_SKIP set.
if {[info exists ::env(ECO_SKIP)] && $::env(ECO_SKIP) eq "1"} {
  puts "eco: skipped, the routed database goes on unchanged"
  flow_save eco
  exit
}

# -----------------------------------------------------------------------------
# Flat timing of the routed top
# -----------------------------------------------------------------------------
# Flat timing counts the port budgets from the mean clock arrival of both
# levels, so an input can meet hold at the top and miss it flat (run P8:
# -5.6 ps at the top, -22.0 ps flat, on the inputs into the staging load
# registers). The top's endpoints are timed flat here on the same wires, and
# each keeps the difference between its flat and its own slack as an offset
# while buffers go in.
write_verilog $build_dir/eco.before.v
# TT joins the hold scenes, since it was the top's closest hold corner
# in run P14 (+4.3 ps, against +5.1 ps at SS), and repair on the global
# routes takes it too.
set hold_corners {FF TT SS}
set flat_slack [dict create]
foreach {corner check} {SS setup FF hold TT hold} {
  dict set flat_slack "$check $corner" [dict create]
  set file $build_dir/eco_flat_[string tolower $corner].tsv
  file delete -force $file
  catch {exec env FLAT_TOP_NETLIST=$build_dir/eco.before.v FLAT_TOP_SPEF=$build_dir/eco.before.spef \
    FLAT_TILE_NETLIST=$tile_build/final.v FLAT_TILE_SPEF=$tile_build/final.spef \
    FLAT_REPORT_DIR=$build_dir/eco_flat_[string tolower $corner] FLAT_ENDPOINTS=$file \
    FLAT_THREADS=$::env(THREADS) sh scripts/flat_timing.sh $corner constraints/vcvt_func.sdc >@ stdout 2>@ stderr}
  if {![file exists $file]} {
    utl::error FLW 54 "flat timing at $corner wrote no endpoint slacks, see $build_dir/eco_flat_[string tolower $corner]"
  }
  set handle [open $file r]
  foreach line [split [read $handle] "\n"] {
    lassign [split $line "\t"] kind pin slack
    if {$kind eq $check} {
      dict set flat_slack "$check $corner" [string map {\\ {}} $pin] $slack
    }
  }
  close $handle
  puts "eco: [dict size [dict get $flat_slack "$check $corner"]] top endpoints within 100 ps of $check flat at $corner"
}

# -----------------------------------------------------------------------------
# Hold buffers at the endpoints
# -----------------------------------------------------------------------------
# Buffers go in series in front of each endpoint pin, placed at the pin,
# until its hold slack at FF and SS, and flat at FF, meets the margin. An
# endpoint whose setup slack at SS, at the top or flat, would fall under
# the guard keeps what it has. The nets of the new buffers carry no
# parasitics until the next extraction, which makes the driver look faster,
# so the estimate errs toward more delay.
proc flat_offset {pin check scene kind} {
  set name [string map {\\ {}} $pin]
  if {![dict exists $::flat_slack "$check $scene" $name]} {
    return -1e30
  }
  return [expr {[eco_slack $pin $scene $kind] - [dict get $::flat_slack "$check $scene" $name]}]
}

set margin 5.0
set setup_guard 5.0
set endpoints [dict create]
foreach pair [eco_hold_endpoints $hold_corners $margin] {
  dict set endpoints [string map {\\ {}} [lindex $pair 0]] [lindex $pair 0]
}
foreach corner {FF TT} {
  dict for {name slack} [dict get $flat_slack "hold $corner"] {
    if {$slack < $margin && ![dict exists $endpoints $name]} {
      set pins [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
      if {[llength $pins] != 1} {
        utl::error FLW 55 "flat endpoint $name is not a pin of the top"
      }
      dict set endpoints $name [get_full_name $pins]
    }
  }
}

# -----------------------------------------------------------------------------
# Setup on the extracted wires
# -----------------------------------------------------------------------------
# In run P20 the top's setup at SS fell from +21.3 ps on the global routes,
# repaired there with 20 ps in hand, to -5.7 ps on the extracted wires:
# eight endpoints of the pack's head tag lay under 10 ps, all behind one
# net from tile 0's out_vec[2] whose far load saw a 226 ps slew, and the
# capture clock of the register tree came 9 ps earlier than estimated.
# Setup is repaired here first, to 10 ps, by buffering and by sizing or
# swapping cells other than registers in place. Buffer removal, pin swaps
# and gate cloning are left out, since they move pins between nets that
# would keep their old wires. Every new or changed cell is then placed and
# its nets routed again with the hold buffers.
global_route -start_incremental
set block [ord::get_db_block]
set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}

# -----------------------------------------------------------------------------
# Register clock pins near the clock limits of sign-off
# -----------------------------------------------------------------------------
# In run P33 u_core_reset_sync.stage3[5]_reg hung at the far end of an
# upper level of the register tree and saw 73.1 ps of slew at TT, against
# sign-off's 60 ps, and u_write_port.tile_ready[5]_reg hung directly on
# another and was clocked 48.2 ps before the port registers' mean at SS,
# against 46.9 ps. Clock buffers at such pins go in ahead of setup and
# hold repair, which then see the new arrivals.
set channel_cells [move_channel_logic]
set clock_buffers [buffer_clock_pins 52.0 36.0 eco_clock]
incr clock_buffers [delay_sram_clocks $build_dir/eco_flat_ss/clock_arrival.rpt 90.0 eco_sram_clock]

set setup_before [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene SS] max]]
# The registers keep their masters, so that no clock net is changed.
set registers [all_registers -cells]
set_dont_touch $registers
# In run P30 buffering stopped with RSZ-0074 on a net whose global route
# reached one of its three pins, so setup repair is then repeated with
# sizing and Vt swaps alone.
set setup_moves {-skip_pin_swap -skip_gate_cloning -skip_buffer_removal}
if {[catch {repair_timing -setup -setup_margin 10 {*}$setup_moves} message]} {
  if {![string match *RSZ-0074* $message]} {
    error $message
  }
  puts "eco: setup repair stopped on RSZ-0074, repeated without buffering"
  repair_timing -setup -setup_margin 10 {*}$setup_moves -skip_buffering
}
unset_dont_touch $registers
set setup_after [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene SS] max]]
puts [format "eco: setup at SS %.1f ps before repair, %.1f ps after, on the wires of the changed nets left unextracted" \
  $setup_before $setup_after]

set microns [$block getDbUnitsPerMicron]
set count 0
set skipped {}
dict for {name pin} $endpoints {
  set hold_offsets [dict create FF [flat_offset $pin hold FF min] TT [flat_offset $pin hold TT min]]
  set setup_offset [flat_offset $pin setup SS max]
  for {set step 1} {$step <= 8} {incr step} {
    set hold 1e30
    foreach corner $hold_corners {
      set hold [expr {min($hold, [eco_slack $pin $corner min])}]
    }
    dict for {corner offset} $hold_offsets {
      set hold [expr {min($hold, [eco_slack $pin $corner min] - max(0.0, $offset))}]
    }
    if {$hold >= $margin} {
      break
    }
    set setup [expr {[eco_slack $pin SS max] - max(0.0, $setup_offset)}]
    if {$setup < $setup_guard + 30.0} {
      lappend skipped [format "%s hold %.1f setup %.1f" $pin $hold $setup]
      break
    }
    lassign [[sta::sta_to_db_pin [get_pins $pin]] getAvgXY] found x y
    incr count
    insert_buffer -buffer_cell [kit_cell BUFx2 RVT] -load_pins [get_pins $pin] \
      -location [list [expr {double($x) / $microns}] [expr {double($y) / $microns}]] \
      -buffer_name eco_hold_$count -net_name eco_hold_net_$count
  }
}
foreach line $skipped {
  puts "eco: left for setup: $line"
}
puts "eco: $count hold buffers placed at [dict size $endpoints] endpoints"

set changed [lsort -unique [concat [eco_changed_insts $masters] $channel_cells]]
puts "eco: [llength $changed] cells new, changed or moved, $count of them hold buffers, $clock_buffers clock buffers and [llength $channel_cells] moved out of the channels"
if {[llength $changed] > 0} {
  eco_place_and_route_changed $changed $build_dir/eco.congestion.rpt $channel_cells
  eco_route $build_dir/eco.drc.rpt
} else {
  flow_save eco
}
