Bench, coverage and mutants
===========================

Both levels run the same self-checking testbench (``tb/``, nine runs); the
partition is tested where it stands, as ``dut.u_port0`` and its seven
copies. The result below comes from ``signoff run ... --only
lock,design,bench,coverage`` at the top and ``--only
lock,design,bench,mutants`` at both levels, on the RTL of commit
b2ec204 with the bench changes below, which land with this record.

First measure
-------------

The first complete mutant run on ``lro_port`` caught 21 of 30 mutants over
all modules, against a bar of 26, and 19 of 20 in control logic. Survivors
included the scan mux of the port clock (no run raised ``scan_mode``), the
hole-merge selection of E3 (no segment filled a hole in part), the bypass of
a merge one event ahead, and per-flow age bits (the 64-flow timeout ran on
the fast clock, where the sweep reached every flow in time). On ``lro_top``
the check stopped with an error, because design.json left out six files of
rtl/top that Verilator had found through its include path.

Changes
-------

The runs gained checks rather than time (about 1 us more in 220 us): the
forwarded clocks must follow ``scan_clk`` once ``scan_mode`` rises; segments
fill holes in part; one-beat segments from an idle port meet the merge one
event ahead; the 64-flow timeout runs on ``port_b_clk``; window bases carry
through the address adder; an over-length segment stands inside the
straddle case. design.json names every file.

Survivors on b2ec204
--------------------

The mutant run of the top on b2ec204 (``signoff run signoff/lro_top.toml
--only lock,design,bench,mutants``) caught 27 of 30 and 15 of 20 and left
eight survivors. Three of them now fail a run, with the RTL unchanged.

- Mutant 24 takes ``core_rst_n`` out of the gate on ``pm0_bready``, so
  ``bready`` stays high until the reset copy clears its register three
  cycles later. The specification (Resets) has the masters drop their
  valid and ready outputs with the pin itself, and the AXI slaves of the
  bench allowed 16 core cycles. They now fail from the second core cycle of
  a core reset: ``pm0 valid or bready high in core cycle 2 of a core
  reset`` in ``resets`` and ``reset_sweep``.
- Mutant 98 counts a segment below the base as merged (``end_over_base``
  stuck at 1), which leaves an empty aggregate marked busy. ``review_a``
  now flushes flow 3 of port 0 after its late fill, and the flush must
  release nothing. The mutant posts a RELEASE of length 0: ``port 0 record
  4: ...12340c1c00030306, expected ...``.
- Mutant 9 answers a command one ring cycle after the node hands it over,
  whether or not the port has taken it (``finish`` of port 3's ring node
  without its acknowledge). A new script operation holds a master's
  ``awready`` and ``wready`` low. In ``flows``, ``pm1`` takes nothing for
  3 us while a segment of port 3 and 40 dropped one-beat segments behind it
  fill the port's staging and FIFO, and the host sends an OPEN 600 ns
  before the stall ends. The OPEN must wait in the node, since commands are
  held while the FIFO is short of credits, and its flow's next segment must
  be posted. The mutant loses the OPEN, the segment is dropped as closed, and
  port 3 never sees its record (the run fails at 38 us on a record of port
  0 that comes after the expected end).

The stall adds 1.7 us to ``flows`` (33.9 us), because the ring accesses of
port 3 delay the 64 OPEN commands of port 7. All nine runs now simulate
222 us.

Result
------

=========  ====================  ==================  ==================  ==========  ==========  ==========
Level      Bench                 Mutants, all        Mutants, control    Lines       Branches    Runs
=========  ====================  ==================  ==================  ==========  ==========  ==========
lro_top    b2ec204               27 of 30 (bar 26)   15 of 20 (bar 14)   99.81%      99.36%      9 pass
lro_top    b2ec204, new bench    29 of 30 (bar 26)   16 of 20 (bar 14)   99.81%      99.36%      9 pass
lro_port   b2ec204, new bench    26 of 30 (bar 26)   18 of 20 (bar 14)   --          --          9 pass
=========  ====================  ==================  ==================  ==========  ==========  ==========

