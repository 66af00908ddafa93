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
2       7f10991, then 2a128b7       the top from scan stitching to GDS: clock stage  TOP_TIME
                                    21 min, global route 19 min, detailed route
                                    20 min, routed ECO 45 min, final ECO 78 min,
                                    trade stage to GDS TRADE_TIME; its abstract and
                                    views
release 2a128b7                     ``signoff run --release`` on both levels; the    REL_TIME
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
    SIGNOFF PASS aut_top: TOP_VERDICT

The partition's release run took 30 min on 2 jobs, beside the top's flow.
Both verdicts carry the release flag in their ``report.json``.

The rebuilt databases are byte for byte those of the runs that were
signed off before. The partition's routed database equals limb-eco-2's,
and the top's routed ECO and final ECO databases equal top-eco-8's
(``eco.odb`` and ``eco_final.odb``, same MD5). FINAL_SAME The figures are
therefore those of limb-eco-2 and top-eco-8:

=======================  ==================================  ==================================
figure                   aut_limb                            aut_top
=======================  ==================================  ==================================
setup (SS)               +38.2 ps                            TOP_SETUP
hold (SS, TT, FF)        +13.4 ps (FF)                       TOP_HOLD
clock skew, port skew    within the limits                   TOP_SKEW
IR drop (VDD, VSS)       0.50%, 0.47%                        TOP_IR
power, virus workload    73.8 mW                             TOP_POWER
cells, cell area         15,505, 3,396.2 um2                 TOP_CELLS
DRC                      0                                   0
=======================  ==================================  ==================================

The ``record`` check of each level compared its figures with
``runs/signoff.csv`` (RECORD_TOP).

Own checks
----------

OWN_CHECKS

The layout is ``clean-1_gds.png``, and the drop maps are
``clean-1_ir_vdd.png`` and ``clean-1_ir_vss.png`` (the top) and
``clean-1-limb_ir_vdd.png`` and ``clean-1-limb_ir_vss.png`` (the
partition), made by ``make ir-maps-run`` from this run's sign-off folders.

What was not run
----------------

The recipe's plain sign-off run of the top was replaced by the release
run, and the partition's sign-off ran twice (plain in part 1, release at
2a128b7). The stale flow report of the partition's shift mode
(``6_final_timing_shift.rpt``) is rebuilt by this run and still reads the
clock-gate arc that ``scan_en`` disables; ``make reports`` is the one to
read.
