# Starfruit-LRO

Starfruit-LRO is the large receive offload engine of a storage-target DPU, in ASAP7. It takes TCP segments from the classifier on eight 100GbE/50GbE ports, splits each header from its payload, places the payload in the flow's 64 KB host window, tracks the holes that out-of-order arrival leaves, and releases an aggregate to the host when its holes close and it reaches the end of its window half, or on timeout. Every header and a record of each segment and release are posted to per-port host rings. The design has two levels: the port partition `lro_port` (three 64x64 register files), hardened once and placed eight times, and the L-shaped top `lro_top` (eight 256x256 payload staging SRAMs, two 256x128 header SRAMs, two 512-bit payload masters and a 256-bit header and completion master).

![lro_top after global placement (run T8): eight partitions along the south edge, the payload SRAM row above them, the arm to the west of the digest engine (grey); cells coloured by unit](runs/pictures/lro_top_place.png)

The partition's placement is in runs/pictures/lro_port_place.png; the final layouts of run P6 and run T11, drawn from their GDS with the routing metals alone (make final-pictures; the top's by its script, scripts/gds_picture.py, from run T11's GDS), are runs/pictures/lro_port_final.png and runs/pictures/lro_top_final.png.

The design is **not signed off**. The RTL is frozen at commit 3f0b617 (see the specification, RTL freeze), with outlines of 43.2 um by 344.0 um for the partition and 432.0 um by 946.1 um for the top (L of 307,603 um2). Both levels have a routed database, a final database with SPEF and a GDS, all dirty, and a whole sign-off run with its verdict. The partition (run P6) meets every clock up to global route; its detailed route, bounded to two passes because it does not converge in a session, leaves 7,160 violations, and its whole run is SIGNOFF OPEN with 20 items passed and routing, ir, drc, lvs, slack, clocks and electrical open (runs/signoff.csv). The top's whole run on run T11 (placed on the partition's final views with a setup repair at placement; one-pass detailed route, 52,753 violations) took 4 h 8 min and ended SIGNOFF FAIL with 20 items passed: its one failure is the pending row lro_top:ir, which nothing failed under any more (the drop passes at 0.67%) and which is removed; size, routing (123,169 markers), drc (113,183), lvs (3,331 shorts), slack (setup -672.0 ps on a port reset that crosses the partition band on M3, hold -533.7 ps in func_slow), clocks (core port skew 95.2 ps) and electrical are open with their figures in signoff/pending. Run T12 takes the stage SRAMs' clocks one level above their leaf and routes the worst 5% of nets resistance-aware: on its global routes core misses by 26.8 ps and hold by 7.5 ps (T11: 248.9 ps and 188.3 ps), and the reset crossing meets with 108.4 ps; a repair of design rules on those routes (run T12r) leaves 53 pins over the slew limit (1,339 before). T12's one-pass detailed route (eight threads, from 05:16) stood at 50% of its pass with 25,268 violations at 06:30 and ends with this landing; T12 has no routed database. The rate-switch test on the final partition netlists passes. runs/backend.rst gives the records, and every open item stands in signoff/pending.

## Targets and results

Figures are from the runs named, on the commits named in runs/. Figures that rest on the typical-only SRAM and register-file models are estimates.

