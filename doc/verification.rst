Starfruit-LRO verification
==========================

The testbench drives ``lro_top`` at its ports only and checks every write
that leaves it against a reference model. The model and the bench are
written from the Starfruit-LRO interface manual. The same bench tests
``lro_port`` where it stands, as the eight instances inside ``lro_top``.

Structure
---------

Each run reads one case file from ``tests/cases``. A case holds nine
scripts, one for the MAC of each port and one for the host, and the results
that the reference model expects of them.

=========================  ================================================================
File                       Content
=========================  ================================================================
``tb/lro_tb.sv``           top module ``lro_tb``: clocks, resets, case loading, watchdog,
                           end-of-run checks and figures
``tb/lro_mac.sv``          MAC model of one port on its forwarded clock ``mac<p>_clk``,
                           with its script engine and the clock pulse monitor
``tb/lro_axi_slave.sv``    AXI4 write slave for ``pm0_``, ``pm1_`` and ``hm_``, with random
                           ``awready``, ``wready`` and response stalls, random response
                           latency and injected error responses
``tb/lro_ring_host.sv``    host on ``ring_clk``: runs the host script, serves the ring
                           requests of the MAC scripts one at a time, checks every frame
``tb/lro_scoreboard.sv``   scoreboard: matches payload, header and record writes against
                           the expected results and checks their ordering
``tb/lro_tb_pkg.sv``       state shared by the bench modules and the data patterns
``model/lro_model.py``     reference model of the partitions and the top
``model/lro_case.py``      case scripts, their encoding and the case file writer
``model/make_cases.py``    the cases of every run
=========================  ================================================================

``python3 model/make_cases.py`` rewrites every case file. Its seeds are
fixed, so the files only change when the generator or the model changes.

A script is a list of operations. A MAC sends a segment, waits a number of
its cycles or nanoseconds, waits until the scoreboard has seen a given
number of records of its port, sets or waits for a flag, asks the host for a
ring access, pulses a reset, or holds a master's ``awready`` and ``wready``
low for a time. A reset may be released on a falling edge of
the script's own clock so that the next operation presents its transfer in
the first cycle after the release. A ring write may carry a reset of any
lines, started a given number of picoseconds after its first flit, and the
host then starts its next access in the first ring cycle after the
release. A ring read may be followed, one idle ring cycle after its last
flit, by a write of ``CTRL`` to the same node, which reaches the node while
it is busy and must be discarded. Payload byte ``q`` of flow ``f`` on port
``p`` and header byte ``i`` of the ``k``-th segment of a port are fixed
functions of these numbers, so the case files carry no data. Lanes outside
``mac_tkeep``, ``mac_tuser`` after the first beat and every idle cycle carry
random values.

Expected results
----------------

The model runs the scripts in the order that their flags impose. Every
event that changes a flow of port ``p`` comes from the script of port ``p``,
or from the host script while that port waits on a flag, so the order of
events at E0 in the design is the order of the scripts. Ring commands wait
for their response, which leaves the node only after E0 has taken the
command. Timeouts happen only where a script waits for a release record,
with one busy flow on the port.

For each port the model gives the completion records in order, each with a
mask of the bits that it decides, and the written byte ranges in descriptor
order. Register reads carry the expected value, a range for counters, or two
allowed values. A segment sent just before a port or core reset is marked
uncertain. Its records and writes may appear or not, the counters may or may
not count it, and the header index and producer indexes are left unchecked
until the next core reset. A segment cut by a reset is lost.

Checks
------

The scoreboard makes these checks as the writes happen.

* Every strobed payload byte lies in an expected written range of its port,
  holds the byte of its sequence number, and is written by the master of its
  port with ``awid`` equal to the port. A byte never changes to another block
  of sequence numbers before its half has been returned by RETURN or OPEN.
* Payload bursts have one or two 64-byte beats and never cross 128 bytes.
  Header bursts have one to eight 32-byte beats in one entry, and no byte past
  ``hdr_len`` is written. Records are single beats with every strobe, written
  to the next entry with the right phase bit.
* A record matches the next expected record of its port. Before its
  ``awvalid`` or first ``wvalid`` rose, every payload burst and header write
  of its port before it had its response. Its error bit reports the errors of
  the writes that it covers; an error bit beyond those needs an unreported
  error response of an earlier record of the port that came before the
  record started, and each such response must be reported by one of the
  port's next five records that start after it (the records that the engine
  had already taken may pass it). A record that shows its error bit may have
  reported every earlier record error, so the bench does not catch a record
  error reported twice within five records.
* No header entry or record is written into a ring entry that the host has
  not consumed.
* Addresses and write data hold while they wait for ``awready`` and
  ``wready``. During core reset ``awvalid``, ``wvalid`` and ``bready`` are
  low from the second core cycle on, because the masters drop them with the
  pin itself (Starfruit-LRO specification, Resets). ``mac_tready`` is low
  from the eighth port cycle of a port or core reset, and ``ring_out_valid``
  from the second ring cycle of a ring reset (Starfruit-LRO interface, Clocks
  and resets).
* ``ring_out`` carries only the four-flit responses of the host's requests.
  Each response keeps the tag and address, has bit 14 of the request, hops
  15, the expected error bit and the expected data. A request whose hops run
  past node 8 comes back unchanged but for its hops.
* No high or low pulse of any ``mac<p>_clk`` is shorter than 444 ps, every
  rising edge of ``mac<p>_clk`` falls on a rising edge of ``port_a_clk`` or
  ``port_b_clk`` (cells have no delay in these simulations), and a script can
  check the period of its forwarded clock.
* When a run is over, ``scan_mode`` is raised while ``scan_clk`` is low, and
  every ``mac<p>_clk`` must then rise with each of the next four rising
  edges of ``scan_clk`` and at no other time.

At the end of a run every expected record and range has been seen, every
injected error response was used, and the final host memory holds the last
expected sequence number at every written address.

Runs
----

