include = "signoff/ptc_miss.limits.toml"
design = "designs/ptc_miss.json"

[[mode]]
name = "func"
sdc = ["constraints/ptc_miss.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ptc_miss.shift.sdc"]

# Every port but the resets is registered inside u_miss, and every top wire runs flop to flop.
# Outside the partition a path has 820 ps of the 1 ns period: 150 ps launch in the other level,
# 100 ps of skew between levels and 570 ps of channel.
[[timing.port]]
name = ["mrs_valid", "mrs_lane", "mrs_seq*", "mrs_nexthop*", "mrs_flags*", "frq_valid", "frq_op*", "frq_bank*",
        "frq_vrf*", "frq_root*", "frq_class*", "frq_beat*", "frq_stale", "fil_data*", "mst_*", "qst_full*"]
input_ns = [0.0, 0.82]
output_ns = [0.0, 0.82]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

# The inputs from the top zone come from registers across the 12 um gap, so their channel gets
# 150 ps and the path outside 400 ps (doc/constraints.rst).
[[timing.port]]
name = ["dsp0_*", "dsp1_*", "mrq0_*", "mrq1_*", "mrs_ready", "frq_grant"]
input_ns = [0.0, 0.40]
driver = "BUFx4_ASAP7_75t_R"

# Neither synchronised reset has a register at the pin, and each fans out to every reset flop
# of its domain, so its channel gets 350 ps and u_miss 370 ps.
[[timing.port]]
name = ["rst_n", "arst_n"]
input_ns = [0.0, 0.6]
driver = "BUFx4_ASAP7_75t_R"

# The top's AXI budget of 530 ps plus 50 ps for its port buffer and the south channel.
[[timing.port]]
name = ["axi_*"]
input_ns = [0.0, 0.58]
output_ns = [0.0, 0.58]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

[[timing.port]]
name = ["clk", "aclk", "aresetn"]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = ["scan_en", "scan_mode", "scan_in*", "scan_out*"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps flops for scan flops after the floorplan and stitches four core chains and one AXI chain after global placement"

[[macro]]
name = "fakeregfile_128x64"
model = ["macros/fakeregfile_128x64.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["macros/fakeregfile_64x64.v"]

[[crossing]]
scheme = "synchroniser"
from = ["u_fetch.core_request", "u_fetch.core_ack", "u_fetch.axi_request", "u_fetch.axi_ack"]
reason = "reset handshake levels between the core and AXI sides, each through a two-flop ptc_sync"

[[crossing]]
scheme = "synchroniser"
from = ["u_fetch.ar_write_*", "u_fetch.free_gray"]
to = ["u_fetch.u_ar_write_sync.stage1", "u_fetch.u_free_sync.stage1"]
gated_by = ["u_fetch.axi_request", "u_fetch.axi_cleared"]
reason = "Gray-coded AR write and block free pointers into the AXI side; synthesis shares the top bit of the AR write pointer with its binary count, and the AXI side clears its copies while in its reset handshake"

[[crossing]]
scheme = "synchroniser"
from = ["u_fetch.ar_read_*", "u_fetch.write_*"]
to = ["u_fetch.u_ar_read_sync.stage1", "u_fetch.u_written_sync.stage1"]
gated_by = ["u_fetch.core_request", "u_fetch.core_cleared"]
reason = "Gray-coded AR read and fill-buffer write pointers into the core side, which clears its copies while in its reset handshake"

[[crossing]]
scheme = "qualified"
from = ["u_fetch.g_ar_entry*.entry_address"]
to = ["u_fetch.araddr_reg"]
reason = "AR queue words, read on aclk only below the synchronised AR write pointer, so a word is stable for two aclk edges before it is taken"

[[crossing]]
scheme = "qualified"
from = ["u_fetch.error_flag"]
to = ["u_fetch.error_seen"]
reason = "per-block error flags, sampled on clk only while the synchronised write pointer shows the block complete and not yet freed, when the AXI side cannot change them"

[[crossing]]
scheme = "other"
from = ["aresetn"]
to = ["u_fetch.arvalid_reg", "u_fetch.rready_reg"]
reason = "raw AXI reset clears axi_arvalid and axi_rready from its first instant; both flops take 0 on D until the synchronised arst_n rises five aclk edges after aresetn, so the release is never sampled against a changing input"

# Ports that the partition drives constant or never reads, each for its stated reason.
[[allow]]
what = "constant_output"
names = ["axi_arid[*]", "axi_araddr[0]", "axi_araddr[1]", "axi_araddr[2]", "axi_araddr[3]", "axi_araddr[4]", "axi_araddr[5]", "axi_araddr[6]", "axi_araddr[7]", "axi_araddr[8]"]
reason = "every AR carries ID 0 and a 512-byte aligned block address, so the ID and address bits 8 to 0 are zero"

[[allow]]
what = "constant_output"
names = ["axi_arlen[*]", "axi_arsize[*]", "axi_arburst[*]"]
reason = "every AR is one 16-beat INCR burst of 32-byte beats: length 15, size 5, burst INCR"

[[allow]]
what = "constant_output"
names = ["frq_op[2]"]
reason = "the partition sends only fill operations (4 to 6), whose bit 2 is set"

[[allow]]
what = "constant_output"
names = ["mrs_flags[0]", "mrs_flags[3]"]
reason = "an answer from the miss partition never carries the hit or the configuration flag"

[[allow]]
what = "unread_input"
names = ["axi_rid[*]"]
reason = "every AR carries ID 0, so R data returns in order with ID 0 and its ID is not compared"

[[allow]]
what = "unread_input"
names = ["axi_rresp[0]"]
reason = "bit 1 of RRESP marks SLVERR and DECERR; bit 0 only tells EXOKAY from OKAY, and both are a good beat"

[[allow]]
what = "unread_input"
names = ["dsp0_bank[*]", "dsp1_bank[*]"]
reason = "the partition computes a block's bank from the key's folded hash, as the top does, so the dispatched bank index is not read"

[[allow]]
what = "unread_input"
names = ["dsp0_class[*]", "dsp1_class[*]", "qst_full[*]"]
reason = "tenant class and per-bank quota status, read only by the final drop's quota admission; the base revision carries the ports so that no partition port changes"

[[allow]]
what = "unread_input"
names = ["scan_mode"]
reason = "the partition has no test mux; scan_en alone shifts its chains, and the port stays for the same scan interface at every level"

[files]
synth = "build/flow/ptc_miss/results/asap7/ptc_miss/base/1_2_yosys.v"
odb = "build/flow/ptc_miss/results/asap7/ptc_miss/base/6_final.odb"
gds = "build/flow/ptc_miss/results/asap7/ptc_miss/base/6_final.gds"
