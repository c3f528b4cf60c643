Mends of records, credits, commands and ticks; runs P13 to P15 and T17 to T19
=============================================================================

These runs follow ``closure.rst``. Five defects of the RTL broke rules of
Starfruit-LRO interface with legal input; each is mended at its cause and
has a bench case (or a unit bench check) that failed before the mend and
passes after it. Three checks and constraints files were mended beside
them. Both levels then need a new layout on the new RTL.

RTL mends
---------

Each "before" line is the bench or unit bench on the RTL of commit 923c7a5
with the case of the mend; each "after" line is the same case on the
mended RTL (the commit messages give the whole records).

==============================  ============  ===================================================  ==========================
Defect (interface rule)         Mend          Before                                               After
==============================  ============  ===================================================  ==========================
A record goes out before the    1b28e1d,      ``+case=records`` BENCH FAIL at 2,722.089 ns: port   ``+case=records`` PASS
response of the port's earlier  a080d51       1 record 1 started at 2,720.1 ns before the
record; a record error lands                  response of the port's previous record; with the
in a later record                             order check left out, record 4's SLVERR missing
(Host memory records,                         from record 5's error bit
Ordering)
A record written with another   1b28e1d       with the record flag alone (no ``record_held``):     ``+case=records`` PASS
descriptor's fields, into                     BENCH FAIL at 7,202.089 ns, port 2 record 60 with
another port's ring, or twice                 port 3's fields
(Host memory records)
Release records lost when       f789232       unit bench, every seed: credits -2, below the -1     ``+case=credits`` PASS;
timeouts are admitted behind                  that the record queue relies on; seed 4: the queued  ``make unit`` 4 passed,
a filling FIFO (Timeout and                   record overwritten; bench: port 2 has 12 records     lowest credits -1
flush)                                        9,000 ns after the mark, 16 expected
A command to a port whose       f789232       ring access to node 6 address 0x04: no response      ``+case=credits`` PASS
completion ring is full is                    (BENCH FAIL at 26,079.723 ns)
never answered (Where requests
meet)
Held ticks time aggregates out  29f3850       ``+case=ages`` BENCH FAIL at 6,210.089 ns: port 0    ``+case=credits`` (ages
before TIMEOUT (Placing                       flow 50 released 921.1 ns after its opening          and credits in one run)
payload, Timeout)                             segment, TIMEOUT 1,000 ns; unit bench seed 1:        PASS; ``make unit`` PASS
                                              timeout of flow 53 after 4 ticks, TIMEOUT 4
==============================  ============  ===================================================  ==========================

The ages and credits cases were then joined into one run, ``credits``, so
that the bench keeps to twelve runs (commit 5d35de3); the joined run fails
on commit 923c7a5's RTL at 10,220 ns (port 0 flow 50 released 691.5 ns
after its opening segment) and passes on the mended RTL.

The record order costs the ring writer about 25 core cycles a record of
one port, against 14 before, since a port's records are written one at a
time. ``+case=flows`` first missed its bound with the mend (port 7's 256th
record 8,234.9 ns after the mark, over 8,000 ns); the fetch now overlaps
the previous record's response while the lane's other port is idle
(a080d51), and the run passes at 6,883.1 ns. ``line_rate_pct`` and
``line_rate_slow_pct`` stay at 100.0. Integration, Known limits, gives the
``hm_`` answer time that line rate needs.

Records in flight (commit of the ``hm_`` answer-time mend)
----------------------------------------------------------

With one record of a port open at a time (above), line rate at 512 bytes
held only while ``hm_`` answered a record write within about 20 core
cycles. A record now waits only for the payload bursts and header writes
before it; the port's earlier records stay in flight, their responses
retire in order with the port's other ``hm_`` writes (one ID a port), and
a record write's error goes to the first record of the port that the
engine takes after the response (interface, Ordering, and the ``error``
field). In ``rtl/top/ring_wr.v`` the one-bit ``record_open`` and its
position register became a 16-bit mask by ``hm_`` write position, and the
record ready term and the fetch's wait for the previous record went.

The bench's ``hm_`` slave now answers each port's writes a fixed time after
the last beat when the case gives one; ``workload`` and ``slow`` give 200,
96, 64, 48, 32, 160, 128 and 24 core cycles on ports 0 to 7, and both fail
under 100.0%. The scoreboard checks the carried error as the interface now
states it (verification, Checks). Each run on RTL 04d0cd5 and on the
mended RTL, Verilator, the bench of this commit::

    case           04d0cd5                               mended
    workload       line_rate_pct 23.7, BENCH FAIL        100.0, PASS
    slow           line_rate_slow_pct 65.7, BENCH FAIL   100.0, PASS
    records        PASS                                  PASS
    other 9 runs   --                                    PASS

