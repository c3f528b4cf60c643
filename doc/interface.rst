Starfruit-LRO interface
=======================

This manual gives everything that can be seen at the ports of ``lro_port``
and ``lro_top``: the port tables, the segment and bus formats, the register
ring and its registers, the records written to host memory, and the outcome
wherever two requests meet on one address or resource. The rules for placing
payload are given in full, so that a testbench and a reference model can be
written from this manual alone.

Numbers are decimal unless written with ``0x``. Bit 0 is the least
significant. A byte lane ``n`` of a bus is bits ``8n+7`` to ``8n``. Sequence
numbers are 32-bit TCP sequence numbers and wrap modulo 2^32. ``K`` is 1,024
bytes.

Clocks and resets
-----------------

======================  =========  ===================================================
Clock                   Period     Use
======================  =========  ===================================================
``port_a_clk``          888.9 ps   100GbE port clock, selectable in each partition
``port_b_clk``          1551.5 ps  50GbE port clock, selectable in each partition
``core_clk``            1000 ps    top logic, ``up_`` bus, AXI masters
``ring_clk``            10 ns      register ring
``scan_clk``            10 ns      scan shift only
======================  =========  ===================================================

All clocks are asynchronous to each other. Each partition selects
``port_a_clk`` or ``port_b_clk`` with its own glitch-free multiplexer, and
the result is called the port clock of that partition below. The partition
forwards its port clock to the MAC on ``mac_clk`` (``mac<p>_clk`` at the
top). Every MAC stream signal is driven and sampled on that forwarded clock.

Every reset input is active low and may be asserted and released at any time
with respect to every clock. Each is synchronized into the domains that it
clears. A reset must be held low for at least 60 ns. The figure covers a
port_b synchronizer, a clock multiplexer switch back to its default input,
a core synchronizer and the ring synchronizer that clears the partition's
configuration registers, which is the slowest at three ring cycles.

=================  =====================================================================
Reset              Effect when asserted alone
=================  =====================================================================
``port_rst_n[p]``  Clears partition ``p``: its port logic, its configuration registers
                   (the clock select returns to ``port_a_clk``), every flow context
                   (all flows closed), its counters, and both sides of its
                   asynchronous FIFO. The top flushes port ``p``'s staging: payload,
                   headers and descriptors of port ``p`` that have not been issued to a
                   master are discarded. Bursts already issued complete normally. A
                   segment in flight on ``mac<p>_`` is lost. After the reset the next
                   beat taken starts a segment, so the MAC starts again at a segment
                   boundary.
``core_rst_n``     Clears the top (staging, lanes, masters, tags, ring producers and
                   every top register) and the core side of every partition. Each
                   partition then drops its current segment, clears its FIFO from both
                   sides and closes every flow context. Partition configuration
                   registers and counters keep their values. A segment in flight at
                   the reset may or may not be counted. After the reset the next beat
                   taken starts a segment, so the MAC starts again at a segment
                   boundary.
``ring_rst_n``     Clears only the ring transport state of every node and the access in
                   flight, which is lost without a response; a write in flight may or
                   may not take effect. No configuration register,
                   counter or flow context changes.
=================  =====================================================================

No port accepts a transfer while the logic behind it is in reset:
``mac_tready`` is low while the partition's port logic or FIFO is in reset,
``up_valid`` and ``up_ready`` are low while either side of the FIFO is in
reset, the AXI masters hold ``awvalid``, ``wvalid`` and ``bready`` low during
core reset, and during ring reset a node drops requests addressed to it and
passes other flits. After release a
port may stay not ready for a few cycles while the synchronizers settle. A
transfer offered in the first cycle after release is taken once the port is
ready, and is never lost. Outputs are idle from at most the eighth port
cycle (``mac_tready``), the sixteenth core cycle (masters, ``up_valid``)
and the second ring cycle (``ring_out_valid``, apart from flits that the host
sends during the reset) after the reset input falls.
``mac_tready`` never depends on ``mac_tvalid`` in the same cycle.

``lro_port`` ports
------------------

