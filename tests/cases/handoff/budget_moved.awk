# The first -max input budget of the file moved later by 2 ps
!done && /^set_input_delay / && match($0, / -max [-0-9.]+ /) {
  value = substr($0, RSTART + 6, RLENGTH - 7) + 2
  $0 = substr($0, 1, RSTART - 1) " -max " sprintf("%.3f", value) " " substr($0, RSTART + RLENGTH)
  done = 1
}
{ print }
