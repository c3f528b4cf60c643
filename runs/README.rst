Runs
====

Every run below was made on a machine of the project's kind from the
commits named; runs P16 and after, on a new one (runs/mends.rst). Timing is
at the SS corner in ``func_fast`` for setup and at FF for hold, with scan
flops, 5% derates, the specification's uncertainty, ideal clocks before the
tree and propagated clocks after it, and parasitics estimated from the
placement or the global routes. Figures that rest on the typical-only
register-file and SRAM models are estimates.

Run table
---------

=====  ==========  =================  ============  ==========  ========  ========  =======  ============  =======
Run    Level       Stage reached      WNS (ps)      TNS (ps)    Hold      Overflow  DRC      Area (um2)    Commit
=====  ==========  =================  ============  ==========  ========  ========  =======  ============  =======
P1     lro_port    global placement   -54.3 pa      --          --        --        --       6,642         e740ddd
P2     lro_port    global placement   -85.9 pa      -23,950     --        --        --       6,520         2e501cd
P3     lro_port    global placement   +50.1 pa      0           --        --        --       6,751         8fe87e7
P4     lro_port    global placement   +44.4 pa      0           --        --        --       6,751         150fba3
P4     lro_port    clock tree         +13.7 pa      0           +5.0      --        --       see record    150fba3
P4     lro_port    global route       -6.9 pa       -10.5       -14.6     0         --       see record    e2bcdfd
P4     lro_port    detailed route     stopped       --          --        0         14,182   see record    e2bcdfd
P5     lro_port    global placement   -66.5 pa      -598.4      --        --        --       6,751         8964726
P5     lro_port    clock tree         +2.8 pa       0           +9.0      --        --       see record    8964726
P5     lro_port    global route       -71.6 pa      -1,059.4    -6.4      0         --       see record    38e0426
P5     lro_port    detailed route     stopped       --          --        0         36,519   see record    38e0426
P6     lro_port    global placement   -7.2 pa       -7.2        --        --        --       6,751         b326fb7
P6     lro_port    clock tree         +4.6 pa       0           --        --        --       see record    b326fb7
P6     lro_port    global route       +0.1 core     0           -82.8     0         --       see record    b326fb7
P6     lro_port    detailed route     stopped       --          --        0         6,543    see record    b326fb7
P6     lro_port    detailed route     2 passes      --          --        0         7,160    see record    a5dc031
P6     lro_port    final              -55.9 pa      -909.0      -79.6     --        7,160    see record    428fb89
P6     lro_port    sign-off           -55.9 pa      -909.0      -129.0    --        25,997   7,873         428fb89
T1     lro_top     global placement   -607.3 core   -522,946    --        --        --       see record    e740ddd
T2     lro_top     global placement   -503.6 core   -414,695    --        --        --       see record    62349d5
T3     lro_top     global placement   -244.6 core   -4,456      --        --        --       see record    dd905b5
T4     lro_top     global placement   -246.7 core   -5,612      --        --        --       see record    d0d6ff6
T5     lro_top     global placement   -193.3 core   --          --        --        --       see record    1378e10
T6     lro_top     global placement   -178.6 core   -19,740     --        --        --       see record    b2ec204
T7     lro_top     global placement   +20.7 core    0           --        --        --       see record    3f0b617
T7     lro_top     clock tree         -83.0 core    -325.1      +7.9      --        --       see record    3f0b617
T7     lro_top     global route       -227.0 core   -1,894.8    -179.2    0         --       see record    3f0b617
T7     lro_top     detailed route     stopped       --          --        0         --       see record    3f0b617
T8     lro_top     global placement   -106.9 core   -2,181.0    --        --        --       see record    29a00a4
T8     lro_top     clock tree         -597.1 core   -127,507.8  -73.2     --        --       see record    29a00a4
T8     lro_top     clock tree         -15.5 core    -50.2       +9.3      --        --       see record    3b1233b
T8     lro_top     global route       -123.5 core   -5,017.1    -139.5    0         --       see record    3b1233b
T8     lro_top     detailed route     stopped       --          --        0         --       see record    18f0986
T8     lro_top     detailed route     1 pass        --          --        0         54,440   see record    428fb89
T8     lro_top     final              -222.2 core   -15,745.3   -361.3    --        54,440   see record    d988f66
T9     lro_top     clock tree         0.0 core      0           +9.7      --        --       see record    428fb89
T9     lro_top     global route       -186.0 core   -7,765.5    -151.8    0         --       see record    35e4d53
T10    lro_top     global placement   -52.9 core    -629.0      --        --        --       see record    35e4d53
T10    lro_top     clock tree         -47.6 core    -96.7       +9.9      --        --       see record    35e4d53
T10    lro_top     global route       -173.6 core   -5,779.3    -159.9    0         --       see record    35e4d53
T11    lro_top     global placement   +2.7 core     0           --        --        --       see record    06e61fa
T11    lro_top     clock tree         -47.6 core    -96.7       +9.9      --        --       see record    06e61fa
T11    lro_top     global route       -248.9 core   -6,500.1    -188.3    0         --       see record    06e61fa
T11    lro_top     detailed route     --            --          --        --        52,753   see record    06e61fa
T11    lro_top     final (SPEF)       -185.0 core   -17,895.2   -220.1    --        52,753   see record    06e61fa
T11    lro_top     sign-off           -672.0 rst    -21,310     -533.7    --        123,169  19,538        06e61fa
T12    lro_top     clock tree         -49.0 core    -88.3       +9.1      --        --       see record    4e8833a
T12    lro_top     global route       -26.8 core    -173.4      -7.5      0         --       see record    4e8833a
T12r   lro_top     global route       -26.8 core    -169.3      -7.5      0         --       see record    31f0aef
P8     lro_port    global placement   +106.3 pa     0           --        --        --       6,933         46cff1f
P8     lro_port    clock tree         +46.6 core    0           -11.7     --        --       see record    46cff1f
P8     lro_port    global route       +41.0 core    0           -41.7     0         --       see record    46cff1f
P8     lro_port    detailed route     6 passes      --          --        0         0        see record    46cff1f
P8     lro_port    final (SPEF)       +55.1 core    0           -33.7     --        0        see record    46cff1f
P8     lro_port    sign-off           +55.9 pa      0           -158.6    --        18,010   7,602         263a3d2
P8     lro_port    sign-off           +55.9 pa      0           -158.6    --        0        7,602         91fc611
T13    lro_top     global placement   -15.9 core    -33.9       --        --        --       see record    46cff1f
T13    lro_top     clock tree         -92.1 core    -649.7      +9.4      --        --       see record    7a16365
T13    lro_top     global route       -72.9 core    -862.4      -13.3     0         --       see record    7a16365
P9     lro_port    global placement   +119.4 pa     0           --        --        --       6,723         573404e
P9     lro_port    clock tree         -62.1 pa      -1,654.7    -5.7      --        --       see record    573404e
P9     lro_port    global route       -1.2 pa       -1.8        -27.1     0         --       see record    573404e
P9     lro_port    detailed route     8 passes      --          --        0         0        see record    573404e
P9     lro_port    final (SPEF)       +10.8 pa      0           -20.3     --        0        see record    573404e
P9     lro_port    sign-off           +30.2 pa      0           -124.3    --        0        7,782         8f6b078
P9     lro_port    ECO                +10.8 pa      0           -20.3     --        0        see record    8f6b078
P9     lro_port    final (SPEF)       +11.5 pa      0           -19.5     --        0        see record    8f6b078
P9     lro_port    sign-off           +38.9 pa      0           +3.4      --        0        7,807         8f6b078
T14    lro_top     global placement   -1.1 core     -8.6        --        --        --       see record    573404e
T14    lro_top     clock tree         -209.1 core   -3,054.9    +9.7      --        --       see record    3076bcd
T14    lro_top     global route       -139.2 core   -1,589.4    -34.1     0         --       see record    f920636
P10    lro_port    global placement   stopped       --          --        --        --       6,723         f920636
P10    lro_port    global placement   +100.0 pa     0           --        --        --       6,723         e39cacf
P10    lro_port    clock tree         -6.1 pa       -6.1        +9.6      --        --       see record    39567dd
P10    lro_port    global route       0.0 pa        0           +7.6      0         --       see record    39567dd
P10    lro_port    detailed route     7 passes      --          --        0         0        see record    39567dd
P10    lro_port    ECO                +3.9 pa       0           +10.0     --        341      see record    98c5a9e
P10    lro_port    final (SPEF)       +0.6 pa       0           +8.6      --        341      see record    98c5a9e
T15    lro_top     clock tree         -181.9 core   -26,274.6   +9.6      --        --       see record    eac1046
P11    lro_port    global placement   +128.2 pa     0           --        --        --       6,723         576b61f
P11    lro_port    clock tree         +4.8 pa       0           +9.1      --        --       see record    576b61f
P11    lro_port    global route       +3.5 pa       0           +9.7      0         --       see record    576b61f
P11    lro_port    detailed route     7 passes      --          --        0         0        see record    576b61f
P11    lro_port    ECO                DRT-1231      --          --        --        --       see record    576b61f
P11r   lro_port    final (SPEF)       +3.9 pa       0           +0.9      --        0        see record    576b61f
P12    lro_port    global placement   +88.9 pa      0           --        --        --       6,723         b5dff4f
P12    lro_port    clock tree         +24.1 pa      0           +7.8      --        --       see record    b5dff4f
P12    lro_port    global route       +1.9 pa       0           +9.7      0         --       see record    b5dff4f
P12    lro_port    detailed route     8 passes      --          --        0         0        see record    b5dff4f
T16    lro_top     global placement   GPL-0304      --          --        --        --       see record    31f2741
T16b   lro_top     global placement   -151.7 core   -333.7      --        --        --       see record    65280f7
P13    lro_port    global placement   +114.7 pa     0           --        --        --       --            31a9e4f
P13    lro_port    clock tree         +37.6 pa      0           --        --        --       see record    31a9e4f
P14    lro_port    global placement   +111.8 pa     0           --        --        --       6,846         44411da
P14    lro_port    clock tree         +24.4 pa      0           --        --        --       see record    44411da
P14    lro_port    global route       -8.8 pa       --          met       0         --       see record    44411da
P14    lro_port    detailed route     stopped       --          --        0         13,698   see record    44411da
T17    lro_top     global placement   -35.2 core    -60.4       --        --        --       see record    042b8d7
P15    lro_port    global placement   +95.4 pa      0           --        --        --       6,846         645ced1
P15    lro_port    clock tree         +3.5 pa       0           +9.4      --        --       see record    645ced1
P15    lro_port    global route       +4.5 pa       0           +7.1      0         --       see record    645ced1
P15    lro_port    detailed route     7 passes      --          --        0         0        see record    645ced1
P15    lro_port    ECO                +0.7 pa       0           +10.0     --        0        see record    645ced1
P15    lro_port    final (SPEF)       +1.7 pa       0           +8.2      --        0        see record    645ced1
P15    lro_port    sign-off           +1.7 pa       0           +8.2      --        0        7,905         645ced1
P15s   lro_port    ECO                +0.7 pa       0           +10.0     --        0        see record    34b68ec
P15s   lro_port    final              -56.0 pa      -2,144.8    +8.4      --        0        see record    34b68ec
T18    lro_top     global placement   -1.8 core     -4.7        --        --        --       see record    645ced1
T18    lro_top     clock tree         -107.3 core   -297.2      +9.5      --        --       see record    645ced1
T18    lro_top     global route       -43.5 core    -387.4      -21.9     0         --       see record    645ced1
T19    lro_top     clock tree         -121.4 core   -10,907.2   +10.0     --        --       see record    8f9e905
T19    lro_top     global route       -72.6 core    -4,072.0    -17.7     0         --       see record    8f9e905
T19    lro_top     detailed route     stopped       --          --        --        240      see record    e8f1575
T20    lro_top     global placement   -274.3 core   -4,158.0    --        --        --       see record    c3808bb
T20    lro_top     clock tree         -384.8 core   -14,208.3   +9.6      --        --       see record    c3808bb
T20    lro_top     global route       -260.3 core   -6,265.0    -4.9      0         --       see record    c3808bb+
T20    lro_top     detailed route     stopped       --          --        --        36,751   see record    c3808bb+
T21    lro_top     global placement   +14.8 core    0           --        --        --       see record    9593ed4
T21    lro_top     clock tree         -63.8 core    -315.7      +10.0     --        --       see record    9593ed4
T21    lro_top     global route       -6.8 core     -8.8        -55.7     0         --       see record    9593ed4
T21    lro_top     detailed route     stopped       --          --        --        61,076   see record    9593ed4
T21    lro_top     detailed route     --            --          --        --        5        see record    b90c5c6
P16    lro_port    global placement   +117.9 pa     0           --        --        --       6,846         5fe7075
P16    lro_port    clock tree         +26.0 pa      0           +8.6      --        --       see record    5fe7075
P16    lro_port    global route       -7.8 pa       -8.4        +7.4      0         --       see record    5fe7075
P16    lro_port    detailed route     5 passes      --          --        0         0        see record    5fe7075
P16    lro_port    ECO                +1.7 pa       0           +10.0     --        0        see record    5fe7075
P16    lro_port    final (SPEF)       -7.7 pa       -7.7        +6.3      --        0        see record    5fe7075
P17    lro_port    global placement   +101.6 pa     0           --        --        --       6,846         d17edba
P17    lro_port    clock tree         +25.9 pa      0           +8.9      --        --       see record    d17edba
P17    lro_port    global route       +1.7 pa       0           +9.0      0         --       see record    d17edba
P17    lro_port    detailed route     7 passes      --          --        0         0        see record    d17edba
P17    lro_port    ECO                +6.8 pa       0           +10.0     --        0        see record    d17edba
P17    lro_port    final (SPEF)       +3.1 pa       0           +7.5      --        0        see record    d17edba
T22p   lro_top     global placement   -1,982 core   -14,850.8   --        --        --       see record    5fe7075+
T22    lro_top     global placement   -22.8 core    -22.8       --        --        --       see record    2fb61df
T22    lro_top     clock tree         -42.5 core    -280.1      -187.8    --        --       see record    2fb61df
T22    lro_top     global route       -62.6 core    -454.1      -153.5    0         --       see record    2fb61df
T22    lro_top     detailed route     stopped       --          --        --        --       see record    2fb61df
=====  ==========  =================  ============  ==========  ========  ========  =======  ============  =======