=================  ========================================================  ====================
Run                What it covers                                            Findings
=================  ========================================================  ====================
``workload``       all eight ports at 100GbE on ``port_a_clk``, 512-byte      R15, line rate
                   segments (54-byte header) paced exactly at one per
                   48.239 port cycles, two flows a port with out-of-order
                   and duplicate segments and a release by crossing, light
                   AXI stalls, ``hm_`` answering each port's writes 24 to
                   200 core cycles after the last beat (200, 96, 64, 48,
                   32, 160, 128 and 24 on ports 0 to 7), unlisted register
                   addresses and register reads during the traffic. Prints
                   ``line_rate_pct`` and fails under 100.0%, and gives the
                   activity for power.
``slow``           every partition switched to ``port_b_clk`` over the        R15, line rate
                   ring, 50GbE pacing at one segment per 55.276 port
                   cycles, with ``hm_`` answering as in ``workload``.
                   Prints ``line_rate_slow_pct`` and fails under 100.0%.
                   Also requests with too many hops and register
                   read-back.
``resets``         random start state, then a port reset alone with a beat    R8, R9
                   in the first cycle after it and a neighbour running
                   through it, a core reset alone from a MAC's clock and
                   from the ring's, a ring reset alone under traffic with
                   an access in the first cycle after it and an access
                   lost in flight, port resets during a clock switch, and
                   all resets together under traffic, each 60 ns long.
                   Configuration kept or cleared as the interface manual
                   states is read back.
