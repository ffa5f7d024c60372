.. ============================================================================
.. area-recovery.rst : cell area of release 1.1 by cause
.. ============================================================================

=============
Area recovery
=============

1. Baseline
===========

Release 1.1 of Incheon-CTU holds 133,577 placed cells over its three
levels, four copies of ``ctu_port``, one ``ctu_sched`` and the top ``ctu``.
The routed layouts of the clean sign-off build of release 1.1 (commit
78848b2, ``final.def`` of each level with its ``synth.v``) were counted with
``scripts/cell_classes.tcl``, as ``make cell-classes`` runs it. The script
sorts cells into classes by master and by the instance names that the flow
and the router give them, sums the cell areas of the LEF views, follows
every chain of hold buffers back to what drives it and forward to the pins
that it feeds, and at the top groups the repair buffers by the partition or
die pin bus that their nets reach. Its reports are kept as
``runs/area-baseline-ctu_port.txt``, ``runs/area-baseline-ctu_sched.txt``
and ``runs/area-baseline-ctu.txt``. The hold repair and tie cell figures of
section 1.4 come from the stage logs of the same build.

1.1 Cells by class
------------------

The routed cells of each level are given in the table below by class. The
total counts the port four times. Flops are counted once, since the
floorplan swaps each synthesized flop for its scan twin. The top holds
eight reset synchronizer flops without a scan twin.

========================================  ========  ==========  ========  ==========
Class, routed                             Port      Scheduler   Top       All levels
========================================  ========  ==========  ========  ==========
Logic                                     13,814    8,719       7,645     71,620
Logic rebuilt by setup repair             733       100         148       3,180
Flops                                     5,765     4,130       1,350     28,540
Clock gates                               325       480         19        1,799
Clock buffers and inverters               229       71          123       1,110
Hold buffers                              1,913     3,408       918       11,978
Setup repair buffers and inverters        1,499     625         2,396     9,017
Slew, capacitance and wire repair         2         2           455       465
Port buffers                              286       1,118       2,153     4,415
Scan pipeline flops                       0         0           32        32
Spare cells                               62        31          31        310
Tie cells                                 267       17          5         1,090
Placed cells without taps and fill        24,895    18,701      15,275    133,556
Macros and partitions                     4         0           5         21
Placed cells                              24,899    18,701      15,280    133,577
Taps, apart                               1,781     836         4,881     12,841
========================================  ========  ==========  ========  ==========

The total with the 16 macros and the five partition instances is the
133,577 that ``make check-targets`` counts, and 133,556 without them, as in
the sign-off placement figures. Hold buffers and repair buffers together
are 21,460 cells, 16% of the total.

1.2 Area and utilization
------------------------

The table below gives the areas of each level in um2. Utilization is the
standard-cell area with taps, plus the macros, over the core area, which is
the bounding box of the rows. At the top the five partitions count as
macros. Fill and decap cells are left out.

=============================  ==========  ==========  ==========
Figure                         Port        Scheduler   Top
=============================  ==========  ==========  ==========
Standard cells without taps    4,286.5     2,891.1     1,876.0
Taps                           51.9        24.4        142.3
Standard cells with taps       4,338.4     2,915.5     2,018.3
Macros or partitions           1,123.6     0           47,153.8
Core                           10,177.4    5,520.8     59,692.0
Die                            10,396.6    5,567.2     60,399.7
Utilization                    53.67%      52.81%      82.38%
=============================  ==========  ==========  ==========

The utilizations are those of the sign-off runs of the same build
(``utilisation_pct`` of 53.668%, 52.809% and 82.376%), which ``make
check-targets`` reports for the partitions, so the script and the target
check agree. The standard cells of the four ports take 17,353.6 um2, the
scheduler 2,915.5 um2 and the top 2,018.3 um2, with taps.

1.3 Hold chains
---------------

