clean-4: one make signoff of 43fe559 from a clean checkout
==========================================================

A fresh clone of 43fe559 with an empty ``build/`` and an empty home
folder, on a machine with nothing else running, from 19:49 UTC on
30 December 2026. The partition's flow to its views ran first as its own
make (``NUM_CORES=12``, as in clean-3); then ``make signoff NUM_CORES=11
SIGNOFF_LIMB_JOBS=4 SIGNOFF_TOP_JOBS=14 SIGNOFF_FLAGS=--release`` found
the partition up to date by content and ran the rest: the partition's
final timing, sign-off and own checks beside the top's flow, then the top's
sign-off and own checks. Commits after 43fe559 change only documents.

=================================  ========  ==========
stage                              ended     time
=================================  ========  ==========
partition: synthesis to global     19:57     8 min
route
partition: detailed route          20:18     21 min
partition: ECO with its route      20:45     27 min
partition: fill, report, views     20:48     3 min
top: synthesis to placement, scan  20:56     7 min
top: clock stage                   21:09     13 min
top: global route with repair      21:28     19 min
top: detailed route                21:55     27 min
top: routed ECO with its route     22:28     33 min
top: final ECO, threshold swaps,   23:52     84 min
slew step (three passes)
top: trade stage                   00:19     27 min
top: hold stage                    00:20     1 min
top: fill, report, GDS merge       00:28     8 min
top: views (LEF, SS, FF, TT)       00:37     9 min
top: release sign-off (14 jobs)    01:06     29 min
=================================  ========  ==========

Partition
---------

Every figure of the partition equals clean-3's: setup +58.0 ps at SS, hold
+27.5 ps (SS) and +12.5 ps (FF), cell area 3,394 um2. The port-clock
reports read::

    port clock at slow: mean 289.1 ps, port registers 21.9 ps at worst (0 over 25 ps), SRAMs -33.5 to +9.6 ps, clock slew 23.5 ps
    port clock at fast: mean 181.0 ps, port registers 15.7 ps at worst (0 over 25 ps), SRAMs -15.6 to +22.6 ps, clock slew 15.0 ps
    port clock at typical: mean 219.3 ps, port registers 17.6 ps at worst (0 over 25 ps), SRAMs -21.3 to +17.8 ps, clock slew 17.7 ps

Its sign-off with the release bars ended with ``SIGNOFF PASS aut_limb: 29
passed; not applicable: frozen, antenna, rebuilt, levels, faults``, the
record matching, and its own checks passed, each failing on its planted
fault; the partition's part recorded status 0.

Top
---

The top's figures differ slightly from clean-3's from the global route on,
although the inputs and the thread count are the same: the global route's
hold repair inserted 561 buffers where clean-3's inserted 562. The runs
were made on different machines. The routed ECO read::

    eco, clock levelled, slow: setup -121.3 ps, hold -44.3 ps
    eco, repaired, functional mode, slow: setup 19.0 ps, hold 21.9 ps
    eco, repaired, functional mode, fast: setup 163.8 ps, hold 10.0 ps
    eco: 2523 new, moved or resized cells, 3413 nets whose pins changed, 46453 nets to route again

and the final ECO, on the routed ECO's own extraction and flat timing::

    eco_final, extracted, slow: setup -53.7 ps, hold 4.1 ps
    eco_final, flat: 103 pins mended (1 of them partition pins), 0 left for want of setup slack, ...
    eco_final, repaired, functional mode, slow: setup 16.2 ps, hold 22.7 ps
    eco_final, repaired, functional mode, fast: setup 170.8 ps, hold 10.0 ps
    eco_final: 727 new, moved or resized cells, 15656 cells beside them, 18018 nets to route again

The final ECO's threshold swaps left setup +6.1 ps at SS and hold +7.8 ps
at FF. The slew step's first pass put a clock repeater before
``clock_west_control_5/A`` (355 ps) and repeaters before three signal
loads; its second pass read the roots on the new extraction and added
10 delay buffers to the chains of those that came early::

    eco_final_slew: root clock_west_control_5_net     after the repeaters: SS  -69.0 ps, FF  -66.8 ps from the record
    eco_final_slew: root clock_east_5_net             after the repeaters: SS  -37.5 ps, FF  -29.0 ps from the record
    eco_final_slew: root clock_band_15_net            after the repeaters: SS  -37.2 ps, FF  -29.5 ps from the record
    eco_final_slew: root clock_west_control_5_net     +3 to a chain of 6, 24.2 ps off
    eco_final_slew: 10 delay buffers added