==================  ====  =======  ===========  ==========================================
Port                Dir   Width    Clock        Use
==================  ====  =======  ===========  ==========================================
``port_a_clk``      in    1        --           100GbE rate clock
``port_b_clk``      in    1        --           50GbE rate clock
``core_clk``        in    1        --           core clock
``ring_clk``        in    1        --           ring clock
``scan_clk``        in    1        --           scan shift clock
``port_rst_n``      in    1        async        port reset
``core_rst_n``      in    1        async        core reset
``ring_rst_n``      in    1        async        ring reset
``scan_mode``       in    1        static       selects ``scan_clk`` on every tree
``scan_en``         in    1        scan         shift enable
``scan_in``         in    4        scan         chain inputs
``scan_out``        out   4        scan         chain outputs
``mac_clk``         out   1        --           forwarded port clock
``mac_tvalid``      in    1        mac_clk      AXI4-Stream valid
``mac_tready``      out   1        mac_clk      AXI4-Stream ready
``mac_tdata``       in    128      mac_clk      segment bytes, byte 0 in lane 0
``mac_tkeep``       in    16       mac_clk      byte enables
``mac_tlast``       in    1        mac_clk      last beat of a segment
``mac_tuser``       in    47       mac_clk      segment fields, first beat only
``up_valid``        out   1        core_clk     partition to top word valid
``up_ready``        in    1        core_clk     top ready
``up_kind``         out   2        core_clk     word kind
``up_last``         out   1        core_clk     last word of a header or a payload
``up_data``         out   256      core_clk     word
``ring_in_valid``   in    1        ring_clk     ring flit valid
``ring_in_data``    in    16       ring_clk     ring flit
``ring_out_valid``  out   1        ring_clk     ring flit valid
``ring_out_data``   out   16       ring_clk     ring flit
==================  ====  =======  ===========  ==========================================

``scan_out`` is tied low in the RTL. The chains are stitched in the layout.

``lro_top`` ports
-----------------

The top carries the MAC ports of eight partitions, three AXI4 write masters,
the ring and the test ports. The suffixes of the MAC ports match
``lro_port``'s.

=====================================  ====  =====  ========  ============================
Port                                   Dir   Width  Clock     Use
=====================================  ====  =====  ========  ============================
``port_a_clk``, ``port_b_clk``         in    1      --        port clocks, all partitions
``core_clk``, ``ring_clk``             in    1      --        core and ring clocks
``scan_clk``                           in    1      --        scan shift clock
``port_rst_n``                         in    8      async     one reset per partition
``core_rst_n``, ``ring_rst_n``         in    1      async     core and ring resets
``scan_mode``, ``scan_en``             in    1      static    test control
``scan_in``, ``scan_out``              in/o  36     scan      bits 0 to 3 the top's chains,
                                                              bits 4p+4 to 4p+7 partition p
``mac<p>_clk``                         out   1      --        forwarded port clock of p
``mac<p>_tvalid``, ``_tready``         i/o   1      mac<p>    stream handshake
``mac<p>_tdata``                       in    128    mac<p>    segment bytes
``mac<p>_tkeep``                       in    16     mac<p>    byte enables
``mac<p>_tlast``                       in    1      mac<p>    last beat
``mac<p>_tuser``                       in    47     mac<p>    segment fields
``pm0_*``, ``pm1_*``                   --    --     core      512-bit payload masters
``hm_*``                               --    --     core      256-bit header and
                                                              completion master
``ring_in_valid``, ``ring_in_data``    in    1, 16  ring      ring from the host
``ring_out_valid``, ``ring_out_data``  out   1, 16  ring      ring back to the host
=====================================  ====  =====  ========  ============================

Each AXI4 master has these ports (``x`` is ``pm0``, ``pm1`` or ``hm``; ``D``
is 512 for the payload masters and 256 for ``hm``):

=================  ====  =======  ============================================
Port               Dir   Width    Value
=================  ====  =======  ============================================
``x_awaddr``       out   64       byte address of the first beat
``x_awlen``        out   8        beats minus one
``x_awsize``       out   3        6 on ``pm0`` and ``pm1``, 5 on ``hm``
``x_awburst``      out   2        1 (INCR)
``x_awid``         out   4        port number, 0 to 7
``x_awvalid``      out   1
``x_awready``      in    1
``x_wdata``        out   D
``x_wstrb``        out   D/8      one bit a byte
``x_wlast``        out   1
``x_wvalid``       out   1
``x_wready``       in    1
``x_bid``          in    4
``x_bresp``        in    2        0 is OKAY; any other value is an error
``x_bvalid``       in    1
``x_bready``       out   1
=================  ====  =======  ============================================

Payload of ports 0, 1, 4 and 5 leaves on ``pm0`` (units 0 and 2), and of
ports 2, 3, 6 and 7 on ``pm1`` (units 1 and 3). Write data of a burst may
come before, with or after its address. The masters accept responses in any
order across IDs, as AXI4 allows, and in order within one ID.

Segments on the MAC stream
--------------------------

A segment is a run of beats ending with ``mac_tlast``. ``mac_tkeep`` is all
ones on every beat but the last, where it is a run of ones from bit 0. Byte
``n`` of beat ``k`` is segment byte ``16k + n``. The first beat's
``mac_tuser`` carries the segment fields; later beats' ``mac_tuser`` is
ignored.

