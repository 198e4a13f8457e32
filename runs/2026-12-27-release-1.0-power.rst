Release 1.0: where the power goes
=================================

Measurements of 2026-12-27 on the layout of release 1.0 (commit ``6ba6a33``),
as its clean-checkout ``make release`` built it
(:doc:`2026-12-26-release-1.0`). Nothing was rebuilt. The power figures are
sign-off's, from that run's ``report.json``. The clock network was counted
by ``scripts/report_clock_network.tcl`` (``make clock-census``) on the
ECO's ``6_final.odb`` with sign-off's TT parasitics and the activity of its
power run, so its groups repeat sign-off's to the last digit.

Power by group
--------------

Sign-off reads power at TT on the sustained workload (``test=workload``).

.. list-table::
   :header-rows: 1

   * - Figure
     - mW
   * - ``power_mw``
     - 66.229
   * - ``macro_power_mw`` (ten SRAMs at 2.5 mW each at full activity, scaled by the workload)
     - 48.021
   * - ``clock_power_mw``
     - 6.129
   * - ``sequential_power_mw``
     - 5.093
   * - ``combinational_power_mw``
     - 6.985
   * - ``internal_power_mw``
     - 33.073
   * - ``switching_power_mw``
     - 6.586
   * - ``leakage_power_mw``
     - 1.570

The SRAM share is fixed by the function, so the 18.2 mW outside the SRAMs is
what release 1.1 can work on. Of the leakage, 1.289 mW is in the SRAM model
and 0.28 mW in standard cells: 0.249 mW in SLVT, 0.027 mW in LVT and
0.004 mW in RVT cells. SLVT cells are 20.8% of the cells but leak nine tenths
of the standard cells' total, and 0.113 mW of that is in the clock network.

The clock network
-----------------

.. code-block:: text

   clock_network: clk_core reaches 6398 flops and 10 SRAM clock pins
   clock_network: clk_cfg reaches 1255 flops and 0 SRAM clock pins
   clock_network: clk_core buffer  level 9  BUFx16f_ASAP7_75t_SL       246
   clock_network: clk_core buffer  level 10 BUFx16f_ASAP7_75t_SL       518
   clock_network: clk_cfg  buffer  level 9  BUFx16f_ASAP7_75t_SL       113
   clock_network: clk_cfg  buffer  level 10 BUFx16f_ASAP7_75t_SL       229
   clock_network: 1257 buffers, 403.4 um2
   clock_network: 231 gates, 70.7 um2
   clock_network: 467 dummys, 42.4 um2
   clock_network: 3626 hold buffers
   Clock                  3.81e-03   2.21e-03   1.13e-04   6.13e-03  15.0%

Every tree buffer is ``BUFx16f_ASAP7_75t_SL``, the only cell of
``CTS_BUF_LIST``, but for one ``BUFx24`` at each clock port and one
``BUFx12f`` at the second level of clk_core. The 1,257 buffers are made of:

- 548 in the two main trees. The register net of clk_core has 2,790 sinks,
  clustered into 174 leaves of up to 20 sinks within 50 um, so a leaf
  buffer drives 16 flops on average. The H-tree above the leaves, the tree
  that reaches the 119 clock gates of clk_core, and clk_cfg's tree make up
  the rest.
- 583 below the 231 clock gates. The tree builder builds an H-tree below
  every gate, and it stops splitting only at 15 sinks, so a gate with 32
  registers in a 6 um patch gets three to five ``BUFx16f``.
- 94 trim buffers in front of early clk_core leaves (``CLOCK_LEAF_WINDOW_PS``
  of 40 ps), 2 balance buffers on clk_cfg, 10 SRAM clock buffers and 15 delay
  buffers of the tree builder.

The buffers draw 5.76 mW of the 6.13 mW: 3.49 mW of internal power and
2.17 mW of switching power on the nets that they drive. The main trees take
3.09 mW and the gated branches 2.09 mW.

The 465 unloaded inverters and 2 unloaded buffers are the tree builder's
dummy loads (``CTS-0207``): it hangs them on leaf nets to even out the load of
sibling leaves, 156 on the clk_core register tree and one to three on most
gated nets, in sizes from ``INVx1`` to ``CKINVDCx20`` and in all three
flavours. They draw 0.09 mW.

Scan chains and hold buffers
----------------------------

All 3,626 hold buffers are ``BUFx2_ASAP7_75t_R`` (264.3 um2): 3,182 from
the repair after the tree, 294 after global routing and 150 from the ECO.
Sorting the hold buffers after the tree by the pins that they feed gave
1,271 in front of SI pins alone, 326 in front of SI and other pins, 1,162 in
front of logic, 393 in front of SRAM inputs and 30 in front of D pins. The
chains were stitched by location after the first global placement, before
the tree existed, and they change clock leaf 3,912 times, where 969 changes
are the least that their leaves allow.

The chain trace that release 1.1 added finds two chains of release 1.0 that
do not end at the west end of their span, because the last row of their
band held flops only in the east: chain 0 ends at x = 82.6 um (span 7.4 to
184.5 um) and chain 7 at x = 123.7 um (span 85.9 to 163.6 um). Shift
simulation passed, since the scan ports reach any position.

What it means for release 1.1
-----------------------------

- The leaf buffers and the gated branches are where the clock power is, and
  both drive a few flops each with the largest buffer.
- The dummy loads can go.
- Most of the hold buffers come from the chain order and from skew between
  leaves, so ordering the chains by leaf after the tree removes the larger
  part.
- The standard cells' leakage is 0.28 mW at TT, so swapping SLVT cells can
  save at most a few tenths of a milliwatt.
