# =============================================================================
# kit_liberty.tcl
# The kit's Liberty of one corner in an STA session
# =============================================================================
# Sourced from the project's root by flat_timing.tcl, model_check.tcl and
# datasheet_timing.tcl (in sta) and by handoff_open.tcl (in openroad).

if {![info exists ::env(KIT_LIB_DIR)]} {
  set ::env(KIT_LIB_DIR) build/kit
}
source flow/common/kit.tcl

# Every Vt flavour of one corner: the decompressed copy in KIT_LIB_DIR where
# it exists, else the kit's own gzip file. The kit's timing groups on output
# ports (STA-1212) are harmless and not shown.
proc read_kit_liberty {corner} {
  if {[llength [info commands suppress_message]]} {
    suppress_message STA 1212
  } else {
    suppress_msg 1212
  }
  foreach file [kit_liberty $corner {LVT RVT SLVT}] {
    if {![file readable $file]} {
      set file [kit_dir]/lib/NLDM/[file tail $file].gz
    }
    if {![file readable $file]} {
      error "missing input: liberty $file"
    }
    read_liberty $file
  }
}
