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
each pass took about 40 minutes beside the top's detailed route. That route
was lost with the end of its session. Started again from the same global
route (commit 3c39e36), it repeated the first two passes exactly and went
on::

    [INFO DRT-0199]   Number of violations = 27936.
    [INFO DRT-0199]   Number of violations = 7160.
    [INFO DRT-0199]   Number of violations = 6543.
        Completing 40% with 4897 violations.                    (fourth pass)

The third pass removed only 9%, in 39 minutes, and the violations are
spread over every layer from M1 (194 metal spacing after the second pass,
which routing cannot mend where cells' pins stand too close) to M5, most
of them M2 and M3 end-of-line keep-outs and spacing. A route that converges
does not fit in a session at that rate, so the route was stopped in its
fourth pass and the partition's detailed route is now bounded to two
passes (``PORT_DETAIL_PASSES``; the router runs the last pass index that it
is given, commit 18f0986). A bounded route of three passes reached its end
(6,645 violations at 80% of its third pass) and was lost when detail.tcl,
which the router reads as it goes, was edited under it; the route was
started again with two. It wrote the partition's first routed database
(5_route) at 04:07, after an antenna check without findings::

    [INFO DRT-0199]   Number of violations = 7160.
    [INFO ANT-0002] Found 0 net violations.

The kit's LEFs carry no antenna rules, so that check shows little. Its
final stage then stopped in fill (DPL-0050, no filler for the LVT rows),
since it named only the RVT fillers; it now fills with each Vt's decaps and
fillers and was running again at this landing. The violations they leave
stand
in the sign-off run's drc item and in signoff/pending. A partition with
fewer violations likely needs a lower cell density in its 43.2 um width (51.6% at the
floorplan, before the tree, repair and hold buffers; the density after them
was not measured), which the floorplan and the specification's width fix
for now.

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

Partition, run P6: final database and sign-off
-----------------------------------------------

The final stage (commit 428fb89) fills P6's routed database, extracts it,
and writes the SPEF, netlist, DEF and GDS in about five minutes. It first
removes one dead buffer: the timing-driven placement had buffered the tie
that drove the four scan outputs, and the chain stitching, which replaces
those ties, left the buffer with its input unconnected and no load. The
first sign-off run failed its structure item on that floating input
(``undriven: place6965.A``); the stage now removes any buffer or inverter so
left and stops on any other cell. The flow's own report of the final
database::

    dead cells: removing place6965 (BUFx3_ASAP7_75t_L)
    [INFO DPL-0001] Placed 65114 filler instances.
    timing: port_a WNS -55.9 ps TNS -909.0 ps, 46 failing endpoints
    timing: core WNS 29.0 ps TNS 0.0 ps, 0 failing endpoints
    timing: port_a hold WHS -79.6 ps, 1 failing endpoints

The port_a hold miss is the flow's two-corner check of ``mac_clk``
(mac_clk_balance); sign-off times the forwarded clock at the top.

The first whole ``signoff run signoff/lro_port.toml`` on this database took
44 minutes on six cores (05:26 to 06:11). Its pending file still held the
rows "not run" of the landing before, so every item that passed failed on
its stale row. What it found, with the tool's own lines:

- routing: the router's checker, run afresh, finds 25,997 markers (the
  router's last pass counted 7,160): Min_Area M2 9,202, Corner_Spacing M3
  4,704 and M4 2,401, Lef58EolKeepOut M2 1,563, Metal_Spacing M3 987,
  Short M3 652 and 28 more kinds.
- drc: ``V1.M2.EN.2`` 7,214, ``M3.S.6`` 835, ``M2.S.6`` 190 and six more
  rules with 7 to 22 each; six M2 wires of the database are not in the GDS.
- lvs: ``390 shorts: core_rst_n to net9061, VDD to VSS to _00179_ ...``, the
  unfinished route's.
- slack: ``setup/func_fast/SS: -0.055897 ns ... 46 of 32825 endpoints miss``;
  ``hold/scan_shift/SS: -0.12899 ns, u_ring_node.timeout_toggle ... to
  u_ring_node.u_timeout_sync.first ... 69 of 21935 endpoints miss``, and
  output hold in scan_shift on ring_out_data (-88.5 ps). The flow repairs
  hold in func_fast alone, where those synchronizer inputs are crossings
  and not timed; in scan shift every register is on the scan clock.
- clocks: ``port_skew/func_fast/SS/port_a: 0.067993 ns (at most 0.044445)``
  and ``port_skew/func_fast/SS/core: 0.091057 ns (at most 0.05)``; one
  clock pin at 60.5 ps of slew at TT.
- electrical: ``slew/func_fast/SS: 807 pins over; worst place5955/A 0.4406
  ns (at most 0.32)``, 240 at TT and 259 at FF; the flow repairs slew on
  estimated and global-route parasitics only. ``port_buffers: 4 ports meet
  logic with no buffer``: scan_in[0] to scan_in[2] and scan_out[0], which
  the chain stitching joins to scan flops after the ports' buffers are
  placed.
- ir: ``drop/VSS: 1.5011 % (at most 0.5), 9.46 mV at
  u_ctx_pipe.u_store.word[1].u_rf.u_macro``, VDD 1.377%; an estimate, since
  the register files' power comes from their typical-only models.
- crossings: 4,432 crossings in each functional mode with no entry, since
  the configuration listed none.
- passed: placement, size, design, grid, equiv, macros, coverage, power,
  bench (16 of 16), exceptions, constrained, sdc, mutants, gatesim, rtl,
  corners, parasitics, structure once the lockup latches were listed.

Commit 428fb89 lists the lockup latches under ``[[allow]]`` and the
partition's crossings with their schemes (three resets, ten synchronizer
sources, the FIFO words and the ring node's held request fields as
qualified data, and the chains' ends at ``scan_out`` in the functional
modes as other); a run of the crossings item alone then passed 14 of 15
items, its last failure being the stale pending row. The pending rows now
name each miss with its figure. The second whole run (07:03 to 07:57, four
cores, beside the top's detailed route) is the partition's recorded one
(``runs/signoff.csv``, commit 9e4f83e)::

    SIGNOFF OPEN lro_port (not signed off): 20 passed; open: routing, ir, drc, lvs, slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

Its figures equal the first run's: setup -55.9 ps, hold -129.0 ps, power
42.4 mW (an estimate: the register files have typical-only models), cell
area 7,873 um2, 508,131 um of wire. The project's own checks on the same
database (SPEF at SS; ``scripts/clock_report.tcl``, ``layout_report.tcl``,
``dcd.tcl``, ``scan_sim.py``, ``four_state.py``)::

    PASS lro_port.func_fast.SS.core.insertion 407.4 595.0
    FAIL lro_port.func_fast.SS.core.skew 137.8 100.0
    FAIL lro_port.func_fast.SS.port_a.insertion 617.9 595.0
    FAIL lro_port.func_fast.SS.port_a.skew 167.0 80.0
    FAIL lro_port.scan_shift.SS.scan.insertion 682.1 595.0
    INFO lro_port.utilization 58.4
    PASS lro_port.slvt_area 5.1 28.0
    FAIL lro_port.func_fast.SS.port_a.mux_output 436.5 444.0
    FAIL lro_port.func_fast.SS.port_a.registers 405.3 444.0
    PASS scan-sim lro_port: 4 chains, longest 2712 flops, 5489 shifts with icarus in 684 s
    PASS four-state lro_port: 8 outputs known for 200 ns after 120 ns of reset, 400 samples, 19 s

The final views (``make port-abstract``, nine sessions of one mode and
corner each, 1.2 GB and under two minutes apiece) give the same LEF as the
early ones, but a much faster core tree: the partition's registers stand
227 to 394 ps behind its core_clk pin at SS, where the early views, whose
tree was built on the placed database in the view's own session, gave 488
to 650 ps, and ``up_valid``'s clock-to-output falls from 765 to 466 ps.
The top of run T8 was balanced to the early figures, so its registers are
about 260 ps late for this partition; its tree must be built again on the
final views.

Top, run T8
-----------

T8 places the top again on early views of P6's placed partition (side pins
at a quarter of its height; views at SS, TT and FF from
``VIEW_STAGE=3_place``) and moves the core, ring and scan clock pins to the
south end of the arm's west edge, by the inner corner (commit 29a00a4).