============  ===========  =====================================================
tuser bits    Field        Meaning
============  ===========  =====================================================
6:0           ``flow``     flow index, 0 to 127
38:7          ``seq``      sequence number of the first payload byte
46:39         ``hdr_len``  header length in bytes, 0 to 255
============  ===========  =====================================================

The first ``hdr_len`` bytes are the header and the rest, ``P`` bytes, is the
payload, whose byte ``i`` has sequence number ``seq + i``. The partition
takes a beat in every cycle in which ``mac_tvalid`` and ``mac_tready`` are
both high. ``mac_tready`` stays high while the FIFO has room, with no bubble
between segments.

A segment is dropped, counted and never posted when any of these holds.

==========================  ====================================================
Condition                   Reason code
==========================  ====================================================
flow at or above ``FLOWS``  1, out of range (checked at E0)
more than 4,096 bytes       2, over-length; bytes past 4,096 are taken and
                            discarded and need no room in the FIFO
the flow is not open        3, closed flow
merge needs five holes      4, hole overflow; the sender will retransmit
fewer bytes than hdr_len    5, malformed
==========================  ====================================================

Placing payload
---------------

Host address
    Payload byte ``q`` of flow ``f`` on port ``p`` is written to
    ``window_base[p] + f * 65536 + (q mod 65536)``. ``window_base`` must be a
    multiple of 65,536.

Halves and blocks
    The window is two 32 K halves. Byte ``q`` lies in half ``q[15]`` and in
    block ``q[31:15]``, so that consecutive blocks alternate between the
    halves. Each half is owned by the engine or by the host (``own[h]`` is 1
    when the engine owns half ``h``).

Context
    Each open flow has a base ``B``, the sequence number of the first byte
    of its open aggregate, a high-water offset ``hw`` (0 to 32,768) and up to
    four holes, each a range of offsets ``[a, b)`` relative to ``B`` with
    ``0 <= a < b <= hw``. Holes are sorted, never overlap and never touch.
    The aggregate is ``[B, B + hw)`` less its holes, and lies within the block
    of ``B``. ``E = (B[31:15] + 1) * 32768`` is the end of that block and
    ``R = E - B`` (1 to 32,768) the room left in it.

The engine owns the range above the base only as far as its halves allow,
and accepts late bytes only in released bytes that the host still holds.
Both are contiguous:

================  ======================================================================
Bound             Value
================  ======================================================================
``Whi``           ``B`` if ``own[B[15]]`` is 0, else ``E`` if ``own[~B[15]]`` is 0,
                  else ``E + 32768``
``Llo``           ``B - (B mod 32768)``, less 32,768 if ``own[~B[15]]`` is 0, and less
                  32,768 more if ``own[B[15]]`` is 0 as well
================  ======================================================================

Comparisons are made on differences from ``B``: the start difference
``s - B`` is taken as a signed 32-bit number, and the end difference is that
plus ``P``. A segment ``[s, s + P)`` is cut at these bounds.

==================================  ===============================================
Bytes                               Outcome
==================================  ===============================================
below ``Llo``                       duplicate: discarded and counted
``[Llo, B)``                        late fill: written in place, not merged
``[B, Whi)``                        merged into the context and written
at or above ``Whi``                 trimmed: discarded and counted
==================================  ===============================================

The written range ``[wr_start, wr_start + wr_len)`` is therefore one run of
bytes, and its first ``late_len`` bytes are the late fill. The sender's
retransmission brings trimmed bytes again once the half is back, and a late
fill lets a retransmission close a hole that was released to the host.

Merging
    Let ``[m_lo, m_hi)`` be the merged part as offsets from ``B``. If it ends
    within the block (``m_hi <= R``), it is merged into the aggregate. When
    ``m_lo > hw``, a new hole ``[hw, m_lo)`` is added; ``hw`` becomes the
    larger of ``hw`` and ``m_hi``; every hole loses the bytes of
    ``[m_lo, m_hi)``, so that a hole can shrink, vanish or split in two. If
    the result has more than four holes, the whole segment is dropped with
    reason 4 and nothing changes.

Release at the end of the half
    If after a merge ``hw = R`` with no hole, the aggregate is released with
    reason 0: the record covers ``[B, E)``, ``B`` becomes ``E``, the context
    is empty and ``own[old B[15]]`` becomes 0.

