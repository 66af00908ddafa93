flat-coupling-1: why the partition views read hold better than flat timing
==========================================================================

On top-eco-8 and limb-eco-2, hold at a partition pin read on the
partition's Liberty views was up to 37 ps better than in flat timing
over both levels. This record compares every partition pin both ways at
FF in the functional mode (6,716 endpoints), and then the same paths term
by term. Only the fast corner in the functional mode was read this way.

Cause
-----

Most of each large gap is in flat timing. ``scripts/flat_timing.tcl``
reads the partition's SPEF into each copy with ``read_spef -path``, and
that read loses every coupling capacitor on a partition port node. The
port node is then a hierarchical pin on a top net, and the reader folds a
coupling capacitor only into a node of the net being read, so the
capacitor is not counted at all. On ``u_limb0/out_data[270]`` flat timing
saw 4.158 fF of wire (3.601 fF of ground capacitance in the SPEF and
0.557 fF of top wire). Read with ``-keep_capacitive_coupling`` it saw
21.430 fF, the 20.873 fF that the partition's own session and its view
count, plus the top wire. The driver sits 1,976 ohm from that node.

Over all 3,410 output endpoints the gap follows the coupling on the port
node (correlation 0.85):

===========================  =========  ===============
coupling on the port node    endpoints  median gap (ps)
===========================  =========  ===============
below 1 fF                   3,013      10.0
10 to 15 fF                  42         37.6
above 15 fF                  30         42.2
===========================  =========  ===============

The views add smaller terms of their own, which partly cancel:

- ``write_timing_model`` builds each clock-to-output arc from the late
  arrival only, 9.0 to 11.6 ps later than the early arrival of the same
  edge after the top's 0.95 derate. The top does derate the arc
  (273.35 ps = 0.95 x 287.95 ps).
- The setup and hold arcs of the inputs are computed without the 5% OCV,
  worth 11.5 ps on ``scan_in[6]`` and 12.2 ps on ``scan_in[1]``.
- The view's clock pin is a lumped 10.93 fF, so the top's clock reaches
  ``u_limb*/clk`` about 3 ps later than in flat timing (+2.9 ps on launch,
  -3.2 ps on capture).
- The model was made with zero slew at ``clk`` (-1.6 ps) and at the inputs
  (up to -10.9 ps on ``scan_in[1]``).
- The arc's output slew (53.5 ps) is below the real slew at the top's load
  (123.7 ps with coupling), -16.6 ps through ``hold_flat26002``.

CRPR, uncertainty and the capture clock were the same in both readings on
every path below.

==========================================================  ======  =========  =========  ========  ======
path (FF, functional), view / flat slack in ps              gap     coupling   late arc   clk pin   other
==========================================================  ======  =========  =========  ========  ======
``u_limb0/out_data[270]`` to slice 0 east, 80.12 / 28.73    51.39   +58.70     +9.76      +2.93     -20.00
``u_limb2/out_data[270]`` to slice 2 east, 54.47 / 10.95    43.52   +35.29     +9.76      +2.98     -4.51
``u_limb2/out_data[22]`` to slice 2 east, 58.96 / 14.80     44.16   +37.39     +8.96      +2.98     -5.17
==========================================================  ======  =========  =========  ========  ======

On the scan inputs the gap is the un-derated check arc less the other
terms: 13.52 ps on ``u_limb0/scan_in[6]`` and 2.09 ps on
``u_limb0/scan_in[1]``, where coupling changes nothing.

Flat timing with coupling kept
------------------------------

A copy of the flat timing script with ``-keep_capacitive_coupling`` on the
partition's SPEF, run on top-eco-8 at SS and FF in the functional mode,
gave the same figures as the committed script: setup +15.0 ps and hold
+25.1 ps at SS, hold +5.7 ps at FF, skew 78.7 ps and 61.1 ps. The worst
paths do not run through port nodes with coupling, so the headline flat
figures stand. Flat hold on the coupled port nets is pessimistic by up to
58.7 ps and flat setup on them optimistic for the same reason. The final
ECO's hold targets come from that reading, so some of its hold cells at
the partition outputs were placed for hold that the real wire gives.

Fix
---

Keep the coupling when the partition's SPEF is read in flat timing. The
script is an input of the final ECO and the trade stage, so the change
reruns them, and it is left for the next full build. The hand-off notes
state what the views leave out for hold (Abstracts in the integration
notes).