Two probes on T7's saved tree, read at FF with P6's early views, gave the
reasons. At the arm's north end the partitions' core_clk pins were clocked
838 ps after the pin against 487 ps for the top's registers; and the tree
builder balances the registers that a clock drives directly (its
``clk_core_regs`` net) apart from the branches behind clock gates, so the
free registers came about 100 ps before the gated ones. Of the hold misses
at the tree, most ran from free registers into gated ones (drain lane to
lane buffer slot, 472 endpoints; lane buffer to master data slice; lane to
ring writer), and hold repair had added 9,011 buffers.

T8's placement, with the pins moved::

    timing: core WNS -106.9 ps TNS -2181.0 ps, 52 failing endpoints
    -106.9 ps   20 levels  u_port5/up_valid -> port_stage[5].u_stage.payload_used[7]$_SDFF_PP0_/D
     -96.7 ps    9 levels  u_pm1.source$_SDFFE_PP0P_/QN -> u_pm1.u_data_slice.u_main.value_q[467]$_DFF_P_/D

P6's early view puts 219 ps of clock-to-output on ``up_valid`` with ideal
clocks, where P4's view had less, so the stage writers' used-count paths
came back; T7 had met every clock at placement.

The first tree (commit 29a00a4) added a delay chain in front of the free
registers' tree::

    cts: core before balancing: 5421 free registers at 546.8 ps, 22512 gated at 629.7 ps
    cts: core after 3 delay buffers: free registers at 623.5 ps, gated at 628.1 ps
    cts: ring after 1 delay buffers: free registers at 299.2 ps, gated at 295.0 ps
    [INFO RSZ-0032] Inserted 7551 hold buffers.
    timing: core WNS -597.1 ps TNS -127507.8 ps, 1112 failing endpoints
    timing: core hold WHS -73.2 ps, 3 failing endpoints

