# =============================================================================
# top_without_tiles.awk
# Top netlist with the tile instances removed
# =============================================================================

/^[ \t]*vcvt_tile[ \t]/ {
  skipping = 1
}
skipping {
  if ($0 ~ /\);[ \t]*$/) {
    skipping = 0
  }
  next
}
{ print }
