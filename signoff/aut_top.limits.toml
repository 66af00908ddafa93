# aut_top: top level over six aut_limb partitions
kind = "block"
kit = "asap7"
cells = 36000                      # twice the planned 18,000 of the top's own logic

[limits]
ir_drop_pct = 1.8                  # top share of 2.4% (3% of 0.7 V at 1.25x virus power), to the partition pins

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.943                  # 1.06 GHz
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "reg_clk"
modes = ["func"]
period_ns = 4.0                    # 250 MHz, asynchronous to clk
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0                   # scan shift at 100 MHz
uncertainty_ns = [0.008, 0.030]

[[timing.port]]
name = "west_*"
modes = ["func"]
input_ns = [0.0, 0.380]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "east_*"
modes = ["func"]
output_ns = [0.0, 0.425]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "reg_req"
modes = ["func"]
input_ns = [0.0, 2.0]                 # register port, on reg_clk
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "reg_write"
modes = ["func"]
input_ns = [0.0, 2.0]                 # register port, on reg_clk
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "reg_addr*"
modes = ["func"]
input_ns = [0.0, 2.0]                 # register port, on reg_clk
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "reg_wdata*"
modes = ["func"]
input_ns = [0.0, 2.0]                 # register port, on reg_clk
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "reg_ack"
modes = ["func"]
output_ns = [0.0, 2.0]                # register port, on reg_clk
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "reg_rdata*"
modes = ["func"]
output_ns = [0.0, 2.0]                # register port, on reg_clk
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[goal]]
figure = "bench_cycles_per_ciphertext"
max = 256

[[goal]]
figure = "bench_latency_cycles"
max = 12

[[goal]]
figure = "die_area_um2"
max = 251100                       # 267.84 x 937.44 um, 3.5:1, six partitions stacked
