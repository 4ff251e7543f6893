# Stateful counter stage: limits from the specification
kind = "block"
kit = "asap7"
cells = 100000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeregfile_64x64 = 2.5

# Clocks by mode
[[timing.clock]]
name = ["clk_core"]
modes = ["func"]
period_ns = 0.943
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["clk_cfg"]
modes = ["func"]
period_ns = 1.887
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["*"]
period_ns = 0.943
uncertainty_ns = [0.008, 0.030]

# Functional port budgets by interface
[[timing.port]]
name = ["upd*"]
modes = ["func"]
input_ns = [0.0, 0.375]

[[timing.port]]
name = ["rsp*"]
modes = ["func"]
output_ns = [0.0, 0.375]

[[timing.port]]
name = ["dma_in*"]
modes = ["func"]
input_ns = [0.0, 0.515]

[[timing.port]]
name = ["dma_out*"]
modes = ["func"]
output_ns = [0.0, 0.470]

[[timing.port]]
name = ["snap*"]
modes = ["func"]
input_ns = [0.0, 0.425]
output_ns = [0.0, 0.425]

[[timing.port]]
name = ["cfg*"]
modes = ["func"]
input_ns = [0.0, 0.945]
output_ns = [0.0, 0.945]

[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 0.375]
output_ns = [0.0, 0.375]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10.0

# Scan shift at 100 MHz
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10.0

# Throughput, latency and snapshot time from the bench's sustained workload
[[goal]]
figure = "bench_updates_per_cycle"
min = 3.75

[[goal]]
figure = "bench_max_latency_cycles"
max = 6

[[goal]]
figure = "snapshot_cycles_per_128_indices"
value = "bench_snapshot_cycles * 128 / bench_indices"
max = 2100

# Outline fixed at RTL freeze: a die of 174.96 by 136.08 um around a core of 170.64 by 131.76 um,
# 50% starting utilization of the frozen netlist at 1.3:1
[[goal]]
figure = "die_area_um2"
max = 23809
