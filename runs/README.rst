.. ============================================================================
.. README.rst : implementation runs
.. ============================================================================

=====================
Implementation runs
=====================

1. Runs
=======

Each run of the partition flow that decided something is listed in the
table below, with a record of its own where it changed the flow. Slack is at
the slow corner (SS, 0.63 V, 100 C) with the partition SDC in func mode, the
derates and scan flops and clock gates in place. Before the clock tree the
clocks are ideal, so hold is only indicative. Cells are placed instances
without taps, and area is their cell area in um2, without taps and macros.
Overflow and DRC count are given once the design is routed. From the clock
tree on, slack is the worst over the slow and fast corners on the layout
tool's own timer, on estimated wires up to global route and on extracted
wires after it. Rows named signoff or grid give the sign-off command's
figures, each corner timed on its own. Early runs had no commit, so their
Commit column gives the first digits of the SHA-256 of the RTL files under
the partition's top where it was recorded, or nothing. The RTL was still
being written during those runs. The rows named signoff-pass are the whole
sign-off runs of the layouts built by commit d42eb53, all three SIGNOFF
PASS; the RTL commit after it removes only assertions, so every netlist and
layout is the same. Rows of level ``ctu`` are runs of the top, timed with the
partitions by their views, and the row ``flat`` is the timing across both
levels, with setup at SS and hold the worst over SS, TT and FF. The rows
named clean-310d7da come from the clean ``make signoff`` of commit
310d7da (record ``signoff-310d7da.rst``); from it on every row names the
commit of its RTL and flow, and the rows named clean-310d7da-eco are the
sign-off runs of the same clean run after the MBIST scramble ECO. The rows
named sched-margin were built from commit 922dc54 with the scheduler's core
margins of record ``sched-utilization.rst``. The rows named signoff-release
and release-eco come from the clean ``make signoff`` of commit 94427ae
(record ``signoff-release.rst``), before and after the ECO. The rows named
gate-icgx1 and gate-sized are the port's builds with the macro clock gates
at the size that synthesis gave them and at the size that the tree stage
chooses (record ``power-recovery.rst``), and the rows named signoff-1.1 and
release-1.1-eco come from the clean ``make signoff`` of commit 78848b2
(record ``signoff-release-1.1.rst``), before and after the ECO. The rows
named area-* are the development builds of record ``area-recovery.rst``,
one after the other at 8 threads a partition, with the changes in the
working tree before the commit named, and the rows named signoff-1.2 and
release-1.2-eco come from the clean ``make signoff`` of commit 25eb4b9,
the ECO rows from the whole runs repeated on its build at commit 0922d11
(record ``signoff-release-1.2.rst``). The rows named release-1.3 are the
routed top of the release build of commit ddd480d, with the flat timing of
its clean run, and the rows named lanes-hold and lanes-plain are the tops
with the PHY pins in lane order of record ``ctu-phy-lanes.rst``, built
on the partitions of release 1.3. The rows named rel14-1 to rel14-3 are
the development builds of release 1.4 at the commits named (record
``release-1.4.rst``); rel14-3-balance judged the partition clock balance
at the slow and the fast corner, and rel14-3-resize sized the buffers of
the long PHY inputs back to ``BUFx4`` after global placement, and neither
was kept. The rows named release-1.4 come from the clean ``make signoff``
of commit e82ef9c, whose top missed its cell target, and of commit
05693b6, the release; the partitions' final rows give the flow's own
timer, against which sign-off measured +24.3 and +22.5 ps of setup and
+9.1 and +10.1 ps of hold.

