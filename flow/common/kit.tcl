# =============================================================================
# kit.tcl
# ASAP7 views by corner and threshold voltage
# =============================================================================

proc kit_dir {} {
  return $::env(FLOW_HOME)/platforms/asap7
}

# Decompressed copies for ABC, which reads no gzip
proc kit_liberty {corner vts} {
  set dates {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120}
  set files {}
  foreach vt $vts {
    foreach {group date} $dates {
      lappend files $::env(KIT_LIB_DIR)/asap7sc7p5t_${group}_${vt}_${corner}_nldm_${date}.lib
    }
    lappend files [kit_dir]/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
  }
  return $files
}

proc kit_sequential_liberty {corner vt} {
  return [kit_dir]/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
}

proc kit_lefs {vts} {
  set files [list [kit_dir]/lef/asap7_tech_1x_201209.lef]
  foreach vt $vts {
    set tag [string map {VT ""} $vt]
    lappend files [kit_dir]/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
  }
  return $files
}

proc kit_cell {name vt} {
  return ${name}_ASAP7_75t_[string map {VT ""} $vt]
}

# Weak sizes ease congestion. DFFHQx4 and the other Q-output flops have
# no scan twin, and the flow swaps only DFFHQN for SDFH.
proc kit_dont_use {} {
  return {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4* DFFLQN* DFFASRHQN* DHL* DLL*}
}
