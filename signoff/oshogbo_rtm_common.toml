# Oshogbo-RTM sign-off settings of every revision

[[macro]]
name = "fakeregfile_128x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_128x64.lef"
lib = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib" }
model = ["models/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeregfile_32x46"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_32x46.lef"
lib = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_32x46.lib" }
model = ["models/fakeregfile_32x46.sv"]

[[macro]]
name = "fakeregfile_64x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_64x64.lef"
lib = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_64x64.lib" }
model = ["models/fakeregfile_64x64.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "synthesis maps flops to scan flops with SE and SI tied low; the chains are stitched after global placement"

# Port drivers and loads that the constraints state
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_L"

[[timing.port]]
name = "tx_data*"
load_ff = 4

[[timing.port]]
name = "ring_out_*"
load_ff = 8

# Scan ports keep 40% of their chain's clock period outside, in both modes
[[timing.port]]
name = "scan_in*"
input_pct = [0.0, 40.0]

[[timing.port]]
name = "scan_out*"
output_pct = [0.0, 40.0]
load_ff = 4

# Clock-domain crossings (Oshogbo-RTM specification, section Clocks and
# crossings)
[[crossing]]
scheme = "synchroniser"
from = ["u_rx_fifo.read_gray", "u_rx_fifo.write_gray", "u_tx_fifo.read_gray", "u_tx_fifo.write_gray"]
reason = "FIFO pointers cross in Gray code, one bit changing a step, through two-flop synchronizers (rtm_sync)"

[[crossing]]
scheme = "synchroniser"
from = ["u_rx_fifo.write_pointer[6]", "u_tx_fifo.read_pointer[6]"]
reason = "the top bit of a Gray pointer equals the binary pointer's top bit, so synthesis keeps one flop for both on the rx_clk and tx_clk sides: bit 6 of the RX FIFO's Gray write pointer leaves from write_pointer[6], and bit 6 of the TX FIFO's Gray read pointer from read_pointer[6], into the same two-flop synchronizer; the core_clk sides keep read_gray[6] and write_gray[6], which the entry above takes"

[[crossing]]
scheme = "synchroniser"
from = ["u_config_sync.request", "u_config_sync.acknowledge", "u_snapshot_sync.request", "u_snapshot_sync.acknowledge"]
reason = "toggle handshakes of the configuration and counter snapshot transfers, one bit each, through two-flop synchronizers"

[[crossing]]
scheme = "synchroniser"
from = ["u_core_reset.stage[1]", "u_ring_reset.stage[1]", "u_rx_reset.stage[1]", "u_tx_reset.stage[1]"]
reason = "a domain's synchronized reset, seen by the other side of a FIFO or transfer through a two-flop synchronizer"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "rx_rst_n", "tx_rst_n", "ring_rst_n"]
to = ["u_core_reset.stage", "u_rx_reset.stage", "u_tx_reset.stage", "u_ring_reset.stage"]
reason = "each asynchronous reset port enters only its domain's two-flop reset synchronizer, asserted and released through it"

[[crossing]]
scheme = "qualified"
from = ["u_snapshot_sync.held"]
to = ["u_snapshot_sync.ring_counters", "u_snapshot_sync.ring_status"]
reason = "the counter snapshot is held in core_clk while the request toggle crosses; ring_clk loads it only when the synchronized toggle differs from its acknowledge"

[[crossing]]
scheme = "qualified"
from = ["u_config_sync.held_config"]
to = ["u_config_sync.core_config"]
reason = "the ring registers are held in ring_clk while the request toggle crosses; core_clk loads them only when the synchronized toggle differs from its acknowledge"