==================  =======  =========  =======  ======  ======  =======  ========  ====  =====  ========
Run                 Commit   Level      Stage    WNS ps  TNS ps  Hold ps  Overflow  DRC   Cells  Area um2
==================  =======  =========  =======  ======  ======  =======  ========  ====  =====  ========
place-norepair      --       ctu_port   placed   -26.3   -37.0   -6.9     --        --    24281  4162.1
place-norepair      --       ctu_sched  placed   -9.4    -15.6   -6.5     --        --    14155  2458.5
place-repair        --       ctu_port   placed   35.3    0.0     -6.9     --        --    24244  4175.8
place-repair        --       ctu_sched  placed   43.4    0.0     -6.5     --        --    14151  2462.9
cts-trial           --       ctu_port   cts      1.1     0.0     -2.5     --        --    24781  4243.9
cts-trial           --       ctu_sched  cts      15.7    0.0     10.1     --        --    15895  2602.9
place-no-dont-use   --       ctu_port   placed   -13.1   -13.1   -6.8     --        --    24002  4166.8
place-dont-use      --       ctu_port   placed   33.9    0.0     -6.9     --        --    24056  4305.6
place-first         b25feb   ctu_port   placed   35.5    0.0     -6.9     --        --    24071  4302.0
place-first         bd9b87   ctu_sched  placed   42.5    0.0     -6.8     --        --    14187  2465.3
cts-second          --       ctu_port   cts      -1.1    -6.5    7.3      --        --    24772  4394.6
cts-second          bd9b87   ctu_sched  cts      13.8    0.0     10.1     --        --    16875  2712.0
cts-macro-leaf      --       ctu_port   cts      -11.5   -31.6   6.7      --        --    24282  4185.7
cts-macro-buffer    --       ctu_port   cts      -6.7    -26.3   7.4      --        --    23851  4157.0
cts-release         --       ctu_port   cts      3.6     0.0     2.4      --        --    23715  4145.4
route-pins          --       ctu_port   groute   -21.1   -70.6   0.6      17        --    23715  4145.4
cts-depth-8         --       ctu_port   cts      -2.5    -7.3    -2.2     --        --    24333  4195.6
route-offtrack      --       ctu_port   groute   1.4     0.0     -1.0     0         --    24811  4229.7
route-via-in-pin    --       ctu_port   groute   2.7     0.0     3.9      0         7     24775  4243.5
route-clean         --       ctu_port   routed   13.1    0.0     5.3      0         0     25126  4277.3
route-clean         --       ctu_sched  routed   8.1     0.0     8.7      0         0     18584  2827.3
signoff-port-1      --       ctu_port   final    36.0    0.0     7.6      0         0     25126  4277.3
signoff-port-2      --       ctu_port   final    29.4    0.0     9.4      0         0     25124  4272.7
final-chain-coarse  --       ctu_sched  final    9.2     0.0     6.9      0         0     17808  2775.3
final-chain-trim    --       ctu_sched  final    9.2     0.0     9.7      0         0     17893  2783.0
grid-straps-only    --       ctu_port   final    32.7    0.0     9.4      0         0     25124  4272.7
grid-stacks         --       ctu_port   final    26.9    0.0     8.9      0         0     25408  4296.9
route-stacks-1      --       ctu_port   routed   -7.0    -22.7   0.8      0         40    25408  4296.9
final               --       ctu_port   final    -5.7    -20.6   1.0      0         0     25438  4307.1
final               --       ctu_sched  final    6.5     0.0     8.5      0         0     18140  2797.4
signoff-full        --       ctu_port   final    28.4    0.0     9.5      0         0     25438  4307.1
signoff-full        --       ctu_sched  final    24.0    0.0     8.8      0         0     18140  2797.4
ctu-place-5-first   --       ctu        placed   -57.9   -57.9   26.3     --        --    14401  --
ctu-place-5         --       ctu        placed   89.2    0.0     26.5     --        --    14305  --
ctu-route-offtrack  --       ctu        routed   --      --      --       4         2127  --     --
ctu-route-ontrack   --       ctu        routed   9.7     0.0     10.8     7         0     15238  1840.7
ctu-route-grownobs  --       ctu        routed   --      --      --       --        74    --     --
ctu-balance         --       ctu        placed   85.8    0.0     37.2     --        --    13940  1707.2
ctu-balance         --       ctu        cts      20.4    0.0     2.3      --        --    13872  1693.3
ctu-balance         --       ctu        groute   20.1    0.0     2.5      1         --    14581  1753.9
ctu-balance         --       ctu        routed   31.8    0.0     4.9      1         0     14581  1753.9
ctu-balance         --       ctu        flat     29.7    0.0     0.7      --        --    --     --
ctu-signoff-1       --       ctu        signoff  36.8    0.0     6.7      --        --    14581  1753.9
ctu-final           --       ctu        placed   73.6    0.0     34.2     --        --    14079  1743.3
ctu-final           --       ctu        cts      7.8     0.0     0.9      --        --    14746  1750.8
ctu-final           --       ctu        groute   -28.6   -63.2   10.9     1         --    15888  1873.6
ctu-final           --       ctu        routed   7.2     0.0     13.9     1         0     15888  1873.6
ctu-final           --       ctu        flat     2.6     0.0     8.5      --        --    --     --
ctu-signoff-2       --       ctu        signoff  0.7     0.0     13.6     --        --    15888  1873.6
util-place          --       ctu_port   placed   34.2    0.0     1.3      --        --    22384  4007.3
util-cts            --       ctu_port   cts      5.7     0.0     5.3      --        --    24382  4208.8
util-route-pin      --       ctu_port   routed   5.0     0.0     5.0      0         3     25335  4283.8
util-route          --       ctu_port   groute   4.6     0.0     4.6      0         --    25385  4283.7
util-route          --       ctu_port   routed   5.8     0.0     4.7      0         0     25385  4283.7
signoff-util-1      --       ctu_port   final    33.3    0.0     8.9      0         0     25385  4283.7
util-final          --       ctu_port   final    7.4     0.0     7.3      0         0     25417  4286.1
signoff-util        --       ctu_port   final    32.1    0.0     8.9      0         0     25417  4286.1
util-place          --       ctu_sched  placed   41.1    0.0     5.3      --        --    14627  2432.4
util-cts            --       ctu_sched  cts      12.6    0.0     6.1      --        --    17761  2709.0
util-route          --       ctu_sched  groute   8.4     0.0     10.1     0         --    18183  2748.2
util-route          --       ctu_sched  routed   5.7     0.0     8.9      0         0     18183  2748.2
util-final          --       ctu_sched  final    5.2     0.0     8.9      0         0     18202  2750.0
signoff-util        --       ctu_sched  final    31.6    0.0     8.5      0         0     18202  2750.0
ctu-util-1          --       ctu        routed   35.7    0.0     6.8      0         0     14349  1675.5
ctu-util-1          --       ctu        flat     35.0    0.0     8.9      --        --    --     --
ctu-util-2          --       ctu        routed   40.6    0.0     11.6     0         0     14937  1712.5
ctu-util-2          --       ctu        flat     37.1    0.0     8.9      --        --    --     --
ctu-signoff-util-1  --       ctu        signoff  40.9    0.0     10.9     --        --    14937  1712.5
ctu-util            --       ctu        placed   55.1    0.0     35.3     --        --    14039  1699.2
ctu-util            --       ctu        cts      8.2     0.0     10.0     --        --    13990  1654.5
ctu-util            --       ctu        groute   2.2     0.0     11.0     0         --    15086  1748.6
ctu-util            --       ctu        routed   32.1    0.0     7.6      0         0     15086  1748.6
ctu-util            --       ctu        flat     32.1    0.0     7.6      --        --    --     --
ctu-signoff-util    --       ctu        signoff  40.6    0.0     7.6      --        --    15086  1748.6
signoff-pass        d42eb53  ctu_port   signoff  32.1    0.0     8.9      0         0     25417  4286.1
signoff-pass        d42eb53  ctu_sched  signoff  31.6    0.0     8.5      0         0     18202  2750.0
signoff-pass        d42eb53  ctu        signoff  40.6    0.0     7.6      0         0     15086  1748.6
clean-310d7da       310d7da  ctu_port   signoff  21.0    0.0     9.0      0         0     24759  4256.5
clean-310d7da       310d7da  ctu_sched  signoff  21.1    0.0     9.8      0         0     18702  2868.2
clean-310d7da       310d7da  ctu        signoff  51.7    0.0     10.2     0         0     16293  1881.1
clean-310d7da       310d7da  ctu        flat     45.5    0.0     9.6      --        --    --     --
clean-310d7da-eco   310d7da  ctu_port   signoff  21.8    0.0     9.0      0         0     24759  4256.5
clean-310d7da-eco   310d7da  ctu        signoff  51.7    0.0     10.2     0         0     16293  1881.1
clean-310d7da-eco   310d7da  ctu        flat     36.8    0.0     9.6      --        --    --     --
sched-margin-row    922dc54  ctu_sched  final    --      --      --       0         0     18963  2889.2
sched-margin-none   922dc54  ctu        routed   --      --      --       --        4535  --     --
sched-margin-ends   922dc54  ctu_sched  signoff  34.3    0.0     9.4      0         0     18699  2890.8
sched-margin-ends   922dc54  ctu        signoff  33.5    0.0     10.2     0         0     16242  1903.2
sched-margin-ends   922dc54  ctu        flat     28.0    0.0     9.5      --        --    --     --
signoff-release     94427ae  ctu_port   signoff  21.0    0.0     9.0      0         0     24759  4256.5
signoff-release     94427ae  ctu_sched  signoff  34.3    0.0     9.4      0         0     18699  2890.8
signoff-release     94427ae  ctu        signoff  33.5    0.0     10.2     0         0     16242  1903.2
signoff-release     94427ae  ctu        flat     28.0    0.0     9.5      --        --    --     --
release-eco         94427ae  ctu_port   signoff  21.8    0.0     9.0      0         0     24759  4256.5
release-eco         94427ae  ctu        signoff  33.5    0.0     10.2     0         0     16242  1903.2
release-eco         94427ae  ctu        flat     28.0    0.0     9.5      --        --    --     --
gate-icgx1          --       ctu_port   cts      -1.1    -1.1    3.4      --        --    25617  4347.2
gate-sized          6d83762  ctu_port   cts      1.4     0.0     4.0      --        --    24257  4230.6
gate-sized          6d83762  ctu_port   signoff  38.1    0.0     9.1      0         0     24895  4286.5
signoff-1.1         78848b2  ctu_port   signoff  38.1    0.0     9.1      0         0     24895  4286.5
signoff-1.1         78848b2  ctu_sched  signoff  34.0    0.0     9.4      0         0     18701  2891.1
signoff-1.1         78848b2  ctu        signoff  84.1    0.0     11.5     0         0     15275  1876.0
signoff-1.1         78848b2  ctu        flat     25.9    0.0     9.2      --        --    --     --
release-1.1-eco     78848b2  ctu_port   signoff  37.9    0.0     9.1      0         0     24895  4286.5
release-1.1-eco     78848b2  ctu        signoff  84.1    0.0     11.5     0         0     15275  1876.0
release-1.1-eco     78848b2  ctu        flat     25.9    0.0     9.2      --        --    --     --
area-ties           f996b72  ctu_port   final    --      --      --       --        --    24552  4254.5
area-ties           f996b72  ctu_sched  final    --      --      --       --        --    18356  2842.7
area-die-hold       f996b72  ctu_port   final    --      --      --       --        --    24225  4228.7
area-die-hold       f996b72  ctu_sched  final    -9.1    --      1.8      --        --    17267  2763.6
area-outline        6f3e0f8  ctu_port   final    7.1     0.0     8.1      --        --    23707  4192.4
area-outline        6f3e0f8  ctu_sched  final    5.1     0.0     8.4      --        --    17716  2794.6
area-outline        4806261  ctu        flat     -11.1   -70.3   10.6     --        --    --     --
area-phy-hold       25eb4b9  ctu        routed   16.2    0.0     11.3     3         0     14598  1790.2
area-phy-hold       25eb4b9  ctu        flat     11.8    0.0     8.2      --        --    --     --
signoff-1.2         25eb4b9  ctu_port   signoff  33.6    0.0     9.5      0         0     23724  4194.3
signoff-1.2         25eb4b9  ctu_sched  signoff  29.4    0.0     6.0      0         0     17666  2798.2
signoff-1.2         25eb4b9  ctu        signoff  12.8    0.0     11.0     0         0     14598  1790.2
signoff-1.2         25eb4b9  ctu        flat     11.8    0.0     8.2      --        --    --     --
release-1.2-eco     0922d11  ctu_port   signoff  32.7    0.0     9.5      0         0     23724  4194.3
release-1.2-eco     0922d11  ctu        signoff  12.8    0.0     11.0     0         0     14598  1790.2
release-1.2-eco     0922d11  ctu        flat     12.0    0.0     8.2      --        --    --     --
release-1.3         ddd480d  ctu        routed   27.5    0.0     10.0     0         0     14525  1803.2
release-1.3         ddd480d  ctu        flat     31.2    0.0     9.3      --        --    --     --
lanes-hold          604c20d  ctu        routed   23.5    0.0     11.4     13        0     16024  1924.7
lanes-hold          604c20d  ctu        flat     33.7    0.0     9.3      --        --    --     --
lanes-plain         0733ca4  ctu        routed   33.0    0.0     10.4     3         0     14887  1816.3
lanes-plain         0733ca4  ctu        flat     33.0    0.0     9.3      --        --    --     --
rel14-1             242dbb4  ctu_port   final    5.2     0.0     --       --        0     23920  --
rel14-1             242dbb4  ctu_sched  final    8.8     0.0     8.7      --        0     13987  2169.2
rel14-1             242dbb4  ctu        routed   -5.3    -10.0   9.6      --        0     14972  1836.4
rel14-2             479443a  ctu_sched  final    -1.1    -1.2    8.3      --        0     14028  2173.3
rel14-2             479443a  ctu        routed   35.1    0.0     --       --        0     14506  --
rel14-2             479443a  ctu        flat     16.5    0.0     9.2      --        --    --     --
release-1.4         e82ef9c  ctu_port   final    10.9    0.0     -0.7     --        0     23914  4210.2
release-1.4         e82ef9c  ctu_sched  final    -1.1    -1.2    8.3      1         0     14028  2173.3
release-1.4         e82ef9c  ctu        routed   41.4    0.0     10.6     3         0     14925  1821.6
release-1.4         e82ef9c  ctu        flat     27.0    0.0     9.2      --        --    --     --
release-1.4         e82ef9c  ctu        signoff  46.1    0.0     11.6     --        0     14925  1821.6
rel14-3-balance     402b7c4  ctu        routed   49.2    0.0     9.7      6         0     14557  1803.4
rel14-3-resize      402b7c4  ctu        routed   33.8    0.0     10.3     --        0     14649  --
rel14-3             402b7c4  ctu        routed   35.3    0.0     10.0     10        0     14564  1792.6
rel14-3             402b7c4  ctu        flat     27.0    0.0     9.2      --        --    --     --
release-1.4         05693b6  ctu_port   final    10.9    0.0     -0.7     --        0     23914  4210.2
release-1.4         05693b6  ctu_sched  final    -1.1    -1.2    8.3      1         0     14028  2173.3
release-1.4         05693b6  ctu        routed   35.3    0.0     10.0     10        0     14564  1792.6
release-1.4         05693b6  ctu        flat     27.0    0.0     9.2      --        --    --     --
release-1.4         05693b6  ctu        signoff  41.2    0.0     10.7     --        0     14564  1792.6
==================  =======  =========  =======  ======  ======  =======  ========  ====  =====  ========

