# Starfruit-LRO

Starfruit-LRO is the large receive offload engine of a storage-target DPU, in ASAP7. It takes TCP segments from the classifier on eight 100GbE/50GbE ports, splits each header from its payload, places the payload in the flow's 64 KB host window, tracks the holes that out-of-order arrival leaves, and releases an aggregate to the host when its holes close and it reaches the end of its window half, or on timeout. Every header and a record of each segment and release are posted to per-port host rings. The design has two levels: the port partition `lro_port` (three 64x64 register files), hardened once and placed eight times, and the L-shaped top `lro_top` (eight 256x256 payload staging SRAMs, two 256x128 header SRAMs, two 512-bit payload masters and a 256-bit header and completion master).

![lro_top after global placement (run T22): eight partitions along the south edge, the payload SRAM row above them, the logic region and the arm to the west of the digest engine (grey); cells coloured by unit](runs/pictures/lro_top_place.png)

The partition's placement is in runs/pictures/lro_port_place.png (run P17); the final layouts, drawn from their GDS with the routing metals alone (make final-pictures), are runs/pictures/lro_port_final.png (run P17) and runs/pictures/lro_top_final.png (run T11, the top's last routed run).

The design is **not signed off**. The RTL was frozen at commit 3f0b617 (see the specification, RTL freeze); each change since came from a bench case that failed: the ring stop's output gate (commit b60490d, run `reset_sweep`) and six mends of rules of the interface (commits 1b28e1d, a080d51, f789232, 29f3850 and 299da1c, runs `records`, `credits`, `workload` and `slow`); one came from a timing report: `stage_wr` forms its payload count's sums ahead of the word's write (commit 9593ed4, after the top's global route of run T20 missed core by 260.3 ps through that adder), proven equivalent to the unit before it by `scripts/stage_wr_equiv.sh`. A record now waits for the responses of the payload bursts and header writes before it while its port's earlier records stay in flight, so line rate holds while `hm_` answers within 215 core cycles; a record write's error goes to the first record taken after its response; a lane keeps a record's fields until the record is written, a release is admitted only with room kept for its record, a command is answered whatever the rings hold (a FLUSH without room is owed by its flow), and a flow's age counts only ticks after its aggregate opened. The gating check of the port mux enables runs on the final database in `make signoff` (`make mux-gating`), the top's func_slow crossing entry for the MAC pins is gone, and the hand-off holds scan_en at 1 in scan_shift, as sign-off does. runs/mends.rst gives each mend's failing and passing case.

