# Misti-FEC release 1.2: the receive-buffer read check of release 1.1 and the receive-control
# repair, as one functional ECO on the 1.0 database
include = ["signoff/misti_fec.limits.toml", "signoff/misti_fec.common.toml", "signoff/misti_fec_eco.frozen.toml"]
design = "$source/design.json"

# The patched copy of the sources (mk/eco.mk) and the flow's results
[vars]
source = "build/eco/source"
results = "build/flow/results/asap7/misti_fec"

# The synthesis netlist is the 1.0 netlist with the logic patch applied (mk/eco.mk)
[files]
synth = "$results/read_check/1_2_yosys_patched.v"
odb = "$results/read_check/6_final.odb"
gds = "$results/read_check/6_final.gds"

# SRAMs, with models that read the bench's fault settings
[[macro]]
name = "fakeram_256x64"
model = ["$source/tb/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["$source/tb/models/fakeregfile_64x64.sv"]

# The ECO's own targets, set from the repaired release 1.2 patch before its route and sign-off
# (eco/compare.py on 5_eco_repair.odb against the routed 1.0 database, run k2-rcc-repair2). They
# are not widened after a run.
# Cells added: the logic patch, its buffers and hold buffers, the clock buffers of the new
# registers' leaves, the spares and their tie cells; the route and the post-route stage add none.
[[goal]]
figure = "cells_added"
max = 6221

# Cells removed: the gates of the 1.0 netlist that the patch leaves without a load, and no other.
[[goal]]
figure = "cells_removed"
max = 227

# Cells moved: none; new cells go into free sites only.
[[goal]]
figure = "cells_moved"
max = 0

# Cells resized: 163 cells of the 1.0 database given another threshold voltage or size by the
# repair, and the post-route stage's threshold swaps on top. Release 1.1 allowed 167 over its
# repair stage's 123 (goal 290, from its routes k2-rc-route5 and k2-rc-route6), and 1.2 keeps
# that allowance: 163 + 167.
[[goal]]
figure = "cells_resized"
max = 330

# Nets rerouted: the patch's 5,537 new nets and the 1.0 nets that the router takes up. Release
# 1.1's goal allowed 3,824 of those over its 6,227 new nets (10,051, from the sign-off of
# k2-rc-route6), and 1.2 keeps that allowance: 5,537 + 3,824.
[[goal]]
figure = "nets_rerouted"
max = 9361
