Agave-RCE interface
===================

This is what you see at the ports and registers of ``agave_rce``. It is
complete enough to verify the block from: every field, every cycle bound, and
the outcome wherever two requests can meet on one address or resource. How the
block produces it is in :doc:`specification`.

Cycles are counted in clk_core unless stated. A signal "in cycle *c*" is its
value sampled by the rising edge that ends cycle *c*.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Dir
     - Clock
     - Function
   * - ``clk_core``
     - 1
     - in
     -
     - core clock, 1.25 ns
   * - ``clk_cfg``
     - 1
     - in
     -
     - register clock, 2.5 ns, rising edges aligned with ``clk_core``
   * - ``rst_core_n``
     - 1
     - in
     - clk_core
     - core reset, active low, synchronized inside
   * - ``rst_cfg_n``
     - 1
     - in
     - clk_cfg
     - register reset, active low, synchronized inside
   * - ``cmp_valid``
     - 1
     - in
     - clk_core
     - completion record valid
   * - ``cmp_data``
     - 72
     - in
     - clk_core
     - completion record
   * - ``cmp_ready``
     - 1
     - out
     - clk_core
     - completion record accepted when high with ``cmp_valid``
   * - ``cmp_done``
     - 1
     - out
     - clk_core
     - one cycle per record, in the cycle its row is written
   * - ``cmp_done_station``
     - 8
     - out
     - clk_core
     - station of the record written, valid with ``cmp_done``
   * - ``qry_valid``
     - 1
     - in
     - clk_core
     - rate query valid
   * - ``qry_data``
     - 24
     - in
     - clk_core
     - rate query
   * - ``qry_ready``
     - 1
     - out
     - clk_core
     - query accepted when high with ``qry_valid``
   * - ``rsp_valid``
     - 1
     - out
     - clk_core
     - one cycle per accepted query
   * - ``rsp_data``
     - 68
     - out
     - clk_core
     - retry chain, valid with ``rsp_valid``
   * - ``ms_tick``
     - 1
     - in
     - clk_core
     - millisecond tick; every cycle in which it is high counts one
       millisecond
   * - ``s_axi_*``
     -
     - both
     - clk_cfg
     - AXI4-Lite slave, 12-bit address, 32-bit data, no AxPROT
   * - ``scan_en``
     - 1
     - in
     -
     - scan shift enable, 0 in functional mode
   * - ``test_mode``
     - 1
     - in
     -
     - test mode, 0 in functional mode
   * - ``scan_in``
     - 8
     - in
     -
     - scan chain inputs
   * - ``scan_out``
     - 8
     - out
     -
     - scan chain outputs

The AXI4-Lite ports are ``s_axi_awvalid``, ``s_axi_awready``,
``s_axi_awaddr[11:0]``, ``s_axi_wvalid``, ``s_axi_wready``,
``s_axi_wdata[31:0]``, ``s_axi_wstrb[3:0]``, ``s_axi_bvalid``,
``s_axi_bready``, ``s_axi_bresp[1:0]``, ``s_axi_arvalid``,
``s_axi_arready``, ``s_axi_araddr[11:0]``, ``s_axi_rvalid``,
``s_axi_rready``, ``s_axi_rdata[31:0]`` and ``s_axi_rresp[1:0]``.

Field formats
-------------

Completion record (``cmp_data``)
   Bits 7:0 are the station. Entry *e* (0 to 3) occupies bits
   8+16\ *e*\ +15 to 8+16\ *e*:

   .. list-table::
      :header-rows: 1

      * - Bits of the entry
        - Field
      * - 3:0
        - slot
      * - 9:4
        - attempts (0 marks an unused entry)
      * - 15:10
        - successes

   A count wider than six bits must be scaled by the MAC before it is sent:
   when the attempts of an entry exceed 63, the MAC shifts both the attempts
   and the successes right by the same amount until the attempts fit. An
   entry whose successes exceed its attempts is taken as successes equal to
   attempts. Several entries may name the same slot; their counts add.

