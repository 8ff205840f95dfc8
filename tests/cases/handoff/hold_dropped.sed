# The -min budget of freeze left out, so its hold check changes
/^set_input_delay .* -min [-0-9.]* \[get_ports {freeze}\]$/d
/^set_input_delay .* -min [-0-9.]* \\$/{
  N
  /\[get_ports {freeze}\]$/d
}
