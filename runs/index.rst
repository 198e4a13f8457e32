Agave-RCE runs
==============

One row per run that decided something. Slack is in ns at the slow corner in
mode ``func``; overflow is global-route overflow; area is standard-cell area
without fill.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS
     - TNS
     - Hold WNS
     - Overflow
     - DRC
     - Cell area (um2)
   * - :doc:`2026-12-25-size-and-place` (``LANES`` 8)
     - before ``b63c15c``
     - detailed placement
     - +0.145
     - 0
     - not run
     - not run
     - not run
     - not recorded
   * - :doc:`2026-12-25-size-and-place` (``LANES`` 4)
     - ``f930753``
     - detailed placement
     - +0.061
     - 0
     - not run
     - 0 (trial)
     - not run
     - 8,444
   * - :doc:`2026-12-25-first-pass`
     - RTL before ``d4d05af``
     - GDS and full sign-off
     - +0.036
     - 0
     - +0.003 (FF)
     - 0
     - 0 (router), drc passed
     - 9,120
   * - :doc:`2026-12-26-frozen-rtl`
     - ``ca6cc51`` RTL, ``d858abd`` flow
     - GDS and full sign-off, FAIL
     - +0.046
     - 0
     - -0.0001 (FF)
     - 0
     - 0 (router), drc passed
     - 8,905
   * - :doc:`2026-12-26-frozen-rtl`, after ``make eco``
     - ``5fcffcb``
     - GDS and full sign-off, PASS
     - +0.045
     - 0
     - +0.004 (FF)
     - 0
     - 0 (router), drc passed
     - 8,919
   * - :doc:`2026-12-26-clean-checkout`
     - ``0230636``
     - ``make signoff`` from a clean checkout, stopped in the ECO's route
     - +0.046 (flow, before the ECO)
     - 0
     - -0.004 (FF, flow, before the ECO)
     - 0
     - 0 (router, before the ECO); drc not run
     - as :doc:`2026-12-26-frozen-rtl` before the ECO
   * - :doc:`2026-12-26-clean-checkout`, full sign-off of the frozen RTL's
       ECO layout under the new limits
     - ``d1a1b3d``
     - full sign-off, PASS (30 checks)
     - +0.045
     - 0
     - +0.004 (FF)
     - 0
     - 0 (router), drc passed
     - 8,919
   * - :doc:`2026-12-26-release-1.0`, ``make release`` from a clean
       checkout
     - ``6ba6a33``
     - full sign-off, PASS (30 checks), ``--release`` PASS, own and
       hand-off checks passed
     - +0.045
     - 0
     - +0.004 (FF)
     - 0
     - 0 (router), drc passed
     - 8,919
   * - :doc:`2026-12-26-eco-held-wiring`, ECO route with held wiring
     - ``209e7e4`` (runs 3 and 4), sign-off on ``16572bc``
     - ECO route of the cleared nets only, spliced; sign-off of the layout
       checks, FAIL (drc, routing, electrical)
     - +0.037
     - 0
     - +0.004 (FF)
     - 0
     - 0 (router), drc failed: 334 corner spacing markers
     - 8,919
   * - :doc:`2026-12-27-release-1.0-power`, power by group and clock
       network of release 1.0's layout
     - ``6ba6a33``
     - measurement of the released layout, no flow stage
     - +0.045
     - 0
     - +0.004 (FF)
     - 0
     - 0 (router), drc passed
     - 8,919
   * - :doc:`2026-12-27-power-recovery`, release 1.1's flow from an empty
       flow folder, ECO and leakage swap
     - ``065e0d2`` flow, ``68c637b`` ECO
     - GDS after the ECO and the leakage swap, full sign-off ``SIGNOFF PASS``
     - +0.015
     - 0
     - +0.005 (FF)
     - 0
     - drc passed; 1,822 router markers after the ECO's reroute
     - 8,526
   * - :doc:`2026-12-27-release-1.1`, release 1.1's ``make release`` from a
       clean checkout, three unfinished attempts
     - ``1ccc86e``
     - not finished from an empty folder: the first cut off in the ECO's
       route, the second stopped there; the third, going on from the
       second's build, rebuilt ``views/`` byte for byte and gave
       ``SIGNOFF PASS`` with the figures of ``runs/signoff.csv``
     - +0.015 (third attempt's sign-off)
     - 0
     - +0.005 (FF)
     - 0
     - drc passed; 1,822 router markers after the ECO's reroute
     - 8,526
   * - :doc:`2026-12-27-release-1.1`, release 1.1's ``make release`` from a
       clean checkout, fourth attempt (the release)
     - ``c53103f``
     - GDS after the ECO and the leakage swap, ``SIGNOFF PASS``,
       ``signoff run --release`` passed, own checks and view checks passed;
       ``views/`` rebuilt byte for byte
     - +0.015
     - 0
     - +0.005 (FF)
     - 0
     - drc passed; 1,822 router markers after the ECO's reroute
     - 8,526