Query (``qry_data``)
   Bits 7:0 are the station and bits 23:8 the airtime budget of the
   aggregate, in the unit of the rate table's airtime field.

Response (``rsp_data``)
   Entry *e* (0 to 3) occupies bits 17\ *e*\ +16 to 17\ *e*:

   .. list-table::
      :header-rows: 1

      * - Bits of the entry
        - Field
      * - 3:0
        - slot
      * - 6:4
        - retry count (1 to 7)
      * - 16:7
        - rate code

Rate-table entry
   .. list-table::
      :header-rows: 1

      * - Bits
        - Field
      * - 9:0
        - rate code, passed to the response
      * - 19:10
        - airtime of one attempt
      * - 31:20
        - throughput weight *V*, the rate's data per unit of airtime, in
          one unit for all entries

Statistics slot word
   Slot *i* of a station is bits 32\ *i*\ +31 to 32\ *i* of its statistics
   row.

   .. list-table::
      :header-rows: 1

      * - Bits
        - Field
      * - 11:0
        - success probability *P*, unsigned fraction of 4096
      * - 21:12
        - attempts since the last refresh, *A*
      * - 31:22
        - successes since the last refresh, *S*

Station-table row
   The row is two 64-bit words. Word 0 is bank 0 and word 1 is bank 1. Bit 63
   of each word is its even parity bit, so the XOR of all 64 bits of a good
   word is 0. The rate index of slot *i* is bits 5(*i* mod 8)+4 to
   5(*i* mod 8) of word *i* / 8, and its valid bit is bit 40 + (*i* mod 8) of
   the same word.

   .. list-table::
      :header-rows: 1

      * - Word
        - Bits
        - Field
      * - 0
        - 39:0
        - rate index of slots 0 to 7
      * - 0
        - 47:40
        - valid bits of slots 0 to 7
      * - 0
        - 51:48
        - *best* slot
      * - 0
        - 55:52
        - *second* slot
      * - 0
        - 59:56
        - *reliable* slot
      * - 0
        - 62:60
        - reserved, written 0
      * - 0
        - 63
        - parity
      * - 1
        - 39:0
        - rate index of slots 8 to 15
      * - 1
        - 47:40
        - valid bits of slots 8 to 15
      * - 1
        - 51:48
        - probe slot
      * - 1
        - 62:52
        - last-refresh time, milliseconds modulo 2048
      * - 1
        - 63
        - parity

Completion link
---------------

A record is accepted in a cycle in which ``cmp_valid`` and ``cmp_ready`` are
both high. ``cmp_ready`` depends only on the block's state, never on
``cmp_valid``. It is high in phases 1 to 3 of the slot schedule while the core
is out of reset and no accepted record waits for its read, and low in phase 0.
At most one record is accepted per four cycles, and a record held valid is
accepted within four cycles. A record may be changed or withdrawn until it is
accepted.

The record's row is written, and ``cmp_done`` is high with
``cmp_done_station`` for one cycle, 4 to 6 cycles after acceptance. Records
are written in the order accepted. ``CONTROL.ENABLE`` does not stop the
completion link.

Query link
----------

A query is accepted in a cycle in which ``qry_valid`` and ``qry_ready`` are
both high. ``qry_ready`` does not depend on ``qry_valid``. It is high while
``CONTROL.ENABLE`` is 1, the core is out of reset and no accepted query waits
for its station-table read. The read happens in the first phase-3 or phase-0
cycle after acceptance, so a query presented while none waits is accepted at
once and answered 5 to 7 cycles after it was first presented. A query may be
changed or withdrawn until it is accepted. Responses come in the order of
acceptance, each with ``rsp_valid`` high for one cycle.

Timing of the response fields:

- the station-table row is the one read 4 cycles before ``rsp_valid``, and
  includes every station-table write of an earlier cycle;
