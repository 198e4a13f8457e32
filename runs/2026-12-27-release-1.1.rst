Release 1.1: clean-checkout make release
========================================

Runs of 2026-12-27 and 2026-12-28. Release 1.1 is released by one
``make release`` from a clean checkout with ``build/`` linked to an empty
folder::

   make release NUM_CORES=12

As for release 1.0 (:doc:`2026-12-26-release-1.0`), ``make release`` runs
the flow to GDS, the timing ECO with the leakage swap, the hand-off views,
``signoff run`` and the project's own checks, then
``signoff run signoff/agave_rce.toml --release`` and ``make check-handoff``
on the same build. Four attempts were made. The first three, on
2026-12-27, did not finish from an empty folder (below). The fourth, on
2026-12-28, ran from a fresh clone of commit ``c53103f``, whose flow, RTL,
constraints, limits and sign-off configuration are those of ``1ccc86e``
(the commits between them change documents only), and passed every step.
Release 1.1 is commit ``c53103f`` and the views that this run built.

Fourth attempt: the release run
-------------------------------

The clone started at 04:46 on a machine of the project's kind with 15
cores of an Intel Xeon at 2.6 GHz, and make ended at 08:27, 3 h 41 min in
all, with no error from make (its exit status was not captured, since it
ran in the background). From 04:52 to 05:17, ``.ci/run`` ran beside it on
another fresh clone with an empty ``HOME`` and 8 threads, during placement,
the clock tree and the global route.

.. list-table::
   :header-rows: 1

   * - Step
     - Time
     - Result
   * - Synthesis
     - 2.1 min
     - ``1_2_yosys.v`` with SHA-256 ``47433e525a946059...``, the netlist of
       the second attempt and of ``make synth`` of ``6ba6a33`` (release 1.0)
   * - Floorplan and placement
     - 8.3 min
     -
   * - Clock tree and repair
     - 4.4 min
     -
   * - Global route
     - 4.6 min
     - no overflow, 17.81% of resources (M2 33.85%, M3 29.30%), as in the
       layout run
   * - Detailed route
     - 68.2 min
     - 0 violations; 22,377 after the first pass and 10 after the fifth,
       as in the layout run
   * - Fill, final report and GDS
     - 4.0 min
     - worst setup slack +26.40 ps in the final report, as in the layout
       run
   * - Timing ECO
     - 92 min
     - the same repair as the layout run's, to the line (the block below);
       incremental route 5,861 and 1,822 violations after two passes (13.0
       and 13.7 min), then DRT-1231 in the third on the same pin as before;
       full reroute of every signal net in 57.6 min, 24,072 violations
       after the first of 65 passes and 1,822 from the fifth on, as in the
       layout run; then slow setup +4.2 ps, fast hold +4.9 ps and 0 slew and
       capacitance misses
   * - Leakage swap
     - 2.4 min
     - 9,627 cells to RVT and 2,111 to LVT, SLVT 21.38% to 2.96% of the
       cells, leakage at the slow corner 1,300.1 to 637.8 uW, slow setup
       +4.2 ps and fast hold +4.9 ps, as in the layout run
   * - ECO's final report and GDS
     - 3.3 min
     -
   * - ``make handoff-only``
     - 7.2 min
     - the abstract and the four timing models equal byte for byte
       (``cmp``) to those in ``views/``
   * - ``signoff run signoff/agave_rce.toml``
     - 8.4 min
     - ``SIGNOFF PASS agave_rce: 29 passed``
   * - ``make own-checks``
     - 4.8 min
     - all passed (lines below)
   * - ``signoff run signoff/agave_rce.toml --release``
     - 8.7 min
     - ``SIGNOFF PASS agave_rce: 29 passed``, with ``release`` true,
       verdict ``PASS`` and ``not_run`` empty in its report
   * - ``make check-handoff``
     - 2.4 min
     - all four checks passed (lines below)

