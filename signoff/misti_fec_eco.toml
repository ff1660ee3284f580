# Misti-FEC release 1.1, the receive-buffer read check as a functional ECO on the 1.0 database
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

# The ECO's own targets, set from the repaired patch before its sign-off run (eco/compare.py on
# the repaired database against the routed 1.0 database, commit 61dd124). They are not widened
# after a run.
# Cells added: the logic patch, its buffers and hold buffers, the 30 clock buffers of the new
# registers' leaves, the spares and their tie cells; the route and the post-route stage add none.
[[goal]]
figure = "cells_added"
max = 6911

# Cells removed: the gates of the 1.0 netlist that the patch leaves without a load, and no other.
[[goal]]
figure = "cells_removed"
max = 1132

# Cells moved: none; new cells go into free sites only.
[[goal]]
figure = "cells_moved"
max = 0

# Cells resized and nets rerouted, set before the clean-checkout run from the first two routed
# databases of this patch (runs k2-rc-route5 and k2-rc-route6, commits 377ec1c and a2cd359):
# 290 and 287 cells resized, and 10,051 nets rerouted in the sign-off of k2-rc-route6 (run
# k2-rc-signoff2), the patch's new nets included. The resized cells are 1.0 cells given another
# threshold voltage by the repair or the post-route stage; the rerouted nets are the patch's
# own, the 1.0 nets that it joins and the neighbours that the router took up. An ECO that
# changes more of the routed block than those databases did fails them.
[[goal]]
figure = "cells_resized"
max = 290

[[goal]]
figure = "nets_rerouted"
max = 10051
