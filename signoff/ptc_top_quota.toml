include = "signoff/ptc_top.limits.toml"
design = "designs/ptc_top_quota.json"

# The partitions' views as the top's flow read them: of their placed databases in CI, and of
# their final databases, with their GDS, in make signoff.
[vars]
bank_views = "build/flow/ptc_top/results/asap7/ptc_top_ptc_bank/quota"
miss_views = "build/flow/ptc_top/results/asap7/ptc_top_ptc_miss/quota"

# The partitions' views carry no power, so each counts its own sign-off's figure (the drop's
# bank on its r6 database and its miss partition, both run in r8) into the top's power and IR drop.
[power]
macro_mw.ptc_bank = 27.2958
macro_mw.ptc_miss = 68.1304

[[mode]]
name = "func"
sdc = ["build/eco/quota/constraints/ptc_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["build/eco/quota/constraints/ptc_top.shift.sdc"]

[[timing.port]]
name = ["clk", "aclk", "rst_n", "aresetn"]
driver = "BUFx4_ASAP7_75t_R"

# Scan is driven from the tester side, which takes 20% of the period outside the die.
[[timing.port]]
name = ["scan_en", "scan_mode", "scan_in*", "scan_out*"]
input_pct = [0.0, 20.0]
output_pct = [0.0, 20.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps the top's flops for scan flops after the floorplan and stitches two core chains and one AXI chain after global placement"

[[macro]]
name = "fakeregfile_128x64"
model = ["macros/fakeregfile_128x64.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["macros/fakeregfile_64x64.v"]

[[macro]]
name = "fakeram_256x128"
model = ["macros/fakeram_256x128.v"]

[[macro]]
name = "ptc_bank"
lef = "$bank_views/ptc_bank.lef"
gds = "$bank_views/6_final.gds"
lib = { slow = "$bank_views/ptc_bank_slow.lib", typical = "$bank_views/ptc_bank_typ.lib", fast = "$bank_views/ptc_bank_fast.lib" }

[[macro]]
name = "ptc_miss"
lef = "$miss_views/ptc_miss.lef"
gds = "$miss_views/6_final.gds"
lib = { slow = "$miss_views/ptc_miss_slow.lib", typical = "$miss_views/ptc_miss_typ.lib", fast = "$miss_views/ptc_miss_fast.lib" }

[files]
synth = "build/flow/ptc_top/results/asap7/ptc_top/quota/1_2_yosys.v"
odb = "build/flow/ptc_top/results/asap7/ptc_top/quota_eco/6_final.odb"
gds = "build/flow/ptc_top/results/asap7/ptc_top/quota_eco/6_final.gds"

# Shift mode keeps the functional port budgets, since the outside world is the same.
[[timing.port]]
name = ["lk0_*", "lk1_*", "rs0_*", "rs1_*"]
modes = ["shift"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = ["axi_*"]
modes = ["shift"]
input_ns = [0.0, 0.53]
output_ns = [0.0, 0.53]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core_reset_sync.stages"]
reason = "core reset synchroniser: asynchronous assertion, three-flop release in core_clk"

[[crossing]]
scheme = "reset"
from = ["aresetn"]
to = ["u_axi_reset_sync.stages"]
reason = "AXI reset synchroniser: asynchronous assertion, three-flop release in axi_clk"

[[crossing]]
scheme = "other"
from = ["rst_n"]
to = ["u_lane0.ready_q", "u_lane1.ready_q", "u_completion0.result_valid", "u_completion1.result_valid"]
reason = "raw core reset clears lkN_ready and rsN_valid from its first instant; their D inputs stay 0 under the synchronised core reset, which rises five clk edges after rst_n, so the release is never sampled against a changing input"

[[crossing]]
scheme = "other"
from = ["aresetn"]
to = ["u_miss.aresetn"]
reason = "raw AXI reset into u_miss for its AXI handshake flops, whose own entry covers the release"

# The final drop keeps the base revision's outline and pins exactly.
[frozen]
start = "build/flow/ptc_top/results/asap7/ptc_top/base/6_final.odb"
keep = ["pins", "pin_order", "outline"]
