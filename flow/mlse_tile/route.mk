# GLOBAL ROUTE
export GLOBAL_ROUTE_ARGS = -congestion_iterations 30 -congestion_report_iter_step 5 -verbose

# DETAILED ROUTE
export DETAILED_ROUTE_END_ITERATION = 64

# FILL
# Decap cells placed after routing can break spacing to the wires, so the
# rows are filled with plain fillers.
export FILL_CELLS = FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_L
