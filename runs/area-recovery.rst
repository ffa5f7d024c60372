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

2. Changes
==========

Each change was judged on a build of the partitions to their routed and
repaired layout (``make ctu_port-eco ctu_sched-eco``, 8 threads a level),
and the last three also on the top and on flat timing. The table at the
end of this section gives the counts after each build.

2.1 Hold passes at a margin of 0
--------------------------------

The clock tree and route stages of both partitions ran a second hold repair
at a margin of 0 after the one at 10 ps. Its only purpose was the ``holds``
window ends of the port, which a margin of 10 ps cannot reach without
breaking setup. In release 1.1 that call found only those four ends below
0 in the port and none in the scheduler, could mend none of them, and
padded ends that met hold already: 229 buffers in the port's route stage
and 111 in the scheduler's, for 769 ends. The window step
(``flow/common/port_windows.tcl``) sizes the four ``holds`` ends after the
margin pass in both stages, so both calls were removed. The ECO round's
call at a margin of 0 stays, since it mends real misses on extracted wires
(13 buffers in the scheduler in release 1.1).

2.2 Tie cells
-------------

Placement's repair gave each of the 256 write mask pins of the port's four
macros a tie cell of its own. The kit's tie cells carry no capacitance,
fanout or transition limit, and a write mask pin loads 5 fF. The place
stage now ties the constant pins of each macro in groups of 16 adjacent
pins, 2.2 um of the pin edge, to one tie cell beside the group, on a net
held with dont_touch so that repair keeps it whole
(``flow/common/macro_ties.tcl``). The port's tie cells fell from 267 to 27,
of which 16 serve the macros.

With these two changes alone the port had 24,556 routed cells (hold
buffers 1,913 to 1,741) and the scheduler 18,356 (3,408 to 3,057).

2.3 Minimum budgets
-------------------

The partition inputs' minimum input delays of 0 were replaced by the
derived budgets of the implementation plan, section "Minimum budgets"
(``scripts/partition_budgets.py``). The first derivation took a die pin's
budget from the top's ``BUFx4`` input buffer and the measured clock
difference between the top's reference and a partition's registers, 26.0
to 30.9 ps at FF on the top of release 1.1 (bound 35 ps), less the hold
uncertainty, which gave -26 ps on the PHY and fabric inputs. That is what
those inputs really see: on the routed top of release 1.1 a fabric input
arrived 13.9 ps before the scheduler's mean clock, against the budget of
0 that the scheduler had assumed, and the top padded 587 die-pin nets
against the views' hold arcs. Built with -26 ps, the scheduler needed
4,709 hold buffers and filled its outline of the RTL freeze to 54.8%, out
of its band of 52% +/- 1, and the port 1,988.

The hold delay was therefore put where it serves every register behind
a pin once. Each partition enters a die input through ``HB4xp67`` (33.8 ps
at FF, against 12.8 ps for ``BUFx2``), and the top feeds each PHY input
through one too, which lifts the port's budget to -11 ps. With the top's
hold buffer also on the fabric inputs, flat setup at SS missed by 11.1 ps
on them (``fab_out_ready[0]``, top hold buffer 106.9 ps), since the
scheduler's own hold buffer already spends part of the fabric budget. The
fabric inputs keep the top's ``BUFx4`` and the -26 ps budget, and the
scheduler's 30 ps repair margin on ``fab_out_ready`` and the fabric
fields, which the budget now carries, was removed. The port's PHY input
budget grew to 440 ps for the top's hold buffer.

A review of the changed plan (design review, H-1 to H-3) found the
partitions' maximum budgets on die pins short of the top's cells at SS,
by up to 29 ps on the PHY inputs. A build with them raised (PHY 470 and
400 ps, fabric 500 and 510 ps, ``dom_en`` 610 ps) synthesized both
partitions anew and came out with 2,034 hold buffers in the port and
3,391 in the scheduler, which filled its outline to 54.2% and missed setup
by 8.7 ps on ``port_tx_beat_data``. Most of the new hold chains ran
between the partitions' own registers, where the budgets do not reach,
so the trial shows how far a new synthesis moves the repair. The budgets
of release 1.1 stay, and the shortfall is stated in the plan.

A first check of the derived budgets against flat timing failed by 2.1 ps
on ``port_credit_avail``, because a view's clock-to-output arc carries no
derate. The early derate is now taken on the whole arc. Partition to
partition budgets came out between -6 and +15 ps, so they save little;
the hold chains at partition inputs are mostly at the die inputs.

2.4 Die pin buffers
-------------------