``reset_sweep``    port reset and core reset started at each 3 ns step of     R8, R9
                   a segment's FIFO crossing, an OPEN that reaches port 3's
                   node during a core reset and must take effect once the
                   reset ends (the flow's next segment posted within 2 us),
                   and a ring reset started in each ring cycle of a
                   command's handshake
``reset_cycles``   random start state with the first ring reset at 120 ns,   R8, R9
                   then every reset at 60 ns started in each cycle of a
                   transfer between clocks, in steps of 0.8 ns (shorter
                   than every clock period) or of one ring cycle: port
                   reset, core reset and all resets together across a
                   segment's FIFO crossing, a port reset in each cycle of a
                   core reset's FIFO reset handshake and the reverse, a
                   port reset across a command's handshake from ring to
                   port clock and across a write of ``CTRL.clk_sel``, and
                   core reset, ring reset and all resets across a top
                   register access from ring to core clock. Whether the
                   command takes effect is checked where the interface
                   manual decides it. A port reset from the host cuts a
                   segment in mid-transfer, and a register write and a
                   command reach the node in the first ring cycles after
                   it.
``rate_switch``    ten switches of ``CTRL.clk_sel`` on every port under       R10, rate switch
                   traffic, with no beat lost or misplaced and no short
                   clock pulse
``review_a``       one finding a port: R1 late fill, then a flush of the     R1 to R7, R11,
                   emptied aggregate that releases nothing, and a late fill  second review 1 to 4
                   into the older half after both halves passed to the       and 6
                   host, a lost segment straddling the half end with its
                   split retransmission and R7, timeouts that release only
                   the released bytes and post every header (TIMEOUT 1 us,
                   then 0), a reused flow opened at a new sequence number
                   with drops on the closed flow, five holes, OPEN with one
                   half held, R5 pure ACKs and duplicates, R6 back-to-back
                   one-beat segments of one flow, R4 over-length and R11
                   out-of-range flows, R2 halves returned late with a
                   written burst that wraps the window. Full configuration
                   with bit patterns in every window and ring base, and
                   window bases on ports 0 and 3 that make the flow index
                   carry through the masters' address adders.
``review_b``       heavy stalls and response latency on all three masters,    R3, R6, R12
                   an error response on a payload write and on a header
                   write with the STATUS register read and cleared, header
                   and completion rings of four entries consumed late,
                   sequence numbers wrapping at 2^32, OPEN and RETURN
                   commands of the host landing between two-beat segments
                   of their flow, one-beat segments from an idle port that
                   each meet the merge of the segment one ahead (growth, a
                   new hole, a hole filled in two parts, holes that move
                   down), an over-length segment between segments of an
                   open flow, R6 stated bursts from an idle port under
                   heavy stalls, an aggregate held for 3 us while
                   ``TIMEOUT`` is 0, which must then wait the full
                   ``TIMEOUT`` after the write that turns timeouts on
                   again, and several review scenarios again on other
                   ports and masters
``random``         random segments, holes, duplicates, ACKs, flushes and      all of the above
                   returns on every port, with stalls, then segments that
                   cover holes in part with a flush after each round
``flows``          all 64 flows of one port on ``port_b_clk`` opened and     R1, R2, timeouts,
                   timed out together with ``TIMEOUT`` 4, their releases     commands under
                   taken in any order but none before ``TIMEOUT`` and all    backpressure
                   within 8 us, and back-to-back random segments near the
                   half ends of two flows on each other port, so that
                   releases, holes and late fills meet the merge bypass.
                   Then ``pm1`` takes nothing for 3 us while a segment of
                   port 3 and the dropped one-beat segments behind it fill
                   the port's staging and FIFO. A timeout falls due and an
                   OPEN from the host reaches the node during the stall,
                   where it is taken while the FIFO is short of credits.
                   The OPEN must
                   take effect (the next segment of its flow is posted),
                   and the release must come within 1 us of the stall's
                   end.
``credits``        port 0 with ``TIMEOUT`` 1, eight flows whose aggregates   timeouts, releases,
                   are one segment each with a hole, filled after the        commands on a full
                   release. Before every eighth segment ``pm0`` stops for    ring
                   1.5 to 2.5 us while dropped one-beat segments fill the
                   FIFO. Each timeout release is timed from its opening
                   segment's last beat: never before ``TIMEOUT``, and no
                   later than ``TIMEOUT`` + 3 us plus the time
                   ``mac_tready`` was low or the master was stopped. Eight
                   flows of port 2 with ``TIMEOUT`` 2 fall due together
                   twice while dropped one-beat segments keep its FIFO
                   filling, and every release must come within 9 us of its
                   round's mark. Port 5 has a completion ring of one entry
                   that the host does not consume, and the host's OPEN and
                   FLUSH of a busy flow must be answered before it frees an
                   entry. The owed flush must then release, and the opened
                   flow's next segment must be posted. With its ring grown
                   again, port 5 then opens six flows next to each other in
                   the sweep early in a microsecond, just after a timeout
                   release, with ``TIMEOUT`` 1. They fall due in one tick,
                   each release holds the next request back for a few
                   cycles, and all six must be released within 4.1 us.
``records``        each port in its own completion ring, with ``hm_``         record ordering,
                   taking a data beat in 40% of cycles: on port 0 the         record registers
                   segments that fill a half, each followed by its
                   RELEASE, on port 1 forty segments with every fifth
                   record write answered SLVERR, reported in a later
                   record, on ports 2 to 6 a
                   dropped segment with seven segments behind it and then
                   back-to-back headers alone or with a few payload bytes,
                   so that the lanes of two ports fetch records while the
                   engine waits to push one, and on port 7 six streams
                   with duplicates and ACKs released by ``TIMEOUT`` 3 while
                   ``hm_`` is held for up to 2.5 us. Port 2 then times out
                   flow 3 with ``TIMEOUT`` 1, and sends node 8 a write of
                   ``CTRL`` one ring cycle after a read, while the node is
                   busy with the read. The write must be discarded without
                   a response, and the read's response must carry its own
                   tag.
=================  ========================================================  ====================

Every run also starts from all resets together, and every run checks all
the rules above. The ``resets`` and ``reset_cycles`` runs are given
``+verilator+rand+reset+2`` so that their RTL start state is random as well.
``resets`` holds every reset for 60 ns from that state, the ring reset
too, and ``reset_cycles`` holds the ring reset for the 120 ns that the ring
stops need after power-up (Starfruit-LRO specification, Resets).

Reset tests
~~~~~~~~~~~

The implementation specification asks for these reset tests. The table
names the runs that make each one and what is not tested.

.. list-table::
   :header-rows: 1
   :widths: 30 42 28

   * - Test
     - Runs
     - Not tested
   * - each reset alone in mid-traffic
     - ``resets``: port reset of port 2 with port 3 running through it, core
       reset with traffic on ports 4 and 5, ring reset with traffic on ports
       6 and 7 and an access lost in flight. ``reset_cycles``: a port reset
       that cuts a segment of port 0 in mid-transfer
     -
   * - an access in the first cycle after each reset ends
     - ``resets``: a beat after a port reset and after a core reset, a ring
       access after a ring reset and after a core reset. ``reset_cycles``: a
       register write and a command to node 1 after a port reset, and after
       every reset of its ring accesses
     - the masters' first cycle after a core reset is taken as the slaves'
       random stalls give it
   * - every reset at its minimum length, alone and together
     - every reset of ``resets``, ``reset_sweep`` and ``reset_cycles`` lasts
       60 ns, or up to the first falling edge of a MAC script's clock after
       60 ns where that script releases it. Together: all ten lines in
       ``resets`` and ``reset_cycles``, and port and core resets started
       apart in ``reset_cycles``
     -
   * - from a random start state
     - ``resets`` (seed 5) and ``reset_cycles`` (seed 7), both with
       ``+verilator+rand+reset+2``. The sign-off's gate-level runs start every
       run from three random states and from all ones
     - the RTL runs draw one start state each
   * - in each cycle of a transfer between clocks
     - ``reset_cycles``: FIFO crossing (port, core, all), FIFO reset
       handshake (port and core in either order), command handshake (port),
       clock select (port), top register handshake (core, ring, all).
       ``reset_sweep``: command handshake (ring)
     - a counter read, which shares the command's handshake, and the copy
       of ``TIMEOUT`` into the port clock

The sweeps are timed from the bench's clocks. The ring period is ten core
periods and 11.25 port_a periods, so the core clock meets each ring edge at
one phase and port_a at four, while a sweep in 0.8 ns steps still starts a
reset in each of their cycles.

``reset_sweep`` fails since ``ring_out_valid`` is held to the interface
manual: a ring reset started 17 ring cycles after the first flit of a
command to node 4 lets the first flit of its response leave the ring in the
second ring cycle of the reset. The bench run of this landing (``signoff run
signoff/lro_top.toml --only design,bench``) prints ``BENCH FAIL at
22639.723 ns: ring_out_valid high 3 ring cycles into a ring reset``, the
count starting at the falling edge at which the reset fell. Starfruit-LRO interface, Clocks and resets,
has ``ring_out_valid`` idle from at most the second ring cycle and no part
of a lost access leaving the ring. The RTL is frozen, so the run stays as a
miss, listed in signoff/pending (``ring_reset_output``). The other nine
runs pass.

The checks that ``reset_cycles`` adds were seen to fail on bad inputs. With
the command's outcome expected from 40 ns instead of 50 ns, a record comes
where none is expected, and with it expected up to 50 ns, a segment is
dropped where a record is expected. A reset write to node 12, whose request
comes back unanswered, fails on its response.

Netlist simulations
-------------------

Two scripts simulate the netlists of both levels. ``make scan-sim`` shifts a
pattern through every scan chain, and ``make four-state`` checks in Icarus
that no control output is unknown after the resets. Each level is read from
its final netlist (``6_final.v`` in the level's flow folder) or, while the
level has none, from a netlist that OpenROAD writes from its placed database
into ``build/netlist_sim``. ``PORT_NETLIST`` and ``TOP_NETLIST`` select other
netlists. The partition's netlist stands in each of the eight instances of
``lro_top``, so both simulations of the top are flat.

Cells are simulated with the kit's RVT behavioural models, read where they
lie, and the L and SL cells take the RVT model of the same name in the
simulation copy of the netlist. The register files and SRAMs use the
project's own models. In Icarus the cells carry no delay, and a clock
reaches its registers through different numbers of gates (scan muxes, clock
gates and tree buffers), so every register and latch output is delayed by
50 ps in the simulation copy. In Verilator the kit's table-based register
models become assignments that take effect at once: with no delay the
partition's chains 0 and 1 came out 22 and 10 flops short, since some
registers took a neighbour's new value on the same edge. The Verilator runs
therefore take the kit's sequential cells from ``tb/netlist/scan_seq_cells.v``,
two-state models that update registers through nonblocking assignments, with
level-sensitive latches and clock gates; a copy of those models with plain
assignments fails all four partition chains, so the simulation catches that
race. The kit's combinational models are used as they are.

Scan shift
~~~~~~~~~~

``scripts/scan_sim.py`` traces each chain from its ``scan_in`` bit through
``SI`` pins and ``QN`` outputs, and through buffers, inverters and lockup
latches between them, to a ``scan_out`` bit. A net with two scan loads, a
chain that reaches no ``scan_out`` and a scan flop on no chain are failures.
At the top a chain that enters a partition continues with the partition's
own traced chain. The traced chains are compared with the level's
``scan_chains.txt`` when the flow has written it. Every cell, its order, the
output port and the length (flops and lockup latches) must agree. The top's
file lists chains 0 to 3, and the 32 chains through the partitions are
compared through the partition's file.

The harness ``tb/netlist/scan_shift_tb.sv`` holds ``scan_mode`` and
``scan_en`` high, every other input low, and runs ``scan_clk`` at 10 ns. A
pseudo-random pattern, 64 bits longer than the longest chain and different
for each chain, enters every chain at once, followed by zeros until the
longest chain has flushed. Each ``scan_out`` bit must show its pattern
after exactly the traced number of flops, inverted once for each flop and
each inverter on the path, and no ``scan_out`` bit may be X or Z once the
longest chain has been flushed. The partition runs in Icarus. The flat top
runs in Verilator, which has two states only, so the X check at the top
rests on the pattern check alone, which fails if any start state reaches a
``scan_out``.

``--check-log`` compares the ``sim.log`` that a stopped run left in the
build folder as far as it goes, without simulating again, and prints
INCOMPLETE with the number of shifts and pattern bits compared (or FAIL);
it never passes. On a copy of that log with one bit of ``scan_out[4]``
flipped in cycle 3000 it prints::

    scan_out[4] shows 0 in cycle 3000, expected 1 (bit 288 of scan_in[4] after 2712 flops)
    FAIL scan-sim lro_top: 1 chains wrong in the first 7076 of 14107 shifts of the log, 135820 pattern bits compared over 36 chains

The top's run on run T11's final netlist, with run P6's final partition
netlist in all eight instances, first ran in Icarus and was stopped after four
hours at 7,076 of its 14,107 shifts (about 24 shifts a minute, so about nine
hours in all). In Verilator a fresh ``make scan-sim`` took 27 min 13 s with
three jobs under load: the partition in Icarus in 756 s, the top's
verilation in 597 s (4.95 GB at its peak), its C++ compile in 239 s and its
14,107 shifts in 9.8 s::

    PASS scan-sim lro_port: 4 chains, longest 2712 flops, 5489 shifts with icarus in 756.1 s
    PASS scan-sim lro_top: 36 chains, longest 7021 flops, 14107 shifts with verilator in 9.8 s

``--check-log`` on the full log compares 255,060 pattern bits (36 chains of
7,085 bits), and the Verilator log agrees with all 139,895 bits of the
stopped Icarus run. A log cut at 12,000 shifts prints INCOMPLETE, one flipped
bit prints FAIL, and a run with a two-second time-out fails as timed out.
The simulation has no delays, so it checks the chains' connection and order,
not their timing, and clock gate enables are exercised with scan enable high
only.

Four-state reset
~~~~~~~~~~~~~~~~

``scripts/four_state.py`` runs ``tb/netlist/four_state_tb.sv`` in Icarus
with every register and memory at X. All four functional clocks run at
their periods from time zero, ``scan_clk``, ``scan_mode`` and ``scan_en``
are held low, every reset is held low for 60 ns (the minimum of the
specification) and all are released together. Every other input is held
low, so no transfer is offered. The watched outputs are sampled every
0.5 ns for 200 ns after the release.

========================  ==========================================================================
Level                     Outputs that must be known in every sample after the release
========================  ==========================================================================
``lro_port``              ``mac_tready``, ``mac_clk``, ``up_valid``, ``up_kind``, ``up_last``,
                          ``ring_out_valid``, and ``up_data`` and ``ring_out_data`` while their
                          valid is high
``lro_top``               ``mac<p>_tready`` and ``mac<p>_clk`` of every port, ``awvalid``,
                          ``wvalid`` and ``bready`` of ``pm0``, ``pm1`` and ``hm``,
                          ``ring_out_valid``, and the address and write channel payload
                          (``awaddr``, ``awlen``, ``awsize``, ``awburst``, ``awid``, ``wlast``,
                          ``wdata``, ``wstrb``) and ``ring_out_data`` while their valid is high
========================  ==========================================================================

``wlast`` is read with the write data, because an AXI4 slave samples it only
with ``wvalid``. ``scan_out`` is not checked, since in the functional modes
it shows registers that have no reset.

Results
~~~~~~~

These runs were made on netlists written from the placed databases, before
any level had a final netlist.

.. list-table::
   :header-rows: 1
   :widths: 30 55 15

   * - Run
     - Outcome
     - Time
   * - scan shift, ``lro_port``, chains stitched by name
     - pass, chains of 2,712, 2,712, 2,712 and 2,709 flops, the last one
       inverting, 5,489 shifts
     - 484 s (Icarus)
   * - scan shift, ``lro_port``, chains stitched by location
     - fail, chains equal to the flow's chain file (two lockup latches in
       chain 0), but every ``scan_out`` bit X after the flush
     - 544 s (Icarus)
   * - scan shift, ``lro_top``
     - traced only, chains of 6,554, 6,554, 6,554 and 6,553 flops and the 32
       partition chains, equal to the flow's chain file, flat simulation not
       finished
     - not run
   * - four-state, ``lro_port``
     - pass, every watched output known from 37 ns
     - 14 s
   * - four-state, ``lro_top``
     - fail, ten outputs unknown after the release
     - 158 s

In the partition stitched by location each ``scan_out`` bit has two drivers
in the written netlist, the chain's last stage and a BUFx2 (``_67120_`` to
``_67123_``) fed from the net that tied the output low. In the database the
buffer drives a net that is left without a port but still carries the
port's name (``scan_out[0]``), so ``write_verilog`` joins it to the port.
The trace now fails on a scan net with two drivers.

