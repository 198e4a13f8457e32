Release 1.1: power recovery in release 1.0's outline
====================================================

Runs of 2026-12-27. The flow of release 1.1 was taken from an empty flow
folder to GDS, through the timing ECO and the leakage swap, and signed off.
It changes the clock tree, the scan order, the hold repair and the Vt mix,
and nothing before the clock tree: synthesis, floorplan and placement gave
files equal byte for byte to release 1.0's (``1_2_yosys.v``,
``2_floorplan.odb``, ``3_place.odb``), so the utilization at the floorplan
stays 52.0%.

The levers were first judged at the clock tree, each from release 1.0's
``3_place.odb`` at 4 threads (``make do-4_1_cts`` as flow variants), and
every change that those runs justified went into one full run.

Trials at the clock tree
------------------------

Clock power is from ``scripts/report_clock_network.tcl`` at TT on
placement parasitics with the activity of release 1.0's power run, so only
the differences count.

.. list-table::
   :header-rows: 1

   * - Trial
     - Clock buffers
     - Hold cells after the tree
     - Clock power
     - Finding
   * - release 1.0's settings
     - 1,257 (all ``BUFx16f``)
     - 3,182
     - 6.20 mW
     - as release 1.0 (3,182 hold buffers at 12 threads too)
   * - five sizes in ``CTS_BUF_LIST``, ``BUFx16f`` as root, no dummy loads
     - 1,235
     - 3,233
     - not read
     - the tree builder still puts ``BUFx16f`` at nearly every level,
       because its characterization buffer is the largest
   * - the same, and no tree below the clock gates
     - 976
     - 3,212
     - not read
     - an ``ICGx4`` driving 32 to 48 flops reads 67 ps of clock-pin slew at
       TT, over sign-off's 60 ps; with ``-clk_nets`` the gated leaves come
       so late that 445 trim buffers were needed
   * - ``BUFx4f`` as the sink clustering buffer, chains ordered by leaf
     - 1,347
     - 2,921
     - not read
     - more leaves, and more hold cells in front of logic and SRAMs
   * - each leaf buffer sized to its load (45 ps at SS), chains ordered by
       leaf with each leaf's flops sorted by x
     - 1,229 (836 leaves ``BUFx4f``)
     - 2,256
     - 3.50 mW
     - clock power down 44%, sequential power up 0.04 mW
   * - the same tree, each leaf's flops walked to the nearest next flop
     - 1,229
     - 2,300
     - same tree
     - 24.8 mm of wire between flops, against 21.3 mm in release 1.0's
       order; chain 7, whose 232 leaves overlap in the register file, grows
       from 4.5 to 11.0 mm, and the other chains stay the same or shrink
   * - the same, ``HB`` delay cells at the tree's hold repair
     - 1,229
     - 1,012 (all ``HB4xp67_ASAP7_75t_R``)
     - same tree
     - taken into the full run

Without the delay cells the hold cells after the tree (2,300), plus the 294
and 150 that global routing and the ECO added in release 1.0, would miss the
target of 2,000. The delay cells are barred by the platform for their pin
access, so the full run below is also their routed trial.

The full run
------------

The flow of commit ``065e0d2`` ran ``make final NUM_CORES=12`` from an empty
flow folder, and the ECO of commit ``68c637b``, which adds the clock leaf
resize below, ran ``make -o final eco NUM_CORES=12`` on its result.
Commits after ``68c637b`` change comments and documents only.

