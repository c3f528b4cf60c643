# Starfruit-LRO

Starfruit-LRO is the large receive offload engine of a storage-target DPU, in ASAP7. It takes TCP segments from the classifier on eight 100GbE/50GbE ports, splits each header from its payload, places the payload in the flow's 64 KB host window, tracks the holes that out-of-order arrival leaves, and releases an aggregate to the host when its holes close and it reaches the end of its window half, or on timeout. Every header and a record of each segment and release are posted to per-port host rings. The design has two levels: the port partition `lro_port` (three 64x64 register files), hardened once and placed eight times, and the L-shaped top `lro_top` (eight 256x256 payload staging SRAMs, two 256x128 header SRAMs, two 512-bit payload masters and a 256-bit header and completion master).

![lro_top after global placement (run T13): eight partitions along the south edge, the payload SRAM row above them, the logic region and the arm to the west of the digest engine (grey); cells coloured by unit](runs/pictures/lro_top_place.png)

The partition's placement is in runs/pictures/lro_port_place.png (run P8); the final layouts, drawn from their GDS with the routing metals alone (make final-pictures), are runs/pictures/lro_port_final.png (run P8) and runs/pictures/lro_top_final.png (run T11, the top's last routed run).

The design is **not signed off**. The RTL is frozen at commit 3f0b617 (see the specification, RTL freeze). This landing re-floorplans the partition at 4.04:1 (60.48 um by 244.62 um, run P8) and re-derives the top from it (518.4 um by 786.24 um, the SRAM row beside the partitions, every west pin on the arm; run T13); the floorplan was reviewed again (doc/design_review.rst, F1 to F8). The partition now routes to the router's own convergence: 0 violations after six passes, where the 8:1 outline stalled near 6,500, and its extracted timing meets every functional clock with 55 ps or more. Its whole sign-off run on P8 (runs/signoff.csv) passes 16 items, IR drop among them (0.92% against the 1.3% share), and fails or leaves open bench, coverage, mutants and gatesim (the listed miss ring_reset_output: the bench now holds ring_out_valid to the interface's second ring cycle of a ring reset, and the frozen RTL takes three), crossings (chain ends and a lockup latch after the ring reset's first stage; the stitch is mended for the next run), slack (scan_shift hold, repaired in every mode from the next run), clocks, electrical, routing, drc and lvs (see signoff/pending). Its final stage wrote the database after extraction, which drops the router's patches; the stage now writes it first. The top (run T13) is placed and its tree built on P8's final views (core -92.1 ps at the tree stage, hold met with 5,420 hold buffers against T11's 9,521); it has no routed database yet, so the top's layout figures are still run T11's. runs/floorplan.rst and runs/backend.rst give the records, and every open item stands in signoff/pending.

## Targets and results

Figures are from the runs named, on the commits named in runs/. Figures that rest on the typical-only SRAM and register-file models are estimates.