Every worst path started at a partition's ``up_valid`` or ``up_kind``. The
tree builder had left up to three partition clock pins (45 fF each in the
view) with their wire on one buffer: 917 ps of slew at u_port0/core_clk and
882 ps at u_port7's. And the view's clock-to-output on ``up_valid`` is
836 ps at SS, since the partition's own tree puts its registers 488 to
616 ps behind its pin (the view's min and max_clock_tree_path), while the
top's registers were balanced to the pins. Commit b5124ee gives each of the
40 partition clock pins a BUFx12 of its own beside it (slew 63 ps on the
same tree) and delays the top's core tree at its root until its registers
reach the partitions' mean (pin arrival plus the mean of the two insertion
delays). On T8's first tree that took 13 buffers, from 628 to 955 ps at SS.
The top's insertion delay so exceeds 595 ps by far; it follows from the
partition's own 488 to 616 ps, listed under clock_tree_targets.

The second tree stopped in legalization (DPL-0033): repair had sized 40 of
the MAC port buffers, fixed in their strip, over their neighbours. Commit
3b1233b keeps the fixed cells' size in repair.

The third tree (commit 3b1233b) placed the same chains, with 16 buffers at
the root where one buffer's step had predicted 13; the top's registers came
72 ps past the partitions' mean::

    cts: core after 16 delay buffers: partitions' registers at 958.3 ps, top's at 1030.2 ps
    cts: 1568 fixed cells kept as placed
    [INFO RSZ-0046] Found 3985 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 9234 hold buffers.
    timing: core WNS -15.5 ps TNS -50.2 ps, 6 failing endpoints
    timing: mac0_clk WNS -136.4 ps TNS -136.4 ps, 1 failing endpoints
    timing: port_a WNS -22.7 ps TNS -889.7 ps, 129 failing endpoints
    timing: core hold WHS 9.3 ps, 0 failing endpoints
    timing: ring hold WHS 10.6 ps, 0 failing endpoints
     -15.5 ps    8 levels  port_stage[7].u_stage.ready_q$_SDFF_PP0_/QN -> u_port7/up_ready
     -13.2 ps    2 levels  hm_awready -> u_ring.u_address_slice.u_skid.u_gate.u_cell/ENA

Core went from -597.1 ps on the first tree to -15.5 ps, and its worst paths
are now the ready into the partitions and the header master's ready into
clock gate enables. Hold repair still added 9,234 buffers (T7: 9,011), so
the free and gated branches' means were not the cause of most of them; the
spread inside each branch and the paths into the partitions remain to be
read.

T8's global route, without repair (as T7)::

    Total         24705621       3737206           15.13%             0 /  0 /  0
    timing: core WNS -123.5 ps TNS -5017.1 ps, 177 failing endpoints
    timing: mac0_clk WNS -140.4 ps TNS -140.4 ps, 1 failing endpoints
    timing: port_a WNS -27.4 ps TNS -1734.9 ps, 245 failing endpoints
    timing: core hold WHS -60.3 ps, 1165 failing endpoints
    timing: ring hold WHS -139.5 ps, 4 failing endpoints
    -123.5 ps    8 levels  unit[3].u_lane.stage2_port$_DFF_P_/QN -> unit[3].u_lane.out_data[99]$_DFF_P_/D
    -112.9 ps    3 levels  port_stage[4].u_stage.ready_q$_SDFF_PP0_/QN -> u_port4/up_ready

It needed extra iterations to clear its overflow and ended with none, M7 at
3%. The misses are of the kind that repair on the global routes or an ECO
stage on the routed top would take, neither of which the top runs yet.

T8's detailed route, bounded to one pass and started on four threads beside
the partition's, spent 16 minutes in pin access and about 35 in its own
global route, and reached its first pass 55 minutes in. By then it held
27.2 GB, with the partition's route at 19.9 GB on a machine of 47 GB, so
it was stopped to keep the partition's route from the memory limit. The
top's detailed route needs the machine to itself (T7 peaked at 29.5 GB on
eight threads); it has no routed database yet.

T8's detailed route, alone on the machine
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A second start on eight threads, beside the partition's sign-off run, was
ended by the kernel's out-of-memory killer at 25.7 GB in its first pass
(05:14 to 05:58), when that run's routing check and a Verilator build took
the rest. The top's detailed route now takes the guides that its global
route stage stored in the database (commit 428fb89; every one of its
115,923 nets has them), which saves the 35 minutes of a second global
route. Started again at 05:59 on eight threads, with the other jobs of this
pass set to be killed first, it finished its one pass at 08:26::

    guides: 0 nets without a guide in the database
    guides: taken from the global route stage's database
        Completing 50% with 26120 violations.
        Completing 100% with 41134 violations.
    [INFO DRT-0199]   Number of violations = 54440.
    Total wire length = 2149473 um.
    Total number of vias = 1526075.
    [INFO DRT-0267] cpu time = 16:28:15, elapsed time = 02:13:07, memory = 30281.02 (MB), peak = 33471.71 (MB)
    [INFO ANT-0002] Found 0 net violations.

