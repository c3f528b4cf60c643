Starfruit-LRO design review
===========================

The plan was reviewed against the Starfruit-LRO implementation specification
before any design work, and again in a second review once the interface rules
were written. Each review worked concrete cases through the plan step by step
and reported only faults that it could show with a failing case. The plan was
then fixed, and the fixes stand in Starfruit-LRO specification and in
Starfruit-LRO interface. No requirement was eased.

The last column says whether the test, check or run that covers the row exists
in the project. A row marked open names the check that is planned. Results are
kept in the run records, not here.

Ordinary operation
------------------

.. list-table::
   :header-rows: 1
   :widths: 5 28 8 24 28 7

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - R1
     - A release that leaves a hole (timeout or half end) moves the base past
       it. The retransmission that would fill the hole is then a duplicate on
       every retry, and the connection stalls.
     - serious
     - Bytes below the base are written in place as a late fill while the
       host holds them (bound widened by S1).
     - ``+case=review_a`` scenario late_fill on port 0, and ``+case=review_b``
       on port 5: scoreboard byte check against the model's image and record
       check of ``late_len``. Murphi flow model, late-fill and discard
       assertions.
     - in place
   * - R2
     - With placement at ``q mod 64 KB`` and a 64 KB release threshold, the
       next aggregate's first bytes overwrite the released one before its
       completion is posted.
     - serious
     - Two 32 KB halves, each owned by the engine or the host. An aggregate
       stays in one half, and bytes for a host half are trimmed and counted.
     - ``+case=review_a`` scenario halves on port 7, ``+case=review_b`` on
       port 2: scoreboard check that no address is rewritten before its half
       is returned.
     - in place
   * - R3
     - The completion of the segment that closes the last hole is posted
       before that segment's bursts are issued. Counting responses fails too,
       because the masters answer out of order.
     - serious
     - Each port's writes are counted as started, answered and retired, and a
       record waits until every payload burst and header write of its port
       before it has retired.
     - ``+case=review_b`` (slow masters with random latency) and
       ``+case=random``: scoreboard checks that no record precedes the write
       of a byte it reports or the response to its header.
     - in place
   * - R4
     - A 9,000-byte segment needs more staging rows than the SRAM has, so
       staging waits for a descriptor that never comes and the port hangs.
     - serious
     - Longest segment 4,096 bytes. A longer one is cut, its remaining beats
       are discarded, and it is dropped with reason 2 and counted.
     - ``+case=review_a`` scenario limits on port 6: segments of 4,097, 5,000
       and 9,000 bytes between normal ones, with record checks and a
       ``DROPS`` read.
     - in place
   * - R5
     - A pure acknowledgement inside an aggregate loses its header, and a
       duplicate is dropped whole, so the host's TCP misses acknowledgements
       and window updates.
     - serious
     - Widened by S6: every segment that is not dropped posts its header and
       a SEGMENT record.
     - ``+case=review_a`` scenario acks on port 4, ``+case=review_b`` on port
       6: scoreboard header check (every header written, no byte past
       ``hdr_len``) and record checks.
     - in place
   * - R6
     - Back-to-back 64-byte segments make up to 1.25 FIFO words a port cycle,
       more than the core drains, so one beat a cycle cannot last.
     - minor
     - One beat a cycle while the FIFO has credits. The burst that a port
       absorbs is stated in the specification, and line rate holds from
       512-byte segments up.
     - ``+case=review_a`` scenario short_burst: data and records of
       back-to-back one-beat segments. ``+case=review_b`` scenario
       stated_bursts on port 5: ``mac_tready`` holds for the stated burst of
       one-beat segments; the 64-byte and 112-byte rows are measured only,
       since the port's own drain keeps ``up_ready`` from staying high.
     - in place
   * - R7
     - The FIFO entry has no first and last marks, so the top counts the
       wrong number of staging words for a trimmed retransmission.
     - minor
     - ``up_last`` marks the last HDR and PAY word, and the SEG descriptor
       gives the words sent and the written range.
     - ``+case=review_a`` scenario straddle on port 1, ``+case=review_b`` on
       port 4: retransmissions that span the base, byte and record checks.
     - in place

Limits, errors and mode changes
-------------------------------