Release by crossing into the next half
    If the merged part reaches past the block (``m_hi > R``), the part below
    ``R`` is merged as above but with no hole limit, and the aggregate is
    released with reason 1 to the end of its half: the record covers
    ``[B, E)`` and lists the holes, with ``[hw, R)`` as a last hole when
    ``hw < R``. At most five holes result. Then ``own[old B[15]]`` becomes 0,
    ``B`` becomes ``E``, and the part above ``R`` opens the next aggregate
    with ``hw = m_hi - R`` and one hole ``[0, m_lo - R)`` when it starts above
    the new base. When the merged part lies wholly in the next block, the
    release lists ``[hw, R)`` as its last hole, which is the whole range when
    ``hw`` is 0. Holes are listed in ascending offset.

Timeout and flush
    A timeout or a flush of a flow whose aggregate is not empty (``hw > 0``)
    releases ``[B, B + hw)`` with its holes and reason 2 (timeout) or 3
    (flush). ``B`` becomes ``B + hw`` and the context is empty. The half
    passes to the host only when ``B`` reaches ``E``. The engine keeps
    merging above the new base, and the released bytes below it remain open
    to late fills. A timeout or flush of an empty aggregate does nothing. A
    timeout releases the aggregate only if its age has reached ``TIMEOUT``
    when the timeout event is taken: when an earlier event released the
    aggregate and opened a new one, the timeout does nothing. A flush that
    finds the FIFO without room for its release is owed by its flow. It is
    released with reason 3 once the FIFO has room, by the flow's first timeout
    or flush that finds room or else by a release event that the partition
    issues itself, and it covers the aggregate as it stands then, so segments
    merged in the meantime are part of it. CLOSE leaves an owed flush to be
    released, and OPEN discards it with the aggregate.

Timeout
    A flow's age counts whole microseconds from the merge that opened its
    aggregate. When it reaches ``TIMEOUT`` the aggregate is released. The
    release is seen between ``TIMEOUT`` and ``TIMEOUT + 1`` us after the
    opening merge, plus at most 2 us of sweep and pipeline time when several
    flows fall due at once. While the port's FIFO has fewer than two
    credits, the sweep waits at the first flow that is due, and each flow
    after it counts one microsecond for all ticks that come meanwhile, so
    its release can come later by up to that time, rounded up to a whole
    microsecond. A flow never counts a tick that came before the merge that
    opened its aggregate.
    ``TIMEOUT`` = 0 turns timeouts off.

Headers
    Every segment that is not dropped posts its header and a SEGMENT record,
    whatever happens to its payload, so the host's TCP sees every
    acknowledgement. A segment with no payload, a duplicate, a late fill and
    a trimmed segment post in the same way.

Flow commands
    A flow is opened by the ring command OPEN, which loads ``B``, empties the
    context, loads both ``own`` bits from the command and clears the age. A closed flow drops
    every segment (reason 3) until it is opened. Every flow is closed after
    a port reset or a core reset, and by the command CLOSE, which discards an
    open aggregate without a record. RETURN sets ``own[h]`` to 1 for the
    named half, also on a closed flow. FLUSH releases as described above,
    and does nothing on a closed flow, as does a timeout. A command for a
    flow at or above ``FLOWS`` does nothing.

Returning halves
    The host returns a flow's halves in the order in which they were passed
    to it, and only once it holds every byte of the half, late fills
    included. A half returned out of order makes the older half's missing
    bytes duplicates, so its holes can never be filled and the flow hangs.

The partition takes one segment end, command or timeout per port cycle, in
order of arrival at its context pipeline. When more than one is waiting, the
segment end goes first, then the command, then the timeout, then the release
of an owed flush. Each event sees
the context left by every earlier event of its flow.

Words on the ``up_`` bus
------------------------

``up_`` carries 259-bit words from the partition's asynchronous FIFO on
``core_clk``, with a valid and ready handshake.

========  ======  ===============================================================
up_kind   Name    Content
========  ======  ===============================================================
0         HDR     header word: header byte ``i`` in word ``i/32``, lane ``i mod 32``
1         PAY     payload word: payload byte ``q`` in lane ``q mod 32``
2         SEG     segment descriptor
3         REL     release record
========  ======  ===============================================================

For each segment the partition sends ``ceil(hdr_len / 32)`` HDR words, then
``ceil(((seq mod 32) + P) / 32)`` PAY words (none when ``P`` is 0), then, at
some later point, its SEG descriptor. ``up_last`` is high on the last HDR
word and on the last PAY word of a segment, and on every SEG and REL word.
Lanes of a word that hold no byte of the header or payload are undefined.
Words of one segment are never interleaved with words of another. An
over-length segment sends the words of its first 4,096 bytes only, and its
SEG gives ``pay_len`` and ``pay_words`` of those bytes. A malformed segment
of ``n`` bytes sends ``ceil(n/32)`` HDR words, no PAY word, and ``pay_len``
0. A dropped segment sends its words and a SEG with the drop bit set, so
that the top can free them.

