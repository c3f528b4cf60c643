Starfruit-LRO integration notes
===============================

Starfruit-LRO is delivered as one hardened block, ``lro_top``, that the chip
places beside the DPU's digest engine. Inside it, the port partition
``lro_port`` is hardened once and placed eight times (``u_port0`` to
``u_port7``) with no parameter override. The chip instantiates ``lro_top``
alone. Its ports, formats and registers are given in Starfruit-LRO interface,
and its design, floorplan and clocking in Starfruit-LRO specification.

Placement
---------

``lro_top`` is an L-shaped block whose bounding box shares its northeast
corner with the digest engine, which takes the northeast 55% of the width over
the upper 45% of the height. The planned box is 432.0 um by 518.4 um, and the
outline is re-derived from the first synthesis. The MAC pins of port p are on
the south edge under partition p, and the port clock pins lie between
partitions 3 and 4. The AXI masters, the core clock and the register ring are
on the west edge of the arm. The block routes on M1 to M7.

Clocks
------

==============  ===================  ===========  ========================================
Pin             Source               Period       Notes
==============  ===================  ===========  ========================================
``port_a_clk``  Ethernet PLL         888.9 ps     100GbE rate, 1.125 GHz
``port_b_clk``  Ethernet PLL         1551.5 ps    50GbE rate, 644.53 MHz (25.78125 GBd / 40)
``core_clk``    fabric PLL           1000 ps      AXI masters and the top's logic
``ring_clk``    register ring host   10 ns        the ring's flits
``scan_clk``    tester               10 ns        shift only, with ``scan_mode`` high
==============  ===================  ===========  ========================================

All five clocks are asynchronous to each other, and the block synchronizes
every crossing itself. Both port clocks must run whenever the block runs,
because a partition's clock mux completes a switch only when each side has
seen the other. Each partition returns its selected clock on ``mac<p>_clk``,
and the MAC of port p drives and samples its stream on that clock. A switch
stops ``mac<p>_clk`` for up to about 7 ns and never gives a pulse shorter than
444 ps. The MAC stream budget is 40% of the port period at the block's pins.
The AXI ports are timed at 50% of the core period and the ring at 45% of its
period.

Resets
------

``port_rst_n[7:0]``, ``core_rst_n`` and ``ring_rst_n`` are active low and may
be asserted and released at any time with respect to every clock. Each must be
held low for at least 60 ns, and no order between them is needed. They may be
asserted alone or together.

- A port reset clears one partition, its configuration, contexts and counters,
  and flushes that port's staging. The partition returns to ``port_a_clk``.
- A core reset clears the top and every partition's flow contexts and FIFO.
  Every top register returns to its default, and the partitions keep their
  configuration and counters.
- A ring reset clears only the ring transport and loses the access in flight,
  without a response.

After a release a port may stay not ready for a few cycles while its
synchronizers settle. After a port reset every flow of that port is closed,
and after a core reset every flow of every port is closed and the top's
registers must be written again.

Configuration
-------------

The host reaches the block through the register ring. Node 0 is the top and
nodes 1 to 8 are partitions 0 to 7. The host sends one request, waits for its
response, and only then sends the next. A response comes back only when the
access is complete, which for a command or a counter read takes a few port
cycles. After reset the block is configured in this order:

1. For each port, in the top: the window base (``WIN_LO``, ``WIN_HI``, a
   multiple of 64 KB, with ``FLOWS`` x 64 KB = 4 MB of host memory above it),
   the header ring base and size (``HDR_LO``, ``HDR_HI``, ``HDR_SIZE``) and the
   completion ring base and size (``CPL_LO``, ``CPL_HI``, ``CPL_SIZE``). The
   consumer indexes start at 0.
2. For each partition: ``CTRL.clk_sel`` for the port's rate, then ``STATUS``
   read until the switch has ended on the selected input, and ``TIMEOUT`` if
   the default of 32 us does not suit.
