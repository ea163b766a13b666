source flow/settings.tcl
source flow/library.tcl

open_stage 2_3_scan
read_mode func

# GLOBAL PLACEMENT
global_placement -timing_driven -density $place_density -pad_left 1 -pad_right 1

# SPARES AND SCAN CHAINS
source flow/spares.tcl
source flow/stitch.tcl

require_constrained func
require_legal_macros
require_connected_supplies 0
save_stage 3_1_global_place
