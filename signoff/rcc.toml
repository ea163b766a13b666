include = "signoff/rcc.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/rcc/1_synth.v"
odb = "build/rcc/6_final.odb"
gds = "build/rcc/6_final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/rcc_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rcc_shift.sdc"]

# PORT BUDGETS BEYOND THE SPECIFICATION'S
# Scan ports in functional mode are static; they get half the period on each
# side. In shift mode the interface ports keep their functional budgets and the
# tester side of each chain takes 40% of the shift period.
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.555]
output_ns = [0.0, 0.555]

[[timing.port]]
name = ["in_*", "rsp_*"]
modes = ["shift"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.420]

[[timing.port]]
name = ["xreq_*", "xret_*"]
modes = ["shift"]
input_ns = [0.0, 0.560]
output_ns = [0.0, 0.580]

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# MACROS
[[macro]]
name = "fakeregfile_128x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_128x64.lef"
lib = { typical = "build/rcc/setup/lib/fakeregfile_128x64.lib", slow = "build/rcc/setup/lib/fakeregfile_128x64.lib", fast = "build/rcc/setup/lib/fakeregfile_128x64.lib" }
model = ["macros/fakeregfile_128x64.sv"]

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the functional flops and the chains are stitched after placement"

# RESET
[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "rst_n is asynchronous at the pin and enters the two-flop reset synchronizer"

[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift"]
reason = "in scan shift every flop takes its scan input, so rst_n reaches only the synchronizer's first stage through its functional input, which shift does not use"

# POWER
[power]
mode = "func"
workload = "test=workload"
from_ns = "busy_start_ns"
to_ns = "busy_end_ns"
