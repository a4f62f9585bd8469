# Wiarton-ECE B0 sign-off limits, from the specification: the routed A0 after the hold and transition ECO,
# under the extended-lifetime qualification (10 ps of hold uncertainty, 100 ps on signal nets)
kind = "block"
kit = "asap7"
cells = 89000                       # planned size at 32 lanes (synthesis S4: 88,865); sign-off allows 1.5 times this

[limits]
ir_drop_pct = 3.0                   # static drop per rail

[timing]
max_slew_ns = 0.100                 # signal nets, B0

# CLOCKS
[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 0.943                   # 1.06 GHz
uncertainty_ns = [0.010, 0.028]

[[timing.clock]]
name = ["ring_clk"]
modes = ["func"]
period_ns = 10.0                    # 100 MHz, asynchronous to core_clk
uncertainty_ns = [0.010, 0.028]

[[timing.clock]]
name = ["core_clk", "ring_clk"]
modes = ["shift"]
period_ns = 10.0                    # scan shift at 100 MHz
uncertainty_ns = [0.010, 0.028]

# PORTS
[[timing.port]]
name = ["host_*"]                   # west edge, DMA engine across the die
modes = ["func"]
input_pct = [0, 65]
output_pct = [0, 65]

[[timing.port]]
name = ["net_*"]                    # east edge
modes = ["func"]
input_pct = [0, 45]
output_pct = [0, 45]

[[timing.port]]
name = ["ring_*"]                   # north edge, of the ring clock's period
modes = ["func"]
input_pct = [0, 40]
output_pct = [0, 40]

[[timing.port]]
name = ["*"]                        # test pins in func mode
modes = ["func"]
input_pct = [0, 40]
output_pct = [0, 40]

[[timing.port]]
name = ["*"]                        # every port in scan shift
modes = ["shift"]
input_pct = [0, 40]
output_pct = [0, 40]

[[timing.port]]
name = ["*"]
driver = "BUFx4f_ASAP7_75t_R"
load_ff = 4.0

[routing]
top_layer = "M7"                    # signals on M1 to M7

[power]
macro_mw = { fakeram_256x128 = 6.0, fakeram7_64x256 = 4.0, fakeregfile_64x64 = 2.0 }

# THROUGHPUT
[[goal]]
figure = "bench_evict_cycles_per_page"   # FIGURE evict_cycles_per_page, sustained eviction
max = 160

[[goal]]
figure = "bench_read_cycles_per_beat"    # FIGURE read_cycles_per_beat, sustained read return
max = 1.0

[[goal]]
figure = "bench_read_cycles_per_beat_cancel"     # FIGURE read_cycles_per_beat_cancel, cancels take effect
max = 1.0

[[goal]]
figure = "bench_read_cycles_per_beat_two_down"   # FIGURE read_cycles_per_beat_two_down, two data nodes down
max = 1.0

# OUTLINE
[[goal]]
figure = "die_area_um2"                  # die 305.64 x 205.20 um: 52% starting utilisation, 1.5:1
max = 62718
