# Project checks beyond sign-off

CHECK_THREADS = 3
CHECK_RESULTS = build/flow/results/asap7/agave_rce/base
CHECK_FINAL = build/flow/results/asap7/agave_rce/eco
CHECK_OUT = build/checks
CHECK_OPENROAD = openroad -exit -no_splash -threads $(CHECK_THREADS)

.PHONY: checks checks-selftest check-clock-tree check-clock-tree-selftest check-vt-share check-vt-share-selftest \
	check-no-256x128 check-no-256x128-selftest scan-shift scan-shift-selftest check-hold-buffers check-hold-buffers-selftest

checks: check-clock-tree check-vt-share check-hold-buffers check-no-256x128 scan-shift check-feed-points

checks-selftest: check-clock-tree-selftest check-vt-share-selftest check-hold-buffers-selftest check-no-256x128-selftest \
	scan-shift-selftest check-feed-points-selftest

# Insertion delay and skew at every corner and mode
check-clock-tree:
	CHECK_THREADS=$(CHECK_THREADS) $(CHECK_OPENROAD) scripts/check_clock_tree.tcl

# A placed database has no tree, and the routed one must fail a tenth of the
# limits and a gap limit of 1 ps
check-clock-tree-selftest:
	mkdir -p $(CHECK_OUT)/selftest
	if CHECK_DB=$(CHECK_RESULTS)/3_3_place_gp.odb $(CHECK_OPENROAD) scripts/check_clock_tree.tcl \
		> $(CHECK_OUT)/selftest/clock_tree_placed.log 2>&1; then \
		cat $(CHECK_OUT)/selftest/clock_tree_placed.log; echo "check-clock-tree-selftest: the placed database passed"; exit 1; \
	fi
	grep "FAIL no clock tree is built" $(CHECK_OUT)/selftest/clock_tree_placed.log
	if CLOCK_TREE_LIMITS_PS="35 8" CHECK_THREADS=$(CHECK_THREADS) $(CHECK_OPENROAD) scripts/check_clock_tree.tcl \
		> $(CHECK_OUT)/selftest/clock_tree_tight.log 2>&1; then \
		cat $(CHECK_OUT)/selftest/clock_tree_tight.log; echo "check-clock-tree-selftest: a tenth of the limits passed"; exit 1; \
	fi
	grep "FAIL worst insertion" $(CHECK_OUT)/selftest/clock_tree_tight.log
	if CLOCK_TREE_LIMITS_PS="350 80 1" CHECK_THREADS=$(CHECK_THREADS) $(CHECK_OPENROAD) scripts/check_clock_tree.tcl \
		> $(CHECK_OUT)/selftest/clock_tree_gap.log 2>&1; then \
		cat $(CHECK_OUT)/selftest/clock_tree_gap.log; echo "check-clock-tree-selftest: a 1 ps gap limit passed"; exit 1; \
	fi
	grep "mean arrivals .* apart over" $(CHECK_OUT)/selftest/clock_tree_gap.log
	grep "FAIL worst insertion .* clocks .* apart (limit 1)" $(CHECK_OUT)/selftest/clock_tree_gap.log
	@echo "check-clock-tree-selftest: PASS, the check fails without a tree, at a tenth of the limits and at a 1 ps gap limit"

# SLVT share of the standard cells
check-vt-share:
	$(CHECK_OPENROAD) scripts/check_vt_share.tcl

# The same database with every cell moved to SLVT must fail
check-vt-share-selftest:
	mkdir -p $(CHECK_OUT)/selftest
	CASE_SOURCE_DB=$(CHECK_FINAL)/6_final.odb CASE_TARGET_DB=$(CHECK_OUT)/selftest/all_slvt.odb \
		$(CHECK_OPENROAD) tests/cases/vt_all_slvt.tcl
	if CHECK_DB=$(CHECK_OUT)/selftest/all_slvt.odb $(CHECK_OPENROAD) scripts/check_vt_share.tcl \
		> $(CHECK_OUT)/selftest/vt_share.log 2>&1; then \
		cat $(CHECK_OUT)/selftest/vt_share.log; echo "check-vt-share-selftest: an all-SLVT database passed"; exit 1; \
	fi
	grep "FAIL SLVT" $(CHECK_OUT)/selftest/vt_share.log
	@echo "check-vt-share-selftest: PASS, the check fails on an all-SLVT database"

# Hold cells of every repair, against the release's limit
check-hold-buffers:
	$(CHECK_OPENROAD) scripts/check_hold_buffers.tcl

