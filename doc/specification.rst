Agave-RCE specification
=======================

Agave-RCE is the rate control engine of one radio of a tri-band Wi-Fi 7 access
point. It keeps sampled transmit statistics for 256 stations, turns them into
success probabilities and throughput estimates, ranks each station's rates,
and answers every aggregate query of the MAC with a four-entry retry chain.
The SoC places three copies, one per radio.

The block is closed as one flat hard macro, ``agave_rce``, on ASAP7 at
800 MHz. It holds ten ``fakeram_256x64`` single-port SRAMs and about 50,000
standard cells. What is seen at the ports and registers is given in
:doc:`interface`; this document describes how the block produces it.

RTL freeze
----------

The RTL is frozen at commit ``ca6cc51`` of 2026-12-25. The outline is fixed
from the synthesized area at that point (see Floorplan). After the freeze an
RTL change needs a reason from a report, a review or a failing test, and the
reason is recorded with the change. The reference model and bench caught up
with that RTL at commit ``6d5d8b6``, which is the first commit whose bench
passes on the frozen RTL; the bench of ``ca6cc51`` itself fails 5 of its 11
runs, on the S5 change that its model did not yet follow.

Units
-----

.. list-table::
   :header-rows: 1

   * - Unit
     - Module
     - Clock
     - Function
   * - Completion ingest
     - ``rce_ingest``
     - clk_core
     - accepts completion records, sums the entries per slot and schedules
       the read-modify-write of the station's statistics row
   * - Statistics tile (8)
     - ``rce_stat_tile``
     - clk_core
     - one statistics bank, the completion update of its two slots, the
       snoop and bypass for those slots, and its refresh lanes
   * - Refresh lane
     - ``rce_refresh_lane``
     - clk_core
     - ratio, EWMA and throughput of one slot per cycle
   * - Refresh controller
     - ``rce_refresh_ctl``
     - clk_core
     - scan of the stations, due test, parity check, station commands and
       the station-table write-back
   * - Ranking tree
     - ``rce_rank_tree``
     - clk_core
     - best and second-best throughput slot and most reliable slot
   * - Sample scheduler
     - ``rce_sampler``
     - clk_core
     - next probe slot at refresh, and the probe decision of each query
   * - Chain builder
     - ``rce_chain``
     - clk_core
     - query pipeline from the station-table read to the response
   * - Register file
     - ``rce_regs``, ``rce_axi_slave``
     - clk_cfg
     - AXI4-Lite slave, configuration, rate table, station commands
   * - Wrappers
     - ``rce_sram_256x64``, ``rce_clock_gate``, ``rce_reset_sync``
     -
     - the SRAM macro, the ICG cell with its test enable, and the two-flop
       reset synchronizer

The number of refresh lanes is the parameter ``LANES`` of the top (4, 8 or
16). Bank *b* holds slots 2\ *b* and 2\ *b*\ +1. At ``LANES`` = 8 each tile has
one lane, which takes the tile's two slots in two consecutive cycles. At 16 a
tile has two lanes and one pass, and at 4 one lane serves two adjacent banks
in four passes. ``LANES`` was set from the first synthesis to come nearest
50,000 cells. It is 4, so *W* is 13 (see the run record on sizing).

Memories
--------

Both memories are built from ``fakeram_256x64``, a single-port SRAM with a
one-cycle read, no write mask and a registered output. The address applied in
a cycle is captured at the end of that cycle, and read data is available in
the next cycle. A cycle's access is named by the cycle in which its address is
applied.

The statistics memory is eight banks addressed by station. Bank *b* holds
slots 2\ *b* (bits 31:0) and 2\ *b*\ +1 (bits 63:32), so one station's 512-bit
row is one word of every bank, and all eight banks are read and written in the
same cycle. The station table is two banks holding one 128-bit row per
station. Both memories have whole-row writes only, so every write carries the
full row.

Slot schedule
-------------

A two-bit phase counter runs freely from the end of the core reset. The first
cycle out of reset has phase 0, and four consecutive cycles of phases 0 to 3
form a slot. Every SRAM access follows this schedule, so no access waits for
another and all latencies are fixed.

.. list-table::
   :header-rows: 1

   * - Phase
     - Statistics banks
     - Station table
   * - 0
     - completion read
     - query read
   * - 1
     - refresh read
     - refresh read, one slot ahead
   * - 2
     - refresh write
     - refresh write
   * - 3
     - completion write
     - query read

