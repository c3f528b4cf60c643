Floorplan at four to one
========================

Runs P8 (partition) and T13 (top) follow the re-floorplan of commit 46cff1f:
the partition at 1,120 sites, the top's row at the partition's width plus a
4.32 um channel, the SRAM row beside the partitions, and every west pin of the
top on the arm. Each run is made with ``make -f flow/flow.mk`` and
``FLOW_BUILD=build/flow_p8``, from the partition netlist of the frozen RTL.

Partition, run P8
-----------------

Floorplan (``make port-floorplan``)::

    scan: 10845 flops in chains of 2712, 2712, 2712, 2709, 2 lockup latches
    floorplan: content 7556.3 um2 at 52% needs 904 rows, outline 60.48 x 244.62 um, 4.04:1
    floorplan: 60.5 x 244.6 um, cells 6933.3 um2, macros 702.2 um2, utilization 51.7%

Run P6 stood at 43.2 um by 344.0 um (1,272 rows, 8.0:1, 14,861 um2); P8's
outline is 14,795 um2.

The first placement of P8 stopped in ``repair_design`` after the scan stitch
with signal 11 (``sta::dbNetwork::findFlatDbNet``, called from
``rsz::RepairDesign::repairDriver``). The same stitch and repair on the
floorplan's database after an initial placement alone ran clean in a
separate session, with and without the stitch, so the place stage now runs in
two sessions: global placement, saved as ``3_1_gpl.odb``, and the stitch,
repair and legalization read back from it. With that the stage ran through.

Placement (routability-driven, stock layer adjustments of 0.25 on every
layer, where P6 needed 0.05 on M3 and M5)::

    [INFO GPL-1012] Total routability artificial inflation: 3552.95 (+40.81%)
    timing: port_a WNS 106.3 ps TNS 0.0 ps, 0 failing endpoints
    timing: core WNS 208.1 ps TNS 0.0 ps, 0 failing endpoints
    timing: mac_clk WNS 275.5 ps TNS 0.0 ps, 0 failing endpoints

P6 had -7.2 ps on port_a and 149.1 ps on core at the same stage.

Clock tree (2,096 hold buffers) and global route (234 more)::

    timing: port_a WNS 82.1 ps TNS 0.0 ps, 0 failing endpoints        (clock tree)
    timing: core WNS 46.6 ps TNS 0.0 ps, 0 failing endpoints
    timing: port_a hold WHS -11.7 ps, 1 failing endpoints
    M2              318442        165732           52.04%             0 /  0 /  0   (global route)
    M3              484954        317511           65.47%             0 /  0 /  0
    M4              371383        107627           28.98%             0 /  0 /  0
    M5              363848        152616           41.94%             0 /  0 /  0
    M6              237195         20367            8.59%             0 /  0 /  0
    timing: port_a WNS 44.1 ps TNS 0.0 ps, 0 failing endpoints        (global route)
    timing: core WNS 41.0 ps TNS 0.0 ps, 0 failing endpoints
    timing: port_a hold WHS -41.7 ps, 1 failing endpoints

Global route has no overflow at the stock adjustments, and every clock meets
setup with at least 41 ps. The one hold miss is the flow's two-corner check
of the forwarded ``mac_clk`` (pending row mac_clk_balance; P6: 82.8 ps). M3
still carries the most demand: the data flow runs north.

Detailed route, unbounded, on 14 threads from 08:16 (the top's placement
and other sessions ran beside it at a lower priority)::

    [INFO DRT-0199]   Number of violations = 20144.
    [INFO DRT-0199]   Number of violations = 3381.

=====  ===============  ===============
Pass   P6 violations    P8 violations
=====  ===============  ===============
1      27,936           20,144
2      7,160            3,381
3      6,543            2,805
4      --               137
5      --               28
6      --               0
=====  ===============  ===============

::

    [INFO DRT-0199]   Number of violations = 0.
    [INFO DRT-0198] Complete detail routing.
    [INFO DRT-0267] cpu time = 16:15:14, elapsed time = 02:33:02, memory = 19728.07 (MB), peak = 24080.97 (MB)

