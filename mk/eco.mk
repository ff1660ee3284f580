# Releases 1.1 and 1.2: functional ECOs on the routed 1.0 database (the receive-buffer read check,
# then the receive-control repair)

# Patched sources
# The 1.0 RTL and bench stay as they are. Each later change is a pair of patches in eco/, a bench
# patch and an RTL patch, applied to a copy in this order: the read check of release 1.1, then the
# receive-control repair of release 1.2. A bench patch without its RTL patch gives the new tests
# on the earlier release's RTL, where they are expected to fail.
ECO_BENCH_PATCH = eco/read_check_bench.patch
ECO_RTL_PATCH = eco/read_check_rtl.patch
REPAIR_BENCH_PATCH = eco/receive_control_bench.patch
REPAIR_RTL_PATCH = eco/receive_control_rtl.patch
ECO_PATCHES = $(ECO_BENCH_PATCH) $(ECO_RTL_PATCH) $(REPAIR_BENCH_PATCH) $(REPAIR_RTL_PATCH)
ECO_SOURCE = build/eco/source
ECO_BENCH_SOURCE = build/eco/bench_on_1.0
REPAIR_BENCH_SOURCE = build/eco/bench_on_1.1
ECO_INPUTS = design.json $(shell find rtl tb tests model -type f)

.PHONY: eco-source eco-bench-source repair-bench-source

eco-source: $(ECO_SOURCE)/design.json
eco-bench-source: $(ECO_BENCH_SOURCE)/design.json
repair-bench-source: $(REPAIR_BENCH_SOURCE)/design.json

$(ECO_SOURCE)/design.json: eco/make_source $(ECO_PATCHES) $(ECO_INPUTS)
	eco/make_source $(ECO_SOURCE) $(ECO_PATCHES)

$(ECO_BENCH_SOURCE)/design.json: eco/make_source $(ECO_BENCH_PATCH) $(ECO_INPUTS)
	eco/make_source $(ECO_BENCH_SOURCE) $(ECO_BENCH_PATCH)

$(REPAIR_BENCH_SOURCE)/design.json: eco/make_source $(ECO_BENCH_PATCH) $(ECO_RTL_PATCH) $(REPAIR_BENCH_PATCH) $(ECO_INPUTS)
	eco/make_source $(REPAIR_BENCH_SOURCE) $(ECO_BENCH_PATCH) $(ECO_RTL_PATCH) $(REPAIR_BENCH_PATCH)

# Synthesis of the patched copy, as a variant of the flow
ECO_RESULTS_1_1 = $(WORK)/results/asap7/misti_fec/read_check
ECO_LOGS_1_1 = $(WORK)/logs/asap7/misti_fec/read_check

.PHONY: eco-synth
eco-synth: $(ECO_RESULTS_1_1)/1_2_yosys.v

# Synthesis follows the content of the patched RTL, so that a change of the bench or the models
# alone does not run the ECO again.
ECO_RTL_SUM = build/eco/source_rtl.md5

