Starfruit-LRO specification
===========================

Starfruit-LRO is the large receive offload engine of a storage-target DPU. It
takes TCP segments from the classifier on eight Ethernet ports, splits each
header from its payload, writes the payload into the flow's 64 KB host window,
tracks the holes that out-of-order arrival leaves, and releases an aggregate to
the host when its holes close at the end of its window half, or on timeout or
flush. It is built in ASAP7 as two levels. The port partition ``lro_port`` is
hardened once and placed eight times (``u_port0`` to ``u_port7``), and the top
``lro_top`` holds the staging memories, the drain to the host and the register
ring. The requirements are those of the Starfruit-LRO implementation
specification. Everything seen at the ports and registers is given in
Starfruit-LRO interface, and this document does not repeat it.

The sizing parameter is ``FLOWS``, the flow contexts per port. It is 64 in this
build. The three 64x64 register files per port and the 6-bit flow address of the
context store bound it to 64, so a larger value needs wider register files.

Data flow
---------

A segment arrives on ``mac<p>_`` as 128-bit beats on the partition's port
clock, with its flow, sequence number and header length on the first beat. The
partition packs the header into 256-bit HDR words and rotates the payload to
its host byte lane (sequence number modulo 32), packing it into 256-bit PAY
words aligned to 32-byte host addresses. The words enter an asynchronous FIFO
at once. When the segment's last beat has passed the context pipeline, a SEG
descriptor follows them, and a REL record when the segment releases an
aggregate. The words leave on ``up_`` on the core clock.

The top writes each port's words into that port's 256x256 staging SRAM:
payload into a ring of rows, headers and descriptors into small areas of the
same SRAM. Payload waits there until its descriptor arrives, so a dropped
segment never reaches the host. One drain lane for each pair of SRAMs reads the
descriptor, then reads the payload in bursts of up to two 64-byte beats, and
sends the words to a buffer at the arm end of the lane under credit flow. Two
lanes feed each 512-bit payload master. The lane also moves each header into
the header SRAMs of the ring writer, which writes headers and completion
records on ``hm_``. A record is written only after every payload burst and
header write of its port before it has had its response.

Partition ``lro_port``
----------------------

=============  =========  ========================================================  =======
Unit           Clock      Function                                                  Planned
                                                                                    cells
=============  =========  ========================================================  =======
port_ingress   port       input register, 4-beat queue, byte count, cut at 4,096    1,500
                          bytes, malformed check, ``mac_tready``
port_split     port       header and payload split, rotation, packing to 256-bit    4,000
                          words, segment-end event
ctx_pipe       port       context pipeline E0 to E4: bypass, placement, hole        6,000
                          merge, release, records
ctx_store      port       three register files, per-flow open, ownership, busy      2,500
                          and age flip-flops
ctx_timer      port       age sweep and timeout requests                            500
up_pack        port,      record queue, 16-entry asynchronous FIFO, reset           5,000
               core       handshake, microsecond tick
port_stats     port       eight 32-bit counters                                     1,500
ring_node      ring       ring stop, configuration registers, command and counter   2,500
                          handshakes to the port clock
clk_sel        all        glitch-free port clock mux, scan muxes, forwarded clock   300
=============  =========  ========================================================  =======

The planned cells are the estimates from which the floorplan was first sized.
The counted cells of the first synthesis replace them in the floorplan tables
below.

Ingress and split
~~~~~~~~~~~~~~~~~

``port_ingress`` registers every beat, counts its bytes and queues it in four
entries. ``mac_tready`` is registered and stays high while the queue has room
for the beat in the input register and one more, so a beat is never taken
without a place. The ingress numbers the beats of a segment with an 8-bit
index. When beat 255 is not the last, the segment is cut there, marked
over-length, and the rest of its beats are taken and discarded until
``mac_tlast``. A segment whose bytes end before ``hdr_len`` is marked malformed.

``port_split`` takes one beat a cycle in two stages and offers up to two words
a cycle to ``up_pack``. A beat that ends the header, completes a payload word
and ends the segment gives three words and takes two cycles. One cycle after a
segment's last beat has left, a segment-end event with the flow, sequence
number, payload length, header length, word counts and drop reason goes to
``ctx_pipe``.

Context pipeline
~~~~~~~~~~~~~~~~

The pipeline takes one event a port cycle and never stalls. An event is a
segment end, a ring command or a timeout request, chosen in that order, so a
command or a timeout waits for a cycle with no segment end. Timer ticks are
never held back. A timeout or the release of an owed flush is taken, and a
FLUSH releases, only while the FIFO has two credits and the last such event
has shown in that count, so that at most one release without its segment is
on its way to the entry kept for it. A command is taken whatever the credits,
and a FLUSH without that room is owed by its flow, in a flip-flop a flow,
until the pipeline releases it.
Each flow's context is a base sequence number ``B``, a high-water offset, up to
four holes and two ownership bits. The first register file holds the base, the
high-water offset, the hole count and two state bits. The other two hold two
holes each, as 16-bit start and end offsets. The open, ownership, busy and age
bits are flip-flops, so the timer can sweep them without a register-file port.

=====  ==========================================================================
Stage  Work, as built
=====  ==========================================================================
E0     The event is registered. A flow at or above ``FLOWS`` is marked out of
       range and neither reads nor writes a context. The read address goes to
       the three register files, and the flow's open, ownership and age bits are
       read. The flow is compared with the events in E1 to E4.
E1     The register-file read completes into the macro's output register, and
       the context is assembled with no arithmetic. An event three ahead of the
       same flow is bypassed from E4, and one four ahead from the copy kept
       after E4, because a read and a write of one entry on one edge return the
       old word.
E2     An event two ahead is bypassed from E4. A command one ahead of the same
       flow (OPEN or RETURN) is applied to the base and ownership. The segment
       is placed against three candidate bases: unchanged, moved up by a
       timeout or flush one ahead, and moved to the block end by a half-end
       release one ahead. Placement gives the duplicate, late-fill, merged and
       trimmed lengths, the merged part as offsets, and the part that crosses
       into the next half. Offsets are kept in 19 bits. A segment more than
       2^17 bytes away lies wholly below or above every bound.