A hold chain is a run of hold buffers from one driver. Its start is the
pin or cell that drives the first buffer, where port buffers and repair
buffers in between are passed over, so a chain behind a die pin's input
buffer starts at the die pin. Its end is the kind of pin that the last
buffers feed, and a chain that branches to more than one kind counts under
"several". The tables below give chains and, after the slash, the buffers
in them. No chain starts at a clock gate or at any other cell, and none
ends at a scan enable or a clock gate enable.

The port's chains are given in the table below.

======================  ========  ============  ========  =========  ========  ========  ==========
Start (port)            SI        D             Logic     Macro      Output    Several   All
======================  ========  ============  ========  =========  ========  ========  ==========
Input port              2/2       295/875       2/4       0/0        0/0       0/0       299/881
Flop Q                  163/176   0/0           14/14     0/0        0/0       2/4       179/194
Logic output            0/0       327/340       163/405   75/90      3/3       0/0       568/838
All                     165/178   622/1,215     179/423   75/90      3/3       2/4       1,046/1,913
======================  ========  ============  ========  =========  ========  ========  ==========

The scheduler's chains are given in the table below. It has no macros.

======================  ========  ============  ========  =========  ========  ========  ==========
Start (scheduler)       SI        D             Logic     Macro      Output    Several   All
======================  ========  ============  ========  =========  ========  ========  ==========
Input port              4/9       740/1,614     69/95     0/0        0/0       281/617   1,094/2,335
Flop Q                  97/98     0/0           0/0       0/0        0/0       0/0       97/98
Logic output            0/0       642/958       12/16     0/0        1/1       0/0       655/975
All                     101/107   1,382/2,572   81/111    0/0        1/1       281/617   1,846/3,408
======================  ========  ============  ========  =========  ========  ========  ==========

The top's chains are given in the table below, where the macro column
holds the partition inputs and a partition output is a start of its own.

======================  ========  ============  ========  =========  ========  ========  ==========
Start (top)             SI        D             Logic     Partition  Output    Several   All
======================  ========  ============  ========  =========  ========  ========  ==========
Input port              0/0       0/0           43/43     587/593    0/0       0/0       630/636
Partition output        0/0       13/26         162/164   0/0        8/8       0/0       183/198
Flop Q                  52/54     0/0           0/0       0/0        0/0       0/0       52/54
Logic output            0/0       15/30         0/0       0/0        0/0       0/0       15/30
All                     52/54     28/56         205/207   587/593    8/8       0/0       880/918
======================  ========  ============  ========  =========  ========  ========  ==========

The chains from input ports hold 881 of the port's 1,913 hold buffers and
2,335 of the scheduler's 3,408. At the top 593 buffers stand between die
pins and partition inputs, of which 420 chains end at the scheduler and 167
at the ports.

1.4 Hold repair and tie cells in the logs
-----------------------------------------

The table below gives the hold buffers that each repair call inserted, by
stage, from ``cts.log``, ``grt.log``, ``route.log`` and ``eco.log`` of
each level, with the ends that a repair call at a margin of 0 padded
although they met hold, which the router reports as met too narrowly for
coupling and variation, and the tie cells that placement added
(``place.log``). The sums agree with the routed hold buffers of section
1.1.

==================================  ==================  ==========  ==========
Figure                              Port                Scheduler   Top
==================================  ==================  ==========  ==========
Clock tree, per call                87, 1,163, 26       125, 3,005  659
Global route                        --                  --          259
Route, per call                     408, 229            154, 111    0
ECO round                           0                   13          --
Hold buffers inserted               1,913               3,408       918
Ends padded at a margin of 0        0                   769, 32     0
Tie cells added at placement        265                 16          4
==================================  ==================  ==========  ==========

The scheduler's padded ends are 769 in the route stage and 32 in the ECO
round. The clock tree step of the scheduler reported the following.

::

  [INFO RSZ-0046] Found 2033 endpoints with hold violations.
  [INFO RSZ-0032] Inserted 3005 hold buffers.

