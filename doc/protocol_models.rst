Protocol models
===============

Two Murphi models check the rules that place payload and the context pipeline
that applies them. ``proto/flow.m`` holds the messages of one flow between
the sender, the engine's context and the host. ``proto/pipe.m`` holds the
context pipeline E0 to E4 of one port, cycle by cycle, with its register file,
flip-flops and bypasses. Both are checked exhaustively with rumur, whose
generated C is compiled with ``gcc -O2 -mcx16``. ``make model`` at the top runs
``proto/Makefile``, which builds in ``build/proto`` with four threads and fails
when a model reports an error or does not finish within five minutes. The
models run outside CI.

Sizes are scaled down so that the state space stays within that limit while
every rule of the Starfruit-LRO interface, Placing payload, still has room to
act. The scaled figures keep the design's proportions where the rules depend
on them.

============================  =================  ============  ============
Quantity                      Design             ``flow.m``    ``pipe.m``
============================  =================  ============  ============
window half                   32 K               4 bytes       2 bytes
flow window                   64 K               8 bytes       4 bytes
sequence space                2^32               32            8
holes kept in a context       4                  1             1
holes in a release, at most   5                  2             1
payload of a segment          0 to 4,096 bytes   1 or 2        1 or 2
flows                         64 per port        1             2
completion ring entries       2^n                2             --
commands waiting in the node  1                  2             --
============================  =================  ============  ============

A half of 4 bytes with one hole is the smallest size at which a new hole and
a split hole both overflow the list, a crossing release adds a tail hole to a
full list, and a segment can straddle the base or the block end.

Flow model
----------

The engine keeps the context of the interface: the open flag, ``B``, ``hw``,
the holes and both ownership bits. The holes are kept as a map of received
bytes below ``hw``, and the hole count is the number of missing runs, which is
the same information as the sorted hole list. A segment arrival applies the
placing rules exactly: the cut at ``Llo``, ``B`` and ``Whi``, the late fill,
the merge with its hole limit, the release at the half end and the release by
crossing into the next half. A timeout may fire at any time while the
aggregate is not empty. A command taken by the engine is OPEN or RETURN.

Neither the network nor the sender keeps state. Any range of one or two bytes
below the host's next byte plus the window may arrive at any time and any
number of times, as long as it lies no more than 12 bytes below ``B``. This
covers loss, duplication, reordering, retransmission with any segmentation and
old duplicates. The 12-byte lifetime stands for the network's maximum segment
lifetime, because a segment older than that would alias in a sequence space of
32. The sender's acknowledgement is the host's next byte at once.

The host opens the flow at a block start with both halves owned. It reads the
completion ring in order, learns released bytes and late fills, and consumes
bytes in sequence order. It returns a half once its next byte has passed the
end of the block that it holds in that half, so halves go back in the order in
which they were passed. The engine takes an event only while the completion
ring has room for the records the event makes. Only records that carry data
are kept (RELEASE records and SEGMENT records with a late fill).

Each window position keeps, as a ghost, the last byte written there, and each
half the block that was passed to the host in it. The checks are these.

=======================================  ==================================================
Property                                 Check
=======================================  ==================================================
ownership of merged bytes                no merged byte is written into a half the host
                                         holds
ownership of late fills                  a late fill lies below ``B``, in the released part
                                         of the open block or in the block that the host
                                         holds in that half
no needed byte overwritten               a write never replaces a different byte that is
                                         merged in the open aggregate or that the host
                                         has not read
released data present                    every released byte that is not a hole is in the
                                         window when released and when the host reads it
holes are real gaps                      no byte listed as a hole has been written
no byte lost while the window has room   a byte is trimmed only from a half the engine does
                                         not own, or beyond the block after ``B``'s when
                                         ``B``'s half is held
no needed byte discarded                 a byte discarded as a duplicate is one the host
                                         already has
recoverable                              the host's next byte always lies in
                                         ``[Llo, B]``, so its retransmission is taken
no hang                                  from every state the host's next byte can still
                                         move on (both parities reachable, rumur liveness),
                                         and no state is stuck (rumur deadlock detection)
one owner per half                       no half passes to the host twice, and no RETURN
                                         names a half the engine owns
=======================================  ==================================================

The flow model leaves out CLOSE, FLUSH (the timeout rule covers its release),
segments with no payload, headers and SEGMENT records without a late fill,
the age counter and the timer's timing, and OPEN at any base other than a block
start or with a half held. At the scaled segment length a segment cannot both
straddle ``B`` and cross the block end.

Pipeline model
--------------

The model follows the arrangement in which E3 takes bypass from E3 and E4 of
an earlier event of the same flow and from the register file's write that has
not yet completed, with no other stall or bypass. The arrangement that the
Starfruit-LRO specification, Context pipeline, describes as built (bypasses in
E1, E2 and E3 and three candidate bases in E2) is different and is not
modelled. The register-file behaviour and the offset rule found below apply to
both. The model's timing is this.

