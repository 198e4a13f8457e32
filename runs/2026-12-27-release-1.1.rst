Release 1.1: clean-checkout make release (not finished)
=======================================================

Runs of 2026-12-27. Release 1.1 is to be released by one ``make release``
from a clean checkout of commit ``1ccc86e``, with ``build/`` linked to an
empty folder::

   make release NUM_CORES=12

As for release 1.0 (:doc:`2026-12-26-release-1.0`), ``make release`` runs
the flow to GDS, the timing ECO with the leakage swap, the hand-off views,
``signoff run`` and the project's own checks, then
``signoff run signoff/agave_rce.toml --release`` and ``make check-handoff``
on the same build. Two attempts were made on 2026-12-27 and neither
finished, so release 1.1 is not released and release 1.0 (commit
``6ba6a33``) stays the released block. Every figure of release 1.1 in the
README still comes from the layout run of :doc:`2026-12-27-power-recovery`.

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
5 hours on the first attempt's.

Self-tests and notes on the layout run's build
----------------------------------------------

While the first attempt ran, ``make checks-selftest`` and ``make notes``
ran on the build of :doc:`2026-12-27-power-recovery`, the layout whose
figures the README gives. That build went with the first machine, so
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

- Release 1.1 is not released: no ``make release`` of ``1ccc86e`` reached
  the ECO's end, so neither ``signoff run --release`` nor
  ``make check-handoff`` ran on a clean-checkout build of release 1.1, and
  the views in ``views/`` and the figures of ``runs/signoff.csv`` are still
  those of :doc:`2026-12-27-power-recovery`, not yet rebuilt from a clean
  checkout.
- The first attempt's files were compared byte for byte with the layout
  run's build while both existed; neither build is kept. The second
  attempt's files were compared with none, since the layout run's build
  was gone; its figures were compared with the layout run's record.
- The self-tests and notes ran on the layout run's build while the first
  attempt ran; they were not run on a clean-checkout build.
- The ECO's incremental route, which stops with DRT-1231 on this layout,
  and its full reroute of every signal net take most of the ECO's time.
  Neither was changed here, since a change to the route changes the layout
  and so the views that the release must rebuild.