Each partition view listed the cell behind every pin, and a top was built
that left without its buffer every die output that a partition inverter
drives (1,036 pins: ``phyN_tx_data``, ``fab_out_*``, ``fab_in_ready``,
``dom_en``), which took the top's port buffers from 2,153 to 1,136. The
sign-off command's ``electrical`` group failed on it (``--only
slack,electrical,sdc,clocks``, development build of commit 4806261)::

  fail port_buffers: 1036 ports meet logic with no buffer or pad between: dom_en[0], dom_en[1], dom_en[2], dom_en[3], fab_in_ready[0] and 1031 more
  fail slew/func/SS: 19 pins over; worst u_sched/fab_out_data[30] 0.3458 ns (at most 0.32)

The command counts a partition's output inverter as logic, and an
``INVx1`` of the scheduler could not drive the die pin's 10 fF. Every die
output has its buffer again, and the view's list of cells went with it.
The die inputs keep theirs too (section 2.3), so no die pin buffer was
removed. The same run found the top's hold at TT missed by 16.2 ps on 269
fabric input paths (``fab_in_data[447]`` worst), with SS and FF met,
because the top's tree and the partitions' trees scale apart between the
corners and the top repaired hold at SS and FF only. The top's clock tree
stage now repairs hold at TT as well.

With the output buffers back, the top's hold repair at global route
padded 1,038 ends, almost all of them on the paths from the ports to the
PHY outputs, which leave the port ahead of the top's reference by the
same spread as a die input arrives. A PHY output's buffer at the die pin
is now the hold buffer ``HB4xp67`` as well, which took the top's hold
buffers from 1,109 to 123. On the fabric outputs it missed setup by
114.7 ps at ``fab_out_data``, so they keep ``BUFx4``.

A top that also held the plain buffers on the fabric inputs at ``BUFx4``,
so that repair could not speed what the scheduler's budget counts, missed
setup by 52.6 ps at global route on ``fab_out_ready[1]``, and its repair
added 1,134 buffers and then 1,308 hold buffers without closing it. Repair
sizes those buffers again, and the budget check measures the arrival
through the buffer that it chose.

2.5 Top repeaters
-----------------

The top's setup repair and slew repair cells stay at 2,891 (2,851 in
release 1.1), 20% of the top. As in release 1.1 the two beat buses between
the scheduler and the ports hold half of them, 1,445 repeaters on 1,024
nets whose routed wires average 104 um, most of it on M6. Such a net
crosses up to two ports' width in the 20% of the cycle that the partition
budgets leave the top-level wire, so the repeaters follow from the
floorplan and the budget split, and none was removed. Setup repair also
put a ``BUFx2`` behind the top's hold buffer on 34 PHY inputs of each
port, 136 in all, which the hold buffers of section 2.3 cost.

2.6 Counts after each change
----------------------------

The table below gives the routed cells (hold buffers in parentheses) and
routed utilization of each build. The builds are those of the development
build folder, one after the other, at commits before 4806261 with the
changes of this section in the working tree.

============================================  =================  =================  =================
Build                                         Port               Scheduler          Top
============================================  =================  =================  =================
Release 1.1 (baseline)                        24,899 (1,913)     18,701 (3,408)     15,280 (918)
Hold passes and tie cells                     24,556 (1,741)     18,356 (3,057)     --
Budgets, die pins -26 ps                      24,793 (1,988)     20,043 (4,709)     --
                                              53.6%              54.8%
Hold buffers at die inputs, fixed outlines    24,229 (1,655)     17,267 (1,902)     --
                                              53.1%              50.5%
Outlines at target, top hold buffers on all   23,711 (1,220)     17,716 (2,330)     14,466 (172)
die inputs                                    53.7%              52.5%
Fabric inputs on BUFx4, derated view arcs     23,728 (1,263)     17,666 (2,298)     13,581 (137)
                                              53.7%              52.6%
Maximum budgets raised (not kept)             24,723 (2,034)     18,887 (3,391)     --
                                              54.6%              54.2%
Die outputs buffered again, hold at TT        23,728 (1,263)     17,666 (2,298)     15,492 (1,109)
Hold buffers on the PHY outputs               23,728 (1,263)     17,666 (2,298)     14,603 (123)
============================================  =================  =================  =================

3. Outlines
===========

Each partition's core is now sized from its synthesized cells at the
sizing utilization that the measured growth takes to its target
(implementation plan, section 2.1), 50.7% in the port and 45.6% in the
scheduler. The outlines of the RTL freeze stay limits and are ceilings.
The top's floorplan, pins, bumps and the supply pieces of the partition
abstracts follow by the scripts' queries.

