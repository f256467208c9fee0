[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.1111
uncertainty_ns = [0.008, 0.0333]

[[timing.clock]]
name = "axi_clk"
modes = ["func"]
period_ns = 2.2222
uncertainty_ns = [0.008, 0.0667]