2. Records
==========

The records below explain the runs that changed the flow.

=============================  ================================================
Record                         Subject
=============================  ================================================
``place-pins-on-straps.rst``   pins placed on the M5 and M3 supply straps
``place-repair.rst``           output ports short of their 20% share
``place-dont-use.rst``         dont-use cells brought in by repair
``place-first.rst``            first placement of both partitions
``cts-port.rst``               macro clocks, release outputs and tree depth
``route-port.rst``             inner pins, macro pin access, layer cuts
``clock-insertion.rst``        scheduler insertion delay against the port's
``signoff-first.rst``          first sign-off runs of the routed partitions
``grid-port.rst``              static drop of the port's power grid
``ctu-place-5.rst``            new strip and scan pipeline flops at the top
``ctu-route-1.rst``            first routes of the top, tracks and abstracts
``ctu-cts-2.rst``              top clock trunk and partition balance
``ctu-signoff-1.rst``          sign-off of the routed top and flat timing
``rebuild-utilization.rst``    rebuild of every level for the utilization
``cell-growth.rst``            routed cells by class and the growth's causes
``ir-flat-port.rst``           the top's drop with one port flat (not run)
``rebuild-review.rst``         rebuild after the review of the first full pass
``eco-mbist.rst``              MBIST row check before and after the scramble
``eco-port.rst``               the scramble ECO on the routed port
``signoff-310d7da.rst``        clean sign-off run of commit 310d7da
``sched-utilization.rst``      scheduler core within its fixed outline
``signoff-release.rst``        clean sign-off run of release 1.0
``power-recovery.rst``         queue macro clocks gated by access
``signoff-release-1.1.rst``    clean sign-off run of release 1.1
``area-recovery.rst``          area recovery of release 1.2 at its causes
``signoff-release-1.2.rst``    clean sign-off run of release 1.2
``release-1.3.rst``            reported errors in place of silent ones, release 1.3
``ctu-phy-lanes.rst``          PHY pins in lane order under the mirrored ports
``release-1.4.rst``            three faults at the pins repaired, release 1.4
=============================  ================================================

The sign-off summaries of the clean run of release 1.4 (commit 05693b6) are kept in
``signoff-ctu_port.txt``, ``signoff-ctu_sched.txt``, ``signoff-ctu.txt``
(the top), ``signoff-ctu_port_eco.txt`` and ``signoff-ctu_eco.txt``, and the layout
pictures in ``ctu_port-layout.png``, ``ctu_sched-layout.png`` and
``ctu-layout.png`` (the top).
Those of the first cut of release 1.4 (commit e82ef9c) are the same files
at commit 319c6ea, those of release 1.3 at commit 3489021, those of
release 1.1 at commit f996f76, and those of release 1.0 at commit 3bde54a.