| Target (specification) | Result | Run |
|---|---|---|
| Line rate, 100GbE, 512-byte segments, all eight ports | 100.0% (lowest port) | bench `+case=workload`, `FIGURE line_rate_pct` |
| Line rate, 50GbE on port_b | 100.0% | bench `+case=slow`, `FIGURE line_rate_slow_pct` |
| Every bench run passes, under 40 s together | 9 of 10 pass: `reset_sweep` fails (ring_out_valid three ring cycles into a ring reset against the interface's second; listed miss ring_reset_output), so coverage and mutants are not judged; 32.7 s of RTL simulation in P8's sign-off run | P8 sign-off run, doc/verification.rst |
| Mutants: 26 of 30, 14 of 20 in control logic | lro_top 29/30 and 16/20; lro_port 26/30 and 18/20 (before `reset_cycles` and the tightened check) | runs/function.rst |
| Coverage 90% lines and branches | lro_top 99.8% and 99.4% (same) | runs/function.rst |
| Partition cells (specification 26,000; locked 52,000, at most 78,000) | 41,354 synthesized: size passes | P8 sign-off run |
| Top cells (specification 18,000; locked 168,000, at most 252,000) | 84,125 synthesized: size passes (estimate corrected in the specification) | `signoff --only size` on T11's netlist |
| Partition about four times as tall as wide | 60.48 um by 244.62 um, 4.04:1 (8.0:1 up to run P7) | run P8 |
| port_a WNS at placement, SS, at least -44 ps | +106.3 ps in `lro_port` (P6: -7.2 ps) | run P8 |
| core WNS at placement, at least -50 ps | +208.1 ps in `lro_port`; -15.9 ps in `lro_top` on P8's early views | runs P8 and T13 |
| Utilization 52%, channels at most 12 um | partition 51.7% at floorplan; top 52.1% of the L, channels 4.32 um between partitions and 10.8 um under the SRAM row | runs P8 and T13 floorplans |
| Insertion delay at most 595 ps | partition: sign-off's clock latency 548.1 ps at SS (port_a in func_slow), port_a mean 463.4 ps, scan mean 528.1 ps, passes; top core registers 667.3 ps at the tree stage (T13, partitions' 628.7 ps): missed | P8 sign-off run, T13 tree stage |
| Skew at most 80 ps per port tree, 100 ps over core | sign-off's port skew on P8: port_a 58.3 ps (its limit 44.4 ps), core 109.6 ps (50 ps); `make clock-report` not yet run on P8 | P8 sign-off run |
| Shortest port_a pulse at least 444 ps (finding R10) | P8's tree stage with placement parasitics: 440.3 ps at the mux output, 405.2 ps at the registers at SS; with the matched inverting path of commit e1e098c (first in run P9) 443.84 ps and 426.5 ps: missed, estimates | side runs on P8's tree database |
| Global route without overflow | partition 0 at the stock layer adjustments (P8); top 0 on every run (T13: core -72.9 ps, hold -13.3 ps on its global routes) | runs P8, T11, T12 and T13 |
| Detailed route, GDS and a whole `signoff run` on each level | partition: routed clean in six passes, GDS, whole run SIGNOFF FAIL with 16 items passed (P8); top: one bounded pass on T11 (52,753 violations), GDS, whole run on T11 with 20 items passed | runs P8 and T11, runs/floorplan.rst and runs/backend.rst |
| Static IR drop 1.3% partition, 1.2% top, 2.5% per rail | partition 0.92% (P8), top 0.67% (T11): pass, estimates (typical-only SRAM and register-file models) | P8 and T11 sign-off runs |
| SLVT at most 28% per level | partition 5.4% of cell area, 8.3% of cells (P8's tree stage); top 3.0% of cell area, 4.8% of cells (T13's tree stage) | `make layout-report OWN_STAGE=4_cts` on P8 and T13 |
| Rate switch in netlist simulation, no pulse under 444 ps | ten switches per port under traffic on every port, shortest pulse 444 ps high and 445 ps low, no payload byte lost or misplaced, with run P6's final netlist in all eight partitions, cells without delay: pass (not yet run on P8) | `make rate-switch-netlist`, 10,870 s |
| Scan shift through every chain | partition (P6) in Icarus in 756 s and the top (T11 with P6 in all eight) in Verilator: every bit of 36 chains, PASS, 27 min for both | `make scan-sim` |

## Using it

The checks of every landing are one command, which CI runs:

    make test

It regenerates the bench's cases and compares them with tests/cases, runs the context pipeline's unit bench, runs `signoff run --only lock,design,bench,coverage,mutants` on both levels, places `lro_port` through global placement, holds the placed partition to its floorplan and scan targets (scripts/check_floorplan.tcl), and runs `signoff run --early` on both levels; the function checks run beside the flow items. While the bench's listed miss ring_reset_output stands, sign-off reports bench, coverage and mutants OPEN under their pending rows, and coverage and mutants are not judged: the failing run stops them before they measure. Other targets:

| Target | Does |
|---|---|
| `make signoff` | every level from the committed files to GDS, the hand-off views, then `signoff run` on `lro_port` and on `lro_top`, then the project's own checks; outside CI |
| `make handoff` | GDS, LEF, Liberty for each mode and corner, netlists, SPEF for each corner and SDC for each mode of both levels, from the final databases, into build/handoff |
| `make port-eco top-eco` | the post-route ECO stage: repair in every mode on extracted parasitics, then the changed nets routed again |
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