SEG descriptors arrive in segment order, and each arrives after every word
of its own segment. Words of later segments may come before it. A REL
caused by a segment follows that segment's SEG directly. A REL from a
timeout or a flush may come between any two words. SEG and REL
descriptors keep the order of their events at E0.

SEG descriptor (``up_kind`` 2):

========  ==============  =========================================================
Bits      Field           Meaning
========  ==============  =========================================================
6:0       ``flow``        flow index
7         ``drop``        1: dropped; free the words, post nothing
11:8      ``hdr_words``   HDR words sent, 0 to 8
19:12     ``pay_words``   PAY words sent, 0 to 129
27:20     ``hdr_len``     header bytes
30:28     ``reason``      drop reason, 0 when kept
63:32     ``seq``         sequence number of the first payload byte
79:64     ``pay_len``     payload bytes ``P``
111:80    ``wr_start``    sequence number of the first byte to write
127:112   ``wr_len``      bytes to write, 0 when nothing is written
143:128   ``late_len``    leading bytes of the written range that are a late fill
159:144   ``dup_len``     bytes below the written range (duplicates)
175:160   ``trim_len``    bytes above the written range (trimmed)
255:176   --              zero
========  ==============  =========================================================

When ``wr_len`` is 0 in a kept segment, ``wr_start`` is undefined, and
``dup_len + trim_len`` equals ``pay_len``. In a dropped SEG, ``wr_start``,
``wr_len``, ``late_len``, ``dup_len`` and ``trim_len`` are zero. When several
drop reasons apply, the reason given is 1, then the segment's own 2 or 5,
then 3, then 4. A dropped segment counts only in ``DROPS``.

REL record (``up_kind`` 3). Bits 7:0 are zero, and the top fills them to
make the RELEASE record.

========  ==============  =========================================================
Bits      Field           Meaning
========  ==============  =========================================================
7:0       --              zero
14:8      ``flow``        flow index
17:16     ``reason``      0 complete to the half end, 1 crossing into the next half,
                          2 timeout, 3 flush
18        ``half_end``    the release reaches the end of its half, which passes to
                          the host
21:19     ``holes``       number of holes, 0 to 5
31:22     --              zero
63:32     ``start``       sequence number of the first released byte (the old ``B``)
79:64     ``length``      released bytes, 1 to 32,768
95:80     --              zero
255:96    hole ``i``      bits ``96+32i`` to ``127+32i``: offset from ``start`` in the
                          low 16 bits, length in the high 16 bits; unused holes zero
========  ==============  =========================================================

Host memory records
-------------------

Each port has a header ring and a completion ring in host memory, set up in
``top_regs``. A ring of ``2^n`` entries has a producer index kept by the top
and a consumer index written by the host. The top never writes an entry
that the host has not consumed: it waits while the producer index is
``2^n`` ahead of the consumer index.

Header ring
    Entries of 256 bytes at ``HDR_BASE + 256 * (index mod 2^n)``. Every
    SEGMENT record takes the next entry, and its header bytes are written at
    the start of it with their strobes. Bytes past ``hdr_len`` are not
    written. An entry is taken even when ``hdr_len`` is 0, and it waits for
    ring room in the same way. Header ring entries taken before a port reset
    may have no SEGMENT record, so after a port reset the host sets
    ``HDR_CONS`` to ``HDR_PROD``.

Completion ring
    Entries of 32 bytes at ``CPL_BASE + 32 * (index mod 2^n)``, one beat of
    ``hm_`` with every strobe set.

Completion record, common fields:

========  ==============  =========================================================
Bits      Field           Meaning
========  ==============  =========================================================
1:0       ``kind``        1 SEGMENT, 2 RELEASE
2         ``phase``       the inverse of bit ``n`` of the producer index, so 1 on
                          the first pass round the ring after reset
3         ``error``       a response other than OKAY that no earlier record of
                          the port reported: to a payload burst or header write
                          that this record covers, or to an earlier record write
                          of the port answered before this record was taken for
                          writing (see Ordering)
6:4       ``port``        port number
14:8      ``flow``        flow index
========  ==============  =========================================================

SEGMENT record (kind 1), one for each segment that is not dropped:

========  ==============  =========================================================
Bits      Field           Meaning
========  ==============  =========================================================
63:32     ``seq``         as in the SEG descriptor
79:64     ``pay_len``
95:80     ``hdr_index``   header ring index of its header (the producer index, not
                          reduced modulo the ring size, low 16 bits)
