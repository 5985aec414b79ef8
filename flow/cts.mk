# ----------------------------------------------------------------------------
# cts.mk : clock tree settings of the bsd block
# ----------------------------------------------------------------------------

# SLVT clock buffers, a strong root and a double-spacing rule on the root's
# trunks.
# The tree builder takes clock gates for macro sinks and groups them four
# at a time over up to 168 um; 20 um keeps each gate's leaf local.
# SRAM clock pins are off during the build (cts_pre.tcl) and join the
# register tree after it (cts_post.tcl), which also repairs timing.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -apply_ndr root_only \
  -macro_clustering_max_diameter 20 \
  -root_buf BUFx24_ASAP7_75t_SL \
  -buf_list {BUFx4f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL}
export PRE_CTS_TCL            = $(PROJECT_DIR)/flow/cts_pre.tcl
export POST_CTS_TCL           = $(PROJECT_DIR)/flow/cts_post.tcl
export SKIP_CTS_REPAIR_TIMING = 1
