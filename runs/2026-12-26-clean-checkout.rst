Sign-off from a clean checkout, and the ECO's route
===================================================

Runs of 2026-12-26. A fresh clone of commit ``0230636``, with ``build/``
linked to an empty folder, was started on ``make signoff NUM_CORES=12`` as one
command: the flow to GDS, the timing ECO, ``signoff run`` and the project's
own checks. The commit held the locked limits with the outline goal, the
feed-point comparison, the bench's one-valid-slot stations, and an ECO route
that cleared only the changed nets and, on DRT-1231, the net that the error
named. The run reproduced the layout before the ECO exactly, and its ECO did
not converge: it was stopped by hand after three rounds of the route, 181
minutes into the run. Sign-off and the own checks were not reached, so this
run signs nothing off. The signed-off layout is still the ECO layout of
:doc:`2026-12-26-frozen-rtl`, and commit ``82c5790`` restores the ECO script
that built it.

What was run
------------

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Result
   * - Synthesis
     - 2.4 min
     - netlist equal, byte for byte, to that of the frozen RTL's run
   * - Floorplan and placement
     - 15.4 min
     -
   * - Clock tree and repair
     - 5.8 min
     -
   * - Global route
     - 7.0 min
     -
   * - Detailed route
     - 68.9 min
     - 21,821 violations after the first pass, then the same sequence as the
       frozen RTL's run, 0 at the end
   * - Fill, final report and GDS
     - 5.6 min
     - final netlist equal to the frozen RTL's run, and the DEF equal but for
       its header
   * - Timing ECO
     - 74 min, stopped by hand
     - three rounds of the route, each ended by DRT-1231 (below)
   * - ``signoff run``, own checks
     - not reached
     -

Timing ECO
----------

The repair did what it did before: 7 cells resized and 17 buffers on 14 nets
for slew and load with a 10% margin, then 150 hold buffers on 144
endpoints, which brought hold at fast to +6.046 ps on the routed wiring. Only
the 341 nets of the 174 changed cells were cleared, where the ECO of the
frozen RTL's layout cleared 2,561 with those of the neighbouring cells.

.. list-table::
   :header-rows: 1

   * - Round
     - Route
     - Stopped by
   * - 0
     - first pass, 10 to 20% done (3.5 min)
     - DRT-1231 on ``stage_prob[0][25]`` SE, net ``net5578``, not cleared
   * - 1, with ``net5578`` cleared
     - first pass 14.3 min (2,123 violations), second pass 14.7 min (1,479),
       third pass stopped
     - DRT-1231 on ``g_tile[4].u_tile/row_hold[36]`` SI and
       ``g_tile[6].u_tile/write_data[24]`` D, on two nets that were not
       cleared
   * - 2, with those two nets cleared
     - first pass 14.4 min (3,602), second pass 14.7 min (2,963), third
       pass stopped
     - DRT-1231 on ``g_tile[2].u_tile/row_hold[63]`` D

The first and second passes each took about as long as the flow's own
first pass (16 minutes), however few nets were cleared, so the router works
through the whole block in both. A round therefore costs about 33 minutes,
and each met a new pin. The full reroute of the
frozen RTL's ECO took 71 minutes, so the script of commit ``82c5790`` goes
back to it.

Cause of DRT-1231
-----------------

The ECO's first route on the frozen RTL's layout had stopped with

.. code-block:: text

   [ERROR DRT-1231] Pin g_tile\[2\].u_tile/g_lane.u_lane/stage_prob\[0\]\[25\]$_SDFF_PP0_/SE does not have access point

in three runs with different sets of cleared nets. What was read and run:

- The pin. The flop is ``SDFHx1_ASAP7_75t_L`` in orientation MX at
  (126.468, 114.750) um. Its SE pin is an M2 bar across nearly the whole
  cell (x 0.211 to 1.229 um in the cell) with M1 at both ends. The
  preferred access point stored in the routed database is on the west M1,
  at (126.693, 114.867) um. The pin's net, ``net5578``, drives the scan
  enable pins of 58 flops and 2 clock gates.
- The database. The stage starts from the flow's ``6_final.odb``, after
  filler cells, and removes them first. The fillers and decaps are
  ``CORE SPACER`` cells, which ``remove_fillers`` takes away, and the
  platform adds no metal fill.
