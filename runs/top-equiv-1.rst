top-equiv-1: the last unproved compare point of the top
=======================================================

The top's ``rtl`` check passed on release 1.0, but one of 30,197 compare
points rested on 64 random runs of 20,000 cycles, not on a proof. This
run found why and changed the netlist's structure so that the point is
proved. It ran the sign-off command's ``rtl`` check alone
(``--only rtl``) on the synthesized top of this session's baseline, with
the partitions' views of that baseline, through a scratch configuration
that names the synthesized netlist as the final one. Nothing was routed.

Cause
-----

::

    PASS  rtl          7 of 7 items passed, 166 s
            note: not a full proof: 1 of 30197 compare points rest on 20000 random cycles (u_galois.push_kinv[12])

The point is bit 12 of ``product``, the Galois unit's 13-bit truncated
product, the deepest cone of the multiplier. The check builds the RTL's
multiplier as a regular carry-save tree of full adders. The flow's ABC
script rebalances the whole 13 x 13 multiplier of the netlist, so the two
cones share no internal point. The check's second pass gives its SAT
engine 3,000 conflicts a point, and bit 12 needs more: on the check's own
miter it stays undecided at that limit and is proved at 30,000 in about
10 s. The configuration's ``patience`` scales time-outs, not that limit;
with ``patience = 12`` the same note came back.

Fix
---

A synthesis hook (``flow/top/synth_multiplier.tcl``, named by
``SYNTH_CANONICALIZE_TCL``) maps the Galois unit's multiplier to one-bit
full adders and wraps each in a module of its own (``product_adder_N``).
With the hierarchy kept, ABC maps one adder at a time and the netlist keeps
the RTL's adder tree.

::

    PASS  rtl          6 of 6 items passed, 56 s

Every compare point is proved, in the check's first pass.

==========================================  ===============  ===============
figure (synthesized top, views of the       before           after
baseline)
==========================================  ===============  ===============
compare points on random cycles             1                0
Galois unit cells, area                     1,062, 131.5 um2 1,195, 154.9 um2
top cells at synthesis                      19,240           19,401
product path to ``push_kinv[12]``, SS,      +287.6 ps        +185.7 ps
placed, ideal clock
==========================================  ===============  ===============

The product path keeps 185.7 ps of setup. The ``reg_file`` unit also
changed by 28 cells although its input is the same, since ABC's result
there follows the numbering of auto-named objects.

Rejected: ``keep`` on the adder nets (proved, but left about 140 cells
driving only kept wires), and the kit's full-adder cells (product arrival
910.8 ps, which fails setup).

Not run: the clock tree, routing and the full sign-off of a top built
this way. They come with the next full build.