Completion path
---------------

A record accepted in cycle *c* is read in the first phase-0 cycle *r* after
*c*, so *r* - *c* is 1 to 3. ``cmp_ready`` is high only in phases 1 to 3 and
only while no accepted record waits for its read, so exactly one record is
taken per slot. Each tile captures its 64 bits in *r*\ +1, updates its two
slots in *r*\ +2 and writes the row in *r*\ +3 (phase 3). ``cmp_done`` is high
in the write cycle. The write is 4 to 6 cycles after acceptance.

The update of one slot uses the record's entries whose slot field names it and
whose attempt count is non-zero. For each such entry the success count is first
limited to its attempt count. The entries that name the same slot are summed,
giving increments *a* and *s* (at most 252 each). With stored counts *A* and
*S*:

1. If *A* + *a* > 1023, both stored counts are halved (shifted right by one)
   first, which keeps their ratio.
2. *A* becomes *A* + *a* and *S* becomes *S* + *s*, each saturated at 1023.
3. The probability field is unchanged.

A record for the same station in the next slot reads in *r*\ +4, after this
write, so consecutive records need no forwarding between them.

Refresh path
------------

The refresh controller scans the stations in order, one station per slot,
starting with station 0 in the first slot after the core reset and wrapping
after 255. For the station of slot *k* it reads the station-table row in phase
1 of slot *k* (cycle *t*), decides in *t*\ +1 whether the station is refreshed,
reads the statistics row in phase 1 of slot *k*\ +1 (cycle *m* = *t*\ +4),
writes the statistics row in phase 2 at *m*\ +\ *W*, and writes the
station-table row in phase 2 at *m*\ +\ *W*\ +4.

The refresh write offset *W* is the first offset of the form 1 + 4\ *j* after
the lanes' last probability result:

.. list-table::
   :header-rows: 1

   * - ``LANES``
     - Passes
     - *W*
   * - 4
     - 4
     - 13
   * - 8
     - 2
     - 9
   * - 16
     - 1
     - 9

Due test
   In *t*\ +1 a station is due when ``CONTROL.ENABLE`` is 1, no init command
   is carried out in this slot, the parity of both banks of the row is
   good, and either ``REFRESH_INTERVAL`` is 0 or the millisecond count minus
   the row's last-refresh time, modulo 2048, is at least
   ``REFRESH_INTERVAL``. A station that is not due leaves its refresh slots
   unused and neither row is written.

Parity
   Each station-table bank holds even parity over its 64 bits. While
   ``CONTROL.ENABLE`` is 1 and no init command is carried out in the slot, a
   row with a parity error in either bank is not refreshed, neither row is
   written, and ``PARITY_COUNT`` is incremented at the end of *t*\ +2. The
   row keeps its bad parity until software initializes the station again, so
   queries keep answering with the fallback chain (see below).

Refresh lane
   For each slot with stored counts *A*, *S* and probability *P*:

   - if *A* = 0, the new probability *P'* is *P*;
   - otherwise the ratio *R* is 4095 when *S* >= *A*, else
     floor(*S* x 4096 / *A*), and
     *P'* = *P* + floor((*R* - *P*) x *w* / 16), where *w* is
     ``EWMA_WEIGHT`` (0 to 16) and floor rounds towards minus infinity.
     ``EWMA_WEIGHT`` is sampled in *t*\ +1 and used for every slot of the
     refresh.

   *P'* always lies between *P* and *R*, so it stays in 0 to 4095. The divider
   is a restoring divider pipelined at one slot per cycle, so there is no
   iterative stall. The throughput estimate of the slot is
   *T* = floor(*P'* x *V* / 256), a 16-bit value, where *V* is the 12-bit
   throughput weight of the slot's rate in the rate table.

Ranking
   Among the slots whose valid bit is set, *best* is the slot of largest *T*,
   *second* the slot of largest *T* other than *best*, and *reliable* the slot
   of largest *P'*. Ties go to the lower slot index. With one valid slot,
   *second* equals *best*. With none, all three are slot 0.

Sampler
   The next probe slot is chosen among the valid slots other than the new
   *best*: it is the lowest such slot above the current probe slot, else the
   lowest such slot. With no such slot the probe slot becomes *best* (0 with
   no valid slot).

Write-back
   At *m*\ +\ *W* each slot is written with *P'* and with the delta counts of
   the snoop rule below (zero when no completion fell in the window). At
   *m*\ +\ *W*\ +4 the station-table row is written with its slot map and
   valid mask as read, the new ranking and probe slot, the millisecond count
   sampled in *t*\ +1 as the last-refresh time, and fresh parity.
   ``REFRESH_COUNT`` is incremented in the statistics write cycle.

Several refreshes are in flight at once, always of different stations,
because the scan returns to a station only after 256 slots.

Completion and refresh hazards
------------------------------

A refresh consumes the counts that it read and writes them back as zero, and
both streams write whole rows. Two forwarding rules in every tile keep a
completion from being lost or counted twice. Both are stated in *W*.

Snoop
   A completion for the same station whose write cycle falls strictly between
   the refresh's read *m* and its write *m*\ +\ *W* (cycles *m*\ +2, *m*\ +6
   at *W* = 9, and also *m*\ +10 at *W* = 13) adds its slot increments to that
   refresh's delta counts, which start at zero. The refresh writes the delta
   counts in place of zero. At most three completions fall in a window, so the
   delta counts cannot overflow. Each tile keeps one tagged delta record for
   each refresh in flight, (*W* + 3) / 4 of them.