=====  ==========================================================================
Stage  Work in the model
=====  ==========================================================================
E0     The event is registered with its flow.
E1     The flow is presented to the register file, which samples the read
       address at the edge that ends E1.
E2     The register-file word arrives, the open and ownership flip-flops are
       read, and the segment's offsets are formed from the base read. At the
       edge that ends E2 the context for E3 is chosen from, youngest first,
       the E3 result of the event now in E3, the E4 register, the pending
       write register, or the word read with the flip-flops. The flow index
       and valid bit of each source are compared.
E3     The placing rules are applied to the chosen context. The offsets are
       taken from the chosen base.
E4     The context is written back. The register file samples the write at
       the edge that ends E4, the flip-flops change at that edge, and the
       pending write register keeps the written word for one cycle.
=====  ==========================================================================

A read and a write of one entry sampled on the same edge may return either the
old or the new word, and the model tries both. A write is seen by every read
sampled one edge later. Register-file words are not reset, so a flow reads an
unknown word until its OPEN has been written back. Every event writes the open
and ownership flip-flops, and the register file when the result is open.

An event's payload is first used in E2, so the model chooses it when the event
leaves E2. Any sequence of events at E0 is possible, which stands for the
arbiter that gives segment ends priority. Flow 0 takes segments, RETURN of
either half, OPEN at the start or the middle of half 0 (moving every base by a
half with the ownership bits swapped gives the same pipeline), CLOSE and a
timeout, which also stands for FLUSH. A segment is placed from one byte below
the base it must see to three above, which covers every outcome of the placing
rules at this size. Flow 1 is only opened and closed, which is enough to expose
a bypass or a write-back that mixes flows.

A ghost keeps each flow's context after every event that has passed E3. The
checks are that E3 sees exactly that context, that E3 works on offsets from
its base, and that an idle pipeline has written every context back to the
register file and flip-flops. Given these, ownership, data and order within
the port follow from the flow model, because E3 applies the same rules to the
same context in the same order. The pipeline has no stall, so every event
leaves E4 four cycles after E0 and at most a SEG and a REL leave in one cycle.

The pipeline model leaves out the records and counters, the ``up_`` FIFO, the
E0 arbiter, the age flip-flops and timer sweep, out-of-range flows, the
hole-overflow drop (no half of 2 bytes can hold two holes), and sequence
numbers beyond 8. Flow 1 takes no segments.

Runs
----

The first two rows come from ``make model`` and the last two from
``make -C proto counterexamples``, on rumur 2025.02.02. The models run with
four threads, and the counterexample runs with one, so that their traces are
the shortest.

===================================================  ==========  ===========  ======  ================
Run                                                  States      Rules fired  Time    Result
===================================================  ==========  ===========  ======  ================
``flow.m``, proposed return rule                     292,623     5,435,880    75 s    no error
``pipe.m``, offsets from the bypassed base           2,773,710   79,811,262   145 s   no error
``flow.m``, rules as written (``IN_ORDER_RETURN``)   24,220      251,659      3 s     invariant fails
``pipe.m``, released-length correction               3,726       4,896        0 s     assertion fails
===================================================  ==========  ===========  ======  ================

Exploring the flow model takes 16 s, and proving the liveness properties the
rest. The counterexample target passes only when each of its runs fails with
its expected message.

Results
-------

Return order of the halves
~~~~~~~~~~~~~~~~~~~~~~~~~~

The rules as written let the host return the newer of two held halves first,
and a flow can then hang. With ``B0`` at a block start and both halves owned,
the first segment to arrive lies in the next block, so the crossing release
passes ``[B0, B0 + 32 K)`` to the host as one hole. The next block completes
and is released to its end, and ``B`` is ``B0 + 64 K`` with both halves held.
The host copies the complete block out and returns its half. Then
``own[B[15]]`` is 0 and ``own[~B[15]]`` is 1, so ``Llo`` and ``Whi`` are both
``B``. Every retransmission of the first block is a duplicate, nothing merges
until the older half comes back, and the host cannot return that half
without losing the block.

The proposed rule is that the host returns a flow's halves in the order in
which they were passed to it, and returns a half only when it has every byte
of it. The flow model holds with this rule. Returning the newer half early
gains the host nothing, because the engine cannot merge into ``B``'s block
while the older half is held.

Offset correction after a bypass
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Correcting a segment's offsets by the released length of the event it takes
bypass from gives wrong offsets in two cases. A segment one to three events
behind an OPEN of its flow has offsets from the word read before the OPEN was
written, and OPEN releases nothing. Three back-to-back segments A, B and C of
one flow fail as well, when A completes its half and B releases nothing. C
reads the base before A's write, takes bypass from B, and subtracts B's
released length of 0, so its offsets are still from A's old base. E3 must use
the bypassed base for the offsets, either by keeping the sequence number to
E3 or by subtracting the bypassed base less the base read. The pipeline model
holds with this correction.

Each of the three bypass sources is needed, and together they suffice.
Further runs with the bypass from E3, from E4 or from the pending write
removed, or with E4 taken without comparing flows, each failed within 15,200
states.
