Agave-RCE design review
=======================

The plan was reviewed against the requirements before any design work, by
working concrete cases through it: area and pin counts against the
floorplan, timing budgets across boundaries and corners, the clock and power
plans, and the block's own hazards. Each finding below was shown with a failing
case, and the plan was fixed. A second review of the plan added S1 to S4.
S5 was found by the first sign-off run and changes the architecture; its own
review follows the tables. The plan of release 1.1 had a review of its own
(P1 to P6), at the end. The last column names the bench run, the check or the layout run
that covers the case; bench runs are named by their plusargs.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 32 9 30 24

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - With ``qry_ready`` low in phase 0, a query presented in phase 0 is
       accepted a cycle later and answered 8 cycles after the request, over
       the bound of 7.
     - serious
     - Queries read the station table in phases 3 and 0, ``qry_ready`` is
       high whenever no query waits, and latency counts from the first cycle
       of ``qry_valid``. The latency is 5 to 7.
     - bench ``test=queries``: queries presented in each phase, idle and
       loaded; ``query_latency`` in ``test=workload``
   * - R2
     - 10 attempts and 10 successes give a ratio of 4096, which wraps to 0 in
       12 bits, so the best loss-free rate loses probability every refresh.
     - serious
     - The ratio is 4095 when successes reach attempts, and an entry with
       more successes than attempts counts as successes equal to attempts.
     - bench ``test=hazards``: s = a, s > a, s = 0; mutants on the clamp
   * - R3
     - Event counters in clk_cfg sample every second core edge, so a
       one-cycle core pulse on the other edge parity is never counted.
     - serious
     - Event counters are clk_core registers read by AXI over timed paths.
       No one-cycle core pulse crosses, and core acknowledges are levels.
     - bench ``test=resets``: counters against the model after core resets
       released on both edge parities
   * - R4
     - With the clk_cfg reset alone in traffic, queries are answered from a
       rate table in reset and refreshes rank from zero weights.
     - serious
     - ``CONTROL.ENABLE`` resets to 0 and stops queries, refreshes and
       commands. Completions continue.
     - bench ``test=resets``: clk_cfg reset alone in mid-traffic, both resets
       released in each order; ``test=enable_parity``: ENABLE 0 in
       mid-traffic
   * - R5
     - A gated register group whose enable is idle during reset (the
       millisecond count, the scan pointer) keeps its old value through a
       core reset.
     - serious
     - Every clock gate's enable is the group enable OR the domain's reset.
     - bench ``test=resets`` from random start states (gate-level runs);
       four-state reset simulation
   * - R6
     - 90 ps from the southwest port plus about 300 ps of LVT tree exceed the
       350 ps insertion cap.
     - serious
     - Clock buffers are SLVT, 90 ps to the spine and 240 ps for the tree at
       SS, clock wire model at M5 and M6 values.
     - insertion delay script on the routed block at every corner
   * - R7
     - A hand-built trunk over about 70 clock gates leaves the gated branches
       unbalanced, 84 ps of skew against the 80 ps cap.
     - serious
     - The tree builder makes the whole tree from the port; skew is measured
       on every sink, gated leaves and SRAM clock pins included.
     - skew script on the routed block at SS and FF
   * - R8
     - At ``LANES`` = 4 the probability is not ready for a write at *m*\ +9.
     - moderate
     - The write offset *W* depends on ``LANES`` (9 at 8 and 16, 13 at 4),
       and the hazard rules are stated in *W*.
     - bench ``test=hazards`` at ``LANES`` = 4 (*W* = 13), with a second
       model at *W* = 9 on the same stimulus
   * - R9
     - A station-table parity error is rewritten with good parity by the next
       refresh, so a corrupted slot map is used silently.
     - moderate
     - The refresh checks parity, writes neither row on an error, and counts
       it. Queries answer the fallback chain until the station is
       initialized.
     - bench ``test=enable_parity``: parity errors injected with ``STA_CMD``
       on each word
   * - R10
     - A synchronizer with asynchronous assertion drives synchronous-reset
       flops at an arbitrary time, so flops near the root reset a cycle early.
     - moderate
     - Two plain flops; assertion and release are on the clock, and the reset
       tree is timed.
     - sign-off timing of the reset paths; bench ``test=resets`` and
       ``test=command_resets`` at every cycle offset of a command
   * - R11
     - With ``scan_en`` held by case analysis in the flow, OpenSTA times no
       edge through the clock gates and shift-mode hold is repaired nowhere.
     - moderate
     - The flow's SDC leaves ``scan_en`` and ``test_mode`` free; only the
       sign-off modes hold them.
     - sign-off slack in mode ``shift``
   * - R12
     - "Ready low in phase 0" alone accepts records in phases 1, 2 and 3 of
       one slot with one read to serve them.
     - minor
     - Ready is high in phases 1 to 3 only while no accepted record waits.
     - bench ``test=queries``: a record held valid from every phase
   * - R13
     - 175 x 135 um gives 53% at the estimated area, and scan flops add about
       2.5 points after the floorplan.
     - minor
     - Core of about 177 x 136 um, with every flop counted at its scan flop's
       area.
     - floorplan check in CI

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 32 9 30 24

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - A probe count shared by all stations probes only one station when 16
       stations are served in turn at a period of 16; the others never leave
       slot 0.
     - serious
     - Each query is a probe query with probability 2\ :sup:`-k` from a
       31-bit LFSR stepped per accepted query; seed, polynomial and
       comparison are in the specification and the model.
     - bench ``test=sampling``: 16 stations round robin, each probed at
       between half and twice the nominal rate (10 to 22 times in 256
       queries)
   * - S2
     - Six-bit counts cannot carry a block ack of up to 1,024 MPDUs;
       saturating both fields reports a half-lost rate as perfect.
     - serious
     - The interface requires the MAC to shift attempts and successes right
       by the same amount until the attempts fit.
     - bench ``test=hazards``: scaled large aggregates within 3% of the true
       ratio
   * - S3
     - A 40 ps arrival difference between the two clock ports breaks
       crossing paths repaired to zero hold slack, and block sign-off cannot
       see it.
     - serious
     - The integration notes allow at most 20 ps between the clock ports,
       and the SDC adds it to the setup and hold uncertainty between the
       clocks in both directions.
     - sign-off timing of the paths between the clocks
   * - S4
     - The clk_cfg reset clears the rate table under queries and refreshes
       already in flight, so a response carries rate code 0 and a refresh
       writes a false ranking.
     - serious
     - The clk_cfg reset clears ``CONTROL.ENABLE`` first and the rest of the
       configuration only after 12 cycles of internal reset, longer than the
       longest core pipeline. The minimum reset length includes the delay.
     - bench ``test=resets``: clk_cfg reset with queries in flight
   * - S5
     - A station read command takes the station's refresh slot, so every
       monitoring read lowers the sustained refresh rate: three reads in a
       28,000-cycle workload gave a refresh interval of 4.002 cycles against
       at most 4.
     - moderate
     - A read captures the rows as the scan reads them and the station's
       refresh goes ahead in the same slot. Only an init takes the place of
       a refresh.
     - bench ``test=workload``: ``REFRESH_COUNT`` against the model and
       ``refresh_interval``, with reads in the window; ``test=hazards``,
       ``test=enable_parity`` and ``test=command_resets``: responses and
       ``STA_DATA`` against the model; ``test=hazards``: bursts around read
       commands at every offset from *m*\ -13 to *m*\ +2.
       With S5 reverted these four runs fail (see below);
       ``test=registers`` still passes.

