Starfruit-LRO integration notes
===============================

Starfruit-LRO is delivered as one hardened block, ``lro_top``, that the chip
places beside the DPU's digest engine. Inside it, the port partition
``lro_port`` is hardened once and placed eight times (``u_port0`` to
``u_port7``) with no parameter override. The chip instantiates ``lro_top``
alone. Its ports, formats and registers are given in Starfruit-LRO interface,
and its design, floorplan and clocking in Starfruit-LRO specification. Neither
level is signed off, and what the integrator inherits is listed under Open
items.

Every figure below names the run that made it. Figures marked as derived come
from the floorplan scripts on the counted content and are not yet measured
on a routed layout. Figures that rest on the typical-only SRAM and register
file models are estimates.

Placement
---------

``lro_top`` is an L-shaped block. Its bounding box shares its northeast
corner with the digest engine, which takes the northeast 55% of the width
over the upper 45% of the height. The partitions stand in a row along the
south edge, and the arm to the west of the digest engine carries the AXI
masters, the core clock and the register ring.

================================  ==========================================  ==================================
Item                              Value                                       Source
================================  ==========================================  ==================================
``lro_port`` outline              60.48 um by 246.78 um (1,120 sites by 912   run P17, floorplan
                                  rows and two free rows), 4.08:1
``lro_top`` bounding box          518.4 um by 797.04 um                       derived by
                                                                              ``flow/lro_top/floorplan.tcl``
                                                                              (content of run T17, partition of
                                                                              run P14)
digest engine keep-out            x above 233.28 um and y above 438.48 um     derived, as above
partition row                     pitch 64.8 um (4.32 um channels, 2.16 um    derived, as above
                                  to each die edge), y 5.376 to 254.316 um
================================  ==========================================  ==================================

The hand-off views built so far are run T11's, whose outline was 432.0 um by
946.08 um with the keep-out above x 194.4 um and y 520.56 um, on partitions of
43.2 um by 344.0 um (run P6). The outline above replaces it with the top's
next run.

Inside ``lro_top`` the keep-out is an obstruction on every routing and cut
layer, with no rows under it, so no shape of the top lies in it. The top
keeps no halo of its own along the keep-out. The two header SRAMs stand
against its west edge, and the payload SRAM row stands at least 2.16 um below
its south edge, so the digest engine must keep its own spacing to its
boundary.

The LEF abstract gives the bounding box as the block's size. Its obstructions
cover the L alone, on every layer that the top occupies (M1 to M7 and the
implant layers), and leave the keep-out free on every layer. The chip places
the digest engine inside ``lro_top``'s bounding box, so its placer must allow
that one overlap. The top has no shape on M8 or M9, and the chip may route
over the whole L on those layers.

Pins
~~~~

The top's pins are placed by ``flow/lro_top/floorplan.tcl`` from the
partitions' own pins, so their positions follow the outline above (derived;
run T11 had the earlier one).

=============  =====  ==============================================================
Edge           Layer  Pins, in order from the west or from the south
=============  =====  ==============================================================
south          M5     under partition p, its ``mac<p>_`` stream, ``mac<p>_clk``,
                      ``port_rst_n[p]`` and ``scan_in`` and ``scan_out`` bits 4p+4
                      to 4p+7, each straight below the partition pin that it feeds,
                      so in the partition's order at its 0.192 um step
south          M5     ``port_a_clk`` and ``port_b_clk`` in the channel between
                      partitions 3 and 4, 0.576 um each side of its centre
west           M4,    ``core_clk``, ``core_rst_n``, ``ring_clk``, ``ring_rst_n``,
               M6     ``ring_in_*``, ``ring_out_*``, ``scan_clk``, ``scan_mode``,
                      ``scan_en``, ``scan_in`` and ``scan_out`` bits 0 to 3, then
                      the ``pm0_``, ``pm1_`` and ``hm_`` masters, each bus in bit
                      order (1,771 pins)
=============  =====  ==============================================================

The west pins take the edge above the partition band's channel, over the
logic region under the SRAM row and over the arm, but not beside SRAM 0,
which is flush with the die edge. Each of M4 and M6 keeps its own step in
whole tracks (0.384 um on both for the derived outline, run T17), and the pins
follow the list in y over both layers. The partition's pins lie inside the top
and concern the chip only through the top's views. Its south edge carries, on
M5 at 0.192 um from the west, ``scan_in``, the MAC stream with
``port_rst_n``, ``port_a_clk``, ``mac_clk`` and ``port_b_clk`` in the middle,
and ``scan_out``. Its north edge carries the ``up_`` bus with ``core_clk``,
``core_rst_n``, ``ring_clk``, ``ring_rst_n``, ``scan_clk``, ``scan_mode`` and
``scan_en`` between the bus halves. ``ring_in_`` is on the west edge and
``ring_out_`` on the east edge, on M4 at one height.