E3     An event one ahead is bypassed from E4, and the candidate base is chosen
       by the kind of release it made. The hole merge, overflow check and
       release decision take one port cycle. The new context and the drop
       reason are formed.
E4     The SEG descriptor and any REL record leave to ``up_pack`` (SEG first),
       the counter events go to ``port_stats``, and the context is written
       back to the register files and flip-flops. The write lands on the fifth
       port edge after E0.
=====  ==========================================================================

Every event therefore sees the context left by every earlier event of its flow.
The hole merge, with bypass from the event just ahead, is the critical path of
the partition. Its planned share of the port_a cycle is about 750 ps of logic
at SS after uncertainty, derates, clock to output and setup. The 64x64 register
file has only a typical view and returns data 218 ps after its clock, which is
why its output is only registered and muxed in E1.

``ctx_timer`` sweeps the flows one a cycle on each microsecond tick. The tick
is a 1,000-cycle count on the core clock, carried to the port clock by a
toggle and a synchronizer. An open flow whose aggregate is not empty has its
age incremented, and a flow whose age has reached ``TIMEOUT`` holds the sweep
until its timeout request is taken. A merge that opens an aggregate clears the
age. Each flow has a tick bit, set by every tick and cleared by the merge that
clears its age (which wins over a tick in the same cycle) and when the sweep
takes it. The sweep steps, or finds due, only a flow whose bit is set, so a
flow never counts a tick twice or a tick from before its aggregate opened.

Merge rules
~~~~~~~~~~~

The exact rules are given once, in Starfruit-LRO interface, Placing payload.
In summary, the window is two 32 KB halves, each owned by the engine or the
host. Bytes of a segment below the late-fill bound are duplicates, bytes
between that bound and the base are written in place as a late fill, bytes
from the base up to the owned top are merged and written, and bytes above it
are trimmed. The written range is one run of bytes. A merge that would need
five holes drops the segment. An aggregate is released when it is complete to
the end of its half, when a segment crosses into the next half, or by timeout
or flush. The rules hold the fixes of both reviews (Starfruit-LRO design
review), which are these:

- A late fill is accepted in either half while the host holds it, within the
  contiguous run of released bytes just below the base.
- OPEN loads the base and both ownership bits from the command. A closed flow,
  after reset or CLOSE, drops its segments.
- A release by crossing covers its half to the end and lists the missing tail
  as a hole. The crossing segment's upper part opens the next aggregate, and a
  retransmission that straddles the half end is split into a late fill below
  and a merge above.
- A timeout or flush releases only ``[B, B + hw)``. The half passes to the host
  only when the base reaches its end.
- Every segment that is not dropped posts its header and a SEGMENT record.

FIFO to the core
~~~~~~~~~~~~~~~~

``up_pack`` holds 16 entries of 259 bits (kind, last mark and 256 data bits) in
clock-gated flip-flops, in even and odd banks so that two words can be written
in one port cycle. A record queue of two entries takes the SEG and REL of E4
without stalling. Data words go first, and queued records take the free write
port, or both ports when a new record arrives behind them.

Space is kept by credits. The count starts at 15, one entry below the depth,
which stays kept for a release that no segment announced (a timeout or a
flush). A word taken costs one credit, and a segment end costs two more, kept
for its SEG and a possible REL. One comes back when the SEG arrives alone. The
core's reads return credits once the read pointer has crossed to the port
clock. The write pointer is published to the core clock one step a port cycle,
so its Gray code changes one bit at a time even when two words were written.
Both pointers cross through two-stage synchronizers. The core side reads one
word a core cycle into an output register.

Burst absorbed at one beat a cycle
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A port takes one beat every port cycle, with no bubble between segments, for
as long as the chain behind ``mac_tready`` has room. The chain is the input
register, the 4-entry beat queue, the two stages of ``port_split`` and the
FIFO's 15 credits. In steady flow one beat waits in the queue, and
``mac_tready`` falls when the queue holds three beats with the input register
full, so the queue absorbs two cycles in which the split does not move. The
split stops for one cycle on a beat that gives three words, and whenever the
FIFO lacks the credits for a beat's words.

A segment costs its words and two more credits when its last word is taken.
One comes back when its SEG arrives alone, about five cycles later. The core's reads
return credits only about seven port cycles after a write (publishing the
pointer, two core synchronizer stages, the read, two port synchronizer stages
and the pointer register), and at most 0.89 a port_a cycle, since the core
reads one word a core cycle. The figures below are for back-to-back segments
of one flow on port_a with ``up_ready`` held high. A lane read that lowers
``up_ready`` shortens them, so at the ports of lro_top every row can be
shorter, the rows marked never included. On port_b, where the core reads
1.55 words a port cycle, they are at least as long.

.. list-table::
   :header-rows: 1
   :widths: 55 10 35

   * - Segment
     - Words
     - Beats before ``mac_tready`` falls
   * - one beat, no header, payload within one 32-byte word
     - 2
     - 11 (11 segments)
   * - one beat, no header, payload across a 32-byte boundary
     - 3
     - 9 (9 segments)
   * - 64 bytes, 54-byte header, payload within one word
     - 4
     - 45 to 53 (11 to 13 segments and 1 beat), with the phase of the core
       clock
   * - 64 bytes, 54-byte header, payload across a word boundary
     - 5
     - 13 (3 segments and 1 beat)
   * - 54-byte pure acknowledgement, or 112 bytes and up with a 54-byte
       header, at any alignment
     - 3 or more
     - never

A one-beat segment costs three credits, so the 15 credits pass five segments
before any return. The split then holds two beats, the input register one and
the queue three, which gives 11 beats. With a payload across a word boundary
the segment costs four credits, three segments pass, and 9 beats are taken.

