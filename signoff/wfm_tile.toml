include = "signoff/wfm_tile.limits.toml"
design = "design.json"

# The flow folder is build/flow for make signoff; -D flow_dir=... judges
# another build of the same sources.
[vars]
flow_dir = "build/flow"

[files]
synth = "$flow_dir/1_synth.v"
odb = "$flow_dir/6_final.odb"
gds = "$flow_dir/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/wfm_tile_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/wfm_tile_shift.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["models/fakeram_256x128.v"]

[[macro]]
name = "fakeram_256x64"
model = ["models/fakeram_256x64.v"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and the chains stitched by the flow after placement"

# Scan ports and every port in mode shift are timed against scan_clk (10 ns)
# with the 4 ns budget that the shift constraints give them. In func the scan
# ports keep a clocked hold check against clk_core.
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

# REGISTERS CLOCKED APART
# The div_sync sampling register restarts the clock divider, so the clock
# trees put it on the root branch beside the divider registers (specification,
# section Clock trees), about a core insertion ahead of the clk_core mean that
# the div_sync input budget counts from.
[[timing.offset]]
name = ["u_clock_reset.div_sync_sampled*"]
reason = "div_sync sampling register on the clock root beside the divider it restarts, ahead of the core tree by design"

# CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["u_ring_cdc.request", "u_ring_cdc.acknowledge"]
reason = "four-phase handshake of the ring crossing; each level passes a two-stage synchronizer on the other side"

[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_ring_n"]
reason = "asynchronous resets, asserted at the pin and released through a two-stage synchronizer in each domain, which every register it reaches uses as its synchronous reset; the ring side reads the core reset as data only after one more clk_ring register, so that value changes on clk_ring edges alone"

[[crossing]]
scheme = "qualified"
from = ["access_op", "access_addr", "access_wdata"]
reason = "held by the ring node while its request is up; the core side uses them only after it has seen the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["access_rdata"]
reason = "held by the core side while its acknowledge is up; the ring node loads it only after it has seen the synchronized acknowledge"