- ``SAMPLE_PERIOD`` and ``RETRY_LIMIT`` are those of the acceptance cycle;
- the rate table may be read in any cycle from acceptance to ``rsp_valid``;
  software must not change an entry that queries in flight use if it needs
  a defined result.

Millisecond tick
----------------

Every cycle in which ``ms_tick`` is high adds one to the 11-bit millisecond
count. A tick high in cycle *x* is counted from cycle *x*\ +2 on. A tick in a
cycle of the core reset is not counted. The count is 0 after the core reset.

Registers
---------

Addresses are byte addresses of 32-bit registers; the two low address bits
are ignored. Every read-write register honours ``s_axi_wstrb`` byte by byte
unless stated. Registers marked core are clk_core registers read over timed
paths.

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ``ID``
     - RO
     - 0x52434501
     - block identifier and version
   * - 0x004
     - ``CONTROL``
     - RW
     - 0
     - bit 0 ``ENABLE``
   * - 0x008
     - ``STATUS``
     - RO
     -
     - bit 0 core in reset, bit 1 command busy
   * - 0x010
     - ``REFRESH_INTERVAL``
     - RW
     - 100
     - bits 9:0, milliseconds between refreshes of a station; 0 refreshes at
       every visit
   * - 0x014
     - ``EWMA_WEIGHT``
     - RW
     - 4
     - bits 4:0, weight *w* of the new ratio in sixteenths; a value above 16
       is stored as 16
   * - 0x018
     - ``SAMPLE_PERIOD``
     - RW
     - 4
     - bits 3:0, *k*: one query in 2\ :sup:`k` is a probe query; 0 turns
       probing off
   * - 0x01C
     - ``RETRY_LIMIT``
     - RW
     - 4
     - bits 2:0, largest retry count; 0 is stored as 1
   * - 0x020
     - ``CMP_COUNT``
     - RO, core
     - 0
     - completion records accepted on the completion port, counted by the
       completion ingest, modulo 2\ :sup:`32`
   * - 0x024
     - ``QRY_COUNT``
     - RO, core
     - 0
     - queries accepted on the query port, counted by the chain builder,
       modulo 2\ :sup:`32`
   * - 0x028
     - ``REFRESH_COUNT``
     - RO, core
     - 0
     - refreshes written (init commands not counted; a read command's slot
       is counted when its refresh is written)
   * - 0x02C
     - ``PARITY_COUNT``
     - RO, core
     - 0
     - station-table parity errors found by refreshes and queries
   * - 0x040
     - ``STA_CMD``
     - RW
     - 0
     - bits 7:0 station, bit 8 operation (0 read, 1 init), bit 9 inverts
       the parity of word 0 on init, bit 10 inverts the parity of word 1 on
       init, bit 31 busy (read only); a write ignores ``s_axi_wstrb``
   * - 0x050
     - ``STA_MAP0``
     - RW
     - 0
     - bits 29:0, rate index of slots 0 to 5 for an init (slot *i* at
       5\ *i*\ +4 to 5\ *i*)
   * - 0x054
     - ``STA_MAP1``
     - RW
     - 0
     - bits 29:0, rate index of slots 6 to 11
   * - 0x058
     - ``STA_MAP2``
     - RW
     - 0
     - bits 19:0, rate index of slots 12 to 15
   * - 0x05C
     - ``STA_VALID``
     - RW
     - 0
     - bits 15:0, valid bit of each slot for an init
   * - 0x080 + 4\ *i*
     - ``STA_DATA``\ *i*, *i* = 0 to 15
     - RO, core
     - 0
     - statistics slot word *i* of the last read command
   * - 0x0C0 + 4\ *j*
     - ``STA_DATA``\ 16+\ *j*, *j* = 0 to 3
     - RO, core
     - 0
     - bits 32\ *j*\ +31 to 32\ *j* of the station-table row of the last read
       command (word 0 first)
   * - 0x100 + 4\ *n*
     - ``RATE``\ *n*, *n* = 0 to 31
     - RW
     - 0
     - rate-table entry *n*