``FIGURE line_rate_pct`` and ``line_rate_slow_pct`` printed 100 in every
run. The nine runs took 30.4 s of RTL simulation in the coverage run, 41.3 s
in the top's mutant run and 27.8 s in the partition's, all on a machine
that carried two flow runs (load average about 10 on 15 cores). On b2ec204
they took 29.9 s and 33.7 s. Over 40 s, signoff notes that gatesim and
mutants slow down, and does not fail. Coverage was run at the top only
(``tb_work.fn``), where it counts the partition's RTL as well. The
partition's own coverage was not run again.

Survivors left
--------------

At the top (``tb_work.top``, ``mutants/mutants.csv``):

- Mutant 3, ``upper_fits`` of port 0 in the lane of unit 3 stuck at 1, is
  redundant. Every beat in the lane buffer takes one lower slot (a
  placeholder when it has no lower word) and at most one upper slot, and
  both come back with the same pop, so the upper credits never fall below
  the lower ones. A burst that fits the lower slots therefore fits the
  upper ones, and no input shows the mutant. signoff's proof did not finish
  within its minute.
- Mutant 92 clears ``offer_pair`` of port 1's split while the FIFO holds an
  offer back. The pair is a segment's last header word and first payload
  word, and the mutant sends the flush word in place of the completed one.
  The two differ only in ``up_last``, which ``lro_top`` leaves unconnected,
  and in the lanes below the segment's first payload byte, which hold no
  byte of the segment and are never strobed, so no port of ``lro_top``
  shows it.
- Mutant 97, bit 6 of flow 61's age on port 0 stuck at 0, shows only with a
  ``TIMEOUT`` of 64 us or more, which needs 64 us of simulated time, about
  15 s against the 40 s of all nine runs.
- Mutant 106 keeps port 5's timeout request for one cycle only, so a
  request that the pipeline does not take at once waits for the next
  microsecond tick. No run makes the request meet a segment end or a FIFO
  short of credits in that cycle. A tick starts the sweep only in a cycle
  in which the FIFO has two credits, and in the ``flows`` stall the FIFO
  stopped at two, so the timeout came due and was taken at once. The sweep
  reaches a flow at a cycle that the ports do not show, and a test would
  need the FIFO to fill within a few cycles of a tick.
- Mutant 108 lets port 7's ring stop take a request addressed to it while
  its previous access is still open. The host sends one request and waits
  for its response, and overlapping requests are undefined (Starfruit-LRO
  interface, Where requests meet). The busy bit clears one ring cycle after
  the response's last flit leaves the node, before the host has it, and a
  ring reset clears it, so no defined request meets it.

At the partition (``tb_work.port``), six survived, as many as on 9f24999.
The partition's RTL has not changed since, so its draw is the same.

- A carry into bit 16 of the segment counter needs 65,536 segments.
- ``port_split`` ``s1_hdr_last`` drives only ``up_last``, which the top
  does not use, so no top port shows it.
- A clock gate's clock inverted on one ingress slot writes the slot half a
  cycle early in zero-delay simulation, before it is read.
- Mutant 21 forces bit 3 of hole 0's start to 1 in the AND gate that
  makes hole 0 the start of the fifth output hole of a merge (``s`` 4 and
  ``j`` 0 in ``ctx_pipe``). That gate is selected only when all four holes
  keep a part below the segment (``keep_low[3]``) while hole 0 lies wholly
  above it (``keep_high[0]`` and ``start_above[0]``). Holes are kept in
  ascending order, so hole 0 would have to start below the segment's start
  and at or above its end at once. The flags of E3 compare the hole starts
  with the segment's bounds in that same order when the context comes from
  the register files or from E4, and also when they are picked from the
  merge one event ahead, whose output holes are in order as well. After a
  release one event ahead at most hole 0 is valid, and the flags then give
  no part of hole 3 below the segment. That source is never selected, so
  no input shows the mutant. signoff's proof did not finish in its time.
- Mutant 91 steps flow 2's age in every cycle while flow 2 is the last flow
  that the sweep has read, also while the flow is not counting. The ages
  stand still while ``TIMEOUT`` is 0 (Starfruit-LRO interface, Where
  requests meet), so the mutant shows once timeouts are turned on again.
  ``review_b`` now opens flow 2 of port 2 with ``TIMEOUT`` 0, keeps its
  aggregate open for 3 us, writes ``TIMEOUT`` 3 and expects the release no
  earlier than 2.5 us after the response to that write (``paused_ages`` in
  ``model/make_cases.py``). The RTL releases it 3.2 us after the response.
  With the mutant in a copy of the RTL, built into a bench of its own, the
  release comes at the next sweep and the run fails with ``port 2 record 9
  came 204.5 ns after the mark, before 2500 ns``.
