clean-5: one make signoff of fc9de29 from a clean checkout
==========================================================

A fresh clone of fc9de29 with an empty ``build/`` and an empty home
folder, on a machine with nothing else running, from 03:01 UTC on
31 December 2026. The partition's flow to its views ran first as its own
make (``NUM_CORES=12``, as in clean-3 and clean-4); then ``make signoff
NUM_CORES=11 SIGNOFF_LIMB_JOBS=4 SIGNOFF_TOP_JOBS=14
SIGNOFF_FLAGS=--release`` found the partition up to date by content and
ran the rest: the partition's final timing, sign-off and own checks beside
the top's flow, then the top's sign-off and own checks. The flow and RTL
are as at abc3f79; the commits after it change only documents.

=================================  ========  ==========
stage                              ended     time
=================================  ========  ==========
partition: synthesis to global     03:10     9 min
route
partition: detailed route          03:34     23 min
partition: ECO with its route,     04:04     30 min
fill, report
partition: views (LEF, Liberty)    04:05     1 min
top: synthesis to placement, scan  04:12     7 min
top: clock stage                   04:23     12 min
top: global route with repair      04:42     19 min
top: detailed route                05:07     24 min
top: routed ECO with its route     05:43     36 min
top: final ECO, threshold swaps,   06:59     76 min
slew step (three passes)
top: trade stage                   07:26     27 min
top: hold stage                    07:27     1 min
top: fill, report, GDS merge       07:35     8 min
top: views (LEF, SS, FF, TT)       07:38     3 min
top: release sign-off (14 jobs)    08:09     31 min
top: own checks                    08:33     24 min
=================================  ========  ==========

Partition
---------

Every figure of the partition equals clean-4's (and clean-3's) but the
RTL simulation's run time: setup +58.0 ps at SS, hold +27.5 ps (SS) and
+12.5 ps (FF), cell area 3,394 um2. The port-clock reports read::

    port clock at slow: mean 289.1 ps, port registers 21.9 ps at worst (0 over 25 ps), SRAMs -33.5 to +9.6 ps, clock slew 23.5 ps
    port clock at fast: mean 181.0 ps, port registers 15.7 ps at worst (0 over 25 ps), SRAMs -15.6 to +22.6 ps, clock slew 15.0 ps
    port clock at typical: mean 219.3 ps, port registers 17.6 ps at worst (0 over 25 ps), SRAMs -21.3 to +17.8 ps, clock slew 17.7 ps

Its sign-off with the release bars ended with ``SIGNOFF PASS aut_limb: 29
passed; not applicable: frozen, antenna, rebuilt, levels, faults``, the
record matching, and its own checks passed, each failing on its planted
fault; the partition's part recorded status 0.

Top
---

The top's figures differ from clean-4's from the global route on, with the
same inputs, thread count and machine: the global route's hold repair
inserted 562 buffers, as in clean-3, where clean-4's inserted 561. The
routed ECO read::

    eco, clock levelled, slow: setup -125.8 ps, hold -69.2 ps
    eco, repaired, functional mode, slow: setup -0.2 ps, hold 19.0 ps
    eco, repaired, functional mode, fast: setup 159.0 ps, hold 10.0 ps
    eco: 3625 new, moved or resized cells, 4710 nets whose pins changed, 47337 nets to route again

and the final ECO, on the routed ECO's own extraction and flat timing::

    eco_final, extracted, slow: setup -28.3 ps, hold 5.6 ps
    eco_final, trade: 343 endpoints under the setup margin, 324 hold cells stepped down, 9521.5 ps of setup gained, 12 endpoints still under the margin
    eco_final, flat: 39 pins mended (0 of them partition pins), 0 left for want of setup slack, ...
    eco_final, repaired, functional mode, slow: setup 36.7 ps, hold 25.1 ps
    eco_final, repaired, functional mode, fast: setup 182.0 ps, hold 10.0 ps
    eco_final: 591 new, moved or resized cells, 15883 cells beside them, 17818 nets to route again

