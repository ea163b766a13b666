source flow/settings.tcl
source flow/library.tcl

open_stage 3_place
read_mode func

source flow/clock_gates.tcl
detailed_placement
estimate_parasitics -placement

# CLOCK TREE
set clock_root_buffer      BUFx12f_ASAP7_75t_L
set clock_buffers          {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_cluster_size     20
set clock_cluster_diameter 40
# Every macro clock pin sits alone behind its own clock gate, and the gates
# hang on the root tree beside the ungated registers, so the macros share the
# register tree and get no tree of their own. The tree is built on the clk
# net alone: below each gate the tree builder put a root buffer and a level,
# and delay buffers to match the slowest gate, 8 of the 15 cells on the path
# to a wait list register (runs, record 16). The gates drive through one
# buffer each (flow/clock_nets.tcl).
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers -clk_nets clk \
  -sink_clustering_enable -sink_clustering_size $clock_cluster_size \
  -sink_clustering_max_diameter $clock_cluster_diameter \
  -repair_clock_nets -dont_use_dummy_load
set_placement_padding -global -left 1 -right 1
detailed_placement
set_placement_padding -global -left 0 -right 0
source flow/clock_nets.tcl
source flow/clock_slew.tcl
clock_slew_repair tree
source flow/clock_balance.tcl
clock_slew_repair balance

# SCAN CHAINS AFTER THE TREE
# Stitched again by leaf, now that the leaves exist.
source flow/stitch.tcl

# The repair runs in a session of its own. In one session with the tree,
# the balance and the stitch, which edit the netlist through odb,
# repair_design crashed (signal 11 in the timer's net lookup), and the same
# database read afresh repaired cleanly.
save_stage 4_cts_tree
