# Macro placement

source $::env(OBJECTS_DIR)/plan/macros.tcl
