# Extraction of the routed ECO, written as SPEF for eco/post_route.tcl
# The extractor rewrites the wire data of every routed net in the session's database: the
# routed 1.0 base database, extracted and written again with nothing else done, differs from
# itself in the wires of 71,135 nets (1,107 clock nets) by eco/compare.py. k2-rc-route5, whose
# post-route stage extracted and then wrote its database, so counted 70,007 nets of the 1.0
# database rerouted (1,107 clock nets), against 2,707 in k2-rc-route4 without that stage. This
# session writes only the SPEF; the post-route stage reads it into a session that never
# extracts.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_eco_route.odb 5_eco_route.sdc
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/5_eco_route.spef
