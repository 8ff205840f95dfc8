# =============================================================================
# hold.tcl
# Top-level hold pass on the routed and extracted ECO database
# =============================================================================
# The ECO stage repairs hold on the extraction of the routed database and
# only then routes the nets of the cells that it changed, the clock nets
# of its clock buffers among them. In run P36 that moved the launch clock
# of three u_pack scan paths 2.4 ps earlier at FF, and the final stage
# read -1.8 ps of hold at FF on head_tag[4]_reg/SI and two more scan-in
# pins that the ECO had left at +1.1 ps. This stage extracts the ECO's
# routed database again, times it at the top and flat, puts buffers in
# front of each endpoint still under the margin and routes them. Only the
# new buffers and the nets on them change, and no clock net is touched. A
# database with no endpoint under the margin is passed on unchanged.

set build_dir $::env(BUILD_DIR)
source flow/common/kit.tcl
source flow/common/stage.tcl
source flow/common/eco.tcl
source flow/vcvt/setup.tcl
source flow/vcvt/report.tcl
source flow/vcvt/eco_route.tcl
source flow/vcvt/channel_cells.tcl
source [kit_dir]/liberty_suppressions.tcl
set_thread_count $::env(THREADS)

flow_open eco {SS TT FF}
source flow/vcvt/layer_rc.tcl
set_propagated_clock [all_clocks]
set ::clock_tree_built 1
flow_read_sdc $flow_sdc
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer 0.25

# -----------------------------------------------------------------------------
# Timing of the routed ECO
# -----------------------------------------------------------------------------
eco_extract $build_dir/eco.odb $build_dir/hold.before.spef {SS TT FF}
# Port budgets on the extracted wires (reason in eco.tcl)
flow_read_sdc $flow_sdc
top_report_corners hold_before
puts [format "hold_before: hold slack %.1f ps at TT" \
  [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene TT] min]]]

# Flat timing of the same wires at the three corners, side by side, each
# keeping the top's endpoints within 100 ps of a check. A corner whose
# checks fail still writes its endpoints; one that writes none ends the
# stage.
proc hold_flat_slacks {netlist spef threads} {
  global build_dir tile_build
  set runs {SS setup FF hold TT hold}
  set script {}
  foreach {corner check} $runs {
    set name [string tolower $corner]
    file delete -force $build_dir/hold_flat_$name.tsv
    append script "env FLAT_TOP_NETLIST=$netlist FLAT_TOP_SPEF=$spef\
      FLAT_TILE_NETLIST=$tile_build/final.v FLAT_TILE_SPEF=$tile_build/final.spef\
      FLAT_REPORT_DIR=$build_dir/hold_flat_$name FLAT_ENDPOINTS=$build_dir/hold_flat_$name.tsv\
      FLAT_THREADS=$threads sh scripts/flat_timing.sh $corner constraints/vcvt_func.sdc &\n"
  }
  append script "wait\n"
  catch {exec sh -c $script >@ stdout 2>@ stderr}
  set slacks [dict create]
  foreach {corner check} $runs {
    set file $build_dir/hold_flat_[string tolower $corner].tsv
    if {![file exists $file]} {
      utl::error FLW 75 "flat timing at $corner wrote no endpoint slacks, see $build_dir/hold_flat_[string tolower $corner]"
    }
    set entries [dict create]
    set handle [open $file r]
    foreach line [split [read $handle] "\n"] {
      lassign [split $line "\t"] kind pin slack
      if {$kind eq $check} {
        dict set entries [string map {\\ {}} $pin] $slack
      }
    }
    close $handle
    dict set slacks "$check $corner" $entries
    puts "hold: [dict size $entries] top endpoints within 100 ps of $check flat at $corner"
  }
  return $slacks
}

write_verilog $build_dir/hold.before.v
set flat_slack [hold_flat_slacks $build_dir/hold.before.v $build_dir/hold.before.spef \
  [expr {max(1, $::env(THREADS) / 3)}]]

# -----------------------------------------------------------------------------
# Endpoints under the margin
# -----------------------------------------------------------------------------
# The margin and the setup guard are the ECO stage's. An endpoint counts
# if its hold slack at any corner, at the top or flat, lies under the
# margin.
set margin 5.0
set setup_guard 5.0
set hold_corners {FF TT SS}
set endpoints [dict create]
foreach pair [eco_hold_endpoints $hold_corners $margin] {
  dict set endpoints [string map {\\ {}} [lindex $pair 0]] [lindex $pair 0]
}
foreach corner {FF TT} {
  dict for {name slack} [dict get $flat_slack "hold $corner"] {
    if {$slack < $margin && ![dict exists $endpoints $name]} {
      set pins [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
      if {[llength $pins] != 1} {
        utl::error FLW 76 "flat endpoint $name is not a pin of the top"
      }
      dict set endpoints $name [get_full_name $pins]
    }
  }
}
puts "hold: [dict size $endpoints] endpoints under $margin ps of hold at the top or flat"
if {[dict size $endpoints] == 0} {
  puts "hold: no buffers needed, the ECO's database goes on unchanged"
  flow_save hold
  exit
}

# -----------------------------------------------------------------------------
# Buffers at the endpoints
# -----------------------------------------------------------------------------
# As in the ECO stage: buffers in series in front of each endpoint pin,
# placed at the pin, until its hold slack at every corner, at the top and
# flat by the difference that flat timing read on the extracted wires,
# meets the margin; an endpoint whose setup slack at SS would fall under
# the guard keeps what it has.
proc hold_flat_offset {pin check scene kind} {
  set name [string map {\\ {}} $pin]
  if {![dict exists $::flat_slack "$check $scene" $name]} {
    return -1e30
  }
  return [expr {[eco_slack $pin $scene $kind] - [dict get $::flat_slack "$check $scene" $name]}]
}

global_route -start_incremental
set block [ord::get_db_block]
set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}
set microns [$block getDbUnitsPerMicron]
set count 0
set skipped {}
dict for {name pin} $endpoints {
  set hold_offsets [dict create FF [hold_flat_offset $pin hold FF min] TT [hold_flat_offset $pin hold TT min]]
  set setup_offset [hold_flat_offset $pin setup SS max]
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
      -buffer_name hold_buffer_$count -net_name hold_buffer_net_$count
    puts [format "hold: buffer %d at %s, hold %.1f ps before it" $count $pin $hold]
  }
}
foreach line $skipped {
  puts "hold: left for setup: $line"
}
puts "hold: $count hold buffers placed at [dict size $endpoints] endpoints"
if {$count == 0} {
  utl::error FLW 77 "[dict size $endpoints] endpoints under the hold margin and none could take a buffer"
}

# -----------------------------------------------------------------------------
# Placement and routing of the buffers
# -----------------------------------------------------------------------------
# The ECO stage's routing procedures save their database as eco.odb in the
# build folder that they are given, so they run in a folder of their own
# here and the ECO's database stays as that stage wrote it.
eco_place_and_route_changed [eco_changed_insts $masters] $build_dir/hold.congestion.rpt
set route_dir $build_dir/hold_route
file mkdir $route_dir
set stage_dir $build_dir
set build_dir $route_dir
set ::env(BUILD_DIR) $route_dir
eco_route $stage_dir/hold.drc.rpt
set build_dir $stage_dir
set ::env(BUILD_DIR) $stage_dir
file rename -force $route_dir/eco.odb $build_dir/hold.odb
file delete -force $route_dir/eco.groute.odb
puts "hold: buffers routed, saved as hold.odb"
