# The scan enable's case back on the port, in place of its loads
/^set_case_analysis 1 \[get_pins / {
  print "set_case_analysis 1 [get_ports {scan_en}]"
  skip = /\\$/
  next
}
skip { skip = /\\$/; next }
{ print }
