kind = "block"
kit = "asap7"
cells = 64000                  # twice the final revision's estimate of about 32,000 synthesized cells (base 29,162 at 10 orders, plus 8%), since synthesis settings alone move the count by half

[limits]
ir_drop_pct = 3.0

[routing]
top_layer = "M7"

[power]
macro_mw = { fakeram_256x64 = 3.0, fakeram_256x128 = 5.0 }

# SHIFT MODE
[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

# FUNCTIONAL MODE
[[timing.clock]]
name = ["clk_core"]
modes = ["func"]
period_ns = 0.909
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]               # the core clock's uncertainty, as no other is specified
name = ["clk_fabric"]
modes = ["func"]
period_ns = 1.25
uncertainty_ns = [0.008, 0.027]

# PORTS
# Budgets count from the clock pin's edge, so the block's own insertion delay lies inside them.
[[timing.port]]                # half the shift period outside the block
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
against = "pin"

[[timing.port]]
name = ["pix_*"]
modes = ["func"]
input_ns = [0.0, 0.591]
output_ns = [0.0, 0.591]
against = "pin"

[[timing.port]]
name = ["m_axis_*"]
modes = ["func"]
input_ns = [0.0, 0.625]
output_ns = [0.0, 0.625]
against = "pin"

[[timing.port]]
name = ["scan_*"]
modes = ["func"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]
against = "pin"
optional = true

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10.0

# THROUGHPUT AND LATENCY
[[goal]]
figure = "bench_tile_cycles"
max = 16.0

[[goal]]
figure = "bench_tile_latency_cycles"
max = 48.0

# OUTLINE
# Fixed at RTL freeze: a 181.44 x 120.96 um core (3:2) in a 187.92 x 125.28 um die, where the base revision's
# routed standard cells fill 48% of the core area outside the macros and the final revision's are expected at 52%.
[[goal]]
figure = "die_area_um2"
min = 23542.0
max = 23543.0