103:96    ``hdr_len``
159:128   ``wr_start``
175:160   ``wr_len``
191:176   ``late_len``
207:192   ``dup_len``
223:208   ``trim_len``
others    --              zero
========  ==============  =========================================================

RELEASE record (kind 2): the REL record with the common fields filled in.

Ordering
    Every record is written only after every payload burst and header write
    of its port that comes before it in descriptor order has had its
    response, so a host never sees a record before the data that it covers.
    The port's earlier records may still be in flight: they carry the port's
    ID, so their responses come in order. A record's own error response is
    reported in the error bit of the first record of the port that is taken
    for writing after that response; records already taken then, on their
    way through the write queues to ``hm_``, do not carry it. Records of one port are
    written in the order of their descriptors, and headers of one port in
    the same order. The order between ports is free.

AXI bursts
    Payload is written in bursts of one or two 64-byte beats that never
    cross a 128-byte boundary, with ``wstrb`` set exactly on the written
    bytes. A burst that wraps from the end of the flow's window to its start
    is split at that point. Header writes are bursts of one to eight 32-byte
    beats. Every write of port ``p`` carries ID ``p``.

Where requests meet
-------------------

Each row gives the outcome when two requests meet in one cycle, or while the
first is still in flight. The last column names the unit that decides it.