- Pin access. The router computes access again for every unique instance
  on each run: 659 unique instances, 18,139 access points and no pin
  without one (``#stdCellPinNoAp = 0``), with the same counts in the failing
  route and in the full reroute that passed.
- The net. ``net5578`` was not among the nets that the ECO cleared. It kept
  the flow's routing.
- A route of the routed block with no change at all (fillers removed,
  incremental global route opened and closed, nothing cleared) stopped with
  the same error on the same pin, 10 to 20% into the first pass. The ECO's
  edits are therefore not the cause, and neither the padding nor the
  neighbour clearing could have cured it.

The SE bar ends at x = 127.697 um, and its east M1 spans 127.674 to
127.718 um. The GCells are 0.570 um, and x = 127.680 um is 32 windows of
seven GCells (3.990 um) from the origin. The pin therefore reaches 17 nm
into the next routing window, while its only access points lie 1 um to the
west. The clean-checkout run met the same error three times more, in the
router's third pass, on pins of nets that had not been cleared:

.. code-block:: text

   [ERROR DRT-1231] Pin g_tile\[4\].u_tile/row_hold\[36\]$_DFF_P_/SI does not have access point
   [ERROR DRT-1231] Pin g_tile\[6\].u_tile/write_data\[24\]$_SDFF_PP0_/D does not have access point
   [ERROR DRT-1231] Pin g_tile\[2\].u_tile/row_hold\[63\]$_DFF_P_/D does not have access point

Their M2 pin bars span x 44.909 to 45.032 um, and 96.890 to 97.042 um for
both D pins (two flops in one column). With the windows shifted by five
GCells (edges at 45.030 and 96.900 um), each bar reaches 2 or 10 nm across
an edge, with the pin's preferred access point on the other side.

In the kit's LEF, the D, SE and SI pins of ``SDFHx1`` each carry such an M2
bar, and every scan flop of the block is an ``SDFHx1``.

The cause read from this is that the router, when it rips up
and routes a net again inside a window, takes every pin whose shapes touch
the window and stops if none of that pin's access points lies inside. In a
route from scratch the first pass finds pins by their access points, and in
the flow's own route no repair window met such a pin of a net that it had
to rip up. The window size, the offsets and the lookup rule are inferred
from the router's log and from these four pins; the router's source is not
installed here and was not read.

What was tried, and what is left
--------------------------------

#. Padding and neighbour clearing (frozen RTL's ECO): no effect, since the
   stop does not depend on the ECO's edits.
#. Clearing the named nets and routing again (this run): each round meets a
   new pin in the third pass, and costs more than the full reroute.
#. Full reroute of every signal net (the standing fallback): completes in
   71 minutes, but moves the clock wiring too, which cost the signed-off
   layout 2 ps of hold margin (below).

The cause is known but not cured. Two ways remain, neither tried: route the
changed nets with every other net held as fixed special wiring, so that the
router never rips up an untouched net, or give the SDFHx1 pins' M2 bars as
obstructions in the platform copy and keep only their M1 as pin shapes,
which changes the flow's own route as well.

Sign-off
--------

The layout signed off in :doc:`2026-12-26-frozen-rtl` stands. On it, with
the locked limits that now hold the outline goal,
``signoff run --only placement,bench,goals`` gave ``goals 7 of 7 items
passed``, with ``die_area_um2=31128`` against 31,000 to 31,200 um2 and the
bench figures unchanged (intervals 4, 4 and 4, latencies 6 and 7).

A full ``signoff run signoff/agave_rce.toml`` on commit ``d1a1b3d`` (the new
limits, the bench with one-valid-slot stations, the committed views under
``[[rebuilt]]``) on the same layout took 15.8 minutes and gave
``SIGNOFF PASS agave_rce: 30 passed``, with ``record`` 19 of 19 items within
2% of ``runs/signoff.csv`` and ``rebuilt`` 5 of 5. Its figures equal the
recorded ones: setup +44.873 ps, hold +4.169 ps, 66.229 mW, 8,918.7 um2 of
cells. This run was made in the working checkout on the layout built in the
earlier session, not from a clean checkout. ``make own-checks`` on commit
``eceb28c`` then passed on the same layout in 9.3 minutes: four-state reset,
clock tree (insertion at most 284.9 ps, skew 65.2 ps), SLVT 20.80%, no
256x128, scan shift through 8 chains in 1,511 cycles, and the feed points
equal to those built from the floorplan.

The bench change (four stations with one valid slot in ``test=queries``)
was run with ``signoff run --only design,bench,coverage``: 15 of 15 bench
items, lines 820 of 820 and branches 280 of 280, so
``rtl/rce_rank_tree.sv:79`` is now reached. ``--only design,bench,mutants``
gave 30 of 30 and 20 of 20 mutants caught.

The hand-off views were written from the signed-off layout by
``make handoff-only`` and checked by ``make check-handoff`` (see the
integration notes). ``make handoff-only`` took 9.1 minutes at 8 threads and
wrote the same files, byte for byte, as a run at 2 threads. All four checks
passed: the abstract agrees with the GDS, the netlists, the pin plan and the
24 feed points; both constraint files stand alone; each timing model agrees
with the block's own timing to within 1 ps at all of its 1,176 figures (204
in mode shift); and no view names ``fakeram_256x128``. The model check
compares figures that the generator took from the same timing, so it shows
that the models are written and read correctly, not that they were derived
independently. ``signoff run --only rebuilt`` then compared the committed
abstract and models in ``views/`` with these: 5 of 5 items passed.
``make check-handoff-selftest`` showed each of the four checks failing on
its bad input (a wider outline and a pin off its layer, sourced and
narrowed constraints, a model of the wrong corner and one without an arc,
an abstract naming the withdrawn shape).