.. code-block:: text

   eco: before, slow setup worst 2.1 ps total 0.0 ps, hold worst 11.6 ps total 0.0 ps
   eco: before, fast setup worst 244.2 ps total 0.0 ps, hold worst -0.2 ps total -0.2 ps
   eco: 1 clock leaf buffers over 58 ps of slew at the slow corner
   eco: 82 slew and capacitance misses
   eco: clock leaf clkbuf_2_1__f_g_tile[6].u_tile/g_lane.g_held.hold_clk at 64.0 ps takes BUFx6f_ASAP7_75t_SL
   eco: 65 cells added, resized or moved; 1024 nets of them and their neighbours to route again
   [ERROR DRT-1231] Pin g_tile\[6\].u_tile/write_data\[24\]$_SDFF_PP0_/D does not have access point
   eco: detailed routing stopped (DRT-1231); every signal net is routed again
   eco: after, slow setup worst 4.2 ps total 0.0 ps, hold worst 19.9 ps total 0.0 ps
   eco: after, fast setup worst 247.1 ps total 0.0 ps, hold worst 4.9 ps total 0.0 ps
   leakage_swap: 2111 cells swapped to LVT, 9627 to RVT

Each base stage took less time than in the first attempt (the detailed
route 68.2 min against 78.4). The ECO took 98 min from its start to its
GDS, where the layout run's ECO had taken 138. The router's peak memory
was 30.1 GB, in the ECO's reroute.

Both sign-off runs printed the same summary and figures line. The figures
in the two reports differ only in the bench's simulation time (2.92 s and
2.99 s). From the release run (``--release``), with the rest of its 29
passed items left out here:

.. code-block:: text

   signoff 1.6d: agave_rce (block, asap7); logs in .../signoff/release
   PASS  rebuilt      5 of 5 items passed, 0 s
   PASS  slack        36 of 36 items passed, 92 s
   PASS  power        4 of 4 items passed, 417 s
   PASS  drc          3 of 3 items passed, 437 s
   PASS  ir           2 of 2 items passed, 493 s
   PASS  goals        9 of 9 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   figures: ... synth_cells=64442 die_area_um2=31128 core_area_um2=29609 cell_area_um2=8526.2 wire_length_um=3.7406e+05 power_mw=62.926 period_ns=1.25 setup_slack_ns=0.015449 hold_slack_ns=0.004873 timed_endpoints=32798 exceptions=4 excepted_endpoints=0
   SIGNOFF PASS agave_rce: 29 passed; not applicable: lock, frozen, antenna, levels, faults

Every one of the 17 figures in ``runs/signoff.csv`` equals the report's
figure to the digits that the file gives. The lock was not compared in
these two runs (``N/A lock``), because sign-off looks for the locked files
beside the checkout and the clone sat in the build cache. ``signoff run
signoff/agave_rce.toml --only lock`` on another clone of ``c53103f``,
placed where the locked files are found, gave ``PASS lock 3 of 3 items
passed``.

The project's own checks, from ``make own-checks``:

.. code-block:: text

   XCHECK PASS
   clock_tree: PASS worst insertion 279.3 ps (limit 350), worst skew 58.2 ps (limit 80), clocks 1.8 ps apart (limit 10), at 3 corners in 2 modes with sign-off's parasitics
   check_vt_share: PASS SLVT 2.96% (limit 35%), LVT 22.80%, RVT 74.24% of 63755 cells
   check_hold_buffers: PASS 1109 hold cells, 110.4 um2 (limit 2000)
   no_256x128: PASS no fakeram_256x128 in 6 inputs
   scan_trace: 969 clock leaf changes along the chains
   scan_shift: PASS 8 chains, 1511 cycles
   check-feed-points: PASS signoff/agave_rce.feed.toml equals the points built from the floorplan

The checks of the hand-off views, from ``make check-handoff``:

.. code-block:: text

   check_handoff_lef: PASS .../handoff/agave_rce.lef agrees with the GDS, the netlists, the pin plan and the feed points
   check_handoff_sdc: PASS 2 files stand alone, state the 20 ps arrival difference and constrain every port
   check_handoff_liberty: PASS agave_rce_ss.lib (func, SS), 1176 figures within 1.0 ps of the block
   check_handoff_liberty: PASS agave_rce_tt.lib (func, TT), 1176 figures within 1.0 ps of the block
   check_handoff_liberty: PASS agave_rce_ff.lib (func, FF), 1176 figures within 1.0 ps of the block
   check_handoff_liberty: PASS agave_rce_shift_ss.lib (shift, SS), 208 figures within 1.0 ps of the block
   no_256x128: PASS no fakeram_256x128 in 11 inputs

Power by group, from sign-off at TT on the same bench run
(``test=workload``) and power window for both releases. Release 1.0's
figures are those of :doc:`2026-12-27-release-1.0-power`, and release
1.1's those of this run, which equal the layout run's:

.. list-table::
   :header-rows: 1

   * - Group
     - Release 1.0
     - Release 1.1
     - Limit (1.1)
   * - Whole block
     - 66.23 mW
     - 62.93 mW
     - at most 64.0 mW
   * - SRAMs (``macro_power_mw``)
     - 48.02 mW
     - 48.02 mW
     -
   * - Clock network (``clock_power_mw``)
     - 6.13 mW
     - 3.42 mW
     - at most 4.90 mW
   * - Sequential cells
     - 5.09 mW
     - 5.12 mW
     -
   * - Combinational cells
     - 6.99 mW
     - 6.37 mW
     -
   * - Leakage, whole block
     - 1.570 mW
     - 1.383 mW
     -
   * - Internal and switching power
     - 33.07 mW, 6.59 mW
     - 30.43 mW, 6.11 mW
     -

The README picture (``runs/img/final_r11.png``) is now this run's: the
flow's final report picture of the ECO's layout (``final.png``), reduced
to 900 pixels wide and 64 colours with ImageMagick.

Self-tests and notes on the release build
-----------------------------------------

After make ended, ``make checks-selftest`` and ``make notes`` ran on the
release run's build, on 4 threads each. Every self-test failed its bad
input, as it must:

.. code-block:: text

   check-clock-tree-selftest: PASS, the check fails without a tree, at a tenth of the limits and at a 1 ps gap limit
   check-vt-share-selftest: PASS, the check fails on an all-SLVT database
   check-hold-buffers-selftest: PASS, the check fails at a limit of ten
   check-no-256x128-selftest: PASS, the check fails on a missing file and on the shape
   scan-shift-selftest: PASS, the check fails on a cut chain, a flop that does not shift, a port-fed last flop and chains that end in the east
   check-feed-points-selftest: PASS, the comparison fails on a moved point

``make notes`` printed the same figures as on the layout run's build (see
Self-tests and notes on the layout run's build, below):

.. code-block:: text

   report_timing_notes: figure func_SS setup 15.45 ps hold 15.98 ps
   report_timing_notes: figure func_FF setup 328.92 ps hold 4.87 ps
   report_timing_notes: figure shift_FF setup 5366.57 ps hold 4.87 ps
   report_timing_notes: figure signoff_spef_func_FF setup 328.92 ps hold 4.87 ps
   report_timing_notes: figure flow_view_FF setup 4.17 ps at SS, hold 4.87 ps at FF
   report_hold_buffers: 1109 hold buffers: 57 global_route, 1012 clock_tree, 40 ECO; masters 97 BUFx2_ASAP7_75t_R, 1012 HB4xp67_ASAP7_75t_R
   report_hold_buffers:   SRAM inputs                       648     65.90       641    18.0    50.0    21.8       3       198         0
   report_hold_buffers:   scan shift paths (SI pins)        254     24.61       251    27.7     5.9     7.9      12       244         7
   report_hold_buffers:   functional D pins of flops        206     19.74       203    32.5     5.3     8.0      48        65       138
   clock_tree_picture: clk_core has 961 nets, 841 buffers, 119 clock gates and 0 dummy loads
   clock_tree_picture: clk_cfg has 501 nets, 388 buffers, 112 clock gates and 0 dummy loads