Routing layers
~~~~~~~~~~~~~~

================  ============  ==================================================
Level             Signals       Supply
================  ============  ==================================================
``lro_port``      M1 to M6      rails on M1 and M2, straps on M5 and M6 at 5.4 um,
                                pins on the M6 straps
``lro_top``       M1 to M7      rails on M1 and M2, straps on M5, M6 and M7 at
                                5.4 um, pins on the M7 straps
================  ============  ==================================================

Power grid
----------

``VDD`` and ``VSS`` are the only supplies. Their pins are the top's M7
straps, 0.544 um wide in pairs 0.128 um apart at a 5.4 um pitch, which run
north and south over the whole L. The chip's grid connects to them from M8
with vias wherever it crosses them. Inside the top, the M7 straps feed each
partition's M6 straps through M6 to M7 vias, and the SRAMs through M5 straps
over them.

The specification's static IR drop is 2.5% per rail from the block's M7 pins
to every cell at SS, with 12, 8 and 4 mW for each 256x256 SRAM, 256x128 SRAM
and 64x64 register file. Because the two levels' drops add, it is shared out
as follows. The chip's own drop down to the M7 pins comes on top of it.

============  ======  ================================================  ==========
Level         Share   Measured (estimate, typical-only macro models)    Run
============  ======  ================================================  ==========
``lro_top``   1.2%    0.67% on VDD (4.19 mV), 0.61% on VSS               T11
``lro_port``  1.3%    1.50% on VSS, 1.38% on VDD: missed                P6
============  ======  ================================================  ==========

Run P6's drop lay at the register files. From run P8 the M5 straps over them
stand at 1.35 um instead of 2.7 um, and that grid is not yet measured.

Clocks and modes
----------------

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
seen the other. Each partition selects its port clock with ``CTRL.clk_sel``
and returns it on ``mac<p>_clk``, and the MAC of port p drives and samples its
stream on that clock. A switch stops ``mac<p>_clk`` for up to about 7.3 ns and
never gives a pulse shorter than 444 ps by design (the measured pulse misses
it, see Open items).

The block is timed in three modes on one layout. Since each partition runs on
one of the two port clocks, the two functional modes cover any mix of port
rates, port by port.

==============  ===============================================  =============================
Mode            Case analysis at the top's pins                  ``mac<p>_clk`` generated from
==============  ===============================================  =============================
``func_fast``   ``scan_mode`` 0, every partition on port_a       ``port_a_clk``
``func_slow``   ``scan_mode`` 0, every partition on port_b       ``port_b_clk``
``scan_shift``  ``scan_mode`` 1, ``scan_en`` 1, ``port_a_clk``,  ``scan_clk``
                ``port_b_clk``, ``core_clk`` and ``ring_clk``
                held at 0
==============  ===============================================  =============================

The partition's clock mux is inside its views, so the mode is fixed by the
view that is read, not by case analysis at the top. The Liberty views carry
each clock pin's insertion delay as its minimum and maximum clock tree path,
which the chip uses to balance its own registers on the interfaces.

Port budgets
------------

Each budget is the share of the period left to the outside of the block. It
counts from the mean arrival of the clock at the block's registers on that
interface, except on the MAC stream, which counts from ``mac<p>_clk`` at the
pin. Every input is timed with a ``BUFx4_ASAP7_75t_R`` driver and every
output with a 3 fF load, and every hold budget (the minimum delay) is 0.

===============================  ===========  ===========  ===========  ============
Ports                            Clock        func_fast    func_slow    scan_shift
===============================  ===========  ===========  ===========  ============
``mac<p>_t*``, in and out        mac<p>_clk   355.6 ps     620.6 ps     4.5 ns
                                              (40%)        (40%)        (45% of scan)
``pm0_*``, ``pm1_*``, ``hm_*``   core         500 ps       500 ps       4.5 ns (scan)
``ring_in_*``, ``ring_out_*``    ring         4.5 ns       4.5 ns       4.5 ns (scan)
``scan_in``, ``scan_en``,        scan         4.5 ns       4.5 ns       4.5 ns
``scan_out``
===============================  ===========  ===========  ===========  ============

The reset pins are asynchronous. Each is bounded by ``set_max_delay`` of
888.9 ps from the pin, without clock latency (10 ns in ``scan_shift``), and
has no hold check. ``scan_mode`` is static.

