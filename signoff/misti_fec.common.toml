# Misti-FEC sign-off settings shared by release 1.0 and the release 1.1 ECO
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

# Supply from the bumps: a 50 um grid from (25, 25) um, VDD where column plus row is even, each
# bump a 16 um pad on the M9 straps of its own net. Full load is the workload run's window between
# its full-load figures. In the release 1.2 bench that window has both directions saturated, two
# errors in every codeword and the transmitter replaying throughout. The frozen 1.0 bench opens
# it 3,000 cycles before the replay starts, so half of the 1.0 window runs without replay.
# The macros' power is their Liberty's, with every macro enabled. At full load that is 2.85 mW
# for each replay macro and 5.54 mW for each receive macro, above the specification's estimates
# of 2.5 and 2.0 mW, so no macro_mw is added on top.
[power]
mode = "func"
workload = "test=workload"
from_ns = "full_load_start_ns"
to_ns = "full_load_end_ns"
# Written by scripts/bump_sources.py
sources.VDD = [
  ["M9", 17.1875, 19.0], ["M9", 17.1875, 22.0], ["M9", 17.1875, 25.0],
  ["M9", 17.1875, 28.0], ["M9", 17.1875, 31.0], ["M9", 23.4375, 19.0],
  ["M9", 23.4375, 22.0], ["M9", 23.4375, 25.0], ["M9", 23.4375, 28.0],
  ["M9", 23.4375, 31.0], ["M9", 29.6875, 19.0], ["M9", 29.6875, 22.0],
  ["M9", 29.6875, 25.0], ["M9", 29.6875, 28.0], ["M9", 29.6875, 31.0],
  ["M9", 17.1875, 119.0], ["M9", 17.1875, 122.0], ["M9", 17.1875, 125.0],
  ["M9", 17.1875, 128.0], ["M9", 17.1875, 131.0], ["M9", 23.4375, 119.0],
  ["M9", 23.4375, 122.0], ["M9", 23.4375, 125.0], ["M9", 23.4375, 128.0],
  ["M9", 23.4375, 131.0], ["M9", 29.6875, 119.0], ["M9", 29.6875, 122.0],
  ["M9", 29.6875, 125.0], ["M9", 29.6875, 128.0], ["M9", 29.6875, 131.0],
  ["M9", 67.1875, 69.0], ["M9", 67.1875, 72.0], ["M9", 67.1875, 75.0],
  ["M9", 67.1875, 78.0], ["M9", 67.1875, 81.0], ["M9", 73.4375, 69.0],
  ["M9", 73.4375, 72.0], ["M9", 73.4375, 75.0], ["M9", 73.4375, 78.0],
  ["M9", 73.4375, 81.0], ["M9", 79.6875, 69.0], ["M9", 79.6875, 72.0],
  ["M9", 79.6875, 75.0], ["M9", 79.6875, 78.0], ["M9", 79.6875, 81.0],
  ["M9", 117.1875, 19.0], ["M9", 117.1875, 22.0], ["M9", 117.1875, 25.0],
  ["M9", 117.1875, 28.0], ["M9", 117.1875, 31.0], ["M9", 123.4375, 19.0],
  ["M9", 123.4375, 22.0], ["M9", 123.4375, 25.0], ["M9", 123.4375, 28.0],
  ["M9", 123.4375, 31.0], ["M9", 129.6875, 19.0], ["M9", 129.6875, 22.0],
  ["M9", 129.6875, 25.0], ["M9", 129.6875, 28.0], ["M9", 129.6875, 31.0],
  ["M9", 117.1875, 119.0], ["M9", 117.1875, 122.0], ["M9", 117.1875, 125.0],
  ["M9", 117.1875, 128.0], ["M9", 117.1875, 131.0], ["M9", 123.4375, 119.0],
  ["M9", 123.4375, 122.0], ["M9", 123.4375, 125.0], ["M9", 123.4375, 128.0],
  ["M9", 123.4375, 131.0], ["M9", 129.6875, 119.0], ["M9", 129.6875, 122.0],
  ["M9", 129.6875, 125.0], ["M9", 129.6875, 128.0], ["M9", 129.6875, 131.0],
  ["M9", 167.1875, 69.0], ["M9", 167.1875, 72.0], ["M9", 167.1875, 75.0],
  ["M9", 167.1875, 78.0], ["M9", 167.1875, 81.0], ["M9", 173.4375, 69.0],
  ["M9", 173.4375, 72.0], ["M9", 173.4375, 75.0], ["M9", 173.4375, 78.0],
  ["M9", 173.4375, 81.0], ["M9", 179.6875, 69.0], ["M9", 179.6875, 72.0],
  ["M9", 179.6875, 75.0], ["M9", 179.6875, 78.0], ["M9", 179.6875, 81.0],
]
sources.VSS = [
  ["M9", 20.3125, 69.0], ["M9", 20.3125, 72.0], ["M9", 20.3125, 75.0],
  ["M9", 20.3125, 78.0], ["M9", 20.3125, 81.0], ["M9", 26.5625, 69.0],
  ["M9", 26.5625, 72.0], ["M9", 26.5625, 75.0], ["M9", 26.5625, 78.0],
  ["M9", 26.5625, 81.0], ["M9", 32.8125, 69.0], ["M9", 32.8125, 72.0],
  ["M9", 32.8125, 75.0], ["M9", 32.8125, 78.0], ["M9", 32.8125, 81.0],
  ["M9", 70.3125, 19.0], ["M9", 70.3125, 22.0], ["M9", 70.3125, 25.0],
  ["M9", 70.3125, 28.0], ["M9", 70.3125, 31.0], ["M9", 76.5625, 19.0],
  ["M9", 76.5625, 22.0], ["M9", 76.5625, 25.0], ["M9", 76.5625, 28.0],
  ["M9", 76.5625, 31.0], ["M9", 82.8125, 19.0], ["M9", 82.8125, 22.0],
  ["M9", 82.8125, 25.0], ["M9", 82.8125, 28.0], ["M9", 82.8125, 31.0],
  ["M9", 70.3125, 119.0], ["M9", 70.3125, 122.0], ["M9", 70.3125, 125.0],
  ["M9", 70.3125, 128.0], ["M9", 70.3125, 131.0], ["M9", 76.5625, 119.0],
  ["M9", 76.5625, 122.0], ["M9", 76.5625, 125.0], ["M9", 76.5625, 128.0],
  ["M9", 76.5625, 131.0], ["M9", 82.8125, 119.0], ["M9", 82.8125, 122.0],
  ["M9", 82.8125, 125.0], ["M9", 82.8125, 128.0], ["M9", 82.8125, 131.0],
  ["M9", 120.3125, 69.0], ["M9", 120.3125, 72.0], ["M9", 120.3125, 75.0],
  ["M9", 120.3125, 78.0], ["M9", 120.3125, 81.0], ["M9", 126.5625, 69.0],
  ["M9", 126.5625, 72.0], ["M9", 126.5625, 75.0], ["M9", 126.5625, 78.0],
  ["M9", 126.5625, 81.0], ["M9", 132.8125, 69.0], ["M9", 132.8125, 72.0],
  ["M9", 132.8125, 75.0], ["M9", 132.8125, 78.0], ["M9", 132.8125, 81.0],
  ["M9", 170.3125, 19.0], ["M9", 170.3125, 22.0], ["M9", 170.3125, 25.0],
  ["M9", 170.3125, 28.0], ["M9", 170.3125, 31.0], ["M9", 176.5625, 19.0],
  ["M9", 176.5625, 22.0], ["M9", 176.5625, 25.0], ["M9", 176.5625, 28.0],
  ["M9", 176.5625, 31.0], ["M9", 182.8125, 19.0], ["M9", 182.8125, 22.0],
  ["M9", 182.8125, 25.0], ["M9", 182.8125, 28.0], ["M9", 182.8125, 31.0],
  ["M9", 170.3125, 119.0], ["M9", 170.3125, 122.0], ["M9", 170.3125, 125.0],
  ["M9", 170.3125, 128.0], ["M9", 170.3125, 131.0], ["M9", 176.5625, 119.0],
  ["M9", 176.5625, 122.0], ["M9", 176.5625, 125.0], ["M9", 176.5625, 128.0],
  ["M9", 176.5625, 131.0], ["M9", 182.8125, 119.0], ["M9", 182.8125, 122.0],
  ["M9", 182.8125, 125.0], ["M9", 182.8125, 128.0], ["M9", 182.8125, 131.0],
]
