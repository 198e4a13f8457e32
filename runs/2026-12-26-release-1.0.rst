Release 1.0: sign-off from a clean checkout
===========================================

Run of 2026-12-26. A fresh clone of commit ``6ba6a33``, with ``build/``
linked to an empty folder, ran one command::

   make release NUM_CORES=12

``make release`` does everything of ``make signoff`` (the flow to GDS, the
timing ECO, the hand-off views, ``signoff run`` and the project's own
checks), then ``signoff run signoff/agave_rce.toml --release`` and
``make check-handoff`` on the same build. It started at 14:52 and ended at
19:04, 4 h 12 min in all, with exit status 0. Release 1.0 is commit
``6ba6a33`` and the views that this run built.

What was run
------------

.. list-table::
   :header-rows: 1

   * - Step
     - Time
     - Result
   * - Synthesis
     - 2.6 min
     - netlist equal, byte for byte, to that of the signed-off layout
   * - Floorplan and placement
     - 10.5 min
     -
   * - Clock tree and repair
     - 4.9 min
     -
   * - Global route
     - 6.6 min
     -
   * - Detailed route
     - 76.7 min
     - 0 violations; the same sequence of violation counts as the signed-off
       layout's route
   * - Fill, final report and GDS
     - 5.5 min
     - final netlist and DEF equal, byte for byte, to the signed-off
       layout's
   * - Timing ECO
     - 87.9 min
     - the same repair as before (174 cells added, resized or moved); the
       incremental route stopped with DRT-1231 on the same SE pin as before,
       10 to 20% into its first pass, and the full reroute took 77.4 min
       with 0 violations left
   * - ECO's final report and GDS
     - 5.7 min
     - netlist and DEF equal, byte for byte, to the signed-off layout's,
       the SPEF equal but for its date line, and the GDS equal record for
       record but for its date stamps
   * - ``make handoff-only``
     - 8.7 min
     - the views of ``build/handoff``
   * - ``signoff run signoff/agave_rce.toml``
     - 15.3 min
     - ``SIGNOFF PASS agave_rce: 30 passed``
   * - ``make own-checks``
     - 8.4 min
     - all passed (lines below)
   * - ``signoff run signoff/agave_rce.toml --release``
     - 15.6 min
     - ``SIGNOFF PASS agave_rce: 30 passed``, with ``release`` true in its report
   * - ``make check-handoff``
     - 4.1 min
     - all four checks passed (lines below)

The detailed route took 7.8 minutes longer than in the earlier
clean-checkout run (68.9 min), and the ECO's reroute 6.4 minutes longer
than in the frozen RTL's ECO (71 min), because a trial of the ECO route
(:doc:`2026-12-26-eco-held-wiring`) ran beside them on 4 threads. Peak
memory was 31.0 GB (the ECO's reroute).

The layout
----------

The layout is the one signed off in :doc:`2026-12-26-frozen-rtl` and again
in :doc:`2026-12-26-clean-checkout`: the run rebuilt it from the committed
files alone, and every file compared equal but for dates. Its pictures in
``runs/img`` (``final_frozen.png``, ``placement_frozen.png``,
``clock_tree_frozen.png``) therefore show this layout too.

Sign-off
--------

``signoff run`` gave these lines among its 30 checks (the full list is in
the run's ``build/signoff/agave_rce/report.json``):

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  rebuilt      5 of 5 items passed, 0 s
   PASS  slack        36 of 36 items passed, 169 s
   PASS  lvs          7 of 7 items passed, 299 s
   PASS  bench        15 of 15 items passed, 332 s
   PASS  coverage     3 of 3 items passed, 568 s
   PASS  power        4 of 4 items passed, 678 s
   PASS  drc          3 of 3 items passed, 766 s
   PASS  gatesim      22 of 22 items passed, 828 s
   PASS  mutants      2 of 2 items passed, 836 s
   PASS  ir           2 of 2 items passed, 847 s
   PASS  goals        7 of 7 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS agave_rce: 30 passed; not applicable: frozen, antenna, levels, faults

Its figures equal those of ``runs/signoff.csv`` to the file's rounding: setup +44.873 ps (func,
SS), hold +4.169 ps (func and shift, FF), clock skew 42.8 ps, 66.229 mW on
the sustained workload (48.021 mW of it in the SRAMs), static drop 1.643%
(11.5 mV), 8,918.7 um2 of cells, 54.3% utilization, and a 31,128 um2 die
against the outline goal of 31,000 to 31,200 um2. ``rebuilt`` compared the
abstract and the four timing models in ``views/`` with the ones this run
wrote: 5 of 5 equal. Nothing stands in ``signoff/pending``.

Release bars and own checks
---------------------------

``make own-checks`` printed:

.. code-block:: text

   XCHECK PASS
   clock_tree: PASS worst insertion 284.9 ps (limit 350), worst skew 65.2 ps (limit 80), at 3 corners in 2 modes with sign-off's parasitics
   check_vt_share: PASS SLVT 20.80% (limit 35%), LVT 18.82%, RVT 60.38% of 66766 cells
   no_256x128: PASS no fakeram_256x128 in 6 inputs
   scan_shift: PASS 8 chains, 1511 cycles
   check-feed-points: PASS signoff/agave_rce.feed.toml equals the points built from the floorplan

``signoff run signoff/agave_rce.toml --release`` ran every check again on the
same build and gave ``SIGNOFF PASS agave_rce: 30 passed; not applicable:
frozen, antenna, levels, faults``, with ``"release": true`` and nothing
left out (``not_run`` empty) in its report. Its 102 figures equal those of
the first run but for the RTL simulation's time. The project lists no fault
for ``--release``, and ``signoff/pending`` is empty.

Hand-off views
--------------

``make handoff-only`` wrote eleven files into ``build/handoff``: the GDS,
the LEF abstract, the netlist without and with supply pins, the SPEF, the
two constraint files and the four timing models. The abstract and the four
models equal, byte for byte, the ones committed in ``views/``, which is
what ``rebuilt`` found. ``make check-handoff`` then printed:

.. code-block:: text

   check_handoff_lef: PASS .../build/handoff/agave_rce.lef agrees with the GDS, the netlists, the pin plan and the feed points
   check_handoff_sdc: PASS 2 files stand alone, state the 20 ps arrival difference and constrain every port
   check_handoff_liberty: PASS agave_rce_ss.lib (func, SS), 1176 figures within 1.0 ps of the block
   check_handoff_liberty: PASS agave_rce_tt.lib (func, TT), 1176 figures within 1.0 ps of the block
   check_handoff_liberty: PASS agave_rce_ff.lib (func, FF), 1176 figures within 1.0 ps of the block
   check_handoff_liberty: PASS agave_rce_shift_ss.lib (shift, SS), 204 figures within 1.0 ps of the block
   no_256x128: PASS no fakeram_256x128 in 11 inputs

The last line covers all eleven views. The model check
compares figures that the generator took from the same timing, so it shows
that the models are written and read correctly, not that they were derived
independently. The limits of the views (latest clock-to-output only,
chains behind clock gates untimed in the shift model, no SRAM layout in the
GDS) are in the integration notes and the README.

What was not done
-----------------

- The release's GDS, netlists, SPEF and constraint files are built, not
  committed; ``make release`` on commit ``6ba6a33`` writes them again.
- The ECO still reroutes every signal net. The third attempt at an
  incremental route is in :doc:`2026-12-26-eco-held-wiring`.
