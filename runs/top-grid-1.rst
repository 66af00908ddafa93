top-grid-1: the new top grid on the routed top-eco-1 database
=============================================================

Before rebuilding the top from its floorplan, the new grid was tried on the
routed database of top-eco-1. A scratch OpenROAD session removed the VDD and
VSS special wires, built the grid of ``flow/top/pdn.tcl`` and the feed points
of ``flow/top/bumps.tcl`` as they stood then (M7 pairs on a 2.7 um pitch), set each instance's power from
that run's ``power/instances.tsv`` (480 mW, each partition 73.75 mW), set the
layer resistances that the sign-off IR analysis uses, and ran
``analyze_power_grid`` on each net with the feed points as the net's pin,
4 threads, about 12 minutes a net. This is an own estimate on the old
placement and routing, not the sign-off check. The signal wires that the new
M7 straps cross were left in place, which the analysis does not read.

=======================  ==================  ==================
figure                   top-eco-1 (check)   top-grid-1 (own)
=======================  ==================  ==================
VDD worst drop           22.03 mV (3.15%)    8.73 mV (1.25%)
VSS worst drop           20.10 mV (2.87%)    7.09 mV (1.01%)
worst place              u_limb4 pins        u_limb0 pins
feed points a net        270                 936 (VDD), 1,008 (VSS)
=======================  ==================  ==================

Both nets now come to 70% and 56% of the top's 12.6 mV. The worst nodes are
still the partitions' pin midpoints, but the top's own cells in the channels
and the south strip stay below them: each channel keeps one M6 strap pair,
which an M7 strap of each net now crosses every 2.7 um. A first try that left the
names of the top's cells unmatched charged only 458 mW and read 8.72 mV, so
the partitions dominate the drop.

The maps are drawn on the same 25 mV scale as those of top-eco-1.

.. image:: top-grid-1_ir_vdd.png

.. image:: top-grid-1_ir_vss.png

The rebuilt top later went back to M7 pairs on the partitions' 5.4 um pitch,
because the denser M7 overflowed in global route (runs/top-grt-5). This
estimate does not cover that grid.

Not checked: the layer split of this grid (``make ir-split`` needs a sign-off
run's folder), DRC of the 2.0 um M8 and M9 straps and their via arrays, and
the routing of the top's M7 signals between the denser straps. The sign-off
run of the rebuilt top decides all three.
