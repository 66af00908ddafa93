top-clock-1: the clock stage levels at SS and FF to the partitions' mean
=========================================================================

Review rows R27, R28, R34 and R35 asked for four changes to the top's
clock stage: repeaters halfway along the long spine nets, delay chains
sized over SS and FF together, the levelling read again after the
stage's hold repair, and the target kept at the partitions' mean. Three
clock stages ran on this session's baseline placement (release 1.0's
scripts up to placement, catch registers fixed), each followed by the
clock report at SS, TT and FF on the placement estimate. Nothing was
routed.

==========================  ==================================  =====================================
run                         clock stage                         threads
==========================  ==================================  =====================================
before                      release 1.0's scripts               8
with repeaters              all four changes, repeaters on      4
                            spine runs over 100 um
kept                        the same without the repeaters      6
==========================  ==================================  =====================================

What changed
------------

The levelling procedures of the clock stage and of the routed ECO are now
one (``clock_level.tcl``; the ECO's ``eco_level.tcl`` keeps only its entry
point). Each root (a tap's registers, or a partition's pin plus that
corner's insertion from its own view) gets the chain count that leaves
the smaller of its larger misses at SS and FF. The clock stage's target
is the partitions' mean at each corner; a root later than that keeps no
chain and is named in the log. After the stage's repair, a fresh global
route reads the roots again. The clock report gains the worst staging
register against the mean, the spread of the partition pins and each
root against the partitions' mean.

Spine repeaters
---------------

On the placement estimate at SS every spine run of 145 to 151 um read 72
to 87 ps of slew at its far end, and every run of 76 um or less 31 to
49 ps, so a repeater went on each run over 100 um (15 in all, the
H-tree's branches kept equal). Split, the long runs read 29 to 38 ps. But
two 75 um stages take about 76 ps at SS against 62 ps for one, so the
registers' mean arrival rose by 64 ps at SS, port budgets (timed from a
reference register, with the 5% derate on the extra latency) lost about
7 ps, and the stage's hold repair put in 10,154 hold cells against 7,256.
The late roots (the east lines, ``u_limb0``'s fold) lie below the
repeaters and did not move. The repeaters were taken out again.

Results
-------

=============================================  =====================  =====================  =====================
figure, clock database, placement estimate     before                 with repeaters         kept
=============================================  =====================  =====================  =====================
worst staging register from the mean, SS       +31.5 ps               -26.3 ps               -25.2 ps
the same at TT, FF                             +23.5, +22.5 ps        -20.7, -18.0 ps        -20.0, -17.5 ps
partition pins' spread, SS / TT / FF           31.8 / 22.5 / 17.3 ps  10.5 / 7.8 / 6.1 ps    10.5 / 7.9 / 6.2 ps
roots against the target, SS                   -27.1 to +7.1 ps       -25.5 to +23.2 ps      -23.2 to +23.6 ps
roots against the target, FF                   -25.9 to +7.5 ps       -23.6 to +2.9 ps       -23.7 to +8.4 ps
roots on global route after repair, SS         not read               -9.6 to +28.0 ps       -8.3 to +27.0 ps
roots on global route after repair, FF         not read               -11.9 to +16.6 ps      -10.6 to +18.8 ps
register mean, SS / FF                         849.8 / 569.9 ps       913.7 / 596.1 ps       836.0 / 561.8 ps
setup at SS (report), end of stage             +4.9 ps, +0.14 ps      -7.4 ps, +0.01 ps      -4.9 ps, +0.38 ps
hold at FF (report)                            +1.7 ps                +9.0 ps                +10.0 ps
worst clock-pin slew, TT                       30.3 ps                21.6 ps                not read
=============================================  =====================  =====================  =====================

The before run's target was the latest root, so its roots lay before it
and its registers' mean after the partitions'. With the target at the
partitions' mean, the east lines (``clock_east_0`` to ``clock_east_4``,
up to +22.7 ps at SS on global route) and ``u_limb0``'s pin (+10.2 ps)
stay late, since nothing in the stage makes them earlier. The worst
staging register came from 31.5 to 25.2 ps at SS, still 0.2 ps over the
aim, and the partitions' pins came within 10.5 ps of each other. Setup
on the report at SS fell from +4.9 to -4.9 ps on 34 endpoints, which the
global route stage and the ECOs repair; the stage's own figure at its end
was +0.38 ps.

Not run: the global route stage and the route on either changed tree, the
routed ECO's levelling on its extraction with the merged procedures (its
entry point was checked on a mock only), and the clock report on a global
route. The top's port registers and the roots' spread after the routed
ECO come with the next full build.
