# Release 1.2 functional ECO on the routed top

ECO_DIR = build/eco
ECO_SRC = $(ECO_DIR)/src
ECO_PATCHES = eco/rtl.patch eco/bench.patch

.PHONY: eco-sources

# Copy the frozen RTL and testbench and apply the ECO's patches
# The copies are replaced only when their content changes, so that a rebuild from the same patches starts no stage
# again.
eco-sources:
	rm -rf $(ECO_DIR)/src.new
	mkdir -p $(ECO_DIR)/src.new
	cp -r rtl tb $(ECO_DIR)/src.new/
	for patch in $(ECO_PATCHES); do \
	  if [ -s $$patch ]; then patch -s -p1 -d $(ECO_DIR)/src.new < $$patch || exit 1; fi; \
	done
	if [ -d $(ECO_SRC) ] && diff -r -q $(ECO_SRC) $(ECO_DIR)/src.new > /dev/null; then \
	  rm -rf $(ECO_DIR)/src.new; echo "eco-sources: copies unchanged"; \
	else \
	  rm -rf $(ECO_SRC); mv $(ECO_DIR)/src.new $(ECO_SRC); echo "eco-sources: copies written to $(ECO_SRC)"; \
	fi

# Resynthesis of the patched top, with the top's own settings and release 1.1's stripe views
ECO_SYNTH_RESULTS = $(ECO_DIR)/synth/results/ihp-sg13g2/gundi_ecp/base
ECO_RESULTS = $(ECO_DIR)/flow/results/ihp-sg13g2/gundi_ecp/base
ECO_SYNTH = $(ORFS) DESIGN_CONFIG=eco/config.mk WORK_HOME=$(ECO_DIR)/synth NUM_CORES=$(TOP_CORES)
ECO_FLOW = $(ORFS) DESIGN_CONFIG=eco/config.mk WORK_HOME=$(ECO_DIR)/flow NUM_CORES=$(TOP_CORES)
ECO_MACRO_LIBS = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib \
  $(STRIPE_RESULTS)/ecp_stripe_slow.lib

.PHONY: eco eco-synth eco-route-again

eco-synth: eco-sources
	$(MAKE) --no-print-directory $(ECO_SYNTH_RESULTS)/1_2_yosys.v

