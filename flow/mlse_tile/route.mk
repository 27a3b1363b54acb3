# GLOBAL ROUTE
# Slew and capacitance are repaired with a margin for what extraction adds
# to the global-route estimate.
export GLOBAL_ROUTE_ARGS    = -congestion_iterations 30 -congestion_report_iter_step 5 -verbose
export SLEW_MARGIN          = 20
export CAP_MARGIN           = 10
export POST_GLOBAL_ROUTE_TCL = $(ROOT_DIR)/flow/common/post_global_route.tcl

# DETAILED ROUTE
export DETAILED_ROUTE_END_ITERATION = 64

# FILL
# Decap cells placed after routing can break spacing to the wires, so the
# rows are filled with plain fillers.
export FILL_CELLS = FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_L

# HOLD AFTER GLOBAL ROUTE
# Hold was repaired with its margin after the clock tree. The repair after
# global routing mends only real misses: with a margin just under zero it
# leaves alone the paths that already meet hold (tools/README.rst).
ifneq ($(filter do-5_1_grt,$(MAKECMDGOALS)),)
export HOLD_SLACK_MARGIN = -0.001
endif
