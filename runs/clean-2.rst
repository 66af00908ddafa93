clean-2: make signoff of 11fb0fb, stopped in the top's detailed route
=====================================================================

``make signoff NUM_CORES=12 SIGNOFF_FLAGS=--release`` ran from 02:08 UTC on
29 December 2026 in a fresh clone of 11fb0fb with an empty ``build/`` and an
empty home folder. It was meant
as the release run of release 1.1. The session's stop ended it during the
top's detailed route, and the machine was replaced before the next session,
so its databases, reports and logs are gone. The figures below were read
from its reports while it ran.

=============================  ======================  =====================
stage                          ended                   time
=============================  ======================  =====================
partition to global route      02:18                   about 10 min
partition detailed route       03:11                   48 min 28 s
partition ECO (route of all    04:13                   62 min
26,618 nets)
partition views                04:19                   6 min
top synthesis to scan stitch   04:50                   about 30 min
top clock stage                05:08                   18 min
top global route               05:50                   about 42 min
top detailed route             started about 05:50     ended by the stop
=============================  ======================  =====================

Partition
---------

The ECO's port levelling held on the routed extraction. The port-clock
reports after the ECO's route read:

======  ===========  =====================  ==================
corner  mean (ps)    worst from mean (ps)   over 25 ps
======  ===========  =====================  ==================
SS      289.1        21.9                   0 of 1,123
TT      219.3        17.6                   0 of 1,123
FF      181.0        15.7                   0 of 1,123
======  ===========  =====================  ==================

The SRAM clock pins lay from -33.5 to +9.6 ps of the mean at SS, and the
clock-pin slew was at most 23.5 ps. The partition's final timing read setup
+58.0 ps at SS in ``func`` (release 1.0: +38.2 ps), and hold +27.5 ps at SS
and +12.5 ps at FF in both modes (release 1.0: +13.4 ps at FF). The hold
figure at FF is 0.9 ps lower than release 1.0's; its path was not read
before the stop.

The partition's sign-off inside the run wrote status 1. Its report was not
read before the stop. The setup slack moved by 19.8 ps from the recorded
+38.2 ps, more than the record check's 2% of the period (18.9 ps), which by
itself fails a release run.

Top
---

The clock stage, after its repair on global route, put the roots from
-19.6 to +52.1 ps of its target (862.4 ps) at SS and from -24.6 to
+39.7 ps (601.7 ps) at FF. Nine of the 56 roots came after the target with
no chain to shorten: the east lines at +30 to +43 ps and ``clock_limb_0``
at +26.7 ps at SS. The run stopped in the top's detailed route, before any routed figure.

Not done
--------

The top's route, ECOs, GDS and sign-off, the own checks of both levels and
the record of the partition's sign-off.
