# DIVOT-CXS eight-bank derivative limits (flat block, ASAP7)
# The specification's block, clocks, modes and budgets with BANKS = 8 and 18 SRAM macros
kind = "block"
kit = "asap7"
cells = 240000                 # ceiling: twice the derivative's estimate of 120,000

[limits]
ir_drop_pct = 3.0              # static drop per rail

[routing]
top_layer = "M7"               # signals on M1 to M7
top_supply_layer = "M9"        # power straps on M8 and M9

[power]                        # SRAM power at full access rate, an estimate for IR analysis
macro_mw.fakeram_256x128 = 5.0
macro_mw.fakeram7_256x32 = 2.0
macro_mw.fakeregfile_128x64 = 2.0

[timing]
max_delay_ns = 1.1             # bound on the clk / ring_clk crossing, one core period

# ---------------------------------------------------------------- clocks
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.111              # 0.9 GHz at SS, 0.63 V, 100 C
uncertainty_ns = [0.008, 0.033]

[[timing.clock]]
name = "ring_clk"
modes = ["func"]
period_ns = 4.0                # 250 MHz, asynchronous to clk
uncertainty_ns = [0.008, 0.033]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0               # scan shift at 100 MHz
uncertainty_ns = [0.008, 0.033]

# ---------------------------------------------------------------- ports, functional mode
[[timing.port]]
name = ["s_desc_*"]            # host queue engine across the die
modes = ["func"]
input_ns = [0.0, 0.555]
output_ns = [0.0, 0.555]

[[timing.port]]
name = ["comp0_*", "comp1_*"]  # receive pipeline completions
modes = ["func"]
input_ns = [0.0, 0.445]
output_ns = [0.0, 0.445]

[[timing.port]]
name = ["m_cmd0_*", "m_cmd1_*"]  # transmit DMA command lanes
modes = ["func"]
input_ns = [0.0, 0.445]
output_ns = [0.0, 0.445]

[[timing.port]]
name = ["ring_in*", "ring_out*"]  # register ring, on ring_clk
modes = ["func"]
input_ns = [0.0, 1.8]
output_ns = [0.0, 1.8]

[[timing.port]]
name = ["scan_*"]              # chain ends, observed by the tester in shift only
modes = ["func"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

# ---------------------------------------------------------------- ports, scan shift
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

# ---------------------------------------------------------------- drivers and loads
[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5.0

# ---------------------------------------------------------------- throughput and latency
[[goal]]
figure = "bench_releases_per_cycle"   # FIGURE releases_per_cycle, sustained workload run
min = 2.0

[[goal]]
figure = "bench_wakeup_cycles"        # FIGURE wakeup_cycles, completion port to egress port, no contention
max = 9

# ---------------------------------------------------------------- outline, fixed at first synthesis
# Die from the first eight-bank synthesis's cell and macro area at 56% starting
# utilization: 339.66 x 169.83 um, 57,684.5 um2
[[goal]]
figure = "die_area_um2"
max = 57685.0

[[goal]]
figure = "die_aspect"                 # the block outline is a 2:1 rectangle
value = "die_width_um / die_height_um"
min = 1.995
max = 2.005