The partition routes clean in six passes, where P6 at 8:1 stalled near
6,500 violations from its third pass. The first pass took about 75 minutes
of the 2 h 33 min, with up to 26 runnable threads on the 15 cores at the
time (the top's placement at a lower priority and side sessions).

Final stage, GDS and views (run by hand with the flow's commands, since the
stages' input hashes had changed with later commits to the tree stage)::

    dead cells: removing place4402 (BUFx3_ASAP7_75t_L)
    timing: port_a WNS 56.1 ps TNS 0.0 ps, 0 failing endpoints
    timing: core WNS 55.1 ps TNS 0.0 ps, 0 failing endpoints
    timing: port_a hold WHS -33.7 ps, 1 failing endpoints

Extracted, every clock meets setup with 55 ps or more (P6: port_a
-55.9 ps); the hold miss is again the forwarded clock's two-corner check.
The nine views (three modes at SS, TT and FF) were written one session
each.

The patches and the final database
----------------------------------

P8's first whole ``signoff run`` (commit 263a3d2) found what a route left
with no violation should not have: the router's checker 18,010 markers
(Corner_Spacing M3 3,941, M4 1,477, M2 568 and more), the deck 8,507
(V1.M2.EN.2 7,599, M3.S.6 767, M2.S.6 131, "stock blocks have none") and
four M2 wires of the database missing from the GDS. Its note named the
cause::

    note: no wire has a patch: extract_parasitics drops them, so write the database and the DEF before it

The final stage wrote the database and the DEF after extraction, so every
patch with which the router meets minimum area and via enclosure was lost;
P6's and T11's V1.M2.EN.2 counts (7,214 and 97,153) have the same cause in
part. The stage now writes both before extracting (commit f4259bc). P8's
final stage run again from the same routed database, and sign-off's layout
items on it (``--only routing,drc,lvs``)::

    FAIL  lvs          7 of 8 items passed, 116 s
            fail pending/*: nothing fails under the pending row lro_port:lvs: remove the row
    FAIL  routing      5 of 6 items passed, 604 s
            fail pending/*: nothing fails under the pending row lro_port:routing: remove the row
    FAIL  drc          3 of 4 items passed, 926 s
            fail pending/*: nothing fails under the pending row lro_port:drc: remove the row

The partition's layout is clean in routing, DRC and LVS; only the stale
pending rows failed, and they are removed. The whole run on the final
database with its patches (commit 91fc611, -j 6, 29 minutes)::

    PASS  lvs          7 of 7 items passed, 239 s
    PASS  ir           2 of 2 items passed, 1327 s
    PASS  routing      5 of 5 items passed, 1470 s
    PASS  drc          3 of 3 items passed, 1740 s
    SIGNOFF OPEN lro_port (not signed off): 20 passed; open: bench, coverage, mutants, gatesim, crossings, slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every item that fails is on the pending list: the bench's listed miss
(which also leaves coverage and mutants unjudged and fails gatesim), the
lockup latch after the ring reset's first stage (crossings), scan_shift
hold (slack), the port skew of port_a and core (clocks) and 82 slew
violators behind the port tree's scan mux (electrical).

The first whole run also passed ir (0.92% against the partition's 1.3%
share, with the register files' straps at 1.35 um; P6 had 1.50%), insertion
(548.1 ps) and setup in every mode (+55.9 ps at SS), and left open scan_shift
hold (-158.6 ps), the port skew of port_a (58.3 ps) and core (109.6 ps), 82
slew violators behind the port tree's scan mux, the crossings of the new
chain ends and of a lockup latch after the ring reset's first stage, and the
bench's listed miss (ring_reset_output), which also leaves coverage,
mutants and gatesim unjudged.

Post-route ECO on P8 (P8e)
--------------------------

The ECO stage (commit 7a16365) on a copy of P8's routed database, four
threads::

    eco: extracted and read in 128 s
    modes: input        scan_shift_SS  hold WHS   -158.6 ps     33 failing, setup WNS    676.2 ps      0 failing
    modes: input        scan_shift_FF  hold WHS   -115.1 ps    217 failing, setup WNS    751.5 ps      0 failing
    modes: input        slew violations 83, capacitance violations 0
    modes: after_hold   func_fast_SS   hold WHS    -33.7 ps      1 failing, setup WNS      7.5 ps      0 failing
    modes: after_hold   scan_shift_SS  hold WHS     28.6 ps      0 failing, setup WNS    676.2 ps      0 failing
    modes: after_hold   scan_shift_FF  hold WHS     10.0 ps      0 failing, setup WNS    751.5 ps      0 failing
    modes: after_hold   slew violations 8, capacitance violations 0
    eco: cells 845 added, 0 resized, 0 moved, 0 removed
    eco: 1598 nets to route again

The repair meets scan_shift hold and leaves 8 slew violators (83 before),
at a cost of 47.6 ps of func_fast setup at SS (55.1 to 7.5 ps). Its route
session, which reads the repaired database in a new session, counted
898,563 violations at 30% of its first pass after 32 minutes and was
stopped: the repaired database was written after extraction, without the
router's patches, and the router took up the whole block again rather than
the 2,204 nets it had to route. The stage is not yet in the flow's final
chain.

Top, run T13
------------

Floorplan (by hand with the flow's script, on P8's placed partition's
LEF)::

    scan: 28081 flops in chains of 7021, 7021, 7021, 7018, 1 lockup latches
    floorplan: content 159302 um2, outline 518.4 x 786.2 um, digest engine above x 233.3 and y 434.2, L 307202 um2
    floorplan: SRAM row at y 261.36 um, band between the SRAM row and the digest engine 88.80 um, a logic region
    floorplan: 1771 pins on the arm's west edge over 347.8 um, M4 at 0.384 um and M6 at 0.384 um, 1810 places
    floorplan: 1624 MAC port buffers in the strip
    floorplan: 518.4 x 786.2 um, content 160122 um2, utilization 52.1% of the L

T11's bounding box was 432.0 um by 946.1 um (408,715 um2); T13's is
407,588 um2, under the 412,000 um2 goal.

A first version put the west pins over the logic region under the SRAM
row too; the floorplan review (F1) showed that the requirements put them
on the arm, and the SRAM row moved down beside the partitions. Before
choosing, T11's routed database was read in 24 um bins: the region between
its partitions and its SRAM row held 1 to 6% of cell area while the arm's
logic stood at 40 to 60%, and 36,463 of the 41,219 markers that its route
report lists lay in the arm (88%), spread over its logic (x 18 to 168 um),
with fewer in the 12 um beside the pins (747) than further in. So the cells
beside the pins get no blockage of their own; the cause lies in the arm's
density and in the unrouted passes.

Placement (six threads, at a lower priority beside P8's route, 2 h 15 min
of global placement)::

    timing: core WNS -15.9 ps TNS -33.9 ps, 7 failing endpoints
    timing: mac0_clk WNS 335.5 ps TNS 0.0 ps, 0 failing endpoints
    timing: port_a WNS 448.9 ps TNS 0.0 ps, 0 failing endpoints

The misses are partition 5's ``up_kind`` into its stage's ``payload_used``
(18 levels, on P8's early view) and a lane's output register. In 24 um bins
the arm and the region beside it hold 20 to 48% of cell area before the
tree, the region under the digest engine east of the arm about 1%, and the
arm north of y 650 um almost none.

Clock tree on P8's final views (eight threads)::

    cts: core before balancing: 5421 free registers at 567.4 ps, 22512 gated at 668.2 ps
    cts: core after 4 delay buffers: free registers at 669.5 ps, gated at 666.8 ps
    cts: core before balancing: partitions' registers at 628.7 ps (221.6 inside), top's at 667.3 ps
    [INFO RSZ-0032] Inserted 5420 hold buffers.
    timing: core WNS -92.1 ps TNS -649.7 ps, 21 failing endpoints
    timing: port_a WNS -8.8 ps TNS -60.5 ps, 22 failing endpoints
    timing: core hold WHS 9.4 ps, 0 failing endpoints

Hold is met with 5,420 hold buffers (T11: 9,521, T12: 8,952). The core
misses are partition 5's ``up_kind`` into its stage (-92.1 ps) and the
header master's ready inputs into the ring writer's register slice gates
(-91.5 ps); the top's registers stand at 667.3 ps, over the 595 ps of
insertion, and the partitions' at 628.7 ps.

Floorplan checks
----------------

``scripts/check_floorplan.tcl`` (the ``port-check`` and ``top-check``
targets) holds the new pin sides: the partition's chain ends south and its
test clocks north, the partitions' chain ends under their partitions, and
every west pin of the top on the arm. On P8's and T13's placed databases
every check passes; on P6's and T11's it fails, as it should::

    FAIL pin_sides: 13 faults, ring_clk on west, wanted north; ring_rst_n on west, wanted north; scan_clk on west, wanted north; ...
    FAIL pin_sides: 64 faults, scan_in[10] is not on the south edge under partition 1; ...

The partitions' pitch check now asks for one pitch along the row with
channels of 0 to 12 um, in place of the fixed 54 um.

Global route of T13 (resistance-aware for the worst 5% of nets, design
rules repaired on the routes; eight threads, 22.5 minutes of routing)::

    M2             4373639       1084751           24.80%             0 /  0 /  0
    M3             5667500       1560826           27.54%             0 /  0 /  0
    M4             4347385        962976           22.15%             0 /  0 /  0
    M7             2726243        126409            4.64%             0 /  0 /  0
    [INFO RSZ-0034] Found 188 slew violations.
    [INFO RSZ-0038] Inserted 269 buffers in 188 nets.
    timing: core WNS -72.9 ps TNS -862.4 ps, 49 failing endpoints
    timing: port_a WNS -7.0 ps TNS -34.3 ps, 9 failing endpoints
    timing: core hold WHS -13.3 ps, 392 failing endpoints

No overflow. The worst core paths are clock-gate enables: the header and
payload masters' ready inputs into their register slices' gates (-72.9 ps,
two or three levels after the 500 ps input budget) and the ring writer's
queue into its target gates (11 levels); partition 5's ``up_kind`` into its
stage stands at -29.0 ps. T12 on T11's placement reached -26.8 ps and
-7.5 ps at the same stage. The routed database, its post-route ECO and the
top's sign-off come next; the top's detailed route needs the machine to
itself for several passes.
