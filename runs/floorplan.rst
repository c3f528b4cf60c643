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
