Mends of records, credits, commands and ticks; runs P13 to P15, T17 and T18
===========================================================================

These runs follow ``closure.rst``. Five defects of the RTL broke rules of
Starfruit-LRO interface with legal input; each is mended at its cause and
has a bench case (or a unit bench check) that failed before the mend and
passes after it. Three checks and constraints files were mended beside
them. Both levels then need a new layout on the new RTL.

RTL mends
---------

Each "before" line is the bench or unit bench on the RTL of commit 923c7a5
with the case of the mend; each "after" line is the same case on the
mended RTL (the commit messages give the whole records).

==============================  ============  ===================================================  ==========================
Defect (interface rule)         Mend          Before                                               After
==============================  ============  ===================================================  ==========================
A record goes out before the    1b28e1d,      ``+case=records`` BENCH FAIL at 2,722.089 ns: port   ``+case=records`` PASS
response of the port's earlier  a080d51       1 record 1 started at 2,720.1 ns before the
record; a record error lands                  response of the port's previous record; with the
in a later record                             order check left out, record 4's SLVERR missing
(Host memory records,                         from record 5's error bit
Ordering)
A record written with another   1b28e1d       with the record flag alone (no ``record_held``):     ``+case=records`` PASS
descriptor's fields, into                     BENCH FAIL at 7,202.089 ns, port 2 record 60 with
another port's ring, or twice                 port 3's fields
(Host memory records)
Release records lost when       f789232       unit bench, every seed: credits -2, below the -1     ``+case=credits`` PASS;
timeouts are admitted behind                  that the record queue relies on; seed 4: the queued  ``make unit`` 4 passed,
a filling FIFO (Timeout and                   record overwritten; bench: port 2 has 12 records     lowest credits -1
flush)                                        9,000 ns after the mark, 16 expected
A command to a port whose       f789232       ring access to node 6 address 0x04: no response      ``+case=credits`` PASS
completion ring is full is                    (BENCH FAIL at 26,079.723 ns)
never answered (Where requests
meet)
Held ticks time aggregates out  29f3850       ``+case=ages`` BENCH FAIL at 6,210.089 ns: port 0    ``+case=credits`` (ages
before TIMEOUT (Placing                       flow 50 released 921.1 ns after its opening          and credits in one run)
payload, Timeout)                             segment, TIMEOUT 1,000 ns; unit bench seed 1:        PASS; ``make unit`` PASS
                                              timeout of flow 53 after 4 ticks, TIMEOUT 4
==============================  ============  ===================================================  ==========================

The ages and credits cases were then joined into one run, ``credits``, so
that the bench keeps to twelve runs (commit 5d35de3); the joined run fails
on commit 923c7a5's RTL at 10,220 ns (port 0 flow 50 released 691.5 ns
after its opening segment) and passes on the mended RTL.

The record order costs the ring writer about 25 core cycles a record of
one port, against 14 before, since a port's records are written one at a
time. ``+case=flows`` first missed its bound with the mend (port 7's 256th
record 8,234.9 ns after the mark, over 8,000 ns); the fetch now overlaps
the previous record's response while the lane's other port is idle
(a080d51), and the run passes at 6,883.1 ns. ``line_rate_pct`` and
``line_rate_slow_pct`` stay at 100.0. Integration, Known limits, gives the
``hm_`` answer time that line rate needs.

Checks and constraints
----------------------

- The port mux enables' gating check (finding S5) now runs in ``make
  signoff``'s own checks on the final database with its SPEF and
  propagated clocks at SS and FF (``make mux-gating``, commit ffe1ebf). It
  failed with no final database (both sessions end without their
  summary), with ``GATING_MODE=func_fast`` (no gating check at either
  gate) and with a 40 ps slack bar at FF (a_gate hold 30.7 ps). On the
  tree database of run P13 with placement parasitics it passes 8 of 8:
  port_a gate setup 316.0 ps and hold 65.9 ps at SS, 369.1 and 30.7 ps at
  FF; port_b 591.9 and 97.6 ps at SS, 663.8 and 45.8 ps at FF. It has not
  run on a final database (row ``mux_gating``).
- The top's func_slow crossing entry for the MAC stream pins is removed
  (commit 13be274). With or without it the top's crossings fail on
  2,819 partition pins a functional mode that the all_modes views put on
  two clocks (row ``lro_top:crossings``).
- The hand-off's scan_shift constraints files and the partition's
  scan_shift views hold scan_en at 1, as sign-off does (commit 963fae5).

Partition, run P13 (commit 31a9e4f, six threads)
------------------------------------------------

The partition on the RTL before the mends, to its clock tree, for the
gating check above: placement port_a +114.7 ps, core +171.3 ps; tree
port_a +37.6 ps, core +10.0 ps, with 5,773 hold buffers. Its databases
were lost with the machine.

Partition, run P14 (commit 44411da, eight threads, detailed route on 14)
------------------------------------------------------------------------

The first partition run on the mended RTL::

    synthesis       42,194 cells, 6,846 um2
    scan            10,994 flops, chains of 2,749, 2,749, 2,749 and 2,747
    floorplan       60.48 x 248.94 um, 920 rows, floorplan check PASS
    placement       port_a +111.8 ps, core +142.0 ps
    clock tree      port_a +24.4 ps, core +23.5 ps, 6,288 hold buffers
    global route    no overflow (M3 60.8%), 315 hold buffers,
                    port_a -8.8 ps on 19 endpoints, core +14.7 ps, hold met
    detailed route  13,698 violations after pass 0, stopped in pass 1

The 19 port_a misses at global route run from ``u_split.offer_count[0]``
to ``u_up_pack.write_bank*`` through eight levels. The chain ends of its
stitch are ``u_ctx_pipe.e0_end[0]``, ``u_split.hdr_words[0]``,
``u_up_pack.entries[2].value[0]`` and ``u_up_pack.queue_has_seg``;
sign-off's crossing entry names them. The run ended when the machine was
replaced during its detailed route.

Top, run T17 (commit 042b8d7, six threads, P14's placed views)
--------------------------------------------------------------

Floorplan 518.4 x 797.04 um (keep-out above y 438.48 um), 28,133 scan
flops, 1,771 west pins. Placement: core -35.2 ps, TNS -60.4 ps on three
endpoints, all of them ``u_port5/up_kind[1]`` into
``port_stage[5].u_stage.payload_used[7]`` through 21 levels; the ring
writer's paths have 1.1 ps to spare. Its tree stage was running when the
machine was replaced.
