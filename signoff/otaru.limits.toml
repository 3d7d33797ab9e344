# ----------------------------------------------------------------
# otaru.limits.toml  Otaru-VLS sign-off limits
# ----------------------------------------------------------------

kind = "block"
kit = "asap7"
cells = 160000          # ceiling at twice the 80,000-cell estimate

[limits]
ir_drop_pct = 2.4       # 3% at 1.25 times full-load power, drop being linear in current

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# SRAM power for IR analysis, one access per cycle
[power.macro_mw]
fakeram7_256x256 = 6.0
fakeram_256x64 = 2.0
fakeram7_2048x39 = 4.0
fakeram_32x46 = 0.5
fakeram7_64x28 = 0.5

# Clocks by mode
[[timing.clock]]
name = ["clk_core"]
modes = ["func"]
period_ns = 0.952
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["clk_fab"]
modes = ["func"]
period_ns = 1.428
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["clk_core", "clk_fab"]
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.030]

# Port budgets by interface, against the mean clock arrival
[[timing.port]]
name = ["put_*", "idx_*"]
modes = ["func"]
input_ns = [0.0, 0.380]
output_ns = [0.0, 0.380]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = ["page_*", "vic_*"]
modes = ["func"]
input_ns = [0.0, 0.475]
output_ns = [0.0, 0.475]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = ["axi_*"]
modes = ["func"]
input_ns = [0.0, 0.640]
output_ns = [0.0, 0.640]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = ["scan_*"]
modes = ["func"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = ["*"]
modes = ["func"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# Page throughput from the workload run
[[goal]]
figure = "bench_page_cycles"
max = 512

# Outline at 63% starting utilization: four heads' synthesized cells
# (about 16,500 um2) and the 26 macros (47,400 um2) give about 104,000 um2
[[goal]]
figure = "die_area_um2"
max = 106000

# Each path alone at one beat a cycle: page throughput with 4 KiB host
# puts alone, and with a victim of 4 KiB live records relocated alone
[[goal]]
figure = "bench_host_page_cycles"
max = 512

[[goal]]
figure = "bench_reloc_page_cycles"
max = 512
