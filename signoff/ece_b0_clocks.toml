# B0 clock limits, from the specification: A0's periods with 10 ps of hold uncertainty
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
