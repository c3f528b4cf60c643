Bench, coverage and mutants
===========================

Both levels run the same self-checking testbench (``tb/``, nine runs); the
partition is tested where it stands, as ``dut.u_port0`` and its seven
copies. The result below is ``signoff run ... --only
lock,design,bench,coverage,mutants`` at both levels on commit 9f24999, the
command that CI runs.

First measure
-------------

The first complete mutant run on ``lro_port`` caught 21 of 30 mutants over
all modules, against a bar of 26, and 19 of 20 in control logic. Survivors
included the scan mux of the port clock (no run raised ``scan_mode``), the
hole-merge selection of E3 (no segment filled a hole in part), the bypass of
a merge one event ahead, and per-flow age bits (the 64-flow timeout ran on
the fast clock, where the sweep reached every flow in time). On ``lro_top``
the check stopped with an error, because design.json left out six files of
rtl/top that Verilator had found through its include path.

Changes
-------

The runs gained checks rather than time (about 1 us more in 220 us): the
forwarded clocks must follow ``scan_clk`` once ``scan_mode`` rises; segments
fill holes in part; one-beat segments from an idle port meet the merge one
event ahead; the 64-flow timeout runs on ``port_b_clk``; window bases carry
through the address adder; an over-length segment stands inside the
straddle case. design.json names every file.

Result
------

=========  ==================  ==================  ==========  ==========  ===========
Level      Mutants, all        Mutants, control    Lines       Branches    Runs
=========  ==================  ==================  ==========  ==========  ===========
lro_port   26 of 30 (bar 26)   18 of 20 (bar 14)   99.87%      99.32%      9 pass
lro_top    27 of 30 (bar 26)   15 of 20 (bar 14)   99.94%      99.63%      9 pass
=========  ==================  ==================  ==========  ==========  ===========

``FIGURE line_rate_pct`` and ``line_rate_slow_pct`` printed 100 in every
run. The simulated time of the nine runs is about 220 us, and signoff
reported 38.8 s (lro_port) and 42.0 s (lro_top) of RTL simulation on a
machine loaded with two placement runs, against the 40 s that the tool aims
at; it notes the excess and does not fail on it.

Survivors left
--------------

- A carry into bit 16 of the segment counter needs 65,536 segments.
- ``port_split`` ``s1_hdr_last`` drives only ``up_last``, which the top does
  not use, so no top port shows it.
- A clock gate's clock inverted on one ingress slot writes the slot half a
  cycle early in zero-delay simulation, before it is read.
- The top's control draw is one above its bar; its survivors need a
  timeout of 64 us or more, overlapping ring requests (undefined by the
  interface manual), or lane credits that run out on port 6.

Coverage leaves the default branch of ``dist_below`` in ``ctx_pipe``
unreached (it is called with bounds -2 to 2 only), and two timing-dependent
bypass paths (OPEN one event ahead, half-end release one event ahead) that
the unit bench reaches but the full-chip runs did not.
