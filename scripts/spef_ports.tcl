# =============================================================================
# spef_ports.tcl
# Tile SPEF with grounded coupling at its ports
# =============================================================================

# OpenSTA drops a coupling capacitor at a port node of a SPEF read with
# read_spef -path, so each flat session reads a copy in which those are
# grounded (scripts/spef_port_coupling.py). One copy is written per file.
proc grounded_port_spefs {files dir} {
  set copies [dict create]
  set result {}
  foreach file $files {
    if {![dict exists $copies $file]} {
      set copy $dir/tile_[dict size $copies]_ports_grounded.spef
      puts [exec python3 scripts/spef_port_coupling.py $file $copy]
      dict set copies $file $copy
    }
    lappend result [dict get $copies $file]
  }
  return $result
}
