First full pass to GDS and sign-off
===================================

Run of 2026-12-25. The block was taken from placement through the clock
tree, routing and fill to GDS, and the complete sign-off ran on the result in
both modes at SS, TT and FF.

What was run
------------

The layout came from the flow scripts committed with this record, as they
stood during the run, on the RTL before commit ``d4d05af``. That commit reset ``qry_ready`` high and changed
the probe LFSR's reset value, after the bench had found both; synthesis and
placement had already been taken from the RTL before it. The final stages
(``do-final`` and ``do-gds``) were run on a copy of the routed database, 4
threads, and ``signoff run`` read that copy, with the synthesized netlist of
the current RTL as ``files.synth``.

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Result
   * - Clock tree and repair
     - 8.3 min
     - SLVT buffers, SRAM clock pins hung on register leaves
   * - Global route
     - 9.0 min
     - no overflow, 16.5% of resources (M2 33.9%, M3 27.9%), setup +9.7 ps
   * - Detailed route
     - 91.8 min
     - 20,299 violations after the first pass, 2,578, 1,683, 45, then 0
   * - Fill and final report
     - 6.0 min
     - setup +36.2 ps at SS, hold +3.4 ps at FF, no negative slack
   * - GDS
     - 0.2 min
     - 6_final.gds, no orphan cells

Sign-off
--------

``signoff run`` took 18 minutes. Its verdict was SIGNOFF FAIL with 20 checks
passed and gatesim, equiv, rtl, structure, power, ir, electrical, goals and
record failed.

.. code-block:: text

   PASS  slack        36 of 36 items passed, 246 s
   PASS  clocks       16 of 16 items passed, 737 s
   PASS  drc          3 of 3 items passed, 926 s
   PASS  lvs          7 of 7 items passed, 412 s
   FAIL  equiv        5 of 6 items passed, 422 s
         fail registers: 16 of 7653 registers' next states differ from the
         synthesised netlist: u_chain.ready_state, u_sampler.lfsr[30], ...
   FAIL  electrical   7 of 13 items passed, 239 s
         fail slew/func/SS: 84 pins over; worst
         u_regs/g_rate[27].u_gate/u_icg/SE 0.3644 ns (at most 0.32)
   FAIL  goals        4 of 5 items passed, 0 s
         fail bench_refresh_interval: 4.002 (at most 4)

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Synthesized cells (``synth_cells``)
     - 63,928
   * - Die, core
     - 31,024 um2, 29,508 um2 (200.88 x 154.44 um, 196.56 x 150.12 um)
   * - Standard-cell area (``cell_area_um2``)
     - 9,120 um2, 55% utilization with the macros
   * - Signal wire length
     - 363,580 um
   * - Setup slack, worst of both modes and three corners
     - +36.2 ps
   * - Hold slack, worst of both modes and three corners
     - +3.4 ps

Causes of the misses
--------------------

Stale layout
   gatesim fails all 11 runs on the final netlist and passes all 11 on the
   synthesized one. equiv names exactly the 16 registers that ``d4d05af``
   changed, and rtl the registers behind them. The workload fails on the
   final netlist, so power and ir took no activity and are not measured.
   The layout of the current RTL is being rebuilt.

Slew on scan_en
   The clock-tree step splits clock gates whose registers spread wide. The
   copies are added to the ``scan_en`` net after the net was repaired, so 84
   SE pins see up to 364 ps against the Liberty limit of 320 ps. Repairing the
   net again after the split is the fix.

Refresh interval
   The workload reads a station three times in its 28,000-cycle window, and
   a station command takes that station's refresh slot, so 3 of about 7,000
   refreshes are missing. The bench's measure stays as it is. The fix is in
   the design: a read command can capture the rows without displacing the
   refresh.

IR drop estimate
   Sign-off measured no drop, since it had no activity. The flow's own
   estimate (``make power-grid``: OpenROAD's analyze_power_grid at the
   typical corner with every input toggling at 0.2, 99 mW in all, and 2.5 mW
   per SRAM) fed each rail at 12 points of a 50 um bump grid on the M9
   straps. It read a worst drop of 4.78% on VDD and 4.61% on VSS against 3%.
   This is an estimate: the activity is assumed, not the workload's. The
   next grid widens the M5 straps from 0.12 to 0.216 um and the M6 straps
   from 0.288 to 0.544 um, puts M7 straps at the 5.4 um pitch of M6, and
   doubles the M8 and M9 straps to 2.0 um on a 10.8 um pitch.

Record
   No run has been recorded yet. The first record is taken on the layout of
   the current RTL.

Structure
   Response bits 51 to 54 (the slot of entry 3) are constant by
   specification, and seven input bits are unread by specification. They are
   now listed with their reasons, and the structure check passes on this
   layout.

The project's own checks
------------------------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Clock tree, sign-off's parasitics
     - FAIL: clk_core skew 97.0 ps at SS, 82.0 ps at TT, 74.2 ps at FF
       against 80; insertion 344.2 ps at SS against 350; clk_cfg skew at
       most 35.9 ps, insertion 335.1 ps
   * - SLVT share
     - PASS: 19.92% of 72,246 cells (LVT 17.67%, RVT 62.40%)
   * - No 256x128
     - PASS in the synthesized and final netlists, DEF, database, GDS and
       platform copy
   * - Scan shift
     - PASS: 8 chains (7 of 914 flops, one of 1,255), 1,511 shift cycles
   * - Four-state reset
     - PASS on the RTL

.. code-block:: text

   clock_tree: SS     func   clk_core    6408      344.2      247.2     97.0 over
   clock_tree:   latest at g_tile[0].u_tile/u_bank/u_macro/clk, earliest at
                 g_tile[4].u_tile/write_data[61]$_SDFF_PP0_/CLK

The latest clk_core sinks are the SRAM clock pins, which are hung on
register leaves after the tree is built, and the earliest are flops near the
south row. The next tree balances the SRAM pins with the flops of their own
tile.

.. image:: img/final_firstpass.png
   :width: 600

Follow-up
---------

The refresh-interval miss was fixed in the design (review finding S5): a
station read now captures the rows and the refresh goes ahead in the same
slot. On commit ``6d5d8b6``, ``signoff run --only
lock,design,bench,mutants,coverage`` passed every item: refresh interval
4.0 cycles, mutants 30 of 30 and 20 of 20, lines 100% and branches 99.64%.
The bench with the previous RTL fails, one refresh short in the workload.

Not run: the sign-off record, power and IR drop, the hand-off views, and the
flow from a clean checkout through ``make signoff``.