3. For each flow: ``CMD_SEQ`` set to the sequence number of the flow's next
   byte, then ``CMD`` with operation OPEN, the flow and the two ownership bits
   (both 1 for a window that the host does not hold).

Segments of a flow that has not been opened are dropped and counted. The clock
select may be changed under traffic. The rest of the configuration is written
before the flows that use it are opened.

Host obligations
----------------

- Read completion records in ring order. The phase bit of an entry is 1 on the
  first pass round the ring after reset and inverts on each pass, which tells
  a new entry from an old one.
- Write ``HDR_CONS`` and ``CPL_CONS`` as entries are consumed. The block waits
  while a ring is full, so a host that stops consuming stops the port.
- Return each half that a release passes to the host (``half_end`` set) with
  a RETURN command once its data has been taken. Bytes for a half that the host
  holds are trimmed, and the sender's retransmission brings them again after
  the half is returned.
- Keep one ring request outstanding at a time. Overlapping requests are
  undefined.
- Clear a port's ``STATUS`` error bit by writing 1 after handling a record with
  its error bit set.
- Answer every AXI write on ``pm0_``, ``pm1_`` and ``hm_``. The block keeps
  ``bready`` high, and responses may come in any order across IDs, in order
  within one.

Hand-off views
--------------

The views are built by ``make`` from a clean checkout with the installed tools.
Only the partition's front of the flow exists so far.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - View
     - Target
     - State
   * - ``lro_port`` synthesized netlist
     - ``make port-synth``
     - in place
   * - ``lro_port`` floorplan database
     - ``make port-floorplan``
     - in place
   * - ``lro_port`` placed database and timing reports
     - ``make port-place``
     - in place
   * - ``lro_port`` floorplan and scan checks
     - ``make port-check``
     - in place
   * - ``lro_port`` LEF, and Liberty for ``func_fast``, ``func_slow`` and
       ``scan_shift`` at SS and FF, from the placed partition
     - ``make port-abstract``
     - in place
   * - ``lro_top`` netlist, floorplan and placement
     - ``make top-synth``, ``make top-floorplan``, ``make top-place``
     - declared, no recipe yet
   * - clock tree, routing, GDS, SPEF and final netlists of both levels
     - none yet
     - not built
   * - Liberty of ``lro_top`` for each mode and corner
     - none yet
     - not built
   * - hand-off SDC of ``lro_top`` for each mode
     - none yet
     - not written
   * - sign-off of both levels
     - ``make signoff``
     - declared, no recipe yet

The constraints of both levels cover ``func_fast``, ``func_slow`` and
``scan_shift``, selected by ``SIGNOFF_MODE``, and the partition's also the
``mux_gating`` timing run of its clock mux. The top is timed with the
partition's Liberty view of the same mode. ``make test`` runs the
checks of every landing, and ``make bench`` and ``make early`` run the
function and early sign-off checks of both levels.

Known limits
------------

- ``FLOWS`` is 64. The register files bound it, and a flow index at or above
  64 is dropped.
- A segment is at most 4,096 bytes, with a header of at most 255 bytes. A
  longer segment is dropped and counted.
- An aggregate holds at most four holes. A segment that would make a fifth is
  dropped, and the sender's retransmission brings it again.
- Every port reaches line rate for segments of 512 bytes and up. Back-to-back
  shorter segments are taken at one beat a cycle only for the burst stated in
  the specification, after which ``mac_tready`` falls.
- Timeouts count whole microseconds, up to 255 us. A release is seen between
  ``TIMEOUT`` and ``TIMEOUT`` + 1 us after the merge that opened the
  aggregate, and up to 2 us later when several flows fall due at once.
- Producer and consumer indexes are 16 bits, and a ring holds 2^0 to 2^15
  entries.
- Scan chains are stitched in the layout. In the RTL the scan outputs are tied
  low.
- Figures that rest on the typical-only views of the SRAMs and register files
  (macro timing, power and IR drop) are estimates.
- Neither level is signed off yet.
