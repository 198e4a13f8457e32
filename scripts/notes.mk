# Timing notes, hold buffer census and clock tree pictures

NOTES_OUT ?= build/notes
NOTES_THREADS = 2
NOTES_FINAL = build/flow/results/asap7/agave_rce/eco
NOTES_BEFORE = build/flow/results/asap7/agave_rce/base
NOTES_SIGNOFF = build/signoff/agave_rce
NOTES_OPENROAD = openroad -exit -no_splash -threads $(NOTES_THREADS)
PYTHON_EXE ?= python3

# One timing session, logged; its figures are printed and a failure shows the log's end
notes_session = $(1) $(NOTES_OPENROAD) scripts/report_timing_notes.tcl > $(NOTES_OUT)/timing_$(2).log 2>&1 \
	|| { tail -n 20 $(NOTES_OUT)/timing_$(2).log; echo "report-timing-notes: session $(2) failed"; exit 1; }; \
	grep -E "report_timing_notes: (figure|$(2): [0-9]+ (hold endpoints|endpoints))" $(NOTES_OUT)/timing_$(2).log

.PHONY: notes report-timing-notes report-hold-buffers clock-tree-picture clock-census notes-selftest

notes: report-timing-notes report-hold-buffers clock-tree-picture clock-census

# Clock buffers by clock, level and size, dummy loads, hold cells, and power
# by group and leakage by flavour at TT, with sign-off's parasitics and the
# activity of its power run
clock-census:
	mkdir -p $(NOTES_OUT)
	@for file in $(NOTES_SIGNOFF)/parasitics/TT.spef $(NOTES_SIGNOFF)/activity/activity.tcl; do \
		[ -f $$file ] || { echo "clock-census: $$file not found, run signoff first"; exit 1; }; \
	done
	CENSUS_DB=$(NOTES_FINAL)/6_final.odb CENSUS_SPEF=$(NOTES_SIGNOFF)/parasitics/TT.spef \
		CENSUS_ACTIVITY=$(NOTES_SIGNOFF)/activity/activity.tcl $(NOTES_OPENROAD) scripts/report_clock_network.tcl \
		> $(NOTES_OUT)/clock_census.log 2>&1 || { tail -n 20 $(NOTES_OUT)/clock_census.log; exit 1; }
	grep -E "^clock_network|^(Sequential|Combinational|Clock|Macro|Total) " $(NOTES_OUT)/clock_census.log

# Worst setup paths at SS, worst hold at FF in both modes, and the hold margin
# read with the flow's and sign-off's parasitics, in the flow's own view and
# on the layout before the ECO
report-timing-notes:
	mkdir -p $(NOTES_OUT)
	@if [ $(NOTES_SIGNOFF)/layout/final.odb -ot $(NOTES_FINAL)/6_final.odb ]; then \
		echo "report-timing-notes: sign-off's layout is older than $(NOTES_FINAL)/6_final.odb, run signoff first"; exit 1; \
	fi
	$(call notes_session,NOTES_OUT=$(NOTES_OUT) NOTES_CORNER=SS NOTES_MODE=func,func_SS)
	$(call notes_session,NOTES_OUT=$(NOTES_OUT) NOTES_CORNER=FF NOTES_MODE=func,func_FF)
	$(call notes_session,NOTES_OUT=$(NOTES_OUT) NOTES_CORNER=FF NOTES_MODE=shift,shift_FF)
	$(call notes_session,NOTES_OUT=$(NOTES_OUT) NOTES_CORNER=FF NOTES_MODE=func NOTES_LABEL=signoff_spef_func_FF \
		NOTES_DB=$(NOTES_SIGNOFF)/layout/final.odb NOTES_SPEF=$(NOTES_SIGNOFF)/parasitics/FF.spef,signoff_spef_func_FF)
	$(call notes_session,NOTES_OUT=$(NOTES_OUT) NOTES_CORNER=FF NOTES_VIEW=flow NOTES_LABEL=flow_view_FF,flow_view_FF)
	$(call notes_session,NOTES_OUT=$(NOTES_OUT) NOTES_CORNER=FF NOTES_MODE=func NOTES_LABEL=before_eco_func_FF \
		NOTES_DB=$(NOTES_BEFORE)/6_final.odb NOTES_SPEF=$(NOTES_BEFORE)/6_final.spef \
		NOTES_COMPARE=$(NOTES_OUT)/func_FF.hold.tsv,before_eco_func_FF)
	$(call notes_session,NOTES_OUT=$(NOTES_OUT) NOTES_CORNER=FF NOTES_VIEW=flow NOTES_LABEL=flow_view_before_eco_FF \
		NOTES_DB=$(NOTES_BEFORE)/6_final.odb NOTES_SPEF=$(NOTES_BEFORE)/6_final.spef,flow_view_before_eco_FF)
	grep -h "report_timing_notes: figure" $(NOTES_OUT)/timing_*.log > $(NOTES_OUT)/timing_figures.txt
	@echo "report-timing-notes: figures in $(NOTES_OUT)/timing_figures.txt, paths in $(NOTES_OUT)/timing_*.log"

# Hold buffers by what they protect, and what other means could recover
report-hold-buffers:
	mkdir -p $(NOTES_OUT)
	NOTES_OUT=$(NOTES_OUT) $(NOTES_OPENROAD) scripts/report_hold_buffers.tcl > $(NOTES_OUT)/hold_buffers.log 2>&1 \
		|| { tail -n 20 $(NOTES_OUT)/hold_buffers.log; exit 1; }
	grep "report_hold_buffers:" $(NOTES_OUT)/hold_buffers.log

# The clock trees alone and the placement, as two pictures of one size
clock-tree-picture:
	mkdir -p $(NOTES_OUT)
	$(PYTHON_EXE) scripts/clock_tree_picture.py --out $(NOTES_OUT) --threads $(NOTES_THREADS)

# Each script must fail on a bad input: parasitics of the layout before the
# ECO read onto the layout after it, and a placed database, which holds no
# hold buffer and no clock tree
notes-selftest:
	mkdir -p $(NOTES_OUT)/selftest
	if NOTES_OUT=$(NOTES_OUT)/selftest NOTES_CORNER=FF NOTES_SPEF=$(NOTES_BEFORE)/6_final.spef \
		$(NOTES_OPENROAD) scripts/report_timing_notes.tcl > $(NOTES_OUT)/selftest/timing.log 2>&1; then \
		echo "notes-selftest: report_timing_notes accepted parasitics of another layout"; exit 1; \
	fi
	grep "FAIL .* routed nets" $(NOTES_OUT)/selftest/timing.log
	if NOTES_OUT=$(NOTES_OUT)/selftest NOTES_DB=$(NOTES_BEFORE)/3_place.odb \
		$(NOTES_OPENROAD) scripts/report_hold_buffers.tcl > $(NOTES_OUT)/selftest/hold_buffers.log 2>&1; then \
		echo "notes-selftest: report_hold_buffers passed a database without hold buffers"; exit 1; \
	fi
	grep "FAIL no hold buffers" $(NOTES_OUT)/selftest/hold_buffers.log
	if $(PYTHON_EXE) scripts/clock_tree_picture.py --database $(NOTES_BEFORE)/3_place.odb --out $(NOTES_OUT)/selftest \
		--threads $(NOTES_THREADS) > $(NOTES_OUT)/selftest/picture.log 2>&1; then \
		echo "notes-selftest: clock_tree_picture drew a database without a clock tree"; exit 1; \
	fi
	grep "FAIL no clock tree is built" $(NOTES_OUT)/selftest/picture.log
	@echo "notes-selftest: PASS, each script fails on its bad input"