.. list-table::
   :header-rows: 1

   * - Step
     - Time
     - Result
   * - Synthesis
     - 1.8 min
     - ``1_2_yosys.v`` equal, byte for byte, to release 1.0's
   * - Floorplan and placement
     - 9.0 min
     - ``2_floorplan.odb`` and ``3_place.odb`` equal, byte for byte, to
       release 1.0's
   * - Clock tree and repair
     - 4.6 min
     - 836 leaf buffers to ``BUFx4f``, 16 to ``BUFx6f``, one each to
       ``BUFx8`` and ``BUFx12f``; 64 trim buffers; clk_cfg delayed by 2
       buffers to 3.9 ps of clk_core's mean arrival; leaf changes 3,912 to
       969; 1,012 hold cells, all ``HB4xp67_ASAP7_75t_R``
   * - Global route
     - 4.6 min
     - no overflow, 17.8% of resources (M2 33.9%, M3 29.3%), setup +3.7 ps
       after repair, 57 hold buffers
   * - Detailed route
     - 76.2 min
     - 0 violations (22,377 after the first pass, 10 after the fifth, 0
       after the stubborn-tile pass), no DRT-1231
   * - Fill, final report and GDS
     - 5.5 min
     - slow setup +26.4 ps, hold -7.9 ps (a scan input's first flop)
   * - Timing ECO
     - 138 min
     - one clock leaf at 64.0 ps of slew at SS to ``BUFx6f``; 15 slew
       misses (4 cells resized, 20 buffers); 40 hold buffers; 65 cells
       changed. The incremental route stopped with DRT-1231 in its third
       pass, on the D pin of ``g_tile[6].u_tile/write_data[24]``, an
       ``SDFHx1``, after 30 minutes, and every signal net was routed again
       (about 95 minutes, 65 passes, see below)
   * - Leakage swap
     - 4.7 min
     - 9,627 cells to RVT and 2,111 to LVT; SLVT from 21.38% to 2.96% of
       the cells; leakage at the slow corner from 1,300 to 638 uW; slow
       setup held at +4.2 ps and fast hold at +4.9 ps, as before the swap,
       in the flow's own timing
   * - Final report and GDS of the ECO
     - 5.0 min
     -

The ECO route
-------------

The repair changed 65 cells, and their nets and their neighbours' (1,024
nets) were cleared. The incremental route met DRT-1231 in its third pass:

.. code-block:: text

   [ERROR DRT-1231] Pin g_tile\[6\].u_tile/write_data\[24\]$_SDFF_PP0_/D does not have access point
   eco: detailed routing stopped (DRT-1231); every signal net is routed again

The full reroute then went from 24,072 violations after its first pass to
1,822 after the fourth, and stayed at 1,822 through the 64th:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 1822.
   Viol/Layer          M1     M2     M3     V3     M4     V4     M5     V5
   CutSpcTbl            0      0      0      6      0      3      0      3
   EOL                  0     18      4      0      0      0      1      0
   Metal Spacing      462    940     47      0      5      0      1      0
   Recheck              4     56     43      0      8      0      0      0
   Short                0     51     32      0      1      0      2      0
   eolKeepOut           0    114     15      0      3      0      3      0

``eco.tcl`` checks only that every net is routed, so the stage went on. Of
the 1,822 markers in ``eco_route_drc.rpt``, 1,427 name a clock net, mostly
the nets of clock gates and of leaf and trim buffers against the VDD and
VSS rails on M1 and M2, and none names a hold cell. Sign-off's ``routing``
check (``rules: 0 violations``, ``shorts: 0 shorts``) and its DRC deck
(``drc_violations`` 0) find none of them on the final layout. The clock
nets carry the tree's non-default rule of double spacing, and the base
route met it with no violation, so the markers are most likely the
router's own non-default spacing, which the kit's rules do not ask for.
That was not shown: the markers were not compared one by one with the
rule deck. The deck's markers stay within the classes of a stock block, as
sign-off requires, and their counts moved little from release 1.0 (94,185
to 94,723 in all, M1.S.6 from 109 to 124, M4.S.5 from 931 to 1,016). Release 1.0's full reroute, with ``BUFx16f`` leaves and no trim
buffers of the smallest size, left no marker.

Clock tree
----------

Census of the final layout at TT with sign-off's parasitics and the
workload's activity (``make clock-census``):

.. code-block:: text

   clock_network: clk_cfg  buffer  level 10 BUFx4f_ASAP7_75t_SL        192
   clock_network: clk_cfg  buffer  level 10 BUFx6f_ASAP7_75t_SL          6
   clock_network: clk_cfg  buffer  level 10 BUFx16f_ASAP7_75t_SL        16
   clock_network: clk_core buffer  level 9  BUFx4f_ASAP7_75t_SL        113
   clock_network: clk_core buffer  level 9  BUFx6f_ASAP7_75t_SL          1
   clock_network: clk_core buffer  level 9  BUFx16f_ASAP7_75t_SL       108
   clock_network: clk_core buffer  level 10 BUFx4f_ASAP7_75t_SL        509
   clock_network: clk_core buffer  level 10 BUFx6f_ASAP7_75t_SL          1
   clock_network: clk_core buffer  level 10 BUFx16f_ASAP7_75t_SL         2
   clock_network: 1229 buffers, 207.3 um2
   clock_network: 231 gates, 70.7 um2
   clock_network: 0 dummys, 0.0 um2
   clock_network: 1109 hold buffers
   Clock                  1.57e-03   1.79e-03   5.48e-05   3.42e-03   9.1%

