# Functional mode, ECO revision

# Budgets of the ECO revision
# The neighbours take 445 ps outside the adapter outputs and 462 ps outside the mesh inputs. Every other
# constraint is the base revision's.
set adapter_output_budget 445
set mesh_input_budget 462

source constraints/func.sdc