The answer-time cases (``model/make_cases.py --answer-times``: every port
at 100GbE, rings of 4,096 entries, four flows, 300 segments of 54 + 458
bytes back to back, payload slaves answering in 2 to 8 cycles, ``hm_`` in
exactly L), lowest port::

    L (core cycles)   32     48     64     96     200    215    230    250    300
    04d0cd5           85.8   66.7   54.3   39.2   FAIL   --     --     --     --
    mended            100.0  100.0  100.0  100.0  100.0  100.0  99.6   98.2   89.0

On 04d0cd5 the L = 200 case stops at 55,482 ns (port 3 record 163, a
RELEASE record where the model has a SEGMENT record next). Above 215
cycles the 15 open ``hm_`` writes of a port bound the rate (integration,
Known limits).

Two faults put into the mended RTL by hand show the carried-error check
failing: with a record's error response dropped, ``+case=records`` fails at
3,057 ns (port 1's record error answered at 2,842.1 ns not reported by the
next 5 records); with every record response taken as an error, ``records``
fails at 2,761 ns and ``workload`` at 7,757 ns on the record's error bit.

Checks and constraints
----------------------

- The port mux enables' gating check (finding S5) now runs in ``make
  signoff``'s own checks on the final database with its SPEF and
  propagated clocks at SS and FF (``make mux-gating``, commit ffe1ebf). It
  failed with no final database (both sessions end without their
  summary), with ``GATING_MODE=func_fast`` (no gating check at either
  gate) and with a 40 ps slack bar at FF (a_gate hold 30.7 ps). On the
  tree database of run P13 with placement parasitics it passes 8 of 8:
  port_a gate setup 316.0 ps and hold 65.9 ps at SS, 369.1 and 30.7 ps at
  FF; port_b 591.9 and 97.6 ps at SS, 663.8 and 45.8 ps at FF. It has not
  run on a final database (row ``mux_gating``).
- The top's func_slow crossing entry for the MAC stream pins is removed
  (commit 13be274). With or without it the top's crossings fail on
  2,819 partition pins a functional mode that the all_modes views put on
  two clocks (row ``lro_top:crossings``).
- The hand-off's scan_shift constraints files and the partition's
  scan_shift views hold scan_en at 1, as sign-off does (commit 963fae5).

Partition, run P13 (commit 31a9e4f, six threads)
------------------------------------------------

The partition on the RTL before the mends, to its clock tree, for the
gating check above: placement port_a +114.7 ps, core +171.3 ps; tree
port_a +37.6 ps, core +10.0 ps, with 5,773 hold buffers. Its databases
were lost with the machine.

Partition, run P14 (commit 44411da, eight threads, detailed route on 14)
------------------------------------------------------------------------

The first partition run on the mended RTL::

    synthesis       42,194 cells, 6,846 um2
    scan            10,994 flops, chains of 2,749, 2,749, 2,749 and 2,747
    floorplan       60.48 x 248.94 um, 920 rows, floorplan check PASS
    placement       port_a +111.8 ps, core +142.0 ps
    clock tree      port_a +24.4 ps, core +23.5 ps, 6,288 hold buffers
    global route    no overflow (M3 60.8%), 315 hold buffers,
                    port_a -8.8 ps on 19 endpoints, core +14.7 ps, hold met
    detailed route  13,698 violations after pass 0, stopped in pass 1

The 19 port_a misses at global route run from ``u_split.offer_count[0]``
to ``u_up_pack.write_bank*`` through eight levels. The chain ends of its
stitch are ``u_ctx_pipe.e0_end[0]``, ``u_split.hdr_words[0]``,
``u_up_pack.entries[2].value[0]`` and ``u_up_pack.queue_has_seg``;
sign-off's crossing entry names them. The run ended when the machine was
replaced during its detailed route.

