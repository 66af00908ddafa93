# The IR analysis is fed from the bump array only. The floorplan's bump
# script writes each bump's feed points on the M9 straps as power.sources,
# and make keeps a copy in signoff/.
include = ["signoff/aut_top.limits.toml", "signoff/aut_top.bumps.toml"]
design = "design.json"
patience = 4

[files]
synth = "build/aut_top/results/asap7/aut_top/base/1_2_yosys.v"
odb = "build/aut_top/results/asap7/aut_top/base/6_final.odb"
gds = "build/aut_top/results/asap7/aut_top/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/aut_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/aut_top.shift.sdc"]

# scan pins are held by the tester in functional use
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.0]
output_ns = [0.0, 0.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "*"
modes = ["func"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

# The macro's Liberty is typical only; this run-time copy (make
# macro-power-lib) keeps its timing and charges 1.5 mW a macro at the signed-off
# period, as the specification's power section requires.
[[macro]]
name = "fakeram7_256x32"
model = ["tb/fakeram7_256x32.sv"]
lib = "build/own_checks/macro_power/fakeram7_256x32.lib"

[[macro]]
name = "aut_limb"
lef = "build/aut_limb/views/aut_limb.lef"
gds = "build/aut_limb/results/asap7/aut_limb/base/6_final.gds"
lib = { slow = "build/aut_limb/views/aut_limb_slow.lib", fast = "build/aut_limb/views/aut_limb_fast.lib", typical = "build/aut_limb/views/aut_limb_typical.lib" }
report = "build/signoff_limb/report.json"

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched on the placed database"

[[crossing]]
scheme = "static"
from = ["scan_in*"]
modes = ["func"]
reason = "scan data moves only in the shift mode; in functional use the tester holds it"

[[crossing]]
scheme = "other"
from = ["rst_n", "reg_rst_n"]
modes = ["shift"]
reason = "with scan_mode set the reset pins bypass the synchronizers and reach the flops directly; the tester changes them only with both clocks stopped"

[[crossing]]
scheme = "static"
from = ["u_reg_port.data"]
to = ["scan_out"]
modes = ["func"]
reason = "the last flop of the reg_clk chain (u_reg_port.data[0] in the chain order by location) drives scan_out[15], which carries scan data only in the shift mode, where it is timed on reg_clk; in functional use the tester ignores it"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core_reset.stage1", "u_core_reset.stage2"]
modes = ["func"]
reason = "core reset pin, asserted asynchronously and released through reset_sync in the clk domain"

[[crossing]]
scheme = "reset"
from = ["reg_rst_n"]
to = ["u_reg_reset.stage1", "u_reg_reset.stage2"]
modes = ["func"]
reason = "register-port reset pin, asserted asynchronously and released through reset_sync in the reg_clk domain"

[[crossing]]
scheme = "synchroniser"
from = ["u_reg_file.acknowledge", "u_reg_port.request"]
reason = "four-phase handshake of the register port: the request enters the clk domain and the acknowledge returns to reg_clk, each through a two-flop sync_cell"

[[crossing]]
scheme = "qualified"
from = ["u_reg_port.write", "u_reg_port.address", "u_reg_port.data", "u_reg_file.read_data"]
reason = "held by the handshake: the port keeps write, address and data stable from its request until the acknowledge, and the core holds read_data until the request drops, so each is taken on an enable that follows the synchronized request or acknowledge"

[power]
workload = "test=power"
from_ns = "virus_from_ns"
to_ns = "virus_to_ns"

[[allow]]
what = "unread_input"
names = ["reg_wdata[13]", "reg_wdata[14]", "reg_wdata[15]", "reg_wdata[16]", "reg_wdata[17]", "reg_wdata[18]", "reg_wdata[19]", "reg_wdata[20]", "reg_wdata[21]", "reg_wdata[22]", "reg_wdata[23]", "reg_wdata[24]", "reg_wdata[25]", "reg_wdata[26]", "reg_wdata[27]"]
reason = "no register takes write data bits 27 to 13: CMD ignores them (interface reference, command register), and every other writable field lies in bits 12 to 0"
