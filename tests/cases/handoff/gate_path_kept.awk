# The false path to the clock gates' free SE pins left out
/^set_false_path -to \[get_pins / { skip = /\\$/; next }
skip { skip = /\\$/; next }
{ print }
