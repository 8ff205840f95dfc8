# =============================================================================
# view_without_arcs.awk
# Tile view with every timing group removed
# =============================================================================

/^[ \t]*timing[ \t]*\([ \t]*\)[ \t]*\{/ {
  depth = 1
  next
}
depth > 0 {
  depth += gsub(/\{/, "{") - gsub(/\}/, "}")
  next
}
{ print }