============================  ========================  ========================
Outline                       Release 1.1               Release 1.2
============================  ========================  ========================
Port die                      105.786 x 98.280 um       103.950 x 98.280 um
Port die area                 10,396.6 um2              10,216.2 um2
Scheduler die                 85.914 x 64.800 um        83.538 x 64.800 um
Scheduler die area            5,567.2 um2               5,413.3 um2
Strip                         545.616 x 110.700 um      536.544 x 110.700 um
Strip aspect ratio            4.93:1                    4.85:1
Top die area                  60,399.7 um2              59,395.4 um2
============================  ========================  ========================


4. Results
==========

The layouts of commit 25eb4b9 were counted as in section 1
(``runs/area-1.2-ctu_port.txt``, ``runs/area-1.2-ctu_sched.txt`` and
``runs/area-1.2-ctu.txt``). The clean sign-off build of that commit gave
the same ``final.def`` of every level to the byte. The table below gives
the routed classes beside those of release 1.1.

========================================  =================  =================  =================
Class, routed (1.2, with 1.1)             Port               Scheduler          Top
========================================  =================  =================  =================
Logic and logic rebuilt by repair         14,367 (14,547)    8,816 (8,819)      7,835 (7,793)
Flops and clock gates                     6,090 (6,090)      4,610 (4,610)      1,369 (1,369)
Clock buffers and inverters               244 (229)          89 (71)            132 (123)
Hold buffers                              1,263 (1,913)      2,298 (3,408)      123 (918)
Setup repair buffers and inverters        1,382 (1,499)      681 (625)          2,409 (2,396)
Slew, capacitance and wire repair         3 (2)              6 (2)              482 (455)
Port buffers                              286 (286)          1,118 (1,118)      2,180 (2,153)
Spare, tie and scan pipeline cells        89 (329)           48 (48)            68 (68)
Placed cells                              23,724 (24,895)    17,666 (18,701)    14,598 (15,275)
Standard cells with taps, um2             4,246.3 (4,338.4)  2,822.6 (2,915.5)  1,932.6 (2,018.3)
Die, um2                                  10,216.2           5,413.3            59,395.4
                                          (10,396.6)         (5,567.2)          (60,399.7)
Utilization                               53.7% (53.7%)      52.6% (52.8%)      82.1% (82.4%)
========================================  =================  =================  =================

With the 16 macros and the five partition instances the levels hold
127,181 cells by the project's count, against 133,577 in release 1.1 and
the 128,000 of this release. The hold chains by the kind of their start
are given in the next table, as chains and buffers.

=====================  ==================  ==================  ==================
Start (1.2, with 1.1)  Port                Scheduler           Top
=====================  ==================  ==================  ==================
Input port             267/538 (299/881)   961/1,743           0/0 (630/636)
                                           (1,094/2,335)
Flop output            163/182 (179/194)   65/65 (97/98)       48/54 (52/54)
Logic output           375/543 (568/838)   444/490 (655/975)   21/45 (15/30)
Partition output       --                  --                  10/24 (183/198)
All                    805/1,263           1,470/2,298         79/123 (880/918)
                       (1,046/1,913)       (1,846/3,408)
=====================  ==================  ==================  ==================

The hold buffers fell by 650 in each port, 1,110 in the scheduler and 795
at the top. The scheduler's input chains are now mostly on its fabric
inputs, whose budget of -26 ps the hold buffer inside the scheduler
serves once for each pin. The top has no chain left at its die pins.

5. Sign-off
===========

The clean sign-off run of commit 25eb4b9 and the release runs are
recorded in "Clean sign-off run of release 1.2". Flat timing across both
levels in that run read setup +11.8 ps at SS and hold +8.2 ps at FF, and
``make check-budgets`` found every partition input's budget at or before
its flat arrival at FF, the least margin 4.5 ps on
``u_sched/fab_out_ready``. The top's setup slack at sign-off fell from
+84.1 ps to +12.8 ps: its worst path now runs from ``fab_out_ready``
through the scheduler's hold buffer to ``u_release.outstanding``.

6. Not checked
==============

The budgets are derived and checked at FF only. At SS and TT the
scheduler's fabric inputs arrive up to 17.7 ps and 2.8 ps earlier than
their budget against the scheduler's mean clock, which flat timing and the
top's sign-off at those corners cover. The trials of section 2 were judged
on the layout tool's figures, flat timing and, where named, sign-off runs
with ``--only``; only the final commit ran a whole sign-off. The thread
count was 8 for every partition and 4 for the top in all builds, so each
build repeats. Wire lengths and hold chains are counted as in section 1.
