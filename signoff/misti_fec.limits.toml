# Misti-FEC link port, the specification's limits.
kind = "block"
kit = "asap7"

# Ceiling, twice the planned synthesized size of about 60,000 cells.
cells = 120000

[limits]
# 3% per rail at 1.25 times full-load power. Static drop is linear in
# current, so the limit at the full-load workload's power is 3 / 1.25.
ir_drop_pct = 2.4

[routing]
# M8 and M9 carry power only.
top_layer = "M7"
top_supply_layer = "M9"

# Link clock in the functional and memory BIST modes.
[[timing.clock]]
name = "link_clk"
modes = ["func", "bist"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

# Link clock during scan shift.
[[timing.clock]]
name = "link_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "apb_clk"
modes = ["func", "bist", "shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.300]

# PHY ports on the south edge.
[[timing.port]]
name = "phy_*"
modes = ["func", "bist"]
input_ns = [0.0, 0.35]
output_ns = [0.0, 0.35]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

# Fabric ports on the north edge.
[[timing.port]]
name = "fab_*"
modes = ["func", "bist"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 8

# APB bus ports on the west edge, clock and reset excluded.
[[timing.port]]
name = "apb_p*"
modes = ["func", "bist", "shift"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.5]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 8

# Receive latency from a flit's last beat at the PHY port to its first
# corrected beat at the fabric port, with no back-pressure.
[[goal]]
figure = "bench_rx_latency_cycles"
max = 11

# One flit per 8 cycles in each direction with two symbol errors in
# every codeword.
[[goal]]
figure = "bench_flit_cycles"
max = 8.0

# Outline at 50% starting utilization, 1.4:1, frozen with the RTL.
[[goal]]
figure = "die_area_um2"
max = 34740
