# Libraries of one corner and the database, in a session of their own
set corner $::env(VIEWS_CORNER)
set design $::env(DESIGN_NAME)
set views $::env(VIEWS_DIR)/${design}_$corner
set stage [lindex [split $::env(VIEWS_STAGE) _] 0]

source $::env(PLATFORM_TCL)
switch $corner {
  slow {set libraries $::env(SLOW_LIB_FILES)}
  fast {set libraries $::env(FAST_LIB_FILES)}
  typical {set libraries [concat $::env(TC_NLDM_LIB_FILES) $::env(MACRO_LIBS)]}
  default {error "unknown corner $corner"}
}
define_corners $corner
foreach library $libraries {
  read_liberty -corner $corner $library
}
read_db $::env(VIEWS_ODB)
