Closure of the partition and the post-route ECO
===============================================

These runs follow the records of runs P8 and T13 (``floorplan.rst``). The
partition's run P9 carries the scripts that P8 pointed to: hold repair in
every mode, the matched inverting port clock path, the stitch that keeps a
synchronizer's first stage off a chain's tree change, and the ring output's
gate. The ECO stage is now in the final chain of both levels.

Ring output in a ring reset
---------------------------

The bench run ``reset_sweep`` failed on the frozen RTL with
``ring_out_valid high 3 ring cycles into a ring reset``. The ring stop's
output register is cleared by the synchronized reset one ring cycle after
the synchronizer's second stage rises, so the output idled from the third
ring cycle, where the interface (Clocks and resets) gives the second. The
output is now gated by the flush (commit b60490d), which comes from the
synchronizer's second stage in the ring domain, so no crossing is added.
Both levels' function checks on that commit::

    PASS  bench        17 of 17 items passed, 107 s
    lro_port  lines 99.873 %, branches 99.087 %, mutants 26 of 30 and 18 of 20
    lro_top   lines 99.81 %, branches 99.36 %, mutants 29 of 30 and 16 of 20

The survivors are the ones listed in ``function.rst``. The bench case for
paused ages (commit 7bb2443) then takes the partition's control mutants to
19 of 20.

Extraction and the ECO's wires
------------------------------

Run P8e's route session found 898,563 violations 30% into its first pass.
A probe on P8's routed database (``build/eco_probe2``) read the wires
before and after each step of the ECO's repair session::

    probe: read           nets_with_wire 45787 wire_length 5891624 data 2673636
    probe: after_grt      nets_with_wire 45787 wire_length 5891624
    probe: after_extract  nets_with_wire 45787 wire_length 2647564 data 504493
    probe: reread         nets_with_wire 45787 wire_length 2647564

Global routing, incremental or not, keeps the wires. ``extract_parasitics``
shortens them in its own session, and a database written after it has lost
most of its routing, which the router then took up again from the start.
The stage now extracts in a session of its own that writes only the SPEF
(commit 99d4417). The repair session reads that SPEF, and before it writes
its database it compares the wire of every net that it does not route again
with the one it read. On a copy of P8's routed database (P8g) with
extraction moved back into the repair session, the check stops it::

    Error: eco.tcl, 371 eco: 44428 nets that are not routed again lost or changed their wires

With the extraction apart (P8f, four threads)::

    eco: extracted 5_route into 5_2_eco_input.spef in 25 s
    modes: after_hold   scan_shift_SS  hold WHS     28.6 ps      0 failing, setup WNS    676.2 ps      0 failing
    modes: after_hold   slew violations 8, capacitance violations 0
    eco: cells 845 added, 0 resized, 0 moved, 0 removed
    eco: 1598 nets to route again
    eco: 44428 wires kept unchanged

Its route session's first pass left 5,303 violations over the 2,204 nets
to route.

Partition, run P9
-----------------

Placement at the default step bound stopped twice with GPL-0307. The clock
select fence holds 21 cells at 13% of its area; its overflow stood at 0.10
at iteration 10 (P8's finished at iteration 7) and then between 0.15 and
0.18 while the block spread, and the placer took that for divergence. A
second attempt in the same session failed at once (ODB-0359 on a cell that
the first attempt left locked). With the step bound at 1.02, as the message
asks (commit 573404e), the fence finishes at iteration 10 and the block at
iteration 3,707 in four routability rounds::

    scan: 10845 flops in chains of 2712, 2712, 2712, 2709, 2 lockup latches
    timing: port_a WNS 119.4 ps TNS 0.0 ps, 0 failing endpoints
    timing: core WNS 186.7 ps TNS 0.0 ps, 0 failing endpoints

Clock tree, with hold repaired in three modes and the matched port clock
path::

    clock select: 32 tree buffers removed behind the pin inverters
    modes: before_hold  func_fast_SS   hold WHS   -114.4 ps   1216 failing, setup WNS     14.1 ps      0 failing
    modes: before_hold  scan_shift_SS  hold WHS   -174.6 ps    336 failing, setup WNS    711.7 ps      0 failing
    [INFO RSZ-0046] Found 3697 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 7109 hold buffers.
    timing: port_a WNS -62.1 ps TNS -1654.7 ps, 93 failing endpoints

P8 needed 2,096 hold buffers at this stage for 1,451 endpoints in
func_fast. P9's repair put up to nine buffers (about 330 ps at SS) on each
MAC input, and those paths then miss setup. After repair the tightest of
them holds by 41 ps (scan_shift at FF) and 101 ps (func_fast at FF), so
the repair overshot; the cause is not yet found. Global route, with repair
on its routes::

    M3              484954        278975           57.53%             0 /  0 /  0
    modes: hold repair in 3 modes added 335 cells
    timing: port_a WNS -1.2 ps TNS -1.8 ps, 3 failing endpoints
    timing: core WNS 13.2 ps TNS 0.0 ps, 0 failing endpoints
    timing: scan hold WHS -27.1 ps, 67 failing endpoints

No overflow, with M3 at 57.5% (P8: 65%). Detailed route, unbounded on 14
threads::

    [INFO DRT-0199]   Number of violations = 18776.
    [INFO DRT-0199]   Number of violations = 3195.
    [INFO DRT-0199]   Number of violations = 2136.
    [INFO DRT-0199]   Number of violations = 83.
    [INFO DRT-0199]   Number of violations = 17.
    [INFO DRT-0199]   Number of violations = 16.
    [INFO DRT-0199]   Number of violations = 16.
    [INFO DRT-0199]   Number of violations = 0.
    [INFO DRT-0267] cpu time = 15:35:01, elapsed time = 01:40:03, memory = 19522.38 (MB), peak = 23828.17 (MB)

The route converged in eight passes and 1 h 40 min (P8: six passes, 2 h
33 min beside the top's placement). The final stage on the routed database
(before the ECO, kept as ``final_noeco``)::

    timing: port_a WNS 10.8 ps TNS 0.0 ps, 0 failing endpoints
    timing: core WNS 26.0 ps TNS 0.0 ps, 0 failing endpoints
    timing: port_a hold WHS -20.3 ps, 4 failing endpoints

Sign-off's timing items on this final database (``--only
slack,clocks,electrical,crossings``, folder ``p9n_timing``)::

    fail hold/scan_shift/SS: -0.12427 ns (at least 0), scan_in[2] to u_split.s1_seq[2]$_DFFE_PP_/SI; 2 of 21935 endpoints miss
    fail hold/func_fast/FF: -0.004027 ns (at least 0), u_up_pack.write_bank0[57]$_DFF_P_/QN to u_up_pack.entries[8].value[57]$_DFF_P_/D; 3 of 21920 endpoints miss
    fail port_skew/func_fast/SS/port_a: 0.057569 ns (at most 0.044445), u_ingress.in_keep[3]$_DFF_P_/CLK at 0.3471, mean 0.4046; 185 of 194 port registers over
    fail port_skew/func_fast/SS/core: 0.117 ns (at most 0.05), u_up_pack.read_gray[1]$_SDFFE_PP0P_/CLK at 0.1749, mean 0.2919; 10 of 269 port registers over
    fail slew/func_fast/SS: 40 pins over; worst u_clk_sel.u_port_scan.u_mode_inv.u_cell/A 0.4253 ns (at most 0.32)
    fail port_buffers: 9 ports meet logic with no buffer or pad between: core_rst_n, ring_in_data[11], ...

Setup passes in every mode. The scan_shift miss lies behind the clock gate
``u_split.u_take_gate``: the flow's sessions held scan_en at 1, and OpenSTA
passes no rising edge through a clock gate whose SE is held, so the flow
never timed that register in shift. The flow's sessions now leave scan_en
free (commit 8f6b078). Crossings fail only on P8's chain end in the
``scan_out`` entry, which now names P9's. The port skew is measured against
the mean arrival of all of the clock's registers: port_a's ingress
registers stand about 50 ps early and core's ten ungated port registers
in ``u_up_pack`` about 117 ps early. The nine unbuffered inputs get their
buffers from the partition's floorplan from the next run (commit
e28385c).