.. list-table::
   :header-rows: 1
   :widths: 5 28 8 24 28 7

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - R8
     - A core reset clears the FIFO's read pointer but not its write pointer,
       so the core side reads stale descriptors and posts completions for
       invalid contexts.
     - serious
     - The FIFO is reset from both sides by a handshake that holds the core
       side until the port side has acknowledged. Every reset is held at
       least 60 ns.
     - ``+case=resets`` and ``+case=reset_sweep``: checks that
       ``mac_tready`` and the masters' valid and ``bready`` stay low in reset,
       and bytes and records against the model after every reset.
     - in place
   * - R9
     - A ring reset returns window bases, ring bases and consumer indexes to
       their defaults under traffic. Writes go to address 0 and the
       completion ring deadlocks.
     - serious
     - A ring reset clears only ring transport and the access in flight.
       Configuration resets with the core or port reset.
     - ``+case=resets``, ring reset alone with traffic on ports 6 and 7:
       register reads after it, the check that ``ring_out_valid`` stays low in
       reset, and the traffic's bytes and records.
     - in place
   * - R10
     - port_a's half period is 444.4 ps. Buffers whose rise and fall differ
       by 2 to 4 ps at SS leave one phase below 444 ps at every mux output,
       with no switch at all.
     - serious
     - The pin-to-mux path is built of inverting cells only, and its
       duty-cycle distortion is measured at SS and FF from the first
       placement.
     - ``+case=rate_switch`` on RTL and netlists: the MAC model's pulse check
       (no ``mac<p>_clk`` pulse under 443.5 ps) and period check; the
       rate-switch run on run P6's final netlist in all eight partitions
       (cells without delay) passes with no pulse under 444 ps. The
       duty-cycle script (``make dcd``) on P6's final database with its
       SPEF measures 436.5 ps at the mux output at SS: missed, listed
       open (duty_cycle_distortion).
     - open
   * - R11
     - Flow index 100 with ``FLOWS`` = 64 reads entry 36, releases flow 36's
       aggregate and writes outside the port's windows.
     - serious
     - A flow at or above ``FLOWS`` is dropped at E0 with reason 1 and
       touches no context.
     - ``+case=review_a`` scenario limits: flows 64, 100 and 127, with the
       scoreboard check that no byte is written outside the expected ranges.
       Unit bench ``ctx_pipe_tb``, drop reason 1.
     - in place
   * - R12
     - A burst answered with SLVERR counts as written, and its aggregate is
       completed as good.
     - minor
     - A response other than OKAY sets the error bit of the port's next
       record and the port's ``STATUS`` bit.
     - ``+case=review_b`` scenario error_responses, a payload error on port 0
       and a header error on port 3: record error bits, ``STATUS`` read and
       clear, and the check that every injected error met a write.
     - in place

Budgets
-------

