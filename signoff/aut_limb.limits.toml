# aut_limb: one limb partition, hardened, six copies at the top
kind = "block"
kit = "asap7"
cells = 44000                      # twice the planned 22,000 of the partition

[limits]
ir_drop_pct = 0.6                  # partition share of 2.4% (3% of 0.7 V at 1.25x virus power)

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.943                  # 1.06 GHz
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0                   # scan shift at 100 MHz
uncertainty_ns = [0.008, 0.030]

[[goal]]
figure = "die_area_um2"
max = 30420                        # 213.03 x 142.75 um, 3:2 at 46% starting utilization