The whole run on this database (``p9n_whole``, -j 6) passes routing, drc,
lvs, ir, grid, power, equiv, bench, coverage, gatesim, crossings and the
constraint items. Its crossings, gatesim and coverage items fail only
because their pending rows no longer hold.

ECO on P9
---------

The ECO stage on P9's routed database (commit 8f6b078, eight threads, its
route on 14)::

    modes: input        scan_shift_SS  hold WHS   -107.1 ps    180 failing, setup WNS    731.9 ps      0 failing
    modes: input        slew violations 40, capacitance violations 0
    port balance: core 7 registers on clknet_2_3__leaf_clk_core_regs from 193.9 to 324.1 ps with 5 buffers (target 322.0 ps)
    port balance: core 3 registers on clknet_2_2__leaf_clk_core_regs from 191.5 to 345.1 ps with 6 buffers (target 322.0 ps)
    modes: after_hold   func_fast_SS   hold WHS    -20.3 ps      1 failing, setup WNS     10.8 ps      0 failing
    modes: after_hold   scan_shift_SS  hold WHS    -18.6 ps      1 failing, setup WNS    731.9 ps      0 failing
    modes: after_hold   slew violations 8, capacitance violations 0
    eco: cells 341 added, 0 resized, 0 moved, 0 removed
    eco: 627 nets to route again
    eco: 50918 wires kept unchanged
    [INFO DRT-0199]   Number of violations = 1284.
    [INFO DRT-0199]   Number of violations = 316.
    [INFO DRT-0199]   Number of violations = 300.
    [INFO DRT-0199]   Number of violations = 1.
    [INFO DRT-0199]   Number of violations = 0.
    eco: detailed route in 3111 s

With scan_en free the flow sees the shift misses behind the clock gates
(-107.1 ps on 180 endpoints, where it saw -20.3 ps before) and repairs
them. The one endpoint left in each scene is the forwarded clock's output
(row mac_clk_balance). The port balance of this run measured against the
mean of the port registers alone, and found port_a's ingress registers
within its window. Its first attempt read each pin's arrival property,
which in a session of several scenes is the latest over all of them
(scan_shift's), and moved core registers that sign-off does not see as
early; that attempt was stopped before its route. The balance now reads
the launch clock delay of a path in the mode's SS scene, against the
clock's mean arrival (commit 3076bcd; on P9's final database it finds the
ingress registers on 24 port_a leaves about 50 ps early).

The route of the ECO's 627 nets converged in five passes and 52 minutes.
P8f, the same stage on P8's routed database at four threads, converged in
nine passes and 2 h 38 min (5,303, 1,123, 838, 257, 224, 7, 0).
The final stage on the ECO's database::

    timing: port_a WNS 11.5 ps TNS 0.0 ps, 0 failing endpoints
    timing: core WNS 33.7 ps TNS 0.0 ps, 0 failing endpoints
    timing: port_a hold WHS -19.5 ps, 1 failing endpoints

Top, run T14
------------

T14 takes the top through synthesis, floorplan and placement on the RTL
with the ring output's gate, on P8's final views (P9's LEF is the same
file but for its date, which the tree stage's script checks before it
starts). Placement, four threads at a low priority beside P9's route::

    floorplan: 518.4 x 786.2 um, content 160188 um2, utilization 52.1% of the L
    timing: core WNS -1.1 ps TNS -8.6 ps, 12 failing endpoints
    timing: port_a WNS 268.9 ps TNS 0.0 ps, 0 failing endpoints

Its tree on P9's final views::

    cts: core before balancing: 5421 free registers at 607.4 ps, 22512 gated at 687.4 ps
    cts: core after 3 delay buffers: free registers at 683.9 ps, gated at 685.8 ps
    cts: core before balancing: partitions' registers at 647.3 ps (240.4 inside), top's at 685.4 ps

    timing: core WNS -209.1 ps TNS -3054.9 ps, 111 failing endpoints
    timing: port_a WNS -39.9 ps TNS -24116.8 ps, 1269 failing endpoints
    timing: core hold WHS 9.7 ps, 0 failing endpoints

The top's registers stand at 685 ps, over the 595 ps of insertion (T13:
667 ps on P8's views, whose core latency inside the partition was 221.6
ps). Setup is worse than T13's at the same stage (core -92.1 ps, port_a
-8.8 ps on 22 endpoints). The 1,269 port_a misses were not yet read; P9's
hold buffers on the MAC inputs (up to nine, about 330 ps at SS) lengthen
the partition's input setup arcs, and are the first suspect. The global
route and the top's detailed route had not ended when this record was
written.