A 64-byte segment whose payload crosses a word boundary stops the split for a
cycle, so the queue gains a beat with each segment and is full in the fourth.
One that does not cross costs six credits in four cycles, while its SEG and the
reads return about 4.6, so the credits last about ten segments, and the beats
held in the split, the input register and the queue add the rest. How soon the
first reads return depends on the phase of the core clock against the port
clock, which moves the figure by a segment either way. A run of
segments is taken without end when it gives at most 0.89 words a beat and no
beat gives three words. The minimum segment, one beat, is therefore absorbed 9
to 11 times back to back, and line rate needs no burst at all from 512-byte
segments up, since 32 beats then arrive in 48.2 port cycles.

Counters and ring node
~~~~~~~~~~~~~~~~~~~~~~

``port_stats`` registers the counter events of E4 and adds them to eight 32-bit
counters, which reset only with the port reset. ``ring_node`` holds ``CTRL``,
``TIMEOUT`` and ``CMD_SEQ`` on the ring clock. ``TIMEOUT`` is copied into the
port clock on a toggle. A command or a counter read is handed to the port clock
by a four-phase request and acknowledge through synchronizers. A counter read
takes a snapshot in the port clock, and a command waits until E0 takes it. The
response leaves the node only when the handshake is complete. A port reset ends
a pending transfer with a response, so the ring never waits on a partition in
reset.

Top ``lro_top``
---------------

==========  =====  ==================================================================
Unit        Count  Function
==========  =====  ==================================================================
stage_wr    8      ``up_`` slave, writes of payload, header and descriptor words into
                   the port's staging SRAM, ``up_ready``
drain_lane  4      one for each pair of staging SRAMs: descriptor fetch, burst reads,
                   header moves, record fetch, pipeline to the arm
lane_stage  4      one register each way on the lanes of units 2 and 3
drain_buf   4      burst buffer at the arm end of each lane, returning credits
axi_wr      2      ``pm0_`` (units 0 and 2) and ``pm1_`` (units 1 and 3)
ring_wr     1      header SRAMs, ``hm_`` master, header and completion ring
                   producers, write tracking and record ordering
top_regs    1      ring node 0, window and ring registers, handshake to the core
==========  =====  ==================================================================

The lane buffers and pipeline registers alone come to 7,000 to 8,000
flip-flops, so the top is estimated near 35,000 cells rather than the 18,000 of
the implementation specification. The first synthesis gives the count.

Staging
~~~~~~~

Each staging SRAM is divided by rows.

==========  =====  ===============================================================
Rows        Words  Use
==========  =====  ===============================================================
0 to 223    224    payload ring (7 KB), PAY words in arrival order
224 to 239  16     header area, HDR words in arrival order
240 to 255  16     descriptor ring, SEG and REL words (bit 31 keeps the kind)
==========  =====  ===============================================================

``stage_wr`` writes one word a core cycle. Its ready is registered and is high
for the next cycle only when every area can take one more word (fewer than 223
payload rows, 15 header rows and 15 descriptors in use) and the lane will not
read the SRAM in that cycle. A lane read therefore always goes first, and the
staging write waits. A port reset flushes the port's areas and pointers.

Drain lanes
~~~~~~~~~~~

A lane serves the two SRAMs of its unit. In each core cycle it issues one main
read and may issue one descriptor fetch on the other SRAM. The main read is, in
this order, the next word of a burst in progress, a header word (only in the
lane's phase of a four-cycle rotation, which gives the four lanes turns at the
header SRAMs), a record fetch asked for by the ring writer, or the first word
of a new burst. The two ports of a unit take turns.

For each port a lane fetches the next descriptor, computes the first payload
row from it, and cuts the written range into bursts that never cross a
128-byte host boundary, so a burst is one or two 64-byte beats of up to four
32-byte words. A burst starts only when the buffer has credits for all of its
words. When the descriptor's bursts are issued, the lane frees its payload rows
and sends the ring writer a mark (segment, drop or release) with the number of
bursts the port has started. A dropped segment's header words are moved and
freed like any other, and its descriptor is skipped by the record fetch.

The lane's pipeline has three registers (request, SRAM access, output), and the
lanes of units 2 and 3, which cross the inner corner, add one register each
way.

Buffers and payload masters
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each ``drain_buf`` holds six lower and six upper 256-bit words, which are the
lane's credits, and counts the bursts whose every word has arrived. Each
``axi_wr`` takes complete bursts from its two buffers in turn, registers the
write data, and queues the address when the first beat leaves, so addresses
keep the order of the data. The address is the window base plus the flow's
64 KB offset plus the burst's offset, formed in one stage. ``awid`` is the port
number. ``bready`` is held high, and each response is passed to the ring
writer with its port and error flag.

The write data and the address leave each master through a register slice
(``axi_slice``) of two entries. The output entry drives the AXI outputs, and
the skid entry takes the beat offered while the output is stalled. The slice's
ready is the inverse of its skid entry's valid bit. ``awready`` and ``wready``
therefore reach only the slice's own registers, and the master still sends a
beat in every cycle. The output entry is the master's only output register, and
the slice adds no cycle of latency. The B channel has no slice because the
response inputs meet a register after one gate and ``bready`` is a register
held high. A word leaves the lane buffer in the cycle in which the slice takes
it. The slice thus lies outside the lane's credit loop, whose length and
six-plus-six credits are unchanged.

Ring writer
~~~~~~~~~~~

The two 256x128 header SRAMs hold the low and high halves of every header
word. Each port has 32 header rows, addressed by lane, port and slot, and a
lane moves a header word only when its port has a free slot. Header writes from
the lanes take the SRAMs first, and the write engine's reads wait for a cycle
with no write.

The ring writer keeps, for each port, a queue of eight marks, a count of
payload bursts started, answered and retired, and a count of ``hm_`` writes
issued, answered and retired. At most 32 payload bursts and 15 ``hm_`` writes
of a port are open at once. A port's payload always leaves on one master with
one ID, so its responses arrive in order and retire in order. When the
mark at the head of a port's queue is a segment or a release, and every
payload burst and ``hm_`` write started before it has retired, the ring writer
asks the lane for the descriptor row and writes the record. It does not wait
for the port's earlier records, which retire in order with the other ``hm_``
writes, so a port has as many records in flight as its 15 open ``hm_`` writes
allow.
The lane fetches no other record until the engine has pushed the record word
built from its register. A response other than OKAY sets the port's
``STATUS`` bit and the error bit of the port's next record taken by the
engine: for a payload burst or header write, the record that covers it; for a
record write, the first record taken after the response.

