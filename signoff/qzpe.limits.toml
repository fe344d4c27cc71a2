# Qualicum-ZPE sign-off limits, from the specification
kind = "block"
kit  = "asap7"

# Planned size: 80,000 cells estimated, 112,800 synthesized at eight lanes;
# the setting stays above both
cells = 160000

[limits]
ir_drop_pct = 3

[timing]
max_delay_ns = 0.666

# Clocks by mode; clk_core at the 1.5 GHz speed grade from release 3.0
[[timing.clock]]
name           = "clk_core"
modes          = ["func"]
period_ns      = 0.666
uncertainty_ns = [0.008, 0.020]

[[timing.clock]]
name           = "clk_fab"
modes          = ["func"]
period_ns      = 1.0
uncertainty_ns = [0.008, 0.020]

[[timing.clock]]
name           = "*"
modes          = ["shift"]
period_ns      = 5.0
uncertainty_ns = [0.008, 0.020]

# Port budgets by interface
[[timing.port]]
name      = "s_axis_*"
modes     = ["func"]
input_ns  = [0.0, 0.285]
output_ns = [0.0, 0.285]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 5

[[timing.port]]
name      = "m_axis_*"
modes     = ["func"]
input_ns  = [0.0, 0.320]
output_ns = [0.0, 0.320]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 5

[[timing.port]]
name      = "m_axi_*"
modes     = ["func"]
input_ns  = [0.0, 0.500]
output_ns = [0.0, 0.500]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 5

[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.0, 1.0]
output_ns = [0.0, 1.0]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 5

# Routing layers
[routing]
top_layer        = "M7"
top_supply_layer = "M9"

# SRAM power of the static drop analysis, from the requirements: 4.0 mW for
# each 256x128 and 2.5 mW for each 256x64, added to each macro's Liberty
# power, so that the drop is taken at no less than the required load
[power]
macro_mw.fakeram_256x128 = 4.0
macro_mw.fakeram_256x64  = 2.5

# Throughput: a 16 KiB block of unmatched data
[[goal]]
figure = "bench_unmatched_block_cycles"
max    = 2100

# Throughput: a 16 KiB block inside one long match, 16 bytes a cycle
[[goal]]
figure = "bench_match_block_cycles"
max    = 1050

# Outline at RTL freeze: 62% of 44,590 um2 of cells and macros, 1.6:1
[[goal]]
figure = "die_area_um2"
min    = 73100
max    = 74400

# Power in the sustained workload at the typical corner, from release 2.0:
# 95 mW with each SRAM at its Liberty power alone. The figure holds the
# 69.0 mW that [power] adds to the 18 macros, so the bound is 95 + 69.0 mW.
[[goal]]
figure = "power_mw"
max    = 164
