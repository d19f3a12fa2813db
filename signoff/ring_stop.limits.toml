# Ostracod-ARB ring stop partition: limits from the specification (base revision)
kind = "block"
kit = "asap7"
cells = 74000                      # twice the stop's 37,000-cell estimate

[limits]
ir_drop_pct = 2.0                  # stop's share of the 3% static drop per rail

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
macro_mw.fakeregfile_128x64 = 4.0

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.8695                 # 1.15 GHz
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0                   # scan shift at 100 MHz
uncertainty_ns = [0.008, 0.025]

[[goal]]
figure = "die_area_um2"            # outline fixed at RTL freeze: 178.848 x 86.400 um
max = 15452.5
