# Agave-RCE build

FLOW_HOME ?= /opt/orfs/flow
NUM_CORES ?= 12
PLATFORM_COPY = build/platform/asap7
WORK = $(CURDIR)/build/flow
LOGS = $(WORK)/logs/asap7/agave_rce/base
RESULTS = $(WORK)/results/asap7/agave_rce/base
ECO_RESULTS = $(WORK)/results/asap7/agave_rce/eco
HANDOFF = $(CURDIR)/build/handoff

# Cells kept out of mapping and repair
# The platform sets this list with '=', so only the command line can extend
# it. DFFHQx4 is added because it has no scan twin.
DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

ORFS = $(MAKE) --no-print-directory --file=$(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(WORK) \
	NUM_CORES=$(NUM_CORES) DONT_USE_CELLS="$(DONT_USE_CELLS)"

.PHONY: platform synth floorplan place place-report cts route final final-timing eco eco-held-trial feed-points check-feed-points check-feed-points-selftest handoff power-grid ci-place check-floorplan check-floorplan-rejects clean-flow

# Platform without the withdrawn SRAM shape
platform: $(PLATFORM_COPY).stamp

$(PLATFORM_COPY).stamp: flow/platform.tcl
	tclsh flow/platform.tcl $(FLOW_HOME)/platforms/asap7 $(PLATFORM_COPY)
	touch $@

# Flow stages
synth: platform
	$(ORFS) synth

floorplan: platform
	$(ORFS) floorplan

place: platform
	$(ORFS) place

cts: platform
	$(ORFS) cts

route: platform
	$(ORFS) route

# Fill, final report and GDS
final: platform
	$(ORFS) finish

# Setup and hold of each mode at the slow and fast corners, one session each
final-timing: final
	for mode in func shift; do \
		for corner in SS FF; do \
			$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/corner_timing.tcl RUN_LOG_NAME_STEM=timing_$${mode}_$${corner} \
				TIMING_MODE=$$mode TIMING_CORNER=$$corner || exit 1; \
		done; \
	done

# Timing ECO on the routed block, written as the flow variant eco
# The leakage swap follows on the ECO's routed database, which is kept
# under its own name so that a rerun never swaps a swapped block. The final
# report and the GDS of the variant come from the stock steps.
eco: final
	$(MAKE) --no-print-directory $(ECO_RESULTS)/6_final.gds

$(ECO_RESULTS)/6_final.gds: $(RESULTS)/6_final.gds flow/eco.tcl flow/eco_repair.tcl flow/leakage_swap.tcl
	$(ORFS) FLOW_VARIANT=eco run RUN_SCRIPT=$(CURDIR)/flow/eco.tcl RUN_LOG_NAME_STEM=eco \
		ECO_SOURCE=$(RESULTS)/6_final.odb ECO_SPEF=$(RESULTS)/6_final.spef
	mv $(ECO_RESULTS)/6_1_fill.odb $(ECO_RESULTS)/6_1_eco.odb
	$(ORFS) FLOW_VARIANT=eco run RUN_SCRIPT=$(CURDIR)/flow/leakage_swap.tcl RUN_LOG_NAME_STEM=leakage_swap \
		LEAKAGE_SOURCE=$(ECO_RESULTS)/6_1_eco.odb
	$(ORFS) FLOW_VARIANT=eco do-6_report do-gds

# Trial of the ECO route with held wiring; make eco does not use it
# The ECO's repair on the routed block, then up to three scratch sessions
# that route only the cleared nets with every other net held as fixed
# special wiring. After each round that leaves violations on cleared nets,
# the held nets named in them are released. A clean round's wiring is
# spliced into the patched block, which then gets the stock final report
# and GDS as the flow variant eco_held.
ECO_HELD = $(WORK)/eco_held
ECO_HELD_RUN = $(ORFS) FLOW_VARIANT=eco_held run ECO_PATCH_DIR=$(ECO_HELD)

eco-held-trial: final
	mkdir -p $(ECO_HELD)
	$(ECO_HELD_RUN) RUN_SCRIPT=$(CURDIR)/flow/eco_held/patch.tcl RUN_LOG_NAME_STEM=eco_held_patch \
		ECO_SOURCE=$(RESULTS)/6_final.odb ECO_SPEF=$(RESULTS)/6_final.spef
	for round in 0 1 2; do \
		scripts/eco_held_def.py patches $(ECO_HELD)/patched.def $(ECO_HELD)/changed_nets.txt \
			$(ECO_HELD)/held_patches.tcl || exit 1; \
		if $(ECO_HELD_RUN) RUN_SCRIPT=$(CURDIR)/flow/eco_held/route.tcl RUN_LOG_NAME_STEM=eco_held_route_$$round; then \
			echo "eco-held-trial: round $$round routed the cleared nets clean"; exit 0; \
		fi; \
		test -s $(ECO_HELD)/release_nets.txt || exit 1; \
		$(ECO_HELD_RUN) RUN_SCRIPT=$(CURDIR)/flow/eco_held/release.tcl RUN_LOG_NAME_STEM=eco_held_release_$$round || exit 1; \
	done; \
	echo "eco-held-trial: violations left after three rounds"; exit 1
	scripts/eco_held_def.py routes $(ECO_HELD)/scratch.def $(ECO_HELD)/changed_nets.txt $(ECO_HELD)/routed_nets.tcl
	$(ECO_HELD_RUN) RUN_SCRIPT=$(CURDIR)/flow/eco_held/splice.tcl RUN_LOG_NAME_STEM=eco_held_splice
	$(ORFS) FLOW_VARIANT=eco_held do-6_report do-gds

# Static IR drop of the block after the ECO, at the feed points of the SoC's bumps
power-grid: eco
	$(ORFS) FLOW_VARIANT=eco run RUN_SCRIPT=$(CURDIR)/flow/power_grid.tcl RUN_LOG_NAME_STEM=power_grid

# Sign-off's power sources, from the floorplan's supply straps
feed-points: floorplan
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/feed_points.tcl RUN_LOG_NAME_STEM=feed_points \
		FEED_POINTS_DB=$(RESULTS)/2_floorplan.odb FEED_POINTS_TOML=$(CURDIR)/signoff/agave_rce.feed.toml

# The feed points built again from the floorplan must equal the committed ones
FEED_CHECK = $(CURDIR)/build/checks/feed_points
check-feed-points: floorplan
	mkdir -p $(FEED_CHECK)
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/feed_points.tcl RUN_LOG_NAME_STEM=feed_points_check \
		FEED_POINTS_DB=$(RESULTS)/2_floorplan.odb FEED_POINTS_TOML=$(FEED_CHECK)/agave_rce.feed.toml
	scripts/compare_feed_points.sh signoff/agave_rce.feed.toml $(FEED_CHECK)/agave_rce.feed.toml

# A committed file with one point moved must fail the comparison
check-feed-points-selftest:
	mkdir -p $(FEED_CHECK)
	sed '0,/M9", 21.060/s//M9", 21.114/' signoff/agave_rce.feed.toml > $(FEED_CHECK)/moved.feed.toml
	if scripts/compare_feed_points.sh $(FEED_CHECK)/moved.feed.toml signoff/agave_rce.feed.toml \
		> $(FEED_CHECK)/selftest.log 2>&1; then \
		cat $(FEED_CHECK)/selftest.log; echo "check-feed-points-selftest: a moved point passed"; exit 1; \
	fi
	grep "FAIL" $(FEED_CHECK)/selftest.log
	@echo "check-feed-points-selftest: PASS, the comparison fails on a moved point"

# Views for the SoC, from the block after the ECO
# handoff-only writes them from the ECO's results as they stand and runs no flow stage. Each
# timing view gets an OpenROAD session of its own, and the timing models read the constraints
# that the sessions before them wrote.
HANDOFF_LOGS = $(HANDOFF)_logs
HANDOFF_RUN = $(ORFS) FLOW_VARIANT=eco run RUN_SCRIPT=$(CURDIR)/flow/handoff.tcl LOG_DIR=$(HANDOFF_LOGS) HANDOFF_DIR=$(HANDOFF)
HANDOFF_MODELS = func:SS func:TT func:FF shift:SS

.PHONY: handoff-only handoff-views

handoff: eco
	$(MAKE) --no-print-directory handoff-only
	$(MAKE) --no-print-directory check-handoff

handoff-only:
	rm -f $(HANDOFF)/agave_rce*
	mkdir -p $(HANDOFF) $(HANDOFF_LOGS)
	$(HANDOFF_RUN) RUN_LOG_NAME_STEM=handoff_layout HANDOFF_VIEW=layout
	for mode in func shift; do \
		$(HANDOFF_RUN) RUN_LOG_NAME_STEM=handoff_sdc_$$mode HANDOFF_VIEW=constraints HANDOFF_MODE=$$mode || exit 1; \
	done
	for model in $(HANDOFF_MODELS); do \
		mode=$${model%:*}; corner=$${model#*:}; \
		$(HANDOFF_RUN) RUN_LOG_NAME_STEM=handoff_liberty_$${mode}_$$corner \
			HANDOFF_VIEW=liberty HANDOFF_MODE=$$mode HANDOFF_CORNER=$$corner || exit 1; \
	done
	cp $(ECO_RESULTS)/6_final.gds $(HANDOFF)/agave_rce.gds
	cp $(ECO_RESULTS)/6_final.spef $(HANDOFF)/agave_rce.spef
	ls -l $(HANDOFF)

# Committed copies of the abstract and the timing models, from the views last written
handoff-views:
	mkdir -p views
	cp $(HANDOFF)/agave_rce.lef $(HANDOFF)/agave_rce_*.lib views/

# Timing of mode func at the slow corner, congestion and a picture
place-report: place
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/place_report.tcl RUN_LOG_NAME_STEM=place_report

# Continuous integration: the flow through global placement, its setup checks in every mode,
# and the floorplan check
ci-place: platform
	$(ORFS) 3_3_place_gp
	for mode in flow func shift; do \
		$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/ci_checks.tcl RUN_LOG_NAME_STEM=ci_$$mode \
			CHECK_DB=3_3_place_gp.odb CHECK_SDC=$(CURDIR)/constraints/agave_rce_$$mode.sdc || exit 1; \
	done
	$(MAKE) --no-print-directory check-floorplan

# Floorplan and scan targets on the globally placed design
check-floorplan: platform
	$(ORFS) 3_3_place_gp
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/check_floorplan.tcl RUN_LOG_NAME_STEM=check_floorplan \
		CHECK_DB=3_3_place_gp.odb CHECK_SETTINGS=$(CURDIR)/flow/config.mk

# The same check must reject settings that let signals onto M8
check-floorplan-rejects: platform
	$(ORFS) 3_3_place_gp
	if $(ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/check_floorplan.tcl RUN_LOG_NAME_STEM=check_floorplan_rejects \
		CHECK_DB=3_3_place_gp.odb CHECK_SETTINGS=$(CURDIR)/tests/cases/flow_signals_on_m8.mk; then \
		echo "check_floorplan accepted signals on M8"; exit 1; \
	fi
	grep -q "FAIL setting MAX_ROUTING_LAYER is M8" $(LOGS)/check_floorplan_rejects.log

clean-flow:
	rm -rf $(WORK)

include project.mk
