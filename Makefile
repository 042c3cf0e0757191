# gundi-ecp build

export FLOW_HOME ?= /opt/orfs/flow
export PDK_ROOT ?= /opt/pdk
export WORK_HOME ?= build/flow

STRIPE_CORES ?= 8
TOP_CORES ?= 8

# The flow's own Makefile runs one stage at a time: under make -j it lost track of its intermediate files.
ORFS = $(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile
STRIPE = $(ORFS) DESIGN_CONFIG=flow/ecp_stripe/config.mk NUM_CORES=$(STRIPE_CORES)
TOP = $(ORFS) DESIGN_CONFIG=flow/gundi_ecp/config.mk NUM_CORES=$(TOP_CORES)

STRIPE_RESULTS = $(WORK_HOME)/results/ihp-sg13g2/ecp_stripe/base
TOP_RESULTS = $(WORK_HOME)/results/ihp-sg13g2/gundi_ecp/base
SIGNOFF_OUT = build/signoff
SIGNOFF_CORES ?= 6
# Extra arguments of both levels' sign-off runs in make signoff, such as --record after a change that moves figures
SIGNOFF_ARGS ?=
STRIPE_VIEWS = $(STRIPE_RESULTS)/ecp_stripe.lef

.PHONY: stripe-synth stripe-floorplan stripe-place stripe-cts stripe-grt stripe-route stripe-final stripe-views stripe-views-cts
.PHONY: top-synth top-floorplan top-place top-cts top-grt top-route top-final top-views signoff
.PHONY: ci-flow check-floorplan cases model-check clean-stripe clean-top

# Stripe stages
stripe-synth:
	$(STRIPE) synth

stripe-floorplan:
	$(STRIPE) floorplan

stripe-place:
	$(STRIPE) place

stripe-cts:
	$(STRIPE) cts

stripe-grt:
	$(STRIPE) grt

stripe-route:
	$(STRIPE) route

# Routed stripe with its GDS
stripe-final: $(STRIPE_RESULTS)/6_final.odb

$(STRIPE_RESULTS)/4_cts.odb:
	$(STRIPE) cts

# Routed stripe, timing ECO on the routed database, then fill, report and GDS
# The ECO times the routed stripe from the parasitics that sign-off extracts from a first final database. It runs
# in two passes, each on sign-off's extraction of the database before it. The first balances the clock leaves
# (flow/ecp_stripe/eco_clock.tcl) and repairs; the second makes larger each leaf that its routed wires took over the
# slew limit, and repairs setup and hold again. Run stripe-25 had the first pass alone, which ended at +0.12 ns of
# setup and +0.10 ns of hold on the wires from before its 4,300 rerouted nets (2,695 new clock buffers among them);
# sign-off then read +0.032 and +0.063 ns, and 4 clock pins at 157 ps against 150 ps. The first pass repairs hold
# to 0.10 ns. In a trial of both passes on stripe-25's databases its reroute took hold from +0.10 to +0.06 ns, and
# the second pass, at 0.11 ns with 248 hold cells, ended at +0.11 ns at sign-off's extraction, so the second pass's
# own reroute moved hold by less than 5 ps.
# The second pass's setup repair keeps every buffer, and then sizes up each stage over 0.3 ns of slew on the 20
# worst paths within 0.1 ns of failing. In run stripe-27 its buffer removal stopped with signal 11
# (Resizer::stitchTrees, from UnbufferMove), and the pass without it left the configuration station's status
# registers at -0.396 ns behind a sg13g2_nand3_1 with 1.48 ns of slew on 0.11 pF.
# The second pass repairs hold to 0.12 ns. At 0.10 ns, run stripe-28 ended at +0.093 ns at sign-off's
# extraction, 1 ps short of the stripe's hold goal of 0.094 ns.
STRIPE_ECO_SECOND = ECO_SOURCE=5_route.odb ECO_PRE_REPAIR_TCL=flow/ecp_stripe/eco_clock_2.tcl \
  ECO_SETUP_ARGS=-skip_buffer_removal ECO_STRENGTHEN="0.1 0.3 20" \
  ECO_CLOCK_SLEW_LIMIT=0.2 ECO_CLOCK_OUTLIERS="0.5 0.08 0.2 sg13g2_buf_2 6" ECO_REROUTE_MARKERS=0 ECO_HOLD_MARGIN=0.12

$(STRIPE_RESULTS)/6_final.odb $(STRIPE_RESULTS)/6_final.gds &:
	$(STRIPE) route
	$(STRIPE) do-finish
	signoff run signoff/ecp_stripe.toml --only parasitics -j $(SIGNOFF_CORES) --out $(SIGNOFF_OUT)/ecp_stripe.eco
	$(STRIPE) ECO_PARASITICS=$(SIGNOFF_OUT)/ecp_stripe.eco/parasitics RUN_SCRIPT=flow/scripts/eco.tcl RUN_LOG_NAME_STEM=5_4_eco run
	$(STRIPE) finish
	signoff run signoff/ecp_stripe.toml --only parasitics -j $(SIGNOFF_CORES) --out $(SIGNOFF_OUT)/ecp_stripe.eco
	$(STRIPE) ECO_PARASITICS=$(SIGNOFF_OUT)/ecp_stripe.eco/parasitics $(STRIPE_ECO_SECOND) \
	  RUN_SCRIPT=flow/scripts/eco.tcl RUN_LOG_NAME_STEM=5_4_eco_2 run
	$(STRIPE) finish

# Sign-off's extraction of a routed level, one SPEF file a corner
# Sign-off extracts with max RC at the slow corner, min RC at the fast one and nominal RC at the typical one. The
# views, flat timing and the hand-off read these files. Each level's run has an out folder of its own, because a
# sign-off run empties its whole folder first.
.PHONY: stripe-parasitics top-parasitics
PARASITICS_FILES = slow_1p08V_125C.spef typ_1p20V_25C.spef fast_1p32V_m40C.spef
STRIPE_PARASITICS = $(SIGNOFF_OUT)/ecp_stripe.parasitics/parasitics
STRIPE_SPEF = $(addprefix $(STRIPE_PARASITICS)/,$(PARASITICS_FILES))

stripe-parasitics: $(STRIPE_SPEF)

$(STRIPE_SPEF) &: $(STRIPE_RESULTS)/6_final.odb
	signoff run signoff/ecp_stripe.toml --only parasitics -j $(SIGNOFF_CORES) --out $(SIGNOFF_OUT)/ecp_stripe.parasitics
	ls -l $(STRIPE_SPEF)

# Hand-off views from the routed stripe, one corner to a session, each on its own corner's parasitics
# With several corners loaded, every view gets the slow corner's clock-to-output and hides hold at the top.
# Netlist and SDC are the flow's own 6_final files beside them.
stripe-views: $(STRIPE_VIEWS)

$(STRIPE_VIEWS): $(STRIPE_RESULTS)/6_final.odb $(STRIPE_SPEF)
	for corner in slow typ fast; do \
	  $(STRIPE) CORNERS=$$corner VIEWS_PARASITICS=$(STRIPE_PARASITICS) RUN_SCRIPT=flow/scripts/write_views.tcl \
	    RUN_LOG_NAME_STEM=views_$$corner run || exit 1; \
	  test $(STRIPE_RESULTS)/ecp_stripe_$$corner.lib -nt $(STRIPE_RESULTS)/6_final.odb || exit 1; \
	  test $(STRIPE_RESULTS)/ecp_stripe_$$corner.lib -nt $(STRIPE_PARASITICS)/$${corner}_*.spef || exit 1; \
	done
	ls -l $(STRIPE_RESULTS)/ecp_stripe.lef $(STRIPE_RESULTS)/ecp_stripe_*.lib $(STRIPE_RESULTS)/6_final.v \
	  $(STRIPE_SPEF) $(STRIPE_RESULTS)/6_final.sdc $(STRIPE_RESULTS)/6_final.gds

# Early views from the stripe's clock tree, so that the top can be placed before the stripe is routed
# A placed database has no tree yet, and its abstract then carries the unbuffered clock net as a 5 to 9 ns
# insertion delay, which the top would read as real.
stripe-views-cts: $(STRIPE_RESULTS)/4_cts.odb
	for corner in slow fast typ; do \
	  $(STRIPE) ABSTRACT_SOURCE=4_cts CORNERS=$$corner do-generate_abstract || exit 1; \
	done

# Top stages, on the stripe's views
top-synth: $(STRIPE_VIEWS)
	$(TOP) synth

top-floorplan: $(STRIPE_VIEWS)
	$(TOP) floorplan

top-place: $(STRIPE_VIEWS)
	$(TOP) place

top-cts: $(STRIPE_VIEWS)
	$(TOP) cts

top-grt: $(STRIPE_VIEWS)
	$(TOP) grt

top-route: $(STRIPE_VIEWS)
	$(TOP) route

# Routed top, its GDS merged with the stripe's
top-final: $(TOP_RESULTS)/6_final.odb

# Sign-off's extraction of the routed top, one SPEF file a corner, as for the stripe
TOP_PARASITICS = $(SIGNOFF_OUT)/gundi_ecp.parasitics/parasitics
TOP_SPEF = $(addprefix $(TOP_PARASITICS)/,$(PARASITICS_FILES))

top-parasitics: $(TOP_SPEF)

$(TOP_SPEF) &: $(TOP_RESULTS)/6_final.odb
	signoff run signoff/gundi_ecp.toml --only parasitics -j $(SIGNOFF_CORES) --out $(SIGNOFF_OUT)/gundi_ecp.parasitics
	ls -l $(TOP_SPEF)

# Hand-off views of the routed top, one corner to a session, each on its own corner's parasitics
TOP_VIEWS = $(TOP_RESULTS)/gundi_ecp.lef

top-views: $(TOP_VIEWS)

$(TOP_VIEWS): $(TOP_RESULTS)/6_final.odb $(TOP_SPEF)
	for corner in slow typ fast; do \
	  $(TOP) CORNERS=$$corner VIEWS_PARASITICS=$(TOP_PARASITICS) RUN_SCRIPT=flow/scripts/write_views.tcl \
	    RUN_LOG_NAME_STEM=views_$$corner run || exit 1; \
	  test $(TOP_RESULTS)/gundi_ecp_$$corner.lib -nt $(TOP_RESULTS)/6_final.odb || exit 1; \
	  test $(TOP_RESULTS)/gundi_ecp_$$corner.lib -nt $(TOP_PARASITICS)/$${corner}_*.spef || exit 1; \
	done
	ls -l $(TOP_RESULTS)/gundi_ecp.lef $(TOP_RESULTS)/gundi_ecp_*.lib $(TOP_RESULTS)/6_final.v \
	  $(TOP_SPEF) $(TOP_RESULTS)/6_final.sdc $(TOP_RESULTS)/6_final.gds

# The top's ECO runs one mode and one corner a session, each on sign-off's extraction of the database before it:
# the tap balance with the repair at the slow corner in func mode, then hold passes for the rest.
# With both corners in one session, axi_clk took the slow corner's latency at the fast corner, and hold repair had
# to leave the crossings out (run top-21); func mode alone left 72 hold misses on the AXI inputs in shift mode.
# A last pass in func mode at the slow corner (":setup") then strengthens the worst setup paths and repairs setup on
# the extraction of the hold passes' result, with no hold repair. In run top-30 the first pass's setup step, timed
# just after it took the chains of rebuffer cells out of u_fifo2, strengthened 6 stages that sign-off did not
# find slow, and left u_lane_align/stripe_frontier_tag[5] to u_fifo2/frontier_lead[1] at -0.29 ns through an
# sg13g2_xnor2_1 on 0.10 pF (1.01 ns).
TOP_ECO_PASSES = func:slow shift:slow func:fast shift:fast func:slow:setup

$(TOP_RESULTS)/6_final.odb: $(STRIPE_VIEWS) $(STRIPE_RESULTS)/6_final.gds
	$(TOP) route
	$(TOP) do-finish
	first=1; for pass in $(TOP_ECO_PASSES); do \
	  mode=$${pass%%:*}; corner=$${pass#*:}; kind=hold; \
	  case $$corner in *:setup) corner=$${corner%%:*}; kind=setup;; esac; \
	  signoff run signoff/gundi_ecp.toml --only parasitics -j $(SIGNOFF_CORES) --out $(SIGNOFF_OUT)/gundi_ecp.eco || exit 1; \
	  if [ $$first = 1 ]; then extra="ECO_SOURCE=5_3_fillcell.odb"; \
	  elif [ $$kind = setup ]; then extra="ECO_SOURCE=5_route.odb ECO_SETUP_ONLY=1"; \
	  else extra="ECO_SOURCE=5_route.odb ECO_HOLD_ONLY=1"; fi; \
	  $(TOP) CORNERS=$$corner LEVEL_SDC=flow/gundi_ecp/$$mode.sdc $$extra ECO_PARASITICS=$(SIGNOFF_OUT)/gundi_ecp.eco/parasitics \
	    RUN_SCRIPT=flow/scripts/eco.tcl RUN_LOG_NAME_STEM=5_4_eco_$${mode}_$${corner}$$([ $$kind = setup ] && echo _setup) run || exit 1; \
	  $(TOP) finish || exit 1; \
	  first=0; \
	done

# Sign-off of both levels, then the project's own checks on the routed data
# Each level's run writes its exit status beside its out folder, so that the top's run follows the stripe's either
# way, and the stripe's run can go on beside the top's flow (make -j3 -k signoff). The checks run in a make of their
# own, so that the scan flush finds the final databases just written, and the target fails if any step did.
$(SIGNOFF_OUT)/ecp_stripe.status: $(STRIPE_VIEWS)
	mkdir -p $(SIGNOFF_OUT)
	signoff run signoff/ecp_stripe.toml -j $(SIGNOFF_CORES) $(SIGNOFF_ARGS) --out $(SIGNOFF_OUT)/ecp_stripe; echo $$? > $@

$(SIGNOFF_OUT)/gundi_ecp.status: $(TOP_VIEWS) $(SIGNOFF_OUT)/ecp_stripe.status
	signoff run signoff/gundi_ecp.toml -j $(SIGNOFF_CORES) $(SIGNOFF_ARGS) --out $(SIGNOFF_OUT)/gundi_ecp; echo $$? > $@

signoff: $(SIGNOFF_OUT)/ecp_stripe.status $(SIGNOFF_OUT)/gundi_ecp.status
	status=0; \
	for file in $^; do echo "$$file: exit $$(cat $$file)"; test "$$(cat $$file)" = 0 || status=1; done; \
	$(MAKE) --no-print-directory -k checks flat-timing check-clock-tree check-utilization check-feedthroughs || status=1; \
	exit $$status

# CI: the stripe through placement, then its constraints by mode, macros and supplies
ci-flow:
	$(STRIPE) place
	$(STRIPE) run RUN_SCRIPT=flow/scripts/flow_checks.tcl CHECK_SDC=flow/ecp_stripe/func.sdc RUN_LOG_NAME_STEM=flow_checks_func
	$(STRIPE) run RUN_SCRIPT=flow/scripts/flow_checks.tcl CHECK_SDC=flow/ecp_stripe/shift.sdc RUN_LOG_NAME_STEM=flow_checks_shift

# Floorplan and scan targets of both placed levels
check-floorplan:
	$(STRIPE) run RUN_SCRIPT=scripts/check_floorplan.py RUN_LOG_NAME_STEM=check_floorplan
	$(TOP) run RUN_SCRIPT=scripts/check_floorplan.py RUN_LOG_NAME_STEM=check_floorplan

# Model
cases:
	python3 model/make_cases.py
	python3 tests/make_ties_case.py
	python3 tests/make_counters_case.py
	python3 tests/make_idle_case.py
	python3 tests/make_stray_case.py

model-check:
	python3 model/check_model.py

clean-stripe:
	$(STRIPE) clean_all

clean-top:
	$(TOP) clean_all

# Project checks and continuous integration
include scripts/checks.mk scripts/timing.mk ci.mk
include scripts/handoff.mk scripts/antenna.mk
