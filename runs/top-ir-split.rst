top-ir-split: where the top's static drop goes, top-eco-1
==========================================================

The whole sign-off run of top-eco-1 failed its IR check with 22.03 mV (3.15%)
on VDD and 20.10 mV (2.87%) on VSS, against the top's share of 1.8%
(12.6 mV) to the partition pins in its limits. This record splits that drop
by layer, as the starting point of a grid redesign. Its figures rest on the
1.5 mW a macro of the power run, so they are estimates.

Method
------

``make ir-split RUN=top-eco-1`` reads the analysis that sign-off left in
``build/signoff_top/ir``. The EM file gives the current in every resistor of
the grid but not its resistance, so ``scripts/ir_split.tcl`` reads the same
database with the same layer resistances and the same feed points, and writes
the network with ``write_pg_spice`` (about 2.5 min and 3 GB a rail, the
split then 50 s and 1.9 GB). Each resistor's voltage is its current
times its resistance, and a node's drop is its shortest distance from a feed
point with those voltages as lengths. The rebuilt voltages match the
analysis' own instance voltages::

    Node voltages rebuilt from the currents of 2175855 resistors in VDD.current.csv,
    of 2364843 in the network, match the 260298 instance voltages of VDD.voltage.csv
    within 5.1 uV; worst node 22.03 mV.
    Node voltages rebuilt from the currents of 2176931 resistors in VSS.current.csv,
    of 2366238 in the network, match the 260298 instance voltages of VSS.voltage.csv
    within 4.8 uV; worst node 20.10 mV.

``make ir-split-fault`` sees the script fail on a current file with one
malformed line and on a network without its feed points.

From the worst partition pin and from the worst cell of the top, the path
climbs to a feed point, at each node up the resistor that brings it the most
current. The largest rise per step was tried first. It walked 84 um along the
VDD pin of ``u_limb4``, whose 0.288 um of M6 gives several millivolts even to
a small current, and so did not follow the current.

Split of the drop
-----------------

On both rails the worst node overall is a partition pin: ``u_limb4`` on VDD
and ``u_limb5`` on VSS. The worst cells of the top sit in the middle of the
south edge row, below ``u_limb5``.

=============  ===============  ===============  ===============  ===============
segment        VDD, u_limb4     VSS, u_limb5     VDD, top cell    VSS, top cell
=============  ===============  ===============  ===============  ===============
M9 strap       3.40 (15.5%)     3.54 (17.6%)     1.23 (9.6%)      2.34 (15.1%)
V8 vias        0.09 (0.4%)      0.03 (0.1%)      0.02 (0.1%)      0.00
M8 strap       12.42 (56.4%)    13.72 (68.2%)    0.40 (3.1%)      0.02 (0.1%)
V7 vias        0.25 (1.1%)      0.09 (0.4%)      0.01 (0.1%)      0.00
M7 strap       0.00             1.36 (6.7%)      0.14 (1.1%)      0.05 (0.3%)
V6 vias        0.47 (2.1%)      0.26 (1.3%)      0.01             0.00
M6 and below   5.38 (24.4%)     1.12 (5.5%)      11.10 (86.0%)    13.07 (84.4%)
total, mV      22.03            20.10            12.90            15.49
=============  ===============  ===============  ===============  ===============

The paths of the two partition pins, from ``build/ir_split/VDD.txt`` and
``VSS.txt``::

    M6        M6 (133.731, 213.657)  M6 (131.680, 213.657)   2.05   5.383
    M8        M8 (131.591, 213.593)  M8 (91.591, 212.339)   42.75  12.425
    M9        M9 (91.420, 212.280)   M9 (91.420, 200.280)   13.14   3.405

    M7        M7 (134.380, 13.473)   M7 (134.380, 17.300)    3.83   1.357
    M8        M8 (134.146, 17.300)   M8 (185.679, 17.339)   58.34  13.719
    M9        M9 (185.679, 17.339)   M9 (186.933, 37.339)   21.60   3.542

