# Gilia-ACQ sign-off limits, from the specification
kind = "block"
kit = "ihp-sg13g2"

# Planned size is about 31,000 cells; this ceiling is twice that
cells = 62000

[limits]
ir_drop_pct = 3.0

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

# Core clock, and scan shift on the same pin
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.05, 0.3]

[[timing.clock]]
name = ["clk"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.3]

# Clock pin, driven by the chip's clock tree
[[timing.port]]
name = ["clk"]
driver = "sg13g2_buf_8"

# Reset from the chip's reset tree
[[timing.port]]
name = ["rst_n"]
modes = ["func"]
input_ns = [0.0, 5.0]
driver = "sg13g2_buf_4"
load_ff = 10.0

# Chains to and from the abutting neighbours; the negative minimum output
# delay keeps hold across the abutment with 0.2 ns between the instances
[[timing.port]]
name = ["sample_*", "config_*", "report_*"]
modes = ["func"]
input_ns = [0.0, 3.5]
output_ns = [-0.2, 3.5]
driver = "sg13g2_buf_4"
load_ff = 10.0

# Strap and scan pins in functional mode
[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 3.5]
output_ns = [0.0, 3.5]
driver = "sg13g2_buf_4"
load_ff = 20.0

# Every port during scan shift
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]
driver = "sg13g2_buf_4"
load_ff = 20.0

# Search throughput, from the workload run
[[goal]]
figure = "bench_offset_cycles"
max = 4100

# Outline at RTL freeze: the core that 56% starting utilization gives, with its margins
[[goal]]
figure = "die_area_um2"
max = 4740000