Pin access took 9 minutes and the pass about two hours, of which the band
from 50 to 60% (the partitions' row and the channels beside it) took 35
minutes. The most frequent kinds in route_drc.rpt are end-of-line keep-outs,
shorts (8,889) and metal spacing (6,638). The top's routed database leaves
54,440 violations.


T8's final database and sign-off
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The final stage ran on T8's routed database from 08:27 to 08:48 with P6's
final views in place (``make port-abstract``), and the GDS merge followed.
The first merge stopped: the stream writer reads ``GDS_ALLOW_EMPTY`` as one
regular expression, and the top's ``fake.* lro_port`` matched none of the
kit's SRAMs; commit d988f66 gives it ``fake.*`` alone, and the partition's
layout comes in through ``ADDITIONAL_GDS``. The flow's report of the final
top, on the final views::

    timing: core WNS -222.2 ps TNS -15745.3 ps, 295 failing endpoints
    timing: mac0_clk WNS -29.7 ps TNS -29.7 ps, 1 failing endpoints
    timing: port_a WNS 54.5 ps TNS 0.0 ps, 0 failing endpoints
    timing: core hold WHS -361.3 ps, 2473 failing endpoints
    timing: ring hold WHS -11.9 ps, 3 failing endpoints

These misses follow from the balance: T8's tree put the top's registers at
about 1,030 ps for partitions that the early views placed 488 to 616 ps
behind their pins, and the final partition's registers stand 227 to 394 ps
behind them. Flat timing of both final netlists with their SPEFs
(``scripts/flat_timing.tcl``, func_fast at SS and at FF, 12 minutes and
8.3 GB a session)
shows it across the hierarchy::

    FAIL flat.func_fast.SS.core.setup.wns -860.9 0
    FAIL flat.func_fast.SS.core.hold.wns -449.1 0
    FAIL flat.func_fast.SS.core.insertion 1146.3 595.0
    FAIL flat.func_fast.SS.core.skew 614.4 100.0
    FAIL flat.func_fast.SS.ring.setup.wns -470.5 0
    FAIL flat.func_fast.SS.port_a.setup.wns -55.9 0
    FAIL flat.func_fast.SS.port_a.u_port0.mux_output_pulse 419.9 444.0
    PASS flat.func_fast.SS.mac0_clk.hold.wns 142.4 0
    FAIL flat.func_fast.FF.core.hold.wns -288.9 0
    FAIL flat.func_fast.FF.ring.hold.wns -213.9 0

The four-state simulation of the final top with the final partition
netlist in every instance passed (``PASS four-state lro_top: 51 outputs
known for 200 ns after 120 ns of reset, 400 samples, 226 s``).

The whole ``signoff run signoff/lro_top.toml`` (eight cores) passed its
first items and reached drc after 42 minutes::

    OPEN  size         1 of 2 items passed, 54 s
            fail cells: 78398 cells (at most 54000), buffers and ties aside; 36000 planned
    PASS  design       14 of 14 items passed, 73 s
    PASS  bench        16 of 16 items passed, 127 s
    PASS  structure    7 of 7 items passed, 142 s
    PASS  coverage     3 of 3 items passed, 349 s
    PASS  equiv        6 of 6 items passed, 555 s
    PASS  gatesim      18 of 18 items passed, 1034 s
    PASS  mutants      2 of 2 items passed, 1606 s

Its drc cut the top's GDS into 836 windows and finished about four a
minute, which would have taken over three hours, so the run was stopped,
and the items that it had not reached were run apart with ``--only`` (no
sign-off) on twelve cores, from 09:40. By this landing (10:42) that run had
passed::

    PASS  rtl          6 of 6 items passed, 720 s
    PASS  grid         7 of 7 items passed, 1222 s
    PASS  placement    4 of 4 items passed, 2127 s
    PASS  macros       15 of 15 items passed, 3063 s
    PASS  crossings    14 of 14 items passed, 3304 s

and was in its timing sessions, one mode and corner at a time. Routing,
lvs, drc, slack, clocks, electrical, ir, power, parasitics and the rest of
the top are not judged yet; signoff/pending says so item by item. A whole
run of the top needs the machine to itself for about four hours.

Top, run T9: the tree on the final views
----------------------------------------

T9 takes T8's placement (the final LEF equals the early one, so synthesis,
floorplan and placement are unchanged) and builds the tree again on P6's
final views (commit 428fb89's scripts, in a build folder of its own while
T8's sign-off ran). The root chain now needs three buffers, not sixteen::

    cts: core before balancing: partitions' registers at 680.3 ps (301.8 inside), top's at 625.7 ps
    cts: core after 3 delay buffers: partitions' registers at 680.3 ps, top's at 697.0 ps
    [INFO RSZ-0032] Inserted 8344 hold buffers.
    timing: core WNS 0.0 ps TNS 0.0 ps, 0 failing endpoints
    timing: port_a WNS 40.7 ps TNS 0.0 ps, 0 failing endpoints
    timing: mac0_clk WNS -42.7 ps TNS -42.7 ps, 1 failing endpoints
    timing: core hold WHS 9.7 ps, 0 failing endpoints

Core meets after the tree (T8 on the early views: -15.5 ps), the top's
registers stand at 697 ps at SS instead of about 1,030, and the forwarded
clocks' output paths miss by about 40 ps instead of 136. Its global route
was stopped at its start to leave the machine's memory to T8's sign-off
run; T9's routing is the next step for the top.

T9's global route, without repair
---------------------------------

T9's global route (commit 35e4d53's scripts, four threads, beside the top's
sign-off run) took 25 minutes and 6.5 GB and ended without overflow (M3 at
23.2%, the top's routing layers at 15.1%). The top repaired nothing there,
and it lost core setup and hold from its tree stage::

    timing: core WNS -186.0 ps TNS -7765.5 ps, 258 failing endpoints
    timing: mac0_clk WNS -46.8 ps TNS -46.8 ps, 1 failing endpoints
    timing: port_a WNS 36.2 ps TNS 0.0 ps, 0 failing endpoints
    timing: core hold WHS -100.3 ps, 1409 failing endpoints
    timing: ring hold WHS -151.8 ps, 6 failing endpoints

The worst core paths are read-data pins of a port stage's SRAM into the far
lane's output word (``port_stage[6].u_stage.u_sram.u_macro/rd_out[104] ->
unit[3].u_lane.out_data[104]``, four levels, -186.0 ps) and the ring's flush
flags into the clock-gate enables of the ring's per-port entries (twelve
levels, -110 ps). Both are long wires that the placement's estimate did not
see. Since the incremental global router stopped with GRT-0228 when the top
repaired on its global routes (run T7), a third way was tried in a working
copy of flow/route.tcl: repair on the first routes' parasitics, legalize,
and route every net again from the start. Its first trial on T9's tree
database had repaired setup (463 buffers, 266 cells resized; RSZ-0062, not
every endpoint) and found 2,196 hold endpoints when the kernel's
out-of-memory killer ended it beside the sign-off run's drc. Its second
trial is T10's below; the change was not kept.

