# =============================================================================
# flat_gates_held_shift.sdc
# Bad input: shift constraints with clock gates held
# =============================================================================

source constraints/vcvt_shift.sdc

# Gate SE pins held at 1, as the port's case did before it was moved, so
# every register behind a gate loses its rising edge
set_case_analysis 1 [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ ICG*"] -filter "name == SE"]
