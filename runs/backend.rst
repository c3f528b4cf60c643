Clock trees, routing and final databases
========================================

These runs take both levels from placement to GDS with the stages of
``flow/`` (``cts.tcl``, ``route.tcl``, ``detail.tcl``, ``finish.tcl``). Every
stage after placement loads SS and FF together, repairs at both, and reports
at SS for setup and at FF for hold with propagated clocks. Slack figures at
the clock tree and global route rest on estimated parasitics, and every
slack on a path through a register file or SRAM is an estimate, since those
macros have typical views only.

Partition, run P4
-----------------

P4 places the partition of commit 150fba3 (the RTL is unchanged since) and
builds its tree, routing and final database with the scripts of the commits
named in the run table::

    scan: 10845 flops in chains of 2712, 2712, 2712, 2709, 2 lockup latches
    timing: port_a WNS 44.4 ps TNS 0.0 ps, 0 failing endpoints     (placement)
    timing: core WNS 205.9 ps TNS 0.0 ps, 0 failing endpoints
    cts: 3 root drivers, 28 clock gates sized up
    cts: 6 macro clock pins held off the tree
    cts: mac_clk forwarded from clknet_leaf_285_clk_port_regs
    timing: port_a WNS 13.7 ps TNS 0.0 ps, 0 failing endpoints     (clock tree)
    timing: core WNS 65.7 ps TNS 0.0 ps, 0 failing endpoints
    timing: port_a hold WHS 5.0 ps, 0 failing endpoints
    [INFO RSZ-0032] Inserted 2759 hold buffers.

The first global route of this tree, with the layer adjustments of 0.1 on M3
and M5 that had routed an earlier tree, did not converge: after 100 extra
iterations it dropped the non-default rule of one clock net after another
and started again. A separate run with 30 iterations and congestion allowed
gave the map::

    M3              575303        426143           74.07%             0 /  2 / 514
    M5              418028        222024           53.11%             0 /  2 / 681
    Total          1914809        955477           49.90%             0 /  6 / 1198

Every overflow lay between y = 120 and 180 um, across the whole width, where
the three register files stand against the east edge and every wire between
the partition's south and north halves passes them. Most gcells were one
track over (capacity 24, usage 25). Dropping the clock nets' non-default
rules or letting the clock use M3 changed nothing, so clocks were not the
cause. With no adjustment on M3 and M5, the same database routed with no
overflow after four extra iterations (M3 65.7%, M5 43.8%), and the flow now
uses that setting. The routing layers M2, M4 and M6 keep 0.25.

After repair on the global routes::

    timing: port_a WNS -6.9 ps TNS -10.5 ps, 2 failing endpoints
    timing: core WNS 57.5 ps TNS 0.0 ps, 0 failing endpoints
    timing: port_a hold WHS -14.6 ps, 1 failing endpoints

The hold miss is the flow's own check of the forwarded clock: in sessions
with both corners, ``mac_clk`` is timed as data of the port clock against
the mean arrival at the registers, and at FF it leaves 6.5 ps ahead of that
mean, inside the 8 ps hold uncertainty. Sign-off times ``mac_clk`` as a
generated clock, one corner at a time, and judges the MAC interface at the
top.

Detailed routing of P4 did not converge. The first pass left 35,469
violations, the second 14,182, and the third stood at 13,635 when it was
stopped, 60 minutes in, at 60% of its work. The band's cells fill only 48%
of the free rows beside the register files (1,526 um2 of 3,159 um2,
including 837 of the 3,400 hold buffers), so the crowding is wiring, not
cells: the wires between the halves and the register files' pins.

Partition, run P5
-----------------

P5 places the partition routability-driven (commit 8964726), with 0.1 on
M3 and M5 for the placer's own global routes. A partial placement blockage
over the band (40% at most) was tried first and stopped the placer at its
first step (GPL-0304, the density of the clock select fence computed as
zero). The placer's congestion estimate stayed high, and it kept its least
crowded iteration::

    [INFO GPL-0047] Routability iteration weighted routing congestion: 1.9918
    [INFO GPL-0089] Routability finished. Reverting to minimal observed routing congestion, could not reach target.
    timing: port_a WNS -66.5 ps TNS -598.4 ps, 15 failing endpoints     (placement)
    timing: port_a WNS 2.8 ps TNS 0.0 ps, 0 failing endpoints          (clock tree)
    timing: core WNS 48.8 ps TNS 0.0 ps, 0 failing endpoints
    timing: port_a hold WHS 9.0 ps, 0 failing endpoints

Global route of its tree did not converge at 0.1 in 60 extra iterations.
Two side runs on the same database routed with no overflow at 0.0 (M3
68.7%, four extra iterations) and at 0.05 (M3 73.2%, M5 54.0%, ten), so the
flow takes 0.05 (commit 38e0426), the largest reserve that converges.
After repair on those global routes::

    timing: port_a WNS -71.6 ps TNS -1059.4 ps, 62 failing endpoints
    timing: core WNS 46.2 ps TNS 0.0 ps, 0 failing endpoints
    timing: port_a hold WHS -6.4 ps, 3 failing endpoints

The spread placement costs port_a about 65 ps against P4 at global route,
on the context pipeline's E0 to E1 paths (``u_ctx_pipe.e0_ev[2]`` to
``u_ctx_pipe.e1_age[1]``). Its detailed route ended the first pass with
36,519 violations, as many as P4's, and was stopped: spreading the cells
does not take wires out of the band.