In the top the ring is not emptied at the start of the ring reset.
``ring_stop`` clears its output register only while ``flush = rst &
~reset_age[1]`` is high, and ``reset_age`` has no known start, so ``flush``
stays X and each node passes its input on. X frames leave the nodes one ring
cycle apart, reach partitions 5 to 7 after the 60 ns reset, and turn their
``CTRL.clk_sel``, and with it ``mac5_clk`` to ``mac7_clk``, to X from 39.5 ns
after the release. ``awvalid`` and ``wvalid`` of all three masters follow
from 61 ns after the release, and the top's ``ring_out_valid`` is X
throughout. The same holds in silicon for a power-up state with both bits of
``reset_age`` set while the synchronizer already asserts the reset. The
partition alone, with ``ring_in_valid`` low, passes.

The flat top was built with Verilator and was still elaborating after 33
minutes and 9 GB, when the build was stopped. Its timing is open, and the limit ``SCAN_TIMEOUT``
(3,600 s) fails the target if it is exceeded.

Failures seen
~~~~~~~~~~~~~

Each check was seen to fail on a bad input, on the placed partition.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Bad input
     - Result
   * - one ``SI`` reconnected to the output of the flop two stages earlier
       in chain 1
     - the trace fails, the chain forks after the earlier flop
   * - two neighbouring cells of chain 2 swapped in ``scan_chains.txt``
     - the comparison fails at cell 10 of ``scan_in[2]``
   * - ``SE`` of one flop of chain 1 tied low, ``SE`` of one flop of chain 2
       left open
     - ``scan_out[1]`` and ``scan_out[2]`` are X from cycle 2,712, and the
       pattern check fails on both
   * - the partition stitched by location, with two drivers on each
       ``scan_out``
     - the trace fails on ``scan_out[3]``, and the simulation shows X at
       every ``scan_out``
   * - ``mac_tready`` forced to X in the harness (``--force-x``)
     - fails at the first sample after the release
   * - resets held for 20 ns instead of 60 ns (``--reset-ns 20``)
     - fails, ``mac_clk``, ``mac_tready``, ``up_valid``, ``up_kind``,
       ``up_last`` and ``ring_out_valid`` unknown after the release