Its global route on the tree's database (P9's views, six threads, 45
minutes) has no overflow, and its repair of design rules on the routes
added 348 buffers on 264 nets::

    M2             4373408       1120745           25.63%             0 /  0 /  0
    M3             5667500       1648001           29.08%             0 /  0 /  0
    timing: core WNS -139.2 ps TNS -1589.4 ps, 57 failing endpoints
    timing: port_a WNS -38.7 ps TNS -23805.2 ps, 1273 failing endpoints
    timing: core hold WHS -12.3 ps, 102 failing endpoints
    timing: ring hold WHS -34.1 ps, 2 failing endpoints

The port_a misses are all MAC inputs at FF, such as ``mac0_tdata[21]`` into
``u_port0``. In the stage's session, which loads SS and FF together,
``mac0_clk`` reaches the inputs' delay at 713.1 ps at FF, the slow corner's
latency through the partition's forwarded clock arc. A session with FF
alone on the same database (``build/probe_t14ff``) puts ``mac0_clk`` at
408.8 ps and the path at +268.0 ps, and the worst port_a setup path there
is also +268.0 ps. The top's constraints already drop the MAC hold checks
in such sessions; their setup checks at FF are not real either, and
sign-off, one corner at a time, judges them. The core misses are of two
kinds:

=====================================================  ==========  =======
Path                                                   Slack (ps)  Levels
=====================================================  ==========  =======
``u_port5/up_kind[1]`` to ``port_stage[5]`` payload     -139.2      17
``hm_wready`` to a data slice's clock gate enable       -103.2      4
``pm1_awready`` to an address slice's clock gate        -83.1       2
``u_port7/up_kind[1]`` to ``port_stage[7]`` payload     -75.6       17
=====================================================  ==========  =======

``up_kind[1]`` leaves the partition 639 ps after its ``core_clk`` pin at SS
in P9's view, with a 178 ps slew into 12.3 fF of the top's wire, and the
stage register that takes it is clocked 95 ps ahead of the top's mean. The
ready inputs arrive 500 ps after the mean register clock, as the AXI
budget gives, and meet clock gates, whose clock comes a subtree earlier
than the registers'. Neither kind is mended by this run. Its hold misses
are left to the ECO stage.

Sign-off of P9 after the ECO
----------------------------