Partition, run P6
-----------------

P6 (commit b326fb7) moves the register file stack to the north end of the
east edge, beside the record queue, where the data flow ends, and the side
pins to a quarter of the height. The routability-driven placement and the
0.05 adjustments stay::

    timing: port_a WNS -7.2 ps TNS -7.2 ps, 1 failing endpoints        (placement)
    timing: core WNS 149.1 ps TNS 0.0 ps, 0 failing endpoints
    timing: port_a WNS 4.6 ps TNS 0.0 ps, 0 failing endpoints          (clock tree)
    timing: core WNS 5.5 ps TNS 0.0 ps, 0 failing endpoints
    M3              615525        423390           68.79%             0 /  0 /  0   (global route, 0.05)
    Total          1991296        869868           43.68%             0 /  0 /  0
    timing: port_a WNS 3.8 ps TNS 0.0 ps, 0 failing endpoints          (after repair)
    timing: core WNS 0.1 ps TNS 0.0 ps, 0 failing endpoints
    timing: port_a hold WHS -82.8 ps, 3 failing endpoints

Global routing needs 10% less wire than P5 (869,868 against 961,570 gcell
edges), and a side run at 0.1 on M3 and M5, which overflowed on P4 and did
not converge on P5, routed with no overflow after 14 extra iterations (M3
72.4%). Setup meets every clock at global route. The hold miss is the
flow's two-corner check of the forwarded clock (``mac_clk`` against the
mean arrival of the port tree, which now has its context pipeline at the
far end); a side session on the same database also shows 5.7 ps of hold
missed between two record queue entries at FF.

Detailed routing of P6 started at 20:19. Its passes, against P4's:

=====  ===============  ===============
Pass   P4 violations    P6 violations
=====  ===============  ===============
1      35,469           27,936
2      14,182           7,160
=====  ===============  ===============

P6 halves its violations in the second pass where P4 kept 40% of them, and
each pass took about 40 minutes beside the top's detailed route. The third
pass was running when this record was written, so P6 has no final
database yet.

Top, runs T6 and T7
-------------------

T6 placed the top of commit b2ec204, whose lane buffers keep their heads
one-hot in a copy for each 64-bit slice. The lane buffers' paths, the worst
of run T5 at -193.3 ps, left the list, and the ring writer's data queue, built
the same way, took their place::

    timing: core WNS -178.6 ps TNS -19739.6 ps, 267 failing endpoints
    -178.6 ps    8 levels  u_ring.data_head[1]$_SDFF_PP0_/QN -> u_ring.u_data_slice.u_main.value_q[27]$_DFF_P_/D

Commit 3f0b617 gives that queue the same one-hot head copies. T7 placed it::

    timing: core WNS 20.7 ps TNS 0.0 ps, 0 failing endpoints
    timing: ring WNS 3862.5 ps TNS 0.0 ps, 0 failing endpoints
    timing: port_a WNS 430.0 ps TNS 0.0 ps, 0 failing endpoints
    timing: mac0_clk WNS 294.4 ps TNS 0.0 ps, 0 failing endpoints
     20.7 ps    2 levels  u_ring.u_data_slice.u_main.value_q[248]$_DFF_P_/QN -> hm_wdata[248]
     21.2 ps   14 levels  unit[3].u_buf.lower_head[4].u_select.select_q[0]$_SDFFE_PP1P_/QN -> u_pm1.u_data_slice.u_main.value_q[575]$_DFF_P_/D

The top meets every clock at placement, against the target of -50 ps on
core, with the partition's views from its own placement. The floorplan of
T7 is 432.0 um by 946.1 um (L of 307,603 um2, 52.2%), with chains of 7,021,
7,021, 7,021 and 7,018 flops and one lockup latch.

T7 went on from its tree without repair on the global routes (repair there
once stopped in the incremental global router, GRT-0228)::

    timing: core WNS -83.0 ps TNS -325.1 ps, 15 failing endpoints      (clock tree)
    timing: mac0_clk WNS -61.6 ps TNS -61.6 ps, 1 failing endpoints
    timing: core hold WHS 7.9 ps, 0 failing endpoints
    M7             2708870        104861            3.87%             0 /  0 /  0
    Total         24705474       3630589           14.70%             0 /  0 /  0
    timing: core WNS -227.0 ps TNS -1894.8 ps, 51 failing endpoints    (global route)
    timing: core hold WHS -33.8 ps, 371 failing endpoints
    timing: ring hold WHS -179.2 ps, 18 failing endpoints

The global route has no overflow, with M6 at 11% and M7 at 4% over the
top, so review finding R14 (the lanes over the SRAM row) holds. Its worst
core path runs from a partition's ``up_kind`` output through a string of
hold buffers to an SRAM's address pin, the last of them a BUFx2 driving
40 fF at 331 ps of slew; repair after global route would resize it, and
the hold misses need the same repair or an ECO stage on the routed top,
which is not written yet. The MAC outputs miss by about 60 ps on the
partition's early views, whose clock-to-output comes from a tree built on
the placed partition.

Detailed routing of T7 was stopped once, 35 minutes in, with the partition's
run, and restarted from its saved global route. The second start stood at
26,142 violations at 50% of its first pass from 85 minutes in until at least
210 minutes in, when this record was written. It is left running, and its result is not part of this
record. No final database, GDS or whole sign-off run of either level is
made yet.
