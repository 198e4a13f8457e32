Agave-RCE integration notes
===========================

Agave-RCE is delivered as a hard macro, ``agave_rce``, for placement three
times in the SoC, once per radio. This note gives you what you need to place,
connect, time and power it. Ports and registers are in :doc:`interface`.

Hand-off views
--------------

``make handoff`` writes these views from the final layout into
``build/handoff``. No set of views has been released yet: they are written
once the layout of the frozen RTL is signed off.

.. list-table::
   :header-rows: 1

   * - View
     - File
   * - Layout
     - ``agave_rce.gds``
   * - Abstract
     - ``agave_rce.lef``
   * - Timing models
     - ``agave_rce_ss.lib``, ``agave_rce_tt.lib``, ``agave_rce_ff.lib``
   * - Netlist
     - ``agave_rce.v``
   * - Parasitics
     - ``agave_rce.spef``
   * - Constraints
     - ``agave_rce_func.sdc``, ``agave_rce_shift.sdc``

Each timing model is written in a session of its own with one corner loaded,
from the constraints without the port driving cell, so the fast model carries
the fast clock-to-output.

Clocks
------

Both clock ports sit at the southwest corner of the macro, where the SoC's
clock spine ends. ``clk_cfg`` must be divided from the ``clk_core`` source
with rising edges aligned, because every path between the two clocks is timed
as synchronous. The arrival of the two clocks at the macro's ports may differ
by at most 20 ps at every corner. The block's constraints add this difference
to the uncertainty between the two clocks in both directions, so a larger
difference is not covered by the block's sign-off.

The block's insertion delay from its clock port to its registers is at most
350 ps, so that it balances with the MAC's port registers. The measured
figures are in the run records.

Resets
------

``rst_core_n`` and ``rst_cfg_n`` may be driven asynchronously; each enters a
two-flop synchronizer. The clocks must run while a reset is asserted, and the
minimum lengths in :doc:`interface` must be met. A reset of one domain alone
is allowed and its effects are specified.

Port budgets
------------

All budgets count from the mean clock arrival at the block's registers.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Budget inside the block
   * - ``cmp_valid``, ``cmp_data``, ``ms_tick``
     - clk_core
     - input delay 500 ps
   * - ``qry_valid``, ``qry_data``
     - clk_core
     - input delay 560 ps
   * - ``cmp_ready``, ``cmp_done``, ``cmp_done_station``, ``qry_ready``,
       ``rsp_valid``, ``rsp_data``
     - clk_core
     - output delay 625 ps
   * - ``s_axi_*``
     - clk_cfg
     - input and output delay 1.25 ns

Inputs are characterized with a ``BUFx4_ASAP7_75t_L`` driver and outputs with
a 4 fF load.

Pins
----

The completion and query links are on the east edge (queries on the upper
half, completions on the lower), facing the MAC. AXI4-Lite and ``ms_tick`` are
on the north edge. Resets and scan are on the west edge. Pin positions are in
the LEF abstract.

Power
-----

The block's supply is a mesh on M8 and M9 over the whole block: straps
2.0 um wide on a 10.8 um pitch for each rail, with VDD and VSS alternating
5.4 um apart. M7 repeats M6's 5.4 um pitch, and M5 and M6 straps cover the
SRAMs' M4 supply pins. The SoC feeds the block on M9 only.

The static drop budget of the block is 3% of the supply per rail, with
2.5 mW per SRAM macro at full activity. The drops of the levels add, so the
SoC's own grid down to the block's M9 must stay within what remains of its
budget.

Feed points. The block's drop is measured with the SoC's bumps on a square
grid 50 um apart for each rail, the VSS grid shifted by 25 um in both
directions from the VDD grid, which starts 25 um from the die's southwest
corner. Each bump feeds the crossing of its rail's M9 and M8 straps nearest
to it. On the 201.204 x 154.710 um die this gives 12 points a rail:

.. list-table::
   :header-rows: 1

   * - Rail
     - x on M9 (um)
     - y on M9 (um)
   * - VDD
     - 21.060, 75.060, 129.060, 172.260
     - 21.060, 75.060, 129.060
   * - VSS
     - 48.060, 102.060, 145.260, 188.460
     - 48.060, 102.060, 145.260

The points are every combination of the listed x and y. Sign-off's power
sources are generated from the floorplan's straps by ``make feed-points``
and committed as ``signoff/agave_rce.feed.toml``. An SoC whose bumps stand
further apart, or off these crossings, must run the block's drop again at
its own points.

At these points, with the sustained workload's activity (66.2 mW in all,
the SRAMs at the power that their views and the specification give), the
block's static drop is 1.643% of the supply (11.5 mV), in the sign-off run
recorded as the layout of the frozen RTL after its timing ECO. That leaves
1.357% of the 3% budget for the SoC's grid down to the block's M9.

Routing layers
--------------

Signals use M2 to M7. M8 and M9 inside the outline carry only the block's
power mesh. The SoC may route over the macro on layers above M9 only.

Scan
----

Eight scan chains run from ``scan_in[i]`` to ``scan_out[i]``, each within one
clock domain. Shift them with ``scan_en`` and ``test_mode`` at 1 and both
clocks at 10 ns. ``scan_en`` and ``test_mode`` must be 0 in functional mode.