Bypass
   The completion for the same station that reads in *m*\ +\ *W*\ -2 and
   writes in *m*\ +\ *W*\ +1 read the row before the refresh wrote it. In its
   update cycle, which is the refresh's write cycle *m*\ +\ *W*, it takes the
   refresh's write data as its base row and applies its increments to it with
   the usual halving and saturation.

A completion that writes at *m*\ +2 or *m*\ +6 writes a row that still holds
the pre-refresh counts. The refresh write at *m*\ +\ *W* replaces that row, and
its delta counts carry the completions' increments, so nothing is lost.

Query path
----------

A query accepted in cycle *c* reads the station table in the first phase-3 or
phase-0 cycle *r* after *c*, so *r* - *c* is 1 to 3. ``qry_ready`` is high
whenever ``CONTROL.ENABLE`` is 1, the core is out of reset and no accepted
query waits for its read; a query is therefore accepted in the first cycle it
is presented, and up to two queries can be taken per slot. The row is captured
in *r*\ +1. The parity check, the slot-map look-up and the probe decision
follow, then the rate-table look-up and the retry counts, and ``rsp_valid`` is
high in *r*\ +4, which is 5 to 7 cycles after the request. The response has
no ready signal; the MAC takes every response.

Chain
   Without a probe the entries are *best*, *second*, *reliable* and slot 0.
   Software maps slot 0 of every station to its most robust rate.

Probe decision
   A 31-bit linear feedback shift register (polynomial x^31 + x^28 + 1) is
   reset to 0x6A09E667 and steps once per accepted query, in the acceptance
   cycle: the new state is ``{L[29:0], L[30] ^ L[27]}``. Let *k* be
   ``SAMPLE_PERIOD``. A query is a probe query when *k* is not 0 and the low
   *k* bits of the state before the step are all zero, so each query, and
   therefore each station, is probed with probability 2\ :sup:`-k`\ .

   The reset value has about as many ones as zeros, because a sparse start
   such as 1 keeps the low bits zero far too often. Counted over the
   sequence itself at *k* = 4, the first 4,096 queries from 1 hold 917
   probes instead of 256, and 16 stations served in turn get 27 to 92 each.
   From 0x6A09E667 they hold 217, and 10 to 22 per station.

Probe insertion
   On a probe query without a parity error, the station's probe slot is
   placed as entry 0 when its per-attempt airtime is below that of *best*,
   and the entries are probe, *best*, *reliable*, slot 0; otherwise the
   entries are *best*, probe, *reliable*, slot 0. The probe entry has a retry
   count of 1. When the probe slot equals *best* (a station with one valid
   slot) the rule is applied as written, so that slot appears twice.

Retry count
   Every other entry gets the largest *n* from 1 to ``RETRY_LIMIT`` with
   *n* x airtime <= floor(budget / 4), or 1 when even one attempt exceeds
   that. The bound is found by comparing with the multiples of the airtime,
   so there is no divider on this path.

Parity error
   A station-table row with a parity error in either bank is answered with
   slot 0 in all four entries, the rate code of rate-table entry 0, and retry
   counts from the rule above with that entry's airtime. No probe is inserted,
   and ``PARITY_COUNT`` is incremented at the end of *r*\ +2.