``make check-handoff-selftest`` then ran on the same build, on 8 threads,
and each check of the hand-off views failed its bad input:

.. code-block:: text

   check-handoff-lef-selftest: PASS, the check fails on a wider outline and on a pin off its layer
   check-handoff-sdc-selftest: PASS, the check fails on sourced constraints and on a narrowed arrival difference
   check-handoff-liberty-selftest: PASS, the check fails on a model of the wrong corner and on a missing arc
   check-handoff-no-256x128-selftest: PASS, the check fails on an abstract that names the shape

First attempt
-------------

A fresh clone of ``1ccc86e`` started at 07:28 on a machine of the
project's kind. The machine was shut down at about 10:15, while the ECO's
incremental route was running, and the run and its build folder went with
it. Up to then each stage's result was compared with the layout run's
build and was equal byte for byte:

.. list-table::
   :header-rows: 1

   * - Step
     - Time
     - Result
   * - Synthesis
     - 2.6 min
     - ``1_2_yosys.v`` equal to the layout run's, which equals release 1.0's
   * - Floorplan and placement
     - 14.2 min
     - ``2_floorplan.odb`` and ``3_place.odb`` equal
   * - Clock tree and repair
     - 6.8 min
     - ``4_cts.odb`` equal
   * - Global route
     - 6.5 min
     - ``5_1_grt.odb`` equal
   * - Detailed route
     - 78.4 min
     - 0 violations, ``5_2_route.odb`` equal
   * - Fill, final report and GDS
     - 5.9 min
     - ``6_final.odb``, ``6_final.v`` and ``6_final.def`` equal
   * - Timing ECO
     - cut off after about 50 min
     - the same repair as the layout run's (slow setup +2.1 ps and fast
       hold -0.2 ps before it; one clock leaf at 64.0 ps of slew to
       ``BUFx6f``; 82 slew and capacitance misses; 65 cells changed; 1,024
       nets cleared), then the incremental route, which was running when
       the machine stopped

Floorplan and placement, the clock tree and the global route took 2 to 5
minutes longer each than in the layout run (14.2, 6.8 and 6.5 min against
9.0, 4.6 and 4.6 min), while ``make checks-selftest`` and ``make notes``
ran beside them on the layout run's build, on 3 and 2 threads (below).

Second attempt
--------------

A fresh clone of ``1ccc86e`` started at 10:16 on a new machine of the same
kind, 15 cores of an Intel Xeon at 2.0 GHz. From 10:17 to 10:51,
``.ci/run`` ran beside it on another fresh clone of ``1ccc86e`` with an
empty ``HOME`` and 8 threads, and passed (``8 passed, 0 failed``).

Each stage took longer than in the first attempt, the detailed route 2.7
times as long. Every figure that this attempt printed and that the layout
run also printed was equal:

.. list-table::
   :header-rows: 1

   * - Step
     - Time
     - Result
   * - Synthesis
     - 5.0 min
     - ``1_2_yosys.v`` not compared: no earlier build was left to compare
       it with
   * - Floorplan and placement
     - 23.8 min
     -
   * - Clock tree and repair
     - 9.5 min
     -
   * - Global route
     - 11.5 min
     - no overflow, 17.81% of resources (M2 33.85%, M3 29.30%), as in the
       layout run
   * - Detailed route
     - 211.5 min
     - 0 violations; 22,377 after the first pass and 10 after the fifth,
       as in the layout run, and 0 after the stubborn-tile pass
   * - Fill, final report and GDS
     - 8.1 min
     - worst setup slack +26.40 ps in the final report, as in the layout
       run
   * - Timing ECO
     - stopped after 7 min
     - the same repair as the first attempt's and the layout run's (the
       lines below); stopped at 14:58 in the first pass of the incremental
       route