Worst paths
-----------

These come from ``make report-timing-notes`` on the signed-off layout, one
corner a session, which reproduces sign-off's worst hold to 0.1 fs
(4.1689 ps).

The three worst setup paths in mode func at SS are one path from the
scheduler's phase register to three bits of a lane's remainder register:

.. list-table::
   :header-rows: 1

   * - From
     - To
     - Slack
   * - ``u_schedule/phase[1]``
     - ``g_tile[4]`` lane ``stage_remainder[0][4]``
     - +44.87 ps
   * - ``u_schedule/phase[1]``
     - ``g_tile[4]`` lane ``stage_remainder[0][6]``
     - +46.09 ps
   * - ``u_schedule/phase[1]``
     - ``g_tile[4]`` lane ``stage_remainder[0][7]``
     - +47.13 ps

.. code-block:: text

       6   30.4   61.6   23.6  372.6 ^ u_schedule/_123_/Y (INVx8_ASAP7_75t_L)
       2    5.0   27.9  121.7  494.3 ^ place4737/Y (BUFx5_ASAP7_75t_L)
      10    9.5  150.2  129.5  745.9 ^ g_tile[4].u_tile/_2883_/Y (AO21x1_ASAP7_75t_R)
       2    2.2   28.2   83.4  829.3 ^ g_tile[4].u_tile/g_lane.u_lane/_4863_/Y (MAJx2_ASAP7_75t_R)
       1    0.6   16.4   45.4 1231.0 v g_tile[4].u_tile/g_lane.u_lane/_4877_/Y (MAJx2_ASAP7_75t_R)

