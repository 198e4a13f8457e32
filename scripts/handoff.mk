# Hand-off view checks

HANDOFF_CHECK = build/checks/handoff
HANDOFF_LIBERTY = agave_rce_ss:func:SS agave_rce_tt:func:TT agave_rce_ff:func:FF agave_rce_shift_ss:shift:SS
HANDOFF_VIEW_FILES = agave_rce.gds agave_rce.lef agave_rce.v agave_rce_lvs.v agave_rce.spef \
	agave_rce_func.sdc agave_rce_shift.sdc agave_rce_ss.lib agave_rce_tt.lib agave_rce_ff.lib agave_rce_shift_ss.lib

.PHONY: check-handoff check-handoff-selftest check-handoff-lef check-handoff-lef-selftest \
	check-handoff-sdc check-handoff-sdc-selftest check-handoff-liberty check-handoff-liberty-selftest \
	check-handoff-no-256x128 check-handoff-no-256x128-selftest

check-handoff: check-handoff-lef check-handoff-sdc check-handoff-liberty check-handoff-no-256x128

check-handoff-selftest: check-handoff-lef-selftest check-handoff-sdc-selftest check-handoff-liberty-selftest \
	check-handoff-no-256x128-selftest

# Abstract against the GDS, the netlists, the pin plan and the feed points
check-handoff-lef:
	$(PYTHON_EXE) scripts/check_handoff_lef.py $(HANDOFF)

# An abstract 1 um wider, with one pin moved to M3, must fail
check-handoff-lef-selftest:
	mkdir -p $(HANDOFF_CHECK)/selftest
	sed -e 's/^  SIZE 201.204 BY/  SIZE 202.204 BY/' -e '/^  PIN cmp_valid$$/,/^  END cmp_valid$$/s/LAYER M4 ;/LAYER M3 ;/' \
		$(HANDOFF)/agave_rce.lef > $(HANDOFF_CHECK)/selftest/moved.lef
	if $(PYTHON_EXE) scripts/check_handoff_lef.py $(HANDOFF) --lef $(HANDOFF_CHECK)/selftest/moved.lef \
		> $(HANDOFF_CHECK)/selftest/lef.log 2>&1; then \
		cat $(HANDOFF_CHECK)/selftest/lef.log; echo "check-handoff-lef-selftest: the altered abstract passed"; exit 1; \
	fi
	grep "FAIL the GDS outline" $(HANDOFF_CHECK)/selftest/lef.log
	grep "FAIL pin cmp_valid is on M3, not on M4" $(HANDOFF_CHECK)/selftest/lef.log
	@echo "check-handoff-lef-selftest: PASS, the check fails on a wider outline and on a pin off its layer"

# Constraints of both modes: plain SDC, the clock arrival difference, every port
check-handoff-sdc:
	$(PYTHON_EXE) scripts/check_handoff_sdc.py $(HANDOFF)

# The project's own constraints, which source a file, and a copy with 10 ps less between the clocks must fail
check-handoff-sdc-selftest:
	mkdir -p $(HANDOFF_CHECK)/selftest
	sed 's/-rise_to \[get_clocks {clk_core}\]  -setup 60.0000/-rise_to [get_clocks {clk_core}]  -setup 50.0000/' \
		$(HANDOFF)/agave_rce_func.sdc > $(HANDOFF_CHECK)/selftest/narrow.sdc
	if $(PYTHON_EXE) scripts/check_handoff_sdc.py $(HANDOFF) --sdc constraints/agave_rce_func.sdc $(HANDOFF_CHECK)/selftest/narrow.sdc \
		> $(HANDOFF_CHECK)/selftest/sdc.log 2>&1; then \
		cat $(HANDOFF_CHECK)/selftest/sdc.log; echo "check-handoff-sdc-selftest: the bad constraints passed"; exit 1; \
	fi
	grep "FAIL constraints/agave_rce_func.sdc line 4: source is not a plain SDC command" $(HANDOFF_CHECK)/selftest/sdc.log
	grep "FAIL $(HANDOFF_CHECK)/selftest/narrow.sdc setup uncertainty from rise clk_cfg to rise clk_core is 50.0 ps" $(HANDOFF_CHECK)/selftest/sdc.log
	@echo "check-handoff-sdc-selftest: PASS, the check fails on sourced constraints and on a narrowed arrival difference"