Resets
------

``port_rst_n[7:0]``, ``core_rst_n`` and ``ring_rst_n`` are active low and may
be asserted and released at any time with respect to every clock. Each must be
held low for at least 60 ns, and no order between them is needed. They may be
asserted alone or together. The first ring reset after power-up must last at
least 120 ns (twelve ring cycles) with ``ring_in_valid`` low, so that every
frame left in a ring stop at power-up leaves the ring.

- A port reset clears one partition, its configuration, contexts and counters,
  and flushes that port's staging. The partition returns to ``port_a_clk``.
- A core reset clears the top and every partition's flow contexts and FIFO.
  Every top register returns to its default, and the partitions keep their
  configuration and counters. ``core_rst_n`` is also the ARESETn of the
  ``pm0_``, ``pm1_`` and ``hm_`` interfaces, so their slaves are reset with it.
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
   consumer indexes start at 0, and after a core reset the host writes both
   again.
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

- Read completion records in ring order. The phase bit of an entry is the
  inverse of bit ``n`` of the producer index (``2^n`` entries), so 1 on the
  first pass round the ring after reset, which tells a new entry from an old
  one.
- Write ``HDR_CONS`` and ``CPL_CONS`` as entries are consumed. The block waits
  while a ring is full, so a host that stops consuming stops the port.
  Commands are still answered, and a FLUSH then releases when room comes
  (Starfruit-LRO interface, Timeout and flush).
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

``make handoff`` writes the views of both levels from their final databases
into ``build/handoff/lro_port/`` and ``build/handoff/lro_top/``, and first runs
whatever flow stages they need. The rules are in ``flow/handoff.mk`` and the
timer sessions in ``flow/handoff.tcl``. Each
timing view and each constraints file is written in a session of its own with
one corner loaded, because with several corners loaded a fast view takes the
slow corner's clock-to-output and hides hold misses. ``LEVEL`` stands for
``lro_port`` or ``lro_top``, ``MODE`` for ``func_fast``, ``func_slow`` or
``scan_shift``, and ``CORNER`` for ``SS``, ``TT`` or ``FF``.

===============================  =======================================================
File                             Content and use
===============================  =======================================================
``LEVEL.gds``                    the final layout (``6_final.gds``), the top's with the
                                 partition's in it. The kit's SRAMs and register files
                                 have no layout, so their cells are empty
``LEVEL.lef``                    abstract: outline, pins with their layers, supply pins,
                                 obstructions on every occupied layer (the top's cut to
                                 the L)
``LEVEL.v``                      final netlist, without filler, decap and tap cells. The
                                 top's instantiates ``lro_port``, whose netlist is the
                                 partition's ``lro_port.v``
``LEVEL_pg.v``                   the same netlist with supply pins, for layout versus
                                 schematic
``LEVEL_MODE_CORNER.lib``        timing view of that mode at that corner: setup at SS,
                                 hold at FF and SS, typical at TT
``LEVEL_MODE_CORNER.sdc``        the level's constraints of that mode as the timer reads
                                 them, for timing the level with its netlist and SPEF
``LEVEL_CORNER.spef``            the final extraction. The kit has one set of extraction
                                 rules, so the three files are the same
===============================  =======================================================

A timing view is written from the constraints without input drivers, because
the model writer would otherwise count the clock port's driver into every arc.
The forwarded clock (``mac_clk``, ``mac<p>_clk``) is an output with one
positive-unate arc from the mode's clock pin, so the chip generates it
through the view. The constraints files are written per corner because each
port budget refers to the register nearest the mean clock arrival at that
corner. They state their units (ps, fF) for the reader to check.

The partition's LEF and Liberty views are the files that the top's flow and
sign-off read (``make port-abstract``). The top's sign-off reads the
partition's ``all_modes`` views in every mode, which carry the arcs of both
port clocks, while the top's own views of each mode are written over the
partition's views of the same mode. The top's views are not read by any
sign-off run. The constraints files of the functional modes match those
that sign-off writes for the same database line for line (run P6 and run
T11), and so do both levels' netlists with supply pins and the top's final
netlist. Read back with the partition's netlist and
SPEF, its ``func_fast`` SS file gives sign-off's worst setup slack and total,
-55.9 ps and -909.0 ps (run P6).

