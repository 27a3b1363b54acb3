# CLOCK TREE
# The trunk runs from the north clock pin along the north margin to the six
# tile clock pins and the two strips. The tiles come in with their own
# insertion delay from their views, so the tree builder delays the strips'
# registers to meet them, and the skew bound covers the chain crossings
# between neighbouring tiles.
export CTS_ARGS = -root_buf BUFx24_ASAP7_75t_L \
	-buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L} \
	-sink_clustering_size 24 -sink_clustering_max_diameter 20 \
	-max_skew 25 -apply_ndr root_only
export PRE_CTS_TCL            = $(ROOT_DIR)/flow/common/pre_clock_tree.tcl
export POST_CTS_TCL           = $(ROOT_DIR)/flow/common/post_clock_tree.tcl
export SKIP_CTS_REPAIR_TIMING = 1