Layout and timing scripts
-------------------------

Five scripts measure the targets of the specification that the sign-off
does not judge. They time the two levels flat, measure the clock targets,
the utilization, channels and SLVT share of each level, the
duty-cycle distortion of the port clocks (finding R10) and the gating
checks of the port mux enables (finding S5). Each is run by a
make target of ``scripts/own_checks.mk`` and reads one level's database
through OpenROAD, or both netlists through OpenSTA. Every session writes
its lines into ``build/reports/<target>/`` and the target joins them in
``build/reports/<target>.txt``. A line reads ``PASS name figure limit`` or
``FAIL name figure limit``, and figures without a limit are given as
``INFO`` lines. A target fails on any FAIL line. A session that stops
without its summary (a missing input, a crash or a time-out after 30
minutes) leaves a FAIL line of its own, so a check that can't run never
passes.

===================  ==========================  =================================================  ====================
Target               Script                      Measures                                           Limit
===================  ==========================  =================================================  ====================
``flat-timing``      ``flat_timing.tcl``         setup and hold WNS and TNS of every capturing      0 ps
                                                 clock, in every mode at SS and FF, and through
                                                 the hierarchy the insertion delay, skew and
                                                 port clock pulses of the partitions
``clock-report``     ``clock_report.tcl``        insertion delay and skew of each tree of a level   595 ps, 80 ps per
                                                 at SS, and the slew at every clock-path pin        port tree, 100 ps
                                                                                                    over core registers
``layout-report``    ``layout_report.tcl``       utilization (reported), widest channel, SLVT       12 um, 28%
                                                 share of cell area and of cell count
``dcd``              ``dcd.tcl``                 shortest pulse of port_a and port_b at the mux     444 ps
                                                 output, tree root, ``mac_clk`` and registers of
                                                 the partition, and at the top at each
                                                 partition's clock pin, at SS and FF
``mux-gating``       ``check_clock_gating.tcl``  clock gating setup and hold slack at both side     0 ps
                                                 gates of the partition's port mux, in mode
                                                 ``mux_gating``, at SS and FF
===================  ==========================  =================================================  ====================

The scripts share their measurements in ``scripts/clock_figures.tcl``. The
limits are the specification's. A variable such as ``PULSE_LIMIT`` or
``CHANNEL_LIMIT`` may tighten one for a test, and a looser value is
refused.

Inputs
~~~~~~

