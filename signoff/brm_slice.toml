include = "signoff/brm_slice.limits.toml"
design = "design.json"

[files]
synth = "build/flow/results/asap7/brm_slice/base/1_synth.v"
odb = "build/flow/results/asap7/brm_slice/base/6_final.odb"
gds = "build/flow/results/asap7/brm_slice/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["model/fakeram_256x128.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["model/fakeregfile_128x64.sv"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are inserted after global placement; functional mode holds scan_en and test_mode low"

[[allow]]
what = "unread_input"
names = ["ahb_hsize", "ahb_hburst", "ahb_hprot"]
reason = "every AHB access is a 32-bit word access, so size, burst and protection are not used"

# CLOCK AND CONTROL PINS
# The specification's port budgets leave out the clock, reset and test pins. They are driven like every other input.
[[timing.port]]
name = "core_clk"
driver = "BUFx4_ASAP7_75t_L"

[[timing.port]]
name = "hclk"
driver = "BUFx4_ASAP7_75t_L"

[[timing.port]]
name = "core_rst_n"
driver = "BUFx4_ASAP7_75t_L"

[[timing.port]]
name = "hresetn"
driver = "BUFx4_ASAP7_75t_L"

[[timing.port]]
name = "scan_en"
driver = "BUFx4_ASAP7_75t_L"

[[timing.port]]
name = "test_mode"
driver = "BUFx4_ASAP7_75t_L"

[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 0.446]
driver = "BUFx4_ASAP7_75t_L"

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 0.446]
load_ff = 4

# SHIFT MODE
# While shifting, the functional ports capture nothing. They keep their functional budgets on their own clocks,
# and the link pins are plain core_clk outputs, since the dividers shift too.
[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [0.0, 2.0]
driver = "BUFx4_ASAP7_75t_L"

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_ns = [0.0, 2.0]
load_ff = 4

[[timing.port]]
name = "rast_*"
modes = ["shift"]
input_ns = [0.0, 0.580]
output_ns = [0.0, 0.580]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4

[[timing.port]]
name = "ahb_*"
modes = ["shift"]
input_ns = [0.0, 1.8]
output_ns = [0.0, 1.8]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4

[[timing.port]]
name = "blk_*"
modes = ["shift"]
output_ns = [0.0, 2.0]
load_ff = 10

# FORWARDED CLOCKS
# A word and its forwarded clock edge leave from one core_clk edge through matched launch flops, so the PLL's jitter
# is common to both. Sign-off needs an uncertainty above zero, and 1 ps of it comes out of the 30 ps window.
[[timing.clock]]
name = "fclk*"
modes = ["func"]
uncertainty_ns = [0.001, 0.001]