Top, run T10: placement on the final views
------------------------------------------

T10 places the top again from T8's floorplan (same synthesis and LEF), now
timed on P6's final views (commit 35e4d53's scripts; 37 minutes and 6.3 GB
on four threads). Core comes within 3 ps of its bound at placement, where
T8 on the early views stood at -106.9 ps::

    timing: core WNS -52.9 ps TNS -629.0 ps, 44 failing endpoints
    timing: mac0_clk WNS 326.3 ps TNS 0.0 ps, 0 failing endpoints
    timing: port_a WNS 315.6 ps TNS 0.0 ps, 0 failing endpoints

The worst path is a payload mux's select register into its data slice
(``u_pm0.source -> u_pm0.u_data_slice.u_main.value_q[482]``, eight levels):
the scan flop (SDFHx1) drives an INVx1 that carries the select's fanout
tree, 181 ps with a 228 ps slew, which placement's repair left unsized.
The specification's bound at placement is -50 ps; T10 misses it by 2.9 ps.

After T10's tree (31 minutes, 7.8 GB) and its repair the select path is no
longer among the worst, hold is met, and what is left at core are the AXI
ready inputs into the clock-gate enables of the write-data slices, at the
inputs' budget::

    cts: core after 4 delay buffers: free registers at 663.6 ps, gated at 652.7 ps
    cts: core after 1 delay buffers: partitions' registers at 680.3 ps, top's at 675.0 ps
    [INFO RSZ-0032] Inserted 9521 hold buffers.
    timing: core WNS -47.6 ps TNS -96.7 ps, 5 failing endpoints
    timing: mac0_clk WNS -42.5 ps TNS -42.5 ps, 1 failing endpoints
    timing: port_a WNS 40.9 ps TNS 0.0 ps, 0 failing endpoints
    timing: core hold WHS 9.9 ps, 0 failing endpoints
    timing: ring hold WHS 10.6 ps, 0 failing endpoints

(``hm_wready -> u_ring.u_data_slice.u_skid.u_gate.u_cell/ENA``, -47.6 ps,
three levels.)

T10's global route, with the repair tried there (commit 35e4d53's scripts
and the working copy above, four threads, beside the sign-off run) ended
its first routes in about 40 minutes without overflow (15.4% of the routing
layers). Its setup repair on those routes took the worst path from
-271.3 ps to -78.3 ps; the worst paths are asynchronous resets and the
ready gated by them into the far partition, within the resets' 888.9 ps
bound::

       0* |       0 |       0 |        0 |      0 |     0 |    +0.0% | -271.271 |    -5943.1 |    -5313.3 |    157 | u_port7/ring_rst_n
    final |      67 |     235 |       28 |      0 |     9 |    -0.0% |  -78.328 |    -3860.7 |     -611.0 |     15 | u_port7/up_ready
    [INFO RSZ-0046] Found 1865 endpoints with hold violations.
            0 |       0 |       0 |            0 |    +0.0% | -159.901 | -29946.418 | u_port0/ring_in_valid

Its hold repair on the global routes' parasitics then ran 55 minutes on
one thread without finishing its first iteration, and the run was stopped:
hold at the top's global route (-159.9 ps, 1,865 endpoints) is to be
repaired by an ECO stage on the routed database instead, which is not
written yet. flow/route.tcl is unchanged.

Top, run T11: setup repair at placement
---------------------------------------

