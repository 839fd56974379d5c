# Scutum-SPGEMM: sign-off settings shared by every revision. Each configuration names its own design
# file, since the fixed tile lists patched copies of the RTL and the testbench.

patience = 4

# Memories: timing from the kit, power tables removed so that sign-off adds the specification's figures
[[macro]]
name = "fakeram7_256x32"
lib = { slow = "build/kit/fakeram7_256x32.lib", typical = "build/kit/fakeram7_256x32.lib", fast = "build/kit/fakeram7_256x32.lib" }

[[macro]]
name = "fakeram_256x64"
lib = { slow = "build/kit/fakeram_256x64.lib", typical = "build/kit/fakeram_256x64.lib", fast = "build/kit/fakeram_256x64.lib" }

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched in the layout, after synthesis"

# Functional ports keep their budgets in shift mode, so that nothing is left unconstrained there
[[timing.port]]
name = "op_*"
modes = ["shift"]
input_pct = [0, 50]
output_pct = [0, 50]

[[timing.port]]
name = "res_*"
modes = ["shift"]
input_pct = [0, 40]
output_pct = [0, 40]

[[timing.port]]
name = "ahb_*"
modes = ["shift"]
input_ns = [0.0, 0.560]
output_ns = [0.0, 0.625]

[[timing.port]]
name = "irq"
modes = ["shift"]
output_ns = [0.0, 0.625]

# Scan ports in functional mode, once the chains are stitched
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_pct = [0, 50]
output_pct = [0, 50]

# Crossings
# The start and done handshakes and each side's view of the other's reset, two flops each
[[crossing]]
scheme = "synchroniser"
from = ["u_regs.start_req", "u_regs.done_ack", "u_regs.fabric_flag", "u_sequencer.start_ack", "u_sequencer.done_req", "u_sequencer.core_flag"]
reason = "four-phase start and done handshakes, and the in-reset flags, each through a two-flop synchronizer"

# Configuration goes to the core, and status and counters come back, in holding registers that are
# stable while the request that offers them is up
[[crossing]]
scheme = "qualified"
from = ["u_regs.config_band_limit"]
to = ["u_sequencer.band_limit"]
reason = "the band limits are held while start_req is up, and loaded when the synchronized request is accepted"

[[crossing]]
scheme = "qualified"
from = ["u_sequencer.result_triples", "u_sequencer.pass_triples", "u_sequencer.pass_cycles", "u_sequencer.job_cycles", "u_sequencer.error_code"]
reason = "the job's counters and error code are held while done_req is up, and loaded when the synchronized request is seen"

# The AHB-Lite address phase must be captured at the first edge after the fabric reset ends, so the
# transfer flag is cleared by the port itself. The release is not timed against fabric_clk, and a flag
# that it leaves metastable is masked instead.
[[crossing]]
scheme = "other"
from = ["fabric_rst_n"]
to = ["u_regs.u_front.transfer_valid"]
modes = ["func"]
reason = "fabric_rst_n may be released at any time against fabric_clk. The flag can then go metastable only at an edge that samples an address phase to the block, and ahb_hreadyout stays low until the synchronized release one or two edges later, so the flag has resolved before any register or the bus uses it, and only whether that transfer takes effect is decided. This needs the flag and the synchronizer's first flop to see the release within one fabric period, less the recovery and removal windows, of each other. The fixed tile bounds the port to both at 625 ps, while the released tiles' layouts rest on their routed port delays, which no constraint holds to that"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "fabric_rst_n"]
modes = ["func"]
reason = "each reset is asserted at once and released two edges later by its synchronizer"

# Structure
# Slot 0's reserved byte carries the error beat's 8'hEE, so only its bits 56 and 60 are always 0
[[allow]]
what = "constant_output"
names = ["res_tdata[56]", "res_tdata[60]", "res_tdata[120]", "res_tdata[121]", "res_tdata[122]", "res_tdata[123]", "res_tdata[124]", "res_tdata[125]", "res_tdata[126]", "res_tdata[127]", "res_tdata[184]", "res_tdata[185]", "res_tdata[186]", "res_tdata[187]", "res_tdata[188]", "res_tdata[189]", "res_tdata[190]", "res_tdata[191]", "res_tdata[248]", "res_tdata[249]", "res_tdata[250]", "res_tdata[251]", "res_tdata[252]", "res_tdata[253]", "res_tdata[254]", "res_tdata[255]", "res_tdata[312]", "res_tdata[313]", "res_tdata[314]", "res_tdata[315]", "res_tdata[316]", "res_tdata[317]", "res_tdata[318]", "res_tdata[319]", "res_tdata[376]", "res_tdata[377]", "res_tdata[378]", "res_tdata[379]", "res_tdata[380]", "res_tdata[381]", "res_tdata[382]", "res_tdata[383]", "res_tdata[440]", "res_tdata[441]", "res_tdata[442]", "res_tdata[443]", "res_tdata[444]", "res_tdata[445]", "res_tdata[446]", "res_tdata[447]", "res_tdata[504]", "res_tdata[505]", "res_tdata[506]", "res_tdata[507]", "res_tdata[508]", "res_tdata[509]", "res_tdata[510]", "res_tdata[511]"]
reason = "the reserved byte of a result slot is 8'h00, and 8'hEE in slot 0 of an error beat"

[[allow]]
what = "unread_input"
names = ["op_tdata[28]", "op_tdata[29]", "op_tdata[60]", "op_tdata[61]", "op_tdata[92]", "op_tdata[93]", "op_tdata[124]", "op_tdata[125]", "op_tdata[156]", "op_tdata[157]", "op_tdata[188]", "op_tdata[189]", "op_tdata[220]", "op_tdata[221]", "op_tdata[252]", "op_tdata[253]"]
reason = "the two reserved bits of each operand element are ignored"

[[allow]]
what = "unread_input"
names = ["ahb_haddr[0]", "ahb_haddr[1]", "ahb_hsize", "ahb_hburst", "ahb_hprot", "ahb_hmastlock", "ahb_htrans[0]"]
reason = "registers are 32-bit words at word addresses; size, burst, protection and lock do not change an access, and htrans[1] alone tells a transfer from IDLE or BUSY"

[[allow]]
what = "unread_input"
names = ["ahb_hwdata[13]", "ahb_hwdata[14]", "ahb_hwdata[15]", "ahb_hwdata[16]", "ahb_hwdata[17]", "ahb_hwdata[18]", "ahb_hwdata[19]", "ahb_hwdata[20]", "ahb_hwdata[21]", "ahb_hwdata[22]", "ahb_hwdata[23]", "ahb_hwdata[24]", "ahb_hwdata[25]", "ahb_hwdata[26]", "ahb_hwdata[27]", "ahb_hwdata[28]", "ahb_hwdata[29]", "ahb_hwdata[30]", "ahb_hwdata[31]"]
reason = "no register has a writable bit above bit 12"