The routed result read setup -23.5 ps at SS; the final ECO's threshold
swaps (6 cells) took it to +7.8 ps, with hold +9.7 ps at FF. The slew
step's first pass put a clock repeater before ``clock_west_control_5/A``
(358 ps) and repeaters before three signal loads; its second pass read the
roots on the new extraction and added 10 delay buffers to the chains of
those that came early::

    eco_final_slew: root clock_west_control_5_net     after the repeaters: SS  -70.5 ps, FF  -68.0 ps from the record
    eco_final_slew: root clock_east_5_net             after the repeaters: SS  -37.8 ps, FF  -29.3 ps from the record
    eco_final_slew: root clock_west_control_5_net     +3 to a chain of 6, 25.4 ps off
    eco_final_slew: 10 delay buffers added

and its third pass found the roots levelled (slice 5's west control tap at
+3.0 ps at SS and -25.3 ps at FF from its record, the others within
-7.4 to +11.5 ps) and no load over 300 ps. The trade stage read::

    eco_trade, routed, slow: setup 7.9 ps, hold 18.1 ps
    eco_trade, routed, fast: setup 151.5 ps, hold 2.2 ps
    eco_trade: 4 endpoints under 15 ps of setup, 2 hold cells stepped down, 0 endpoints still under
    eco_trade, traded, slow: setup 15.4 ps, hold 18.1 ps

and the hold stage, on the traded database's own extraction::

    eco_hold, routed, fast: setup 151.4 ps, hold 2.2 ps
    eco_hold: 6 cells swapped to a slower threshold, 1 endpoints still under the 10 ps hold margin
    eco_hold, slowed for hold, slow: setup 16.0 ps, hold 18.1 ps
    eco_hold, slowed for hold, fast: setup 151.4 ps, hold 9.7 ps

No route of the run stopped on DRT-1231 (no access point).

Top sign-off and own checks
---------------------------

The top's sign-off with the release bars ended with::

    PASS  levels       1 of 1 items passed, 0 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS aut_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Its figures: setup +16.0 ps at SS; hold +18.1 ps (SS), +11.6 ps (TT),
+9.7 ps (FF) in both modes; clock skew 69.5 ps; port registers in the
functional mode 25.5 ps (SS), 17.3 ps (TT) and 18.2 ps (FF) from the mean
over 6,161 registers, against sign-off's 47.15 ps; worst pin slew
299.3 ps at SS; IR drop 1.45% (10.1 mV) VDD and 1.16% (8.15 mV) VSS;
19,341 synthesised cells, cell area 6,202 um2, wire 565,877 um, 485.2 mW.
The record, written from clean-3, matched within its 2%.

Flat timing over both levels passed in every session::

    flat-timing: PASS func slow: setup WNS 16.0 ps, TNS 0.0 ps (0), hold WNS 14.1 ps, TNS 0.0 ps (0), skew clk 78.0 ps, reg_clk 1.5 ps
    flat-timing: PASS func typical: setup WNS 105.4 ps, TNS 0.0 ps (0), hold WNS 8.3 ps, TNS 0.0 ps (0), skew clk 62.4 ps, reg_clk 1.4 ps
    flat-timing: PASS func fast: setup WNS 149.8 ps, TNS 0.0 ps (0), hold WNS 6.2 ps, TNS 0.0 ps (0), skew clk 54.0 ps, reg_clk 1.4 ps

The shift mode gave the same hold and skew. The top's floorplan check
passed, its catch-register item on the final database's names::

    PASS catch registers      192 catch registers, each slice's within 17.5 um of the middle of its partition's fail pins, in the channel over it

and it failed on the moved catch register, the moved partition and the
shifted bump column::

    FAIL catch registers      1 problems: g_slice\[4\].u_feed.bist_fail_out\[7\]$_DFF_P_ at (81.58, 301.86) um, off the band over u_limb4's fail pins

The four-state reset simulation, BIST on the final netlists (192 macros in
10,251 cycles at the top, 32 in 10,245 on the partition's netlist alone),
the scan trace and shift (28,793 scan flops on 64 chains, every SE on
``scan_en`` through buffers) and the SLVT share (10.1% of the top's cells,
6.7% of the partition's) passed, and each failed on its planted fault.
make ended at 08:32:50 UTC with::

    signoff: limb exited 0
    signoff: top_flow exited 0
    signoff: top exited 0

and exit status 0: fc9de29 is signed off by the requirements' definition.