One engine writes headers and records on ``hm_``, records first. A header burst
is one to eight 32-byte beats at the header ring's next entry, and a record is
one beat at the completion ring's. The address and write data of ``hm_`` leave
through the same register slices as on the payload masters. The engine waits
while a ring is full. A port reset discards the port's marks, frees its header
slots and restarts its record index from the header producer. Payload bursts
already issued complete, and their responses still retire.

Registers
~~~~~~~~~

``top_regs`` is node 0 of the ring. An access is held on the ring clock and
performed on the core clock by a four-phase handshake, and the response leaves
once the core side has acknowledged. Every top register resets with the core
reset, so a ring reset never changes the configuration.

Memories
--------

===================  =============  =========  =====  ===================================  ======
Macro                Size           Count      Clock  Use                                  Power
===================  =============  =========  =====  ===================================  ======
fakeregfile_64x64    8.36 x 28.0    3 a port   port   flow contexts                        4 mW
fakeram7_256x256     33.25 x 84.0   8          core   payload, header and descriptor       12 mW
                                                      staging, one a port
fakeram_256x128      16.72 x 84.0   2          core   header staging, low and high halves  8 mW
                                                      of each header word
===================  =============  =========  =====  ===================================  ======

Sizes are in um, and the powers are those of the implementation specification
at SS.

Every macro sits behind a wrapper module and has its own behavioural model with
the kit's pin names. The kit's views of these macros are typical only, so every
figure that rests on them (their timing, the power and IR drop they cause) is an
estimate. The timing of the register file carries a 10% derate for that
reason.

Clocks, modes and resets
------------------------

========  ==========  ============  ==========================================
Clock     Period      Source        Use
========  ==========  ============  ==========================================
port_a    888.9 ps    Ethernet PLL  100GbE port clock, selectable per partition
port_b    1551.5 ps   Ethernet PLL  50GbE port clock, selectable per partition
core      1000 ps     fabric PLL    top, ``up_`` bus, AXI masters
ring      10 ns                     register ring
scan      10 ns                     scan shift only
========  ==========  ============  ==========================================

All five clocks are asynchronous to each other.

Port clock mux
~~~~~~~~~~~~~~

Each partition selects its port clock with its own glitch-free mux. The select
is ``CTRL.clk_sel`` on the ring clock. Each port clock pin passes two
inverters, and the buffered clock drives its side of the mux. On each side the
select passes a two-stage synchronizer, and so does the other side's enable. An
enable flip-flop, clocked on the falling edge of its own clock, is set only
when the select asks for its side and the other side's enable is seen low. It
changes while its gate's clock input is low, so a side stops after a whole high
pulse and starts with a whole one. The enables need no reset, because they
follow the select. The two enables and the eight flip-flops of the four
synchronizers ahead of the mux run on the raw port clocks and are the only
flip-flops of the partition left off the scan chains. Each side is gated by a
NAND2 and the two are joined by a NAND2, and a scan mux of three NAND2 gates
follows. During a switch the output stays low for at most three cycles of each
port clock (7.3 ns from port_b to port_a), and ``STATUS`` shows the switch in
progress and the input in use.

port_a's half period is 444.4 ps against the 444 ps that the shortest pulse may
have, which leaves 0.4 ps for duty-cycle distortion. A buffer whose rise and
fall delays differ by 2 to 4 ps at SS would break it at every mux output
without any switch. The path from each pin to the tree root is therefore built
of inverting cells only: two inverters, the side gate, the mux gate and the two
gates of the scan mux, six stages in all. Each edge passes three rising and
three falling transitions, so the differences cancel in pairs. The distortion
is measured at SS and FF from the first placement of each level.

The pin inverters, side gates, enable flip-flops and mux gate are held in a
fence of 6.48 um by 2.7 um beside the port clock pins, so each enable sits at
its gate and the nets ahead of the mux stay short. The clock tree is built only
from the scan mux outputs, so these nets take no part in its balancing. In the
functional modes case analysis holds the gates' enable inputs, which removes
the clock-gating checks on them. One more timing run of the partition (mode
``mux_gating``) therefore leaves the mux free, defines both port clocks at the
mux output as physically exclusive, and checks gating setup and hold on both
side gates at SS and FF.

Both port clocks must run at all times, because a switch completes only when
each side has seen the other's enable.

Scan muxes and the forwarded clock
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The port, core and ring trees of each partition, and the core and ring trees of
the top, start at a scan mux that passes ``scan_clk`` when ``scan_mode`` is
high. The partitions take the clock pins themselves and build their own roots.
The partition forwards its port clock to the MAC on ``mac_clk`` through an
inverter pair taken after the port scan mux, so it is the selected port clock
in the functional modes and ``scan_clk`` in ``scan_shift``, and the tree
balances it with the MAC-facing registers (the ingress input register and
``mac_tready``). In every mode the MAC stream is timed against a generated
clock on ``mac_clk``.

Clock trees as built
~~~~~~~~~~~~~~~~~~~~

