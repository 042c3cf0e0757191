# Outline from the floorplan generator

# Run the level's generator on the synthesized netlist
set plan_dir $::env(OBJECTS_DIR)/plan
file mkdir $plan_dir
exec $::env(OPENROAD_EXE) -python -exit -no_init -no_splash $::env(FLOORPLAN_SCRIPT) \
  --odb $::env(RESULTS_DIR)/1_synth.odb --out $plan_dir >@ stdout 2>@ stderr

# Take the die and core from the plan
source $plan_dir/outline.tcl
