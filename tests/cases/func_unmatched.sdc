# -----------------------------------------------------------------------------
# func_unmatched.sdc
# Functional constraints with one name that matches nothing
# -----------------------------------------------------------------------------

source constraints/func.sdc

# A register that the design does not contain, for the flow's constraint check.
set_false_path -hold -to [get_cells *no_such_register*]