The rate code and airtime of a slot are those of the rate-table entry that
the slot map names for it.

Station commands
----------------

Software initializes or reads a station through the ``STA_*`` registers. The
refresh controller carries out a command when its scan next decides on that
station, so every write of a station's rows comes from one pipeline in scan
order. An init takes the place of that station's refresh; a read does not.
:doc:`interface` (Station commands) gives the bound on the decision and the
cycle in which busy clears.

Init
   The statistics write at *m*\ +\ *W* gives every slot probability 0 and the
   snooped delta counts. The station-table write at *m*\ +\ *W*\ +4 holds the
   new slot map and valid mask, ranking 0, probe slot 0, the millisecond
   count of *t*\ +1 as the last-refresh time and fresh parity, with the parity
   bits inverted where ``STA_CMD`` asks for it. Parity of the old row is not
   checked.

Read
   The statistics row as read at *m* and the station-table row as read at *t*
   are captured into ``STA_DATA``. The command writes nothing itself: the
   station's refresh goes ahead in the same slot under the usual due test
   and parity rule, and is counted in ``REFRESH_COUNT``, so reads cost the
   sustained refresh rate nothing. ``STA_DATA`` holds the rows from before
   that refresh.

Clocks
------

clk_core runs at 1.25 ns. clk_cfg runs at 2.5 ns, divided outside the block
from the same source with rising edges aligned. The two are timed together,
and every path between them is an ordinary timed path with no synchronizer.
The register file and rate table are clocked by clk_cfg and read directly by
clk_core logic. clk_cfg samples only every second clk_core edge, so no
one-cycle clk_core pulse crosses to clk_cfg. Commands from clk_cfg to clk_core
are level requests that the core acknowledges with a level, and the event
counters are clk_core registers that AXI reads as timed paths.

The two clock ports may differ in arrival by up to 20 ps, as stated in
:doc:`integration`. That difference is added to the setup and hold
uncertainty of every path between the two clocks, in both directions, in the
flow and at sign-off.

Clock gating
   Every register group of eight bits or more that has an enable is clocked
   through an ``rce_clock_gate``. Its enable is the group's enable OR the
   domain's reset, so every gated register also sees the synchronous reset.
   The test enable of every gate is ``scan_en``.

Resets
------

Each clock domain has its own active-low reset input. ``rce_reset_sync``
passes it through two plain flops, so the internal reset asserts and releases
on the clock and reaches every flop as a timed path. The clocks run during
reset, and every functional flop has a synchronous reset, because no ASAP7
scan flop has an asynchronous one. The port-level behaviour, minimum lengths
and what survives each reset are given in :doc:`interface`.

The clk_cfg reset clears ``CONTROL.ENABLE`` at the end of its first internal
cycle, so the core stops starting new work at once. The rest of the
configuration, the rate table and the command registers are cleared only at
the end of internal cycle 13, once the reset has been held for more than 12
clk_cfg cycles (24 core cycles). The count is a shift register rather than a
counter, so it needs no known start state. The longest core
pipeline that reads configuration, the refresh from its due test to its
station-table write, is 17 core cycles at *W* = 9 and 21 at *W* = 13, so work
already started finishes with the old configuration.

Scan
----