T10 missed core at placement by 2.9 ps through an INVx1 that placement's
repair_design left unsized. Commit 06e61fa adds a setup repair at SS to the
top's placement stage (``place_repair_timing`` in its settings; cells fixed
by the floorplan keep their size). T11 places the top from T8's floorplan
on P6's final views with it (43 minutes and 6.3 GB on four threads, beside
the sign-off run below). The repair found 52 endpoints at -54.6 ps and
ended with all of them met, for 31 cells resized (9 up, 22 to a faster Vt),
3 buffers removed and 1 added; the timing after legal placement::

    [INFO RSZ-0094] Found 52 endpoints with setup violations.
    [INFO RSZ-0051] Resized 31 instances: 9 up, 0 up match, 0 down, 22 VT
    timing: core WNS 2.7 ps TNS 0.0 ps, 0 failing endpoints
    timing: ring WNS 3699.0 ps TNS 0.0 ps, 0 failing endpoints
    timing: mac0_clk WNS 326.3 ps TNS 0.0 ps, 0 failing endpoints
    timing: port_a WNS 315.6 ps TNS 0.0 ps, 0 failing endpoints

The worst core path is still the payload mux's select into its data slice
(``u_pm1.source -> u_pm1.u_data_slice.u_main.value_q[49]``), now through
an SLVT inverter at 49.5 ps. Every clock of the top meets the
specification's bound at placement (core at least -50 ps).

T11's tree and global route (committed flow/cts.tcl and flow/route.tcl,
eight threads; the first tree stage was ended by the out-of-memory killer
beside the sign-off run and was run again alone: 31 minutes, 7.8 GB) give
the same tree stage figures as T10 to the last digit (core -47.6 ps, hold
+9.9 ps, 9,521 hold buffers), since the 31 cells that placement's repair
touched are not on the paths that the tree stage's repair leaves. The
global route (28 minutes, 6.5 GB) ends without overflow (15.4%), with
setup and hold worse than T10's::

    timing: core WNS -248.9 ps TNS -6500.1 ps, 188 failing endpoints
    timing: mac0_clk WNS -46.4 ps TNS -46.4 ps, 1 failing endpoints
    timing: port_a WNS 36.5 ps TNS 0.0 ps, 0 failing endpoints
    timing: core hold WHS -188.3 ps, 1278 failing endpoints
    timing: ring hold WHS -159.9 ps, 10 failing endpoints

The two worst core paths end in lane unit 3's output word and end on a
long wire that the placement's buffers no longer cover on its global
route: port 6's stage SRAM read data (-248.9 ps; a BUFx3 drives 55 fF, and
the flop's D pin sees a 976 ps slew and 326 ps of wire) and unit 3's port
select (-203.0 ps; a BUFx3 drives 56 fF into the next buffer, 351 ps).
Both slews break the 320 ps limit, which a repair on the global routes
would mend; the top runs none there (GRT-0228, see top_hold). A
report_checks session on T11's tree database with placement parasitics
(a one-off, not a committed script) shows the stage SRAM's clock at
992 ps against 654 ps at the lane flop: the SRAM's clock driver hangs on
a leaf (``clkbuf_leaf_398``, 12 loads, 35 fF, 151 ps) of the register
nearest to it, and the wire to the driver adds 125 ps. That 330 ps of
late clock costs the SRAM's read paths and helps its write paths (port
5's address into its stage SRAM was T10's third worst at -154.6 ps), so
moving it alone trades one for the other.

T11's detailed route (committed flow/detail.tcl, one bounded pass with the
global route's guides from the database, as T8) ran alone on eight
threads in 2 h 12 min with a peak of 32.7 GB, and leaves 52,753 violations
(T8: 54,440), no antenna violation::

    [INFO DRT-0199]   Number of violations = 52753.
    [INFO DRT-0267] cpu time = 14:41:26, elapsed time = 01:59:05, memory = 29311.18 (MB), peak = 31962.18 (MB)

Its markers (route_drc.rpt) are again mostly shorts (8,754), metal
spacing (6,415) and end-of-line rules, with each of the report's first two
kinds capped at 10,000. T11's final stage (committed flow/finish.tcl, 22
minutes on twelve threads) extracts its parasitics and times it on them::

    timing: core WNS -185.0 ps TNS -17895.2 ps, 405 failing endpoints
    timing: mac0_clk WNS -29.7 ps TNS -29.7 ps, 1 failing endpoints
    timing: port_a WNS 52.6 ps TNS 0.0 ps, 0 failing endpoints
    timing: core hold WHS -220.1 ps, 1399 failing endpoints
    timing: ring hold WHS -96.4 ps, 4 failing endpoints

against T8's final -222.2 ps and -361.3 ps. Its GDS was not made before
this landing, and no sign-off run has judged it.

T8's final stage, run again
---------------------------