Top, run T17 (commit 042b8d7, six threads, P14's placed views)
--------------------------------------------------------------

Floorplan 518.4 x 797.04 um (keep-out above y 438.48 um), 28,133 scan
flops, 1,771 west pins. Placement: core -35.2 ps, TNS -60.4 ps on three
endpoints, all of them ``u_port5/up_kind[1]`` into
``port_stage[5].u_stage.payload_used[7]`` through 21 levels; the ring
writer's paths have 1.1 ps to spare. Its tree stage was running when the
machine was replaced.

Partition, run P15 (commit 645ced1, eight threads, routes on 14)
----------------------------------------------------------------

The partition from the committed files on a new machine, on the mended
RTL::

    synthesis       42,194 cells, 6,846 um2 (as P14)
    scan            10,994 flops, chains of 2,749, 2,749, 2,749 and 2,747
    floorplan       60.48 x 248.94 um, 920 rows, 51.7%
    placement       port_a +95.4 ps, core +142.2 ps
    clock tree      port_a +3.5 ps, core +14.7 ps, hold +9.4 ps,
                    6,434 hold buffers (3,483 endpoints)
    global route    no overflow (M3 61.7%), 522 hold buffers,
                    port_a +4.5 ps, core +6.6 ps, hold +7.1 ps
    detailed route  19,332, 2,793, 1,987, 48, 5, 5, 0 violations,
                    seven passes, 43 min 44 s

The ECO stage extracted the routed database in its own session and
repaired it in every mode (``5_2_eco.rpt``)::

    input    func_fast SS setup -38.0 ps (50 endpoints), scan_shift FF hold -6.4 ps
             (1), 28 slew pins
    design   no slew pin
    setup    func_fast SS +0.7 ps
    hold     10.0 ps or more in every mode at FF
    eco: cells 169 added, 2 resized, 0 moved, 0 removed

Its route session routed every signal net again from its global route
(commit e10407c): 19,059, 2,995, 2,183, 53, 6, 6, 2, 2, 0 violations, nine
passes, 53 min 46 s. DRT-1231 did not occur. The final stage then wrote the
database, SPEF and GDS (flow's final report: port_a +1.7 ps, core +17.5 ps,
hold +8.2 ps).

Whole sign-off run on that final database (``signoff run
signoff/lro_port.toml -j 10 --record``)::

    SIGNOFF FAIL lro_port (not signed off): 26 passed; failed: goals;
      open: electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record
    OPEN  electrical   16 of 19 items passed
          fail slew/func_fast/SS: 2 pins over; worst u_ctx_pipe.e4_rel_start[2]$_DFF_P_/SE
          0.3306 ns (at most 0.32), place3652/A 0.3262 ns (at most 0.32)
    FAIL  goals        0 of 1 items passed
          fail die_area_um2: 15056 (at most 15000)

Setup +1.7 ps (func_fast SS) and hold +8.2 ps (FF) in every mode and
corner; crossings pass with the chain ends of P14's names; LVS, DRC,
routing, equivalence, gatesim, clocks, IR drop (0.96%, an estimate on the
typical-only register-file views), bench, coverage and mutants pass. The
gating check on the same database and SPEF (``make mux-gating``) passes 8
of 8:

==========  ==========================  ==========================
Corner      port_a gate, setup / hold   port_b gate, setup / hold
==========  ==========================  ==========================
SS          257.6 / 111.7 ps            590.2 / 99.0 ps
FF          341.6 / 53.2 ps             663.0 / 46.6 ps
==========  ==========================  ==========================

The two slew pins lie on nets that the ECO's own extraction had left under
the limit. The outline misses the die-area goal by 56 um2: the mended RTL
needs 920 rows at 52% where the RTL before the mends needed 904 (row
``lro_port:goals``).

ECO with a slew margin, P15s (commit 34b68ec, reverted)
-------------------------------------------------------

The ECO stage ran again from P15's routed database with ``repair_design
-slew_margin 10``. Repair: setup -15.4 ps on three endpoints after the
slew repair, +0.7 ps after ``repair_timing``, hold 10.0 ps or more; 173
cells added, 2 resized, 340 nets changed. Its route of every signal net
was clean in eight passes (19,368, 2,744, 2,122, 89, 8, 7, 7, 0; 45 min
37 s). The final report then read port_a -56.0 ps on 56 endpoints, all
from ``u_split.offer_count[1]`` to ``u_up_pack.write_bank*`` through ten
levels (core +11.2 ps, hold +8.4 ps). Sign-off (``--only
slack,electrical``) agreed::

    FAIL  slack        53 of 54 items passed
          fail setup/func_fast/SS: -0.055983 ns (at least 0), u_split.offer_count[1]
          to u_up_pack.write_bank0[110]; 56 of 33272 endpoints miss, by 2.145 ns in all
    FAIL  electrical   19 of 20 items passed
          fail pending/*: nothing fails under the pending row lro_port:electrical

The margin mends the slew pins, but the route of every signal net from the
global routes moves the wires of paths that the repair never saw, and this
time port_a lost 58 ps against P15's +1.7 ps. The margin is reverted
(commit 6592f8d) and the build holds P15's ECO and final database again,
so the README's partition figures are P15's. A slew repair that does not
route the port_a paths again (a margin on the slew pins' nets alone, or a
timing check after the route with a second repair) is the next step.

Top, run T18 (commit 645ced1, six threads, P15's placed views)
--------------------------------------------------------------

Floorplan as T17 (518.4 x 797.04 um, 52.2% of the L, 413,186 um2 of
bounding box, over the 412,000 um2 goal), 28,133 scan flops in four chains
of 7,031 to 7,034. Placement: core -1.8 ps on four endpoints
(``u_port5/up_valid`` into ``port_stage[5].u_stage.payload_used[7]``
through 20 levels, then three paths into ``u_pm1``'s data slice). Tree
stage's report: core -107.3 ps on 21 endpoints, port_a -18.0 ps on
463, the three MAC clocks timed at the top -43.2 to -64.2 ps on one
endpoint each, hold +9.5 ps, 9,415 hold buffers (3,613 endpoints). Global
route without overflow (M3 28.0%), no repair (the top's repair after
global route stays off, row ``top_hold``)::

    core     -43.5 ps, 45 endpoints: hm_wready -> u_ring.u_data_slice.u_skid.u_gate ENA
             (3 levels), then lane and ring writer paths of 13 levels at -17 ps or less
    port_a   -16.2 ps, 420 endpoints: mac1_tvalid -> u_port1/mac_tvalid and the other
             MAC inputs, no cell between, against the placed views' setup arcs
    hold     core -19.9 ps (43 endpoints), ring -21.9 ps (4)

The top takes the placed partition's views here; its floorplan, tree and
routes must be made again from P15's final views before its detailed route.

Top, run T19 (commit 8f9e905, fourteen threads, P15's final views)
------------------------------------------------------------------

``make port-abstract`` found P15's final views current. The views' LEF is
the same, byte for byte, as the placed partition's, so T18's floorplan and
placement stand (their stage hashes are unchanged) and the tree stage and
everything after it ran again on the final views.

Tree stage (22 min): 5,126 hold buffers (2,927 endpoints), 37 delay
buffers; the top's register tree of core at 722.6 ps and the partitions'
registers at 676.7 ps; the stage and header SRAMs' clock pins at 683 to
815 ps. Report::

    core     -121.4 ps, 456 endpoints: hm_wready -> u_ring.u_data_slice.u_skid.u_gate ENA
             (3 levels; the gate's clock at 420.9 ps against 724.4 ps for the input's
             reference), then the ring writer's target gates and data entries
    port_a   -87.3 ps, 1,544 endpoints at FF: the MAC inputs, no cell between
    hold     +10.0 ps

Global route (25 min) without overflow (M2 24.3%, M3 27.6%, M4 20.5%,
M5 to M7 7 to 14%), no repair but design rules::

    core     -72.6 ps, 189 endpoints: u_ring.u_engine.value_q[30] -> u_ring.data_entry[*].data_q
             (10 levels), then the ring writer's target gates (12 levels)
    port_a   -85.6 ps, 1,544 endpoints at FF, the MAC inputs
    hold     core -17.7 ps (14 endpoints)

The port_a figures are those of the two-corner session, in which the MAC
clock, generated through the partition, takes the SS latency at FF too
(776.7 ps; row ``mac_clk_balance``). A session with the FF corner alone on
the same database (placement parasitics, read by hand) puts that clock at
408.7 ps and the worst MAC input path at +251.7 ps. The core misses are
left to the post-route ECO, which repairs setup and hold in every mode.

Detailed route (from 16:17, fourteen threads, unbounded) ran its first
pass in 45 min (67,042 violations, 36.3 GB at its peak), its second in
64 min (12,896) and its third in 41 min (9,716); the fourth took 18 min
(1,065), and the passes after it 1 to 4 min each. The counts after each
finished pass::

    67,042  12,896  9,716  1,065  684  637  630  592  553  543
       413     412    408    403  371  323  258  664  392  327
       264     248    240

The route was stopped in its 24th pass, at 3 h 54 min, so that the work
could land; it wrote no database and no marker report, so where the
last few hundred violations lie is not known. The router's pass reports
(``-drc_report_iter_step``) would show them in the next run. The top's
routed database, its ECO (which now routes only the changed nets), its
final database and its sign-off run are still to come.


Top, run T20 (commits 299da1c to c3808bb and the adjustments' revert, fourteen threads)
---------------------------------------------------------------------------------------

The top on the RTL with records in flight (299da1c) and P15's final views,
from synthesis: 85,149 cells (84,132 in T18). The core grid's M5 straps now
stop 2 um short of the partitions' north and south edges: on the floorplan,
0 of the 3,792 partition M5 pins stand within 0.2 um of a strap, against 208
on T19's floorplan (a session of OpenROAD reading the floorplan database).
In T19's detailed route about 170 M5 violations (spacing, end of line,
shorts) stayed from its 5th to its 23rd pass.

Placement, with ideal clocks at the top and the partitions' final views,
whose output arcs hold the partition's core insertion (269.5 ps inside)::

    core     -274.3 ps, 37 endpoints: u_port0/up_valid -> port_stage[0].u_stage.payload_used[6] (18 levels)
    port_a   +544.1 ps

Placement's timing repair worked on 646 endpoints seen failing through that
latency (184 buffers, 1,636 cells resized, 1,116 of them to another Vt).
T18, placed on P15's placed views, read the same paths at -1.8 ps.

Tree stage (20 min): core registers balanced to the partitions' (686.1 ps
against 676.8 ps), 1,780 hold buffers, hold +9.6 ps::

    core     -384.8 ps, 440 endpoints: the same partition outputs into port_stage[*].u_stage.payload_used
             (the partition's arc 581.6 ps with a 315 ps slew into 20.8 fF, then 15 cells and six
             repair buffers, 915 ps; the endpoint's clock at 589.7 ps)
    mac clocks -29.0, -4.0 and -25.1 ps; port_a -91.3 ps at FF (two-corner session, row mac_clk_balance)

This is worse than T19's tree stage (-121.4 ps) on T18's placement, where
these paths were not the worst; the cause is not found. The first buffer
after u_port0/up_valid stands 57 um from the pin, where port 6's stands
2 um from it.

Global route with adjustments of 0.5 on M2 and 0.4 on M3 (commit c3808bb)
overflowed after its first pass and was still in its extra iterations
(the 51st of 100) after three hours; it was stopped without a database,
and the adjustments went back to 0.25. The floorplan, placement and tree
stages do not read the adjustments (the top places without routability).
A make that rewrote their stage hashes for the reverted settings, run
without FLOW_THREADS=14, ran the floorplan and global placement again on
eight threads before it was stopped in legal placement; the tree stage's
database in the build is the one of the fourteen-thread placement, and
the hash files name the reverted settings.

Global route with 0.25 on every layer (from 02:37, fourteen threads)
ended without overflow after 11 extra iterations, in 39 min (M2 26.2%,
M3 28.9%, M4 23.5%, M5 to M7 8 to 18%; 3,291,005 um), no repair but
design rules::

    core     -260.3 ps, 220 endpoints, TNS -6,265.0 ps: u_port0/up_valid -> port_stage[0].u_stage.payload_used[6]
             (20 levels), then ports 5 and 6 into the same unit
    mac clocks -28.4, -6.7 and -24.2 ps; port_a -89.8 ps at FF (two-corner session)
    hold     core -4.9 ps (6 endpoints)

``c3808bb+`` in the run table is commit c3808bb with the adjustments back
at 0.25.

The cause of the core misses. The partition's ``up_valid`` arc is 577.8 ps
at SS on the global routes (20.0 fF): 269.5 ps of it is the partition's
own core tree, and the rest the launching register and the hold buffers on
each ``up_`` output. A probe on the global route database (placement
parasitics, one session) put a BUFx6f beside each of the 24 ``up_valid``
and ``up_kind`` pins: the arc fell to 542.0 ps at 2.0 fF and the worst path
moved from -490.4 to -480.9 ps, so the load on the pin is not the cause.
The top's own part of the path is ``stage_wr``'s payload count,
``payload_used - payload_count + write_payload`` with the word's write
(``up_valid`` and ``up_kind``) as the adder's carry in: twelve logic levels
and six repair buffers, 828 ps, where the clocks leave it 567 ps (1,000 ps
less 30 ps of uncertainty and 20.9 ps of setup, plus 196.4 ps by which the
stage register's clock follows the partition pin's, less the arc). T18,
placed on the placed partition's views, whose output arcs have neither the
partition's tree nor its hold buffers, read the same paths at -1.8 ps. In
the same probe the upper count bits' launching paths had 217 to 511 ps to
spare and the lower bits none, and moving the stage registers' clocks by
that much would break the core clock's 100 ps skew target, so the mend is
in the RTL (run T21).

Detailed route (from 14:31, fourteen threads, guides from the global
route's database), stopped in its third pass after 2 h 42 min with no
database::

    pass 1   48 min   97,950 violations   36.7 GB at its peak
    pass 2   75 min   36,751              38.6 GB
    pass 3   stopped at 50% with 35,029

T19's first two passes had left 67,042 and 12,896. The per-pass markers
after the second pass (route_drc.rpt-1.rpt) put 18,742 of their 31,059 in
the strip from x = 160 to 200 um and y = 320 to 640 um, between stage SRAM
2's pin edge (x = 162.85 um) and the header SRAMs' (x = 216.56 um, y = 440.6
to 608.9 um); M2 end-of-line keep-out, M3 spacing and M2 to M4 shorts lead.
The placement has its most cells and pins there: 25 to 41% of each 40 um
tile's area is cells and up to 13,800 pins a tile, twice the tiles beside it
(a session of OpenROAD reading the placed database). The route was stopped
for run T21, since at that pace it could not end before the landing, and the
core misses needed the RTL mend first.

Top, run T21 (commit 9593ed4, fourteen threads, P15's final views)
-------------------------------------------------------------------

The top on the RTL with ``stage_wr``'s count sums formed ahead of the
word's write, placed routability-driven on the global route's adjustments
(0.25 on every layer). Synthesis 85,417 cells (T20: 85,149); floorplan
518.4 by 797.0 um, 52.2% of the L (17:24). Global placement (21 min)
inflated cells in its congested tiles by 36.9% of their area (7,302 um2);
the placed database's densest 40 um tiles now lie at x = 40 to 120 um (up
to 47% cells and 14,018 pins a tile) and the strip at x = 160 to 200 um,
T20's worst, at 1 to 24% (a session of OpenROAD reading the placed
database). Placement, ideal clocks at the top (11 min, 242 buffers for
slew and capacitance, no setup repair needed)::

    core     +14.8 ps: hm_bresp[1] -> u_ring.answer_error (input budget)
    port_a   +544.1 ps; mac clocks +288.8 ps or more

T20 read -274.3 ps at the same stage; the partition outputs into
``payload_used`` are no longer among the worst paths.

Tree stage (17 min): core registers balanced to the partitions' (672.2 ps
against 676.7 ps), 2,712 hold buffers (1,599 endpoints), hold +10.0 ps::

    core     -63.8 ps, 11 endpoints, TNS -315.7 ps: hm_wready and pm1_wready into their data
             slices' skid clock gates (three to four levels; the gate's clock at 402.8 ps against
             672.1 ps for the input's reference)
    mac clocks -30.0, -6.9 and -26.3 ps; port_a -84.9 ps at FF (two-corner session, row mac_clk_balance)

T19 read -121.4 ps and T20 -384.8 ps at this stage.

Global route (11 min 39 s of routing, fourteen threads) ended without
overflow after 4 extra iterations (T20: 11), at 2,469,780 um of wire
(T20: 3,291,005 um; M2 19.4%, M3 24.4%, M4 17.5%, M5 to M7 3 to 10%), no
repair but design rules::

    core     -6.8 ps, 2 endpoints: pm1_wready and hm_wready into their data slices' skid gates
    mac clocks -29.5, -9.8 and -25.2 ps; port_a -83.9 ps at FF (two-corner session)
    hold     core -1.0 ps and ring -55.7 ps, 3 endpoints each

The core and hold misses are left to the post-route ECO, as in T19.

Detailed route (from 18:34, fourteen threads, guides from the global
route's database): the first pass took 35.7 min (36.5 GB at its peak) and
left 61,076 violations (T20: 97,950 in 48 min; T19: 67,042 in 45 min),
15,330 of them M2 end-of-line keep-out, 6,605 M2 and 5,296 M3 rechecks,
4,527 M2 shorts. That route was still running at the landing, which
ended it with no database.

The same route ran again from T21's global-route database, now bounded to
twelve passes (flow.mk, TOP_DETAIL_PASSES), and wrote its database in
2 h 53 min (38.6 GB at its peak). The counts after each pass, with each
pass's minutes::

    61,076  11,853  8,474  453   92   68   68   5    5    5    5    5
    39.0    60.3    38.8   23.2  5.7  0.4  0.3  5.2  0.0  0.3  0.0  0.2

The five left are M4 metal spacing of one net (net38675) against
partition u_port5's obstruction at x = 326.10 um, at five heights; the
antenna check found none. The ECO's route reworks their regions.

Post-route ECO (flow/eco.mk, commit b90c5c6 and the guide session below).
Extraction took under a minute; the repair session (9 min 40 s) read the
SPEF into the six scenes::

    input      func_fast  SS setup -30.1 ps (292), hold -40.5 ps (3); FF setup -73.2 ps (1,544), hold -60.0 ps (15)
               func_slow  SS setup +26.0 ps, hold -40.5 ps (3); FF setup +144.0 ps, hold -60.0 ps (15)
               scan_shift SS hold -339.3 ps (2,902); FF hold -212.7 ps (2,440)
               slew 120 pins
    after      func_fast  SS setup -66.9 ps (325), hold +28.1 ps; FF setup -73.2 ps (1,544), hold -65.4 ps (3)
               func_slow  SS setup -66.9 ps (33), hold +28.1 ps; FF hold -65.4 ps (3)
               scan_shift SS hold -203.0 ps (2); FF hold -149.0 ps (9)
               slew 41 pins

repair_design buffered 24 nets (35 buffers). repair_timing made no move at
all: it works from the worst endpoints, the 1,544 MAC pins of port_a at FF,
whose miss is the two-corner session's latency of the forwarded clock (row
``mac_clk_balance``), and it stopped there (RSZ-0062) without touching the
core's -30.1 ps at SS. Hold repair added 1,429 cells in three modes and took
the core's setup from -30.1 to -66.9 ps. The worst hold left is scan_shift's
u_regs.u_request_sync.first (-203.0 ps, RSZ-0064), the ring-domain request
into the core's synchronizer, both on the scan clock in that mode, as in
T11. The session placed 1,464 new cells and unrouted 2,165 nets.

The route session stopped before its first pass with DRT-0218 (guide not
connected to the design) on the new net _025252_: its M1 guide covered the
gcell of two of its pins and its M2 guide began in the next gcell, touching
the M1 box only at an edge. flow/eco_guides.tcl, a session between the
repair and the route, checks every net to route for guides in one piece
that reach each pin and gives a net that fails one gcell-aligned box over
its pins and guides on M1 to M3; on this database it found that one net of
2,165. The route sessions then stopped twice with DRT-1231 on a pin
without an access point, each time the SE pin of a payload buffer flop on
a scan-enable net that the repair had not changed: the first before its
first pass (unit[1].u_buf.lower_slot[2].data_q[157]/SE, net34990), the
second after two passes (5,955 and 2,373 violations, about 55 min) in its
third (unit[3].u_buf.upper_slot[2].data_q[8]/SE, net35188). Each new
session unroutes the listed nets as well and begins again from the
repaired database; the third session (2,167 nets) was in its first pass
at the landing, which ends it. The stage's database, the final stage and
the GDS are still to come.

Partition, runs P16 and P17 (a machine of the same kind, from an empty build)
------------------------------------------------------------------------------

The build folder did not survive from the last runs, so both levels were
built again from their committed files, on a machine of the same kind
(15 cores, 47 GB). The runs below shared its cores: the partition's stages
on eight threads and its detailed routes on fourteen (P16) or seven
(P17's detailed route, fourteen from its ECO on), beside each other.

Run P16 (commit 5fe7075, whose partition files are P15's) did not repeat
P15: synthesis gave the same 42,194 cells and 6,846.0 um2, and placement
already differed (port_a +117.9 ps, P15 +95.4 ps)::

    placement    port_a +117.9  port_b +615.6  core +141.6  mac_clk +280.2 ps
    tree         port_a +26.0   port_b +414.1  core +44.8   hold +8.6 ps or more
    global route port_a -7.8 (2 endpoints)  core +14.7  hold +7.4; no overflow, 514,423 um
    detailed     19,308, 2,834, 2,075, 56, 0 violations
    ECO input    func_fast SS setup -43.7 ps (27); FF hold -22.6 ps (132)
    ECO repair   setup +1.7 ps at SS; 703 hold cells in three modes, hold +10.0 ps at FF
    ECO route    every signal net again: 19,207, 2,753, 2,211, 102, 1, 0 (2,721 s)
    final        port_a -7.7 ps (1 endpoint), core +28.5 ps, hold +6.3 ps

Its ECO's route of every net lost port_a again after the repair had met
it, as in P15s (row ``partition_eco_route``).

Run P17 (commit d17edba) sizes the outline to the fewest whole units of
eight rows that hold the content at no more than 52.5%, the floorplan
check's band: 912 rows and two free rows, 60.48 by 246.78 um, 14,925 um2
(P15 and P16: 920 rows, 15,056 um2), 52.1% at floorplan::

    placement    port_a +101.6  port_b +617.7  core +146.6  mac_clk +288.4 ps
    tree         port_a +25.9   port_b +401.0  core +22.4   hold +8.9 ps or more
    global route port_a +1.7  core +16.0  hold +9.0; no overflow, 509,957 um (39.99% of the routing capacity used)
    detailed     19,063, 2,927, 2,145, 73, 1, 1, 0 violations (1 h 28 min on seven threads)
    ECO input    func_fast SS setup +6.8 ps; FF hold -26.5 ps (2)
    ECO repair   226 hold cells in three modes, hold +10.0 ps at FF, setup +6.8 ps at SS
    ECO route    every signal net again: 19,079, 3,044, 2,297, 74, 31, 13, 13, 0 (2,569 s)
    final        port_a +3.1 ps, port_b +613.6, core +25.3 ps; hold port_a +7.5 ps, core +10.4 ps

P17 is the build's partition, and the top's run T22 takes its views.

The whole sign-off run on P17's final database (``signoff run
signoff/lro_port.toml``, four cores, 35 min) is SIGNOFF PASS with 28 items
passed: setup +3.1 ps and hold +7.5 ps in every mode and corner, die area
14,925 um2, electrical with no pin over a limit, IR drop, DRC, LVS,
routing, crossings, gatesim, equivalence and the function items. Its first
run failed only electrical and goals, each for its pending row
(``lro_port:electrical``, ``lro_port:goals``), which nothing failed under
any more; the rows were removed and the run repeated. The partition's
hand-off (``make handoff-port``) was written from the same database: LEF,
the twelve Liberty views, netlists, SPEF and an SDC for each mode and
corner, each scan_shift SDC with ``scan_en`` held at 1.

The project's own checks on P17's final database (``make clock-report
layout-report dcd mux-gating``; their top sessions failed, for want of a
final top database): insertion at SS port_a 567.4 ps, port_b 583.1 ps,
core 314.3 ps, ring 244.5 ps, scan 693.1 ps (over 595); skew port_a and
port_b 124.4 ps (over 80; P15 103.8 ps), core 10.4 ps; port_a's shortest
pulse 442.1 ps at the mux output and 421.7 ps at the registers at SS, 443.3
and 435.9 ps at FF (under 444); SLVT 4.8% of cell area; the port mux
gating passes 8 of 8.

Top, probe T22p and run T22 (P17's views)
-----------------------------------------

Probe T22p (commit 5fe7075 with the top flow changes of commit 2fb61df
but the placement wrapper, four threads, views of P16's placed partition)
was placed and stopped in its tree stage's setup repair. Its placement read
core -1,982.0 ps at ``hm_wdata[242]``: the output buffer ``output1859`` stood
at x 477.7 um, y 361.7 um, its pin on the west edge at y 785.3 um, behind
five long-wire buffers (2,452.0 ps of arrival, a 5.2 ns slew at the pin),
and 6,599 of 9,729 port buffers stood over 100 um from their pins. The
global placement log shows the cause: ``Timing-driven iteration 1/2,
virtual: false`` and ``keep resizer changes at: 1`` at overflow 0.635, after
which 9,337 and then 2,282 buffers of the placer's trial repairs stayed in
the design while the cells were still spread. The OpenROAD installed on
this machine keeps them by default. The top's settings now give
``-keep_resize_below_overflow 0`` to its timing-driven placement (commit
2fb61df); the partition, whose placement met its targets this way (P16,
P17), is unchanged.

Run T22 (commit 2fb61df, P17's final views, ten threads, detailed route on
fourteen). Synthesis 38,674.2 um2, as T21. Floorplan 518.4 by 792.72 um, 410,946 um2 of
bounding box (T21: 797.04 um, 413,186 um2), under the 412,000 um2 goal,
52.2% of the L; digest engine above x 233.3 um and y 436.3 um; SRAM row at
y 263.52 um. Global placement on the wrapper: both timing-driven
iterations virtual, 6,003 um2 (30.3%) inflated in the first routability
iteration. Placement (repair_design 5,365 buffers in 2,267 nets)::

    core     -22.8 ps, 1 endpoint: u_ring.bready_q -> hm_bready (output budget)
    port_a   +545.2 ps; mac clocks +349.2 ps or more

Tree stage, with hold repaired in func_fast, func_slow and scan_shift at SS
and FF (commit 2fb61df): core registers balanced to the partitions' (688.7
ps against 683.7 ps); 3,056 hold cells::

    before hold   func_fast SS setup -95.4 ps (8), hold -68.0 ps (43); FF hold -57.9 ps (415)
                  scan_shift SS hold -334.3 ps (2,050); FF hold -240.1 ps (2,467)
    after hold    func_fast SS setup -95.3 ps (94), hold +8.5 ps; FF hold -13.7 ps (2)
                  scan_shift SS hold -188.0 ps (2); FF hold -167.3 ps (28)
    per clock     core -42.5 ps, 12 endpoints, TNS -280.1 ps (hm_wready and pm0_awready into
                  their slices' skid clock gates, as in T21); mac clocks +17.3 ps or more

T21's ECO had found scan_shift hold at -339.3 ps on 2,902 endpoints after
the detailed route; in T22 the tree stage leaves 28 at FF and 2 at SS. The
worst is again u_regs.u_request_sync.first's D pin (the ring-domain
``request`` into the core's synchronizer): on the scan clock the core tree
reaches that register at 1,794.9 ps and the ring tree ``request`` at
1,138.2 ps at SS, and repair_timing stopped after six buffers on the path
(RSZ-0064).

Probe T22h, a session on T22's tree database (``scripts/hold_mend.tcl``,
not part of the flow): a chain of BUFx2 at each endpoint pin that hold
repair left under its 10 ps margin, one buffer for each 10 ps missed, in
up to four rounds, only where the endpoint's setup keeps 20 ps in every
scene. It added 64 buffers in 274 s and took scan_shift SS hold from -187.8
to +12.1 ps and func_fast FF hold from -13.7 to +10.0 ps; scan_shift FF
stays at -37.4 ps on 20 endpoints, each of them a register (u_regs.read_data
and the masters' response and slice valid registers) whose setup slack is
under 20 ps, which the chain would take. The worst setup stayed at -97.6 ps at SS
(119 endpoints against 114 before, in that session's estimate, which
differs slightly from the stage's).

Global route (18 min 39 s of routing) without overflow after 4 extra
iterations, 2,442,101 um of wire (T21: 2,469,780 um; M2 19.8%, M3 22.7%,
M4 16.7%, M5 11.4%). repair_design, 15% under the slew limit (commit
2fb61df), found 766 slew violations and inserted 1,327 buffers in 709
nets::

    core     -62.6 ps, 18 endpoints, TNS -454.1 ps: pm0_awready and pm1_awready into their
             address slices' skid clock gates and valid registers, pm0_wready and hm_wready
             into their data slices' skid gates (2 to 9 levels from the input)
    hold     core -11.7 ps (6), scan -153.5 ps (21), ring +9.7 ps
    mac clocks +17.7 ps or more

The detailed route (fourteen threads, twelve passes at most) started at
the stage's end; it was in its first pass at the landing, which ends it,
so T22 has no routed database.

