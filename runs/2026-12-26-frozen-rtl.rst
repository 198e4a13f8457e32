Layout of the frozen RTL, timing ECO and sign-off
=================================================

Runs of 2026-12-26. The frozen RTL was taken from an empty flow folder to
GDS with ``make final`` at 12 threads, signed off in full, and the last
misses were repaired by the scripted ECO stage (``make eco``), whose result
was signed off in full again.

What was run
------------

The flow scripts of commit ``d858abd`` on the RTL of ``ca6cc51``: the outline
fixed at a 196.884 x 150.390 um core (52.0% utilization with scan flop
areas), the wider supply grid, the SRAM clock nets renamed so that
parasitics files no longer read their inner nodes as buffer pins, and a
repair of the data nets after the clock tree. Synthesis gave a netlist equal
to that of the previous session's build, byte for byte.

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Result
   * - Synthesis
     - 2.2 min
     - 64,452 instances, 7,653 flops; 15,401.7 um2 with scan flop areas
   * - Floorplan and placement
     - 9.7 min
     - 52.0% at the floorplan
   * - Clock tree and repair
     - 4.6 min
     - 94 trim buffers on early clk_core leaves, clk_cfg delayed by 2
       buffers to 0.4 ps of clk_core's mean arrival; repair_design 19
       buffers on 6 nets; 3,182 hold buffers
   * - Global route
     - 6.4 min
     - no overflow, 17.4% of resources (M2 33.7%, M3 28.5%), setup +2.6 ps
       after repair
   * - Detailed route
     - 77.8 min
     - 21,821 violations after the first pass, then 3,089, 2,277, 126, 9,
       2, 2 and 0
   * - Fill, final report and GDS
     - 6.9 min
     - setup +46.1 ps at slow, hold -2.8 ps at fast on one endpoint (the
       flow's extraction)

Sign-off of the routed layout
-----------------------------

``signoff run`` (build folder ``so-base``, 19 minutes) gave SIGNOFF FAIL.
Setup, clocks, DRC, LVS, grid, routing, crossings, sdc, bench, mutants,
coverage and goals passed, and so did gatesim, equiv, power and IR, which
failed only because their pending rows from the stale first pass were still
listed. What failed on the layout itself:

.. code-block:: text

   FAIL  slack        34 of 36 items passed
         fail hold/func/FF: -0.000133 ns (at least 0), scan_in[0] to
         g_tile[2].u_tile/delta[0][25]$_SDFFCE_PP0P_/SI; 1 of 16274 endpoints miss
   OPEN  electrical   7 of 13 items passed
         fail slew/func/SS: 91 pins over; worst u_chain/_10256_/A 0.3707 ns (at most 0.32)
   OPEN  rtl          5 of 6 items passed
         fail registers: 30 of 7808 registers' next states differ from the RTL:
         u_chain.chain_code[1][0], ...

- Hold: one scan input path at FF, 0.13 ps short.
- Slew: 91 pins at SS, on nets of the chain builder that the rate table
  drives and on the enables of one rate-table clock gate and its copies.
  The flow repaired them on estimated wiring; the routed wiring is longer.
  The scan enable's SE pins, the first pass's miss, are no longer among
  them.
- rtl: synthesis packs the four 10-bit words of ``u_chain.chain_code`` into
  two 20-bit words, so the final netlist's ``chain_code[1][0]`` to ``[1][9]``
  hold the RTL's ``chain_code[2]``, and a match by name pairs the wrong flops;
  the response bits behind them were then unmatched. With the register
  listed under ``[[retimed]]``, ``signoff run --only rtl`` passed on the same
  layout, 5 of 24,033 compare points resting on random cycles.

.. list-table::
   :header-rows: 1

   * - Figure (``so-base``)
     - Value
   * - Setup slack, worst of both modes and three corners
     - +46.1 ps (func, SS)
   * - Hold slack
     - -0.13 ps (FF), +7.9 ps (TT), +23.1 ps (SS)
   * - Clock latency, skew at the registers (sign-off's figures)
     - 256.6 ps, 43.0 ps
   * - Power, workload
     - 66.2 mW (48.0 mW of it in the SRAMs)
   * - Static IR drop, 12 feed points a rail on M9
     - 1.643% (11.5 mV)
   * - Standard-cell area, utilization
     - 8,904.8 um2, 54.2%
   * - Signal wire length
     - 366,060 um

The project's clock-tree script on this layout with sign-off's parasitics
passed: clk_core skew 64.8 ps at SS, 55.0 at TT, 51.2 at FF, insertion at
most 284.2 ps; clk_cfg skew at most 30.4 ps. The first pass's 97 ps came
from the SRAM clock nets, whose parasitics had been read as pins of their
buffers.

.. image:: img/final_frozen.png
   :width: 600

Timing ECO
----------

``make eco`` (``flow/eco.tcl`` as committed in ``5fcffcb``, 12 threads) read the routed block with the
flow's own extraction at both corners, where it found hold at fast 3.7 ps
short on one endpoint and 92 slew and capacitance misses.

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - repair_design, 10% slew and load margin
     - 18 slew misses; 7 cells resized, 17 buffers on 14 nets
   * - repair_timing -hold, 6 ps margin
     - 144 endpoints, 150 hold buffers
   * - Legalization
     - 174 cells, each with a free site on both sides, the rest locked
   * - Incremental detailed route
     - stopped at once with DRT-1231: the scan enable pin of
       ``g_tile[2].u_tile/g_lane.u_lane/stage_prob[0][25]`` had no access
       point, in three runs: with only the changed nets cleared, with their
       neighbours' nets cleared too, and with the free sites
   * - Detailed route of every signal net along the global routes
     - 71.2 min; 21,749 violations after the first pass, then 3,096, 2,187,
       85, 16, 16 and 0
   * - Flow's extraction after the ECO
     - setup +44.9 ps at slow, hold +3.6 ps at fast, no slew or load miss

The cause of DRT-1231 was not found; the stage falls back to the full
detailed route, which took as long as the flow's own. Commit ``1f5c429``
later limited that fallback to DRT-1231, so that any other router error
stops the stage; the stage was not run again after it. Cell count 71,406,
standard-cell area 9,053.7 um2 (from 9,039.9).

Sign-off after the ECO
----------------------

``signoff run signoff/agave_rce.toml --record`` on commit ``5fcffcb``, with
the pending list emptied as committed with this record, took 13 minutes and
gave:

.. code-block:: text

   PASS  slack        36 of 36 items passed
   PASS  electrical   13 of 13 items passed
   PASS  equiv        6 of 6 items passed
   PASS  rtl          7 of 7 items passed
         note: not a full proof: 5 of 24033 compare points rest on 20000 random cycles
   PASS  drc          3 of 3 items passed
   PASS  gatesim      22 of 22 items passed
   PASS  power        4 of 4 items passed
   PASS  ir           2 of 2 items passed
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS agave_rce: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Setup slack, worst of both modes and three corners
     - +44.9 ps (func, SS)
   * - Hold slack
     - +4.2 ps (FF), +11.6 ps (TT), +23.4 ps (SS)
   * - Clock latency, skew at the registers, port skew (sign-off's figures)
     - 257.1 ps, 42.8 ps, 14.2 ps; clock-pin slew 48.3 ps at TT
   * - Power, workload of 54.5 us
     - 66.2 mW: 48.0 mW in the SRAMs, 6.1 mW in the clock, 1.57 mW leakage
   * - Static IR drop, 12 feed points a rail on M9
     - 1.643% (11.5 mV)
   * - Cells placed, standard-cell area, utilization
     - 66,766; 8,918.7 um2; 54.3%
   * - Signal wire length, vias
     - 365,954 um; 693,038
   * - DRC and router markers
     - 0 and 0; 94,185 markers in 17 rules that stock blocks break too,
       not judged
   * - Bench
     - intervals 4, 4 and 4.0 cycles; latencies 6 and 7; mutants 30 of 30
       and 20 of 20; lines 100%, branches 99.64%

A second ``signoff run`` on commit ``43eda0d``, which holds the record, gave
``SIGNOFF PASS agave_rce: 29 passed``, with ``record`` 19 of 19 items
within 2% of ``runs/signoff.csv``.

The paths first listed in sign-off's reports are the worst of path group
clk_cfg only: the core reset synchronizer's output to
``u_regs/u_axi/s_axi_rdata[16]`` for setup (+337.1 ps at SS), and two
rate-table entries' registers for hold at FF (+5.15 ps). An earlier version
of this record named them as the block's worst paths. The block's worst
paths are those of clk_core, given with the clean-checkout run in
:doc:`2026-12-26-clean-checkout`.

The project's own checks
------------------------

All ran on the ECO's database, netlist and GDS, with sign-off's parasitics
where they apply (``make own-checks``).

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Clock tree
     - PASS: insertion at most 284.9 ps (SS); clk_core skew 65.2 ps at SS,
       55.4 at TT, 51.6 at FF; clk_cfg skew at most 30.8 ps
   * - SLVT share
     - PASS: 20.80% of 66,766 cells (LVT 18.82%, RVT 60.38%)
   * - No 256x128
     - PASS in the synthesized and final netlists, DEF, database, GDS and
       platform copy
   * - Scan shift
     - PASS: 8 chains, 1,511 shift cycles
   * - Four-state reset
     - PASS on the RTL

.. code-block:: text

   clock_tree: SS     func   clk_core    6408      284.9      219.7     65.2 ok
   clock_tree: PASS worst insertion 284.9 ps (limit 350), worst skew 65.2 ps (limit 80),
               at 3 corners in 2 modes with sign-off's parasitics

Not run
-------

``make signoff`` as one command from a clean checkout: its stages ran from
an empty flow folder as ``make final`` and ``make eco``, then ``signoff
run`` and the own checks, on the committed scripts. The hand-off views
(``make handoff``) were not written.
