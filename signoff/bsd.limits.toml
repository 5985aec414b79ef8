# Limits of the block bsd, from the requirements (Clocks and modes; Floorplan and interfaces; Targets).
# The project's signoff/bsd.toml includes this file unchanged.

kind = "block"
kit = "asap7"
cells = 100000                  # ceiling: twice the estimate of 50,000 standard cells

[limits]
ir_drop_pct = 3                 # static drop per rail

[routing]
top_layer = "M7"                # signals on M1 to M7
top_supply_layer = "M9"         # M8 and M9 carry power

[power.macro_mw]                # each SRAM at 3 mW at full access rate
fakeram_256x128 = 3.0
fakeram_256x64 = 3.0
fakeram7_128x64 = 3.0

# Clocks. The first entry that matches a clock binds.
[[timing.clock]]
name = "clk"                    # core clock, 1.1 GHz
modes = ["func"]
period_ns = 0.909
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "hclk"                   # AHB fabric clock, 400 MHz, asynchronous to clk
modes = ["func"]
period_ns = 2.5
uncertainty_ns = [0.008, 0.075]

[[timing.clock]]
name = "*"                      # scan shift at 100 MHz
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

# Ports. The first entry that matches a port binds.
[[timing.port]]
name = "cand_*"                 # west edge: candidate link from the accelerator
modes = ["func"]
input_ns = [0.0, 0.36]
output_ns = [0.0, 0.41]
against = "mean"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "res_*"                  # west edge: result stream to the accelerator
modes = ["func"]
input_ns = [0.0, 0.36]
output_ns = [0.0, 0.41]
against = "mean"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "ahb_*"                  # south edge: AHB-Lite, 55% of the fabric period each way
modes = ["func"]
input_pct = [0, 55]
output_pct = [0, 55]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 8

[[timing.port]]
name = "*"                      # clocks, resets, scan and test ports in the functional mode
modes = ["func"]
input_pct = [0, 40]
output_pct = [0, 45]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 8

[[timing.port]]
name = "*"                      # every port in scan shift
modes = ["shift"]
input_pct = [0, 30]
output_pct = [0, 30]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 8

# Throughput and latency, from the bench's workload run on its failure-free steps.
[[goal]]
figure = "bench_step_issue_cycles"     # FIGURE step_issue_cycles: cycles to issue a step's 64 candidates
max = 11                               # ceil(64 / NUM_LANES) at NUM_LANES = 6, the count nearest 50,000 cells

[[goal]]
figure = "bench_step_latency_cycles"   # FIGURE step_latency_cycles: last candidate accepted to new beam valid
max = 14

# Outline, fixed at RTL freeze: 53% starting utilisation at 3:2 width to height.
# A synthesis at NUM_LANES = 6 gave 9,217.0 um2 of cells and 15 SRAMs of 15,810.4 um2:
# core 266.2 x 177.4 um, die 270.5 x 181.7 um (49,151 um2) with a 2.16 um margin;
# the bound allows 2% for the RTL changes that closure calls for.
[[goal]]
figure = "die_area_um2"
max = 50100
