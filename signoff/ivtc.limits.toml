# IVTC analyzer, revision A and every later revision: the specification's limits

kind = "block"
kit = "ihp-sg13g2"

# Planned size ceiling, twice the estimate of about 31,000 placed cells
cells = 62000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

# The block is filled below Metal1, so density rules apply
[decks]
density = true

# Longest bound on a crossing or an asynchronous input, one core period
[timing]
max_delay_ns = 9.0

# Clocks by mode
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 9.259
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "reg_clk"
modes = ["func"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.5]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "reg_clk"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.5]

# Current field from the scaler, adjacent
[[timing.port]]
name = ["cur_*"]
modes = ["func"]
input_ns = [0.0, 3.7]
output_ns = [0.0, 3.7]
driver = "sg13g2_buf_2"
load_ff = 10

# Field n-1 and n-2 from the frame-store DMA, across the die
[[timing.port]]
name = ["prev_*", "ref_*"]
modes = ["func"]
input_ns = [0.0, 4.6]
output_ns = [0.0, 4.6]
driver = "sg13g2_buf_4"
load_ff = 20

# Records and decisions to the deinterlacer, adjacent
[[timing.port]]
name = ["rec_*", "dec_*"]
modes = ["func"]
input_ns = [0.0, 3.7]
output_ns = [0.0, 3.7]
driver = "sg13g2_buf_2"
load_ff = 10

# Register port on the register clock
[[timing.port]]
name = ["reg_req", "reg_we", "reg_addr*", "reg_wdata*", "reg_ack", "reg_rdata*"]
modes = ["func"]
input_ns = [0.0, 9.0]
output_ns = [0.0, 9.0]
driver = "sg13g2_buf_2"
load_ff = 10

# Throughput, from the sustained workload's FIGURE cycles_per_block line
[[goal]]
figure = "bench_cycles_per_block"
max = 352

# Outline fixed at RTL freeze: 53% utilization over the core less the keep-out gives a die of
# 2,980.80 x 2,135.70 um
[[goal]]
figure = "die_area_um2"
max = 6366100
