limb-signoff-3: the partition under the locked limits of the closure
====================================================================

The locked limits now give the partition 0.6% of static drop (0.8% before)
and a goal of at most 30,420 um2 of die area. The routed and ECO'd database
of limb-eco-2 was signed off again with them, at commit 7df20ce, with the
top's RTL of the fail-bit return around it in the bench
(``signoff run signoff/aut_limb.toml -j 4``, about 25 minutes)::

    SIGNOFF PASS aut_limb: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

=========================  ==============  ==============
figure                     limb-eco-2      limb-signoff-3
=========================  ==============  ==============
checks passed              27              29
static drop (limit)        0.50% (0.8%)    0.50% (0.6%)
die area (goal)            30,410 um2      30,410 um2 (30,420)
setup (SS), hold (FF)      +38.2, +13.4    +38.2 ps, +13.4 ps
BIST cycles (bench)        10,249          10,251
=========================  ==============  ==============

The two further checks are the die-area goal and the item of the new
bench case. The database and its figures are those of limb-eco-2; only the
limits and the bench changed. A second run with ``--record`` at commit
3476414 also ended ``SIGNOFF PASS`` (28 checks, the record written, not
compared) and wrote ``runs/signoff.csv``, whose only change is the BIST run
length of 10,251 cycles.
