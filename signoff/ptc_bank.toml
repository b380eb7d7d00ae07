include = "signoff/ptc_bank.limits.toml"
design = "designs/ptc_bank.json"

[[mode]]
name = "func"
sdc = ["constraints/ptc_bank.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ptc_bank.shift.sdc"]

# Every port but rst_n is registered inside the bank, and every top wire runs flop to flop.
# Outside the bank a path has 820 ps of the 1 ns period: 150 ps launch in the other level, 100 ps of skew
# between levels and 570 ps of channel.
[[timing.port]]
name = ["ret_*", "qst_full*"]
output_ns = [0.0, 0.82]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

# The inputs' minimum is what the top delivers in flat timing (run r7), less 30 ps for later top
# layouts: dispatch at least 70.4 ps at FF and 161.7 ps at SS, fill data 46.2 and 92.2 ps.
[[timing.port]]
name = ["dsp0_*", "dsp1_*"]
input_ns = [0.04, 0.82]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = ["fil_data*"]
input_ns = [0.015, 0.82]
driver = "BUFx4_ASAP7_75t_R"

# The reset has no register at the pin and fans out to every reset flop, so its channel
# gets 350 ps and the bank 370 ps.
[[timing.port]]
name = ["rst_n"]
input_ns = [0.0, 0.6]
driver = "BUFx4_ASAP7_75t_R"

# The top ties bank_id in each copy, so it is budgeted like the output of a register.
[[timing.port]]
name = ["bank_id*"]
input_ns = [0.0, 0.1]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = ["clk"]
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
reason = "the flow swaps flops for scan flops after the floorplan and stitches four chains after global placement"

[[macro]]
name = "fakeram_256x128"
model = ["macros/fakeram_256x128.v"]

[files]
synth = "build/flow/ptc_bank/results/asap7/ptc_bank/base/1_2_yosys.v"
odb = "build/flow/ptc_bank/results/asap7/ptc_bank/base_eco/6_final.odb"
gds = "build/flow/ptc_bank/results/asap7/ptc_bank/base_eco/6_final.gds"

# The base revision carries the quota's ports so that the final drop changes
# no partition port: the class fields are read and qst_full driven only by
# the per-class counts of the final drop.
[[allow]]
what = "constant_output"
names = ["qst_full"]
reason = "quota status, driven low in the base revision; the final drop drives it from the per-class block counts"

[[allow]]
what = "unread_input"
names = ["dsp0_class", "dsp1_class"]
reason = "tenant class of each dispatch slot, read only by the final drop's per-class quota at FILL_ALLOC"

[[allow]]
what = "unread_input"
names = ["scan_mode"]
reason = "the bank has no test mux; scan_en alone shifts its chains, and the port stays for the same scan interface at every level"