$(ECO_RTL_SUM): $(ECO_SOURCE)/design.json
	cd $(ECO_SOURCE) && md5sum rtl/* > $(abspath $@).new
	if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(ECO_RESULTS_1_1)/1_2_yosys.v: $(ECO_RTL_SUM)
	$(ORFS) FLOW_VARIANT=read_check RTL_DIR=$(ECO_SOURCE)/rtl synth

# Protocol models of the patched copy
.PHONY: eco-model
eco-model: $(ECO_SOURCE)/design.json
	MODEL_BUILD_DIR=$(abspath build/eco/model) $(ECO_SOURCE)/model/murphi/run.sh

# Logic patch on the 1.0 database
# The patch is taken from the resynthesis but applied to the 1.0 netlist, whose gates the
# database holds: equiv cannot relate the routed gates to a fresh resynthesis, since ABC
# regroups every XOR tree of the block when any RTL changes. 1_2_yosys_patched.v is the 1.0
# netlist with the same patch, and the ECO's files.synth. A changed input whose cone reads few
# registers and ports keeps its 1.0 cone and takes a small correction (the 1.0 function AND, OR
# or XOR a cover mapped by ABC) where that changes fewer cells than a copy of the new cone.
# --check then proves every register, macro and port input of the patched netlist equal to the
# resynthesis, and a patch that fails it is deleted.
$(ECO_RESULTS_1_1)/5_eco_logic.patch: eco/netlist_diff.py $(RESULTS)/1_2_yosys.v $(ECO_RESULTS_1_1)/1_2_yosys.v
	$(PYTHON_EXE) eco/netlist_diff.py $(RESULTS)/1_2_yosys.v $(ECO_RESULTS_1_1)/1_2_yosys.v $@ \
	  --netlist $(ECO_RESULTS_1_1)/1_2_yosys_patched.v --check || { rm -f $@; exit 1; }

$(ECO_RESULTS_1_1)/5_eco_logic.odb: eco/logic_patch.tcl $(ECO_RESULTS_1_1)/5_eco_logic.patch $(ECO_RESULTS)/6_final.gds
	cp $(ECO_RESULTS)/6_final.odb $(ECO_RESULTS_1_1)/5_eco_in.odb
	cp $(ECO_RESULTS)/6_1_fill.sdc $(ECO_RESULTS_1_1)/5_eco_in.sdc
	ECO_LOGIC_PATCH=$(abspath $(ECO_RESULTS_1_1)/5_eco_logic.patch) $(ORFS) FLOW_VARIANT=read_check run \
	  RUN_SCRIPT=eco/logic_patch.tcl RUN_LOG_NAME_STEM=5_eco_logic

# The rectification helpers of netlist_diff on random functions (part of make test)
.PHONY: test-eco-scripts
test-eco-scripts:
	$(PYTHON_EXE) eco/test_netlist_diff.py

.PHONY: eco-logic eco-logic-check
eco-logic: $(ECO_RESULTS_1_1)/5_eco_logic.odb

# Input by input comparison of the patched 1.0 netlist with the resynthesis, on its own
eco-logic-check: $(ECO_RESULTS_1_1)/5_eco_logic.patch
	$(PYTHON_EXE) eco/netlist_diff.py $(RESULTS)/1_2_yosys.v $(ECO_RESULTS_1_1)/1_2_yosys.v /dev/null \
	  --check-only $(ECO_RESULTS_1_1)/1_2_yosys_patched.v

# Placement and routing of the patch
# New cells and spares go into free sites without moving a 1.0 cell. The detailed router keeps
# every wire of the routed block in its first passes and routes the patch's nets among them.
ORFS_1_1 = $(ORFS) FLOW_VARIANT=read_check NUM_CORES=4 ECO_START=$(abspath $(ECO_RESULTS)/6_final.odb)

$(ECO_RESULTS_1_1)/5_eco_place.odb: eco/place.tcl eco/spares.tcl $(ECO_RESULTS_1_1)/5_eco_logic.odb
	$(ORFS_1_1) run RUN_SCRIPT=eco/place.tcl RUN_LOG_NAME_STEM=eco_place

# A pin without access point stops the router; the stage is then run again in a fresh session,
# which takes up the wires around every such pin so far (see eco/route.tcl). The first attempt
# starts from the pins that stopped earlier runs (eco/route_blocked_pins.txt): the first
# attempts of k2-rc-route4 and k2-rc-route5 both stopped on the same pin after 35 and 45 minutes.
# Slew, capacitance and timing of the patch, repaired on its own cells and nets before the route
$(ECO_RESULTS_1_1)/5_eco_repair.odb: eco/repair.tcl eco/clock_leaves.tcl eco/fanout_trees.tcl flow/clock_nets.tcl $(ECO_RESULTS_1_1)/5_eco_place.odb
	$(ORFS_1_1) run RUN_SCRIPT=eco/repair.tcl RUN_LOG_NAME_STEM=eco_repair

$(ECO_RESULTS_1_1)/5_eco_route.odb: eco/route.tcl eco/route_blocked_pins.txt $(ECO_RESULTS_1_1)/5_eco_repair.odb
	cp eco/route_blocked_pins.txt $(ECO_RESULTS_1_1)/eco_blocked_pins.txt
	for attempt in 1 2 3 4; do \
	  before=$$(wc -l < $(ECO_RESULTS_1_1)/eco_blocked_pins.txt); \
	  $(ORFS) FLOW_VARIANT=read_check NUM_CORES=8 run RUN_SCRIPT=eco/route.tcl RUN_LOG_NAME_STEM=eco_route && break; \
	  cp $(ECO_LOGS_1_1)/eco_route.log $(ECO_LOGS_1_1)/eco_route_attempt_$$attempt.log; \
	  blocked=$$(wc -l < $(ECO_RESULTS_1_1)/eco_blocked_pins.txt); \
	  if [ $$attempt -eq 4 ] || [ $$blocked -le $$before ]; then echo "eco-read-check: attempt $$attempt failed" >&2; exit 1; fi; \
	  echo "eco-read-check: attempt $$attempt stopped on a pin without access, trying again"; \
	done

# Timing of the routed patch on its own extraction: threshold-voltage swaps only, which keep
# every cell's footprint, pins and wires, so nothing is routed again (see eco/post_route.tcl)
$(ECO_RESULTS_1_1)/5_eco_route.spef: eco/extract.tcl $(ECO_RESULTS_1_1)/5_eco_route.odb
	$(ORFS) FLOW_VARIANT=read_check NUM_CORES=8 run RUN_SCRIPT=eco/extract.tcl RUN_LOG_NAME_STEM=eco_extract

$(ECO_RESULTS_1_1)/6_1_fill.odb: eco/post_route.tcl $(ECO_RESULTS_1_1)/5_eco_route.spef
	$(ORFS) FLOW_VARIANT=read_check NUM_CORES=8 run RUN_SCRIPT=eco/post_route.tcl RUN_LOG_NAME_STEM=eco_post_route

$(ECO_RESULTS_1_1)/6_final.gds: $(ECO_RESULTS_1_1)/6_1_fill.odb
	$(ORFS) FLOW_VARIANT=read_check do-6_report do-gds

.PHONY: eco-place eco-repair eco-route eco-post-route eco-read-check
eco-place: $(ECO_RESULTS_1_1)/5_eco_place.odb
eco-repair: $(ECO_RESULTS_1_1)/5_eco_repair.odb
eco-route: $(ECO_RESULTS_1_1)/5_eco_route.odb
eco-post-route: $(ECO_RESULTS_1_1)/6_1_fill.odb
eco-read-check: $(ECO_RESULTS_1_1)/6_final.gds

# Figures of the ECO: changes against the 1.0 database, and slack on the flow's extraction
.PHONY: eco-figures eco-spares-image
eco-figures: $(ECO_RESULTS_1_1)/6_final.gds
	openroad -python -exit eco/compare.py $(ECO_RESULTS)/6_final.odb $(ECO_RESULTS_1_1)/6_final.odb \
	  $(WORK)/reports/asap7/misti_fec/read_check/eco_compare.rpt
	$(ORFS) FLOW_VARIANT=read_check NUM_CORES=1 run RUN_SCRIPT=eco/timing.tcl RUN_LOG_NAME_STEM=timing

eco-spares-image: $(ECO_RESULTS_1_1)/5_eco_place.odb
	IMAGE_ODB=$(ECO_RESULTS_1_1)/5_eco_place.odb IMAGE_PNG=$(WORK)/reports/asap7/misti_fec/read_check/spares.png \
	  PYTHON_EXE=$(PYTHON_EXE) openroad -exit -no_init -no_splash -threads 1 eco/spares_image.tcl

# Frozen items that the patch itself changes, for the ECO's sign-off configuration
# The table is committed. Run this only when the logic stage or the spares change, and read the
# difference before committing it.
.PHONY: eco-frozen-table
eco-frozen-table: $(ECO_RESULTS_1_1)/5_eco_repair.odb
	ECO_PLACED=$(ECO_RESULTS_1_1)/5_eco_repair.odb ECO_REMOVED=$(ECO_RESULTS_1_1)/5_eco_logic_removed.txt \
	  ECO_START=$(ECO_RESULTS)/6_final.odb ECO_FROZEN_TOML=signoff/misti_fec_eco.frozen.toml \
	  openroad -exit -no_init -no_splash -threads 1 eco/frozen_except.tcl

# Routed ECO database from its GDS
.PHONY: eco-image
eco-image: $(ECO_RESULTS_1_1)/6_final.gds
	$(PYTHON_EXE) scripts/routed_image.py $(ECO_RESULTS_1_1)/6_final.gds $(WORK)/reports/asap7/misti_fec/read_check/routed.png