Commit 5eb08f8 keeps the final database lean: the extracted network (the
SPEF holds it), the global routes' guides and congestion map, the router's
access points and its markers are dropped before the database is written,
and fill takes DECAPx10 first, as the platform's own list does. T8's final
stage was run again on its unchanged routed database (about 20 minutes on eight
threads), and its GDS merged again. Its timing report is the same line for
line (core -222.2 ps, hold -361.3 ps); the database went from 507 MB to
301 MB, with 469,739 fill cells in place of 646,818. Sign-off sizes the
memory of each of its runs by the database, and at 507 MB it had run the
top's timing sessions one at a time.

T8's whole sign-off run
-----------------------

``signoff run signoff/lro_top.toml -j 14 --record`` ran on T8's final
database and GDS (commit 35e4d53's configuration) from 11:43, beside the
runs above. Its items, with the time since its start::

    OPEN  size         1 of 2 items passed, 83 s
    PASS  design       14 of 14 items passed, 93 s
    PASS  bench        16 of 16 items passed, 159 s
    PASS  structure    7 of 7 items passed, 189 s
    PASS  coverage     3 of 3 items passed, 361 s
    PASS  equiv        6 of 6 items passed, 466 s
    PASS  gatesim      18 of 18 items passed, 846 s
    PASS  crossings    14 of 14 items passed, 1064 s
    PASS  placement    4 of 4 items passed, 1143 s
    PASS  mutants      2 of 2 items passed, 1213 s
    PASS  rtl          6 of 6 items passed, 1374 s
    PASS  grid         7 of 7 items passed, 2150 s
    FAIL  power        7 of 8 items passed, 4099 s
            fail pending/*: nothing fails under the pending row lro_top:power: remove the row
    OPEN  lvs          5 of 7 items passed, 7478 s
            fail shorts: 3263 shorts: scan_in[0] to u_regs.access_address[0], net39354 to scan_in[32], ...
    FAIL  parasitics   3 of 4 items passed, 7918 s
            fail pending/*: nothing fails under the pending row lro_top:parasitics: remove the row
    OPEN  electrical   0 of 19 items passed, 7920 s
            fail slew/func_fast/SS: 1550 pins over; worst wire39386/A 2.045 ns (at most 0.32)
    FAIL  corners      14 of 15 items passed, 7924 s
            fail pending/*: nothing fails under the pending row lro_top:corners: remove the row
    OPEN  slack        36 of 54 items passed, 7928 s
            fail setup/func_fast/SS: -0.64434 ns (at least 0), port_rst_n[7] to u_port7/up_ready; 308 of 89066 endpoints miss
            fail hold/func_fast/SS: -0.36128 ns (at least 0), u_port7/up_data[230] to port_stage[7].u_stage.u_sram.u_macro/wd_in[230]; 2279 of 60570 endpoints miss
            fail output_setup/func_slow/SS: -1.5764 ns (at least 0), u_port7/mac_tready to mac7_tready; 8 of 1701 endpoints miss
            fail hold/func_slow/SS: -0.52811 ns (at least 0), mac7_tdata[87] to u_port7/mac_tdata[87]; 3823 of 60570 endpoints miss
    OPEN  ir           1 of 2 items passed, 8436 s
            fail drop/VSS: 2.1175 % (at most 2), 13.3 mV at wire38925 (193.806, 520.29)
    PASS  macros       15 of 15 items passed, 8683 s
    OPEN  drc          2 of 27 items passed, 10717 s
            fail gds/wires: 62 wires, vias or pins of the database are missing from the GDS
            fail rule/M3.S.6: 11422 ..., rule/M2.S.6: 2140, rule/M4.AUX.3: 954, rule/M4.S.1: 700, rule/M4.S.2: 634, ...

The run cannot end in SIGNOFF OPEN: power, parasitics and corners pass,
and the pending rows written for them while they were not judged (the
last landing's "not judged yet" rows) now fail as stale. Those rows are
removed in this landing, and every other row of the top now carries the
run's figure. Its drc ran its 836 windows on fourteen cores from about 13:29 to 14:42,
about eleven a minute (four a minute on eight cores in the last session).

The worst setup path is an asynchronous reset: port_rst_n[7] reaches
u_port7's up_ready gate through a chain of wire buffers, one of which
(``wire39386``, a BUFx16f) drives 83.9 fF and takes 0.98 ns, against the
resets' 888.9 ps bound; the same wire is the worst slew (2.045 ns). Hold
in func_fast is T8's balance to the early views (see above); in func_slow
the MAC inputs of port 7 miss hold by 528 ps, since the top is timed with
the partition's func_fast views in every mode (lro_top_mode_views). In
scan_shift, setup meets (+5.156 ns at SS) and hold misses by 699.3 ps at
SS, from u_regs.request into u_regs.u_request_sync.first, a crossing that
the functional modes do not time (hold.rpt of the run's scan_shift
sessions).

After its drc the run was in its timing audits, one mode at a time on one
thread: scan_shift's ran from 14:08 to 15:53, and func_slow's was under way
when the run was stopped at 16:34, 4 h 51 min after its start, to land.
Clocks, sdc, constrained, exceptions and routing were not judged (one tile
of the routing check had reported 17,201 markers), the run has no verdict,
and runs/signoff.csv has no row of the top. At this pace its three audits
alone take over five hours.

T8's second whole sign-off run
------------------------------

``signoff run signoff/lro_top.toml -j 12 --record`` ran again on T8's lean
final database and its new GDS (commit 5eb08f8's configuration and pending
rows) from 19:05, beside T11's placement and tree and the rate-switch
netlist run. At 301 MB the database let sign-off run two or three of its
timing sessions side by side, and the items that the first run judged in
7,928 s came in 2,752 s::

    PASS  placement    4 of 4 items passed, 357 s
    PASS  gatesim      18 of 18 items passed, 1104 s
    PASS  mutants      2 of 2 items passed, 1925 s
    PASS  grid         7 of 7 items passed, 1969 s
    PASS  crossings    14 of 14 items passed, 2445 s
    PASS  power        7 of 7 items passed, 2555 s
    PASS  macros       15 of 15 items passed, 2576 s
    PASS  parasitics   3 of 3 items passed, 2716 s
    OPEN  electrical   0 of 19 items passed, 2721 s
    PASS  corners      14 of 14 items passed, 2748 s
    OPEN  slack        36 of 54 items passed, 2752 s
    PASS  rtl          6 of 6 items passed, 3561 s

(and lock, design, bench, structure, coverage and equiv passed, size open,
as before). Power, parasitics and corners now pass with no stale row; the
slack and electrical figures equal the first run's. At 20:11, with its drc
windows started, its func_fast audit under way and its routing check
waiting, the kernel's out-of-memory killer ended sign-off's own process at
43.0 GB of resident memory, after it had ended T11's tree stage (6.7 GB) and
the rate-switch run. Sign-off estimates its own process at 60 bytes for
each byte of the database (18 GB here); at the first run it had been seen
at about 19 GB. Ir, drc, lvs, routing, clocks, sdc, constrained and
exceptions were not judged, and the run has no verdict. Its routing check
reads the wires back and runs the router's checker in strips of the die,
one session each; in the first run, one strip had taken three minutes and
the check had not ended after three and a half hours.

Flat timing in func_slow and scan_shift
---------------------------------------

The other four sessions of ``make flat-timing`` (``scripts/flat_timing.tcl``
on P6's and T8's final netlists and SPEFs, propagated clocks) were run one
at a time beside the sign-off run, with the make target's settings, 12 to
14 minutes and 7.6 to 8.3 GB each. In func_slow the core and ring figures
equal func_fast's (the same T8 balance), port_b passes setup and hold, and
its tree misses the insertion and skew targets at SS::

    FAIL flat.func_slow.SS.core.setup.wns -860.9 0
    FAIL flat.func_slow.SS.core.hold.wns -449.1 0
    FAIL flat.func_slow.SS.ring.setup.wns -470.5 0
    PASS flat.func_slow.SS.port_b.setup.wns 581.7 0
    PASS flat.func_slow.SS.port_b.hold.wns 17.3 0
    FAIL flat.func_slow.SS.port_b.u_port0.insertion 767.8 595.0
    FAIL flat.func_slow.SS.port_b.u_port0.skew 167.0 80.0
    PASS flat.func_slow.SS.port_b.u_port0.mux_output_pulse 750.1 444.0
    FAIL flat.func_slow.FF.core.hold.wns -288.9 0
    PASS flat.func_slow.FF.port_b.hold.wns 2.2 0
    FAIL flat.func_slow.FF.port_b.u_port0.skew 100.8 80.0

In scan_shift setup meets and hold does not; the scan clock reaches the
registers of both levels through the partitions' and the top's scan muxes
with 1,373 ps of spread at SS, since no tree balances the scan clock across
the levels (T8 balanced core alone)::

    PASS flat.scan_shift.SS.scan.setup.wns 3665.9 0
    FAIL flat.scan_shift.SS.scan.hold.wns -779.2 0
    INFO flat.scan_shift.SS.scan.hold.failing_endpoints 827
    FAIL flat.scan_shift.SS.scan.insertion 2212.8 595.0
    INFO flat.scan_shift.SS.scan.skew 1373.0
    FAIL flat.scan_shift.FF.scan.hold.wns -423.4 0
    FAIL flat.scan_shift.FF.scan.insertion 1287.8 595.0

With these, every mode of flat timing has been run at SS and FF once, on
T8 and P6 (func_fast in the last session); the make target has not been
run whole in one go.

T10's global route
------------------

T10's global route with the committed flow/route.tcl (no repair at the
top; 24 minutes and 6.5 GB on four threads, after the sign-off run was
stopped) ended without overflow (15.4%)::

    timing: core WNS -173.6 ps TNS -5779.3 ps, 175 failing endpoints
    timing: mac0_clk WNS -46.4 ps TNS -46.4 ps, 1 failing endpoints
    timing: port_a WNS 36.5 ps TNS 0.0 ps, 0 failing endpoints
    timing: core hold WHS -61.9 ps, 1168 failing endpoints
    timing: ring hold WHS -159.9 ps, 10 failing endpoints

As in T9, the worst core paths are port 6's stage SRAM read data into
lane unit 3's output word (-173.6 ps, six levels) and unit 3's port
select into the same word (-169.3 ps), wires that cross from the SRAM row
to the far lane; then port 5's partition output into its stage SRAM
address (-154.6 ps, 18 levels).
