# pfb_top: ORFS settings of detailed routing and the final stages

# The route, hold repair and final stages read this file, which adds their settings to
# config.mk. The earlier stages' stamps hold the whole of config.mk, so
# settings kept here rerun only the stages that read them.
include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

# Fillers go in after routing, since the router's antenna repair needs free
# sites for its diodes. They are plain fillers: decap cells break M1.b. The
# router runs on its own thread count.
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2
export NUM_CORES = 6

# The router ends after 30 passes, as in the slice. The router of top run 9
# held about 150 violations from its 6th pass to its 15th.
export DETAILED_ROUTE_END_ITERATION = 30

