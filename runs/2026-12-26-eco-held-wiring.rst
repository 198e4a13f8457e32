ECO route with held wiring: a trial
===================================

Runs of 2026-12-26, the third attempt at an ECO route that routes only what
the ECO changed (the first two are in :doc:`2026-12-26-clean-checkout`).
The ECO's detailed route stops with DRT-1231 when the router rips up a
routed net that the ECO did not touch, inside a window that one of the
net's ``SDFHx1`` M2 pin bars enters by a few nanometres. This trial keeps
the router from ripping up any such net: in a scratch session read from the
patched block's DEF, every routed net that the ECO did not clear is made
special, with its wiring as fixed special shapes, and only the cleared nets
are routed. ``make eco`` does not use it; ``make eco-held-trial`` runs it
(``flow/eco_held``, ``scripts/eco_held_def.py``). In run 4 the second round
routed the cleared nets with no violation, and the splice of that wiring
into the patched block gave a routed layout whose sign-off is below.

Every run below started from the same routed block as the signed-off ECO
(the flow's ``6_final.odb``, whose netlist and DEF the clean-checkout runs
rebuilt byte for byte), and the ECO's repair did the same as in
:doc:`2026-12-26-frozen-rtl`: 174 cells added, resized or moved, and their
341 nets cleared.

What was run
------------

.. list-table::
   :header-rows: 1

   * - Run
     - Nets routed
     - Held nets (shapes)
     - Violations after each pass
     - End
   * - 1: cleared nets only, no RECT patches held
     - 341
     - 66,761 (1,227,584)
     - 687, 68, 38, 18, 13, 13
     - stopped by hand in the seventh pass to free memory for the
       clean-checkout run's route
   * - 2: also the nets whose wiring crosses a changed cell on M1 or M2
       (489), 16 passes at most
     - 830
     - 66,272 (1,286,347)
     - 3,722, 547, 321, 36, 28, 28, 16, 16, 13, 13, 12, 12, 12, 12, 12
     - 12 violations at the last pass (below); 42 minutes at 4 threads
   * - 3: the nets whose wiring crosses a changed cell or a pin of a
       cleared net (1,954), RECT patches held, the committed scripts
     - 2,295
     - 64,807 (1,189,818 with patches)
     - 8,231, 1,488, 1,054, 102, 59, 49, 49
     - ended by the kernel's out-of-memory killer in the eighth pass, while
       the clean-checkout run's full reroute took 27 GB beside it
   * - 4: ``make -o final eco-held-trial NUM_CORES=8`` on commit
       ``209e7e4``, round 0
     - 2,295
     - 64,807 (1,189,818 with patches)
     - 8,231, 1,488, 1,054, 102, 59, 49, 49, 37, 37, 34, 34, 34, 34, 34
     - 34 violations, all on cleared nets; 12 held nets named in them
       released; 44 minutes at 8 threads beside the release run's sign-off
   * - 4, round 1
     - 2,307
     - 64,795 (1,188,045 with patches)
     - 8,380, 1,476, 974, 112, 20, 12, 9, 9, 0
     - clean; 19.3 minutes of detailed route and 23.5 minutes for the
       round, at 8 threads and alone on the machine for most of it

Runs 1 and 2 ran earlier copies of the scripts. Runs 3 and 4 ran the
committed ones; run 4's first session, with the repair moved into
``flow/eco_repair.tcl``, cleared the same 2,295 nets and wrote the same
patched DEF as run 3. Runs 3 and 4 gave the same violation counts, pass for
pass, as far as run 3 went, at 4 and at 8 threads.

What it showed
--------------

- No DRT-1231 in any run, over 6, 15, 7, 14 and 9 passes. With every
  untouched net held, the router never rips one up, so the stop that ends
  every ECO route of the routed block does not occur.
- The scratch session takes 15 to 20 GB at 4 threads, against 25 GB for the
  full reroute at 12, and its first pass still sweeps the whole block (6 to
  11 minutes at 4 threads beside the clean-checkout run); later passes work
  only where violations are and take seconds to minutes.
- In rounds that do not converge, the violations that stay are between a
  cleared net and a held one, at the pins of cells that the ECO did not
  move. Run 2 ended with these:

.. code-block:: text

   violation type: Short
       srcs: net:rate_table\[650\] net:u_chain/_01013_
       bbox = (156.8110, 93.2940) - (156.8290, 93.3120) on Layer M2
   violation type: Short
       srcs: net:u_chain/_01345_ net:u_chain/net5083
       bbox = (158.0530, 103.8240) - (158.0990, 103.8420) on Layer M2
   violation type: Short
       srcs: net:u_chain/net5049 net:u_regs/_00029_
       bbox = (112.4280, 95.1390) - (112.4460, 95.2270) on Layer M3
   violation type: Metal Spacing
       srcs: net:u_chain/_04352_ net:u_chain/net5276
       bbox = (120.9100, 98.6760) - (120.9110, 98.6850) on Layer M2

  Eight of the twelve are these four places. The first lies between pins C
  (``_01013_``, cleared) and A1 (``rate_table[650]``, held) of the AO221x1
  ``u_chain/_09758_``, 36 nm apart, which reads as the held net's M2 access
  to A1 leaving the cleared net no legal access to C. The other four name
  two held nets only (``g_tile[6]`` lane ``net4802`` against
  ``tile_partner_probability[43]``, a spacing and three end-of-line
  keep-outs of 1 nm). The routed block had no violation, so these come
  from holding the wiring as separate special shapes, probably because the
  router then checks a net's segments and vias without merging them.