By default every target reads the final databases, netlists and SPEF of
both levels (``6_final`` in each level's flow folder). ``OWN_STAGE`` names
another stage, ``PORT_DB`` and ``TOP_DB`` name databases, and
``PORT_PARASITICS`` and ``TOP_PARASITICS`` a SPEF, or ``placement`` to
estimate the parasitics from the placement. The flat run reads
``FLAT_TOP_NETLIST``, ``FLAT_PORT_NETLIST``, ``FLAT_TOP_SPEF`` and
``FLAT_PORT_SPEF``, and with ``FLAT_PARASITICS=0 FLAT_PROPAGATED=0`` it
times the netlists without parasitics and with ideal clocks, which serves
only before the routed views exist. The sign-off's own layout
(``final.v`` and ``parasitics/<corner>.spef``) can be given the same way.
Every session loads one corner. Clocks are propagated, since each
session sets ``clock_tree_built`` before it reads the constraints.

Flat timing
~~~~~~~~~~~

The top's final netlist is linked with the partition's netlist in all
eight instances. The top's SPEF is read, the partition's SPEF is read once
for each instance with ``-path``, and then ``lro_top.sdc`` and
``lro_top_scan.sdc`` are read with ``SIGNOFF_MODE`` set. The parasitics
come first because the port delays count from the clock arrival that the
constraints measure, and the top's SPEF is read again afterwards, because
the timer leaves out a port load set after the parasitics until they are
read again. The top's constraints leave each partition's interior to its
timing view, so the session adds what the partition's constraints hold
there. It sets the case analysis of the two side gates of every port mux
for the mode, bounds the crossings between the port clocks and between a
port clock and core or ring by the faster period with no hold check, as
the partition does, and derates the register files by 10%. Each of these
lines carries its reason in the script.

One session times one mode at one corner, and the two corners run side by
side. A session without parasitics takes about one minute. With SPEF and
propagated clocks it took about six minutes on the netlists of a
development clock tree, most of it spent in the constraints' mean clock
arrival, so the three modes of a corner take about 18 minutes.

Measurements
~~~~~~~~~~~~

The insertion delay of a register is the late latency of the rising
transition at its clock pin, with the constraints' derates, counted from
the clock's source edge at the level's clock pin. Register file and SRAM
clock pins count as registers and clock gates do not. A tree's registers
are those behind its scan mux output (``u_clk_sel.u_port_scan.u_out``,
``u_core_scan.u_out`` and ``u_ring_scan.u_out``), so the ten flip-flops
ahead of the port mux are not part of the port tree. Its skew is the
latest insertion delay less the earliest. In ``scan_shift`` the timer
passes only the falling transition through a clock gate whose ``SE`` is
held at 1, so the registers behind such gates are measured on that
transition and counted in an INFO line. At each level a tree holds that
level's registers. Seen from the top's pins, the partitions' registers
are measured in the flat run, which gives the insertion delay and skew of
each partition's port tree from ``port_a_clk`` or ``port_b_clk`` and of
all core registers of both levels from ``core_clk``.

The high pulse at a pin is half the period plus the latency of the pin's
falling transition less that of its rising transition, both late, and the
low pulse is the rest of the period. The shorter of the two is held to
444 ps. At the top the script measures the top's share up to each
partition's clock pin, and the whole path from the top's pin to each mux
output and register is measured in the flat run.

The constraints set no clock-path slew limit (``set_max_transition
-clock_path``), so the clock report says so and holds every pin of each
clock network, from the clock pin through the muxes, gates and buffers to
the register clock pins, to the smallest ``max_transition`` that its
cell's Liberty file states. That is 320 ps for the kit's cells and 227 ps
for the SRAM and register file views. The partition's view states none,
so its clock pins at the top take the kit inverter's limit.

Utilization counts standard cells with the taps, leaves out fill and
decap cells, adds the macros, and divides by the core less its blockages,
which at the top is the L. The SLVT share counts cells whose name ends in
``_SL`` among the standard cells without taps, fill and decap. A channel
is measured from each side of every hard object (a macro or the digest
engine's blockage) to the nearest hard object or die edge that faces it
over their common span. A gap over 12 um passes only as a logic region,
where rows cover at least half of it, the rule of the floorplan check.
That check holds the placed floorplan's positions, pins and keep-outs, and
is not repeated here.

The gating check reads the partition's constraints and
``constraints/lro_port_gating.sdc`` in mode ``mux_gating``, which leaves
the port mux free. At each side gate it takes the worst setup and the
worst hold path into the enable input (pin ``B`` of
``u_clk_sel.u_a_gate.u_cell`` and ``u_clk_sel.u_b_gate.u_cell``). Each must
be a clock gating check against the side's own port clock, launched by
that side's enable flip-flop, and a missing or unconstrained check fails
as a negative slack does. With parasitics from the placement, the clock
wires are estimated on M5, as in the flow's tree stage.

First runs
~~~~~~~~~~

No level had a routed database when the scripts were written. They were
run on the placed databases (``3_place.odb``, with parasitics estimated
from the placement), on netlists written from them, and on the flow's
first clock tree database of the partition (``4_cts.odb``, also with
estimated parasitics). Beyond the mux outputs the placed databases have
no tree, so their clock figures say nothing about the design, and every
figure below is to be measured again on the final databases.

=====================================  =====================================================
Run                                    Figures
=====================================  =====================================================
``layout-report``, placed              ``lro_port`` 53.4% (7,164 um2 of cells and 702 um2
                                       of register files over 14,743 um2), SLVT 5.6% of
                                       cell area and 8.9% of cells, widest channel 0.08 um
                                       between stacked register files. ``lro_top`` 52.5%
                                       of the L, SLVT 2.4% and 3.8%, widest channel 10.8 um
                                       between partitions. These runs held utilization to
                                       52%, and both failed on it; the final database's
                                       utilization is now reported, since the 52% sizes
                                       the outline and the floorplan check holds it.
``dcd``, placed                        port_a at the partition's mux output 442.8 ps at SS
                                       (fails) and 444.2 ps at FF, port_b 774.9 ps. The
                                       top's share up to the partitions' clock pins leaves
                                       418.7 to 419.9 ps of port_a at SS and 440.1 to
                                       441.6 ps at FF (fails), port_b at least 750.0 ps.
``clock-report``, partition clock      core 444.4 ps and skew 91.6 ps, ring 277.6 ps, both
tree                                   pass. Port tree 900.1 ps (port_a) and 896.2 ps
                                       (port_b) with 155.9 ps skew, scan 660.0 ps, all
                                       fail. Worst clock-path slew 168.1 ps (core), 129.3
                                       ps (ring), 90.7 ps (port tree).
``dcd``, partition clock tree          port_a at SS 438.3 ps at the mux output, 436.1 ps
                                       at the tree root, 414.3 ps at ``mac_clk`` and 410.1
                                       ps at the registers. At FF 441.1, 438.4, 429.9 and
                                       419.1 ps. All fail.
``flat-timing``, placed netlists,      ``func_fast`` at SS passes, with 42.3 ps setup
no parasitics, ideal clocks            slack on core and 265.6 ps on port_a.
                                       ``scan_shift`` at SS fails at -3,780 ps, where
                                       ``core_rst_n`` reaches ``hm_bready`` through logic
                                       against the 888.9 ps reset bound and the output's
                                       4.5 ns delay.
=====================================  =====================================================

The clock report and the duty-cycle script were run again on the
partition's global route database of run P4 (``PORT_DB`` set to
``5_1_grt.odb``, parasitics from the placement), whose tree has the pin-fed
scan muxes at their pins and the register files on leaf buffers of their
own:

=====================================  =====================================================
Run                                    Figures
=====================================  =====================================================
``clock-report``, P4 global route      core 327.7 ps with 120.0 ps skew (skew fails), ring
                                       212.8 ps, port_a 717.4 ps and port_b 714.8 ps with
                                       161.7 ps skew (fail), scan 930.5 ps (fails). Worst
                                       clock-path slew 204.0 ps, under the 320 ps limit.
``dcd``, P4 global route               port_a at SS 438.5 ps at the mux output, 442.1 ps at
                                       the tree root, 406.7 ps at ``mac_clk`` and 401.9 ps
                                       at the registers; at FF 444.3, 442.1, 427.0 and
                                       415.6 ps. Only the FF mux output passes. port_b
                                       passes everywhere, at 730.2 ps or more.
=====================================  =====================================================

The gating check was first run on the clock tree database of
run P13 (``OWN_STAGE=4_cts``, parasitics from the
placement), where it passes:

==========  ==========================  ==========================
Corner      port_a gate, setup / hold   port_b gate, setup / hold
==========  ==========================  ==========================
SS          316.0 ps / 65.9 ps          591.9 ps / 97.6 ps
FF          369.1 ps / 30.7 ps          663.8 ps / 45.8 ps
==========  ==========================  ==========================

The port_a pulse at the partition's mux output is short by 1.2 ps on the
placed partition and by 5.7 ps on its clock tree database, so the six
inverting stages do not cancel their rise and fall differences at SS. The
top's placed port clock nets, buffered by repair, shorten the pulse by a
further 25 ps before the partitions' pins.

A first flat run on the same netlists, with the earlier constraints that
bounded the scan crossings by 888.9 ps to port_a and 1000 ps to core,
failed at -5,865 ps on port_a and -4,688 ps on core from ``scan_en`` and
its 4.5 ns input delay. The constraints now bound these crossings by the
scan period.
=====================================  =====================================================

Each script was seen to fail on a bad input.

=================  ===================================================  ======================================
Target             Bad input                                            Result
=================  ===================================================  ======================================
``clock-report``   a development clock tree of the placed partition     core skew 93.2 ps passes on the tree,
                   (``clock_tree_synthesis`` outside the flow), then    and 115.0 ps fails without the buffer,
                   the same with the core tree's most loaded buffer     13 registers 21.8 ps earlier
                   (``clkbuf_2_3__f_clk_core_regs``, BUFx12) removed
                   and its loads joined to its input net
``layout-report``  the placed partition with its three register files   channel 15.12 um from the register
                   moved 15.12 um west, off the east edge               files to the east die edge without
                                                                        rows, fails
``dcd``            the placed partition and its clock tree database     port_a fails at the mux output (442.8
                                                                        and 438.3 ps at SS), port_b passes
``flat-timing``    the default inputs, before any final netlist         every session fails on the missing
                                                                        ``6_final.v``
``mux-gating``     the tree database above read in mode ``func_fast``   no gating check at either gate, all
                   (``GATING_MODE``), whose case analysis holds both    eight items fail; with
                   enables; then ``SLACK_LIMIT=40`` at FF; then the     ``SLACK_LIMIT=40`` the port_a hold
                   default inputs, before any final database            (30.7 ps) fails; without a final
                                                                        database both sessions fail
=================  ===================================================  ======================================

Known limits of these scripts
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

* The clock report runs at SS only, where the specification sets its
  targets. The flat run gives the clock figures at both corners.
* A flat corner takes about 18 minutes with SPEF, above the 10 minutes
  aimed at.
* The ring and scan trees have no skew target, so their skew is given as
  INFO.
* Utilization is held to 52% at most on the final database, so repair and
  tree buffers added after the floorplan count against it.

Rate switch on the netlist
--------------------------

The rate switch is also run with partitions taken from the netlist of
``lro_port`` inside the RTL of ``lro_top``. ``make rate-switch-netlist`` reads
the partition's final netlist (``6_final.v`` in its flow folder) or, while
there is none, a netlist that OpenROAD writes from its placed database. Cells
are simulated in Verilator with the kit's RVT models, as in the netlist
simulations above, and every register, latch and register file output is
delayed by 50 ps in the simulation copy for the same reason. ``--ports``
chooses the partitions taken from the netlist, and the others stay RTL.

The run uses the case ``rate_switch_traffic``, which
``tb/netlist/rate_switch_case.py`` writes from the reference model into the
build folder. It is the ``rate_switch`` run with 200 segments a port instead
of 80, and the host starts writing ``CTRL.clk_sel`` once every port has sent
ten segments. Every port is switched ten times. In ``rate_switch`` the
traffic ends after about five of the ten switches.

``tb/netlist/port_clock_monitor.sv`` is bound to every partition. It measures
every high and low pulse at the port mux output (the net driven by
``u_clk_sel.u_port_mux.u_cell``) and at ``clk_port`` until scan mode is
raised, and the run fails on a pulse shorter than 444 ps. The monitor tells
the input in use from the period of the output and counts a switch when the
input changes. A switch is under traffic when the port took a beat within
1 us before the output stopped and within 1 us after it restarted. The run
passes when the bench prints BENCH PASS, so that the scoreboard found no
payload byte lost or misplaced, and every port made ten switches under
traffic.

The cells have no delay, so the run checks the logic of the glitch-free mux
and of the partition around each switch. Gate delays and the duty-cycle
distortion that they cause are not in it. They are measured by the
duty-cycle script of the project's own checks. No SDF run has been made.

``--bad`` wires the enable of each side gate straight to the ring domain's
select, without the synchronizers and the handshake, in the simulation copy
of the netlist (with ``--rtl``, in a copy of ``clk_sel``). That run passes
only if the monitor of a partition with the edit saw a pulse under 444 ps.
``make rate-switch-netlist-bad`` runs it.

These runs were made on netlists written from the placed database, before
the partition had a final netlist. The placement changed between them.

.. list-table::
   :header-rows: 1
   :widths: 36 48 16

   * - Run
     - Outcome
     - Time
   * - every partition from RTL (``--rtl``)
     - pass, ten switches under traffic on every port, shortest pulse 444 ps
       high and 445 ps low, longest stop 5.1 ns
     - 30 s build, 8 s run
   * - partition 0 from the netlist (41,619 cells), seven from RTL
     - pass, ten switches under traffic on every port, two of them on port 0
       within a segment, shortest pulse 444 ps high and 445 ps low at every
       mux output, longest stop 4.5 ns on port 0
     - 35 min build, 354 s run for 33 us
   * - the same with ``--bad`` (42,509 cells)
     - caught, a 295 ps low pulse at the mux output of port 0 at 5.03 us,
       at the first write of ``CTRL.clk_sel``
     - 36 min build, 44 s run
   * - every partition from RTL with ``--bad``
     - caught, a 245 ps low pulse on port 0
     - 1 min
   * - eight partitions from the netlist, without the 50 ps delay
     - fail at 2.8 us, before the first switch, with a wrong completion record
       on port 0
     - 33 min build, 177 s run for 2.8 us

With all eight partitions from the netlist the model runs at about 14 ns of
simulated time a second, so the full case would take about 40 minutes. On
run P6's final partition netlist, with the 50 ps delay, in all eight
instances, the build took 75 minutes of verilation, and its C++ (in 128
units, ``--groups``) twice ran out of the machine's memory beside other
runs before it was resumed and finished. A first simulation was stopped
after 1 h 45 min on one thread; the next, alone with a time-out of 21,000 s,
ran the whole case in 10,870 s and passed (``--timeout 21000``, log
``rate_switch_traffic.log`` in its build folder):

======  ========  ============  ==============  =====  =============  ============  ==============  ============
Port    Switches  With traffic  Within segment  Beats  Shortest high  Shortest low  Shortest clk    Longest stop
======  ========  ============  ==============  =====  =============  ============  ==============  ============
0       10        10            3               6347   444 ps         445 ps        444 ps          4467 ps
1       10        10            4               6825   444 ps         445 ps        444 ps          4846 ps
2       10        10            8               6673   444 ps         445 ps        444 ps          4562 ps
3       10        10            3               6608   444 ps         445 ps        444 ps          4993 ps
4       10        10            4               6477   444 ps         445 ps        444 ps          4488 ps
5       10        10            2               6790   444 ps         445 ps        444 ps          4670 ps
6       10        10            4               6547   444 ps         445 ps        444 ps          4583 ps
7       10        10            4               6277   444 ps         445 ps        444 ps          5050 ps
======  ========  ============  ==============  =====  =============  ============  ==============  ============

The netlist had 49,691 cells and 10,860 delayed register outputs; the
monitors watched the port mux output and the scan mux output (``clk_port``)
of every partition, and the bench printed BENCH PASS, so no payload byte
was lost or misplaced. The cells have no delay in this run: the figures
show that the glitch-free mux never cuts a pulse, while the pulses that
gate delays shorten are the duty-cycle script's figures (436.5 ps at the
mux output at SS, listed open).

