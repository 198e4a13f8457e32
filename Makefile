# Agave-RCE build

FLOW_HOME ?= /opt/orfs/flow
NUM_CORES ?= 8
PLATFORM_COPY = build/platform/asap7
WORK = $(CURDIR)/build/flow
LOGS = $(WORK)/logs/asap7/agave_rce/base

# Cells kept out of mapping and repair
# The platform sets this list with '=', so only the command line can extend
# it. DFFHQx4 is added because it has no scan twin.
DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

ORFS = $(MAKE) --no-print-directory --file=$(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(WORK) \
	NUM_CORES=$(NUM_CORES) DONT_USE_CELLS="$(DONT_USE_CELLS)"

.PHONY: platform synth floorplan place place-report cts route final ci-place check-floorplan check-floorplan-rejects clean-flow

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