.. list-table::
   :header-rows: 1
   :widths: 5 28 8 24 28 7

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - R13
     - Lane buffers and pipeline registers alone need 7,000 to 8,000
       flip-flops, about 2,800 um2, against the 2,420 um2 that an 18,000-cell
       top leaves. The top would exceed 52%.
     - serious
     - The top is estimated near 35,000 cells, counted at the first
       synthesis, and its outline is re-derived from the count.
     - The counted-cell table of the specification's floorplan, the sign-off
       size check, and utilization of the placed top (``make top-place``,
       52.2% of the L). The top counts 62,369 cells, over 1.5 times the
       locked 36,000, so the size check is listed as open.
     - partly
   * - R14
     - Four 256-bit lanes with control and header words need about 1,150 of
       the 1,084 free M6 tracks over SRAM 3.
     - serious
     - One lane per 108 um unit, so only units 2 and 3 cross the inner
       corner, about 540 wires.
     - Global route of the top (``make top-route``, run T7 in the run
       records): no overflow on any layer, M6 at 11% of its tracks over the
       whole top.
     - in place
   * - R15
     - A lane that holds one burst has a loop of 4 to 10 cycles, so four
       lanes reach at most 80% of the 2.85 words a core cycle needed at
       512-byte segments.
     - serious
     - Each lane buffer holds six lower and six upper words, issued as
       credits that cover the lane's round trip.
     - ``+case=workload`` figure ``line_rate_pct`` and ``+case=slow`` figure
       ``line_rate_slow_pct``, each held to at least 100% by the top's goals.
     - in place
   * - R16
     - The payload SRAM row draws 2.65 W/mm2. Scaled from the kit's 1.3% at
       1.6 W/mm2, the top's drop is about 2.15% against 1.5%.
     - serious
     - The 2.5% is split 0.5% to the partition and 2.0% to the top, with a
       dense upper mesh over the SRAM row.
     - Sign-off ``ir`` at both levels against 0.5% and 2.0%, on the final
       layouts; the figures stand in the run records.
     - open
   * - R17
     - 5.4 + 172.8 + 10.8 + 84.0 = 273.0 um leaves a 12.12 um strip under
       the digest engine, over the 12 um channel limit.
     - minor
     - Outlines are re-derived from the counted cells, with every channel at
       most 12 um.
     - The partition's floorplan script sizes its height from the counted
       cells, and ``make port-check`` holds it to 52%. The top's floorplan
       script (``make top-floorplan``) leaves 2.16 um between the SRAM row
       and the digest engine, and ``make top-check`` holds every channel to
       12 um.
     - in place

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 28 8 24 28 7

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - S1
     - A retransmission that fills a hole of the older released half, while
       the host still holds both halves, falls outside the late-fill range
       and is discarded, so the hole never closes.
     - serious
     - A late fill is accepted in either half that the host holds, within the
       contiguous released bytes just below the base (``Llo`` to ``B``).
     - ``+case=review_a`` scenario late_fill, flow 4 on port 0, and
       ``+case=review_b`` on port 5: byte and ``late_len`` checks. Murphi flow
       model, assertion on late fills into a held half. Unit bench
       ``ctx_pipe_tb``, late fills.
     - in place
   * - S2
     - No command opens a flow, so a flow reused at a new sequence number, or
       any flow after a reset, places payload against a stale base and loses
       it.
     - serious
     - OPEN loads the base and both ownership bits. A closed flow, after reset
       or CLOSE, drops its segments with reason 3.
     - ``+case=review_a`` scenario reuse on port 3 and ``+case=review_b`` on
       port 6: a segment on a closed flow, OPEN at a new sequence, partial
       ownership. ``+case=resets`` reopens flows after every reset.
     - in place
   * - S3
     - A lost segment that straddles the half end is retransmitted after the
       crossing release, and its lower part is lost because the whole segment
       is judged against the new base.
     - serious
     - A crossing release covers the half to its end and lists the missing
       tail as a hole. A straddling retransmission is split into a late fill
       below the base and a merge above it.
     - ``+case=review_a`` scenario straddle on port 1 and ``+case=review_b``
       on port 4: byte, hole-list and record checks. Unit bench
       ``ctx_pipe_tb``, crossing segments and five-hole releases.
     - in place
   * - S4
     - A timeout releases the whole half, so the bytes above the high-water
       offset are given to the host while the sender still sends them, and
       they are trimmed on every retry.
     - serious
     - A timeout or flush releases only ``[B, B + hw)``. The half passes to
       the host only when the base reaches its end.
     - ``+case=review_a`` scenario timeouts on port 2: release records with
       their length and ``half_end``, each within its time window after the
       opening merge. Murphi flow model, timeout rule.
     - in place
   * - S5
     - Case analysis on the port mux in the functional modes removes the
       clock-gating checks on the enable flip-flops, so an enable that changes
       late could cut a clock pulse unseen.
     - serious
     - The enable flip-flops sit beside their gates, and an extra timing run
       without mux case analysis checks gating setup and hold.
     - Partition constraints, mode ``mux_gating``, with the gating checks on
       both side gates, and the project's clock-gating check on the final
       database with its SPEF and propagated clocks at SS and FF, which fails
       when a gate lacks its setup or hold check or misses it. The clock
       select fence of the partition's floorplan. ``make mux-gating`` runs it
       inside ``make signoff``; on run P13's tree database with placement
       parasitics it passes (port_a gate hold 65.9 ps at SS, 30.7 ps at FF).
       It has not yet run on a final database (row ``mux_gating``).
     - partly
   * - S6
     - A timeout release carries only the opening header, so the newest
       acknowledgement, in a segment that merged without completing, never
       reaches the host.
     - serious
     - Every segment that is not dropped posts its header and a SEGMENT
       record.
     - ``+case=review_a`` scenario timeouts on port 2: scoreboard header check
       for every segment before the timeout release. Scenario acks likewise.
     - in place

Floorplan at four to one
------------------------

