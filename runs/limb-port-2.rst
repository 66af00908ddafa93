limb-port-2: port registers levelled in the partition's ECO
============================================================

After limb-port-1, the levelling moved to the partition's ECO, which reads
the routed database's own extraction. These runs took the baseline
partition of this session (scripts as in release 1.0 up to the route) and
ran the ECO script up to its route, then timed the result. The ECO's full
route and the final extraction were not run here; they come with the next
full build, whose port-clock reports at SS, TT and FF decide.

First form
----------

Each leaf more than 12 ps from the mean was hung from the net above its
parent when late, judged by the parent's delay. Eleven ungated leaves went
to ``clknet_0_clk_regs``, whose load and delay then grew:

::

    eco: port registers at slow -16.2 to +62.2 ps from the mean after levelling

Limited to one leaf a parent net and after the chain step below, the one
leaf still moved (``u_xbar.g_bank[14]``, 17.0 ps, expected 11.6 ps) read
37.0 ps with its changed nets on the global route's estimate, because the
new wire from the clock gate is long. Moves that change a net's pins cannot
be judged on the extraction, and estimating such a net in the ECO session
crashed (signal 11 in ``computeAverageCutResistance``) or, with the
estimator set up before the extraction, stopped the hold repair (EST-0104).
Hanging leaves was dropped.

Form kept
---------

The ungated chain (``delaybuf_2_clk`` to ``delaybuf_6_clk``) loses the
buffers that bring the ungated port registers nearest the mean at SS and
FF together, judged by each buffer's delay on the extraction. Then the
parent of each leaf still more than ``PORT_CLOCK_AIM`` (12 ps) late is
sized up to BUFx16f or BUFx24 and kept only if the worst port register
comes nearer the mean; a size change keeps every pin, so it is timed on
the extraction itself.

::

    eco: port registers 40.4 ps from the mean at worst
    eco: ungated port registers 40.4 ps from the mean at worst, 18.7 ps without delaybuf_6_clk
    eco: ungated port registers 18.7 ps from the mean at worst, 38.0 ps without delaybuf_5_clk
    eco: 1 of 5 delay buffers above the ungated registers taken out
    eco: port registers at slow -14.1 to +19.9 ps from the mean after levelling
    eco: port registers at fast -18.6 to +12.7 ps from the mean after levelling
    eco, after hold repair, new nets estimated, slow: setup 66.0 ps, hold 27.4 ps
    eco, after hold repair, new nets estimated, fast: setup 323.7 ps, hold 20.0 ps

No parent sizing brought the worst nearer, so none was kept.

======================  ==========================  =========================
figure                  before (routed, extracted)  after levelling and hold
                                                    repair, before the route
======================  ==========================  =========================
port registers, SS      -12.9 to +40.4 ps, 19 over  -14.1 to +19.9 ps, 0 over
                        25 ps
port registers, FF      not read                    -18.6 to +12.7 ps
worst port register     ``out_valid`` +40.4 ps      ``bank_word[21]`` +19.9 ps
setup, hold at SS       +39.4, -4.1 ps              +66.0, +27.4 ps
hold at FF              -5.3 ps                     +20.0 ps
======================  ==========================  =========================

The worst port register keeps 5.1 ps to the 25 ps at SS before the ECO's
route, which moves every wire again, the clock's too. TT was not read.
