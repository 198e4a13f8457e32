Agave-RCE integration notes
===========================

Agave-RCE is delivered as a hard macro, ``agave_rce``, for placement three
times in the SoC, once per radio. This note gives you what you need to place,
connect, time and power it. Ports and registers are in :doc:`interface`.

Hand-off views
--------------

Release 1.1 is commit ``c53103f``. Its views are the ones that
``make release`` wrote from a clean checkout of that commit, after the
layout signed off and passed ``signoff run --release`` (run record of
release 1.1's make release). Release 1.1 keeps release 1.0's outline, pins,
macros, power grid and feed points, so its views drop into the place of
release 1.0's (commit ``6ba6a33``). ``views/`` holds release 1.1's abstract
and timing models, which that run rebuilt byte for byte.
``make handoff`` writes every view from the layout after the timing ECO
and the leakage swap into ``build/handoff`` and then checks them
(``make check-handoff``). Each timing model and each mode's constraints are
written in an OpenROAD session of their own, with one corner loaded. The
abstract and the timing models are also committed in ``views/``, and
sign-off compares them with the ones just built.

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Notes
   * - Layout
     - ``agave_rce.gds``
     - The SRAM cells are empty: the kit gives ``fakeram_256x64`` as LEF and
       Liberty only, so you must merge the memory layout at the SoC.
   * - Abstract
     - ``agave_rce.lef``
     - Signal pins on M4 on the east and west edges, and on M5 on the north
       edge and for the two clock ports on the south edge. M1 to M8 are
       obstructed but for a track beside each pin, and M9 but for its
       supply straps, which are the VDD and VSS pins.
   * - Timing models
     - ``agave_rce_ss.lib``, ``agave_rce_tt.lib``, ``agave_rce_ff.lib``
       (mode func), ``agave_rce_shift_ss.lib`` (mode shift)
     - The block's 5% OCV is already in every figure, so you must not derate
       the ``agave_rce`` cell again.
   * - Netlists
     - ``agave_rce.v``, ``agave_rce_lvs.v``
     - The first has no fill, decap or tap cells. The second keeps decap and
       tap cells and has supply pins, for LVS at the SoC.
   * - Parasitics
     - ``agave_rce.spef``
     -
   * - Constraints
     - ``agave_rce_func.sdc``, ``agave_rce_shift.sdc``
     - Plain SDC with every figure resolved. The port budgets name a register
       with ``-reference_pin``, so they apply to the netlist, not to the
       timing model.

The timing models have these limits, which you must cover at the SoC:

- Each output arc carries the latest clock-to-output only. The earliest
  arrival at an output is up to 291 ps sooner at SS (``qry_ready``), so a
  hold check at the SoC against the model is optimistic. Use the netlist and
  parasitics for hold on the block's outputs.
- The shift model has arcs on only part of the chains. OpenSTA leaves the
  registers behind a clock gate untimed when the gate's test enable is held
  high, as it is in shift. The block's own sign-off times them.
- Setup and hold at the inputs are single values at zero input slew, and
  clock-to-output is exact at the 4 fF load of the block's sign-off.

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
350 ps, so that it balances with the MAC's port registers. The timing models
carry the insertion in their clock-to-output, setup and hold figures, and the
constraints' header gives each clock's mean arrival at the registers, which
is what you balance against.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0
     - Release 1.1
   * - Mean arrival of clk_core at SS, TT and FF
     - 253.3, 202.6, 177.1 ps
     - 252.8, 200.5, 173.7 ps
   * - Mean arrival of clk_cfg at SS, TT and FF
     - 257.1, 206.8, 181.4 ps
     - 252.7, 199.9, 171.9 ps
   * - Largest insertion
     - 284.9 ps at SS
     - 279.3 ps at SS
   * - Power on the sustained workload
     - 66.2 mW
     - 62.93 mW

Release 1.0's figures come from its signed-off layout (run record of the
frozen RTL, rebuilt unchanged by release 1.0), release 1.1's from the
sign-off of its ``make release`` (run record of release 1.1's make
release), which equal those of the power recovery's layout run.

Resets
------

``rst_core_n`` and ``rst_cfg_n`` may be driven asynchronously, and each
enters a two-flop synchronizer. The clocks must run while a reset is
asserted. Hold ``rst_core_n`` low for at least 8 clk_core cycles and
``rst_cfg_n`` for at least 16 clk_cfg cycles. The two resets may be released
in either order, and a reset of one domain alone is allowed. What each reset
clears and what survives it is given in :doc:`interface`.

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
recorded as the layout of the frozen RTL after its timing ECO and again in
the sign-off of release 1.0. That leaves 1.357% of the 3% budget for the
SoC's grid down to the block's M9. Release 1.1 draws 62.9 mW on the same
workload and drops 1.593% (11.2 mV) at the same points, so the budget
left for the SoC is unchanged or larger.

Routing layers
--------------

Signals use M2 to M7. M8 and M9 inside the outline carry only the block's
power mesh. The SoC may route over the macro on layers above M9 only.

Scan
----

Eight scan chains run from ``scan_in[i]`` to ``scan_out[i]``, each within one
clock domain. Chains 0 to 6 hold 914 clk_core registers each and are not
inverted. Chain 7 holds 1,255 clk_cfg registers and its ``scan_out`` is
inverted, because every scan flop shifts through its inverting output and
the chain holds an odd number of them. Shift them
with ``scan_en`` and ``test_mode`` at 1 and both clocks at 10 ns, for at
least 1,255 cycles to flush every chain. Release 1.1 orders each chain by
clock leaf, which changes the order of the registers within a chain but
not the chains' members, lengths or inversion. ``scan_en`` and ``test_mode`` must
be 0 in functional mode.

Estimates
---------

The SRAM model has a typical view only, with its timing used at every
corner. The power of the SRAMs (2.5 mW each at full activity), their hold
requirement at the write-data inputs, and the static drop that follows from
them are therefore estimates.