.. code-block:: text

   eco: before, slow setup worst 2.1 ps total 0.0 ps, hold worst 11.6 ps total 0.0 ps
   eco: before, fast setup worst 244.2 ps total 0.0 ps, hold worst -0.2 ps total -0.2 ps
   eco: 1 clock leaf buffers over 58 ps of slew at the slow corner
   eco: 82 slew and capacitance misses
   eco: clock leaf clkbuf_2_1__f_g_tile[6].u_tile/g_lane.g_held.hold_clk at 64.0 ps takes BUFx6f_ASAP7_75t_SL
   eco: 65 cells added, resized or moved; 1024 nets of them and their neighbours to route again

The run was stopped because it could not finish in the time left to it.
In the layout run the ECO took 138 min and its steps after the ECO about
an hour; at this machine's pace, 2.7 times as slow in routing, they would
have taken 7 to 8 more hours. With its base stages at 4 h 35 min, the
whole ``make release`` needs about 12 hours on this machine, against about
5 hours on the first attempt's. The third attempt measured the ECO at
4 h 37 min on this machine, which brings the estimate to about 11 hours
(below).

Third attempt: the second attempt's build, resumed
--------------------------------------------------

At 16:23 ``make release NUM_CORES=12`` was started again in the second
attempt's clone of ``1ccc86e`` and build folder, on the same machine, so
that make went on from the second attempt's results up to
``6_final.gds`` instead of from an empty folder. This is not the run that
the release asks for: its stages up to the ECO are the second attempt's,
and it shows the ECO and the steps after it on a clean clone's build, not
a clean-checkout ``make release`` from end to end.

make redid one base step, the merge of the base GDS (18 s), because the
flow's merge rule depends on a check target that always runs, and then
started the ECO at 16:24, since the base ``6_final.gds`` was new. The ECO
printed the same repair as the second attempt and the layout run, to the
line (the block above), and its route followed the layout run's:

.. list-table::
   :header-rows: 1

   * - Step of the ECO
     - Time
     - Result
   * - Repair and legalization
     - 11 min
     - 65 cells changed, 1,024 nets cleared, as in the layout run
   * - Incremental route
     - 16:35 to 17:49
     - 5,861 violations after the first pass (36 min), 1,822 after the
       second (41 min), then DRT-1231 in the third pass on the same pin as
       in the layout run, ``g_tile[6].u_tile/write_data[24]``'s D pin
   * - Full reroute of every signal net
     - 2 h 44 min, to 20:39
     - 24,072 violations after the first pass (34 min), as in the layout
       run, 4,906 after the second (53 min) and 4,078 after the third (43
       min), then 1,822 through the 64th pass, as in the layout run; each
       pass at 1,822 took under a second
   * - Timing after the reroute
     - 5 min, to 20:44
     - slow setup +4.2 ps, fast hold +4.9 ps, 0 slew and capacitance
       misses, as in the layout run
   * - Leakage swap
     - 6.9 min
     - 9,627 cells to RVT and 2,111 to LVT, SLVT 21.38% to 2.96% of the
       cells, leakage at the slow corner 1,300.1 to 637.8 uW, slow setup
       +4.2 ps and fast hold +4.9 ps, as in the layout run
   * - Final report and GDS of the ECO
     - 9.2 min, to 21:00
     -

.. code-block:: text

   [ERROR DRT-1231] Pin g_tile\[6\].u_tile/write_data\[24\]$_SDFF_PP0_/D does not have access point
   eco: detailed routing stopped (DRT-1231); every signal net is routed again
   [INFO DRT-0199]   Number of violations = 24072.

The ECO, from 16:24 to 21:00, took 4 h 37 min on this machine. make then
wrote the hand-off views, from 21:00 to 21:16. The abstract and the four
timing models are equal byte for byte (``cmp``) to those in ``views/``,
which the layout run wrote, and sign-off's ``rebuilt`` check passed on
them. ``signoff run`` took 33 min and gave:

.. code-block:: text

   signoff 1.6d: agave_rce (block, asap7); logs in .../signoff/agave_rce
   PASS  slack        36 of 36 items passed, 270 s
   PASS  power        4 of 4 items passed, 1700 s
   PASS  goals        9 of 9 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS agave_rce: 29 passed; not applicable: lock, frozen, antenna, levels, faults

The 17 figures that it printed (power 62.926 mW, setup +0.015449 ns, hold
+0.004873 ns, cell area 8,526.2 um2 among them) equal those of
``runs/signoff.csv`` to the digits printed. The lock was not compared in
this run (``N/A lock``): sign-off finds the locked files beside the
project's own checkout, not beside a clone in the build cache. ``signoff
lock`` on the project's own checkout, whose locked files are those of
``1ccc86e``, passed.

make then ran the project's own checks on the same build, and every one
passed (21:49 to 22:04):

.. code-block:: text

   XCHECK PASS
   clock_tree: PASS worst insertion 279.3 ps (limit 350), worst skew 58.2 ps (limit 80), clocks 1.8 ps apart (limit 10), at 3 corners in 2 modes with sign-off's parasitics
   check_vt_share: PASS SLVT 2.96% (limit 35%), LVT 22.80%, RVT 74.24% of 63755 cells
   check_hold_buffers: PASS 1109 hold cells, 110.4 um2 (limit 2000)
   no_256x128: PASS no fakeram_256x128 in 6 inputs
   scan_shift: PASS 8 chains, 1511 cycles
   scan_trace: 969 clock leaf changes along the chains
   check-feed-points: PASS signoff/agave_rce.feed.toml equals the points built from the floorplan

Since make's own ``signoff run --release`` and ``make check-handoff`` would
end after the time left to the run, the same two commands were run by
hand on the same build from 21:26, beside make:

.. code-block:: text

   check_handoff_lef: PASS .../handoff/agave_rce.lef agrees with the GDS, the netlists, the pin plan and the feed points
   check_handoff_sdc: PASS 2 files stand alone, state the 20 ps arrival difference and constrain every port
   check_handoff_liberty: PASS agave_rce_ss.lib (func, SS), 1176 figures within 1.0 ps of the block
   check_handoff_liberty: PASS agave_rce_tt.lib (func, TT), 1176 figures within 1.0 ps of the block
   check_handoff_liberty: PASS agave_rce_ff.lib (func, FF), 1176 figures within 1.0 ps of the block
   check_handoff_liberty: PASS agave_rce_shift_ss.lib (shift, SS), 208 figures within 1.0 ps of the block
   no_256x128: PASS no fakeram_256x128 in 11 inputs

``signoff run signoff/agave_rce.toml --release --out
build/signoff/release-beside`` gave ``SIGNOFF PASS agave_rce: 29 passed;
not applicable: lock, frozen, antenna, levels, faults``, with
``"release": true``, ``"verdict": "PASS"`` and ``not_run`` empty in its
report, and the same printed figures as the first run. make's own
``signoff run --release`` started at 22:04 and had not ended when the
third attempt was recorded, and its ``make check-handoff`` had not
started; that build was not kept.

Synthesis of the second attempt against release 1.0
----------------------------------------------------

At 16:25 ``make synth`` ran in a fresh clone of ``6ba6a33`` (release 1.0)
with an empty build folder. Its ``1_2_yosys.v``, ``1_synth.odb`` and
``1_synth.sdc`` are equal byte for byte to the second attempt's (SHA-256
``47433e525a946059...`` for the netlist), so the second attempt's
synthesis netlist is release 1.0's, as the specification requires of
release 1.1.

Self-tests and notes on the layout run's build
----------------------------------------------

While the first attempt ran, ``make checks-selftest`` and ``make notes``
ran on the build of :doc:`2026-12-27-power-recovery`, the layout run
whose figures the release run reproduced. That build went with the first machine, so
these lines are the only record of it. Every self-test failed its bad
input, as it must:

.. code-block:: text

   check-clock-tree-selftest: PASS, the check fails without a tree, at a tenth of the limits and at a 1 ps gap limit
   check-vt-share-selftest: PASS, the check fails on an all-SLVT database
   check-hold-buffers-selftest: PASS, the check fails at a limit of ten
   check-no-256x128-selftest: PASS, the check fails on a missing file and on the shape
   scan-shift-selftest: PASS, the check fails on a cut chain, a flop that does not shift, a port-fed last flop and chains that end in the east
   check-feed-points-selftest: PASS, the comparison fails on a moved point

``make notes`` read the worst paths and the hold cells of that layout:

.. code-block:: text

   report_timing_notes: figure func_SS setup 15.45 ps hold 15.98 ps
   report_timing_notes: figure func_FF setup 328.92 ps hold 4.87 ps
   report_timing_notes: figure shift_FF setup 5366.57 ps hold 4.87 ps
   report_timing_notes: figure flow_view_FF setup 4.17 ps at SS, hold 4.87 ps at FF
   report_hold_buffers: 1109 hold buffers: 57 global_route, 1012 clock_tree, 40 ECO; masters 97 BUFx2_ASAP7_75t_R, 1012 HB4xp67_ASAP7_75t_R
   report_hold_buffers:   SRAM inputs                       648     65.90       641    18.0    50.0    21.8       3       198         0
   report_hold_buffers:   scan shift paths (SI pins)        254     24.61       251    27.7     5.9     7.9      12       244         7
   report_hold_buffers:   functional D pins of flops        206     19.74       203    32.5     5.3     8.0      48        65       138
   report_hold_buffers: scan chains: 8, leaf changes along them 969, at least 969 if each chain visited each of its leaves once
   clock_tree_picture: clk_core has 961 nets, 841 buffers, 119 clock gates and 0 dummy loads
   clock_tree_picture: clk_cfg has 501 nets, 388 buffers, 112 clock gates and 0 dummy loads

Nine endpoints hold at FF with less than the 6 ps repair margin (the worst
+4.87 ps), all positive. Of the 1,109 hold cells, 648 guard the SRAM
inputs, which need about 50 ps of hold at FF. The scan hops that still
carry hold cells (254) all cross clock leaves. ``runs/img/clock_tree_r11.png``
shows the two clock trees of that layout (clk_core in green, clk_cfg in
magenta) as ``make notes`` drew them, reduced to 900 pixels wide and 64
colours.

What was not done
-----------------

- The lock was not compared in the release run's two sign-off runs
  (``N/A lock``), since the clone sat in the build cache. A separate
  ``signoff run --only lock`` on another clone of ``c53103f`` passed.
- make's exit status was not captured, since it ran in the background.
  Its log ends with the last view check's ``PASS`` and holds no error line
  from make.
- The release run's databases and GDS were not compared byte for byte
  with the layout run's, whose build is gone. What matches that run is the
  abstract and the four timing models (``cmp`` with ``views/``), the
  synthesis netlist's SHA-256, sign-off's figures and the figures that each
  stage printed.
- ``.ci/run`` ran beside the release run's placement, clock tree and global
  route, so those three stage times include its load.
- The first attempt's files were compared byte for byte with the layout
  run's build while both existed; neither build is kept. The second
  attempt's files were compared with the layout run's record, and its
  synthesis with release 1.0's (above). The third attempt's views were
  compared byte for byte with ``views/``.
- The ECO's incremental route, which stops with DRT-1231 on this layout,
  and its full reroute of every signal net take most of the ECO's time.
  Neither was changed, since a change to the route changes the released
  layout and its views.
- Noticed in the flow and not changed, for the same reason: the ECO's
  message for a block that needs no repair names setup, hold and the slew
  and load misses, but not the clock-leaf slew that the same test checks;
  and ``slow_clock_leaves`` in ``eco_repair.tcl`` takes every clock tree
  buffer below the largest size, where its name says leaves only, and
  walks the loads' slew much as the leaf sizing of
  ``clock_tree_finish.tcl`` does, without sharing its code.