The partition was re-floorplanned from 43.2 um by 344.0 um (8.0:1) to
60.48 um by 244.62 um (4.04:1), and the top's outline re-derived from it. The
new floorplan section of the specification was reviewed against the
implementation specification in the same way, before any run on it.

.. list-table::
   :header-rows: 1
   :widths: 5 28 8 24 28 7

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - F1
     - The west pins were spread over the logic region under the SRAM row and
       over the arm. The requirements put the masters, core clock and ring on
       the arm's west edge, whose 354 um hold only 1,531 pins at the steps
       first written (0.48 um on M4, 0.448 um on M6) against 1,771.
     - serious
     - All west pins stand on the arm (y 436.32 to 784.08 um), M4 and M6 at
       0.384 um each, 1,810 places, spread evenly in bus order. The SRAM row
       moved down beside the partitions, so the region south of the arm is
       a logic region open to it.
     - The top's floorplan check (pin sides: every pin that is not a MAC,
       reset, scan chain end or port clock pin on the arm's west edge), run
       T13's floorplan.
     - in place
   * - F2
     - With the core clock at y 250 um, the farthest core register (the arm's
       northeast corner) is 769 um away: about 510 ps on M7 and 855 ps with
       the flow's clock wire estimate, against 595 ps of insertion.
     - serious
     - The core clock is the first pin at the arm's south end (y 436.3 um),
       676 um from the farthest register. The hand-built trunk on M6 and M7,
       with a written split of the 595 ps, is not built.
     - ``make clock-report`` and ``make flat-timing`` on run T13.
     - open
   * - F3
     - The scan clock enters the partition on its north edge, while the
       port tree's scan mux stands in the clock select fence at the south
       edge: 598 ps to partition 7's farthest port register, 628 ps with
       the derate, against 595 ps.
     - serious
     - None yet; the scan insertion is measured on run P8 and the top's next
       run before the mux moves.
     - ``make clock-report`` on run P8 (scan insertion) and
       ``make flat-timing`` in ``scan_shift``.
     - open
   * - F4
     - The port tree's last scan-mux gate drives the tree root (about 10 fF)
       while its partner drives about 1.4 fF. At SS a NAND2x1's rise and fall
       differ by 13.6 ps at the root's load and 4.7 ps at the partner's, so
       the pairs do not cancel and the low pulse of port_a is about 435 ps
       against 444 ps.
     - serious
     - Equal loads on the two stages of each pair, with an inverter pair of
       matched loads ahead of the root (finding R10). Not yet built.
     - ``make dcd`` at SS and FF on the partition and the top.
     - open
   * - F5
     - The top's port clock pins stand between partitions 3 and 4, 226.8 um
       from partitions 0 and 7, so the top's distribution needs repeaters,
       and a buffer's rise and fall differ by 1 to 2 ps against the 0.4 ps
       that port_a's half period leaves.
     - serious
     - Identical inverter pairs with loads matched within 2 fF. Not yet
       built.
     - ``make dcd`` on the top, from each pin to each partition's mux output.
     - open
   * - F6
     - ``mac<p>_clk`` passes a BUFx4 in the top's strip, whose rise and fall
       differ by 4 to 8 ps at SS. The rate-switch test reads its pulses at
       the MAC clock in a netlist simulation without delays, so it neither
       sees that nor the mux output that the requirement names.
     - moderate
     - The pulse limit is measured by timing at the mux output (``make
       dcd``); the simulation checks switches and payload. An annotated
       simulation is not built.
     - ``make dcd`` and ``make rate-switch-netlist``.
     - open
   * - F7
     - Partition-to-partition ring pins each have a 45% budget, so two
       partitions that each meet their budget leave 10.4 ns for a 9.7 ns
       hop.
     - minor
     - None in the budgets: the hop is timed as built in the top's sign-off
       with the partitions' views, and whole in flat timing.
     - ``signoff run`` of ``lro_top`` (slack) and ``make flat-timing``.
     - in place
   * - F8
     - Stated figures disagreed with the geometry: the channel under the
       digest engine, the scan chain ends counted as four pins, and the SRAM
       row's power density taken from the 432 um row.
     - minor
     - The text was corrected: the SRAM row now stands beside the
       partitions, the chain ends are eight pins per partition, and the row
       draws about 2.2 W/mm2.
     - The specification's floorplan section.
     - in place