Each level's trees are built by the flow's tree stage (``flow/cts.tcl``) from
the scan mux outputs, on M4 to the level's top layer with clock wires
estimated on M5, and the tree builder's buffers are BUFx4, BUFx8 and BUFx12
in LVT with a BUFx24 root driver. In the partition the port clock pins and
the clock select fence stand at the middle of the south edge, and the core,
ring and scan clock pins at the middle of the north edge, which faces the
top's logic rows. The register files' clock pins are held off the tree and
hung on the register tree's nearest leaf after it. From run P9 the port
clock path is made of inverting stages of matched effort from each pin to
the registers (``flow/lro_port/clock_select.tcl``), for the 444 ps pulse.
From run P10 the free registers' trees of core and port_a are delayed to
the mean latency of their gated branches, as at the top. On run P9's tree
core's free registers stood 150 ps and port_a's 101 ps ahead of the gated
ones, which cost 7,109 hold buffers and port_a's port skew. From run P11
each gate whose registers still lie more than 15 ps before the free
registers gets delay buffers ahead of its clock pin, and each register
file's clock driver moves up its branch to the net whose latency comes
nearest to the free registers' (on P10's final tree u_split's event branch
stood at 438 ps and the register files at 579 to 626 ps, against a port_a
mean of 509 ps). ``scan_mode``, which enters on the north edge and selects
the port tree's scan mux at the south edge, is driven there through a
chain of three buffers placed by the floorplan (P10: 0.507 ns of slew at
the mux without them).

At the top, each partition clock pin gets a driver of its own; the free
registers' tree of each clock is delayed to the mean latency of the gated
branches, and the top's core registers to the partitions' registers behind
their ``core_clk`` pins. The stage and header SRAMs take their clock one
level above the nearest register's leaf, and from the next run the same
per-branch balance as in the partition moves them further up where that
comes nearer the registers' mean. The specification's hand-built
core trunk across the inner corner is not built (an open item). Run P8's
sign-off reads the partition's clock latency at 548.1 ps at SS (port_a in
func_slow), with means of 463.4 ps for port_a and 528.1 ps for the scan
clock; run T13's tree stage puts the partitions' core registers at
628.7 ps (221.6 ps inside the partition) and the top's at 667.3 ps.

Modes
~~~~~

===========  ===================================================================
Mode         Case analysis
===========  ===================================================================
func_fast    port_a side enabled, port_b side held off, ``scan_mode`` 0
func_slow    port_b side enabled, port_a side held off, ``scan_mode`` 0
scan_shift   ``scan_mode`` 1, ``scan_en`` 1, port clock pins held at 0, only
             ``scan`` is defined
mux_gating   ``scan_mode`` 0, port mux free (partition timing run for the enables)
===========  ===================================================================

``func_fast``, ``func_slow`` and ``scan_shift`` are timed on one layout, and
since each partition runs on one of the two port clocks, they cover any mix of
port rates.

Resets
~~~~~~

Every reset pin is active low and asynchronous. Each enters a two-stage
synchronizer in every domain that it clears, and the logic uses synchronous
resets only, because no ASAP7 scan flip-flop has an asynchronous reset.

In the top, the output of the core synchronizer is registered once more into a
copy beside each unit that it clears: each ``stage_wr``, ``drain_lane`` and
``drain_buf``, the corner stages of units 2 and 3, both payload masters,
``ring_wr`` and ``top_regs``. No single register then drives the reset of the
whole top. Every unit takes exactly one copy, so the top enters and leaves
reset as one, three core cycles after the pin changes (two synchronizer stages
and the copy), which is also the delay of a port reset's flush. The copies
carry a keep attribute, because synthesis would otherwise merge them back into
one register. The ring reset has a single consumer in the top, the ring stop
and handshake of ``top_regs`` on the 10 ns ring clock, so it has no copies.

=============  ==============================================================================
Reset alone    Effect, as built
=============  ==============================================================================
port_rst_n[p]  In the partition, the ring-clock synchronizer returns ``CTRL``, ``TIMEOUT``
               and ``CMD_SEQ`` to their defaults (the mux returns to port_a), the port-clock
               synchronizer resets the port logic, counters and flow contexts, and the
               core-clock synchronizer starts the FIFO reset handshake. In the top, a
               core-clock synchronizer and one register flush port p's staging, lane
               state and marks in the same cycle. Bursts already issued complete.
core_rst_n     Clears the top (staging, lanes, buffers, masters, ring writer, top registers)
               and the core side of every partition. Each partition's FIFO handshake then
               resets its port logic, so the segment in flight is lost and every flow is
               closed. Partition configuration and counters keep their values. The masters'
               valid and ready outputs fall as soon as the pin falls.
ring_rst_n     Clears the ring transport state of every node and the access in flight.
               Configuration, counters and contexts are unchanged.
=============  ==============================================================================

No port accepts a transfer while the logic behind it is in reset. The full
rules, with what is seen at the pins, are in Starfruit-LRO interface, Clocks
and resets.

Each reset must be held low for at least 60 ns, and no order between the
resets is needed. A port reset starts the longest chain. It must clear the
configuration on the ring clock, which returns the clock select to port_a, let
the mux switch back, and still be seen by the port and core synchronizers. The
terms, as built:

.. list-table::
   :header-rows: 1
   :widths: 30 55 15

   * - Term
     - Path
     - Worst
   * - ring synchronizer of the configuration registers
     - two stages on ring_clk, then ``CTRL`` cleared (3 ring cycles of 10 ns)
     - 30.0 ns
   * - mux switch back to port_a
     - two stages and a falling edge on port_b, then the same on port_a (3
       cycles of each)
     - 7.3 ns
   * - port synchronizer
     - two stages and the logic reset register, at port_b (3 cycles of
       1551.5 ps)
     - 4.7 ns
   * - core synchronizer
     - two stages and the FIFO request, flush or reset copy register (3 core
       cycles)
     - 3.0 ns
   * - sum
     -
     - 45.0 ns

Added in series, which bounds every order in which they can run, the terms come
to 45.0 ns, and 60 ns keeps 15 ns for clock jitter and synchronizer resolution.
The reset copies delay the core reset by a cycle but never shorten it, and
the core term already counts three core cycles, so the minimum is unchanged.
A core reset alone needs only the core and port synchronizers, and a ring reset
alone 3 ring cycles, but one minimum serves all three. The testbench applies
every reset at 60 ns.

