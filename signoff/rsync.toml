include = "signoff/rsync.limits.toml"
design = "design.json"
# Every tool's time-out six times over: one timing audit of the top took
# over an hour beside other runs (T20: rate50 at SS stopped at 60 minutes).
patience = 6

[files]
synth = "build/flow/rsync/results/asap7/rsync/base/1_2_yosys.v"
odb = "build/flow/rsync/results/asap7/rsync/final/6_final.odb"
gds = "build/flow/rsync/results/asap7/rsync/final/6_final.gds"

# MODES
[[mode]]
name = "rate100"
sdc = ["constraints/rsync_rate100.sdc"]

[[mode]]
name = "rate50"
sdc = ["constraints/rsync_rate50.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rsync_shift.sdc"]

# MACROS
[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "fakeram7_256x34"

[[macro]]
name = "rsync_port"
lef = "build/flow/rsync_port/views_final/rsync_port.lef"
gds = "build/flow/rsync_port/views_final/rsync_port.gds"
lib = { slow = "build/flow/rsync_port/views_final/rsync_port_slow.lib", typical = "build/flow/rsync_port/views_final/rsync_port_typical.lib", fast = "build/flow/rsync_port/views_final/rsync_port_fast.lib" }

# STRUCTURE
[[allow]]
what = "constant_output"
names = ["ahb_hresp"]
reason = "every register access gets an OKAY response, so HRESP is tied low"

[[allow]]
what = "unread_input"
names = ["ahb_haddr[0]", "ahb_haddr[1]"]
reason = "only word accesses are defined, so the byte address bits are not decoded"

[[allow]]
what = "unread_input"
names = ["ahb_htrans[0]"]
reason = "a transfer is taken on HTRANS[1] alone, since SEQ and NONSEQ are served alike"

[[allow]]
what = "unread_input"
names = ["ahb_hwdata[10]", "ahb_hwdata[11]", "ahb_hwdata[12]", "ahb_hwdata[13]", "ahb_hwdata[14]", "ahb_hwdata[15]",
         "ahb_hwdata[16]", "ahb_hwdata[17]", "ahb_hwdata[18]", "ahb_hwdata[19]", "ahb_hwdata[20]", "ahb_hwdata[21]",
         "ahb_hwdata[22]", "ahb_hwdata[23]", "ahb_hwdata[24]", "ahb_hwdata[25]", "ahb_hwdata[26]", "ahb_hwdata[27]",
         "ahb_hwdata[28]", "ahb_hwdata[29]", "ahb_hwdata[30]", "ahb_hwdata[31]"]
reason = "the widest writable field is ten bits (TIMEOUT and RET_LIFE), so write data above bit 9 is not stored"

# CROSSINGS
# Names are those of the final netlist, where the partitions are hardened
# blocks: a crossing into a partition pin ends at the block's own
# synchronizers, which the partition's sign-off checks.
[[crossing]]
scheme = "synchroniser"
from = ["u_regs.cfg_rate50", "u_regs.u_core.u_rate_sync.q", "u_regs.read_request", "u_regs.clear_request",
        "u_regs.limit_request", "u_regs.u_core.read_acknowledge", "u_regs.u_core.clear_acknowledge",
        "u_regs.u_core.limit_acknowledge"]
reason = "rate bit into the core root mux, the source phase and the core, each in its own synchronizer, its state back to STATUS, and the four-phase handshakes of counter reads, table clears and the TIMEOUT and RET_LIFE words between hclk and the core"

[[crossing]]
scheme = "qualified"
from = ["u_regs.read_index", "u_regs.u_core.read_value", "u_regs.limit_timeout_us", "u_regs.limit_ret_life_us"]
reason = "counter index and value, held while the read handshake that samples them is open, and the TIMEOUT and RET_LIFE words, loaded in hclk only while request and acknowledge are both low and taken by the core in the cycle in which its synchronized request first shows high"

[[crossing]]
scheme = "static"
from = ["u_regs.cfg_port_hash_mask", "u_regs.cfg_port_rate50"]
to = ["u_port*.cfg_hash_mask", "u_port*.cfg_rate50"]
reason = "hash masks and rate bit of each partition, which software changes only while no traffic flows (interface, Modes and Signature); each partition takes every bit into a synchronizer of its MAC clocks, the rate bit inside its MAC clock mux, which the partition's own sign-off checks"

[[crossing]]
scheme = "other"
from = ["u_regs.cfg_port_pace_en"]
to = ["u_port*.cfg_pace_en"]
reason = "pacing enable, one bit a partition that software may change at any time; it ends at the partition pin, behind which a two-stage synchronizer of the MAC clock takes it, which the partition's own sign-off checks"

[[crossing]]
scheme = "static"
from = ["scan_in"]
to = ["u_port*.scan_in"]
reason = "scan_in reaches the partitions only at the scan inputs of their scan flops, which take it only with scan_en high, in shift, where it is timed to scan_clk; in the rate modes scan_en is held low and no register samples it"

[[crossing]]
scheme = "other"
from = ["rst_mac0_n", "rst_mac1_n", "rst_mac2_n", "rst_mac3_n"]
to = ["u_port*.rst_mac_n"]
reason = "each partition synchronizes its MAC reset in its MAC clocks inside, where its own sign-off checks the chain"

[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_hclk_n", "rst_mac*_n"]
reason = "every reset input is synchronized in each domain that reads it"

# CLOCKS IN OTHER MODES
# The raw core clock and the divided clock keep running ahead of the root mux
# in every mode, and the MAC clocks keep the partitions' mux synchronizers
# running in shift.
[[timing.clock]]
name = "clk_core"
modes = ["shift"]
period_ns = 0.833333
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = "clk_core_div2"
modes = ["rate100", "shift"]
period_ns = 1.666667
uncertainty_ns = [0.008, 0.050]

[[timing.clock]]
name = "clk_mac100_*"
modes = ["shift"]
period_ns = 1.28
uncertainty_ns = [0.008, 0.0384]

[[timing.clock]]
name = "clk_mac50_*"
modes = ["shift"]
period_ns = 2.56
uncertainty_ns = [0.008, 0.0768]

# PORTS IN SHIFT
# Every port is timed against scan_clk in shift, at 40% of its period outside.
[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0, 40]
output_pct = [0, 40]

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after synthesis and stitched after global placement"

# POWER
# The bump sources follow from the die, which the floorplan sizes from the
# synthesized areas; until then the grid is fed over its top straps.
[power]
workload = "test=workload"
