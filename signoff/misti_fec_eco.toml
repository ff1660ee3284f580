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