# The same layout must fail a limit of ten
check-hold-buffers-selftest:
	mkdir -p $(CHECK_OUT)/selftest
	if HOLD_BUFFER_LIMIT=10 $(CHECK_OPENROAD) scripts/check_hold_buffers.tcl > $(CHECK_OUT)/selftest/hold_buffers.log 2>&1; then \
		cat $(CHECK_OUT)/selftest/hold_buffers.log; echo "check-hold-buffers-selftest: a limit of ten passed"; exit 1; \
	fi
	grep "FAIL .* hold cells" $(CHECK_OUT)/selftest/hold_buffers.log
	@echo "check-hold-buffers-selftest: PASS, the check fails at a limit of ten"

# No 256x128 in the netlists, layout and platform copy
check-no-256x128:
	scripts/check_no_256x128.sh

# A list with a missing file and a netlist that holds the shape must fail
check-no-256x128-selftest:
	mkdir -p $(CHECK_OUT)/selftest
	if scripts/check_no_256x128.sh $$(grep -v '^#' tests/cases/no_256x128_inputs.txt) \
		> $(CHECK_OUT)/selftest/no_256x128.log 2>&1; then \
		cat $(CHECK_OUT)/selftest/no_256x128.log; echo "check-no-256x128-selftest: the bad inputs passed"; exit 1; \
	fi
	grep "FAIL build/checks/selftest/absent.v is missing" $(CHECK_OUT)/selftest/no_256x128.log
	grep "FAIL tests/cases/netlist_with_256x128.v names fakeram_256x128" $(CHECK_OUT)/selftest/no_256x128.log
	@echo "check-no-256x128-selftest: PASS, the check fails on a missing file and on the shape"

# Shift a pattern through every chain of the final netlist
scan-shift:
	scripts/scan_shift_sim.sh

# A cut chain, a port-fed last flop and chains that end in the east must fail
# the trace, and a flop that captures D must fail the shift
scan-shift-selftest:
	mkdir -p $(CHECK_OUT)/selftest
	tclsh tests/cases/scan_fault.tcl cut $(CHECK_FINAL)/6_final.v $(CHECK_OUT)/selftest/scan_cut.v
	if SCAN_SHIFT_DIR=$(CHECK_OUT)/selftest/scan_cut scripts/scan_shift_sim.sh $(CHECK_OUT)/selftest/scan_cut.v \
		> $(CHECK_OUT)/selftest/scan_cut.log 2>&1; then \
		cat $(CHECK_OUT)/selftest/scan_cut.log; echo "scan-shift-selftest: a cut chain passed"; exit 1; \
	fi
	grep "FAIL chain .* is broken" $(CHECK_OUT)/selftest/scan_cut.log
	tclsh tests/cases/scan_fault.tcl tied $(CHECK_FINAL)/6_final.v $(CHECK_OUT)/selftest/scan_tied.v
	if SCAN_SHIFT_DIR=$(CHECK_OUT)/selftest/scan_tied scripts/scan_shift_sim.sh $(CHECK_OUT)/selftest/scan_tied.v \
		> $(CHECK_OUT)/selftest/scan_tied.log 2>&1; then \
		cat $(CHECK_OUT)/selftest/scan_tied.log; echo "scan-shift-selftest: a flop with scan_en held low passed"; exit 1; \
	fi
	grep "scan_shift: FAIL 1 of 8 chains" $(CHECK_OUT)/selftest/scan_tied.log
	tclsh tests/cases/scan_fault.tcl portfed $(CHECK_FINAL)/6_final.v $(CHECK_OUT)/selftest/scan_portfed.v
	if SCAN_SHIFT_DIR=$(CHECK_OUT)/selftest/scan_portfed scripts/scan_shift_sim.sh $(CHECK_OUT)/selftest/scan_portfed.v \
		> $(CHECK_OUT)/selftest/scan_portfed.log 2>&1; then \
		cat $(CHECK_OUT)/selftest/scan_portfed.log; echo "scan-shift-selftest: a port-fed last flop passed"; exit 1; \
	fi
	grep "FAIL chain 0 ends on .*, which ms_tick feeds" $(CHECK_OUT)/selftest/scan_portfed.log
	tclsh tests/cases/scan_def_mirror.tcl $(CHECK_FINAL)/6_final.def $(CHECK_OUT)/selftest/scan_mirrored.def
	if SCAN_SHIFT_DIR=$(CHECK_OUT)/selftest/scan_mirrored SCAN_DEF=$(CHECK_OUT)/selftest/scan_mirrored.def scripts/scan_shift_sim.sh \
		> $(CHECK_OUT)/selftest/scan_mirrored.log 2>&1; then \
		cat $(CHECK_OUT)/selftest/scan_mirrored.log; echo "scan-shift-selftest: chains ending in the east passed"; exit 1; \
	fi
	grep "FAIL chain .* east of the west quarter" $(CHECK_OUT)/selftest/scan_mirrored.log
	@echo "scan-shift-selftest: PASS, the check fails on a cut chain, a flop that does not shift, a port-fed last flop and chains that end in the east"