``pa`` is port_a, ``core`` the core clock and ``rst`` the resets' bound; the other clocks of these runs
are in their records. Hold is the worst hold slack over all clocks. Overflow
is the global route's total, and DRC the detailed router's violation count
after its last finished pass.
Area is the synthesized standard-cell area; the register files (702 um2 for
three) and the SRAMs come on top. A run's later stages keep its number when
they start from its saved database; the commit is that of the scripts that
made the stage. A sign-off row gives ``signoff run``'s own figures: setup at
SS in func_fast, hold as the worst of every mode and corner, DRC as the
markers of the router's checker run afresh on the final database, and area
as the final cell area.

Records
-------

- ``port_place.rst``: the partition's placement runs P1 to P3, from a
  timer sweep and FIFO write path 86 ps short to port_a met with 50 ps to
  spare.
- ``top_place.rst``: the top's placement runs T1 to T4, limited first by
  the ring writer and lane scheduler and then only by the masters' ready
  inputs.
- ``function.rst``: the bench, coverage and mutant runs of both levels.
- ``backend.rst``: clock trees, routing and final databases, runs P4, T6
  and T7 to T12.
- ``floorplan.rst``: the partition at four to one and the top re-derived
  from it, runs P8 and T13.
- ``closure.rst``: the ring output's gate, the ECO stage's lost wires and
  the partition's runs P9 to P12 with their ECOs; the top's runs T14 to
  T16.
- ``mends.rst``: the mends of record order, record fields, release
  credits, commands and ticks with the bench cases that show them, the
  checks mended beside them, and the runs on the mended RTL, P13 to P15,
  T17 and T18.

Pictures
--------

``pictures/lro_port_place.png`` (run P8) and ``pictures/lro_top_place.png``
(run T13) are made by ``make pictures``, which runs
``scripts/layout_picture.py`` on the placed databases. Cells are coloured by
the first level of their instance name, macros are dark and blockages grey.

``pictures/lro_port_final.png`` (run P8) and ``pictures/lro_top_final.png``
(run T11) are made by ``make final-pictures``, which runs
``scripts/gds_picture.py`` on the final GDS with the platform's layer colours
and shows the routing metals M2 to M9 alone; the kit's register files and
SRAMs have no layout and stay dark.
