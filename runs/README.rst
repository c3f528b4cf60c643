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
P1     lro_port    global placement   -54.3 pa      --          --    --        --   6,642 um2     e740ddd
P2     lro_port    global placement   -85.9 pa      -23,950     --    --        --   6,520 um2     2e501cd
P3     lro_port    global placement   +50.1 pa      0           --    --        --   6,751 um2     8fe87e7
T1     lro_top     global placement   -607.3 core   -522,946    --    --        --   see record    e740ddd
T2     lro_top     global placement   -503.6 core   -414,695    --    --        --   see record    62349d5
T3     lro_top     global placement   -244.6 core   -4,456      --    --        --   see record    dd905b5
T4     lro_top     global placement   -246.7 core   -5,612      --    --        --   see record    d0d6ff6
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
- ``top_place.rst``: the top's placement runs T1 to T4, limited first by
  the ring writer and lane scheduler and then only by the masters' ready
  inputs.
- ``function.rst``: the bench, coverage and mutant runs of both levels.

Pictures
--------

``pictures/lro_port_place.png`` (run P3) and ``pictures/lro_top_place.png``
(run T3) are made by ``make pictures``, which runs
``scripts/layout_picture.py`` on the placed databases. Cells are coloured by
the first level of their instance name, macros are dark and blockages grey.