and its third pass found the roots levelled (slice 5's west control tap at
+4.8 ps at SS and -23.9 ps at FF from its record, the others within
-7.4 to +11.8 ps) and no load over 300 ps. The trade stage read::

    eco_trade, routed, slow: setup 6.1 ps, hold 20.8 ps
    eco_trade, routed, fast: setup 162.2 ps, hold 2.5 ps
    eco_trade: 10 endpoints under 15 ps of setup, 6 hold cells stepped down, 0 endpoints still under
    eco_trade, traded, slow: setup 18.2 ps, hold 20.8 ps

and the hold stage, on the traded database's own extraction::

    eco_hold, routed, fast: setup 162.3 ps, hold 2.5 ps
    eco_hold: 34 cells swapped to a slower threshold, 1 endpoints still under the 10 ps hold margin
    eco_hold, slowed for hold, slow: setup 18.2 ps, hold 22.2 ps
    eco_hold, slowed for hold, fast: setup 162.3 ps, hold 10.0 ps

No route of the run stopped on DRT-1231 (no access point).

Top sign-off and own checks
---------------------------

The top's sign-off with the release bars ended with::

    PASS  levels       1 of 1 items passed, 0 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS aut_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Its figures: setup +18.2 ps at SS; hold +22.2 ps (SS), +17.2 ps (TT),
+10.0 ps (FF) in both modes; clock skew 84.8 ps; port registers in the
functional mode 29.8 ps (SS), 18.2 ps (TT) and 18.1 ps (FF) from the mean
over 6,161 registers, against sign-off's 47.15 ps; worst pin slew
297.7 ps at SS; IR drop 1.45% (10.1 mV) VDD and 1.16% (8.15 mV) VSS;
19,341 synthesised cells, cell area 6,151 um2, wire 561,177 um, 484.8 mW.
The record of clean-3 matched within its 2%.

Flat timing over both levels passed in every session::

    flat-timing: PASS func slow: setup WNS 18.2 ps, TNS 0.0 ps (0), hold WNS 14.9 ps, TNS 0.0 ps (0), skew clk 88.3 ps, reg_clk 1.4 ps
    flat-timing: PASS func typical: setup WNS 116.8 ps, TNS 0.0 ps (0), hold WNS 15.3 ps, TNS 0.0 ps (0), skew clk 71.3 ps, reg_clk 1.4 ps
    flat-timing: PASS func fast: setup WNS 159.7 ps, TNS 0.0 ps (0), hold WNS 6.1 ps, TNS 0.0 ps (0), skew clk 61.9 ps, reg_clk 1.4 ps

The shift mode gave the same hold and skew. The four-state reset
simulation, BIST on the final netlists (192 macros in 10,251 cycles) and
the scan trace (28,793 scan flops on 64 chains, every SE on ``scan_en``
through buffers) passed, and each failed on its planted fault. The top's
floorplan check failed on one item::

    FAIL catch registers      6 problems: 0 catch registers of slice 0; 0 catch registers of slice 1; 0 catch registers of slice 2

and its planted fault of a moved catch register could not be made, since
neither script found a register. The check matched the names of the
placed database, ``g_slice[N].u_feed/bist_fail_out[K]``, and the final
database names the same registers ``g_slice[N].u_feed.bist_fail_out[K]``.
abc3f79 matches both. Run by hand on clean-4's final database with the
mended scripts (``make aut_top-check aut_top-check-fault``), the check
read::

    PASS catch registers      192 catch registers, each slice's within 17.5 um of the middle of its partition's fail pins, in the channel over it
    FAIL catch registers      1 problems: g_slice\[4\].u_feed.bist_fail_out\[7\]$_DFF_P_ at (81.58, 301.86) um, off the band over u_limb4's fail pins

(the second line on the moved register), and it failed on the moved
partition and the shifted bump column as before. A whole ``make signoff``
of a commit with the mended check has not been run.

The top's SLVT share was 9.6% of cells. make ended at 01:29 UTC with::

    signoff: limb exited 0
    signoff: top_flow exited 0
    signoff: top exited 1

and exit status 2, the top's part failing only on the floorplan check.
