# Misti-FEC, flat block in ASAP7
include = "signoff/misti_fec.limits.toml"
design = "design.json"

[files]
synth = "build/flow/results/asap7/misti_fec/base/1_2_yosys.v"
odb = "build/flow/results/asap7/misti_fec/base/6_final.odb"
gds = "build/flow/results/asap7/misti_fec/base/6_final.gds"

# Inputs that the design does not read
[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]", "apb_pwdata[16]", "apb_pwdata[17]", "apb_pwdata[18]", "apb_pwdata[19]",
         "apb_pwdata[20]", "apb_pwdata[21]", "apb_pwdata[22]", "apb_pwdata[23]", "apb_pwdata[24]", "apb_pwdata[25]",
         "apb_pwdata[26]", "apb_pwdata[27]", "apb_pwdata[28]", "apb_pwdata[29]", "apb_pwdata[30]", "apb_pwdata[31]"]
reason = "registers are word-aligned and at most 16 bits wide, so the byte offset and the upper half of write data are ignored, as the interface's APB port and register tables state"

# Modes, the functional one first
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/bist.sdc"]

# Port budgets that the specification leaves to the project
# Clocks and resets come from the same drivers as the other ports.
[[timing.port]]
name = "*_clk"
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "*_rst_n"
driver = "BUFx2_ASAP7_75t_R"

# During scan shift the PHY and fabric ports keep their functional budgets.
[[timing.port]]
name = "phy_*"
modes = ["shift"]
input_ns = [0.0, 0.35]
output_ns = [0.0, 0.35]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "fab_*"
modes = ["shift"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 8

# The tester drives and samples the test ports with a fifth of the period of their clock.
[[timing.port]]
name = "scan_*"
input_pct = [0, 20]
output_pct = [0, 20]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "test_mode"
input_pct = [0, 20]
driver = "BUFx2_ASAP7_75t_R"

# SRAMs, with models that read the bench's fault settings
[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["tb/models/fakeregfile_64x64.sv"]

# Scan
[[inserted]]
hold = { scan_en = 0, test_mode = 0, "ICGx1_ASAP7_75t_R/SE" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the chains are stitched and the clock gates' test enables joined to scan_en after placement"

# Resets
[[crossing]]
scheme = "other"
from = ["link_rst_n", "apb_rst_n"]
modes = ["shift"]
reason = "scan mode drives every reset straight from its pin, past the synchronizers"

[[crossing]]
scheme = "reset"
from = ["link_rst_n", "apb_rst_n"]
reason = "asynchronous assert, released through misti_reset_sync in each domain"

# Mode inputs
[[crossing]]
scheme = "static"
from = ["test_mode", "scan_en"]
reason = "held by the tester for the whole of a mode"

# Register handshake between the APB and link domains
# Synthesis names each register after the output that it drives.
[[crossing]]
scheme = "synchroniser"
from = ["u_regfile.u_apb_slave.request", "u_regfile.u_link_registers.acknowledge", "u_regfile.u_link_registers.ready"]
reason = "request, acknowledge and link-ready levels of the four-phase handshake, each through misti_sync_bit"

[[crossing]]
scheme = "qualified"
from = ["u_regfile.u_apb_slave.command_*", "u_regfile.u_link_registers.response_data"]
reason = "command and response words are held from request to acknowledge, and read only behind the synchronized request or acknowledge"

# APB reset state into the link domain
[[crossing]]
scheme = "synchroniser"
from = ["u_apb_reset_sync.second_q"]
reason = "the APB domain's released reset, a level, through misti_sync_bit into the link domain, where it clears the link tag when both domains were reset"

# Supply from the bumps: a 50 um grid from (25, 25) um, VDD where column plus row is even.
# Each bump feeds its own net's M9 strap 4 um to its side, at three points under the pad.
# Every SRAM counts as enabled, at the specification's estimate. Full load is the workload run's
# window with both directions saturated, two errors in every codeword and the transmitter replaying.
[power]
mode = "func"
workload = "test=workload"
from_ns = "full_load_start_ns"
to_ns = "full_load_end_ns"
macro_mw.fakeram_256x64 = 2.5
macro_mw.fakeregfile_64x64 = 2.0
sources.VDD = [
  ["M9", 21.0, 19.0], ["M9", 21.0, 25.0], ["M9", 21.0, 31.0],
  ["M9", 21.0, 119.0], ["M9", 21.0, 125.0], ["M9", 21.0, 131.0],
  ["M9", 71.0, 69.0], ["M9", 71.0, 75.0], ["M9", 71.0, 81.0],
  ["M9", 121.0, 19.0], ["M9", 121.0, 25.0], ["M9", 121.0, 31.0],
  ["M9", 121.0, 119.0], ["M9", 121.0, 125.0], ["M9", 121.0, 131.0],
  ["M9", 171.0, 69.0], ["M9", 171.0, 75.0], ["M9", 171.0, 81.0],
]
sources.VSS = [
  ["M9", 29.0, 69.0], ["M9", 29.0, 75.0], ["M9", 29.0, 81.0],
  ["M9", 79.0, 19.0], ["M9", 79.0, 25.0], ["M9", 79.0, 31.0],
  ["M9", 79.0, 119.0], ["M9", 79.0, 125.0], ["M9", 79.0, 131.0],
  ["M9", 129.0, 69.0], ["M9", 129.0, 75.0], ["M9", 129.0, 81.0],
  ["M9", 179.0, 19.0], ["M9", 179.0, 25.0], ["M9", 179.0, 31.0],
  ["M9", 179.0, 119.0], ["M9", 179.0, 125.0], ["M9", 179.0, 131.0],
]