# Each timing model against the block's own timing at its mode and corner
check-handoff-liberty:
	for entry in $(HANDOFF_LIBERTY); do \
		set -- $$(echo $$entry | tr : ' '); \
		scripts/check_handoff_liberty.sh $(HANDOFF)/$$1.lib $$2 $$3 $(HANDOFF) $(HANDOFF_CHECK)/$$1 || exit 1; \
	done

# The fast model read as the slow one, and the slow one without an output's arc, must fail
check-handoff-liberty-selftest:
	mkdir -p $(HANDOFF_CHECK)/selftest
	if scripts/check_handoff_liberty.sh $(HANDOFF)/agave_rce_ff.lib func SS $(HANDOFF) $(HANDOFF_CHECK)/selftest/corner \
		> $(HANDOFF_CHECK)/selftest/liberty_corner.log 2>&1; then \
		cat $(HANDOFF_CHECK)/selftest/liberty_corner.log; echo "check-handoff-liberty-selftest: the fast model passed as the slow one"; exit 1; \
	fi
	grep "FAIL agave_rce_ff.lib (func, SS)" $(HANDOFF_CHECK)/selftest/liberty_corner.log
	awk '/^    pin\("rsp_valid"\)/ {skip = 1} skip && /^      timing\(\)/ {drop = 1} !drop {print} drop && /^      \}/ {drop = 0; skip = 0}' \
		$(HANDOFF)/agave_rce_ss.lib > $(HANDOFF_CHECK)/selftest/agave_rce_ss.lib
	if scripts/check_handoff_liberty.sh $(HANDOFF_CHECK)/selftest/agave_rce_ss.lib func SS $(HANDOFF) $(HANDOFF_CHECK)/selftest/arc \
		> $(HANDOFF_CHECK)/selftest/liberty_arc.log 2>&1; then \
		cat $(HANDOFF_CHECK)/selftest/liberty_arc.log; echo "check-handoff-liberty-selftest: a model without the arc of rsp_valid passed"; exit 1; \
	fi
	grep "FAIL rsp_valid rise output max delay to clk_core is timed in the block and not in the model" $(HANDOFF_CHECK)/selftest/liberty_arc.log
	@echo "check-handoff-liberty-selftest: PASS, the check fails on a model of the wrong corner and on a missing arc"

# No 256x128 in any view
check-handoff-no-256x128:
	scripts/check_no_256x128.sh $(addprefix $(HANDOFF)/,$(HANDOFF_VIEW_FILES))

# An abstract that names the shape must fail
check-handoff-no-256x128-selftest:
	mkdir -p $(HANDOFF_CHECK)/selftest
	sed 's/^END LIBRARY/# fakeram_256x128\nEND LIBRARY/' $(HANDOFF)/agave_rce.lef > $(HANDOFF_CHECK)/selftest/named.lef
	if scripts/check_no_256x128.sh $(HANDOFF_CHECK)/selftest/named.lef $(HANDOFF)/agave_rce_ss.lib \
		> $(HANDOFF_CHECK)/selftest/no_256x128.log 2>&1; then \
		cat $(HANDOFF_CHECK)/selftest/no_256x128.log; echo "check-handoff-no-256x128-selftest: an abstract naming the shape passed"; exit 1; \
	fi
	grep "FAIL $(HANDOFF_CHECK)/selftest/named.lef names fakeram_256x128" $(HANDOFF_CHECK)/selftest/no_256x128.log
	@echo "check-handoff-no-256x128-selftest: PASS, the check fails on an abstract that names the shape"
