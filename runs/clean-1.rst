clean-1: one make signoff from a clean checkout, and release 1.0
================================================================

``make signoff NUM_CORES=12`` ran in a fresh clone with an empty
``build/`` and an empty home folder, with only ``PATH``, ``FLOW_HOME``,
``PDK_ROOT`` and ``TMPDIR`` set. Both levels were rebuilt from their RTL to
GDS with every ECO stage, and each level was then judged by the sign-off
command with its release bars.

The run is longer than a working session, so it went in two parts in the
same clone. A stop ends every run, and make resumed from its content
stamps.

======  ==========================  ===============================================  ==========
part    commit                      what ran                                         time
======  ==========================  ===============================================  ==========
1       7f10991                     the SRAM power Liberty copy; the partition from  1 h 29 min
                                    its RTL to GDS (ECO 30 min) and its views; its
                                    sign-off (``SIGNOFF PASS``, 29 checks, record
                                    19 of 19); the top's synthesis, floorplan and
                                    placement, until the stop
2       7f10991, then 2a128b7       the top from scan stitching to GDS: clock stage  4 h 3 min
                                    13 min, global route 19 min, detailed route
                                    32 min, routed ECO 45 min, final ECO 78 min,
                                    trade stage 37 min, final stage to GDS 12 min;
                                    its abstract and views 6 min
release 2a128b7                     ``signoff run --release`` on both levels; the    49 min
                                    own checks, the hand-off set and the reports
======  ==========================  ===============================================  ==========

2a128b7 differs from 7f10991 only in the README and in the pending list,
which it empties, and the clone moved to it during the top's detailed
route. Neither file is an input of any stage. The recipe's last two steps
ran as separate commands: the top's sign-off as the release run
(``signoff run signoff/aut_top.toml --release -j 10``) in place of the
recipe's plain run, which applies the same checks without the release
bars, and ``make own-checks``. The first try asked for ``--release`` with
``--record`` and stopped at once, since a release compares its figures with
the record and may not write it.

Result
------

::

    SIGNOFF PASS aut_limb: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS aut_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The partition's release run took 44 min on 2 jobs, beside the top's flow,
and the top's 49 min on 10 jobs. Both verdicts carry the release flag in
their ``report.json``.

The rebuilt databases are byte for byte those of the runs that were
signed off before. The partition's routed database equals limb-eco-2's,
and the top's routed ECO and final ECO databases equal top-eco-8's
(``eco.odb`` and ``eco_final.odb``, same MD5). So are the final databases (``6_final.odb``, same MD5), and the GDS files, which differ in their date fields only, compare equal in KLayout's layout diff. Every figure of the top's release run equals top-eco-8's sign-off run, apart from the RTL simulation time. The figures are
therefore those of limb-eco-2 and top-eco-8:

=======================  ==================================  ==================================
figure                   aut_limb                            aut_top
=======================  ==================================  ==================================
setup (SS)               +38.2 ps                            +13.6 ps
hold (SS, TT, FF)        +13.4 ps (FF)                       +25.1, +15.1, +6.6 ps
clock skew, port skew    within the limits                   58.8 ps, 31.9 ps (FF)
IR drop (VDD, VSS)       0.50%, 0.47%                        1.45%, 1.16%
power, virus workload    73.8 mW                             485.3 mW
cells, cell area         15,505, 3,396.2 um2                 42,567, 6,281.9 um2
DRC                      0                                   0
=======================  ==================================  ==================================

The ``record`` check of each level compared its figures with
``runs/signoff.csv`` (19 of 19 for the partition, 20 of 20 for the top), and the release runs wrote nothing, so ``runs/signoff.csv`` is unchanged.

Own checks
----------

``make own-checks`` on clean-1's final netlists and databases (2 threads,
beside the release run). Every check passed, and every planted fault was
caught, except one item of the top's floorplan check:

- ``make flat-timing``: all six sessions pass. Functional setup at SS
  +15.0 ps; hold +25.1 ps (SS), +14.9 ps (TT), +5.7 ps (FF); skew 78.7 ps
  (SS), 63.2 ps (TT), 61.1 ps (FF) against 100 ps.
- ``make bist-final``: 192 macros in parallel on the top's netlists and 32
  on the partition's, both pass, and the stuck bit is named.
- ``make scan-shift``: 64 chains and 28,794 scan flops at the top, 8 chains
  and 3,480 flops in the partition; the shift passes, every SE is on
  ``scan_en`` through buffers, and the swapped link and the tied enable
  fail.
- ``make slvt-share``: 10.6% of 42,567 cells at the top, 6.7% in the
  partition.
- ``make reset-xcheck`` and the 1.5 mW macro Liberty copy pass.
- ``make aut_top-check``: 13 of 14 items passed. The bump array item read
  column 2 as 51.0 um from column 1. The check took each bump's centre
  from its outermost feed points, which lie on the M9 straps' 6 um pitch
  and are not centred on the 16 um pad, although ``flow/top/bumps.tcl``
  places the bumps on the 50 um pitch. The check was last run before the
  M9 straps were widened, which is why this had not shown. It now fits the
  bumps of each axis to the pitch from the feed points (d634b58), passes on
  the same database (same MD5 as clean-1's ``6_final.odb``) with edge
  margins of 33.58 and 34.26 um, and fails on a copy of the feeds with the
  third column moved 9 um.

``make handoff HANDOFF_LIMB_RUN=clean-1 HANDOFF_TOP_RUN=clean-1`` built the
set, and its SDC check passed in all four sessions (top functional: setup
+15.0 ps at SS, hold +5.1 ps at FF) and failed on both planted faults.

The layout picture made from this run's GDS (``make aut_top-routed-image``)
is byte for byte ``top-eco-8_gds.png``, so that file stands for both.
The drop maps made from this run's sign-off folder (``make ir-maps-run``, with the same run label) are byte for byte ``top-eco-8_ir_vdd.png`` and ``top-eco-8_ir_vss.png``.

What was not run
----------------

The recipe's plain sign-off run of the top was replaced by its release run.
The partition's flow report of the shift mode (``6_final_timing_shift.rpt``)
still reads hold 48.7 ps at SS, since the flow keeps the clock-gate arc
that ``scan_en`` disables; ``make reports`` reads 25.5 ps.
