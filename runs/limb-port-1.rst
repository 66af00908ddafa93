limb-port-1: port registers moved between leaves in the clock stage
=====================================================================

The partition's port-clock report on the final database failed at SS in
release 1.0's build: 19 port registers lay more than 25 ps from the mean,
the latest ``out_valid`` at +40.9 ps. This run tried to bring them in
within the clock stage, on a global route of the tree, before any
routing. It was a trial on a copy of the baseline's placed database
(the same placement as release 1.0's), and the change was taken back.

Where the offsets come from
---------------------------

The same tree read three ways at SS (baseline of this session, identical
scripts to release 1.0):

==========================  ==========  ==============  =================
reading                     mean (ps)   port registers  over 25 ps
==========================  ==========  ==============  =================
placement estimate (M5)     321.4       -10.9 to +21.6  0
global route                335.5       -14.6 to +23.7  0
routed, extracted           291.8       -12.9 to +40.4  19
==========================  ==========  ==============  =================

The 19 are ungated: ``bist_fail`` (+29.5 to +35.1 ps) and ``out_valid``
(+40.4 ps). The builder balances the 408 ungated registers against the
gated ones with a chain of five delay buffers (``delaybuf_2_clk`` to
``delaybuf_6_clk``, 21.5 to 22.2 ps each at SS), and reaches their far
leaves through one net of eleven loads and 34 to 38 fF
(``clkbuf_2_0_0_clk_regs``). Routed, the leaf buffers at the end of that
net took 54 to 76 ps (``clkbuf_leaf_27_clk_regs``: 75.6 ps for 8 fF),
while the gated trees came out faster than estimated, so the mean fell by
30 ps and the ungated registers stood out. Neither estimate shows it.

The trial
---------

Each port register more than 10 ps from the mean at SS or FF on the
global route moved to the nearby leaf (within 25 um, same clock gate or
the ungated tree) whose registers lay nearest the mean, two rounds.

::

    clock_finish: port registers before levelling, global route at slow: -15.9 to +23.1 ps from the mean, 386 over 10 ps
    clock_finish: port registers after 61 moves, global route at slow: -16.1 to +23.0 ps from the mean, 392 over 10 ps
    clock_finish: port registers after 60 more moves, global route at slow: -16.2 to +32.2 ps from the mean, 392 over 10 ps

The moves made it worse. Up to nine registers went to one leaf, whose
load and arrival then changed, and ``out_valid`` had no better leaf in
reach. The global route also misses the routed offsets by up to 17 ps,
so no choice made on it can hold the 25 ps. The change was taken back,
and the next attempt (limb-port-2) works on the routed extraction in the
partition's ECO.
