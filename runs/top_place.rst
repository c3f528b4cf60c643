lro_top placement, runs T1 to T3
================================

The top was synthesized by ORFS with ``lro_port`` as a macro (``make
top-synth``), floorplanned as the L with the partitions, the SRAM row and
the header SRAMs placed by query from the data flow (``make
top-floorplan``), and placed globally with ``repair_design`` and legal
placement (``make top-place``). The partition is timed by its func_fast
views from its own placement, and the SRAMs by their typical-only models,
so every figure here is an estimate.

Floorplan
---------

The counted content (eight partitions of 43.2 by 341.8 um, ten SRAMs and
about 15,390 um2 of top cells) gives an outline of 432.0 by 939.6 um at
52.1%, with the digest engine above x = 194.4 um and y = 518.4 um and an L of
305,830 um2 (floorplan of run T4). The strip between the SRAM row and the
digest engine is 2.40 um, which closes review finding R17. The first floorplan left 135 row
pieces of 3.3 um in the channels between partitions, which the floorplan
check reported as keep-out faults; the floorplan script now removes them.

T1 and T2
---------

The first placements failed twice before they ran through: global
placement diverged (GPL-0304) with the partition band full of rows, and
legal placement failed (DPL-0036) before the channel rows were cut. T1 and
T2 then placed on the RTL of commits e740ddd and 62349d5::

    timing: core WNS -607.3 ps TNS -522946.4 ps, 1550 failing endpoints   (T1)
    timing: core WNS -503.6 ps TNS -414695.3 ps, 1463 failing endpoints   (T2)
    -503.6 ps   14 levels  hm_awready -> u_ring.error_pending[7]/D

=================================  ======  ===========================================
Start                              Slack   Cause
=================================  ======  ===========================================
``hm_awready``                     -607    15 to 18 levels of ring_wr state behind a
                                           500 ps input budget
``pm1_wready``                     -385    axi_wr's next burst behind the input
``hm_bvalid``                      -354    response counting in ring_wr
``u_ring.u_engine``                -343    27 levels inside the ring writer's engine
``drain_lane`` marks               -245    lane scheduler
=================================  ======  ===========================================

The ring writer's grant was then arbitrated a cycle ahead, its engine
split, the lane scheduler pipelined and the masters' next burst worked out
for both outcomes of ``wready`` (commit dd905b5). Synthesized alone, the
top then has about 725 ps of logic on its worst register-to-register path.

The AXI inputs remain: each master's ready and response inputs still reach
12 to 18 levels of logic inside the 500 ps that the specification's 50%
budget leaves. The fix is an input register slice on each master's
``awready``, ``wready`` and response channel, so that the inputs meet one
register; it is not made yet.

T3
--

T3 placed the RTL of commit dd905b5 with the flow and constraints of
commit b9fac30 (partition views from its own placement)::

    timing: core WNS -244.6 ps TNS -4455.5 ps, 55 failing endpoints
    timing: ring WNS 4027.3 ps, mac<p>_clk WNS 337.2 ps, port_a WNS 402.2 ps
    -244.6 ps   13 levels  pm1_wready -> unit[3].u_buf.upper_head[1]/D

=========  ===========  ===========  ===========
Clock      T2 WNS (ps)  T3 WNS (ps)  failing
=========  ===========  ===========  ===========
core       -503.6       -244.6       1463 to 55
ring       +3907.1      +4027.3      0
port_a     +312.7       +402.2       0
=========  ===========  ===========  ===========

Every one of the 55 failing endpoints starts at ``pm1_wready`` (and, less
deep, ``pm0_wready``) and ends in a lane buffer's head or credit register,
11 to 16 levels on. The internal paths of the top now meet 1000 ps at
placement. The next fix is a register slice on the W channel of each
payload master, so that ``wready`` meets one register, with the same on AW
and B; it is not made yet, so the top misses the placement target of -50 ps by
about 195 ps, on these inputs alone. No global route was run, so the
congestion over the SRAM row (review finding R14) is not measured.

T4 repeated T3 on commit d0d6ff6, whose partition views include TT and
whose top constraints drop the core-to-scan and ring-to-scan bounds that
matched no path on the synthesized netlist::

    timing: core WNS -246.7 ps TNS -5612.1 ps, 56 failing endpoints
    timing: scan WNS -4457.9 ps TNS -16951.5 ps, 4 failing endpoints

Core is unchanged within placement noise. The four scan endpoints are the
top's ``scan_out`` ports: once the floorplan stitches the top's chains, the
last flop of each chain is a core register, and without the dropped bound
its path to the port is timed against the scan clock. The bound is needed
after stitching and matches nothing before it, so the early check that CI
runs on the synthesized top must move to the placed top, or the chains must
end on scan-clocked registers; this is listed open.