- Mutant 97 loads the ring node's counter snapshot in every port cycle in
  which the acknowledge is low and the last remote access was a read, and
  not only while the port sees the request. The ring clock copies the
  snapshot into a response only once it sees the read's acknowledge. The
  acknowledge rises in the cycle in which the port sees the request and
  loads the snapshot, as in the RTL, and it stays high until the port sees
  the request fall, which comes after the ring has copied the value. A port
  reset in between clears the acknowledge while the request is still seen,
  so both versions load the snapshot in each cycle of the reset and again
  when the acknowledge rises. An acknowledge that the ring sees always
  belongs to the read in progress, because a new read starts only after the
  ring has seen the acknowledge fall. The port sees a request fall within
  two port cycles, with its clock stopped for at most one switch (7.3 ns),
  so a port reset, which lasts at least 60 ns, cannot let the acknowledge
  rise again for an old request. Every value that reaches the ring was
  therefore loaded while the port saw the request, and the extra loads are
  never read. signoff's proof found no difference in its eight cycles from
  reset and stopped there.

With the new step in ``review_b``, the partition's mutant run (``signoff run
signoff/lro_port.toml --only lock,design,bench,mutants``) catches 26 of 30
over all modules and 19 of 20 in control logic, against 26 and 18 before.
Mutant 91 now fails ``review_b`` with the line above, and mutants 3, 5, 15,
21 and 97 survive. The step costs 0.34 us of simulated time. Port 2 has
finished its other scenario by then, but its four ring accesses delay the
commands of port 4, which end the run, so ``review_b`` now ends at 29.74 us
instead of 29.40 us and all ten runs simulate 258.2 us. The ten runs took
32.6 s of RTL simulation in that mutant run (``review_b`` 4.1 s), against
46.5 s in the run before this change. The two runs were made under different
machine load, which moves the figure far more than the change does.

Coverage leaves the default branch of ``dist_below`` in ``ctx_pipe``
unreached (it is called with bounds -2 to 2 only), two timing-dependent
bypass paths (OPEN one event ahead, half-end release one event ahead) that
the unit bench reaches but the full-chip runs did not, and the default arm
of the lane's per-port state in ``drain_lane`` (lines 447 and 448). That
state is three bits with six named codes. Reset and the port's flush load
IDLE and every arm loads a named code, so codes 6 and 7 exist only as a
power-up value before the lane's reset copy acts. The ``resets`` run draws
such values with ``+verilator+rand+reset+2``, and whether a lane comes up
in code 6 or 7 with its reset still low depends on that draw, so the arm is
not reachable from reset.

Survivors on 6f472f1
--------------------

The context pipeline now takes a command in its first cycle without a
segment end, whatever the FIFO holds, admits one release at a time, and
steps a flow's age only for a tick that came after its aggregate opened;
``ring_wr`` keeps a port's records in order behind their responses. On that
RTL (commit 6f472f1) the function run of both levels (``make bench``)
passed, and ``lro_top`` caught 28 of 30 mutants over all modules and 15 of
20 in control logic, ``lro_port`` 26 of 30 and 19 of 20. The flows stall no
longer catches mutant 9, because the OPEN that it sends is taken at once.

Four survivors now fail a run, with the RTL unchanged. Each was also
applied by hand to a copy of the RTL outside the tree, in the one partition
that the draw names, and each copy failed the same run with the same line
as signoff's mutant.

- Mutant 109 lets port 7's ring stop take a request while an earlier access
  is still open, as mutant 108 above did. That record took such requests as
  undefined, but the interface manual (Where requests meet, two ring
  requests) has a request that reaches a busy node discarded without a
  response, so the case can be tested. The ring host can now send a
  write of ``CTRL`` one idle ring cycle after a read of the same node, and
  in ``records`` port 2 does so to node 8 and then reads ``CTRL``. The
  mutant answers with the second request's tag: ``ring access to node 8
  address 00000000: response 3c00 2a01, expected error bit 0``.