.. list-table::
   :header-rows: 1
   :widths: 30 56 14

   * - Requests
     - Outcome
     - Decided in
   * - two drain lanes on one payload SRAM
     - This cannot happen, because each SRAM has one lane.
     - ``drain_lane``
   * - a lane read and a staging write on one SRAM
     - The read goes first. The staging write waits a cycle, and ``up_ready``
       may fall.
     - ``stage_wr``
   * - header words of eight ports on the header SRAM pair
     - The lanes write in a fixed rotation, one lane a cycle. Header reads by
       the master take cycles with no write. Each port's words keep their
       order.
     - ``drain_lane``, ``ring_wr``
   * - a completion against its payload
     - The completion waits for the responses of the payload bursts and
       header writes before it (Ordering above).
     - ``ring_wr``
   * - an error response and a write of 1 to the top's ``STATUS`` of its
       port, in one core cycle
     - The bit stays set, because the set has priority over the clear. A
       response other than OKAY sets the bit two core cycles after the
       response is taken, before the record that reports it is written.
     - ``top_regs``
   * - a counter read while the counter steps
     - The read returns the exact value of one port cycle, taken when the
       read reaches the port clock, and never a value torn between its
       halves. An event counted in that cycle appears in the next read. The
       read is not ordered against the records on ``hm_`` and can count
       segments whose records are not yet written.
     - ``port_stats``
   * - a read of ``HDR_PROD`` or ``CPL_PROD`` while it advances
     - The read returns the index of one core cycle. An index counts an entry
       as soon as the entry is allotted, before its write is issued. A read
       can therefore run ahead of the entries in host memory, and new records
       are found by their phase bit.
     - ``ring_wr``
   * - a consumer index written while the ring is full
     - The top reads the new value from the next cycle.
     - ``ring_wr``
   * - a ring write to a register in use
     - A written configuration register is carried to the domain that uses
       it and takes effect there a few cycles after the response. A command
       waits in the node until the port logic takes it, and the response
       leaves only then. The port logic takes a command in its first cycle
       without a segment end, whatever the FIFO and the rings hold.
     - ``ring_node``, ``top_regs``
   * - ``WIN_LO``, ``WIN_HI``, ``HDR_LO``, ``HDR_HI``, ``HDR_SIZE``,
       ``CPL_LO``, ``CPL_HI`` or ``CPL_SIZE`` written while a write of that
       port is pending
     - The outcome is undefined. A payload burst reads the window base when
       its master forms the address. A header or record write takes its entry
       and phase bit from the ring size when the write engine takes it, and
       reads the ring base then and again when its address is formed. A write
       in flight can use the old value, the new value or part of each, and a
       base that is written in two accesses can also be used half written.
       These registers must therefore be set while the port has no write
       pending, for example after a core reset and before its flows are
       opened.
     - ``axi_wr``, ``ring_wr``
   * - ``TIMEOUT`` written while aggregates are open
     - The new value reaches the port clock a few port cycles after the write
       and applies from then on to the ages already counted, which it does
       not restart. A lower value can therefore release aggregates at the next
       sweep. While ``TIMEOUT`` is 0 the ages stop, and they go on from there
       when timeouts are turned on again.
     - ``ring_node``, ``ctx_timer``
   * - ``CTRL.clk_sel`` written during traffic
     - The port clock stops for a few cycles and restarts on the new input.
       No pulse is shorter than 444 ps and no beat is lost.
     - ``clk_sel``
   * - ``CTRL.clk_sel`` written while a switch is in progress (bit 1 of the
       partition's ``STATUS`` set)
     - The switch in progress completes, and the multiplexer then switches to
       the value written last. The select changes at most once a ring cycle
       (10 ns) and a switch takes at most 7.3 ns, so two switches never
       overlap and the 444 ps limit holds.
     - ``clk_sel``
   * - RETURN against a segment of that flow
     - Events are taken in order at E0. A segment ahead of the command sees
       the old ownership and one after it the new.
     - ``ctx_pipe``
   * - a timeout against a segment of that flow
     - The order at E0 decides. A segment that comes first resets nothing and
       is merged, and the timeout then releases it with the rest.
     - ``ctx_pipe``
   * - OPEN against a segment of that flow
     - The order at E0 decides. A segment ahead of OPEN on a closed flow is
       dropped with reason 3. One ahead of OPEN on an open flow is merged and
       posted, and OPEN then discards the aggregate without a record.
     - ``ctx_pipe``
   * - CLOSE against a segment of that flow
     - The order at E0 decides, and a segment end in the same cycle goes
       first. A segment ahead of CLOSE is posted and its payload written, and
       CLOSE then discards the aggregate without a record. A segment whose end
       comes after CLOSE is dropped with reason 3.
     - ``ctx_pipe``
   * - FLUSH against a segment of that flow
     - The order at E0 decides, and a segment end in the same cycle goes
       first. FLUSH then releases the aggregate that the segment leaves, with
       reason 3, and does nothing when the segment released the aggregate and
       left it empty (reason 0). A segment after FLUSH is merged above the new
       base. An owed flush (Timeout and flush) is ordered where its release is
       taken instead.
     - ``ctx_pipe``
   * - a ring command and a timeout of the same flow, in one cycle
     - The command goes first and the timeout follows in a later cycle. After
       CLOSE, OPEN or a FLUSH that released, the timeout does nothing, and
       ``TIMEOUTS`` does not count it. After a FLUSH that is owed the timeout
       makes its release with reason 3. After RETURN the timeout releases the
       aggregate with reason 2.
     - ``ctx_pipe``
   * - two ring requests
     - The host sends one request and waits for its response. Requests that
       overlap are undefined. A request that reaches its node while the node
       is still busy with an earlier access is discarded without a response.
     - ``ring_stop``
   * - a ring write to ``CTRL``, ``TIMEOUT`` or ``CMD_SEQ`` during the
       partition's port reset
     - The write is answered and has no effect. The registers hold their
       defaults until the port reset's ring-clock synchronizer releases them,
       at most three ring cycles after ``port_rst_n`` rises.
     - ``ring_node``
   * - a ring access to a top register during a core reset
     - A write and the reset take effect in their order at the core clock.
       An access whose acknowledge has not reached the ring clock when the
       reset starts is performed after the reset ends, and its response
       follows then.
     - ``top_regs``
   * - writes of a port in flight when its port reset flushes the top (three
       core cycles after ``port_rst_n`` falls)
     - Payload bursts that the lane has begun, and headers and records that
       the write engine has taken, are completed on the masters. No other
       write of the port's earlier segments follows. The first record after
       the reset waits for the responses of those writes, and
       an error among them sets ``STATUS`` and that record's error bit.
       ``HDR_PROD``, ``CPL_PROD`` and the phase bit carry on across a port
       reset, and only a core reset restarts them.
     - ``drain_lane``, ``ring_wr``

Register ring
-------------

The ring runs from the top's ``ring_in_`` through ``top_regs`` (node 0),
then partitions 0 to 7 (nodes 1 to 8), and back to ``ring_out_``. A frame is
four flits on consecutive ``ring_clk`` cycles with ``valid`` high, and
frames are separated by at least one idle cycle. Each node passes flits on
with one cycle of delay.

=====  ==========  ===================================================================
Flit   Bits        Request
=====  ==========  ===================================================================
0      15          1 for a request, 0 for a response
0      14          1 for a write, 0 for a read
0      13:10       hops: 0 addresses this node, else decremented and passed on
0      9:0         zero
1      7:0         register address
1      15:8        tag, returned in the response
2      15:0        data bits 31:16 (writes; zero for reads)
3      15:0        data bits 15:0
=====  ==========  ===================================================================

The addressed node replaces the request with a response of the same layout:
bit 15 is 0, bit 14 is kept, bits 13:10 are 15, bit 0 of flit 0 is 1 when
the address is not a register of the node, and flits 2 and 3 carry the read
data (the written data for a write). Flit 1 is returned unchanged. Responses and requests for later nodes
pass unchanged. A request whose hops run past node 8 comes back as a request.
The response leaves the node when the access is complete, which for a
command or a counter read takes a few port cycles. A read of ``CMD`` returns
0, and a write to a read-only register is ignored and answered without the
error bit. A ring reset empties the ring in its first two ring cycles, so that no
part of a lost access leaves it. For the rest of the reset a node passes
flits for other nodes and drops requests addressed to it without a
response. A command that a ring reset cuts may or may not take effect in
the port logic, and its response never leaves the ring. The node takes the
next request once the reset ends. A command not yet taken when a
port reset starts is answered and discarded, and one written during the port
reset waits for its end. A counter read that a port reset cuts is answered
with 0 or with its value before the reset, and one issued during the port reset waits for its end.

Partition registers
~~~~~~~~~~~~~~~~~~~

Nodes 1 to 8. Configuration registers reset on the partition's port reset.
Bits outside a register's fields are ignored on writes and read as 0.

=======  ===============  ======  =======  ==================================================
Address  Name             Access  Reset    Content
=======  ===============  ======  =======  ==================================================
0x00     ``ID``           RO      --       0x4C52_4F50
0x01     ``CTRL``         RW      0        bit 0 ``clk_sel``: 0 ``port_a_clk``, 1 ``port_b_clk``
0x02     ``TIMEOUT``      RW      32       bits 7:0, microseconds; 0 turns timeouts off
0x03     ``CMD_SEQ``      RW      0        sequence number for OPEN
0x04     ``CMD``          WO      --       a write issues a command, below
0x05     ``STATUS``       RO      --       bit 0 is 1 while ``port_b_clk`` drives the port
                                           clock, bit 1 is 1 while the input in use differs
                                           from ``clk_sel``
0x10     ``SEGMENTS``     RO      0        segments not dropped
0x11     ``BYTES``        RO      0        payload bytes written (merged and late)
0x12     ``DROPS``        RO      0        segments dropped, every reason
0x13     ``TRIMMED``      RO      0        payload bytes trimmed
0x14     ``DUPLICATES``   RO      0        payload bytes discarded as duplicates
0x15     ``LATE``         RO      0        segments with a late fill
0x16     ``RELEASES``     RO      0        releases, every reason
0x17     ``TIMEOUTS``     RO      0        releases by timeout
=======  ===============  ======  =======  ==================================================

Counters are 32 bits and wrap. ``CMD`` fields:

=======  =================================================================
Bits     Content
=======  =================================================================
6:0      flow
9:8      operation: 0 RETURN, 1 OPEN, 2 CLOSE, 3 FLUSH
12       half, for RETURN
13       ``own[0]``, for OPEN
14       ``own[1]``, for OPEN
=======  =================================================================

Top registers
~~~~~~~~~~~~~

Node 0. Every top register resets on the core reset. Bits outside a
register's fields are ignored on writes and read as 0.

==========================  ===============  ======  =====  ===========================================
Address                     Name             Access  Reset  Content
==========================  ===============  ======  =====  ===========================================
0x00                        ``ID``           RO      --     0x4C52_4F54
0x20 + 16p + 0              ``WIN_LO``       RW      0      window base bits 31:16 in bits 31:16
0x20 + 16p + 1              ``WIN_HI``       RW      0      window base bits 63:32
0x20 + 16p + 2              ``HDR_LO``       RW      0      header ring base bits 31:8 in bits 31:8
0x20 + 16p + 3              ``HDR_HI``       RW      0      header ring base bits 63:32
0x20 + 16p + 4              ``HDR_SIZE``     RW      8      ``n``, 0 to 15: ``2^n`` entries
0x20 + 16p + 5              ``HDR_CONS``     RW      0      consumer index, bits 15:0
0x20 + 16p + 6              ``CPL_LO``       RW      0      completion ring base bits 31:5 in bits 31:5
0x20 + 16p + 7              ``CPL_HI``       RW      0      completion ring base bits 63:32
0x20 + 16p + 8              ``CPL_SIZE``     RW      8      ``n``, 0 to 15: ``2^n`` entries
0x20 + 16p + 9              ``CPL_CONS``     RW      0      consumer index, bits 15:0
0x20 + 16p + 10             ``HDR_PROD``     RO      0      producer index, bits 15:0
0x20 + 16p + 11             ``CPL_PROD``     RO      0      producer index, bits 15:0
0x20 + 16p + 12             ``STATUS``       RW1C    0      bit 0: a write response other than OKAY
==========================  ===============  ======  =====  ===========================================

Unlisted addresses read as zero and set the error bit of the response.
