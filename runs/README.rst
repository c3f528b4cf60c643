Runs
====

Every run below was made on this machine from the commits named. Timing is
at the SS corner in ``func_fast`` with scan flops, 5% derates, the
specification's uncertainty and estimated placement parasitics, with ideal
clocks (no tree is built yet). Figures that rest on the typical-only
register-file and SRAM models are estimates.

Run table
---------

=====  ==========  =================  ============  ==========  ====  ========  ===  ============  ===================
Run    Level       Stage reached      WNS (ps)      TNS (ps)    Hold  Overflow  DRC  Area (um2)    Commit
=====  ==========  =================  ============  ==========  ====  ========  ===  ============  ===================
P1     lro_port    global placement   -54.3 pa      --          --    --        --   6,642 cells   e740ddd (RTL of
                                                                                                   01:15)
P2     lro_port    global placement   -85.9 pa      -23,950     --    --        --   6,520 cells   2e501cd
P3     lro_port    global placement   +50.1 pa      0           --    --        --   6,751 cells   8fe87e7
T1     lro_top     global placement   -607.3 core   -522,946    --    --        --   see record    e740ddd
T2     lro_top     global placement   -503.6 core   -414,695    --    --        --   see record    62349d5
=====  ==========  =================  ============  ==========  ====  ========  ===  ============  ===================

``pa`` is port_a and ``core`` the core clock; the other clocks of these runs
are in their records. Hold, global-route overflow and DRC are not measured
before the clock tree and routing, so their columns are empty. Area is the
synthesized standard-cell area; the register files (702 um2 for three) and
the SRAMs come on top.

Records
-------

- ``port_place.rst``: the partition's placement runs P1 to P3, from a
  timer sweep and FIFO write path 86 ps short to port_a met with 50 ps to
  spare.
- ``top_place.rst``: the top's placement runs T1 and T2, limited by the
  header master's ready inputs.
- ``function.rst``: the bench, coverage and mutant runs of both levels.
