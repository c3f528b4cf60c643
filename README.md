# Starfruit-LRO

Starfruit-LRO is the large receive offload engine of a storage-target DPU, in ASAP7. It takes TCP segments from the classifier on eight 100GbE/50GbE ports, splits each header from its payload, places the payload in the flow's 64 KB host window, tracks the holes that out-of-order arrival leaves, and releases an aggregate to the host when its holes close and it reaches the end of its window half, or on timeout. Every header and a record of each segment and release are posted to per-port host rings. The design has two levels: the port partition `lro_port` (three 64x64 register files), hardened once and placed eight times, and the L-shaped top `lro_top` (eight 256x256 payload staging SRAMs, two 256x128 header SRAMs, two 512-bit payload masters and a 256-bit header and completion master).

![lro_top after global placement (run T3): eight partitions along the south edge, the payload SRAM row above them, the arm to the west of the digest engine (grey); cells coloured by unit](runs/pictures/lro_top_place.png)

The partition's placement is in runs/pictures/lro_port_place.png.

The design is **not signed off**. It stands at the trial netlist: full RTL, bench, constraints, floorplans and global placement of both levels. The partition meets every clock at placement; the top misses core by 245 ps on its payload masters' `wready` inputs alone, which need a register slice. Clock trees, routing, GDS and the whole `signoff run` are the next stage. Every open item stands in signoff/pending.

## Targets and results

Figures are from the runs named, on the commit that this README lands with unless another is named. Figures that rest on the typical-only SRAM and register-file models are estimates.

| Target (specification) | Result | Run |
|---|---|---|
| Line rate, 100GbE, 512-byte segments, all eight ports | 100.0% (lowest port) | bench `+case=workload`, `FIGURE line_rate_pct` |
| Line rate, 50GbE on port_b | 100.0% | bench `+case=slow`, `FIGURE line_rate_slow_pct` |
| Every bench run passes, under 40 s together | 9 of 9 pass; 38.8 s and 42.0 s of simulation on a loaded machine (over 40 s at the top) | `signoff run ... --only design,bench`, runs/function.rst |
| Mutants: 26 of 30, 14 of 20 in control logic | lro_port 26/30 and 18/20; lro_top 27/30 and 15/20 | `signoff run ... --only mutants`, runs/function.rst |
| Coverage 90% lines and branches | lro_port 99.9% and 99.3%; lro_top 99.9% and 99.6% | `signoff run ... --only coverage`, runs/function.rst |
| Partition cells (specification 26,000; locked 52,000) | 41,357 (estimate corrected in the specification) | `make port-synth`, run P3 |
| Top cells (specification 18,000; locked 36,000, at most 54,000) | 62,369 in Yosys: over, listed open | runs/top_place.rst |
| port_a WNS at placement, SS, at least -44 ps | +50.1 ps in `lro_port` | `make port-place`, runs/port_place.rst |
| port_b WNS at placement, at least -78 ps | +617 ps in `lro_port` | `make port-place` |
| core WNS at placement, at least -50 ps | +197 ps in `lro_port`; -244.6 ps in `lro_top` (55 endpoints, all from `pm*_wready`): missed | runs P3 and T3 (runs/top_place.rst) |
| Utilization 52%, channels at most 12 um | partition 51.9% at floorplan; top 52.2%, widest channel 10.8 um | `make port-floorplan top-floorplan` |
| Insertion delay 595 ps, skew 80/100 ps | not built yet (no clock tree) | |
| Static IR drop 0.5% partition, 2.0% top | not run yet | |
| SLVT at most 28% per level | 13.4% of the partition's and 8.5% of the top's synthesized cells | `make port-synth top-synth` |
| Rate switch in netlist simulation, no pulse under 444 ps | RTL only: ten switches per port pass | bench `+case=rate_switch` |

## Using it

The checks of every landing are one command, which CI runs:

    make test

It regenerates the bench's cases and compares them with tests/cases, runs the context pipeline's unit bench, runs `signoff run --only lock,design,bench,coverage,mutants` on both levels, places `lro_port` through global placement, holds the placed partition to its floorplan and scan targets (scripts/check_floorplan.tcl), and runs `signoff run --early` on both levels. Other targets:

| Target | Does |
|---|---|
| `make model` | the Murphi protocol models (proto/), outside CI |
| `make port-synth port-floorplan port-place port-check port-abstract` | the partition's flow stages |
| `make top-synth top-floorplan top-place top-check` | the top's flow stages, with the partition as a macro |
| `make cases` | rewrites tests/cases from the reference model |

A stage reruns only when the content of its inputs changes. `build/` holds every result and can be removed.

## Tools

The project needs these installed tools: `signoff` (the sign-off command; only its SIGNOFF PASS is signed off), OpenROAD and OpenROAD-flow-scripts with the ASAP7 platform, Yosys, Verilator, Icarus Verilog, KLayout, Python 3, and rumur for `make model` (Debian package `rumur`).

## Documents

doc/specification.rst (the specification: floorplan, clocking, sizes and margins), doc/interface.rst (ports, formats, merge rules, registers), doc/design_review.rst (review findings and what covers each), doc/verification.rst (test plan), doc/protocol_models.rst, doc/integration.rst. runs/ keeps the run table and the records of runs that decided something. Open items stand in signoff/pending.