At power-up the ring stops hold whatever frames their registers came up
with. A ring reset empties the ring in its first two cycles only when it
starts from a running ring, because each stop counts those cycles from the
reset's rise, and a counter that comes up saturated skips the flush. The first
ring reset after power-up must therefore last at least 120 ns (twelve ring
cycles) with ``ring_in_valid`` low, so that every frame left in a stop passes
out of the last of the nine nodes while the stops still ignore it. The
four-state simulation of the netlists applies this length.

FIFO reset handshake
~~~~~~~~~~~~~~~~~~~~

The FIFO is always reset from both sides together, so its Gray pointers never
restart on one side alone. A core reset, or a port reset seen on the core
clock, sets a request flip-flop on the core side, and the core side is held in
reset with ``up_valid`` low. The request crosses to the port clock, where it
holds the port logic in reset (``mac_tready`` low, every flow closed) and
returns an acknowledge. The acknowledge clears the request, and the core side
stays held until the acknowledge has fallen again. The port side therefore
leaves reset first, with empty pointers, and the core side follows with empty
pointers. The handshake completes on its own after the pins are released.

Sizes and margins
-----------------

Line rate
~~~~~~~~~

A 512-byte segment takes 536 bytes on the wire (with preamble, frame check and
gap), so 100GbE carries 23.3 million segments a second, one every 42.9 ns.
That is 32 beats in 48.2 port_a cycles, so the intake is busy 66% of the time.
At 50GbE a segment comes every 85.8 ns, 32 beats in 55.3 port_b cycles. With a
54-byte header the payload is 458 bytes, and eight ports carry 684 Gb/s of
payload.

A 458-byte payload takes 15 or 16 PAY words of 32 bytes, 15.25 on average
for an in-order flow, and 8.14 beats of 64 bytes on average.

============================  =========================  =============  =========
Resource                      Load at 512-byte segments  Capacity       Busy
============================  =========================  =============  =========
``up_`` FIFO read, per port   18.25 words a segment      1 a core       43%
                              (2 HDR, 15.25 PAY, 1 SEG)  cycle
staging SRAM, per port        18.25 writes, 19.25 reads  1 a core       87%
                              a segment                  cycle
drain lane, main reads        36.5 a segment pair        1 a core       85%
                              (two ports)                cycle
payload masters               1.52 beats a core cycle    2.0            76%
header SRAMs                  0.37 writes and 0.37       1 a core       75%
                              reads a core cycle         cycle each
``hm_``                       0.37 header beats and      1 a core       56%
                              0.19 record beats a core   cycle
                              cycle
============================  =========================  =============  =========

The staging SRAM carries the payload words (0.36 writes and 0.36 reads a core
cycle), and also the two header words of each segment, written and read once,
and its descriptor, written once and read twice (once by the lane and once for
the record). The remaining 13% of its cycles is the staging margin, since a
lane read takes the SRAM in the cycle that a staging write would have used.
The lane reads 15.25 payload words, 2 header words and one record for each of
its two ports, 0.85 of its cycles, against the six-plus-six credits of its
buffer. Every header is posted, so ``hm_`` carries 2 beats of header and
one SEGMENT record for each segment of every port. RELEASE records add about
0.003 beats a core cycle.

Longest segment
~~~~~~~~~~~~~~~

The longest accepted segment is 4,096 bytes, 256 beats of the ingress's 8-bit
beat index. A segment's payload stays in staging until its descriptor arrives,
so all of it must fit at once. 4,096 bytes take at most 129 PAY words, which
leaves 94 rows of the 224-row payload ring for the segments that follow, and a
header of up to 255 bytes takes 8 of the 16 header rows. A 9,000-byte segment
would need 282 rows, and staging would wait for a descriptor that could never
arrive. A longer segment is therefore cut at 4,096 bytes, its remaining beats
are taken and discarded, and it is dropped and counted.

Budgets
-------

The budgets are those of the implementation specification, applied at the
slow corner (SS, 0.63 V, 100 C) and for hold also at FF. Port delays count from
the mean clock arrival at the registers.

==================================  ===========  ===========  ===========
Item                                func_fast    func_slow    scan_shift
==================================  ===========  ===========  ===========
port clock period                   888.9 ps     1551.5 ps    10 ns (scan)
setup uncertainty, port clock       26.7 ps      46.6 ps      300 ps (scan)
setup uncertainty, core             30 ps        30 ps        not defined
setup uncertainty, ring             300 ps       300 ps       not defined
hold uncertainty                    8 ps         8 ps         8 ps
MAC delays at the top (40%)         355.6 ps     620.6 ps     4.5 ns (45%)
MAC inputs at the partition         405.6 ps     670.6 ps     4.55 ns
MAC outputs at the partition        380.6 ps     645.6 ps     4.525 ns
AXI delays (50% of core)            500 ps       500 ps       4.5 ns
``up_`` delays at the partition     500 ps       500 ps       4.5 ns
ring delays (45%)                   4.5 ns       4.5 ns       4.5 ns
==================================  ===========  ===========  ===========

The setup uncertainty is 3% of each period, rounded up (3% of 1551.5 ps is
46.5 ps). The partition's MAC budgets are the top's with the strip of MAC port
buffers added. One BUFx4 and its wire, 25 ps at SS, stands on the data and on
the forwarded clock, so an input gains 50 ps and an output 25 ps. In
``scan_shift`` every interface is held to the scan clock at 45% of its period.

========================================  ======================================
Item                                      Limit
========================================  ======================================
insertion delay                           595 ps from each clock pin, through the
                                          mux and the hierarchy
skew                                      80 ps in each port tree, 100 ps over all
                                          core registers of top and partitions
derates                                   5% early and late on cells and nets,
                                          10% on the typical-only macros
static IR drop                            1.3% in the partition and 1.2% in the
                                          top, 2.5% in all per rail, at SS with
                                          12, 8 and 4 mW per macro
SLVT                                      at most 28% of the cells of each level
utilization                               52% in the partition and in the top
channels                                  at most 12 um
========================================  ======================================

The IR drop is shared out because the two levels' drops add, from the measured
drops (partition run P6 1.50%, top run T11 0.67%). The payload SRAM row draws
about 2.65 W/mm2, so the top carries a dense upper mesh over the row.