``CMP_COUNT`` and ``QRY_COUNT`` change at the end of the acceptance cycle,
and ``REFRESH_COUNT`` at the end of the statistics write cycle of the refresh.

Reading a write-only field returns 0. A write to a read-only register is
ignored with OKAY. An address outside the map reads 0 and answers DECERR.

AXI4-Lite behaviour
-------------------

The slave takes one write and one read at a time. ``s_axi_awready`` and
``s_axi_wready`` are high while the slave holds no address (or data) of its
own channel and no write response is pending, so address and data can come
in either order or together. In the cycle that both are held, the register is
written at the rising edge that ends the cycle, and ``s_axi_bvalid`` rises at
that same edge. ``s_axi_arready`` is high while no read response is pending.
The read data is sampled at the edge of the read-address handshake, and
``s_axi_rvalid`` rises at that edge. Valid responses are held until their
ready.

The following complete with SLVERR, have no effect and read 0:

- a read of ``CMP_COUNT`` to ``PARITY_COUNT`` or ``STA_DATA*``, and a write of
  ``STA_CMD``, while ``STATUS`` bit 0 shows the core in reset;
- a write of ``STA_CMD``, ``STA_MAP*`` or ``STA_VALID`` while a command is
  busy.

Station commands
----------------

A write of ``STA_CMD`` that is not refused sets the command busy and raises a
level request to the core. The core carries the command out in the slot of
its next scan decision on that station made while ``CONTROL.ENABLE`` is 1.
That decision comes within 1,024 cycles of the latest of the ``STA_CMD``
write, the end of the last core reset and the write that set
``CONTROL.ENABLE``, as long as ``CONTROL.ENABLE`` stays 1 and the core stays
out of reset. While ``CONTROL.ENABLE`` is 0 the command waits.

The cycles below are named as in :doc:`specification` (Refresh path), where
the slot that carries the command out reads the statistics row in cycle *m*
and *W* is the refresh write offset. The core acknowledges with a level in
the station-table write cycle *m*\ +\ *W*\ +4, for a read command as for an
init. By then an init's rows are both written and a read's ``STA_DATA`` is
captured. Busy clears once the request and the acknowledge are both low again.
A read of ``STATUS`` bit 1 or ``STA_CMD`` bit 31 whose address handshake is at
an edge up to the one that ends cycle *m*\ +\ *W*\ +6 returns 1, and from the
edge that ends cycle *m*\ +\ *W*\ +7 on it returns 0, at every ``LANES`` value
and on either clk_cfg edge parity. Once busy has cleared, ``STA_DATA`` holds
the result of a read until the next core reset, which clears it. Software
polls ``STATUS`` bit 1 or ``STA_CMD`` bit 31.

Outcomes where requests meet
----------------------------

.. list-table::
   :header-rows: 1

   * - Requests
     - Outcome
   * - Two completions for one station
     - Applied in acceptance order. The second reads after the first has
       written.
   * - Completion and refresh of one station
     - No increment is lost or counted twice. A completion written before the
       refresh read is part of the refresh's ratio. One written between the
       refresh's read and write, or read before and written after the write,
       survives as counts in the row after the refresh and enters the next
       refresh's ratio.
   * - Completion and init of one station
     - Same as with a refresh: a completion written before the init's
       statistics read is cleared, and one in the snoop or bypass window
       survives as counts after the init.
   * - Query and refresh of one station
     - The query uses the station-table row as it was before the cycle of its
       read. A query that reads before the refresh's station-table write gets
       the old ranking and probe slot, and one that reads after gets the new.
   * - Query and init of one station
     - As with a refresh: the old row before the init's station-table write,
       the new row after.
   * - AXI write and read of one register
     - A read whose address handshake is at or before the edge that writes the
       register returns the old value; a later read returns the new.
   * - AXI write of the configuration or rate table and core work
     - A refresh or query in flight may use the old or the new value of each
       field. Work started 32 cycles or more after the write uses the new one.
   * - Station read command and completions of its station
     - ``STA_DATA`` holds the statistics row as read in the cycle of the
       station's refresh read: a completion written before that read is in
       it, and one written at or after it is not, but enters the refresh.
       The station-table words hold the row from before that refresh's
       write. The read command changes neither the refresh nor its count.
   * - Station read command and an AXI read of ``STA_DATA``
     - While the command is busy, ``STA_DATA`` words change at the capture
       cycles of the new rows, so a read of them returns a mix of old and new
       rows. Only a read after busy clears returns the command's result.
   * - Station command during the core reset
     - The request stays high and the command is carried out after the reset.
       A command that the core had started, or finished without clk_cfg
       having seen its acknowledge, is carried out again in full.
   * - Station command during the clk_cfg reset
     - The request is dropped. A command that the core has already started
       finishes with the old data, and it is not acknowledged. No command can
       be issued until the reset ends, by which time the core has finished.
   * - Event counter read while it counts
     - The value of the edge of the read-address handshake.

