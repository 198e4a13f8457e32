Sizing and first placement
==========================

Run of 2026-12-25 on the first complete RTL. It decided the number of refresh
lanes and showed that the RTL meets placed timing at the slow corner.

Sizing
------

The first synthesis counted the block at each ``LANES`` value. Two syntheses
were run: a trial with Yosys and ABC against the LVT SS Liberty (the RTL
work's own script, not committed), and the flow's synthesis as committed
(``make synth``: no ABC, empty adder map, LVT, RVT and SLVT). Cell counts
exclude the ten SRAM macros.

.. list-table::
   :header-rows: 1

   * - ``LANES``
     - Trial synthesis cells
     - Trial flops
     - Flow synthesis cells
   * - 4
     - 48,658
     - 7,653
     - 63,903
   * - 8
     - 57,782
     - 7,610
     - 77,032 (earlier RTL snapshot)
   * - 16
     - 80,615
     - 9,530
     - not run

The plan estimated about 50,000 cells at ``LANES`` = 8. Both syntheses put 8
well above that, and 4 is nearest in both, so ``LANES`` = 4 with *W* = 13 is
the top's default. The function is unchanged: a refresh still takes one slot.
The flow's synthesis has about 30% more cells than the trial, because it maps
adders without ABC for speed. At ``LANES`` = 8 the refresh lanes were 8 x 3,090
cells of 77,042, the statistics tiles 8 x 2,150, the refresh controller
10,877, the chain builder 8,479, the register file 8,511 and the ranking tree
5,697.

The area is also above the plan's estimate of 5,500 um2. At ``LANES`` = 4 the
standard cells take 8,331 um2 with every flop counted at its scan flop's area,
and with the macros (7,022 um2) a core at 52% is about 196.6 x 150.1 um
against the plan's 177 x 136 um.

Placement
---------

``make place`` and ``make place-report`` on the committed flow, 8 threads.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Instances after synthesis
     - 63,913 (7,653 flops, 78 clock gates, 10 macros)
   * - Die, core
     - 200.88 x 154.44 um, 196.56 x 150.12 um (1.301:1)
   * - Utilization at the floorplan
     - 51.96%
   * - Placed cells
     - 60,660 (LVT 20.7%, RVT 57.8%, SLVT 21.4%)
   * - Setup, mode func, SS, ideal clocks
     - WNS +60.6 ps, TNS 0
   * - Trial global route
     - 15.1% used, no overflow (M2 32%, M3 27%)
   * - Scan chains
     - 7 x 914 flops on clk_core, 1 x 1,255 on clk_cfg

.. image:: img/place_lanes4.png
   :width: 600

The worst path starts at the phase counter in ``u_schedule``, which fans out
through two inverters (fanouts 36 and 40, 186 ps) to the first divider stage
of every lane. A copy of the phase register in each tile would take about
230 ps of buffering off this path. With positive slack before the clock tree
the RTL was left as it is. The worst clk_cfg paths are the AXI read data from
the core's synchronized reset through the read multiplexer, at +292 ps.

``signoff run --early`` on the detailed-placed database passed lock,
placement (taps), exceptions, constrained and sdc in both modes.

Not checked in this run: hold, the clock tree, routing, and the shift-mode
unconstrained endpoints, which the flow's check skips because OpenSTA passes
no edge through a clock gate whose test enable is held at 1.
