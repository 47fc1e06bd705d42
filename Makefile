FLOW_HOME    ?= /opt/orfs/flow
export FLOW_HOME
NUM_CORES    ?= 8
FLOW_VARIANT ?= base

BUILD_DIR    := $(CURDIR)/build/flow
PLATFORM_DIR := $(BUILD_DIR)/platform/asap7
RESULTS_DIR  := $(BUILD_DIR)/results/asap7/sundog_pcc/$(FLOW_VARIANT)
OBJECTS_DIR  := $(BUILD_DIR)/objects/asap7/sundog_pcc/$(FLOW_VARIANT)

# The platform's config.mk assigns DONT_USE_CELLS outright, so the list goes on ORFS's command line.
# DFFHQx4 has no scan twin.
DONT_USE_CELLS := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*

# Yosys's abc can hang with a long TMPDIR.
export TMPDIR := /tmp

# ORFS's own makefile is not safe in parallel: under make -j, floorplan's SDC rule was missed.
ORFS := $(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
	WORK_HOME=$(BUILD_DIR) \
	PLATFORM_DIR=$(PLATFORM_DIR) \
	FLOW_VARIANT=$(FLOW_VARIANT) \
	NUM_CORES=$(NUM_CORES) \
	DONT_USE_CELLS='$(DONT_USE_CELLS)'

OPENROAD := openroad -no_init -threads $(NUM_CORES) -exit
PYTHON_EXE ?= python3

.PHONY: all ci release release-eco release-final clock-eco hold-gap layout-picture platform synth floorplan place cts grt route finish signoff signoff-run scan-sim-final eco eco-supply check-floorplan tests test-platform test-check-floorplan \
	floorplan-image clean-flow check-cases test-model function early test-guards fourstate test-fourstate scan-sim test-scan-sim \
	check-layout test-check-layout views views-commit check-views check-lef-view check-liberty-views test-views

all: place check-floorplan

# PLATFORM
# Stages are judged by the content of their inputs, not by file dates, which a new checkout renews.
# The thread count is one of the settings: the flow's results repeat exactly only at one thread
# count, so a stage made at another count is made again.
STAMPS = python3 scripts/stage_stamps.py --flow-home $(FLOW_HOME) --platform $(PLATFORM_DIR) --results $(RESULTS_DIR) \
	--setting 'DONT_USE_CELLS=$(DONT_USE_CELLS)' --setting 'DISTANCE_UNITS=$(DISTANCE_UNITS)' --setting 'NUM_CORES=$(NUM_CORES)'

platform:
	@$(STAMPS) current platform || { tclsh tech/make_platform.tcl $(PLATFORM_DIR) && $(STAMPS) record platform; }

# FLOW STAGES
# ORFS keeps each stage's database under build/flow and restarts from the first stale one. Before
# it runs, sync touches the results of the stages whose inputs are unchanged, in stage order, and
# deletes them from the first changed stage on, so ORFS's dates agree with the contents.
synth: platform
	@$(STAMPS) sync
	@$(STAMPS) current synth || { $(ORFS) synth && $(STAMPS) record synth; }

floorplan: platform
	@$(STAMPS) sync
	@$(STAMPS) current floorplan || { $(ORFS) floorplan && $(STAMPS) record floorplan; }

place: platform
	@$(STAMPS) sync
	@$(STAMPS) current place || { $(ORFS) place && $(STAMPS) record place; }

# After the tree, flow/shift_hold.tcl times the database in shift mode, balances the dsp domain
# to the core domain under scan_clk and repairs shift hold; it writes 4_cts.odb, which global
# routing reads, and flow/eco_supply.tcl then ties the supply pins of the balance chain. The step
# has its own stamp (shift_hold), so a change to its inputs reruns it on the kept 4_1_cts.odb.
cts: platform
	@$(STAMPS) sync
	@$(STAMPS) current cts || { $(ORFS) cts && $(STAMPS) record cts; }
	@$(STAMPS) current shift_hold || { \
		echo "shift-mode step on $(RESULTS_DIR)/4_1_cts.odb" && \
		cp flow/shift_hold.tcl $(RESULTS_DIR)/shift_hold.tcl && \
		$(ORFS) run RUN_SCRIPT=$(RESULTS_DIR)/shift_hold.tcl RUN_LOG_NAME_STEM=4_2_shift_hold && \
		ECO_SOURCE_DB=$(RESULTS_DIR)/4_cts.odb ECO_TARGET_DB=$(RESULTS_DIR)/4_cts.odb $(OPENROAD) flow/eco_supply.tcl && \
		$(STAMPS) record shift_hold; }

grt: cts
	@$(STAMPS) sync
	@$(STAMPS) current grt || { $(ORFS) $(RESULTS_DIR)/5_1_grt.odb && $(STAMPS) record grt; }

route: grt
	@$(STAMPS) sync
	@$(STAMPS) current route || { $(ORFS) route && $(STAMPS) record route; }

finish: route
	@$(STAMPS) sync
	@$(STAMPS) current finish || { $(ORFS) finish && $(STAMPS) record finish; }

# Unchanged, changed, renewed and missing inputs in a copy of the project's input folders.
.PHONY: test-stage-stamps
test-stage-stamps:
	python3 tests/test_stage_stamps.py

# The clock-layer ECO's pass stamps, with a stand-in for openroad.
.PHONY: test-clock-eco-pass
test-clock-eco-pass:
	sh tests/test_clock_eco_pass.sh

# flow/clock_route.tcl's FIXED wires on a small block built from the kit's technology LEF.
.PHONY: test-fixed-wires
test-fixed-wires: platform
	@mkdir -p $(BUILD_DIR)/tests
	TECH_LEF=$(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef openroad -no_init -exit tests/test_fixed_wires.tcl \
		>$(BUILD_DIR)/tests/fixed_wires.log 2>&1; grep -E '^(FAIL|ok|Error)' $(BUILD_DIR)/tests/fixed_wires.log; \
		grep -q '^ok: fixed_wires' $(BUILD_DIR)/tests/fixed_wires.log

# FLOORPLAN CHECK
check-floorplan: place
	$(ORFS) vars
	FLOORPLAN_DB=$(RESULTS_DIR)/3_place.odb FLOW_VARS=$(OBJECTS_DIR)/vars.tcl \
		$(OPENROAD) scripts/check_floorplan.tcl

IMAGE_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
	$(foreach vt,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	$(PLATFORM_DIR)/lef/fakeram7_2048x39.lef $(PLATFORM_DIR)/lef/fakeram_256x64.lef
REPORTS_DIR := $(BUILD_DIR)/reports/asap7/sundog_pcc/$(FLOW_VARIANT)

floorplan-image: place
	ODB_FILE=$(RESULTS_DIR)/3_place.odb DEF_FILE=$(RESULTS_DIR)/3_place.def \
		$(OPENROAD) $(FLOW_HOME)/scripts/write_def.tcl
	$(PYTHON_EXE) flow/floorplan_image.py $(RESULTS_DIR)/3_place.def $(REPORTS_DIR)/3_place.png $(IMAGE_LEFS)

# SIGN-OFF
# make signoff, with no FLOW_VARIANT given, judges the hand-off database: it runs the release chain
# (make release, below) to $(RELEASE_FINAL), with its views, and ends in the full run of the
# sign-off command and the project's own scripts on that database, not recorded. The flow's own
# variant (base) is the database before the timing, clock-layer and swap ECOs, which sign-off is
# expected to fail. With FLOW_VARIANT=NAME given, make signoff judges that variant's final database
# as it stands. Each part runs even when an earlier one fails (make -k), and the target fails if
# any did.
ifeq ($(origin FLOW_VARIANT),file)
signoff: platform
	$(MAKE) --no-print-directory release RELEASE_SIGNOFF_FLAGS=
else
signoff: signoff-run scan-sim-final fourstate check-layout
endif

SIGNOFF_FLAGS ?=

signoff-run: finish
	signoff run signoff/sundog_pcc.toml -D variant=$(FLOW_VARIANT) -j $(NUM_CORES) $(SIGNOFF_FLAGS) --out build/signoff/$(FLOW_VARIANT)

scan-sim-final: finish
	$(PYTHON_EXE) scripts/scan_shift_sim.py --chains $(SCAN_CHAINS) --database $(RESULTS_DIR)/6_final.odb \
		--work $(SCAN_WORK)/final

# VIEWS
# The hand-off views of the final database of FLOW_VARIANT, in build/views/$(FLOW_VARIANT)/, from
# the sign-off parasitics of its last full run. VIEWS_RESULTS, VIEWS_SPEF, VIEWS_VARS and
# VIEWS_PLATFORM may point at another build; only the views folder is written. Each Liberty view
# is written in an openroad session of its own, with one corner loaded.
VIEWS_RESULTS  ?= $(RESULTS_DIR)
VIEWS_SPEF     ?= $(CURDIR)/build/signoff/$(FLOW_VARIANT)/parasitics
VIEWS_VARS     ?= $(OBJECTS_DIR)/vars.tcl
VIEWS_PLATFORM ?= $(PLATFORM_DIR)
VIEWS_DIR      := $(CURDIR)/build/views/$(FLOW_VARIANT)
VIEWS_OPENROAD := openroad -no_init -threads 2 -exit
VIEWS_STA      := sta -no_init -no_splash -threads 2 -exit
VIEWS_INPUTS    = VIEWS_DB=$(VIEWS_RESULTS)/6_final.odb FLOW_VARS=$(VIEWS_VARS) PYTHON_EXE=$(PYTHON_EXE)

views:
	$(ORFS) vars
	@for file in $(VIEWS_RESULTS)/6_final.odb $(VIEWS_RESULTS)/6_final.gds $(VIEWS_SPEF)/SS.spef $(VIEWS_SPEF)/FF.spef \
		$(VIEWS_VARS) $(VIEWS_PLATFORM)/derate.tcl $(VIEWS_PLATFORM)/config.mk; do \
		test -s $$file || { echo "views: $$file is missing"; exit 1; }; \
	done
	@cmp -s $(VIEWS_PLATFORM)/derate.tcl constraints/derate.tcl || \
		{ echo "views: the run's platform has another derate file than constraints/derate.tcl"; exit 1; }
	rm -rf $(VIEWS_DIR)
	mkdir -p $(VIEWS_DIR)/spef $(VIEWS_DIR)/constraints $(VIEWS_DIR)/tech
	cp $(VIEWS_RESULTS)/6_final.gds $(VIEWS_DIR)/sundog_pcc.gds
	$(VIEWS_INPUTS) VIEWS_DIR=$(VIEWS_DIR) $(VIEWS_OPENROAD) scripts/write_views.tcl
	$(VIEWS_INPUTS) VIEWS_PIN_ORDER=$(VIEWS_DIR)/pin_order.txt PIN_ORDER_FILE=flow/pin_order.txt \
		$(VIEWS_OPENROAD) scripts/write_pin_order.tcl
	$(VIEWS_INPUTS) VIEWS_CORNER=slow VIEWS_SPEF=$(VIEWS_SPEF)/SS.spef VIEWS_DIR=$(VIEWS_DIR) \
		$(VIEWS_OPENROAD) scripts/write_liberty_view.tcl
	$(VIEWS_INPUTS) VIEWS_CORNER=fast VIEWS_SPEF=$(VIEWS_SPEF)/FF.spef VIEWS_DIR=$(VIEWS_DIR) \
		$(VIEWS_OPENROAD) scripts/write_liberty_view.tcl
	cp $(VIEWS_SPEF)/SS.spef $(VIEWS_SPEF)/FF.spef $(VIEWS_DIR)/spef/
	cp constraints/func.sdc constraints/shift.sdc constraints/derate.tcl $(VIEWS_DIR)/constraints/
	cp tech/make_platform.tcl tech/asap7_tightening.tcl $(VIEWS_DIR)/tech/
	cp $(VIEWS_PLATFORM)/derate.tcl $(VIEWS_DIR)/tech/platform_derate.tcl
	grep -E '^export (MIN|MAX)_(CLK_)?(LEAF_)?ROUTING_LAYER ' $(VIEWS_PLATFORM)/config.mk >$(VIEWS_DIR)/tech/platform_layers.mk
	@echo "views: wrote $(VIEWS_DIR)"

# The LEF and the two Liberty views are committed under views/, once both checks pass on them.
views-commit: check-views
	mkdir -p views
	cp $(VIEWS_DIR)/sundog_pcc.lef $(VIEWS_DIR)/sundog_pcc_SS.lib $(VIEWS_DIR)/sundog_pcc_FF.lib views/

# VIEW CHECKS
# The LEF against the database and flow/pin_order.txt; each Liberty view, in a one-instance
# wrapper, against the block's own port timing at its corner.
VIEWS_CHECK := $(VIEWS_DIR)/check

check-views: check-lef-view check-liberty-views

check-lef-view:
	$(VIEWS_INPUTS) CHECK_LEF=$(VIEWS_DIR)/sundog_pcc.lef CHECK_PIN_ORDER=$(VIEWS_DIR)/pin_order.txt \
		PIN_ORDER_FILE=flow/pin_order.txt $(VIEWS_OPENROAD) scripts/check_lef_view.tcl

check-liberty-views:
	@mkdir -p $(VIEWS_CHECK)
	@for pair in slow:SS fast:FF; do \
		corner=$${pair%:*}; tag=$${pair#*:}; \
		$(VIEWS_INPUTS) CHECK_SIDE=block VIEWS_CORNER=$$corner VIEWS_SPEF=$(VIEWS_SPEF)/$$tag.spef \
			CHECK_FIGURES=$(VIEWS_CHECK)/block_$$tag.txt $(VIEWS_OPENROAD) scripts/check_liberty_view.tcl \
			>$(VIEWS_CHECK)/block_$$tag.log 2>&1 || { tail -3 $(VIEWS_CHECK)/block_$$tag.log; exit 1; }; \
		$(VIEWS_INPUTS) CHECK_SIDE=view VIEWS_CORNER=$$corner CHECK_LIB=$(VIEWS_DIR)/sundog_pcc_$$tag.lib \
			CHECK_NETLIST=$(VIEWS_DIR)/sundog_pcc.v CHECK_FIGURES=$(VIEWS_CHECK)/block_$$tag.txt \
			CHECK_WORK=$(VIEWS_CHECK)/view_$$tag $(VIEWS_STA) scripts/check_liberty_view.tcl \
			>$(VIEWS_CHECK)/view_$$tag.log 2>&1; status=$$?; \
		grep -E '^(FAIL|liberty check|LIBERTY VIEW)' $(VIEWS_CHECK)/view_$$tag.log | tail -12; \
		[ $$status -eq 0 ] || exit 1; \
	done

# Each bad copy of a view must make its check fail. A LEF case names in its file name the part
# of the check that must refuse it, a Liberty case the corner of the view that it damages.
test-views: check-views
	@mkdir -p $(VIEWS_CHECK)/cases
	@for case in tests/cases/views_lef_*.tcl; do \
		name=$$(basename $$case .tcl); \
		key=$$(echo $$name | sed -n 's/^views_lef_\(outline\|pins\|obstructions\|pin_order\)_.*/\1/p' | tr _ ' '); \
		[ -n "$$key" ] || { echo "FAIL: $$case names no part of the LEF check"; exit 1; }; \
		tclsh $$case $(VIEWS_DIR)/sundog_pcc.lef $(VIEWS_CHECK)/cases/$$name.lef || { echo "FAIL: $$case did not run"; exit 1; }; \
		if $(VIEWS_INPUTS) CHECK_LEF=$(VIEWS_CHECK)/cases/$$name.lef CHECK_PIN_ORDER=$(VIEWS_DIR)/pin_order.txt \
			PIN_ORDER_FILE=flow/pin_order.txt $(VIEWS_OPENROAD) scripts/check_lef_view.tcl >$(VIEWS_CHECK)/cases/$$name.log 2>&1; then \
			echo "FAIL: check_lef_view passed $$case"; exit 1; \
		fi; \
		grep -q "^FAIL: $$key:" $(VIEWS_CHECK)/cases/$$name.log || { echo "FAIL: check_lef_view refused $$case, but not on $$key"; exit 1; }; \
		echo "ok: check_lef_view refused $$case: $$(grep -m1 "^FAIL: $$key:" $(VIEWS_CHECK)/cases/$$name.log)"; \
	done
	@for case in tests/cases/views_liberty_*.tcl; do \
		name=$$(basename $$case .tcl); \
		tag=$$(echo $$name | sed -n 's/^views_liberty_\(SS\|FF\)_.*/\1/p'); \
		[ -n "$$tag" ] || { echo "FAIL: $$case names no corner"; exit 1; }; \
		corner=$$([ $$tag = SS ] && echo slow || echo fast); \
		tclsh $$case $(VIEWS_DIR)/sundog_pcc_$$tag.lib $(VIEWS_CHECK)/cases/$$name.lib || { echo "FAIL: $$case did not run"; exit 1; }; \
		if $(VIEWS_INPUTS) CHECK_SIDE=view VIEWS_CORNER=$$corner CHECK_LIB=$(VIEWS_CHECK)/cases/$$name.lib \
			CHECK_NETLIST=$(VIEWS_DIR)/sundog_pcc.v CHECK_FIGURES=$(VIEWS_CHECK)/block_$$tag.txt \
			CHECK_WORK=$(VIEWS_CHECK)/cases/$$name $(VIEWS_STA) scripts/check_liberty_view.tcl >$(VIEWS_CHECK)/cases/$$name.log 2>&1; then \
			echo "FAIL: check_liberty_view passed $$case"; exit 1; \
		fi; \
		grep -q "^LIBERTY VIEW $$tag FAIL" $(VIEWS_CHECK)/cases/$$name.log || { echo "FAIL: $$case did not run"; exit 1; }; \
		echo "ok: check_liberty_view refused $$case: $$(grep -m1 '^FAIL' $(VIEWS_CHECK)/cases/$$name.log)"; \
	done

# TIMING ECO
# flow/eco.tcl repairs the routed database of ECO_SOURCE with the sign-off parasitics of its
# last full run, in the modes ECO_MODES, into the variant ECO_VARIANT, whose final report and
# GDS follow. Sign-off then judges it with FLOW_VARIANT=$(ECO_VARIANT).
ECO_SOURCE  ?= base
ECO_VARIANT ?= $(ECO_SOURCE)_eco
ECO_MODES   ?= shift func
ECO_BALANCE_GATES ?= 1
ECO_ROUTE_SCOPE   ?= all
ECO_STOP_AFTER_PLACEMENT ?= 0
ECO_STEPS         ?= design hold setup
ECO_HOLD_MARGIN   ?=
ECO_LEAF_MOVES    ?=
ECO_GATE_SIZES    ?=
ECO_SLEW_MARGIN   ?=
ECO_SPEF    ?= build/signoff/$(ECO_SOURCE)/parasitics
ECO_ORFS     = $(subst FLOW_VARIANT=$(FLOW_VARIANT),FLOW_VARIANT=$(ECO_VARIANT),$(ORFS))
ECO_RESULTS  = $(BUILD_DIR)/results/asap7/sundog_pcc/$(ECO_VARIANT)

# OpenROAD reads its script as it runs, so each run takes a copy: an edit during a run would
# otherwise be read from the old offset (it stopped one run after detailed routing).
eco: platform
	mkdir -p $(ECO_RESULTS)
	cp flow/eco.tcl $(ECO_RESULTS)/eco.tcl
	ECO_SOURCE=$(ECO_SOURCE) ECO_MODES='$(ECO_MODES)' ECO_BALANCE_GATES=$(ECO_BALANCE_GATES) ECO_ROUTE_SCOPE=$(ECO_ROUTE_SCOPE) \
		ECO_STOP_AFTER_PLACEMENT=$(ECO_STOP_AFTER_PLACEMENT) ECO_STEPS='$(ECO_STEPS)' ECO_HOLD_MARGIN='$(ECO_HOLD_MARGIN)' ECO_LEAF_MOVES='$(ECO_LEAF_MOVES)' ECO_GATE_SIZES='$(ECO_GATE_SIZES)' ECO_SLEW_MARGIN='$(ECO_SLEW_MARGIN)' ECO_SPEF_SLOW=$(CURDIR)/$(ECO_SPEF)/SS.spef ECO_SPEF_FAST=$(CURDIR)/$(ECO_SPEF)/FF.spef \
		$(ECO_ORFS) run RUN_SCRIPT=$(ECO_RESULTS)/eco.tcl RUN_LOG_NAME_STEM=eco
	cp $(ECO_RESULTS)/6_1_fill.sdc $(ECO_RESULTS)/6_final.sdc
	for file in 1_2_yosys.v scan_chains.txt; do \
		cp $(BUILD_DIR)/results/asap7/sundog_pcc/$(ECO_SOURCE)/$$file $(ECO_RESULTS)/; \
	done
	$(ECO_ORFS) do-6_report do-gds

# HOLD GAP
# The ECO session's hold view of ECO_VARIANT (eco_hold_MODE_CORNER.txt, written after placement)
# against sign-off's view of the routed result, endpoint by endpoint. Sign-off's view is timed one
# corner a session on the variant's sign-off parasitics, four sessions side by side.
HOLD_WORK    = $(CURDIR)/build/hold_gap/$(ECO_VARIANT)
HOLD_SIGNOFF = $(CURDIR)/build/signoff/$(ECO_VARIANT)/parasitics
hold-gap:
	$(ECO_ORFS) vars
	@mkdir -p $(HOLD_WORK)
	@for view in func:fast:FF shift:fast:FF func:slow:SS shift:slow:SS; do \
		mode=$${view%%:*}; rest=$${view#*:}; corner=$${rest%%:*}; spef=$${rest#*:}; \
		HOLD_DB=$(ECO_RESULTS)/6_final.odb HOLD_SPEF=$(HOLD_SIGNOFF)/$$spef.spef HOLD_ROLE=$$corner HOLD_MODE=$$mode \
		HOLD_LIMIT=60 HOLD_OUT=$(HOLD_WORK)/signoff_hold_$${mode}_$$corner.txt \
		FLOW_VARS=$(BUILD_DIR)/objects/asap7/sundog_pcc/$(ECO_VARIANT)/vars.tcl \
		openroad -no_init -threads 2 -exit scripts/hold_view.tcl >$(HOLD_WORK)/$${mode}_$$corner.log 2>&1 & \
		pids="$$pids $$!"; \
	done; \
	failed=0; for pid in $$pids; do wait $$pid || failed=1; done; \
	[ $$failed = 0 ] || { echo "hold-gap: a timing session failed (logs in $(HOLD_WORK))"; exit 1; }
	python3 scripts/hold_gap.py --session $(BUILD_DIR)/reports/asap7/sundog_pcc/$(ECO_VARIANT) --signoff $(HOLD_WORK) \
		--margin $(ECO_HOLD_MARGIN) --out $(HOLD_WORK)/summary.txt

.PHONY: test-hold-gap
test-hold-gap:
	sh tests/test_hold_gap.sh $(CURDIR)/build/test_hold_gap

# CLOCK-LAYER ECO
# flow/clock_layers.tcl routes again, alone and under hard layers, the clock nets that the router
# left off their layers (trunks below M5 beyond 1 um of their pins, leaves above M4) on the routed
# database of ECO_SOURCE, into the variant ECO_VARIANT. In every pass the wires of the nets that it
# does not route are typed FIXED, so the router leaves them as they are, and each such net's wire
# is compared after the pass (flow/clock_route.tcl); a changed one is listed beside the report
# (.changed) and routed again by the clean pass. The passes: a trunk pass under blockages round
# the wires that were off; a leaf pass (M5 blocked over each leaf net off its layers); two trunk
# passes under blockages over the box of each net still off (CLOCK_REGIONS=nets), which also route
# again the trunk nets with markers between their own cuts in the last listed report (the router
# does not cost a net's cuts against its own), with that via layer blocked over every such marker
# of the listed reports; a clean pass (the signal nets in the passes' markers with a clock net that
# they routed, and the changed nets, routed again; the routed clock nets given their guides back,
# so that the router runs with no blockage and its report shows every marker); and a repair pass on
# the clean pass's report (signal nets in its markers routed again on their guides, the layer of a
# grid-via marker blocked). A pass with nothing to route leaves its database as it found it and
# takes about a minute. Each pass is an openroad session of its own, since the router keeps the
# blockages and layer range of its first call in a session. The clean and repair passes fail unless
# every clock net is on its layers. A pass whose inputs are unchanged in content
# (scripts/clock_eco_pass.sh keeps their hashes in a stamp beside its database) does not run
# again, so a run restarts at the first pass that changed. The final report and GDS follow, as
# after the timing ECO.
# The router's memory grows with its threads: on rel9 the second trunk pass at 12 threads passed
# 47 GB of the machine's 48 and was killed, where the first had peaked at 43.4 GB. The passes
# therefore run at CLOCK_ECO_THREADS, not NUM_CORES.
CLOCK_ECO_THREADS ?= 8
CLOCK_ECO_REPORTS = $(BUILD_DIR)/reports/asap7/sundog_pcc/$(ECO_VARIANT)
CLOCK_ECO_LOGS    = $(BUILD_DIR)/logs/asap7/sundog_pcc/$(ECO_VARIANT)
CLOCK_ECO_PASS    = CLOCK_REPORT=$(CLOCK_ECO_REPORTS)/clock_$(1).rpt CLOCK_PASS=$(2) \
	CLOCK_IN=$(3) CLOCK_OUT=$(ECO_RESULTS)/6_1_clock_$(1).odb \
	sh scripts/clock_eco_pass.sh $(ECO_RESULTS) $(CLOCK_ECO_LOGS)/clock_$(1).log $(CLOCK_ECO_THREADS)
CLOCK_ECO_RPT     = $(foreach pass,$(1),$(CLOCK_ECO_REPORTS)/clock_$(pass).rpt)

clock-eco: platform
	mkdir -p $(ECO_RESULTS) $(CLOCK_ECO_REPORTS) $(CLOCK_ECO_LOGS)
	cp flow/clock_layers.tcl flow/clock_route.tcl $(ECO_RESULTS)/
	$(call CLOCK_ECO_PASS,trunk1,trunk,$(BUILD_DIR)/results/asap7/sundog_pcc/$(ECO_SOURCE)/6_final.odb)
	$(call CLOCK_ECO_PASS,leaf,leaf,$(ECO_RESULTS)/6_1_clock_trunk1.odb)
	CLOCK_REGIONS=nets CLOCK_MARKERS='$(call CLOCK_ECO_RPT,leaf trunk1)' \
		$(call CLOCK_ECO_PASS,trunk2,trunk,$(ECO_RESULTS)/6_1_clock_leaf.odb)
	CLOCK_REGIONS=nets CLOCK_MARKERS='$(call CLOCK_ECO_RPT,leaf trunk1 trunk2)' \
		$(call CLOCK_ECO_PASS,trunk3,trunk,$(ECO_RESULTS)/6_1_clock_trunk2.odb)
	CLOCK_MARKERS='$(call CLOCK_ECO_RPT,trunk1 leaf trunk2 trunk3)' \
		$(call CLOCK_ECO_PASS,clean,clean,$(ECO_RESULTS)/6_1_clock_trunk3.odb)
	CLOCK_MARKERS='$(call CLOCK_ECO_RPT,clean)' \
		$(call CLOCK_ECO_PASS,repair,repair,$(ECO_RESULTS)/6_1_clock_clean.odb)
	cp $(ECO_RESULTS)/6_1_clock_repair.odb $(ECO_RESULTS)/6_1_fill.odb
	for file in 1_2_yosys.v scan_chains.txt 6_final.sdc; do \
		cp $(BUILD_DIR)/results/asap7/sundog_pcc/$(ECO_SOURCE)/$$file $(ECO_RESULTS)/; \
	done
	cp $(ECO_RESULTS)/6_final.sdc $(ECO_RESULTS)/6_1_fill.sdc
	$(ECO_ORFS) do-6_report do-gds

# RELEASE
# Every result from committed files, in an empty build folder: the flow to GDS in the variant
# RELEASE_VARIANT and its full sign-off run, whose parasitics the timing ECO reads; the ECO into
# $(RELEASE_VARIANT)_eco (gate balance, hold and setup in both modes, every net routed again)
# and its full sign-off run; a second round on those parasitics into $(RELEASE_VARIANT)_eco2
# (slew, capacitance and hold, every net routed again: with only the changed nets routed again, the
# router left 340 markers between clock wires and the rails on b75483a's run; signoff-rel8_eco
# found one data net at 151.8 ps of slew at SS, limit 150, that only repair_design mends); then
# release-final.
# An ECO variant has no stage stamps, so its sign-off runs are made with -o finish. The first
# two sign-off runs are expected to fail on the misses that the next ECO repairs, so their
# verdicts do not stop the target; their parasitics must exist. The second round repairs, on the
# first round's own sign-off parasitics, what moved once its new nets were routed.
# The ECO holds hold slack at RELEASE_HOLD_MARGIN ps, not the flow's 10 ps, since its session
# times changed nets on estimates until they are routed. Measured on rel3_eco (runs/hold_margin.rst),
# the endpoints that the session held at the margin moved by at most 7.3 ps (func, FF) and
# 12.3 ps (shift, SS) at sign-off; the larger moves were on split nets, which the session now
# times on estimates. 13 ps covers the largest of those moves, and make hold-gap measures the gap
# again on each run (build/hold_gap/$(RELEASE_VARIANT)_eco/summary.txt).
#
# release is release-eco (the flow, its sign-off run and the two timing ECOs) and then release-final, each a
# target of its own so that a run can restart from the second.
#
# release-final: the clock-layer ECO on $(RELEASE_VARIANT)_eco2 into $(RELEASE_CLOCK), the flavour swaps into $(RELEASE_FINAL), then the
# full sign-off run, recorded (--record) after the hand-off views are written, and the project's
# own scripts and view checks on that database. The Liberty views need sign-off parasitics and
# the recorded run compares the committed views with the built ones, so sign-off's parasitics
# group, run alone on the final variant, gives the parasitics before the views are written. It is a target of its own so that a run can restart from it.
RELEASE_VARIANT ?= release
RELEASE_CLOCK   ?= $(RELEASE_VARIANT)_clk
RELEASE_FINAL   ?= $(RELEASE_VARIANT)_fix
RELEASE_HOLD_MARGIN ?= 13
RELEASE_SIGNOFF_FLAGS ?= --record

# The chain runs at RELEASE_THREADS whatever NUM_CORES says (the clock-layer passes at
# CLOCK_ECO_THREADS), so that it makes the same database, and so the same views, on every machine.
RELEASE_THREADS ?= 12
RELEASE_MAKE = $(MAKE) --no-print-directory NUM_CORES=$(RELEASE_THREADS)

# Leaf buffers that the first timing ECO moves to their flops. signoff-rel8 (the flow's database
# at ddebf2d) found 16 flops of this leaf at up to 98.9 ps of clock slew at TT (limit 60).
RELEASE_LEAF_MOVES ?= clkbuf_2_2__f_dsp_domain_clk_regs

# Clock gates that the first timing ECO gives a stronger ICG of the same pins (instance and
# master, in pairs). u_neighbor_gate.u_icg drives its subtree's root buffer over about 90 um of
# trunk wire; see flow/eco.tcl, CLOCK GATE SIZES.
RELEASE_GATE_SIZES ?= u_neighbor_gate.u_icg ICGx4_ASAP7_75t_L

# Flavour swaps after the clock-layer ECO (instance and master, in pairs): none.
RELEASE_SWAPS ?=

release: platform
	$(RELEASE_MAKE) release-eco
	$(RELEASE_MAKE) release-final

release-eco: platform
	-$(RELEASE_MAKE) signoff-run FLOW_VARIANT=$(RELEASE_VARIANT)
	test -s build/signoff/$(RELEASE_VARIANT)/parasitics/SS.spef && test -s build/signoff/$(RELEASE_VARIANT)/parasitics/FF.spef
	$(RELEASE_MAKE) eco ECO_SOURCE=$(RELEASE_VARIANT) ECO_VARIANT=$(RELEASE_VARIANT)_eco ECO_HOLD_MARGIN=$(RELEASE_HOLD_MARGIN) \
		ECO_LEAF_MOVES='$(RELEASE_LEAF_MOVES)' ECO_GATE_SIZES='$(RELEASE_GATE_SIZES)'
	-$(RELEASE_MAKE) -o finish signoff-run FLOW_VARIANT=$(RELEASE_VARIANT)_eco
	test -s build/signoff/$(RELEASE_VARIANT)_eco/parasitics/SS.spef && test -s build/signoff/$(RELEASE_VARIANT)_eco/parasitics/FF.spef
	$(RELEASE_MAKE) hold-gap ECO_VARIANT=$(RELEASE_VARIANT)_eco ECO_HOLD_MARGIN=$(RELEASE_HOLD_MARGIN)
	$(RELEASE_MAKE) eco ECO_SOURCE=$(RELEASE_VARIANT)_eco ECO_VARIANT=$(RELEASE_VARIANT)_eco2 ECO_HOLD_MARGIN=$(RELEASE_HOLD_MARGIN) \
		ECO_BALANCE_GATES=0 ECO_MODES='func shift' ECO_STEPS='design hold' ECO_SLEW_MARGIN=3

release-final: platform
	$(RELEASE_MAKE) clock-eco ECO_SOURCE=$(RELEASE_VARIANT)_eco2 ECO_VARIANT=$(RELEASE_CLOCK)
	$(RELEASE_MAKE) eco-swap ECO_SOURCE=$(RELEASE_CLOCK) ECO_VARIANT=$(RELEASE_FINAL) ECO_SWAPS='$(RELEASE_SWAPS)'
	signoff run signoff/sundog_pcc.toml -D variant=$(RELEASE_FINAL) -j $(RELEASE_THREADS) --only parasitics --out build/signoff/$(RELEASE_FINAL)
	test -s build/signoff/$(RELEASE_FINAL)/parasitics/SS.spef && test -s build/signoff/$(RELEASE_FINAL)/parasitics/FF.spef
	$(RELEASE_MAKE) views FLOW_VARIANT=$(RELEASE_FINAL)
	$(RELEASE_MAKE) -k -o finish signoff check-views FLOW_VARIANT=$(RELEASE_FINAL) SIGNOFF_FLAGS='$(RELEASE_SIGNOFF_FLAGS)'

# LAYOUT PICTURE
# runs/$(LAYOUT_PICTURE).png from the flow's final picture of FLOW_VARIANT's clock nets
# (ORFS's final report, save_images.tcl), reduced to 1000 px and 16 colours with ImageMagick.
LAYOUT_PICTURE ?= $(FLOW_VARIANT)
layout-picture:
	convert $(BUILD_DIR)/reports/asap7/sundog_pcc/$(FLOW_VARIANT)/final_clocks.webp.png -background white -alpha remove \
		-resize 1000x -colors 16 -define png:compression-level=9 PNG8:runs/$(LAYOUT_PICTURE).png

# SWAP ECO
# flow/eco_swap.tcl gives the cells named in ECO_SWAPS (instance and master, in pairs) of
# ECO_SOURCE's final database another threshold flavour of the same outline and pins, with no
# change to wires, into the variant ECO_VARIANT, whose final report and GDS follow.
ECO_SWAPS ?=
eco-swap: platform
	mkdir -p $(ECO_RESULTS) $(CLOCK_ECO_REPORTS) $(CLOCK_ECO_LOGS)
	ECO_SOURCE_DB=$(BUILD_DIR)/results/asap7/sundog_pcc/$(ECO_SOURCE)/6_final.odb ECO_TARGET_DB=$(ECO_RESULTS)/6_1_fill.odb \
		ECO_SWAPS='$(ECO_SWAPS)' $(OPENROAD) flow/eco_swap.tcl
	for file in 1_2_yosys.v scan_chains.txt 6_final.sdc; do \
		cp $(BUILD_DIR)/results/asap7/sundog_pcc/$(ECO_SOURCE)/$$file $(ECO_RESULTS)/; \
	done
	cp $(ECO_RESULTS)/6_final.sdc $(ECO_RESULTS)/6_1_fill.sdc
	$(ECO_ORFS) do-6_report do-gds

# SUPPLY ECO
# flow/eco_supply.tcl ties loose supply pins of ECO_SOURCE's final database, with no change to
# cells or wires, into the variant ECO_VARIANT; the GDS and the synthesized netlist are copied.
eco-supply:
	mkdir -p $(ECO_RESULTS)
	ECO_SOURCE_DB=$(BUILD_DIR)/results/asap7/sundog_pcc/$(ECO_SOURCE)/6_final.odb ECO_TARGET_DB=$(ECO_RESULTS)/6_final.odb \
		$(OPENROAD) flow/eco_supply.tcl
	for file in 1_2_yosys.v 6_final.gds 6_final.sdc scan_chains.txt; do \
		cp $(BUILD_DIR)/results/asap7/sundog_pcc/$(ECO_SOURCE)/$$file $(ECO_RESULTS)/; \
	done

# CONTINUOUS INTEGRATION
# Sign-off's quick groups, the flow through placement held to the floorplan targets, and the
# early sign-off of constraints and taps on the placed database.
# The function groups and the four-state run need no flow, so they run beside synthesis and
# placement. The two targets that write ORFS's vars files run alone.
ci:
	$(MAKE) --no-print-directory check-cases test-model
	$(MAKE) --no-print-directory -j3 function fourstate place
	$(MAKE) --no-print-directory check-floorplan
	$(MAKE) --no-print-directory test-check-floorplan
	$(MAKE) --no-print-directory -j4 scan-sim early test-platform test-guards test-fourstate test-scan-sim test-stage-stamps test-clock-eco-pass test-fixed-wires test-hold-gap

check-cases:
	python3 model/make_cases.py --check

test-model:
	python3 model/test_model.py

# Bench, coverage and mutants on the RTL.
function:
	signoff run signoff/sundog_pcc.toml --only lock,design,bench,coverage,mutants -j $(NUM_CORES) --out build/signoff/function

# No control output may be unknown after reset in a four-state simulation.
fourstate:
	tests/fourstate/run.sh

# Constraints and taps on the placed database.
early: place
	signoff run signoff/sundog_pcc.toml -D variant=$(FLOW_VARIANT) --early $(RESULTS_DIR)/3_place.odb -j $(NUM_CORES) --out build/signoff/early

# TESTS OF THE PROJECT'S OWN SCRIPTS
# Each bad input must make its script fail.
tests: test-platform test-check-floorplan test-guards test-fourstate test-scan-sim test-stage-stamps test-clock-eco-pass test-fixed-wires test-hold-gap

test-platform:
	@for case in tests/cases/platform_*.tcl; do \
		if tclsh tech/make_platform.tcl -settings $$case $(BUILD_DIR)/test_platform >$(BUILD_DIR)/test_platform.log 2>&1; then \
			echo "FAIL: make_platform accepted $$case"; exit 1; \
		fi; \
		echo "ok: make_platform refused $$case: $$(grep ERROR $(BUILD_DIR)/test_platform.log)"; \
	done

test-check-floorplan: place
	$(ORFS) vars
	@for case in tests/cases/floorplan_*.tcl; do \
		name=$$(basename $$case .tcl); \
		FLOORPLAN_DB=$(RESULTS_DIR)/3_place.odb BAD_DB=$(BUILD_DIR)/$$name.odb \
			$(OPENROAD) $$case >$(BUILD_DIR)/$$name.make.log 2>&1 || { echo "FAIL: $$case did not run"; exit 1; }; \
		if FLOORPLAN_DB=$(BUILD_DIR)/$$name.odb FLOW_VARS=$(OBJECTS_DIR)/vars.tcl \
			$(OPENROAD) scripts/check_floorplan.tcl >$(BUILD_DIR)/$$name.check.log 2>&1; then \
			echo "FAIL: check_floorplan passed $$case"; exit 1; \
		fi; \
		echo "ok: check_floorplan refused $$case: $$(grep -m3 FAIL $(BUILD_DIR)/$$name.check.log | tr '\n' ' ')"; \
	done

# The four-state simulation must fail on an RTL copy with a port register left without reset.
test-fourstate:
	@mkdir -p build/fourstate
	@tests/fourstate/run.sh --patch tests/cases/fourstate_no_reset.patch >build/fourstate/test_fourstate.log 2>&1; \
	status=$$?; \
	if [ $$status -eq 1 ] && grep -q "^FOURSTATE FAIL: .*det_ready" build/fourstate/test_fourstate.log; then \
		echo "ok: four-state simulation refused fourstate_no_reset.patch"; \
	else \
		echo "FAIL: four-state simulation did not refuse fourstate_no_reset.patch (status $$status)"; exit 1; \
	fi

# The flow guards must stop on each bad input.
test-guards: place
	@for case in tests/cases/guard_*.tcl; do \
		if GUARD_CASE=$$case $(ORFS) run RUN_SCRIPT=$(CURDIR)/tests/guard_case.tcl \
			RUN_LOG_NAME_STEM=guard_$$(basename $$case .tcl) >$(BUILD_DIR)/$$(basename $$case .tcl).log 2>&1; then \
			echo "ok: flow guards refused $$case: $$(grep -m1 'GUARD STOPPED' $(BUILD_DIR)/$$(basename $$case .tcl).log)"; \
		else \
			echo "FAIL: flow guards passed $$case"; exit 1; \
		fi; \
	done

# SCAN SHIFT
# Chains from flow/scan_stitch.tcl, shifted on a netlist written from the placed database.
SCAN_DB     ?= $(RESULTS_DIR)/3_place.odb
SCAN_CHAINS ?= $(RESULTS_DIR)/scan_chains.txt
SCAN_WORK   := $(BUILD_DIR)/scan_sim/$(FLOW_VARIANT)

scan-sim: place
	$(PYTHON_EXE) scripts/scan_shift_sim.py --chains $(SCAN_CHAINS) --database $(SCAN_DB) --work $(SCAN_WORK)/good

# The simulation must reject a chain list in which two flops trade places.
test-scan-sim: place
	@mkdir -p $(SCAN_WORK)
	@for case in tests/cases/scan_chain_*.txt; do \
		name=$$(basename $$case .txt); \
		if $(PYTHON_EXE) scripts/scan_shift_sim.py --chains $(SCAN_CHAINS) --database $(SCAN_DB) \
			--work $(SCAN_WORK)/$$name --swap-case $$case >$(SCAN_WORK)/$$name.log 2>&1; then \
			echo "FAIL: scan_shift_sim passed $$case"; exit 1; \
		fi; \
		grep -q "do not shift as listed" $(SCAN_WORK)/$$name.log || { echo "FAIL: $$case did not run"; exit 1; }; \
		echo "ok: scan_shift_sim refused $$case: $$(grep -m1 'flops wrong' $(SCAN_WORK)/$$name.log)"; \
	done

# LAYOUT CHECK
# Clock layers, skew, clock slew, Vt mix and outline of the final database, timed on its extracted SPEF.
LAYOUT_WORK     := $(CURDIR)/build/check_layout/$(FLOW_VARIANT)
LAYOUT_OPENROAD := openroad -no_init -threads 2 -exit
LAYOUT_INPUTS    = FLOW_VARS=$(OBJECTS_DIR)/vars.tcl CHECK_SPEF=$(RESULTS_DIR)/6_final.spef

check-layout: finish
	$(ORFS) vars
	@mkdir -p $(LAYOUT_WORK)
	$(LAYOUT_INPUTS) CHECK_DB=$(RESULTS_DIR)/6_final.odb CHECK_SUMMARY=$(LAYOUT_WORK)/summary.txt \
		$(LAYOUT_OPENROAD) scripts/check_layout.tcl

# Each case names in its file name the check that must refuse it. Where the final database
# already fails that check, the case must change the check's figure.
test-check-layout: finish
	$(ORFS) vars
	@mkdir -p $(LAYOUT_WORK)
	@rm -f $(LAYOUT_WORK)/final.summary.txt $(LAYOUT_WORK)/layout_*
	@$(LAYOUT_INPUTS) CHECK_DB=$(RESULTS_DIR)/6_final.odb CHECK_SUMMARY=$(LAYOUT_WORK)/final.summary.txt \
		$(LAYOUT_OPENROAD) scripts/check_layout.tcl >$(LAYOUT_WORK)/final.check.log 2>&1; \
	[ $$(wc -l <$(LAYOUT_WORK)/final.summary.txt) -eq 6 ] || { echo "FAIL: check_layout gave no summary of 6_final.odb"; exit 1; }
	@for case in tests/cases/layout_*.tcl; do \
		name=$$(basename $$case .tcl); \
		key=$$(echo $$name | sed -n 's/^layout_\(clock_layers\|clock_skew\|clock_slew\|slvt_share\|outline\|utilization\)_.*/\1/p'); \
		[ -n "$$key" ] || { echo "FAIL: $$case names no check"; exit 1; }; \
		LAYOUT_DB=$(RESULTS_DIR)/6_final.odb BAD_DB=$(LAYOUT_WORK)/$$name.odb \
			$(LAYOUT_OPENROAD) $$case >$(LAYOUT_WORK)/$$name.make.log 2>&1 || { echo "FAIL: $$case did not run"; exit 1; }; \
		if $(LAYOUT_INPUTS) CHECK_DB=$(LAYOUT_WORK)/$$name.odb CHECK_SUMMARY=$(LAYOUT_WORK)/$$name.summary.txt \
			$(LAYOUT_OPENROAD) scripts/check_layout.tcl >$(LAYOUT_WORK)/$$name.check.log 2>&1; then \
			echo "FAIL: check_layout passed $$case"; exit 1; \
		fi; \
		grep -q "^$$key fail" $(LAYOUT_WORK)/$$name.summary.txt || { echo "FAIL: check_layout refused $$case, but not on $$key"; exit 1; }; \
		if grep -qxF "$$(grep "^$$key " $(LAYOUT_WORK)/$$name.summary.txt)" $(LAYOUT_WORK)/final.summary.txt; then \
			echo "FAIL: $$case leaves $$key as on 6_final.odb"; exit 1; \
		fi; \
		echo "ok: check_layout refused $$case: $$(grep -m1 "^FAIL: $$key:" $(LAYOUT_WORK)/$$name.check.log)"; \
	done

clean-flow:
	rm -rf $(BUILD_DIR)/logs/asap7/sundog_pcc/$(FLOW_VARIANT) $(OBJECTS_DIR) \
		$(BUILD_DIR)/reports/asap7/sundog_pcc/$(FLOW_VARIANT) $(RESULTS_DIR)