In its route stage the call at the 10 ps margin inserted 154 buffers,
and the call at a margin of 0 found no end below 0 and padded 769 ends that
met hold with 111 buffers. The port's placement gave each of the 256 write
mask pins of its four macros a tie cell of its own, 265 in all.

1.5 Top-level repeaters
-----------------------

A repeater is a setup repair buffer or a slew, capacitance or wire repair
cell at the top, 2,851 cells in all (2,396 and 455). Repeaters that share a
net form one tree, and the net group of a tree is the partition pin or die
pin bus that its nets reach, the driving side before ``>``. A side that
reaches no such pin is ``hub``, and a tree that reaches none at all is
``hub-internal``. Pins of the four ports are merged under ``u_port*``. The
table below gives the repeaters of each group and the routed wire of the
group's nets in um, by layer. Groups of fewer than 20 repeaters are summed
in one row, and each is listed in ``runs/area-baseline-ctu.txt``.

====================================================================  =========  ========  ========  ========  ========
Net group                                                             Repeaters     M2-M5        M6        M7       All
====================================================================  =========  ========  ========  ========  ========
``u_sched/port_tx_beat_data > u_port*/tx_beat_data``                        885    20,088    26,748    10,868    57,704
``u_port*/rx_beat_data > u_sched/port_rx_beat_data``                        677    13,040    30,038     5,591    48,669
``hub-internal``                                                            426    15,179     6,209       995    22,384
``hub > u_port*/cfg_preset_cycle, u_sched/cfg_preset_cycle``                132     1,554     4,326       631     6,511
``hub > die pin apb_prdata``                                                111     3,000     4,152       518     7,669
``hub > die pin scan_out``                                                   80     1,376     4,433       218     6,027
``hub > u_port*/scan_en, u_sched/scan_en``                                   77     2,396       417       177     2,991
``die pin apb_pwdata > hub``                                                 65     1,318     4,247       440     6,004
``die pin scan_in > hub``                                                    56     1,391     3,335       400     5,126
``u_port*/events > hub``                                                     30       825     1,781       359     2,965
``hub > u_port*/cfg_preset_domain, u_sched/cfg_preset_domain``               28       232     1,134       257     1,624
``u_port*/seq_halt > hub``                                                   23       532     1,249       436     2,217
``u_sched/port_pop_domain > u_port*/pop_domain``                             23       503       905       330     1,738
``hub > u_port*/rst_n, u_sched/rst_n``                                       23       580       397       172     1,150
``die pin apb_paddr > hub``                                                  23       239     1,704       187     2,130
``u_port*/holds > u_sched/port_holds``                                       21       557     1,074       112     1,742
``u_sched/port_credit_take_domain > u_port*/credit_take_domain``             21       530       920       223     1,673
``u_port*/credit_avail > u_sched/port_credit_avail``                         20       473       981       117     1,571
25 other groups, under 20 each                                              130     2,784     5,502     1,136     9,422
All                                                                       2,851    66,599    99,550    23,167   189,316
====================================================================  =========  ========  ========  ========  ========

The transmit and receive beat buses between the scheduler and the ports
hold 1,562 of the 2,851 repeaters and 106,373 um of the 189,316 um of
repeated wire, most of it on M6. The PHY, fabric and domain enable pins are
wired straight to the partition pins beneath them and have no repeater.

1.6 Not counted
---------------

The counts rest on ``final.def`` of each level, read with the LEF views of
the build. Fill, decap and tap cells are left out of the routed classes. At
the top the partitions are counted as one instance each, and their cells in
the port and scheduler rows. Wire length is taken from the routed wires of
the DEF, between the centre points of each path, and leaves out vias and
pin extensions, which the database adds to its own length (0.1% more
over all nets of the top).
Hold chains are classed by the pins of the routed netlist, not by timing
paths, so a chain's start is the cell that drives it, and no slack is
given for it. No layout was built or changed for this section, and no
sign-off was run.
