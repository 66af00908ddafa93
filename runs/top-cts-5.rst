top-cts-5: folded H-tree below the trunk
=======================================

In top-eco-1 the partitions' ``clk`` pins were fed from the trunk at their own
channels and levelled by chains of BUFx4 at the slow corner. Wire and chain
scale differently across corners, and after routing the pins lay 39 ps apart
at SS and 42 ps at FF, ``u_limb2`` earliest, which broke flat skew (112.9 and
126.0 ps) and flat hold (-13.3 ps on u_limb2's outputs into slice 2's east
staging).

The spine below the trunk is now an H-tree folded into the west strip over
eight slots a partition pitch apart, so every pin is reached through the same
buffers and the same lengths of wire, and the pins get no chain. Each slot has
one buffer for its pin alone and one for its slice's taps. The first try with
a hub at the second and fifth channel, whose middle partition sat at the hub,
left u_limb1 and u_limb4 31 ps early on the placement estimate, and that was
dropped.

The run reads the placed database of top-eco-1's build (old RTL, before the
fail-bit pipeline) in a scratch work area, 4 threads, ``do-cts``, 4 min 12 s;
figures from ``flow/top/clock_report.tcl`` on the placement estimate, one
corner a session.

=================================  ==============  ==============
figure                             top-cts-4       top-cts-5
=================================  ==============  ==============
hold buffers                       4,154           949
setup WNS at SS                    -2.2 ps         +1.4 ps
hold WNS at FF                     +8.9 ps         +9.2 ps
register mean at SS                774.5 ps        839.4 ps
register mean at FF                not read        567.4 ps
partition pins, spread at SS       not read        10.1 ps
partition pins, spread at FF       not read        5.9 ps
staging groups' means, SS          -14.4 / +39.5   -13.6 / +5.8 ps
staging groups' means, FF          not read        -12.8 / +13.9 ps
clock-pin slew, worst at SS        not read        52.1 ps
=================================  ==============  ==============

The mean arrival rose by 65 ps, because the tree runs down to the middle of
the stack and back up to the first-level nodes. u_limb5's pin is 7 to 8 ps
early at both corners: its second-level node drives one slot where the
others drive two or a fold. East staging sits about 16 ps later than west
at FF and level with it at SS, from the 240 um run along each channel.