The trunk keeps ``BUFx16f`` (``BUFx24`` at the ports), and the leaves are
``BUFx4f`` where 45 ps of slew at SS allows it. No dummy load is left, and
the trim step needed 64 buffers where release 1.0 needed 94. clk_cfg is
balanced with ``BUFx4f``, the size of most of its leaves.

.. code-block:: text

   clock_tree: corner mode   clock      sinks  latest ps earliest ps  skew ps  mean ps
   clock_tree: SS     func   clk_core    6408      279.3      221.1     58.2    259.2 ok
   clock_tree: SS     func   clk_cfg     1255      274.0      232.1     41.9    259.3 ok
   clock_tree: TT     func   clk_core    6408      223.9      177.8     46.1    205.3 ok
   clock_tree: TT     func   clk_cfg     1255      216.0      185.7     30.3    204.7 ok
   clock_tree: FF     func   clk_core    6408      196.3      156.1     40.2    177.6 ok
   clock_tree: FF     func   clk_cfg     1255      186.0      160.4     25.6    175.8 ok
   clock_tree: SS     func   mean arrivals 0.1 ps apart ok
   clock_tree: SS     shift  mean arrivals 0.1 ps apart ok
   clock_tree: TT     func   mean arrivals 0.6 ps apart ok
   clock_tree: FF     func   mean arrivals 1.8 ps apart ok
   clock_tree: PASS worst insertion 279.3 ps (limit 350), worst skew 58.2 ps (limit 80), clocks 1.8 ps apart (limit 10), at 3 corners in 2 modes with sign-off's parasitics

Scan chains and the delay-cell trial
------------------------------------

The chains keep their members and change clock leaf 969 times, the least
that their leaves allow, where release 1.0's changed 3,912 times. The chain
trace of the final layout:

.. code-block:: text

   scan_trace: chain 7 on clk_cfg has 1255 flops and 0 inverters, so scan_out is inverted, and changes clock leaf 231 times
   scan_trace: 969 clock leaf changes along the chains
   scan_shift: chain 7, 1255 flops, inverted, 257 bits compared, 0 mismatches
   scan_shift: PASS 8 chains, 1511 cycles

The hold cells are 1,012 ``HB4xp67_ASAP7_75t_R`` from the repair after the
tree, 57 ``BUFx2`` after global routing and 40 from the ECO: ``check_hold_buffers: PASS 1109 hold cells, 110.4 um2 (limit 2000)``.
The delay cells went through the detailed route with no DRT-1231 and no
violation left, and sign-off's ``drc`` and ``routing`` checks pass on the final layout. No marker of the ECO route's report names a delay cell or a net of one. The ECO's incremental route stopped on an
``SDFHx1`` pin, the known fault of the ECO route, not on a delay cell. The
delay cells are therefore kept at the tree's hold repair.

One delay cell sits on the worst setup path before the swap (the refresh
tile's ``write_data[32]`` into the ranking tree, +29.3 ps at SS in mode
func), where it adds 116 ps. The repair inserted it within the setup
margin, so it is left.

Sign-off
--------

``signoff run signoff/agave_rce.toml --record`` ran on the layout after the
hand-off views had been written (``make handoff-only``) and copied into
``views/`` (``make handoff-views``):

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  rebuilt      5 of 5 items passed, 0 s
   PASS  electrical   13 of 13 items passed, 127 s
   PASS  slack        36 of 36 items passed, 129 s
   PASS  equiv        6 of 6 items passed, 166 s
   PASS  lvs          7 of 7 items passed, 225 s
   PASS  clocks       16 of 16 items passed, 347 s
   PASS  bench        15 of 15 items passed, 416 s
   PASS  routing      5 of 5 items passed, 572 s
   PASS  gatesim      22 of 22 items passed, 658 s
   PASS  drc          3 of 3 items passed, 663 s
   PASS  power        4 of 4 items passed, 678 s
   PASS  ir           2 of 2 items passed, 790 s
   PASS  goals        9 of 9 items passed, 0 s
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS agave_rce: 29 passed; not applicable: frozen, antenna, levels, faults, record

