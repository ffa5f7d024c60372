.. ============================================================================
.. ctu-phy-lanes.rst : PHY pins in lane order under the mirrored ports
.. ============================================================================

================================================
ctu-phy-lanes: PHY lanes west to east at the die
================================================

1. Pins
=======

Up to release 1.3 each PHY pin stood on the M5 track beneath the port pin
that it feeds. ``u_port2`` and ``u_port3`` are mirrored, so their lanes ran
from east to west at the die, while the pin target asks for lane order
under every port. The floorplan check read the lane order only on the port
partition's own pins and passed. Read on the top's die pins, it fails on
the placed and on the routed top of release 1.3:

.. code-block:: text

   check_floorplan: ctu: phy2: PHY lanes are not in order from west to east (lane centres 403.0, 381.2, 355.4, 333.3 um)
   check_floorplan: ctu: phy2: PHY bits are not in the order of phy0
   check_floorplan: ctu: phy3: PHY lanes are not in order from west to east (lane centres 513.2, 491.4, 465.6, 443.5 um)
   check_floorplan: ctu: phy3: PHY bits are not in the order of phy0
   check_floorplan: ctu: FAIL, 2225 pins, 4 ports, 4 faults

Each PHY pin now stands beneath its port at the offset that its port pin
has in the port's own outline, on the nearest M5 track. The partitions and
their views are those of release 1.3, byte for byte. Under the mirrored
ports each of the 520 PHY wires runs between 1.0 and 86.4 um along the
south edge, 47.8 um on average, and all of them pass the port's centre
line.

2. Hold buffers on the crossing outputs
=======================================

The first build kept the hold buffer ``HB4xp67`` on every PHY output.
Global placement put it anywhere along the crossing wire, and the
crossing outputs became the top's worst setup paths: 20.0 ps after the
clock tree (65.4 ps in release 1.3) and 7.7 ps at global route, under the
slack that setup repair keeps in hand there. The repair then kept a
buffering pass that gained 0.4 ps:

.. code-block:: text

        0 |       0 |       0 |        0 |      0 |     0 |    +0.0% |    7.709 |        0.0 |      0 | phy3_tx_data[13]
       2b |       9 |       0 |     1242 |      0 |     0 |    +0.2% |    8.115 |        0.0 |      0 | phy2_tx_data[14]
   [INFO RSZ-0040] Inserted 1242 buffers.

Most of the 1,242 buffers went on nets far from the PHY, such as the
scheduler's beat inputs and ``fab_out_data``. In release 1.3 the worst path
at the same step was ``fab_in_valid[1]``, which buffering does not help, so
the pass was taken back.

Two other arrangements were timed on the clock tree database with
estimated wires. The hold buffer moved beside its die pin, with the port
driving the crossing, gave 8.7 ps on ``phy3_tx_data``. The hold buffer
beside the die pin with a ``BUFx4`` at the port pin gave 22.1 ps, because
the hold cell's own delay of about 160 ps at SS stays on the path. With a
plain buffer in place of the hold cell the crossing outputs met setup by
118.6 ps and hold at FF by 61.1 ps, even those that run about 1 um.

A PHY output whose die pin stands more than 20 um along the edge from its
port pin (96 of the 128 ``tx_data`` bits of each mirrored port) therefore
keeps the plain port buffer. The other 32 keep the hold buffer, and so do
all PHY inputs, whose hold buffer the port's minimum budgets count.

3. Results
==========

The routed tops are compared in the table below. Timing is the flow's own
at SS and FF with the partitions by their views, except the flat rows. The
figures of release 1.3 come from its release build, and its flat and
sign-off timing from its clean run. The sign-off rows of the new top come
from ``signoff run signoff/ctu.toml --only slack``, whose worst setup path
is again ``fab_in_valid[1]`` into the scheduler and whose worst PHY output
meets setup at SS by 111.0 ps (``phy1_tx_data[17]``).

==================================  ============  ============  ============
Figure                              Release 1.3   Lanes, hold   Lanes, plain
                                                  buffers       buffers
==================================  ============  ============  ============
Commit                              ddd480d       604c20d       0733ca4
Floorplan check of the top          FAIL          PASS          PASS
Setup repair at global route        none kept     1,242 added   none kept
Hold buffers at global route        104           139           256
Top cells                           14,525        16,024        14,887
Top cell area (um2)                 1,803.2       1,924.7       1,816.3
Hub region use                      51.07%        53.24%        51.70%
Wire length (um)                    255,176       280,367       283,041
Global route edges over adj. cap.   0             13            3
Router DRC count                    0             0             0
Setup, routed                       +27.5 ps      +23.5 ps      +33.0 ps
Hold, routed (FF)                   +10.0 ps      +11.4 ps      +10.4 ps
Worst PHY output setup, routed      +61.3 ps      +23.5 ps      +68.3 ps
Flat setup (SS)                     +31.2 ps      +33.7 ps      +33.0 ps
Flat hold (FF)                      +9.3 ps       +9.3 ps       +9.3 ps
Sign-off setup (SS)                 +35.7 ps      not run       +40.8 ps
Sign-off hold (FF)                  +10.1 ps      not run       +10.6 ps
==================================  ============  ============  ============

The edges over the adjusted capacity lie on the centre lines of
``u_port2`` and ``u_port3`` in the south channel, by up to 2 tracks, and
each has free tracks. Of the 28,609 um of the mirrored ports' PHY wires,
817 um run over the ports on M6 and M7, and the rest in the channel,
mostly on M2, M4 and M6. The PHY chains of ``u_port2`` and ``u_port3``
hold 697 cells against 578 in release 1.3. Hold repair at global route
added 152 more hold buffers than in release 1.3, on hub paths, after a
tree with 14.0 ps of skew between the levels at FF (8.1 ps). The
partition budget check passes on the flat arrivals (2,298 pins, no
failure).

4. Not checked
==============

The sign-off command was run on the new top for slack only (SIGNOFF
PARTIAL, 42 of 42 items passed). No whole sign-off run of it was made, so
its routing, antenna, DRC, LVS, IR drop, electrical and port budget checks
and the scan shift through its chains are unchecked, and the ECO top was
built but not judged.
