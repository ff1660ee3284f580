# Own checks, hand-off views and drop maps of the ECO database (releases 1.1 and 1.2, flow variant read_check)

READ_CHECK_RESULTS ?= $(WORK)/results/asap7/misti_fec/read_check
READ_CHECK_CHAINS ?= $(WORK)/reports/asap7/misti_fec/base/scan_chains.rpt
READ_CHECK_WORK ?= build/checks/read_check
READ_CHECK_VIEWS ?= build/views/read_check
READ_CHECK_SIGNOFF_OUT ?= build/signoff/misti_fec_eco
READ_CHECK_IR_MAPS ?= $(WORK)/reports/asap7/misti_fec/read_check

.PHONY: own-checks-eco views-eco ir-report-eco

# The rules of release 1.0, on the ECO's database and the patched copy of the sources. The ECO
# adds no flop to the scan chains, so they stay those of the 1.0 chain list. An ECO that removes
# a scan flop shortens its chain, and READ_CHECK_CHAINS must then name a list of its own.
own-checks-eco: eco-source
	$(MAKE) --no-print-directory -k own-checks OWN_SOURCE=$(ECO_SOURCE) OWN_WORK=$(READ_CHECK_WORK) \
	  OWN_ODB=$(READ_CHECK_RESULTS)/6_final.odb OWN_NETLIST=$(READ_CHECK_RESULTS)/6_final.v \
	  OWN_SPEF=$(READ_CHECK_RESULTS)/6_final.spef OWN_CHAINS=$(READ_CHECK_CHAINS)

views-eco:
	$(MAKE) --no-print-directory views VIEWS_RESULTS=$(READ_CHECK_RESULTS) VIEWS_DIR=$(READ_CHECK_VIEWS)

ir-report-eco:
	scripts/ir_report $(READ_CHECK_SIGNOFF_OUT) --config signoff/misti_fec_eco.toml --out $(READ_CHECK_IR_MAPS)