The partition `lro_port` is signed off. Its run P17 (commit d17edba; 60.48 um by 246.78 um, 4.08:1, 14,925 um2) routed clean in seven passes, and its post-route ECO, which routes every signal net again, in eight; the whole `signoff run` on its final database is SIGNOFF PASS with 28 items (setup +3.1 ps and hold +7.5 ps in every mode and corner, IR drop 0.94%, an estimate), the gating check passes 8 of 8 on it, and the partition's hand-off, with `scan_en` held at 1 in scan_shift, was written from it (`make handoff-port`). The top has no final layout on the mended RTL. Its last finished layout is run T11 (commit 06e61fa), on the RTL before the mends above and with run P6's partition; the top's layout and sign-off figures below are T11's, of that RTL. The new layout, run T22 (commit 2fb61df, P17's final views), reached its global route without overflow and stopped in its detailed route at this landing: placement core -22.8 ps on one endpoint; tree stage core -42.5 ps on 12 endpoints (the AXI ready inputs into their slices' skid clock gates), with hold repaired in all three modes there (3,056 cells), scan_shift hold left at -188.0 ps at SS (2 endpoints, the request synchronizer) and -167.3 ps at FF (28) (row top_hold); global route core -62.6 ps on 18 endpoints (the same inputs), hold -153.5 ps in scan_shift on 21. The run before it, T21 (commit 9593ed4, P15's views), reached a routed database with 5 violations and stopped in its post-route ECO's route on pins without an access point (runs/mends.rst). Every open item stands in signoff/pending.

## Targets and results

Figures are from the runs named, on the commits named in runs/. Figures that rest on the typical-only SRAM and register-file models are estimates.

| Target (specification) | Result | Run |
|---|---|---|
| Line rate, 100GbE, 512-byte segments, all eight ports | 100.0% (lowest port), with `hm_` answering ports 0 to 7 after 24 to 200 core cycles; 100.0% up to 215 cycles in the answer-time cases (runs/mends.rst) | bench `+case=workload`, `FIGURE line_rate_pct`, function runs at commit 299da1c |
| Line rate, 50GbE on port_b | 100.0%, `hm_` as in `workload` | bench `+case=slow`, `FIGURE line_rate_slow_pct`, function runs at commit 299da1c |
| Every bench run passes, under 40 s together | 12 of 12 pass at both levels; 44.3 s (top) and 46.5 s (partition) of RTL simulation in the function runs, side by side beside the top's synthesis: missed (row bench_time) | `make bench` at commit 299da1c |
| Mutants: 26 of 30, 14 of 20 in control logic | lro_top 29/30 and 18/20; lro_port 26/30 and 19/20 | `make bench` at commit 299da1c |
| Coverage 90% lines and branches | lro_top 99.81% and 99.37%; lro_port 99.88% and 99.11% | `make bench` at commit 299da1c |
| Partition cells (specification 26,000; locked 52,000, at most 78,000) | 42,191 synthesized: size passes | P17 sign-off run |
| Top cells (specification 18,000; locked 168,000, at most 252,000) | 85,417 synthesized in the flow (estimate corrected in the specification); no sign-off run on the mended RTL | run T21 |
| Partition about four times as tall as wide | 60.48 um by 246.78 um, 4.08:1; 14,925 um2, under the 15,000 um2 goal | run P17 |
| port_a WNS at placement, SS, at least -44 ps | +101.6 ps in `lro_port` | run P17 |
| core WNS at placement, at least -50 ps | +146.6 ps in `lro_port`; -22.8 ps in `lro_top` (on P17's final views; one endpoint, `hm_bready`) | runs P17 and T22 |
| Utilization 52%, channels at most 12 um | partition 52.1% at floorplan (912 rows, the fewest whole units of eight at no more than 52.5%); top 52.2% of the L, channels 4.32 um between partitions and 10.8 um under the SRAM row; the top's bounding box, 410,946 um2, is under its 412,000 um2 goal, not yet judged by a sign-off run (row lro_top:goals) | runs P17 and T22 floorplans |
| Insertion delay at most 595 ps | partition at SS: port_a 567.4 ps, port_b 583.1 ps, core 314.3 ps, ring 244.5 ps, pass; scan 693.1 ps, missed; the top's tree comes on top of the partition's (row clock_tree_targets) | `make clock-report` sessions on P17's final database |
| Skew at most 80 ps per port tree, 100 ps over core | over all registers of a tree at SS: port_a and port_b 124.4 ps, missed; core 10.4 ps, passes | `make clock-report` sessions on P17's final database |
| Shortest port_a pulse at least 444 ps (finding R10) | P17's final database with its SPEF, matched inverting path: 442.1 ps at the mux output and 421.7 ps at the registers at SS, 443.3 and 435.9 ps at FF: missed, estimates (row duty_cycle_distortion) | `make dcd` sessions on P17's final database |
| Global route without overflow | partition 0 (P17: port_a +1.7 ps, core +16.0 ps, hold +9.0 ps); top on the mended RTL: T22 0 after 4 extra iterations, 2,442,101 um (core -62.6 ps on 18 endpoints, hold -153.5 ps scan and -11.7 ps core); T21 0 after 4 (core -6.8 ps, hold -1.0 ps core and -55.7 ps ring on three endpoints each) (runs/mends.rst) | runs P17, T21 and T22 |
| Detailed route, GDS and a whole `signoff run` on each level | partition: P17 routed clean in seven passes and its ECO (every signal net again) in eight; whole run on its final database SIGNOFF PASS, 28 items; top: no final database, GDS or sign-off run on the mended RTL (row top_detailed_route): T21 routed to 5 violations in twelve passes and stopped in its ECO's route, T22's detailed route was in its first pass at the landing; the last top route is one bounded pass on T11 (52,753 violations), whose whole run passed 20 items | runs P17, T21 and T22 (runs/mends.rst), T11 (runs/backend.rst) |
| Static IR drop 1.3% partition, 1.2% top, 2.5% per rail | partition 0.94% (P17), top 0.67% (T11, RTL before the mends): pass, estimates (typical-only SRAM and register-file models) | P17 and T11 sign-off runs |
| SLVT at most 28% per level | partition 4.8% of cell area, 6.7% of cells (P17 final); top 3.0% of cell area, 4.8% of cells (T13's tree stage) | `make layout-report` sessions on P17, `OWN_STAGE=4_cts` on T13 |
| Rate switch in netlist simulation, no pulse under 444 ps | ten switches per port under traffic on every port, shortest pulse 444 ps high and 445 ps low, no payload byte lost or misplaced, with run P6's final netlist in all eight partitions, cells without delay: pass; not yet run on a netlist of the 4:1 partition (a run on P11r's netlist, built at the lowest priority beside P12 in 12,952 s, was stopped an hour into its simulation, which took 10,870 s on P6, since it could not end before landing) | `make rate-switch-netlist`, 10,870 s |
| Scan shift through every chain | partition (P6) in Icarus in 756 s and the top (T11 with P6 in all eight) in Verilator: every bit of 36 chains, PASS, 27 min for both | `make scan-sim` |

## Using it

The checks of every landing are one command, which CI runs:

    make test

It regenerates the bench's cases and compares them with tests/cases, runs the context pipeline's unit bench, runs `signoff run --only lock,design,bench,coverage,mutants` on both levels, places `lro_port` through global placement, holds the placed partition to its floorplan and scan targets (scripts/check_floorplan.tcl), and runs `signoff run --early` on both levels. The partition's early run takes its placed database. CI does not place the top, so the top's early run takes its synthesized netlist, with the scan chains stitched as its floorplan stitches them (scripts/scan_netlist.tcl) and with views of the placed partition. The top's synthesis reads the partition as a black box from its RTL, so it runs beside the partition's flow, and the function checks run beside both. Other targets:

| Target | Does |
|---|---|
| `make signoff` | every level from the committed files to GDS, the hand-off views, then `signoff run` on `lro_port` and on `lro_top`, then the project's own checks; outside CI |
| `make handoff` | GDS, LEF, Liberty for each mode and corner, netlists, SPEF for each corner and SDC for each mode of both levels, from the final databases, into build/handoff |
| `make port-eco top-eco` | the post-route ECO stage, which the final stage of each level takes: extraction in a session of its own, repair in every mode on those parasitics (and the partition's early port registers balanced), then a detailed route: the partition routes every signal net again from its global route, the top only the nets that the repair changed, after a session that mends guides left in pieces (flow/eco_guides.tcl) (a route session that stops on a pin without an access point unroutes that net too and starts again, up to six sessions) |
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