Currents
--------

Each partition draws 105.36 mA on each rail, which equals its power in the
analysis over 0.7 V, so the six take 632.2 of the 686.4 mA. The 45 bumps of a
rail carry that total, but not evenly:

===================  ==============  ==============
bumps                VDD             VSS
===================  ==============  ==============
centre column (9)    423.3 mA        442.4 mA
largest              53.21 mA        61.15 mA
smallest             3.40 mA         3.20 mA
average              15.25 mA        15.25 mA
===================  ==============  ==============

The analysis draws a partition's current at the centre of each of its 26 M6
pins of a rail (x = 133.731 um, about 4 mA a pin), because each pin is a single
211 um rectangle in the partition's abstract. All partition current therefore
enters the top in one column down the middle of the block, under the centre
column of bumps.

Cause
-----

From a pin centre the current climbs to M8, the only horizontal power layer
above M6, and runs 43 um (VDD) and 58 um (VSS) along a 1.6 um strap to an M9
strap that passes under a bump of its rail. Only two M9 straps of a rail in
every five lie under a bump column, so the current crosses to them on M8.
M8 takes 56% of the VDD drop and 68% of the VSS drop, and M8 and M9 together
72% and 86%. The vias from V6 to V8 take less than 1 mV on either rail.

On VDD the pin centre lies 2.05 um from the nearest V6 via, and that piece of
0.288 um M6 takes 5.38 mV. On VSS the distance is 0.65 um and the drop
1.12 mV. Both are set by where the abstract's pin centre falls between the
M7 straps, not by the partition's own grid.

The top's own cells are worst in the channels and the south edge row, where
the M1 and M2 rails reach a via stack only in the strips, up to 124 um away.
The rail alone takes 10.8 mV on VDD and 13.1 mV on VSS, so these cells miss
the top's 12.6 mV on their own (12.90 and 15.49 mV), whatever the upper grid.

Fixes
-----

The cut of each change is estimated to first order from the split, with the
path's currents held. It is an estimate until an analysis of the new grid is
run.

=================================================  ==================  ==================
change                                             VDD cut, mV         VSS cut, mV
=================================================  ==================  ==================
M8 and M9 at their widest, 2.0 um straps on a      8.2 (13.8)          9.0 (11.1)
6 um pair pitch (2.1 times the metal)
more M7                                            0.0                 at most 1.4
via arrays V6 to V8                                at most 0.8         at most 0.4
more feed points on the same pads                  less than 3.4       less than 3.5
a V6 via at each pin centre, or the pins split     5.4                 1.1
in the abstract between M7 crossings
stacks from M2 to M7 in the channels and edge      10.8 (top cells)    13.1 (top cells)
rows
=================================================  ==================  ==================

The figures in brackets are the worst partition pin after the change. More
M8 cuts the most on both rails, and M9 adds a little. The kit's widest M8 and
M9 strap is 2.0 um, and wide straps need 1.0 um of spacing, so a third of each
layer a rail is the most that fits. On this estimate that brings VSS to
11.1 mV but leaves VDD at 13.8 mV, and VDD also needs the pin-centre via.
That via removes a drop that the abstract's single pin rectangle creates, and
a split pin would also spread the partition current over the width of the
block, which shortens the M8 runs as well. The top's cells need the channel
and edge-row stacks in any case.

Maps
----

``make ir-maps-run RUN=top-eco-1`` drew the
maps at 1.5 pixels a micron, with each partition filled with the drop at its
pins.

.. image:: top-eco-1_ir_vdd.png

.. image:: top-eco-1_ir_vss.png

Not checked
-----------

The fixes above were not analysed. The rebuilt voltages carry the EM file's
four significant digits, which gives the 5 uV of the comparison. The
partitions' own grid is not in the top's analysis, and the partition's share
(0.50% on VDD and 0.47% on VSS in limb-eco-2) comes on top of these figures.