Floorplan
---------

Outlines are derived by the floorplan scripts from the counted cells at 52%,
with every channel at most 12 um. The counted figures below come from the
flow's synthesis and floorplan runs recorded in runs/ (partition runs P6 and
P8, top run T11), and they correct the estimates of the implementation
specification (26,000 and 18,000 cells): the top's estimate is 84,125 cells,
the count at RTL freeze.

=========================================  ==========================================
Item                                       Value
=========================================  ==========================================
``lro_port`` cells, counted                42,194 (``FLOWS`` = 64, run P14)
``lro_port`` cell and macro area           about 7,063 um2 of cells after the scan
                                           swap, 702.2 um2 of register files
``lro_port`` outline at 52%                60.48 um by 246.78 um (1,120 sites by
                                           912 rows and two free rows), 14,925 um2,
                                           4.08:1, 52.1% at floorplan (run P17):
                                           the fewest whole units of eight rows
                                           at no more than 52.5%
``lro_top`` cells, counted                 84,132 (flow synthesis, ``lro_port``
                                           as a black box, run T17)
``lro_top`` outline at 52%                 518.4 um by 797.04 um, 413,186 um2 of
                                           bounding box (derived by
                                           ``flow/lro_top/floorplan.tcl`` from the
                                           content of run T17 and the partition of
                                           run P14), 52.2% of the L at floorplan
=========================================  ==========================================

The partition count is 1.6 times the estimate. ``FLOWS`` stays at its planned
64, since a smaller value would cut function and saves few cells: the FIFO,
the record queue and the pipeline registers dominate. The top count is over the
planned 36,000 because line rate needs six lower and six upper words of buffer
in each lane and the measured queue depths in ``ring_wr``. The skid entries of
the masters' register slices add about 1,600 flip-flops, and the lane buffers'
head copies (one for each 64-bit slice) about 200.

Partition
~~~~~~~~~

The partition is 1,120 sites (60.48 um) wide, which at the counted content
makes it about four times as tall as wide, as the implementation specification
asks. Runs P1 to P7 kept 800 sites (43.2 um) for a 54 um pitch under 108 um
SRAM units and stood at 8:1: global route fitted only with M3 and M5 at 95% of
their tracks, the detailed route stalled near 6,500 violations and the port
tree missed its skew and insertion targets. The floorplan script sizes the
height from the cells it counts, in steps of eight rows (2.16 um, the common
grid of rows and M4 tracks), plus one free row at the top and bottom because
follow-pin rails at the die edge lose their vias.

Data flows north. The MAC stream, ``port_rst_n``, the port clock pins (in the
middle) and the four scan chain ends (``scan_in`` at the west end of the row,
``scan_out`` at the east end, eight pins) are on the south edge on M5 at
0.192 um, above
the top's strip of port buffers. The ``up_`` bus, ``core_clk``,
``core_rst_n``, ``ring_clk``, ``ring_rst_n``, ``scan_clk``, ``scan_mode`` and
``scan_en`` are on the north edge on M5 at 0.192 um, with the clocks and
controls between the bus halves: the partition band of the top has no rows, so
the top's trees reach the partition's clock pins from the logic rows north of
the band (runs P1 to P7 had the ring and scan clocks 134 and 141 um up the west
edge, where no top driver could stand). ``ring_in_`` enters on the west edge
and ``ring_out_`` leaves on the east edge on M4, at one height, so the ring
passes straight across the 4.32 um channel to the next partition. The three
register files are stacked at the north end of the east edge, 2 um below the
last row, at a pitch of 28.08 um, which keeps every pin on an M4 track and the
stack on the row grid, with their pins facing west to the context pipeline.
No cell stands within 2 um of a register file, and no row segment beside them
is shorter than 14 um, so every row has its taps. The clock select cells stand
in their fence beside the port clock pins.

The grid has rails on M1 and M2 and straps on M5 and M6 at 5.4 um, with M6 pins
for the top's M7 straps. Over the register files the M5 straps stand at
1.35 um (run P6 dropped 1.50% there at 2.7 um, against the partition's 1.3%
share). Signals use M1 to M6, with the stock share of tracks on every layer.

Top
~~~

The top's row holds the eight partitions at a pitch of the partition's width
plus a 4.32 um channel (64.8 um), with half a channel to each die edge, and the
four SRAM units each stand over a pair of partitions (129.6 um), so the width is
518.4 um. The height gives the counted cells, SRAMs and partitions 52% of the
L. The digest engine, placed earlier, takes x above 233.28 um and y above
438.48 um, the northeast 55% of the width over the upper 45% of the height.

The lower band holds, from south to north, a 5.376 um strip of port buffers
(one under each MAC pin, port reset and partition scan chain end), the eight
partitions (y 5.38 to 254.32 um, no rows), a 10.8 um channel with rows, the
payload SRAM row (y 265.68 to 349.68 um) and a logic region of 88.8 um under
the digest engine, open to the arm. Run T11 had the SRAM row under the digest
engine and an 84.7 um region between it and the partitions, which its
placement left almost empty (1 to 6% of cell area in 24 um bins) while the
arm's logic stood at 40 to 60% and held 88% of its first detailed route pass's
violations. The row is four units of 129.6 um. In unit k, SRAM 2k (mirrored,
pins east) and SRAM 2k+1 (pins west) face a 63.1 um logic region that stands
over the channel between partitions 2k and 2k+1 and holds both ports'
``stage_wr`` and the lane's SRAM end. SRAMs of neighbouring units stand back to
back, and the outer ones are flush with the die edge. Units 0 and 1 lie under
the arm, so their lanes go straight north; the lanes of units 2 and 3 run west
in the logic region above the SRAM row and turn north at the inner corner into
the arm. The SRAM row draws about 2.2 W/mm2 at 12 mW per SRAM.

