# Misti-FEC build: synthesis to sign-off on ORFS

FLOW_HOME ?= /opt/orfs/flow
SIGNOFF ?= signoff

WORK ?= build/flow
RESULTS = $(WORK)/results/asap7/misti_fec/base
LOGS = $(WORK)/logs/asap7/misti_fec/base

# The platform sets its own list, so the flow's is given here. DFFHQx4 has no scan twin.
DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*

# The flow's own makefile runs one job at a time (-j1): some of its stages write files that no
# rule names (2_1_floorplan.sdc beside 2_1_floorplan.odb), so under make -j it asks for them
# before they exist. Each stage takes its threads from NUM_CORES.
ORFS = $(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile \
  FLOW_HOME=$(FLOW_HOME) DESIGN_CONFIG=flow/config.mk WORK_HOME=$(WORK) \
  DONT_USE_CELLS="$(DONT_USE)"

.PHONY: synth floorplan place legal cts route final eco model check-flow check-floorplan ci-flow \
  early scan views signoff power-report ir-report image image-routed clean

# Flow stages
synth:
	$(ORFS) synth

floorplan:
	$(ORFS) floorplan

place:
	$(ORFS) $(RESULTS)/3_3_place_gp.odb

cts:
	$(ORFS) cts

route:
	$(ORFS) route

final:
	$(ORFS) finish

# ECO on the routed block, as a variant of its own: 6_final of the base run goes in, and the
# variant's 6_final comes out with its own report, SPEF and GDS. An attempt that the router
# stops on a pin without access is run again in a fresh session (see flow/eco.tcl).
ECO_RESULTS = $(WORK)/results/asap7/misti_fec/eco
ECO_LOGS = $(WORK)/logs/asap7/misti_fec/eco
eco: final
	$(MAKE) --no-print-directory $(ECO_RESULTS)/6_final.gds

$(ECO_RESULTS)/6_final.gds: flow/eco.tcl $(RESULTS)/6_final.odb
	mkdir -p $(ECO_RESULTS)
	cp $(RESULTS)/6_final.odb $(ECO_RESULTS)/5_eco_in.odb
	cp $(RESULTS)/6_final.sdc $(ECO_RESULTS)/5_eco_in.sdc
	rm -f $(ECO_RESULTS)/eco_blocked_pins.txt
	@for attempt in 1 2 3 4; do \
	  ECO_SPEF=$(abspath $(RESULTS)/6_final.spef) $(ORFS) FLOW_VARIANT=eco run RUN_SCRIPT=flow/eco.tcl \
	    RUN_LOG_NAME_STEM=eco && break; \
	  cp $(ECO_LOGS)/eco.log $(ECO_LOGS)/eco_attempt_$$attempt.log; \
	  blocked=$$(cat $(ECO_RESULTS)/eco_blocked_pins.txt 2>/dev/null | wc -l); \
	  if [ $$attempt -eq 4 ] || [ $$blocked -lt $$attempt ]; then echo "eco: attempt $$attempt failed" >&2; exit 1; fi; \
	  echo "eco: attempt $$attempt stopped on a pin without access, trying again"; \
	done
	$(ORFS) FLOW_VARIANT=eco do-6_report do-gds

# Checks on the placed design
check-flow: place
	$(ORFS) run RUN_SCRIPT=scripts/check_flow.tcl RUN_LOG_NAME_STEM=check_flow

# Keep-outs are judged on legal placement: global placement still leaves cells (the receive
# macros' mask ties among them) inside macros and halos, which detailed placement clears.
legal:
	$(ORFS) $(RESULTS)/3_5_place_dp.odb

check-floorplan: legal
	scripts/check_floorplan $(RESULTS)/3_5_place_dp.odb

early: place
	$(SIGNOFF) run signoff/misti_fec.toml --early $(RESULTS)/3_3_place_gp.odb

ci-flow: check-flow check-floorplan early

# Landing checks of the sources: release 1.0 and the patched copy of release 1.2, side by side
# with make -j 2
.PHONY: test test-release-1.0 test-release-1.2
test: test-release-1.0 test-release-1.2 test-eco-scripts

test-release-1.0:
	$(SIGNOFF) run signoff/misti_fec.toml --only lock,design,bench,mutants,coverage

test-release-1.2: eco-source
	$(SIGNOFF) run signoff/misti_fec_eco.toml --only design,bench,mutants,coverage

image: place
	$(ORFS) run RUN_SCRIPT=scripts/layout_image.tcl RUN_LOG_NAME_STEM=layout_image

# Routed block from its GDS
PYTHON_EXE ?= python3
image-routed: eco
	$(PYTHON_EXE) scripts/routed_image.py $(ECO_RESULTS)/6_final.gds $(WORK)/reports/asap7/misti_fec/base/routed.png

# Own checks of the targets that signoff does not measure
include mk/own_checks.mk

# Releases 1.1 and 1.2, ECOs on the 1.0 database
include mk/eco.mk
include mk/own_checks_eco.mk

# Protocol models
model:
	model/murphi/run.sh

# Later stages
# Scan goes in during placement (flow/scan_swap.tcl and flow/scan_stitch.tcl), which lists
# the chains in the reports.
scan: place
	@test -s $(WORK)/reports/asap7/misti_fec/base/scan_chains.rpt
	@sed -n '1,/^$$/p' $(WORK)/reports/asap7/misti_fec/base/scan_chains.rpt

# Hand-off views, from the database after the ECO unless VIEWS_RESULTS and VIEWS_STAGE name
# another (make views VIEWS_RESULTS=build/flow/results/asap7/misti_fec/base VIEWS_STAGE=4_cts).
# GDS and SPEF come only from a routed stage. The last step fails on any view that is missing
# or empty, on a LEF pin or M7 opening that differs from the stage's DEF, on a Liberty arc that
# differs from the port timing of its corner, and on an SDC that differs from its mode's
# constraints. The flow writes a DEF only for 6_final, so other stages fail the LEF comparison
# unless VIEWS_DEF names one. Every openroad session keeps to VIEWS_CORES threads.
VIEWS_STAGE ?= 6_final
VIEWS_CORES ?= 4
VIEWS_DEF ?= $(VIEWS_RESULTS)/$(VIEWS_STAGE).def
VIEWS_RESULTS ?= $(ECO_RESULTS)
VIEWS_DIR ?= build/views
VIEWS_CORNERS = slow fast typical
VIEWS_MODES = func shift bist
VIEWS_RUN = VIEWS_ODB=$(abspath $(VIEWS_RESULTS)/$(VIEWS_STAGE).odb) VIEWS_STAGE=$(VIEWS_STAGE) \
  VIEWS_DIR=$(abspath $(VIEWS_DIR)) VIEWS_MODEL_SDC=$(abspath $(VIEWS_DIR)/work/func_model.sdc) \
  $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile FLOW_HOME=$(FLOW_HOME) \
  DESIGN_CONFIG=flow/config.mk WORK_HOME=$(VIEWS_DIR)/work DONT_USE_CELLS="$(DONT_USE)" NUM_CORES=$(VIEWS_CORES) run

views:
	@test -s $(VIEWS_RESULTS)/$(VIEWS_STAGE).odb || { echo "views: no $(VIEWS_RESULTS)/$(VIEWS_STAGE).odb" >&2; exit 1; }
	rm -f $(VIEWS_DIR)/misti_fec* $(VIEWS_DIR)/work/timing_*.csv
	mkdir -p $(VIEWS_DIR)/work
	tclsh flow/views/model_sdc.tcl constraints/func.sdc > $(VIEWS_DIR)/work/func_model.sdc
	@$(VIEWS_RUN) RUN_SCRIPT=flow/views/layout.tcl RUN_LOG_NAME_STEM=layout
	@for corner in $(VIEWS_CORNERS); do \
	  VIEWS_CORNER=$$corner $(VIEWS_RUN) RUN_SCRIPT=flow/views/corner.tcl RUN_LOG_NAME_STEM=$$corner || exit 1; \
	done
	@for corner in $(VIEWS_CORNERS); do \
	  VIEWS_CORNER=$$corner $(VIEWS_RUN) RUN_SCRIPT=flow/views/timing.tcl RUN_LOG_NAME_STEM=timing_$$corner || exit 1; \
	done
	@for mode in $(VIEWS_MODES); do \
	  VIEWS_MODE=$$mode $(VIEWS_RUN) RUN_SCRIPT=flow/views/mode.tcl RUN_LOG_NAME_STEM=$$mode || exit 1; \
	done
	@if test -s $(VIEWS_RESULTS)/$(VIEWS_STAGE).gds; then cp $(VIEWS_RESULTS)/$(VIEWS_STAGE).gds $(VIEWS_DIR)/misti_fec.gds; \
	else echo "GDS: not written, the flow streams no $(VIEWS_RESULTS)/$(VIEWS_STAGE).gds"; fi
	scripts/check_views $(VIEWS_DIR) --corners "$(VIEWS_CORNERS)" --modes "$(VIEWS_MODES)" \
	  --def $(VIEWS_DEF) --stage $(VIEWS_STAGE)

# Sign-off of both levels. With make -j 2 the patched copy of release 1.2 is synthesised while
# release 1.0 is built; once the 1.0 ECO is routed, the ECO of release 1.2 is built while release
# 1.0 is judged, and the two sign-offs may overlap. Each level's stages of the flow run one after
# another (the phony stage targets each call the flow's makefile, and two calls on one variant
# must not run at once), so scan and eco-read-check are made in the recipes, after eco.
# SIGNOFF_ARGS passes options to the sign-off runs, for example --record or -j 10.
SIGNOFF_ARGS ?=
.PHONY: signoff signoff-1.0 signoff-1.2
signoff: signoff-1.0 signoff-1.2

signoff-1.0: eco
	$(MAKE) --no-print-directory scan
	$(SIGNOFF) run signoff/misti_fec.toml $(SIGNOFF_ARGS); status=$$?; \
	$(MAKE) -k own-checks || status=1; \
	$(MAKE) views || status=1; \
	$(MAKE) ir-report || status=1; \
	exit $$status

signoff-1.2: eco eco-synth eco-source
	$(MAKE) --no-print-directory eco-read-check
	$(SIGNOFF) run signoff/misti_fec_eco.toml $(SIGNOFF_ARGS); status=$$?; \
	$(MAKE) -k own-checks-eco || status=1; \
	$(MAKE) views-eco || status=1; \
	$(MAKE) ir-report-eco || status=1; \
	exit $$status

# Reports of the release
# Power by workload is the power check's output. The drop maps need the voltage files of a
# sign-off run that included the ir check.
SIGNOFF_OUT ?= build/signoff/misti_fec
IR_MAPS ?= $(WORK)/reports/asap7/misti_fec/eco
power-report: check-power-ratio

ir-report:
	scripts/ir_report $(SIGNOFF_OUT) --out $(IR_MAPS)

clean:
	rm -rf $(WORK)/results $(WORK)/logs $(WORK)/objects $(WORK)/reports
