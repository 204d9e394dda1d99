# UPC engine: the specification's targets
kind = "block"
kit = "asap7"

# planned size is about 80,000 placed cells; this is a ceiling at twice that
cells = 160000

[limits]
ir_drop_pct = 3

# main clock in functional mode
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.847
uncertainty_ns = [0.008, 0.025]

# APB clock in functional mode
[[timing.clock]]
name = ["pclk"]
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.025]

# every clock in scan shift
[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.025]

# row input from the expert array
[[timing.port]]
name = ["in_*"]
modes = ["func"]
input_ns = [0.0, 0.340]
output_ns = [0.0, 0.340]

# output stream to the vector unit
[[timing.port]]
name = ["out_*"]
modes = ["func"]
input_ns = [0.0, 0.380]
output_ns = [0.0, 0.380]

# APB
[[timing.port]]
name = ["apb_*"]
modes = ["func"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# sustained throughput of the long workload
[[goal]]
figure = "bench_beats_per_cycle"
min = 1.0

# outline at RTL freeze (73dc268): 765.666 x 129.600 um die, as delivered in release 1.1
[[goal]]
figure = "die_area_um2"
max = 99500