- Mutant 103 never steps the age of flow 3 on port 2, and no run timed that
  flow out. In ``records`` port 2 now times out flow 3 with ``TIMEOUT`` 1
  within 6.5 us of its mark (``TIMEOUT`` + 3 us, and 2.5 us while port 7
  holds ``hm_``). The mutant fails with ``port 2 has 110 records 6500 ns
  after the mark, expected 111``.
- Mutant 107 holds port 5's timeout request for one cycle only, so a request
  that the pipeline does not take at once waits for the next tick. A
  release keeps the pipeline from taking another for six cycles, so in a
  row of flows that fall due in one sweep every later request waits, and
  the mutant drops them. In ``credits`` port 5 opens flows 10 to 15 just
  after a timeout release, early in a microsecond, and all six must be
  released within 4.1 us of the mark (``TIMEOUT`` + 3 us after the opening
  merges). With the mutant flow 15 comes three ticks late: ``port 5 has 19
  records 4100 ns after the mark, expected 20``. The real RTL releases all
  six 2.1 us after the mark.
- Mutant 9 answers a command of port 3 one ring cycle after handing it
  over. The pipeline takes commands within that cycle unless its own reset
  holds it, so in ``reset_sweep`` an OPEN now reaches port 3's node during
  a 100 ns core reset. It must wait and take effect, and the flow's next
  segment must be posted within 2 us. The mutant loses the OPEN and the
  segment is dropped: ``port 3 has 36 records 2000 ns after the mark,
  expected 37``.

The ``ctx_pipe`` unit bench already failed on the changes of mutants 103
and 107, on all four seeds, but signoff's mutant check runs only the bench
of the level. The new steps add 1.3 us to the twelve runs (305.1 us before,
306.4 us after): ``credits`` ends at 20.5 us instead of 19.8 us and
``reset_sweep`` at 24.6 us instead of 24.0 us, while the steps in
``records`` fall within the time that port 7 needs.

The other survivors have no short test.

- Mutant 97 (bit 6 of flow 61's age on port 0 stuck at 0) shows only once
  an age passes 63, so with ``TIMEOUT`` of 64 or more and 64 us of
  simulated time, about 15 s of simulation against the 40 s aim.
- Mutant 92 (``words_taken`` inverted in ``offer_pair`` of port 1's split)
  is mutant 92 above: the word that it sends differs only in ``up_last``
  and in lanes that hold no byte of the segment.
- Mutant 3 of ``lro_top`` (``upper_fits`` of port 0 in unit 3's lane stuck
  at 1) is redundant, as above.
- At ``lro_port``, mutants 3 (a carry into bit 16 of the segment counter),
  5 (``s1_hdr_last`` inverted, seen only on ``up_last``), 15 (an ingress
  slot's clock gate clock inverted) and 21 (a hole merge source that no
  ordered hole list selects) are the partition's survivors above, and
  mutant 95 (``request_seen`` stuck at 1 in ``take_read``) is that list's
  mutant 97: the extra snapshot loads happen only while the acknowledge is
  low, and the ring copies the snapshot only while it is high.

=========  ====================  ==================  ==================  ==========  ==========  ==========
Level      Bench                 Mutants, all        Mutants, control    Lines       Branches    Runs
=========  ====================  ==================  ==================  ==========  ==========  ==========
lro_top    6f472f1               28 of 30 (bar 26)   15 of 20 (bar 14)   99.81%      99.38%      12 pass
lro_top    280bea2               29 of 30 (bar 26)   18 of 20 (bar 14)   99.81%      99.38%      12 pass
lro_port   6f472f1               26 of 30 (bar 26)   19 of 20 (bar 14)   99.88%      99.11%      12 pass
lro_port   280bea2               26 of 30 (bar 26)   19 of 20 (bar 14)   99.88%      99.11%      12 pass
=========  ====================  ==================  ==================  ==========  ==========  ==========

The 280bea2 rows come from ``signoff run signoff/LEVEL.toml -j 2 --only
lock,design,bench,coverage,mutants`` at both levels side by side, which is
``make bench`` with two cores each; the lock check was not applicable in
that checkout. The twelve runs took 52.4 s of RTL simulation at the top and
58.9 s at the partition, on a machine with a load average of 15 to 20 on 15
cores, against 63.8 s and 58.3 s for the 6f472f1 rows. The new steps cost
about 0.3 s of that.