The arm holds the payload masters and the ring at its west edge, the lane
buffers, the two header SRAMs (stacked against the digest engine from its
south edge, pins west) and ``ring_wr``. The MAC pins, the reset and the two
ends of each of the four scan chains of port p lie on the south edge under
partition p, and the port clock pins in the channel between partitions 3 and
4. The arm's west edge (y 436.32 to 784.08 um) carries, from the south, the
core, ring and scan clocks, their resets, the ring, the ends of the top's own
four scan chains and the three AXI masters: 1,771 pins. M4 and M6 each take
the widest step in whole tracks whose places on the arm hold them all
(0.384 um on both, 1,810 places), and the pins are spread evenly over the
places of both layers in y, so every bus stays in bit order. Run T11 put
1,835 pins on its 425 um arm at 0.192 um, M4 and M6 by turns; the shorter arm
of the wider outline leaves the same step on each layer, with the 64
partition scan chain ends moved to the south edge. Its first pass's
violations in the arm stood over the whole logic (x 18 to 168 um), fewer in
the 12 um beside the pins than further in, so the cells beside the pins get
no blockage of their own. The top routes on M1 to M7. The core trunk that
crosses the inner corner is to be built by hand; the flow still leaves it to
the tree builder, with a delay chain that brings the registers it clocks
directly to the mean latency of those behind clock gates (an open item).

RTL freeze
----------

The RTL is frozen at commit 3f0b617. The last changes before it came from
placement reports of the top: the lane buffers' and the ring writer's queue
heads were made one-hot, with a copy for each 64-bit slice of the word. The
outlines that 52% gives on the frozen RTL are:

============  ==========  ===========  ===========================================
Level         Width       Height       Area
============  ==========  ===========  ===========================================
``lro_port``  43.2 um     344.0 um     14,861 um2
``lro_top``   432.0 um    946.1 um     408,715 um2 of bounding box, L of
                                       307,603 um2
============  ==========  ===========  ===========================================

A later RTL change needs a reason from a report, a review finding or a
failing test, named in its commit. The changes since the freeze, each for
a bench case that failed: commit b60490d (``reset_sweep``), commits
1b28e1d and a080d51 (``records``, ``flows``), commit f789232 and commit
29f3850 (``credits``), and commit 299da1c (``workload`` and ``slow`` with
``hm_`` answering in up to 200 core cycles). One change since came from a
timing report: ``stage_wr`` forms its payload count's sums ahead of the
word's write, which selects last (the top's global route of run T20, core
-260.3 ps from the partitions' ``up_valid`` through twelve levels of that
adder); ``scripts/stage_wr_equiv.sh`` proves it equivalent to the unit at
commit 299da1c.

Protocol models
---------------

The placing, release and replay rules and the context pipeline are
model-checked in Murphi before they are relied on. The models, their sizes,
what they leave out and their results are given in the Starfruit-LRO protocol
models manual. They found two faults, both now fixed in the rules. A host that
returned the newer half first made the older half's missing bytes
duplicates, so the flow hung; the host now returns halves in the order in
which they were passed to it, and only when it holds every byte
(interface manual, Placing payload). Correcting a later segment's offsets by
the released length alone was wrong after an OPEN or after a release two
events ahead; the context pipeline takes the bypassed base itself, and the
unit bench and the pipeline model cover every bypass distance.

Verification
------------

A Python reference model of the partitions and the top, written from
Starfruit-LRO interface, computes every expected record, counter and host
memory byte. A case generator writes the bench's inputs from it, and CI checks
that the committed inputs are current. The self-checking testbench drives all
eight MAC ports, serves the three masters from AXI slaves with random latencies
and injected error responses, and runs the register ring as the host. Its
scoreboard checks every payload byte and header against the model, that no
host byte is rewritten before its half is returned, that each record waits for
the writes before it, and every record and counter read.

=======================  ==================================================================
Run                      Content
=======================  ==================================================================
``+case=workload``       512-byte segments on every port paced at 100GbE line rate, with
                         swaps and duplicates, printing ``line_rate_pct``
``+case=slow``           the same on port_b at 50GbE, printing ``line_rate_slow_pct``
``+case=review_a``       one review scenario on each port (late fills, a straddling
                         retransmission, timeouts, reused flows, acknowledgements, short
                         bursts, limits, halves) after a full register configuration
``+case=review_b``       the scenarios mixed again under slow masters, with error
                         responses, rings of four entries and sequence wrap
``+case=resets``         each reset alone in mid-traffic at 60 ns with an access in the
                         first cycle after it, a port reset during a clock switch, and all
                         resets together
``+case=reset_sweep``    port and core resets started at 3 ns steps across a FIFO
                         crossing, and a ring reset in each ring cycle of a command
                         handshake
``+case=reset_cycles``   from a random start, 60 ns resets started at 0.8 ns steps or in
                         each ring cycle across every crossing: the FIFO, its reset
                         handshake, the command handshake, a clock select write, a top
                         register access, and a port reset that cuts a segment
``+case=rate_switch``    ten clock switches per port under traffic, with the pulse-width
                         check on every ``mac<p>_clk``
``+case=random``         random segments, holes, duplicates, acknowledgements, flushes and
                         returns on every port
=======================  ==================================================================

The partition is tested where it stands in the top. A unit bench of
``ctx_pipe`` checks the pipeline record by record against its own model of the
placing rules. It fails unless it has reached every drop reason and release
reason, each bypass distance a hundred times, a release with five holes, a
late fill, a split hole and fifty races of a timeout against a segment. The
sign-off runs the bench on the RTL and on the synthesized and final
netlists, measures line and branch coverage, and draws mutants that the runs
must catch. A surviving mutant gets a better test. The throughput goals are
``line_rate_pct`` and ``line_rate_slow_pct`` of at least 100%.

Estimates
---------

The following rest on the typical-only views of the SRAMs and register files
and are estimates until a characterized view replaces them: the register
file's 218 ps read and the hole merge's share of the cycle, every slack on a
path through a macro, the power of the macros and the IR drop that it causes.
The cell counts and outlines above are planned figures until the first
synthesis, and the duty-cycle distortion of the port clock path is unmeasured
until the first placement. Which runs have been made, with their figures, is
kept in the run records.