| Target (specification) | Result | Run |
|---|---|---|
| Line rate, 100GbE, 512-byte segments, all eight ports | 100.0% (lowest port) | bench `+case=workload`, `FIGURE line_rate_pct` |
| Line rate, 50GbE on port_b | 100.0% | bench `+case=slow`, `FIGURE line_rate_slow_pct` |
| Every bench run passes, under 40 s together | 9 of 9 pass; 30.4 s of simulation at the top, 41.3 s on a loaded machine | runs/function.rst |
| Mutants: 26 of 30, 14 of 20 in control logic | lro_top 29/30 and 16/20; lro_port 26/30 and 18/20 | runs/function.rst |
| Coverage 90% lines and branches | lro_top 99.8% and 99.4% | runs/function.rst |
| Partition cells (specification 26,000; locked 52,000) | 41,357 (estimate corrected in the specification) | `make port-synth`, run P4 |
| Top cells (specification 18,000; locked 36,000, at most 54,000) | 84,226 in the flow's synthesis: over, listed open | `make top-synth`, run T7 |
| port_a WNS at placement, SS, at least -44 ps | -7.2 ps in `lro_port` (run P6; +44.4 ps in P4, -66.5 ps in P5) | runs P4 to P6 |
| port_b WNS at placement, at least -78 ps | +617.8 ps in `lro_port` | run P6 |
| core WNS at placement, at least -50 ps | +149.1 ps in `lro_port`; +2.7 ps in `lro_top` on P6's final views with setup repair at placement (-52.9 ps without it; +20.7 ps on P4's views, -106.9 ps on P6's early views) | runs P6, T7, T8, T10 and T11 |
| Utilization 52%, channels at most 12 um | partition 51.6% at floorplan; top 52.2% of the L | runs P4 and T7 |
| Insertion delay at most 595 ps | partition core 407.4 ps and ring 210.7 ps pass; port_a 617.9 ps, port_b 615.6 ps, scan 682.1 ps: missed; top core about 1,030 ps at SS on T8 (balanced to early views), 697 ps on T9's tree and 675 ps on T10's (final views); scan across both levels 2,212.8 ps with 1,373 ps of spread (flat timing, scan_shift, SS): missed | clock report on P6's final database with SPEF; runs T8 and T9 tree stages |
| Skew at most 80 ps per port tree, 100 ps over core | port tree 167.0 ps, core 137.8 ps: missed | same run |
| Shortest port_a pulse at least 444 ps (finding R10) | 436.5 ps at the mux output at SS, 405.3 ps at the registers: missed (444.2 ps at the mux output at FF) | dcd on P6's final database with SPEF |
| Global route without overflow | partition 0 (run P6, also at 0.1 on M3 and M5); top 0 on every run (T12: M7 at 6.5% with resistance-aware layer assignment) | runs/backend.rst |
| Detailed route, GDS and a whole `signoff run` on each level | partition: routed (two bounded passes, 7,160 violations), GDS, whole run SIGNOFF OPEN with 20 items passed (runs/signoff.csv, commit 9e4f83e); top: routed (one bounded pass, 52,753 violations on run T11), GDS, whole run on T11 SIGNOFF FAIL with 20 items passed, its one failure the stale pending row lro_top:ir (removed), and size, routing, drc, lvs, slack, clocks, electrical and levels open | runs P6 and T11, runs/backend.rst |
| Static IR drop 0.5% partition, 2.0% top | partition 1.50% (VSS) and 1.38% (VDD): missed, an estimate (register files' typical-only models); top 0.67% (VDD, 4.19 mV) and 0.61% (VSS) on run T11: passes, an estimate (SRAMs' typical-only models) | P6 and T11 sign-off runs |
| SLVT at most 28% per level | partition 5.1% of cell area, 7.7% of cells; top not measured | layout report on P6's final database |
| Rate switch in netlist simulation, no pulse under 444 ps | ten switches per port under traffic on every port, shortest pulse 444 ps high and 445 ps low, no payload byte lost or misplaced (BENCH PASS), with run P6's final netlist in all eight partitions, cells without delay: pass | `make rate-switch-netlist`, 10,870 s, doc/verification.rst |

## Using it

The checks of every landing are one command, which CI runs:

    make test

It regenerates the bench's cases and compares them with tests/cases, runs the context pipeline's unit bench, runs `signoff run --only lock,design,bench,coverage,mutants` on both levels, places `lro_port` through global placement, holds the placed partition to its floorplan and scan targets (scripts/check_floorplan.tcl), and runs `signoff run --early` on both levels. Other targets:

| Target | Does |
|---|---|
| `make signoff` | every level from the committed files to GDS, then `signoff run` on `lro_port` and on `lro_top`, then the project's own checks; outside CI |
| `make own-checks scan-sim four-state rate-switch-netlist` | flat timing, clock targets, layout figures, duty-cycle distortion, and the netlist simulations (doc/verification.rst) |
| `make port-synth port-floorplan port-place port-cts port-route port-final port-abstract` | the partition's flow stages, each saving its database |
| `make top-synth top-floorplan top-place top-cts top-route top-final` | the top's flow stages, with the partition as a macro |
| `make pictures final-pictures` | layout pictures for runs/ |
| `make model` | the Murphi protocol models (proto/), outside CI |
| `make cases` | rewrites tests/cases from the reference model |

A stage reruns only when the content of its inputs changes. `build/` holds every result and can be removed.

## Tools

The project needs these installed tools: `signoff` (the sign-off command; only its SIGNOFF PASS is signed off), OpenROAD and OpenROAD-flow-scripts with the ASAP7 platform, Yosys, Verilator, Icarus Verilog, KLayout with its Python module, Python 3, and rumur for `make model` (Debian package `rumur`).

## Documents

doc/specification.rst (the specification: floorplan, clocking, sizes and margins, RTL freeze), doc/interface.rst (ports, formats, merge rules, registers), doc/design_review.rst (review findings and what covers each), doc/verification.rst (test plan and the project's own checks), doc/protocol_models.rst, doc/integration.rst. runs/ keeps the run table and the records of runs that decided something. Open items stand in signoff/pending.
