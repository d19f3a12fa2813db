# Ostracod-ARB top level: limits from the specification (base revision)
kind = "block"
kit = "asap7"
cells = 54000                      # twice the top's own 27,000-cell estimate

[limits]
ir_drop_pct = 1.0                  # top's share of the 3% static drop per rail

[routing]
top_layer = "M7"
top_supply_layer = "M7"

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.8695                 # 1.15 GHz
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = "cfg_clk"
modes = ["func"]
period_ns = 1.739                  # clk divided by 2
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0                   # scan shift at 100 MHz
uncertainty_ns = [0.008, 0.025]

[[timing.port]]
name = "*"
modes = ["func"]
input_pct = [0, 40]
output_pct = [0, 40]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = "link*"
modes = ["func"]
input_pct = [0, 50]
output_pct = [0, 50]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = "vault*"
modes = ["func"]
input_pct = [0, 40]
output_pct = [0, 40]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = "cfg_*"
modes = ["func"]
input_pct = [0, 45]
output_pct = [0, 45]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0, 40]
output_pct = [0, 40]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

[[goal]]
figure = "bench_hop_rate_pct"      # FIGURE hop_rate_pct, workload run
min = 99

[[goal]]
figure = "bench_vault_rate_pct"    # FIGURE vault_rate_pct, workload run
min = 99

[[goal]]
figure = "bench_hop_latency_cycles"
max = 5

[[goal]]
figure = "bench_local_latency_cycles"
max = 9

[[goal]]
figure = "die_area_um2"            # outline fixed at RTL freeze: 404.028 x 646.380 um
max = 261156                       # bounding box; the northeast quarter is notched out
