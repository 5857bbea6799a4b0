include = "signoff/rsync_port.limits.toml"
design = "designs/rsync_port.json"

[files]
synth = "build/flow/rsync_port/results/asap7/rsync_port/base/1_2_yosys.v"
odb = "build/flow/rsync_port/results/asap7/rsync_port/final/6_final.odb"
gds = "build/flow/rsync_port/results/asap7/rsync_port/final/6_final.gds"

# SRAMS OF THE TOP
# The partition is tested where it stands in the top's bench, whose files
# instantiate the top's SRAMs.
[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "fakeram7_256x34"

# MODES
[[mode]]
name = "rate100"
sdc = ["constraints/rsync_port_rate100.sdc"]

[[mode]]
name = "rate50"
sdc = ["constraints/rsync_port_rate50.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rsync_port_shift.sdc"]

# CLOCKS IN SHIFT
# The MAC clocks keep the root mux synchronizers running while the chains
# shift on scan_clk.
[[timing.clock]]
name = "clk_mac100"
modes = ["shift"]
period_ns = 1.28
uncertainty_ns = [0.008, 0.0384]

[[timing.clock]]
name = "clk_mac50"
modes = ["shift"]
period_ns = 2.56
uncertainty_ns = [0.008, 0.0768]

# CORE-SIDE PORTS
# Every desc_ and txq_ signal is registered inside the partition, with
# desc_ready and txq_valid steering only an enable or a clock gate, so the top
# gets 70% of the core root's period for its logic and the wire to the north
# edge. rst_core_n comes from a flop of the top's clock generator.
[[timing.port]]
name = "desc_*"
modes = ["rate100", "rate50"]
input_pct = [0, 70]
output_pct = [0, 70]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "txq_*"
modes = ["rate100", "rate50"]
input_pct = [0, 70]
output_pct = [0, 70]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "rst_core_n"
modes = ["rate100", "rate50"]
input_pct = [0, 70]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# SHIFT
# The MAC pins abut the MAC in shift too.
[[timing.port]]
name = "mac_*"
modes = ["shift"]
input_pct = [0, 40]
output_pct = [0, 40]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

# Every other port is timed against scan_clk in shift, with at least 40% of its period outside.
[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0, 40]
output_pct = [0, 40]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# CROSSINGS
# Descriptor FIFO, MAC to core
[[crossing]]
scheme = "synchroniser"
from = ["u_desc_cdc.write_gray", "u_desc_cdc.read_gray"]
stages = 2
reason = "5-bit Gray pointers of the descriptor FIFO, each a register of its own clock that changes by one code per write or read, into a two-stage synchronizer of the other clock"

[[crossing]]
scheme = "qualified"
from = ["u_desc_cdc.g_slot[*].slot_entry"]
reason = "descriptor FIFO words, written in the MAC clock at the edge that moves the write pointer and taken by the core side only while the synchronized write pointer differs from the read pointer, so the slot read has settled; a slot is written again only after the synchronized read pointer has passed it"

# Transmit FIFO, core to MAC
[[crossing]]
scheme = "synchroniser"
from = ["u_tx_fifo.write_gray", "u_tx_fifo.read_gray"]
stages = 2
reason = "5-bit transmit FIFO pointers over 2 x TX_FIFO_DEPTH, sent as the reflected Gray code of pointer + 16 - TX_FIFO_DEPTH so the wrap also changes one bit, each a register of its own clock into a two-stage synchronizer of the other clock"

[[crossing]]
scheme = "qualified"
from = ["u_tx_fifo.g_slot[*].slot_entry"]
reason = "transmit FIFO words, written in the core clock at the edge that moves the write pointer; the MAC side reads the head and the last flags only in slots that the level from the synchronized write pointer shows as written, so every start, pop and output load is enabled by that level"

[[crossing]]
scheme = "synchroniser"
from = ["u_tx_fifo.sent_gray"]
stages = 2
reason = "3-bit Gray count of frames sent whole on mac_tx, a MAC register that steps once per frame, into a two-stage synchronizer of the core clock; the core raises txq_sent once per step, and the count is cleared only while the MAC side acknowledges a core flush, which the core follows without events until 15 cycles after that flush"

# Flush handshake
[[crossing]]
scheme = "synchroniser"
from = ["u_clkmux.core_down", "u_clkmux.core_mac_down", "u_clkmux.mac_request", "u_clkmux.mac_core_down"]
stages = 3
reason = "four-phase flush handshake of port_clkmux: the core side's request and acknowledge (registers core_request and core_ack, named core_down and core_mac_down after the outputs they drive) and the MAC side's request and acknowledge (mac_request, and mac_ack named mac_core_down), each a single-bit register into a three-stage synchronizer of the other clock"

# MAC root mux
[[crossing]]
scheme = "synchroniser"
from = ["cfg_rate50"]
gated_by = ["u_clkmux.u_mux.enable_a", "u_clkmux.u_mux.enable_b"]
reason = "rate select into each side of the MAC root mux and into the pacing prescaler, synchronized in each clock; the mux gates it with the other side's enable"

[[crossing]]
scheme = "synchroniser"
from = ["u_clkmux.u_mux.enable_a", "u_clkmux.u_mux.enable_b"]
gated_by = ["cfg_rate50"]
reason = "each side's gate enable of the MAC root mux into the other side's synchronizer, gated by the mux select"

# Configuration
[[crossing]]
scheme = "synchroniser"
from = ["cfg_pace_en"]
reason = "pacing enable, synchronized in the MAC root"

[[crossing]]
scheme = "synchroniser"
from = ["cfg_hash_mask"]
stages = 2
reason = "signature field masks, written only while no traffic flows, each bit into a two-stage synchronizer of the MAC root ahead of the hash"

[[crossing]]
scheme = "reset"
from = ["rst_mac_n"]
reason = "MAC reset, synchronized in the MAC root"

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after synthesis and stitched after global placement"

# POWER
# The partition runs in the top's bench, so its power is u_port0's share of the workload.
[power]
workload = "test=workload"