$(ECO_SYNTH_RESULTS)/1_2_yosys.v: $(wildcard $(ECO_SRC)/rtl/*.sv) $(STRIPE_VIEWS)
	$(ECO_SYNTH) synth

# Functional ECO on the routed top, one saved step at a time
# The start is release 1.1's final database as this checkout rebuilds it. The cones of the registers whose next state
# the patch changes are copied in from the patched netlist (eco/eco_cones.py), the logic left without loads is taken
# out, the new cells are placed beside their logic with every released cell held, and their nets are routed with the
# rest of the routing held.
eco: eco-synth
	$(MAKE) --no-print-directory $(ECO_RESULTS)/6_final.odb
	python3 eco/frozen_except.py --removed $(ECO_RESULTS)/eco_removed.txt --out $(ECO_DIR)/gundi_ecp_eco.frozen.toml
	cmp $(ECO_DIR)/gundi_ecp_eco.frozen.toml signoff/gundi_ecp_eco.frozen.toml || \
	  { echo "eco: the ECO took out other cells than signoff/gundi_ecp_eco.frozen.toml lists"; exit 1; }

$(ECO_RESULTS)/eco_0_start.odb: $(TOP_RESULTS)/6_final.odb
	mkdir -p $(ECO_RESULTS)
	cp $(TOP_RESULTS)/6_final.odb $@
	cp $(TOP_RESULTS)/6_final.sdc $(ECO_RESULTS)/eco_0_start.sdc

$(ECO_RESULTS)/eco_cones.tcl: $(ECO_SYNTH_RESULTS)/1_2_yosys.v $(TOP_RESULTS)/1_2_yosys.v $(TOP_RESULTS)/6_final.v eco/eco_cones.py
	mkdir -p $(ECO_RESULTS)
	python3 eco/eco_cones.py --old $(TOP_RESULTS)/1_2_yosys.v --new $(ECO_SYNTH_RESULTS)/1_2_yosys.v \
	  --database-netlist $(TOP_RESULTS)/6_final.v $(ECO_MACRO_LIBS:%=--lib %) --work $(ECO_DIR)/cones --out $@

$(ECO_RESULTS)/eco_1_netlist.odb $(ECO_RESULTS)/eco_2_place.odb $(ECO_RESULTS)/eco_4_routed.odb &: \
  $(ECO_RESULTS)/eco_0_start.odb $(ECO_RESULTS)/eco_cones.tcl eco/eco_apply.tcl eco/eco_netlist.tcl eco/eco_place.tcl \
  eco/eco_route.tcl eco/eco_guides.tcl eco/eco_detail.tcl eco/config.mk
	$(ECO_FLOW) ECO_CONES=$(ECO_RESULTS)/eco_cones.tcl RUN_SCRIPT=eco/eco_apply.tcl RUN_LOG_NAME_STEM=eco_1_apply run

# Route the ECO's touched nets again alone, from their saved global routes
eco-route-again:
	$(ECO_FLOW) RUN_SCRIPT=eco/eco_detail.tcl RUN_LOG_NAME_STEM=eco_4_detail run

$(ECO_RESULTS)/5_route.odb: $(ECO_RESULTS)/eco_4_routed.odb eco/eco_fill.tcl eco/eco_gaps.tcl
	$(ECO_FLOW) RUN_SCRIPT=eco/eco_fill.tcl RUN_LOG_NAME_STEM=eco_4_fill run
	cp $(ECO_RESULTS)/eco_0_start.sdc $(ECO_RESULTS)/5_route.sdc

# Final reports, then the timing repair of the ECO's own logic on sign-off's extraction of that database
# (eco/eco_timing.tcl), final reports again and the GDS, without the flow's earlier stages, which this folder does
# not hold. The placement estimates that eco/eco_route.tcl repairs on leave the new cells' routed wires unseen.
ECO_TIMING_ROUNDS ?= 1
ECO_PARASITICS = $(SIGNOFF_OUT)/gundi_ecp_eco.eco

$(ECO_RESULTS)/6_final.odb: $(ECO_RESULTS)/5_route.odb eco/eco_timing.tcl eco/eco_gaps.tcl eco/eco_guides.tcl
	$(ECO_FLOW) do-finish
	for round in $$(seq $(ECO_TIMING_ROUNDS)); do \
	  signoff run signoff/gundi_ecp_eco.toml --only parasitics -j $(SIGNOFF_CORES) --out $(ECO_PARASITICS) || exit 1; \
	  $(ECO_FLOW) ECO12_PARASITICS=$(ECO_PARASITICS)/parasitics RUN_SCRIPT=eco/eco_timing.tcl \
	    RUN_LOG_NAME_STEM=eco_5_timing_$$round run || exit 1; \
	  $(ECO_FLOW) do-finish || exit 1; \
	done
	$(ECO_FLOW) do-gds

# Project checks on the ECO's RTL and database, each with its own output folder
ECO_CHECK_OUT = $(ECO_DIR)/checks
ECO_TIMING_VIEWS = --stripe-odb $(STRIPE_RESULTS)/6_final.odb --top-odb $(ECO_RESULTS)/6_final.odb --threads $(TIMING_THREADS)
.PHONY: eco-checks eco-check-latency eco-check-x eco-check-scan eco-flat-timing eco-check-clock-tree \
  eco-check-utilization eco-check-feedthroughs

eco-checks: eco-check-latency eco-check-x eco-check-scan eco-flat-timing eco-check-clock-tree eco-check-utilization \
  eco-check-feedthroughs

eco-check-latency: eco-sources
	python3 scripts/check_latency.py --case $(CHECK_CASE) --design designs/gundi_ecp_eco.json --out $(ECO_CHECK_OUT)/latency

eco-check-x: eco-sources
	python3 scripts/check_x.py --case $(CHECK_CASE) --design designs/gundi_ecp_eco.json --out $(ECO_CHECK_OUT)/xcheck

eco-check-scan:
	python3 scripts/check_scan.py $(ECO_RESULTS)/6_final.odb gundi_ecp --block ecp_stripe=$(STRIPE_RESULTS)/6_final.odb \
	  --out $(ECO_CHECK_OUT)/scan

eco-flat-timing:
	python3 scripts/flat_timing.py $(ECO_TIMING_VIEWS) $(FLAT_TIMING_LIMITS) --out $(ECO_CHECK_OUT)/flat

eco-check-clock-tree:
	python3 scripts/check_clock_tree.py $(ECO_TIMING_VIEWS) $(CLOCK_TREE_LIMITS) --out $(ECO_CHECK_OUT)/clock_tree

eco-check-utilization:
	python3 scripts/check_utilization.py --stripe-odb $(TIMING_STRIPE_FLOORPLAN_ODB) --top-odb $(ECO_RESULTS)/6_final.odb

eco-check-feedthroughs:
	openroad -python -no_splash -exit scripts/check_feedthroughs.py $(ECO_RESULTS)/6_final.odb

# Hand-off views of the ECO top, one corner to a session, as for the released top
ECO_VIEWS = $(ECO_RESULTS)/gundi_ecp.lef

$(ECO_VIEWS): $(ECO_RESULTS)/6_final.odb
	for corner in slow typ fast; do \
	  $(ECO_FLOW) CORNERS=$$corner RUN_SCRIPT=flow/scripts/write_views.tcl RUN_LOG_NAME_STEM=views_$$corner run || exit 1; \
	  test $(ECO_RESULTS)/gundi_ecp_$$corner.lib -nt $(ECO_RESULTS)/6_final.odb || exit 1; \
	done
