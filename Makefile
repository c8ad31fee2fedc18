# ============================================================================
# Makefile : builds, checks and lays out tdf
# ============================================================================

SHELL     := /bin/bash
FLOW_HOME ?= /opt/orfs/flow
THREADS   ?= 4
BUILD     := $(CURDIR)/build/flow
VARIANT   ?= base
RESULTS   := $(BUILD)/results/asap7/tdf/$(VARIANT)
LOGS      := $(BUILD)/logs/asap7/tdf/$(VARIANT)
REPORTS   := $(BUILD)/reports/asap7/tdf/$(VARIANT)

RTL_FILES ?= rtl/tdf_pkg.sv $(filter-out rtl/tdf_pkg.sv,$(sort $(wildcard rtl/*.sv)))

# The platform sets its own list, so the flow gets the whole list here.
# DFFHQx4 has no scan twin, and ICGx1 stays usable for the clock_gate wrapper.
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4*

ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
	WORK_HOME=$(BUILD) \
	FLOW_VARIANT=$(VARIANT) \
	NUM_CORES=$(THREADS) \
	TDF_ROOT=$(CURDIR) \
	TDF_RTL="$(addprefix $(CURDIR)/,$(RTL_FILES))" \
	DONT_USE_CELLS="$(DONT_USE)"

OPENROAD = openroad -no_init -threads $(THREADS) -exit

.PHONY: all views synth floorplan global-place place cts route finish ci-flow check-placed \
	check-floorplan check-floorplan-bad cells timing image clean-flow

all: place

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------

views:
	python3 tools/gen_fakeram.py --out views

# ----------------------------------------------------------------------------
# Flow stages
# ----------------------------------------------------------------------------

synth:
	$(ORFS) synth

floorplan:
	$(ORFS) floorplan

global-place:
	$(ORFS) $(RESULTS)/3_3_place_gp.odb

place:
	$(ORFS) place

cts:
	$(ORFS) cts

route:
	$(ORFS) route

finish:
	$(ORFS) finish

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

PLACED ?= $(RESULTS)/3_place.odb

# Constraints, supplies and macros, in the flow's mode and in func
check-placed:
	@mkdir -p $(REPORTS)
	for mode in flow func; do \
		TDF_DATABASE=$(PLACED) TDF_MODE=$$mode FLOW_HOME=$(FLOW_HOME) \
			$(OPENROAD) scripts/check_placed.tcl > $(REPORTS)/check_placed_$$mode.log 2>&1; \
		status=$$?; grep -h "^FAIL\|^check_placed" $(REPORTS)/check_placed_$$mode.log; \
		[ $$status -eq 0 ] || exit 1; \
	done

# Floorplan and scan rules, before placement and after it
check-floorplan:
	@mkdir -p $(REPORTS)
	for database in $(RESULTS)/2_floorplan.odb $(PLACED); do \
		legalized=1; [ "$$(basename $$database)" = 3_3_place_gp.odb ] && legalized=0; \
		TDF_DATABASE=$$database TDF_CONFIG=flow/config.mk TDF_LEGALIZED=$$legalized FLOW_HOME=$(FLOW_HOME) \
			$(OPENROAD) scripts/check_floorplan.tcl > $(REPORTS)/check_floorplan_$$(basename $$database .odb).log 2>&1; \
		status=$$?; grep -h "^FAIL\|^NOTE\|^check_floorplan" $(REPORTS)/check_floorplan_$$(basename $$database .odb).log; \
		[ $$status -eq 0 ] || exit 1; \
	done

# The committed bad floorplan must fail on each of its planted faults
BAD_FAULTS := macro_orientation macro_in_core notch_empty pin_sides pin_layers lane_centre

check-floorplan-bad:
	@mkdir -p $(BUILD)
	@if TDF_DATABASE=tests/cases/floorplan_bad.def TDF_CONFIG=flow/config.mk FLOW_HOME=$(FLOW_HOME) \
		$(OPENROAD) scripts/check_floorplan.tcl > $(BUILD)/check_floorplan_bad.log 2>&1; then \
		echo "check_floorplan passed the bad floorplan"; exit 1; \
	fi
	@for fault in $(BAD_FAULTS); do \
		grep -q "^FAIL $$fault" $(BUILD)/check_floorplan_bad.log || \
			{ echo "check_floorplan missed $$fault"; exit 1; }; \
		grep -m1 "^FAIL $$fault" $(BUILD)/check_floorplan_bad.log; \
	done
	@echo "bad floorplan rejected on every planted fault"

# The checks after global placement judge constraints, supplies, macros and
# pins, not slack, so CI places without the timing-driven passes.
ci-flow:
	$(ORFS) $(RESULTS)/3_3_place_gp.odb GPL_TIMING_DRIVEN=0
	$(MAKE) check-placed check-floorplan PLACED=$(RESULTS)/3_3_place_gp.odb

include checks.mk

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

# Cells of each unit as synthesized, its wrappers and clock gates included
cells:
	@awk '/design hierarchy/ {table = 1; next} table && /^ +[0-9]+ +[0-9.E+]+ +tdf$$/ {print "total", $$1} \
		table && /^ {3,5}[0-9]+ +[0-9.E+]+ +[a-z_0-9]+[$$]tdf[.]u_[a-z_0-9]+$$/ {sub(/.*[$$]tdf[.]/, "", $$3); print $$3, $$1} \
		table && /^ *[0-9]+ +[0-9.E+]+ +cells$$/ {exit}' $(REPORTS)/synth_stat.txt | column -t

# Setup and hold at SS, with wires estimated from placement
timing:
	@mkdir -p $(REPORTS)
	TDF_DATABASE=$(PLACED) FLOW_HOME=$(FLOW_HOME) $(OPENROAD) scripts/report_timing.tcl \
		> $(REPORTS)/timing_$$(basename $(PLACED) .odb).rpt 2>&1
	@grep "^worst slack\|^tns" $(REPORTS)/timing_$$(basename $(PLACED) .odb).rpt

image:
	$(ORFS) 3_place.odb.def
	TDF_DEF=$(RESULTS)/3_place.odb.def TDF_IMAGE=$(BUILD)/tdf_placed.png FLOW_HOME=$(FLOW_HOME) \
		klayout -zz -r scripts/layout_image.py

# Any step of the flow alone, for example make orfs-do-4_1_cts
orfs-%:
	$(ORFS) $*

clean-flow:
	rm -rf $(BUILD)/results $(BUILD)/logs $(BUILD)/objects $(BUILD)/reports

# ----------------------------------------------------------------------------
# Hand-off
# ----------------------------------------------------------------------------

.PHONY: gds handoff handoff-inputs handoff-views views-slow views-typical views-fast views-shift-slow views-shift-fast signoff

HANDOFF   := $(BUILD)/handoff/$(VARIANT)
FINAL     ?= $(RESULTS)/6_final.odb
FINAL_GDS ?= $(dir $(FINAL))6_final.gds

gds:
	$(ORFS) gds

# Each corner and mode in a session of its own. A functional session
# extracts its corner's SPEF, which the shift session of that corner reads;
# the slow one also writes the LEF, pin placement and netlist. Each view is
# then timed alone against the SDC in sta.
VIEW_SESSION = TDF_DATABASE=$(FINAL) TDF_OUT=$(HANDOFF) FLOW_HOME=$(FLOW_HOME)

views-slow views-typical views-fast: views-%:
	@mkdir -p $(HANDOFF)
	$(VIEW_SESSION) TDF_CORNER=$* TDF_MODE=func $(OPENROAD) scripts/write_views.tcl \
		> $(HANDOFF)/views_func_$*.log 2>&1 || { tail -20 $(HANDOFF)/views_func_$*.log; exit 1; }
	$(VIEW_SESSION) TDF_CORNER=$* TDF_MODE=func sta -no_init -no_splash -threads $(THREADS) -exit \
		scripts/report_views.tcl > $(HANDOFF)/report_func_$*.log 2>&1 || \
		{ tail -20 $(HANDOFF)/report_func_$*.log; exit 1; }
	@grep -h "^session\|^view" $(HANDOFF)/views_func_$*.log $(HANDOFF)/report_func_$*.log

views-shift-slow views-shift-fast: views-shift-%: views-%
	$(VIEW_SESSION) TDF_CORNER=$* TDF_MODE=shift $(OPENROAD) scripts/write_views.tcl \
		> $(HANDOFF)/views_shift_$*.log 2>&1 || { tail -20 $(HANDOFF)/views_shift_$*.log; exit 1; }
	$(VIEW_SESSION) TDF_CORNER=$* TDF_MODE=shift sta -no_init -no_splash -threads $(THREADS) -exit \
		scripts/report_views.tcl > $(HANDOFF)/report_shift_$*.log 2>&1 || \
		{ tail -20 $(HANDOFF)/report_shift_$*.log; exit 1; }
	@grep -h "^session\|^view" $(HANDOFF)/views_shift_$*.log $(HANDOFF)/report_shift_$*.log

handoff-inputs:
	@test -f $(FINAL) || { echo "no final database $(FINAL)"; exit 1; }
	@test -f $(FINAL_GDS) || { echo "no GDS $(FINAL_GDS)"; exit 1; }

# Every view from an existing final database, for example
# make handoff-views FINAL=/path/to/6_final.odb VARIANT=r4
handoff-views: handoff-inputs views-slow views-typical views-fast views-shift-slow views-shift-fast
	cp $(FINAL_GDS) $(HANDOFF)/tdf.gds
	cp views/fakeram7_256x128.lef views/fakeram7_256x128_*.lib views/fakeram7_256x32_*.lib $(HANDOFF)/
	ls -l $(HANDOFF)

handoff: finish
	$(MAKE) handoff-views

# Repair of a routed run, written as run VARIANT from run ECO_FROM
ECO_FROM   ?= $(VARIANT)
ECO_SOURCE := $(BUILD)/results/asap7/tdf/$(ECO_FROM)
# The routed database to repair: the run's final one, or its 5_route.odb
# (the same wires before the final report) so that the repair need not wait
# for the source run's own finish
ECO_DB     ?= $(ECO_SOURCE)/6_final.odb
# A repaired run's final report writes no 6_final.sdc: its routed SDC serves
ECO_SDC    ?= $(firstword $(wildcard $(ECO_SOURCE)/6_final.sdc) $(ECO_SOURCE)/6_1_fill.sdc)

.PHONY: eco
eco:
	@test "$(ECO_FROM)" != "$(VARIANT)" || { echo "eco: VARIANT must differ from ECO_FROM"; exit 1; }
	@test -f $(ECO_DB) || { echo "eco: $(ECO_DB) is missing"; exit 1; }
	@mkdir -p $(RESULTS)
	cp $(ECO_SOURCE)/1_2_yosys.v $(ECO_SOURCE)/1_synth.sdc $(RESULTS)/
	cp $(ECO_DB) $(RESULTS)/6_eco_source.odb
	cp $(ECO_SDC) $(RESULTS)/6_eco_source.sdc
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco.tcl RUN_LOG_NAME_STEM=6_0_eco \
		TDF_ECO_SETUP_MARGIN=5 TDF_ECO_HOLD_MARGIN=10
	$(MAKE) eco-route

# Setup repair by Vt swaps alone on a routed run, written as run VARIANT:
# no cell moves and no wire changes, so only the final report and GDS follow
.PHONY: eco-vt
eco-vt:
	@test "$(ECO_FROM)" != "$(VARIANT)" || { echo "eco-vt: VARIANT must differ from ECO_FROM"; exit 1; }
	@test -f $(ECO_DB) || { echo "eco-vt: $(ECO_DB) is missing"; exit 1; }
	@mkdir -p $(RESULTS)
	cp $(ECO_SOURCE)/1_2_yosys.v $(ECO_SOURCE)/1_synth.sdc $(RESULTS)/
	cp $(ECO_DB) $(RESULTS)/6_eco_source.odb
	cp $(ECO_SDC) $(RESULTS)/6_eco_source.sdc
	cp $(dir $(ECO_DB))6_final.spef $(RESULTS)/6_eco_source.spef
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco_vt.tcl RUN_LOG_NAME_STEM=6_0_eco_vt TDF_ECO_SETUP_MARGIN=3
	$(ORFS) do-6_report do-gds

# The last round of the closing repair: Vt swaps alone on a routed round,
# from its own extraction (flow/eco_swap.tcl), written as run VARIANT. No
# wire is routed again; only the final report and the GDS are written anew.
.PHONY: eco-swap
eco-swap:
	@test "$(ECO_FROM)" != "$(VARIANT)" || { echo "eco-swap: VARIANT must differ from ECO_FROM"; exit 1; }
	@test -f $(ECO_DB) || { echo "eco-swap: $(ECO_DB) is missing"; exit 1; }
	@mkdir -p $(RESULTS)
	cp $(ECO_SOURCE)/1_2_yosys.v $(ECO_SOURCE)/1_synth.sdc $(RESULTS)/
	cp $(ECO_DB) $(RESULTS)/6_eco_source.odb
	cp $(ECO_SDC) $(RESULTS)/6_eco_source.sdc
	cp $(dir $(ECO_DB))6_final.spef $(RESULTS)/6_eco_source.spef
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco_swap.tcl RUN_LOG_NAME_STEM=6_0_eco_swap \
		TDF_ECO_SETUP_MARGIN=10 TDF_ECO_HOLD_MARGIN=5
	$(ORFS) do-6_report do-gds

# Grid, notch strip, slew and clock repair on a routed run, written as run
# VARIANT, whose routing keeps every wire that the repair leaves alone
.PHONY: eco-fix
eco-fix:
	@test "$(ECO_FROM)" != "$(VARIANT)" || { echo "eco-fix: VARIANT must differ from ECO_FROM"; exit 1; }
	@test -f $(ECO_DB) || { echo "eco-fix: $(ECO_DB) is missing"; exit 1; }
	@mkdir -p $(RESULTS)
	cp $(ECO_SOURCE)/1_2_yosys.v $(ECO_SOURCE)/1_synth.sdc $(RESULTS)/
	cp $(ECO_DB) $(RESULTS)/6_eco_source.odb
	cp $(ECO_SDC) $(RESULTS)/6_eco_source.sdc
	cp $(dir $(ECO_DB))6_final.spef $(RESULTS)/6_eco_source.spef
	rm -f $(RESULTS)/6_eco_access_pins.txt
	python3 scripts/strip_nets.py $(dir $(ECO_DB))6_final.def --margin 1.08 > $(RESULTS)/6_eco_strip_nets.txt
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco_fix.tcl RUN_LOG_NAME_STEM=6_0_eco_fix \
		TDF_ECO_SETUP_MARGIN=0 TDF_ECO_HOLD_MARGIN=2
	$(MAKE) eco-route TDF_ECO_KEEP_WIRES=1

# The closing repair of a routed run from the sources, written as run
# VARIANT: port buffers, clock edits, slew, setup, hold and
# Vt swaps in one session (flow/eco_close.tcl), then routing of every signal
# net again from the global routes (ECO_CLOSE_KEEP_WIRES = 0) or with the
# untouched wires kept (1), or of every signal net by the global routes
# that the database holds (2). Kept, the routing of run r12's first round
# stopped with DRT-1231 in its third pass, about 50 minutes in, on a pin of
# a net that the repair had not touched (an SI pin, then on the next attempt
# a D pin of another register), so that each attempt cost a whole routing.
# With fresh global routes (0, run r12c) it did not stop, but every net was
# routed anew, clock nets too, and sign-off then read setup -44.1 ps at SS,
# hold -8.7 ps at FF and 45 slew misses where the repair session had left
# none (runs/24_r12_layout.rst). The source run's global routes (2) keep
# each untouched net on its own course, and the margins are 10 ps.
ECO_CLOSE_KEEP_WIRES ?= 2
.PHONY: eco-close
eco-close:
	@test "$(ECO_FROM)" != "$(VARIANT)" || { echo "eco-close: VARIANT must differ from ECO_FROM"; exit 1; }
	@test -f $(ECO_DB) || { echo "eco-close: $(ECO_DB) is missing"; exit 1; }
	@mkdir -p $(RESULTS)
	cp $(ECO_SOURCE)/1_2_yosys.v $(ECO_SOURCE)/1_synth.sdc $(RESULTS)/
	cp $(ECO_DB) $(RESULTS)/6_eco_source.odb
	cp $(ECO_SDC) $(RESULTS)/6_eco_source.sdc
	cp $(dir $(ECO_DB))6_final.spef $(RESULTS)/6_eco_source.spef
	rm -f $(RESULTS)/6_eco_access_pins.txt $(RESULTS)/6_eco_clean_pins.txt
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco_close.tcl RUN_LOG_NAME_STEM=6_0_eco_close \
		TDF_ECO_SETUP_MARGIN=10 TDF_ECO_HOLD_MARGIN=10
	$(MAKE) eco-route TDF_ECO_KEEP_WIRES=$(ECO_CLOSE_KEEP_WIRES)

# The ECO's routing, from the repaired database that the step above saved.
# With the wires kept, the router's first passes take about 20 minutes each
# at twelve threads (38 to 42 GB); later passes work only where markers are.
# The nets with a non-default rule are routed again (flow/eco_route.tcl).
# While the router's report lists markers, up to two more sessions route the
# nets that it names again from their own global routes (flow/eco_clean.tcl).
TDF_ECO_KEEP_WIRES      ?= 2
ECO_ROUTE_END_ITERATION ?= $(DETAILED_ROUTE_END_ITERATION)
DETAILED_ROUTE_END_ITERATION ?= 11
.PHONY: eco-route
eco-route:
	@test -f $(RESULTS)/6_eco_placed.odb || { echo "eco-route: $(RESULTS)/6_eco_placed.odb is missing"; exit 1; }
	@for attempt in 1 2 3 4 5 6; do \
		$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco_route.tcl RUN_LOG_NAME_STEM=6_0_eco_route \
			TDF_ECO_KEEP_WIRES=$(TDF_ECO_KEEP_WIRES) \
			DETAILED_ROUTE_END_ITERATION=$(ECO_ROUTE_END_ITERATION) && break; \
		pin=$$(grep -o 'Pin [^ ]* does not have access point' $(LOGS)/6_0_eco_route.log | tail -1 | cut -d' ' -f2); \
		test -n "$$pin" -a $$attempt -lt 6 || exit 1; \
		echo "eco-route: $$pin has no access point, its net is routed again"; \
		echo "$$pin" >> $(RESULTS)/6_eco_access_pins.txt; \
	done
	$(MAKE) eco-clean

# A round that stops with DRT-1231 (run r11's first round, on the SE pin of
# an untouched register) is run again with that pin's net routed again too,
# as eco-route does
.PHONY: eco-clean
eco-clean:
	@for round in 1 2; do \
		test -f $(REPORTS)/6_eco_drc.rpt || { echo "eco-clean: no router report"; exit 1; }; \
		grep -q "violation type:" $(REPORTS)/6_eco_drc.rpt || break; \
		echo "eco-clean: markers left, round $$round routes their nets again"; \
		for attempt in 1 2 3 4; do \
			$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco_clean.tcl RUN_LOG_NAME_STEM=6_0_eco_clean_$$round \
				DETAILED_ROUTE_END_ITERATION=$(ECO_ROUTE_END_ITERATION) && break; \
			pin=$$(grep -o 'Pin [^ ]* does not have access point' $(LOGS)/6_0_eco_clean_$$round.log | tail -1 | cut -d' ' -f2); \
			test -n "$$pin" -a $$attempt -lt 4 || exit 1; \
			echo "eco-clean: $$pin has no access point, its net is routed again"; \
			echo "$$pin" >> $(RESULTS)/6_eco_clean_pins.txt; \
		done; \
	done
	$(ORFS) do-6_report do-gds

# The closing repair of run NAME in three rounds, as runs NAME_closed,
# NAME_closed2 and NAME_closed2_swapped. The first round reads the source run's SPEF, in which the
# nets that it splits, moves or buffers have no extracted wire, and on run
# r11 it met +5.2 ps in its session and missed setup by 12.7 ps and hold by
# 8.5 ps at sign-off. The second reads the first round's own extraction and
# repairs what that shows. The third, NAME_closed2_swapped, swaps Vt alone
# on the second round's own extraction, with no wire routed again (on run
# r12c2 the second round's routing left setup 13 ps short at SS where its
# session had left 12 ps over). A round is made again only when its source's
# final database or a script of the repair is newer than the round's GDS,
# its last output, so that a stopped `make signoff` goes on from the views
# and the sign-off.
ECO_CLOSE_SCRIPTS := flow/eco_close.tcl flow/eco_hold.tcl flow/eco_clock.tcl flow/eco_lib.tcl flow/eco_route.tcl flow/eco_clean.tcl
$(BUILD)/results/asap7/tdf/%_closed/6_final.gds: $(BUILD)/results/asap7/tdf/%/6_final.odb $(ECO_CLOSE_SCRIPTS)
	$(MAKE) eco-close ECO_FROM=$* VARIANT=$*_closed
$(BUILD)/results/asap7/tdf/%_closed2/6_final.gds: $(BUILD)/results/asap7/tdf/%_closed/6_final.gds $(ECO_CLOSE_SCRIPTS)
	$(MAKE) eco-close ECO_FROM=$*_closed VARIANT=$*_closed2
$(BUILD)/results/asap7/tdf/%_closed2_swapped/6_final.gds: $(BUILD)/results/asap7/tdf/%_closed2/6_final.gds flow/eco_swap.tcl flow/eco_lib.tcl
	$(MAKE) eco-swap ECO_FROM=$*_closed2 VARIANT=$*_closed2_swapped
.PRECIOUS: $(BUILD)/results/asap7/tdf/%_closed/6_final.gds $(BUILD)/results/asap7/tdf/%_closed2/6_final.gds

# Everything from the sources: the flow to its final database, the closing
# repair on it as run $(VARIANT)_closed2_swapped, the views of that run, the sign-off
# and the project's checks on it
CLOSED        := $(VARIANT)_closed2_swapped
CLOSED_DB     := $(BUILD)/results/asap7/tdf/$(CLOSED)/6_final.odb
SIGNOFF_LOG   := $(BUILD)/signoff_$(CLOSED).log
SIGNOFF_STEPS := signoff-command signoff-placed signoff-scan signoff-vt signoff-reset-x signoff-pool-latency

.PHONY: $(SIGNOFF_STEPS)

# Every step runs even when one before it fails, and any failure fails the
# target once the summary is printed
signoff:
	$(MAKE) finish
	$(MAKE) $(BUILD)/results/asap7/tdf/$(CLOSED)/6_final.gds
	$(MAKE) handoff-views VARIANT=$(CLOSED)
	@set -o pipefail; $(MAKE) -k $(SIGNOFF_STEPS) 2>&1 | tee $(SIGNOFF_LOG); status=$$?; \
		echo "make signoff on run $(CLOSED):"; \
		grep -h "^SIGNOFF \|^FAIL\|^PASS slvt_share\|^scan_shift:\|^check_\|^make.*\*\*\*" $(SIGNOFF_LOG); \
		exit $$status

signoff-command:
	signoff run signoff/tdf.toml -D variant=$(CLOSED) -j $(THREADS) --out build/signoff/tdf

signoff-placed:
	$(MAKE) check-placed check-floorplan PLACED=$(CLOSED_DB)

# The netlist is written again from the closed run's final database, since
# its name does not tell the runs apart
signoff-scan:
	rm -f $(CHECKS)/scan/$(basename $(notdir $(CLOSED_DB))).v
	$(MAKE) check-scan PLACED=$(CLOSED_DB)

signoff-vt:
	$(MAKE) check-vt DATABASE=$(CLOSED_DB)

# These two read the RTL, which the closed run was built from
signoff-reset-x:
	$(MAKE) check-reset-x

signoff-pool-latency:
	$(MAKE) check-pool-latency

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------

.PHONY: ci ci-layout ci-checks ci-rtl-checks views-check sources early model

# The committed RAM views must be what the generator writes
views-check:
	python3 tools/gen_fakeram.py --out build/ci/views
	diff -r build/ci/views views

sources:
	signoff run signoff/tdf.toml --only lock,design,bench,coverage,mutants -j $(THREADS) --out build/ci/signoff-sources

early:
	signoff run signoff/tdf.toml --early $(RESULTS)/3_3_place_gp.odb -j $(THREADS) --out build/ci/signoff-early

# The bench, the layout and the project's RTL checks share no file, so they
# run side by side. The flow uses about two cores on average, so each side
# keeps the full thread count.
ci: views-check check-floorplan-bad
	$(MAKE) -j3 --output-sync=target sources ci-layout ci-rtl-checks

ci-layout:
	$(MAKE) -j1 ci-flow
	$(MAKE) -j1 early
	$(MAKE) -j1 ci-checks

# The project's own checks that read the RTL alone
ci-rtl-checks:
	$(MAKE) check-reset-x check-reset-x-bad check-pool-latency check-pool-latency-bad
	$(MAKE) check-review check-review-bad
	$(MAKE) check-runs

# The project's own checks on the placed database
ci-checks:
	$(MAKE) check-vt DATABASE=$(RESULTS)/3_3_place_gp.odb
	$(MAKE) check-vt-bad

model:
	$(MAKE) -C model model