Resets
------

Both reset inputs are sampled by two-flop synchronizers. If a reset input is
sampled low at rising edge *E* of its clock, the domain's internal reset is
asserted from edge *E*\ +1 on. If it is sampled high at edge *E*, the internal
reset is released at edge *E*\ +1, and the cycle after *E*\ +1 is the first
cycle out of reset. The clocks must run throughout.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - While in reset
     - Cleared
     - Survives
   * - ``rst_core_n``
     - 8 clk_core cycles
     - ``cmp_ready``, ``qry_ready``, ``cmp_done`` and ``rsp_valid`` low; no
       SRAM access; ``STATUS`` bit 0 high, and AXI accesses that need the
       core answer SLVERR
     - phase counter (phase 0 in the first cycle out of reset), scan (station
       0 first), millisecond count, probe LFSR (state 0x6A09E667), event counters,
       ``STA_DATA``, every pipeline and handshake; records, queries and
       refreshes in flight are dropped (no ``cmp_done``, no ``rsp_valid``)
     - both SRAMs (statistics and station table), every clk_cfg register,
       a pending station command
   * - ``rst_cfg_n``
     - 16 clk_cfg cycles
     - no AXI channel accepts and no response is valid; ``qry_ready`` low
       from the second internal cycle on, because ``CONTROL.ENABLE`` is then
       0
     - the AXI slave in the first cycle of internal reset;
       ``CONTROL.ENABLE`` and the command request at the edge that ends that
       cycle; the rest of the registers and the rate table at the edge that
       ends internal cycle 13, so they hold their old values for 13 cycles
     - the core, both SRAMs, the event counters and ``STA_DATA``; queries and
       refreshes already started complete with the old configuration

A row write is never split: a reset that asserts before a write cycle
suppresses the whole row write. A refresh whose statistics write happened but
whose station-table write did not keeps its new probabilities and its old
ranking. After the core reset the millisecond count restarts at 0, so a
station's due test compares against a last-refresh time from before the
reset, and a station may wait up to ``REFRESH_INTERVAL`` for its next refresh.
The last-refresh time is kept modulo 2048 ms, so a station that has not been
visited while enabled for more than 2048 - ``REFRESH_INTERVAL`` ms can wait up
to that long again.

Software sequence
-----------------

After both resets you write the rate table and the configuration registers
and set ``CONTROL.ENABLE``. Then you initialize each station in use in turn.
For each, write ``STA_MAP0`` to ``STA_MAP2`` and ``STA_VALID``, write
``STA_CMD`` with bit 8 set, and wait until busy clears. There is no command
queue, so the next station's writes must wait for that.

Until its init, a station's rows hold the SRAMs' power-up contents.
Refreshes may rewrite them, and parity errors in them are counted in
``PARITY_COUNT``. The MAC must not query a station before its init. Rate-table entry 0 should hold the
band's most robust rate, since the fallback chain of a parity error uses it,
and slot 0 of every station should map to the station's most robust rate.
