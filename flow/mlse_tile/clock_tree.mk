# CLOCK TREE
# One tree from the north clock pin over the four engine bands. The skew
# bound keeps the chain registers within the port-skew limit of 30 ps, and
# the register files join its leaves after it is built.
export CTS_ARGS = -root_buf BUFx16f_ASAP7_75t_L \
	-buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
	-sink_clustering_size 24 -sink_clustering_max_diameter 20 \
	-max_skew 25 -apply_ndr root_only
export CLOCK_DETACHED_MACROS  = fakeregfile_64x64
export PRE_CTS_TCL            = $(ROOT_DIR)/flow/common/pre_clock_tree.tcl
export POST_CTS_TCL           = $(ROOT_DIR)/flow/common/post_clock_tree.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export CLOCK_MACRO_BUFFER     = BUFx8_ASAP7_75t_L
# Each register file's clock pins sit behind its two clock gates, and the
# gates' clock pins leave the clock net before the tree is built. Each
# register file's pair of gates then takes its clock from a leaf buffer of
# its own, two tree levels above the nearest register leaf. The register
# files' inputs need 50 ps of hold at every corner, and that advance meets
# part of it with clock skew rather than buffers on every input.
export CLOCK_MACRO_ADVANCE    = 2
