source flow/common/open.tcl

# CLOCK WIRES
# The tree is routed on the upper layers, whose resistance is far below the
# platform's single estimate for clock wires.
set_routing_layers -clock $::env(CLOCK_LAYERS)
set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)

# CLOCK TREE
# The tree's nets keep the default rule. With double spacing on them the
# global router restarted its overflow iterations for each clock net that
# it relaxed, and had not finished the tile after 20 minutes.
repair_clock_inverters
clock_tree_synthesis \
  -root_buf $::env(CTS_ROOT_BUFFER) \
  -buf_list $::env(CTS_BUFFERS) \
  -sink_clustering_enable \
  -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
  -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) \
  -apply_ndr none \
  -repair_clock_nets
detailed_placement

# CONSTRAINTS ON THE TREE
# The port budgets are read again so that they count from the mean arrival
# at the registers, which the tree has just set.
set ::clock_tree_built 1
read_constraints $::env(SDC)
if {$::env(FLOW_SDC) ne ""} {
  read_constraints $::env(FLOW_SDC)
}
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_skew -digits 1 > $::env(STAGE_DIR)/skew.rpt

# TIMING REPAIR
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
detailed_placement
check_placement -verbose
global_connect

write_db $::env(STAGE_DIR)/cts.odb
source flow/common/report.tcl