In ``scan_shift`` the hand-off sessions and the partition's views hold
``scan_en`` at 1, as sign-off does. The kit's clock gate cells give the
rising arc from ``CLK`` to ``GCLK`` only as their default arc, beside a
falling arc with the condition ``ENA + !ENA * SE``. Once ``SE`` is held at
1 that condition is true, and the timer takes the conditioned arc in place
of the default one, so no rising edge passes a gate and the registers
behind it have no clock. Sign-off's timer reads the cells with that
condition removed, and so do these sessions, from run-time copies of the
kit's sequential libraries in the level's flow folder
(``flow/kit_gates.tcl``). On the partition's clock tree database of
run P13, with parasitics from the placement, the scan clock
then reaches 10,847 of the 10,860 register clock pins, against 3,396 with
the kit's cells as they are, and the constraints file refers the scan
budgets to the same register as with ``scan_en`` free.

The flow's own stage sessions leave ``scan_en`` free instead
(``::flow_scan_en_free`` in ``flow/common.tcl``), which also passes the
scan clock through the gates, so that their repair sees the shift paths
behind them. The one difference from sign-off that this leaves is
``scan_en`` itself. Left free, it is timed as data against the scan clock
at every scan flip-flop and clock gate (33,095 setup endpoints against
22,222 on the same database), and a ``scan_shift`` view written so has its
setup and hold arcs. Held at 1, as in sign-off and the hand-off, it has
neither. The functional inputs of the
scan flip-flops are timed in both, because the kit's scan cells check
them with an arc that has no condition.

On run T11's database each view of the top takes one session of about 160,000
cells on one thread: 35 s for the abstract, about 4 minutes and 2.6 GB for a
constraints file, and from 3.3 minutes (``scan_shift``) to 6.6 minutes
(``func_fast``) and 3.2 GB for a timing view, on a loaded machine. The top's
whole hand-off took 40 minutes with two sessions at a time (``make -j2``).
Each constraints file of the partition takes about one minute, and its whole
hand-off 7 minutes with two sessions at a time (run P6).

Open items
----------

The integrator inherits these items of ``signoff/pending``. The rows hold
their figures and causes.

=============================  ==============================================================
Row                            What it means for integration
=============================  ==============================================================
``lro_top:routing``,           the top has no finished detailed route on the mended RTL (run
``lro_top:drc``,               T22 is globally routed without overflow), and its last GDS (run
``lro_top:lvs``,               T11, one bounded pass) is clean neither for DRC nor for
``top_detailed_route``         layout versus schematic
``lro_top:slack``,             setup and hold misses of the top (among them the ring
``top_hold``,                  writer's engine paths and the AXI ready inputs into clock
``flat_timing``                gates), and the misses of flat timing across both levels
``clock_tree_targets``,        insertion delay over 595 ps and port skew over 80 ps, the
``lro_top:clocks``,            core trunk across the inner corner not built by hand, and
``core_trunk_by_hand``,        ``mac_clk`` ahead of the port tree's mean at FF in the flow's
``mac_clk_balance``            sessions
``duty_cycle_distortion``      port_a's shortest pulse at the registers is under 444 ps at
                               SS, so the MAC sees a shorter high or low phase than the
                               specification allows
``lro_top:electrical``         pins over the slew limit on the top's run T11
``partition_eco_route``        the partition's post-route ECO routes every signal net again
                               and has no timing check after that route
``lro_top:levels``,            the partition passes its whole sign-off run (P17); the top has
``lro_top:gatesim``            none on the mended RTL, and its netlists predate the ring
                               output's gate
``lro_top:goals``              the top's outline on P17's partition is under its die-area
                               goal (run T22's floorplan), not yet judged by a sign-off run
``lro_top:crossings``          the top's crossings see the partition pins on two clocks
                               through the ``all_modes`` views
``scan_shift_views``           the ``scan_shift`` views of earlier runs differ from
                               sign-off's
``ci_time``, ``bench_time``    the project's own test command runs over its time aims
=============================  ==============================================================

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
  While the port's FIFO has fewer than two credits, the sweep waits at the
  first flow that is due, and each flow after it counts one microsecond for
  all ticks that come meanwhile, so its release can come later by up to that
  time, rounded up to a whole microsecond.
- A port has at most 15 ``hm_`` writes open, its records and header bursts
  together. At 512-byte segments on 100GbE that holds line rate while
  ``hm_`` answers a write within about 215 core cycles: 100.0% at 215 and
  99.6% at 230 in the answer-time cases of model/make_cases.py
  (``--answer-times``), run outside the bench's twelve runs.
- Producer and consumer indexes are 16 bits, and a ring holds 2^0 to 2^15
  entries.
- Scan chains are stitched in the layout. In the RTL the scan outputs are tied
  low.
- Figures that rest on the typical-only views of the SRAMs and register files
  (macro timing, power and IR drop) are estimates.