Full scan uses eight chains, each within one clock domain: chains 0 to 6 on
clk_core and chain 7 on clk_cfg. The project's own scripts stitch them twice.
After global placement the flops of each domain are cut into bands of equal
count from north to south and each band is walked by location, which sets
the members of each chain. After the clock tree each chain is ordered again
within its own members, leaf by leaf: the leaves are walked by their centres
west to east along the north half of the chain and back along the south
half, and the flops of a leaf are walked from the one nearest the chain's
last flop to the nearest next. A chain then changes clock leaf only where it
must, which removes most hold repair on the scan inputs. Every chain starts
and ends in the west quarter of its own span, towards the scan ports on the
west edge, and no flop fed from an input port (a synchronizer's first stage)
ends a chain.

The chains are shifted in mode ``shift`` with both clocks at 10 ns,
``scan_en`` and ``test_mode`` at 1.

The floorplan check that CI runs at global placement sees only the first
stitch. It still shows that every scan flop sits on exactly one chain, that
each chain holds one clock domain (chain 7 clk_cfg) and ends on its own
``scan_out``, and that no port-fed flop is last, since the second stitch
keeps each chain's members and the last-flop rule. The order by leaf, the
west-quarter rule and the leaf changes are checked on the final layout only,
by the chain trace of ``make scan-shift``, which then shifts a pattern
through every chain.

Floorplan
---------

The outline is a rectangle 1.3:1 east-west, whose core gives 52%
utilization of cells and macros with every flop counted at its scan flop's
area. The flow's synthesis of the frozen RTL (commit ``ca6cc51``) has
64,452 instances and 7,653 flops in 15,401.7 um2 of cells and macros with
every flop at its scan flop's area. The core is therefore 196.884 x 150.390
um and the die, with a 2.16 um margin, 201.204 x 154.710 um (1.301:1). The
outline is fixed in the flow settings; the floorplan step reports 52.0%
utilization for it.

.. list-table::
   :header-rows: 1

   * - Region
     - Contents
   * - North row
     - tiles 0 to 3, each macro flush with the north core edge, its lane and
       update logic west of it facing its pins
   * - South row
     - tiles 4 to 7, likewise against the south core edge
   * - Spine
     - refresh controller, ranking tree, sampler, register file and rate
       table, and the completion broadcast
   * - East strip
     - station-table pair with its pins facing the chain builder, the ingest
       and the query port registers

Completion and query ports are on the east edge (queries on the upper half,
completions on the lower), AXI and ``ms_tick`` on the north edge over the
register file, resets and scan on the west edge, and the clock ports at the
southwest corner.

Signals and clocks route on M2 to M7. M8 and M9 carry the power mesh over the
whole block, joined by via stacks to M5 and M6 straps that also cover the
macros' M4 supply pins.

Clock tree
----------

Insertion delay is at most 350 ps and skew at most 80 ps at every corner,
measured on every sink (flops, gated leaves and SRAM clock pins). From the
southwest port about 90 ps go to reach the spine at SS, which leaves 240 ps
for the tree. LVT clock buffers do not meet that, so clock buffers are SLVT
while flops stay LVT. The tree builder makes the whole tree from the port,
with the clock wire model set to M5 and M6 values, from ``BUFx4f`` to
``BUFx16f``. The trunk keeps the largest size, and each leaf buffer, which
drives flops, gates or SRAMs but no other tree buffer, is then sized down to
the smallest buffer whose slew at its loads stays within 45 ps at SS. That
keeps the clock-pin slew well within the 60 ps that sign-off allows at TT.
The tree builder hangs no dummy loads. SRAM clock pins are hung on the
register tree after it is built. Leaves that arrive more than 40 ps ahead
of their clock's latest register get a ``BUFx4f`` in front, and the earlier
of the two clocks gets ``BUFx4f`` cells at its port until the two mean
arrivals at SS are within half a buffer delay. The gap between the two mean
arrivals must stay within 10 ps at every corner, because every path between
the clocks is timed as synchronous.

Threshold-voltage flavours
--------------------------

LVT is used first and for all flops. SLVT is used for clock buffers and
critical paths, at most 35% of cells. RVT is used for leakage recovery: as
the last step of the timing ECO, data-path SLVT cells whose paths have
setup slack to spare are swapped to the RVT or LVT cell of the same
footprint, with no change to placement or wiring. Clock buffers and clock
gates stay SLVT for the insertion budget.

Hold repair uses ``BUFx2`` RVT cells, and the repair after the clock tree may
also use the ``HB1xp67`` to ``HB4xp67`` RVT delay cells, whose longer delay
replaces a string of buffers. The platform bars every ``*xp*`` cell for its
pin access, so the delay cells are allowed at that repair alone and never
in synthesis.

Latencies and throughput
------------------------

.. list-table::
   :header-rows: 1

   * - Path
     - Cycles
     - Bound
   * - Completion accepted to row written (``cmp_done``)
     - 4 to 6
     - 6
   * - Query request to ``rsp_valid``, no other query waiting
     - 5 to 7
     - 7
   * - Refreshes sustained, with ``REFRESH_INTERVAL`` 0, no init command and
       no parity error in the window
     - one per slot
     - one per 4 cycles
   * - Completions and queries sustained
     - one per slot each
     - one per 4 cycles

An init command, and a station skipped for a parity error, each take a slot
in which no refresh is counted, so the sustained refresh rate of one per
four cycles holds only in a window without either.