Logic takes 68% of the 1,142 ps data path, and a ripple chain of nine MAJx2
cells (the remainder's carry) 485 ps of it. The phase is broadcast to every
lane, and the wire and repair buffers from the launch register to the lane's
AO21 (fanout 10, 150 ps slew) take 397 ps. The launch clock arrives 22.4 ps
after the capture clock. No SRAM and no clock gate lies on these paths.

The worst hold path at FF is the same in modes func and shift, +4.17 ps,
a scan hop from ``g_tile[3].u_tile/row_q[2]`` QN to ``row_hold[43]`` SI
through one hold buffer:

.. code-block:: text

      163.0 ^ g_tile[3].u_tile/row_q[2]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
      192.6 v g_tile[3].u_tile/row_q[2]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
      207.4 v hold7689/Y (BUFx2_ASAP7_75t_R)
      193.4 ^ g_tile[3].u_tile/row_hold[43]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
       10.0   clock uncertainty
       -4.8   clock reconvergence pessimism
        4.2   slack (MET)

Clock skew limits it: the capturing register sits behind the tile's hold
clock gate on another branch of the tree, so its clock arrives 30.5 ps
later. The SI check carries no condition on SE in the library, so mode func
times it too.

The paths first listed in sign-off's reports, the reset synchronizer to
``s_axi_rdata[16]`` for setup and two rate-table registers for hold, are
the worst of path group clk_cfg only (+337.1 ps and +5.15 ps).

Hold margin after the ECO
-------------------------

The ECO repaired hold to +6.046 ps, and sign-off read +4.17 ps at FF. The
difference comes from the full reroute, not from extraction or derates:

- The flow's extraction and sign-off's give the same worst hold, +4.17 ps,
  and the same 34 endpoints under 6 ps with the same slacks.
- Every session reads the same derates and uncertainty. Over the 34
  endpoints the clock terms moved by +0.91 ps in all.
- All 34 endpoints stood at 6.05 ps or more before the ECO, so the repair
  did not touch them. The reroute of every signal net, clock nets included,
  took 0.19 to 2.89 ps from each (median 1.06 ps). Of the 40.4 ps lost over
  the 34, 33.9 ps came from clock arrivals and 6.9 ps from data paths.
- The flow's own reading after the ECO (+3.6 ps) differs from sign-off's
  only on input ports, because the flow reads the constraints before the
  parasitics and over two corners, and so picks another reference register
  for the port budgets.

A margin set before a full reroute therefore keeps about 3 ps after it.
The reroute is the fallback for DRT-1231, so the erosion stays until the ECO
routes only what it changes.

Hold buffers
------------

``make report-hold-buffers`` on the signed-off layout found 3,626 hold
buffers, all ``BUFx2_ASAP7_75t_R``, 264.3 um2 or 3.0% of the standard-cell
area: 3,182 from the clock-tree step, 294 from global route and 150 from the
ECO. Each buffer is counted with the tightest hold path through it at FF.

.. list-table::
   :header-rows: 1

   * - Endpoint
     - Buffers
     - Area (um2)
     - What drives the need
   * - SRAM data and address inputs
     - 1,474
     - 107.5
     - the SRAM model's 50 ps hold time, with the SRAM clock 13.6 ps later
       than the write-data registers' (medians)
   * - Scan inputs (SI)
     - 1,823
     - 132.9
     - skew between neighbours in a chain on different clock leaves and
       gates (median 28.8 ps); on 1,235 of the 1,284 hops the two registers
       sit under different clock gates
   * - Functional D pins
     - 329
     - 24.0
     - input budgets counted from the mean clock arrival (130 of 187
       paths), and skew
   * - Output ports, other pins
     - 0
     - 0
     -

What could be recovered, as estimates that overlap and were not tried:
16.3 um2 of buffers that keep the margin without them; up to 47.2 um2 by
useful skew; about 100 um2 of the scan group by ordering each chain by clock
leaf (3,912 leaf changes now, 969 needed); 3.4 um2 by lockup latches on 92
hops; 116.9 um2 by delay cells (HB1 to HB4, which the platform's don't-use
list bars). The SRAM group rests on the model's hold time and is an
estimate.

Clock tree
----------

``make clock-tree-picture`` drew the clock nets and clock cells of the
signed-off layout (left; clk_core green with yellow cells, clk_cfg magenta
with red cells) beside its placement (right). clk_core has 873 buffers and
119 clock gates, and clk_cfg 386 buffers and 112 clock gates. Both trees
start at the southwest corner. clk_cfg serves the register file in the
middle of the die.

.. image:: img/clock_tree_frozen.png
   :width: 45%

.. image:: img/placement_frozen.png
   :width: 45%

Not run or left open
--------------------

- The clean-checkout ``make signoff`` did not finish: sign-off and the own
  checks were not run on it. No clean-checkout run has signed off yet.
- The ECO still reroutes every signal net on DRT-1231, 71 minutes, and
  moves the clock wiring.
- ``make notes`` was run on the signed-off layout with the targets of
  ``scripts/notes.mk`` before that file was included in the Makefile.
- No figure was taken at TT for the worst paths. The recovery estimates
  were not tried.
- The hand-off views were checked against the block alone. No SoC-level
  timing read them, and the limits of the models (latest clock-to-output
  only, the shift model's untimed chains) stand as the integration notes
  give them.
