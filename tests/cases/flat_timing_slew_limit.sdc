# Bad input for the flat timing check's slew limits: a limit of 100 ps on every pin

source constraints/oce_top_func.sdc

# The top's wires into the slices put 190 to 260 ps on a twentieth of the slices' input pins at SS
# on build u (R19), so with this limit the check must find pins over their limit and fail.
set_max_transition 100 [current_design]