Review of S5
------------

The RTL of the refresh controller, schedule, tiles, ingest snoop and register
file, the reference model and the bench were read against the requirements
and the specification, and all 11 bench runs were simulated with Verilator on
the frozen RTL and on five variants: S5 reverted in full, only the due test
reverted, only the parity count reverted, the read's statistics request
dropped, and the RTL with the model of ``ca6cc51``.

- A read no longer blocks the due test or the parity count; only an init
  does. It adds no SRAM access beyond its refresh's own, so the memory
  schedule has no new port conflict. One command is active at a time, and a
  core reset re-runs a command in flight. No case was found in which a read
  or a refresh is lost, doubled or returns stale data.
- S5 reverted in full, or only its due test, fails ``test=workload``
  (``REFRESH_COUNT`` one short of the model), ``test=hazards`` (two seeds),
  ``test=enable_parity`` and ``test=command_resets``. Reverting only the
  parity count fails ``test=enable_parity``; dropping the read's statistics
  request fails the ``STA_DATA`` checks of ``test=hazards`` and
  ``test=enable_parity``.
- The bench sent completion bursts around refreshes and inits but not
  around a read, and ``test=command_resets`` issued a read only at every
  third offset. ``test=hazards`` now sends a burst around a read at each
  offset from *m*\ -13 to *m*\ +2 of the read's statistics read *m*,
  checks that one record is written at *m*\ -2 and one at *m*\ +2, and
  compares ``STA_DATA`` and the event counters with the model, then reads
  the station again at its next visit. ``test=command_resets`` runs a read
  and an init at every one of its 56 offsets in both reset domains and
  fails unless each operation meets every command stage. With S5 reverted,
  both ``test=hazards`` seeds fail in the new read section; two model
  mutants that take ``STA_DATA`` after the *m*\ +2 write or before the
  *m*\ -2 write fail at the first read, where the earlier bench caught one
  by chance and passed the other in 10 of 11 runs.