The whole run on the final database after the ECO (``p9_whole``, -j 8,
commit 8f6b078, 24 minutes)::

    PASS  lvs          7 of 7 items passed, 214 s
    OPEN  electrical   9 of 19 items passed, 530 s
            fail slew/func_fast/SS: 2 pins over; worst u_clk_sel.u_port_scan.u_mode_inv.u_cell/A 0.4255 ns (at most 0.32)
    FAIL  slack        54 of 55 items passed, 532 s
            fail pending/*: nothing fails under the pending row lro_port:slack: remove the row
    PASS  routing      5 of 5 items passed, 813 s
    OPEN  clocks       26 of 27 items passed, 1221 s
            fail port_skew/func_fast/SS/port_a: 0.057331 ns (at most 0.044445), u_ingress.in_keep[3]$_DFF_P_/CLK at 0.3479, mean 0.4053
    PASS  drc          3 of 3 items passed, 1234 s
    PASS  ir           2 of 2 items passed, 1424 s
    figures: ... cell_area_um2=7807.4 ... setup_slack_ns=0.038878 hold_slack_ns=0.003406 ...
    SIGNOFF FAIL lro_port (not signed off): 23 passed; failed: gatesim, crossings, slack, record; open: clocks, electrical

Setup and hold are met in every mode at SS, TT and FF (+38.9 ps and
+3.4 ps), so the rows for slack, crossings and gatesim are removed. IR is
0.92% (VSS) against the partition's 1.3%. Core's port skew passes. Left
open: port_a's port skew at SS (57.3 ps against 44.4 ps), two slew pins on
the scan mode's net into the port clock's scan mux, and the nine
unbuffered inputs. The record item compares with P8's figures in
runs/signoff.csv, because this run was made without ``--record``.

Run P9 before and after its ECO, from sign-off's runs:

=========================  ==============  ==============
Item                       P9 before ECO   P9 after ECO
=========================  ==============  ==============
setup, worst (ps)          +30.2           +38.9
hold, worst (ps)           -124.3          +3.4
slew pins over, SS         40              2
port skew port_a, SS (ps)  57.6            57.3
port skew core, SS (ps)    117.0           pass
cell area (um2)            7,782           7,807
=========================  ==============  ==============

The project's own checks on the final database (``make dcd`` and ``make
clock-report`` sessions for the partition, by hand): port_a's shortest
pulse at SS is 443.7 ps at the mux output and 432.8 ps at the registers
(P6: 436.5 and 405.3 ps), at FF 444.3 and 435.4 ps; insertion passes on
port_a (573.4 ps), port_b, core and ring, and misses on the scan clock
(685.5 ps); the skew over all registers of a tree is 191.1 ps on port_a and
158.9 ps on core, against the specification's 80 and 100 ps.

The floorplan's input buffers (commit e28385c) were placed once on P9's
netlist (``build/flow_p10t``, eight threads): 219 buffers, utilization
51.7%, port_a +117.4 ps and core +148.6 ps at placement, every floorplan
check and the early sign-off run pass. They enter the next partition run.

Not run on P9: the rate-switch netlist simulation, the scan shift
simulation and the four-state simulation, the hand-off views of the
partition by ``make handoff``, and flat timing, which needs the top.

Partition, run P10
------------------

P10 carries the floorplan's input buffers (219 BUFx4) and the clock-mean
port balance of the ECO. Its placement at a step bound of 1.02, which had
served P9, stopped with GPL-0307 after 410 iterations, with the clock
select fence's overflow again between 0.17 and 0.20::

    [WARNING GPL-0323] Divergence detected between consecutive iterations
    [ERROR GPL-0307] RePlAce divergence detected: Current overflow is low and increasing relative to minimum,and the HPWL has significantly worsened. Consider re-running with a smaller max_phi_cof value.

The fence's 21 cells are now set in the fence's rows before the placer
runs and held fixed there, and the fence comes back, with its cells
movable, for legalization (commit e39cacf). The placer then finished at
iteration 1,390 at the default step bound::

    floorplan: 60.5 x 244.6 um, cells 6927.6 um2, macros 702.2 um2, utilization 51.7%
    timing: port_a WNS 100.0 ps TNS 0.0 ps, 0 failing endpoints
    timing: core WNS 170.1 ps TNS 0.0 ps, 0 failing endpoints

P9's tree stage had put 7,109 hold buffers on 3,697 endpoints. A session
like the stage's repair on P9's tree database (``build/probe_hold``, three
modes at SS and FF) grouped the misses: before repair, 575 of func_fast's
1,216 failing endpoints at SS were ``u_ingress`` registers into
``u_ingress`` (-90.2 ps), 241 ``u_ctx_pipe`` into ``u_up_pack`` (-114.4 ps)
and 109 within ``u_up_pack``. The worst paths ran from a register on the
free tree to one behind a clock gate, for example
``u_up_pack.core_hold`` at 167 ps into ``u_up_pack.out_word[256]`` at
349 ps. Measured over whole trees (``build/probe_gated``, SS)::

    gated: core regs root clkbuf_regs_1_scan (BUFx12_ASAP7_75t_L): 39 free at 200.5 ps, 261 gated at 350.0 ps
    gated: port_a regs root clkbuf_regs_0_scan (INVx2_ASAP7_75t_L): 3141 free at 426.0 ps, 7224 gated at 526.9 ps

The tree builder balances the gated branches against the free registers
coarsely, as it did at the top, where a delay chain already goes ahead of
each free tree. The partition now does the same for core and port_a
(commit e39cacf). Its first attempt measured the latencies with an update
of the arrivals for every register, and in the six-scene session each
update scanned every vertex (``WorstSlack::initQueue``): port_a's first
measurement had not ended after 15 minutes, and the stage was stopped. The
arrivals are now brought up to date once per measurement, and the chain
follows from the first buffer's step (commit 39567dd)::

    cts: core before balancing: 39 free registers at 220.8 ps, 260 gated at 338.7 ps
    cts: core after 5 delay buffers: free registers at 348.6 ps, gated at 337.3 ps
    cts: port_a before balancing: 3144 free registers at 422.0 ps, 7192 gated at 537.6 ps
    cts: port_a after 4 delay buffers: free registers at 540.4 ps, gated at 537.6 ps
    [INFO RSZ-0046] Found 2403 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 5563 hold buffers.
    timing: port_a WNS -6.1 ps TNS -6.1 ps, 1 failing endpoints
    timing: core WNS 8.3 ps TNS 0.0 ps, 0 failing endpoints

The failing endpoints before repair, in sessions with scan_en free in
scan_shift (P9's from the probe session on its tree database; P9's own
stage held scan_en and saw 336 and 553 in scan_shift), and the stages'
repair:

============================  ==========  ==========
Tree stage, before repair     P9          P10
============================  ==========  ==========
func_fast SS, hold failing    1,216       450
func_fast FF, hold failing    1,841       759
scan_shift SS, hold failing   1,546       669
scan_shift FF, hold failing   2,197       1,078
hold endpoints repaired       3,697       2,403
hold buffers                  7,109       5,563
port_a setup after repair     -62.1 ps    -6.1 ps
============================  ==========  ==========

Of P10's 450 func_fast endpoints failing hold at SS before repair
(``build/probe_hold10``, the same session on its tree database), 191 are
MAC inputs into ``u_ingress`` (``mac_tuser`` -122.6 ps, ``mac_tdata``
-92.0 ps), 101 run from ``u_split`` into ``u_ctx_pipe`` and 45 from
``u_ctx_pipe`` into ``u_up_pack``; in scan_shift at SS, 90 more run from
``u_ring_node`` (-194.0 ps). The MAC inputs' delays count from a reference
register that the sign-off's ``at_mean_arrival`` picks. With SS and FF in
one session it takes the register nearest the mean at both corners at
once, which at SS stood about 30 ps ahead of the mean (port_a's mean,
midway between early and late, 475.3 ps at SS on this database in a
session of SS alone, ``build/probe_ref``); the ingress registers, on the
free tree now delayed to the gated branches' mean, stand later than the
mean of all. Sign-off, one corner at a time, takes its own reference
register at each corner, so part of the MAC inputs' hold buffers are the
flow's margin and not sign-off's.

Global route, with repair on its routes (eight threads)::

    M3              484954        289543           59.71%             0 /  0 /  0
    Total          1776069        697087           39.25%             0 /  0 /  0
    modes: hold repair in 3 modes added 495 cells
    timing: port_a WNS 0.0 ps TNS 0.0 ps, 0 failing endpoints
    timing: core WNS 2.7 ps TNS 0.0 ps, 0 failing endpoints
    timing: port_a hold WHS 7.6 ps, 0 failing endpoints

No overflow; setup and hold are met in every mode on the global routes,
so the detailed route started (14 threads).

Detailed route, unbounded on 14 threads, converged in seven passes and
1 h 11 min (P9: eight passes, 1 h 40 min)::

    [INFO DRT-0199]   Number of violations = 18684.
    [INFO DRT-0199]   Number of violations = 2870.
    [INFO DRT-0199]   Number of violations = 2029.
    [INFO DRT-0199]   Number of violations = 61.
    [INFO DRT-0199]   Number of violations = 5.
    [INFO DRT-0199]   Number of violations = 5.
    [INFO DRT-0199]   Number of violations = 0.
    [INFO DRT-0267] cpu time = 12:56:12, elapsed time = 01:10:52, memory = 18921.62 (MB), peak = 23160.68 (MB)

The ECO stage's input report on the routed database with its own SPEF::

    modes: input        func_fast_SS   hold WHS      8.2 ps      0 failing, setup WNS      3.9 ps      0 failing
    modes: input        func_fast_FF   hold WHS     -0.3 ps      1 failing, setup WNS    220.1 ps      0 failing
    modes: input        scan_shift_FF  hold WHS     -0.3 ps      1 failing, setup WNS    784.9 ps      0 failing
    modes: input        slew violations 58, capacitance violations 0

Port balance found port_a's and port_b's port registers level with their
trees' means (``none early``), and put one buffer ahead of one core
register. The repair in every mode added 166 cells, and 321 nets were to
be routed again (P9: 341 and 627)::

    modes: after_hold   func_fast_SS   hold WHS     24.8 ps      0 failing, setup WNS      3.9 ps      0 failing
    modes: after_hold   func_fast_FF   hold WHS     10.0 ps      0 failing, setup WNS    220.1 ps      0 failing
    modes: after_hold   slew violations 2, capacitance violations 0

Its route stopped after 9.5 minutes on a pin that the ECO did not
touch::

    [ERROR DRT-1231] Pin u_up_pack.entries\[14\].value\[221\]$_DFF_P_/SE does not have access point
    Error: eco.tcl, 142 eco: detailed route stopped with DRT-1231 on no net found in: DRT-1231

The stage routes such a pin's net again, but looked for the pin in the
error that the router raises, which names only the message. It now reads
the pin from the stage's log (commit 98c5a9e), and the stage ran
again from its extraction.

The second attempt routed the pin's net again and got past pin access,
but the route of the changed nets did not converge::

    [INFO DRT-0199]   Number of violations = 979.
    [INFO DRT-0199]   Number of violations = 629.
    [INFO DRT-0199]   Number of violations = 612.
    [INFO DRT-0199]   Number of violations = 346.
    [INFO DRT-0199]   Number of violations = 341.
    (341 in each of the following passes, to the router's last)
    eco: detailed route in 3351 s

The report held 176 metal spacing, 96 short, 51 end-of-line keep-out and
18 other markers (``5_2_eco_drc.rpt``). Each lies between a net that the
ECO routes again and a neighbour's fixed wire, such as ``mac_tuser[13]``
against ``mac_tuser[19]`` on M2 at the south edge, where the MAC inputs'
new hold buffers sit, or a port_a leaf clock net against a new buffer's
net. P9's ECO (627 nets) converged in five passes. The stage does not stop
on the violations that its route leaves, so the final stage ran on this
database. That is a fault of the stage, still to mend. The next attempt
should route the markers' neighbouring nets again as well, or destroy
every wire and route again from the global guides. Final stage::

    timing: port_a WNS 0.6 ps TNS 0.0 ps, 0 failing endpoints
    timing: core WNS 3.6 ps TNS 0.0 ps, 0 failing endpoints
    timing: port_a hold WHS 8.6 ps, 0 failing endpoints

The project's own checks on P10's final database with its SPEF (the
sessions of make dcd, clock-report and layout-report, by hand at SS):

==================================  ==========  ==========  ========
Item                                P9          P10         Limit
==================================  ==========  ==========  ========
core insertion                      351.3 ps    346.7 ps    595 ps
core skew over all registers        158.9 ps    27.2 ps     100 ps
port_a insertion                    573.4 ps    626.0 ps    595 ps
port_a skew over all registers      191.1 ps    189.2 ps    80 ps
port_b insertion                    568.8 ps    616.7 ps    595 ps
scan insertion                      685.5 ps    738.9 ps    595 ps
port_a pulse at the mux output, SS  443.7 ps    443.7 ps    444 ps
port_a pulse at the registers, SS   432.8 ps    428.8 ps    444 ps
port_a pulse at the registers, FF   435.4 ps    439.7 ps    444 ps
SLVT, cells                         --          6.8%        28%
==================================  ==========  ==========  ========

Core's skew is met. The delay chain ahead of port_a's free tree moved its
registers to the gated ones' mean but lengthened the port trees' insertion
past 595 ps. port_a's skew over all registers is unchanged, so the spread
lies inside the gated branches.

The whole sign-off run on this database (``p10_whole``, -j 8, with
``--record``) was stopped at landing after 24 minutes. Its first items::

    PASS  slack        54 of 54 items passed, 468 s
    PASS  lvs          7 of 7 items passed, 242 s
    FAIL  structure    6 of 7 items passed, 66 s
            fail drivers: 1 nets with drivers that can fight not listed under [[allow]] what = "drivers": scan_out[0]
    FAIL  equiv        5 of 6 items passed, 433 s
            fail registers: 10 of 10856 registers' next states differ from the synthesised netlist: u_ctx_pipe.e1_age[0], u_ctx_pipe.u_store.flow[4].age[0], ...
    FAIL  crossings    11 of 14 items passed, 396 s
            fail unlisted/func_fast: 3 crossings with no [[crossing]] entry: u_ctx_pipe.e4_wr_start[26] (port_a) to scan_out[0] (scan), ...
    OPEN  electrical   9 of 19 items passed, 466 s
            fail slew/func_fast/SS: 2 pins over; worst u_clk_sel.u_port_scan.u_scan_gate.u_cell/B 0.5071 ns (at most 0.32)

Items that ended later in the same run, before it was stopped at landing
(clocks, ir and mutants had not ended)::

    PASS  drc          3 of 3 items passed, 1230 s
    PASS  routing      5 of 5 items passed, 1268 s
    PASS  bench        17 of 17 items passed, 1249 s
    PASS  coverage     3 of 3 items passed, 1162 s
    PASS  power        7 of 7 items passed, 1336 s
    FAIL  gatesim      10 of 20 items passed, 1319 s
            fail final/case=workload: fails from seed1, seed2, seed3, ones: BENCH FAIL at 7692.089 ns: port 1 record 0: ...

Sign-off's own check of the routing and its DRC pass on this database, so
the 341 markers of the router's ECO report do not stand as violations there.
The final netlist's simulation fails, as expected from the netlist fault
below: a record's field comes out wrong.

The structure, equivalence and crossing failures have one cause. In P10's
placed database a logic net with five loads is named ``scan_out[0]``,
without the port. Timing-driven placement had buffered the net that drove
both the port and that logic, and named it after the port. The chain
stitch then moved the port to the chain's end. The database is right, but
the written netlist reads the five loads from the port, which then has two
drivers (``place2549`` and the chain's end). The stitch now renames such a
net (``scan_out_0_logic``; seen on P10's ``3_1_gpl.odb``: five loads, no
port), from the next run on. Setup and hold pass in every mode and corner,
and so does LVS. The electrical item keeps the two slew pins of the scan
mode net, now 0.507 ns at SS.

Top, run T15: copies of the clock gates
---------------------------------------

T14's core misses at the AXI ready inputs end on clock gate enables whose
clock pins stood about 320 ps ahead of their registers (the gate drives
its registers through a whole subtree). T15 tried the usual remedy on
T14's placement and P10's final views (LEF the same as T14's): the tree
stage splits every gate with more than 24 registers into copies by
location (``clone_gate_registers`` in the tree stage of commit eac1046,
set for this run only in a copy of the top's settings), so that each
copy's clock pin stands one leaf ahead of its registers. Tree stage, four
threads::

    cts: 127 clock gates over 24 registers split, 1061 copies
    cts: core after 3 delay buffers: free registers at 707.9 ps, gated at 709.6 ps
    cts: core: 124 delay buffers ahead of 124 clock gates
    timing: core WNS -181.9 ps TNS -26274.6 ps, 751 failing endpoints

The copies' clock pins did move: ``u_ring.u_data_slice.u_skid.u_gate``'s
copies take their clock at 537.7 ps against 389.8 ps for the single gate
in T14, 148 ps later. But the enable from ``hm_wready`` now fans out to
sixteen copies spread over the slice's registers, and reaches the
farthest 219 ps later than the single gate (1,615.4 ps against 1,395.8
ps), through six buffers. The path got worse: -181.9 ps against -119.1 ps
for the same enable in T14's tree stage. The core's failing endpoints grew
from 111 to 751. The twenty worst paths of the report all end on copies'
enables; the ``up_kind`` paths that set T14's worst (-209.1 ps) are not
among them. The run was
stopped before its global route, and the setting is not used. The cause
lies in where the slice's registers are: a ready input with half the
period has to reach every register of a wide slice, through a clock gate
or through enables alike, so the slices' registers have to sit near the
masters' pins (an open item of the top).

The same tree stage first used the per-branch balance of commit 576b61f
at the top: 124 gates one delay buffer later, and the stage and header
SRAMs' clock drivers moved up their branches where that came nearer the
registers' mean (``port_stage[7]``'s from 783.6 ps to about 697.5 ps).

Partition, run P11
------------------

P11 carries the scan stitch's rename of a logic net left with a
``scan_out`` port's name (commit f238c41), the scan_mode repeaters, the
per-branch balance of the tree and the ECO route's fresh session after
DRT-1231 (commit 576b61f). Synthesis is P10's (its inputs are unchanged;
its netlist and hash were copied). Placement, eight threads::

    floorplan: 3 scan_mode repeaters to the port scan mux
    placement: 21 cells of fence clock_select placed ahead
    timing: port_a WNS 128.2 ps TNS 0.0 ps, 0 failing endpoints
    timing: core WNS 177.3 ps TNS 0.0 ps, 0 failing endpoints

The first tree stage was lost: its script was edited while the stage ran,
and OpenROAD reads its script file as it goes, so the session read the new
file from the old offset and stopped at its last step (``can't read
"pin_name"``), and make deleted its database. No flow script is now edited
while a stage that runs it is under way. The stage ran again from the
same placement (26 minutes)::

    cts: core before balancing: 39 free registers at 213.4 ps, 260 gated at 326.7 ps
    cts: core after 4 delay buffers: free registers at 315.4 ps, gated at 325.5 ps
    cts: port_a before balancing: 3144 free registers at 417.3 ps, 7192 gated at 531.8 ps
    cts: port_a after 4 delay buffers: free registers at 535.7 ps, gated at 531.8 ps
    cts: port_a gate u_split.u_event_gate.u_cell, 74 registers at 454.9 ps: 3 delay buffers
    cts: port_a: 8 delay buffers ahead of 6 clock gates
    cts: port_a macro pin u_ctx_pipe.u_store.word[2].u_rf.u_macro/rclk at 598.2 ps, on clknet_5_23_0_clk_port_regs: about 549.6 ps

The four ingress slot gates (501 to 506 ps) and the bank gate of
``u_up_pack`` (493 ps) took one buffer each, and the three register files
moved one level up. Hold before repair (func_fast at SS) failed on 419
endpoints (P10: 450), and on 944 in scan_shift; the stage added 6,150 hold
buffers (P10: 5,563). After repair::

    modes: after_hold   func_fast_SS   hold WHS     20.4 ps      0 failing, setup WNS     28.4 ps      0 failing
    timing: port_a WNS 4.8 ps TNS 0.0 ps, 0 failing endpoints
    timing: core WNS 31.8 ps TNS 0.0 ps, 0 failing endpoints

The project's clock report on the tree stage's database with placement
parasitics (func_fast, SS) gives port_a 650.3 ps at the latest register
(``u_up_pack.entries[13]``) and 538.6 ps at the earliest (111.7 ps), core
369.3 ps with 20.6 ps; placement estimates of P10's tree stood about 30
ps over its final figures.

Global route: no overflow (M3 at 61.2%), 516 hold buffers on the routes,
port_a +3.5 ps, core +20.8 ps, hold met. Detailed route, unbounded on 14
threads: 18,547, 2,757, 1,874, 55, 6, 6 and 0 violations in seven passes,
1 h 27 min (P10: seven passes, 1 h 11 min, with a probe of the ECO route
beside it for its first half hour).

The routed database with the ECO's extraction: setup +3.9 ps (func_fast
SS), hold +0.9 ps at FF, 13 slew violations. One of them is the first
scan_mode repeater's input, 373.5 ps (scan_shift SS, a session on the
routed database with the ECO's SPEF): the placer had moved all three
repeaters to the south end, where the mux is, and the first one took the
whole 244 um of the pin's wire. repair_design leaves that net alone, as
before. The floorplan now sets the repeaters on rows, FIRM, at a quarter,
a half and three quarters of the way (commit c153803, from the next run).
The ECO added 116 cells (115 hold buffers in three modes, one slew
buffer), left two slew violations, and routed 230 nets again.

The ECO's route stopped on DRT-1231 in its third pass in each of its
first two sessions, on pins that the repair had not touched, each time
after the same counts (486 after the first pass, 259 after the second)::

    [ERROR DRT-1231] Pin u_ctx_pipe.u_store.flow\[26\].open$_SDFFE_PP0P_/SI does not have access point
    [ERROR DRT-1231] Pin u_up_pack.queue_has_seg$_DFF_P_/SI does not have access point
    [ERROR DRT-1231] Pin u_split.s1_seq\[6\]$_DFFE_PP_/D does not have access point

The stage listed the pins' nets and started again from the repaired
database, as commit 576b61f has it (one net, then two more). Each session
takes about 20 minutes to reach that pass, so the third session could not
end before the landing; it ran at the lowest priority and was stopped at
landing in its second pass.

Final database without the ECO (P11r)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The routed database already meets setup and hold in every mode at SS and
FF in the flow's sessions, so the final stage ran on it by hand
(``FINISH_INPUT=5_route``, ``build/flow_p11r``), for a whole sign-off run
within this landing::

    timing: port_a WNS 3.9 ps TNS 0.0 ps, 0 failing endpoints
    timing: core WNS 27.1 ps TNS 0.0 ps, 0 failing endpoints
    timing: port_a hold WHS 0.9 ps, 0 failing endpoints
    timing: core hold WHS 3.2 ps, 0 failing endpoints

Its 13 slew violations (the first scan_mode repeater's input among them)
are the ECO's work, so sign-off's electrical item is expected to fail on
this database.

The project's own checks on P11r's final database with its SPEF (the
sessions of make dcd, clock-report and layout-report, by hand):

==================================  ==========  ==========  ========
Item                                P10         P11r        Limit
==================================  ==========  ==========  ========
core insertion                      346.7 ps    327.3 ps    595 ps
core skew over all registers        27.2 ps     21.3 ps     100 ps
port_a insertion                    626.0 ps    558.4 ps    595 ps
port_a skew over all registers      189.2 ps    93.4 ps     80 ps
port_b insertion                    616.7 ps    554.2 ps    595 ps
scan insertion                      738.9 ps    659.3 ps    595 ps
port_a pulse at the mux output, SS  443.7 ps    442.6 ps    444 ps
port_a pulse at the registers, SS   428.8 ps    420.1 ps    444 ps
port_a pulse at the registers, FF   439.7 ps    436.5 ps    444 ps
SLVT, cells                         6.8%        6.7%        28%
==================================  ==========  ==========  ========

The per-branch balance took port_a's skew over all registers from 189.2
to 93.4 ps and its insertion under 595 ps. The earliest registers are
still the ingress slots' (465.0 ps; one delay buffer each moved them
about 30 ps), the latest ``u_up_pack.entries[13]`` (558.4 ps). The pulse
at the registers is shorter than P10's.

Whole sign-off run on P11r (``p11r_whole``, -j 12, with ``--record``),
its first items::

    PASS  slack        54 of 54 items passed, 386 s
    PASS  equiv        6 of 6 items passed, 260 s
    PASS  structure    7 of 7 items passed, 47 s
    PASS  lvs          7 of 7 items passed, 414 s
    PASS  coverage     3 of 3 items passed, 590 s
    OPEN  electrical   9 of 19 items passed, 372 s
            fail slew/func_fast/SS: 13 pins over; worst scan_mode_repeater222/A 0.3735 ns (at most 0.32), _46646_/A2 0.3327 ns (at most 0.32)
            fail port_buffers: 1 ports meet logic with no buffer or pad between: scan_out[1]
    FAIL  crossings    11 of 14 items passed, 384 s
            fail unlisted/func_fast: 2 crossings with no [[crossing]] entry: u_ctx_pipe.e3_ctx[36] (port_a) to scan_out[0] (scan), u_split.s1_offset[4] (port_a) to scan_out[1] (scan)

Items that ended later in the same run (the whole run took 29 minutes)::

    FAIL  clocks       27 of 28 items passed, 1540 s
            fail pending/*: nothing fails under the pending row lro_port:clocks: remove the row
    PASS  drc          3 of 3 items passed, 1544 s
    PASS  routing      5 of 5 items passed, 1574 s
    PASS  bench        17 of 17 items passed, 1453 s
    PASS  gatesim      20 of 20 items passed, 1592 s
    PASS  power        7 of 7 items passed, 1515 s
    PASS  ir           2 of 2 items passed, 1680 s
    PASS  mutants      2 of 2 items passed, 1758 s
    FAIL  record       0 of 1 items passed, 0 s
            fail pending/*: nothing fails under the pending row lro_port:record: remove the row
    SIGNOFF FAIL lro_port (not signed off): 25 passed; failed: crossings, clocks, record; open: electrical

The clocks and record items failed only on their pending rows, which
covered nothing any more (port skew now passes at every corner), and the
rows are removed. The record wrote P11r's figures to runs/signoff.csv
(setup +3.9 ps, hold +0.9 ps, cell area 7,734.7 um2, wire length 412,180
um, 41.5 mW). The partition is left with electrical alone: the ECO's slew
repairs and a buffer on scan_out[1].

The naming fault of P10 is gone: equivalence and structure pass, and
setup and hold pass in every mode and corner. The crossing failure is the
sign-off configuration's: its entry for the scan chains' last flops named
P9's chain ends, and the stitch by location ends P11's chains on other
registers. With the entry naming P11's chain ends, the item passes
(``--only crossings``, 14 of 14). The chains' ends follow placement, so
the entry has to follow each run until the stitch ends its chains on
registers of its own choosing (an open item).

Placement check of the FIRM repeaters (P12c)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make port-place port-check`` on commit c153803 (P11's synthesis, 14
threads): the floorplan check passes every item, the three repeaters stay
FIRM at y 61.0, 122.0 and 183.3 um, and placement gives port_a +86.6 ps
and core +170.1 ps.

Partition, run P12
------------------

P12 carries the FIRM scan_mode repeaters (commit c153803) and, from commit
b5dff4f, a buffer between each scan chain's last register and its
``scan_out`` port, slew repair on the global routes to 15% under the limit,
and an ECO that routes again, beside the nets it changed, the signal nets
of every cell within 2 um of a changed cell. Synthesis is P11's (inputs
unchanged; netlist and hash copied). Every stage ran on 14 threads::

    floorplan: content 7528.6 um2 at 52% needs 904 rows, outline 60.48 x 244.62 um, 4.04:1
    scan: 10845 flops in chains of 2712, 2712, 2712, 2709, 2 lockup latches
    timing: port_a WNS 88.9 ps TNS 0.0 ps, 0 failing endpoints
    timing: core WNS 179.6 ps TNS 0.0 ps, 0 failing endpoints

The chains ended on ``u_ctx_pipe.e4_wr_start[22]``, ``u_split.s1_flow[0]``,
``u_up_pack.entries[2].value[204]`` and ``u_up_pack.queue_rel[221]``, on the
same netlist on which P11's had ended on ``e3_ctx[36]`` and
``s1_offset[4]``: the cuts fall in the same groups of registers (a tree and
a clock gate), and the snake through the group picks the register. Sign-off's
crossing entry was changed to P12's ends before its run.

Tree stage (18 minutes)::

    cts: core before balancing: 39 free registers at 218.5 ps, 260 gated at 335.5 ps
    cts: core after 5 delay buffers: free registers at 346.0 ps, gated at 334.2 ps
    cts: port_a before balancing: 3144 free registers at 406.3 ps, 7192 gated at 516.8 ps
    cts: port_a after 4 delay buffers: free registers at 524.6 ps, gated at 516.8 ps
    cts: port_a: 7 delay buffers ahead of 6 clock gates
    modes: after_hold   func_fast_SS   hold WHS     22.1 ps      0 failing, setup WNS     16.4 ps      0 failing
    timing: port_a WNS 24.1 ps TNS 0.0 ps, 0 failing endpoints

Hold repair put 5,375 buffers on 3,135 endpoints (P11: 6,150). Global
route: no overflow (39.4% of all tracks), 145 hold buffers on the routes
(P11: 516), port_a +1.9 ps, core +11.1 ps, hold met. Detailed route,
unbounded: 19,318, 2,970, 2,276, 58, 8, 6, 6 and 0 violations in eight
passes, 1 h 28 min.

The routed database with the ECO's extraction::

    modes: input        func_fast_SS   hold WHS     18.4 ps      0 failing, setup WNS     -7.5 ps      4 failing
    modes: input        func_fast_FF   hold WHS    -12.0 ps      8 failing, setup WNS    225.3 ps      0 failing
    modes: input        scan_shift_FF  hold WHS    -15.5 ps      9 failing, setup WNS    803.6 ps      0 failing
    modes: input        slew violations 0, capacitance violations 0

No pin is over the slew limit any more (P11: 13): the repeaters held their
rows, and the margin on the global routes covered the twelve logic pins'
difference. The ECO (532 s) mended setup by resizing four cells (+1.1 ps)
and put 243 hold buffers on 242 endpoints (hold at least 10.0 ps at FF in
every mode). It routes 489 nets again for its 248 cells, and 16,509 more of
13,417 cells within 2 um of them; 33,249 wires were kept.

That neighbourhood did not keep the router off DRT-1231, and it made the
route as large as a first one: the first session's passes left 20,786 and
1,611 violations (P11's ECO: 486 and 259), and its third pass stopped::

    [ERROR DRT-1231] Pin u_ctx_pipe.e2_end\[5\]$_DFF_P_/SE does not have access point

The pin access step at the session's start had found access points for
every pin (no warning), so the pin lost them while the router worked, in
the third pass, as on P11. The second session started from the repaired
database with that pin's net (the scan enable's ``net3236``) unrouted too,
went through the same first passes (20,792 and 1,618) and stopped in its
third on another flop::

    [ERROR DRT-1231] Pin u_ctx_pipe.u_store.flow\[11\].pending$_DFFE_PP_/SI does not have access point

Neither flop lies within 2 um of a changed cell, and both nets had kept
their wires (a probe of P12's repaired database): the row neighbours of
``e2_end[5]`` are a tree load buffer and logic, those of ``flow[11].pending``
a tap and two flops. So the pins that lose their access points are not the
ECO's neighbours, the 2 um neighbourhood rests on a wrong cause, and it is
off again (``eco_unroute_radius`` 0, from the next run). The third session
removes every signal wire and routes the whole block from its global
routes, as the detailed route stage does, which has never met DRT-1231.
It started at 13:23 and was stopped at landing, before its third pass, so
P12 has no final database and no sign-off run.

Top, run T16: fences for the AXI slices and the units
-----------------------------------------------------

T14's core setup misses were read again on its global route database with
P10's views (SS, placement parasitics; probes, not runs). ``up_kind[1]``
of port 5 reached its stage logic, which the placer had drawn about one
unit west toward the arm (x 181 to 207 um, inside unit 1), 150 um from the
partition's pin, through three buffers (142 ps in T14's report, 178 ps in
the probe). ``hm_wready`` took 260.4 ps from its pin (y 777.2 um, near the
end of its channel's pins in name order) to its slice's clock gate, whose
290 registers spread over 161 um with the gate at their south end. With
the pin moved next to the gate in the probe, the skid enable went from
-149.0 to +8.2 ps. The probe also showed that the stage register is not
early against the top's mean (682.7 ps against 687.7 ps, late); T14's
record compared early capture with late launch latency. Inside the
partition, ``up_kind[1]`` leaves 545.8 ps after ``core_clk`` in P10's view:
146 ps of tree to ``u_up_pack.u_out_gate``, 163 ps of gated subtree, 63.5
ps clock to output, and 173 ps in four hold buffers, an inverter and the
driving buffer, which scan_shift's output hold check (``-min 0`` from the
scan clock's mean) put there.

Commit 31f2741 puts each master's ``awready`` and ``wready`` pin in the
middle of its channel's pins and fences (exclusive regions, members found
by query from the slices' and lanes' cells back through their input logic)
six AXI slices at the west edge over their pins and each unit's drain lane
and stage writers between its two SRAMs. T16 (P10's views, four threads at
the lowest priority, synthesis again from the same RTL)::

    floorplan: fence hm_data_slice, 1756 cells, 299 um2 in (0.00, 727.11) to (11.77, 783.54)
    floorplan: fence unit2, 4192 cells, 637 um2 in (315.58, 261.36) to (332.48, 345.33)
    floorplan: 518.4 x 786.2 um, content 160188 um2, utilization 52.1% of the L

Global placement stopped at once::

    [INFO GPL-0014] Region name: pm0_address_slice.
    [INFO GPL-0017] Fixed instances area:       100308.067 um^2
    [INFO GPL-0018] Movable instances area:         80.095 um^2
    [INFO GPL-0019] Utilization:                    -0.080 %
    [ERROR GPL-0304] RePlAce diverged at initial iteration with steplength being nan.

The placer counts the same 100,308 um2 of fixed cells into every one of
the ten regions, whatever their size (70 to 640 um2 of members in 155 to
1,424 um2), so each region's free area comes out negative. The partition's
one fence is placed ahead by hand and left out of the global placement
(``place_fences_ahead``), which serves 21 cells but would leave 4,000
cells of a unit unplaced by the placer. The remedy is not yet run: the
next attempt takes the pin order alone, or places the fenced groups after a
global placement without regions.
