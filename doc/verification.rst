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
ring access, or pulses a reset. A reset may be released on a falling edge of
the script's own clock so that the next operation presents its transfer in
the first cycle after the release. Payload byte ``q`` of flow ``f`` on port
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
* A record matches the next expected record of its port. Before it was
  written, every write it covers and its header had their responses.
* No header entry or record is written into a ring entry that the host has
  not consumed.
* Addresses and write data hold while they wait for ``awready`` and
  ``wready``. During core reset ``awvalid``, ``wvalid`` and ``bready`` are
  low, during port or core reset ``mac_tready`` is low, and during ring reset
  ``ring_out_valid`` is low, each after a settling time of a few cycles.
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
                   AXI stalls, unlisted register addresses and register
                   reads during the traffic. Prints ``line_rate_pct`` and
                   gives the activity for power.
``slow``           every partition switched to ``port_b_clk`` over the        R15, line rate
                   ring, 50GbE pacing at one segment per 55.276 port
                   cycles. Prints ``line_rate_slow_pct``. Also requests
                   with too many hops and register read-back.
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
                   a segment's FIFO crossing, and a ring reset started in
                   each ring cycle of a command's handshake
``rate_switch``    ten switches of ``CTRL.clk_sel`` on every port under       R10, rate switch
                   traffic, with no beat lost or misplaced and no short
                   clock pulse
``review_a``       one finding a port: R1 late fill and a late fill into      R1 to R7, R11,
                   the older half after both halves passed to the host,       second review 1 to 4
                   a lost segment straddling the half end with its split      and 6
                   retransmission and R7, timeouts that release only the
                   released bytes and post every header (TIMEOUT 1 us,
                   then 0), a reused flow opened at a new sequence number
                   with drops on the closed flow, five holes, OPEN with
                   one half held, R5 pure ACKs and duplicates, R6
                   back-to-back one-beat segments of one flow, R4
                   over-length and R11 out-of-range flows, R2 halves
                   returned late with a written burst that wraps the
                   window. Full configuration with bit patterns in every
                   window and ring base, and window bases on ports 0 and 3
                   that make the flow index carry through the masters'
                   address adders.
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
                   heavy stalls, and several review scenarios again on
                   other ports and masters
``random``         random segments, holes, duplicates, ACKs, flushes and      all of the above
                   returns on every port, with stalls, then segments that
                   cover holes in part with a flush after each round
``flows``          all 64 flows of one port on ``port_b_clk`` opened and      R1, R2, timeouts
                   timed out together with ``TIMEOUT`` 4, their releases
                   taken in any order but none before ``TIMEOUT`` and all
                   within 8 us, and back-to-back random segments near the
                   half ends of two flows on each other port, so that
                   releases, holes and late fills meet the merge bypass
=================  ========================================================  ====================

Every run also starts from all resets together, and every run checks all
the rules above. The ``resets`` run is meant to be given
``+verilator+rand+reset+2`` so that its RTL start state is random as well.

Known limits
------------

* A timeout release is checked to come no earlier than ``TIMEOUT`` after
  the segment that opened its aggregate, and no later than a bound that
  allows for the sweep and for the masters' latency. Releases of several
  flows at once are compared as a group, since their order is not
  specified.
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