- The model updates all ``STA_DATA`` words at the statistics read, while the
  RTL captures the station-table words a cycle after its read and the
  statistics words a cycle after theirs. The bench reads ``STA_DATA`` only
  after busy clears, where both agree; the interface now says that the
  words are a mix of rows while the command is busy.
- The interface gained the outcome of a read command meeting completions of
  its station, and the specification now states the conditions of the
  sustained refresh rate (no init and no parity skip in the window).
- The bench of the freeze commit ``ca6cc51`` fails 5 of 11 runs, since the
  model followed S5 only at ``6d5d8b6``; the specification records this.

Review of release 1.1
---------------------

Release 1.1 recovers power in release 1.0's outline without touching the
function, the interface or the netlist of synthesis. Its plan was first
written as area and power recovery and became power recovery after P1 and
P2.

.. list-table::
   :header-rows: 1
   :widths: 5 32 9 30 24

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - P1
     - Another mapping that removes about 9,400 cells gives about 48.9% at
       the floorplan in the fixed core, so the floorplan check (52% within
       one point) fails, while the requirements hold the starting
       utilization at 52%.
     - serious
     - Synthesis settings and netlist stay as in release 1.0, so the
       floorplan still reports 52.0%. Area recovery by mapping is left to a
       derivative with its own outline.
     - run record ``runs/2026-12-27-power-recovery.rst``: synthesis netlist
       compared with release 1.0's; run record
       ``runs/2026-12-27-release-1.1.rst``: the release run's netlist
       compared with ``make synth`` of release 1.0's commit;
       floorplan check in CI
   * - P2
     - The mapping item asked for timing-driven mapping at 1.25 ns with
       fast adders, which release 1.0 already does (the flow's own ABC
       speed script with the parallel-prefix adder map), so the area target
       had nothing to work with.
     - serious
     - Mapping item removed; the targets are total power, clock power and
       hold buffers.
     - none needed
   * - P3
     - The ``HB`` delay cells match the platform's ``*xp*`` don't-use
       pattern, which was set for poor pin access, and the ECO's route
       already stops on a pin-access error (DRT-1231); lifting the pattern
       for every stage also changes the mapping.
     - serious
     - Delay cells are allowed at the hold repair after the tree alone, and
       kept only when a routed trial shows no pin-access stop and no DRC
       marker on them.
     - run record ``runs/2026-12-27-power-recovery.rst``: the detailed route's
       log and DRC report, and sign-off's ``drc`` and ``routing``
   * - P4
     - The chains are stitched after the first global placement, before
       the gate split and the tree, so no clock leaf exists to order by,
       and chain 7 holds all 1,255 clk_cfg flops, so balancing chain
       lengths within a domain cannot shorten the shift.
     - moderate
     - Stitch again after the tree, by leaf within each chain's members,
       and count leaf changes rather than chain length. The final chain
       trace enforces one domain a chain, chain 7 on clk_cfg, both ends in
       the west quarter of the chain's span and no port-fed flop last.
     - ``make scan-shift`` on the final layout (leaf changes, chain rules,
       shift through every chain) and ``make scan-shift-selftest``
   * - P5
     - A Vt swap inside the timing ECO meets its full reroute, which in
       release 1.0 took up to 2.89 ps of hold from endpoints near the
       margin, found only at sign-off.
     - moderate
     - Swap same-footprint masters as the last step on the ECO's routed
       database with no route, keep clock cells SLVT, then time setup at SS
       and hold at FF in both modes.
     - run record ``runs/2026-12-27-power-recovery.rst``: the swap's own timing,
       ``make final-timing`` and sign-off's ``slack``
   * - P6
     - The clock-tree check measures skew within each clock, so a gap
       between the two clocks' mean arrivals, on paths timed as synchronous,
       would go unseen once the buffers are resized.
     - minor
     - The check reports the gap at each corner and fails above 10 ps; the
       earlier clock is balanced with the smallest tree buffer, the size of
       most leaves.
     - ``make check-clock-tree`` on the final layout and
       ``make check-clock-tree-selftest`` (a 1 ps gap limit fails)
