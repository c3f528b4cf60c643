lro_port placement, runs P1 to P3
=================================

The partition was synthesized by ORFS (``make port-synth``, corner WC,
LVT, RVT and SLVT cells), floorplanned at 52% with its scan flops swapped in
(``make port-floorplan``) and placed globally, with ``repair_design`` and
legal placement (``make port-place``). Timing is read by
``flow/report_timing.tcl`` at SS in ``func_fast``.

P1 and P2: port_a short
-----------------------

P1 ran on the first RTL. Its worst path was the merge stage of the context
pipeline, 28 levels from ``e3_match`` into ``e4_wr_start``; the context
pipeline was then reworked so that E3 works only from flip-flops, with the
distance-one bypass taken into the E2 registers. P2 ran on the reworked
pipeline and showed two new groups::

    timing: port_a WNS -85.9 ps TNS -23949.6 ps, 633 failing endpoints
    -85.9 ps   20 levels  u_ctx_pipe.u_timer.index[0] -> u_ctx_pipe.u_store.flow[43].age[7]/D
    -75.5 ps   14 levels  u_split.s2_pc -> u_up_pack.entries[10].value[16]/D

The age sweep decoded its index, read the flow's age through a 64-way
multiplexer, compared it and wrote it back in one cycle. The split's two
output words went through the FIFO's entry select in the same cycle.

Fix
---

- ``ctx_timer`` reads one flow a cycle into registers and decides a cycle
  later; ``ctx_store`` takes the step on its own flow input. The sweep still
  visits one flow a cycle and the timeout window is unchanged.
- ``up_pack`` registers both write words before the entry select; the
  published write pointer already moved a cycle behind, so the ``up_`` bus
  timing and the credits are unchanged.
- ``port_split`` offers its word count and selects from flip-flops.
- ``ctx_pipe`` gives the record queue a valid flag from its own flop.

P3 result
---------

=========  ===========  ===========
Clock      P2 WNS (ps)  P3 WNS (ps)
=========  ===========  ===========
port_a     -85.9        +50.1
port_b     +620.0       +617.3
core       +142.8       +197.3
ring       +4771.9      +4753.2
mac_clk    +320.2       +246.4
=========  ===========  ===========

Synthesized area grew from 6,562 to 6,751 um2 (40,233 to 41,357 cells),
and the outline from 333.2 to 341.8 um tall at 43.2 um wide. The unit bench
and every full-chip bench run passed on the P3 RTL. The same RTL placed
twice gave +27.9 and +9.8 ps on an intermediate version, so the margin is a
single sample. Clock tree, routing and hold were not run.