It wrote the run's figures to ``runs/signoff.csv``, so ``record`` was not
compared. A first run on the same layout, before the views were written,
gave the same figures and failed only ``rebuilt`` (no built views) and
``record`` (power, setup slack, cell area and wire length against release
1.0's figures). ``goals`` holds the two power goals of release 1.1 beside
the locked ones: ``power_mw`` 62.926 (at most 64) and ``clock_power_mw``
3.419 (at most 4.9). Clock-pin slew at TT is 49.2 ps against 60, and port
skew 14.8 ps.

The project's own checks on the final layout:

.. code-block:: text

   check_vt_share: PASS SLVT 2.96% (limit 35%), LVT 22.80%, RVT 74.24% of 63755 cells
   check_hold_buffers: PASS 1109 hold cells, 110.4 um2 (limit 2000)
   no_256x128: PASS no fakeram_256x128 in 6 inputs
   scan_shift: PASS 8 chains, 1511 cycles
   clock_tree: PASS worst insertion 279.3 ps (limit 350), worst skew 58.2 ps (limit 80), clocks 1.8 ps apart (limit 10), at 3 corners in 2 modes with sign-off's parasitics

The four-state reset check and the feed-point comparison were not run on
this build; neither reads the layout's later stages, and both passed in
CI on this session's commits.

Before and after
----------------

Sign-off's figures on the same bench run and power window.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0
     - Release 1.1
   * - Power
     - 66.23 mW
     - 62.93 mW
   * - SRAMs
     - 48.02 mW
     - 48.02 mW
   * - Clock network
     - 6.13 mW
     - 3.42 mW
   * - Sequential
     - 5.09 mW
     - 5.12 mW
   * - Combinational
     - 6.99 mW
     - 6.37 mW
   * - Leakage
     - 1.570 mW
     - 1.383 mW
   * - Internal, switching
     - 33.07 mW, 6.59 mW
     - 30.43 mW, 6.11 mW
   * - Hold cells
     - 3,626
     - 1,109
   * - Clock buffers, gates, dummy loads
     - 1,257, 231, 467
     - 1,229, 231, 0
   * - Setup, SS
     - +44.9 ps
     - +15.4 ps
   * - Hold
     - +4.2 ps at FF
     - +4.9 ps at FF
   * - Insertion, skew, gap between the clocks
     - 284.9, 65.2, 4.5 ps
     - 279.3 ps at SS, 58.2 ps at SS (clk_core), 1.8 ps
   * - SLVT share
     - 20.80%
     - 2.96%
   * - Static IR drop
     - 1.643%
     - 1.593% (11.2 mV)

What was not done
-----------------

- The clean-checkout ``make release`` of release 1.1 was not run here. It
  must rebuild the views committed in ``views/`` and the figures of
  ``runs/signoff.csv``, which come from this run. Two later attempts did
  not finish (:doc:`2026-12-27-release-1.1`).
- The cause of the ECO route's 1,822 markers is not confirmed. The base
  route left none, and the ECO changed no clock net but one leaf, so the
  next step is to keep the clock nets' wiring in the full reroute, except
  the nets of cells that the ECO changed.
- The leakage swap keeps the flow's setup at or above its 20 ps margin or
  the slack before the swap, whichever is lower. The ECO's layout read
  +4.2 ps in the flow's own timing (+15.4 ps at sign-off), so the swap
  left every cell on paths within 20 ps of the margin as it was.
- The swapped masters were not checked against the don't-use list; they
  are the LVT and RVT twins of mapped SLVT cells, whose names match none of
  its patterns.
- For this record, ``make notes`` (worst paths, hold census by stage,
  clock tree pictures) was not run on this layout, and the self-tests of
  the new checks were run on release 1.0's layout, not on this one: the
  clock-tree check with a 1 ps gap limit, the hold cell check with a limit
  of ten, and the chain trace on a port-fed last flop and on mirrored
  placement all failed as they should. Later the same day ``make notes``
  and ``make checks-selftest`` as a whole ran on this layout and passed
  (:doc:`2026-12-27-release-1.1`).
- No second sign-off run confirmed the record, and neither
  ``signoff run --release`` nor ``make check-handoff`` was run on this
  layout.