- Clearing more nets around the touched pins (runs 3 and 4) gave the
  router more to route and more violations in the early passes, and left
  34 after 14 passes, all on cleared nets; with the RECT patches held, none
  was between held nets only.

The splice and the spliced layout
---------------------------------

Run 4's last steps were run by hand with the scripts since committed
(``scripts/eco_held_def.py routes``, ``flow/eco_held/splice.tcl``, then the
stock ``do-6_report do-gds`` for the flow variant ``eco_held``); ``make
eco-held-trial`` now runs them after a clean round, but that sequence has
not been run as one command. The splice read the
wiring of the 2,307 cleared nets from the scratch session's DEF and wrote
it into the patched block with OpenROAD's wire encoder (1.6 minutes), then
placed fill and reported the flow's slack on its own extraction:

.. code-block:: text

   splice: wiring of 2307 nets spliced
   splice: after, slow setup worst 37.5 ps, hold worst 24.9 ps
   splice: after, fast setup worst 257.2 ps, hold worst 4.3 ps

The full reroute of the release gave +44.9 ps and +3.6 ps on the same
reading. The final report and GDS took 5.6 minutes. The final netlist
equals the release's byte for byte, since the repair is the same and only
the wiring differs.

Sign-off of the spliced layout was run from a separate clone of commit
``16572bc`` whose ``build/`` pointed at the variant's results, with the
checks that judge the layout (``signoff run --only placement,size,
structure,grid,macros,crossings,equiv,parasitics,electrical,slack,corners,
lvs,exceptions,clocks,constrained,sdc,power,drc,gatesim,ir,routing,goals``;
``rebuilt`` and ``record`` were left out since the committed views and
figures are the release's). It took 12.6 minutes and gave
``SIGNOFF FAIL``:

.. code-block:: text

   FAIL  electrical   7 of 13 items passed, 136 s
           fail slew/func/SS: 4 pins over; worst g_tile[4].u_tile/g_lane.u_lane/_5159_/B 0.3582 ns (at most 0.32), place4816/A 0.3565 ns (at most 0.32)
   PASS  slack        36 of 36 items passed, 141 s
   PASS  lvs          7 of 7 items passed, 207 s
   FAIL  drc          3 of 5 items passed, 618 s
           fail rule/M2.S.6: 97 of 'Min. corner-to-corner spacing between two M2 : 20nm' at (148.17, 101.11) in agave_rce, ... and 94 more
           fail rule/M3.S.6: 237 of 'Min. corner-to-corner spacing between two M3 : 20nm' at (145.25, 99.92) in agave_rce, ... and 234 more
   FAIL  routing      4 of 7 items passed, 753 s
           fail rules/Corner_Spacing/M2: 234 in build/so-held/routing/violations.txt: clknet_2_1__leaf_clk_cfg_regs and u_regs/net4196 at 136.505 77.661 um, ...
           fail rules/Corner_Spacing/M3: 559 in build/so-held/routing/violations.txt: cfg_refresh_interval[6] and cmd_map[31] at 163.395 74.041 um, ...
           fail rules/Corner_Spacing/M4: 7 in build/so-held/routing/violations.txt: ...

``goals`` also failed, only because ``bench`` was left out and its figures
were missing. Setup was +37.5 ps and hold +4.33 ps at FF (the release:
+44.9 ps and +4.17 ps), power 66.221 mW, and the static drop 1.643%.

Two faults therefore stand between the trial and an ECO stage:

- Corner-to-corner spacing. The router reported no violation, yet sign-off
  found 800 corner spacing pairs (334 markers of the kit's deck in the 68
  windows it ran on), each between a cleared net and one that was held,
  clock nets among the held ones. The router appears not to apply the
  corner spacing rule between its own wiring and fixed special wiring. The
  cause was not read further.
- Slew. One cleared net, ``net4808`` (eight pins, in the ``g_tile[4]``
  lane), came out longer around the held wiring and reaches 0.358 ns at
  four pins against the limit of 0.32 ns. The trial runs no electrical
  repair after its route, where an ECO stage would.

What is left
------------

The trial shows that holding the untouched wiring removes DRT-1231 and
lets the router finish the cleared nets (23.5 minutes for the clean round,
against 77 for the full reroute), but its layout fails sign-off on corner
spacing and on one net's slew. ``make eco`` therefore keeps the full reroute
of every signal net, and the README lists the ECO route as open. The next
steps are to find why the corner spacing rule is not met against held
wiring (a check of the spliced block by the router's own rule check, or
holding the wiring in another form), to add a slew and load repair with a
last reroute of what it changes, and to start a round from the nets that
the previous round released, which would have saved round 0 here.
