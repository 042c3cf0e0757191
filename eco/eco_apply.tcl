# Functional ECO: netlist change, placement and routing in one session

# The incremental global route must follow the database from before the netlist change, so the three steps share
# this session. Each still writes its database, and detailed routing can run alone from eco_3_global.odb.
set ::eco_session 1
source $::env(SCRIPTS_DIR)/load.tcl
load_design eco_0_start.odb eco_0_start.sdc
source eco/eco_netlist.tcl
source eco/eco_place.tcl
source eco/eco_route.tcl
source eco/eco_detail.tcl
