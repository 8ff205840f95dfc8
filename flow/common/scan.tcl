# =============================================================================
# scan.tcl
# Mux-D scan flip-flop replacement
# =============================================================================

# Every DFFHQN becomes the SDFH of its size and threshold voltage. SE joins
# the scan enable port. Until the chains are stitched, SI joins the flop's
# own QN, which gives each output the one scan load that a chain adds.
proc scan_replace_flops {scan_enable} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set enable_net [$block findNet $scan_enable]
  if {$enable_net eq "NULL"} {
    utl::error FLW 10 "scan enable $scan_enable has no net"
  }

  set count 0
  foreach inst [$block getInsts] {
    if {![regexp {^DFFHQNx([1-3])_ASAP7_75t_(.+)$} [[$inst getMaster] getName] -> size vt]} {
      continue
    }
    set twin [$db findMaster SDFHx${size}_ASAP7_75t_$vt]
    set name [$inst getName]
    set nets {}
    foreach pin {CLK D QN} {
      dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    if {[dict get $nets QN] eq "NULL"} {
      dict set nets QN [odb::dbNet_create $block ${name}_qn]
    }

    odb::dbInst_destroy $inst
    set scan [odb::dbInst_create $block $twin $name]
    foreach pin {CLK D QN} {
      [$scan findITerm $pin] connect [dict get $nets $pin]
    }
    [$scan findITerm SE] connect $enable_net
    [$scan findITerm SI] connect [dict get $nets QN]
    incr count
  }

  set left 0
  foreach inst [$block getInsts] {
    if {[string match DFF* [[$inst getMaster] getName]]} {
      incr left
    }
  }
  if {$left > 0} {
    utl::error FLW 11 "$left flip-flops have no scan twin"
  }
  return $count
}
