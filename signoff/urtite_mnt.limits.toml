# urtite_mnt: the specification's limits for the flat block

kind = "block"
kit = "asap7"
cells = 168000                 # ceiling: twice the 84,000-cell estimate

[limits]
ir_drop_pct = 2.4              # 3% at 1.25 x the workload's power; static drop is linear in current

[routing]
top_layer = "M7"               # M8 and M9 carry power only

# Clocks: setup uncertainty 3% of each period, hold 8 ps
[[timing.clock]]
name = ["jtag_tck"]
modes = ["func", "shift", "capture", "bist"]
period_ns = 20.0
uncertainty_ns = [0.008, 0.6]

[[timing.clock]]
name = ["reg_clk"]
modes = ["func", "shift", "capture", "bist"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.3]

[[timing.clock]]
name = ["core_clk"]
modes = ["func", "capture", "bist"]
period_ns = 0.7407             # 1.35 GHz
uncertainty_ns = [0.008, 0.0222]

[[timing.clock]]
name = ["core_clk"]
modes = ["shift"]
period_ns = 10.0               # scan shift at 100 MHz
uncertainty_ns = [0.008, 0.3]

# Ports by interface
[[timing.port]]
name = ["smp_*"]
modes = ["func", "shift", "capture", "bist"]
input_ns = [0.0, 0.300]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = ["tap_*"]
modes = ["func", "shift", "capture", "bist"]
input_ns = [0.0, 0.330]
output_ns = [0.0, 0.330]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = ["reg_*"]
modes = ["func", "shift", "capture", "bist"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.5]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = ["jtag_*"]
modes = ["func", "shift", "capture", "bist"]
input_ns = [0.0, 8.0]
output_ns = [0.0, 8.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = ["scan_*"]
modes = ["func", "shift", "capture", "bist"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# Throughput, refresh, engine bound and BIST length, from the bench's FIGURE lines
[[goal]]
figure = "bench_samples_per_cycle"
min = 4.0

[[goal]]
figure = "zone_refresh_work"
value = "bench_refresh_cycles * bench_engines"
max = 4096

[[goal]]
figure = "bench_engine_latency_cycles"
max = 32

[[goal]]
figure = "bench_bist_cycles"
max = 30000

# Outline at the 63% starting utilization, 246.51 um by 157.68 um, fixed at RTL freeze
[[goal]]
figure = "die_area_um2"
max = 38870