Known limits
------------

* A timeout release is checked to come no earlier than ``TIMEOUT`` after the
  segment that opened its aggregate, and no later than a bound that allows
  for the sweep and for the masters' latency. Where the ages stood still
  while ``TIMEOUT`` was 0, the release must come no earlier than ``TIMEOUT``
  less 0.5 us after the response of the write that turned timeouts on again,
  because the write takes effect about 0.13 us before its response has
  passed the rest of the ring. Releases of several flows at once are
  compared as a group, since their order is not specified.
* Cases are made so that no outcome depends on timing. The order of records
  between ports and the interleaving of bursts on a master are free and are
  not compared.
* Where the interface manual leaves an outcome open, the bench avoids the
  case or accepts every allowed outcome. It avoids segments that meet two
  drop conditions at once, counter values after a drop with trimmed or
  duplicate bytes, writes to read-only registers, reads of ``CMD``, and
  sequence differences near 2^31 from the base.
* A header with ``hdr_len`` 0 may be written with no strobe or not at all.
* ``scan_out`` is not checked, because the chains are stitched in the
  layout and the netlist then drives it.
* Of the bursts that the specification states for back-to-back segments,
  the one-beat rows and the 64-byte row whose payload crosses a word are
  checked as minimums. The 64-byte row within one word and the 112-byte row
  are stated with ``up_ready`` held high, which the drain of the port's own
  segments prevents at the ports of ``lro_top``, so the run prints them and
  does not check them.
* A timeout request is held until the context pipeline takes it. The
  ``credits`` run makes requests wait behind earlier releases of the same
  sweep. No run makes a request meet a segment end or a FIFO short of
  credits, because the sweep reaches a flow at a cycle that the ports do not
  show.
* The timeouts that are checked are at most 4 us, and no run lasts 64 us,
  so a fault in bit 6 or 7 of a flow's age, which shows only once the age
  passes 63, is not seen. A run that reaches it needs 64 us of simulated
  time, about 15 s of simulation.
