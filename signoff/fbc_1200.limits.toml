kind = "block"
kit = "asap7"
# The 1.2 GHz speed grade of the same RTL: clk_core at 833 ps, the pixel budgets at 65% of that period, and every
# other bar as in the 1.1 GHz grade (signoff/fbc.limits.toml), in the same frozen outline.
cells = 64000                  # twice the final revision's estimate of about 32,000 synthesized cells, as in the 1.1 GHz grade; upsizing for speed moves no count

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
period_ns = 0.833              # 1.2 GHz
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
input_ns = [0.0, 0.542]        # 65% of the period: the loop filter that drives them runs on the same clock
output_ns = [0.0, 0.542]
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
