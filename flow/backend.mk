# ORFS settings after placement: clock tree, routing and finishing

# clock tree
# Our own trunk runs from the clk pin at the southwest corner to taps in the ring, blob and live
# channels, and the tree builder grows the clusters below the taps and the gated branches. IHP's fanout
# limit of 8 binds the clock too, so leaf clusters hold at most 8 sinks. Trunk buffers stand 700 um
# apart, which the Metal4 and Metal5 wire model favours over the shorter spans that suit the lower layers.
# spare fabric
# The cluster list of the 2.0 placed database (make spares-fabric), placed by cts_trunk.tcl ahead of the trunk
export SPARES_CLUSTERS = $(PROJECT_ROOT)/eco/spares/clusters.tsv
export SPARES_CLUSTER_COUNT = 34

export PRE_CTS_TCL = $(FLOW_SCRIPTS)/cts_trunk.tcl
export CTS_BUF_LIST = sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16
export CTS_CLUSTER_SIZE = 8
export CTS_CLUSTER_DIAMETER = 60
export CTS_BUF_DISTANCE = 700

# repair after the tree
# The flow's own repair in this stage would time the ports against ideal clocks, so ours runs in
# POST_CTS_TCL with the constraints read again.
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_SCRIPTS)/post_cts.tcl
export ELAENIA_FLOW_SDC := $(SDC_FILE)

# global routing
# The global route ends after 30 congestion iterations even if a few gcells are still over, and leaves them to the
# detailed router. Release 2.0 has none left with no reserve on Metal3 (route_global_pre.tcl).
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_SCRIPTS)/route_global_pre.tcl
export GLOBAL_ROUTE_ARGS = -congestion_iterations 30 -congestion_report_iter_step 5 -verbose -allow_congestion
export MAX_REPAIR_ANTENNAS_ITER_GRT = 5

# detailed routing
export MAX_REPAIR_ANTENNAS_ITER_DRT = 5

# finishing
# Plain fill cells only, since the decap cells break Metal1 spacing on this kit.
export FILL_CELLS = sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1
