clean-3: the partition from a clean checkout, and the top with the new register port
====================================================================================

The partition was built with ``make signoff-limb NUM_CORES=12
SIGNOFF_LIMB_JOBS=4 SIGNOFF_FLAGS=--release`` in a fresh clone of 11fb0fb
with an empty ``build/`` and an empty home folder, from 21:46 UTC on
29 December 2026, with nothing else running on the machine. The register
port's change (3d078c0) touches only the top, so the clone then moved to
83b1dde and ``make signoff-top-flow NUM_CORES=11`` built the top from it.
make found every stage of the partition up to date by content at 83b1dde
and ran none of them again.

=================================  ========  ==========
stage of the partition             ended     time
=================================  ========  ==========
synthesis to global route          21:55     9 min
detailed route                     22:20     25 min
ECO (levelling, repair, route)     22:53     33 min
fill, final report, merge          22:56     3 min
views (LEF, SS, FF, TT)            22:57     2 min
final timing, port-clock reports   23:01     4 min
release sign-off (4 jobs)          23:21     20 min
own checks                         23:23     2 min
=================================  ========  ==========

The same stages took twice as long in clean-2 (detailed route 48 min, ECO
62 min), which shared the machine with other runs.

Partition
---------

Every figure below equals clean-2's. The port-clock reports of the final
extraction read::

    corner slow, clock clk: mean arrival 289.1 ps over 3480 registers
    port registers: 1123, worst 21.9 ps from the mean, 0 over 25 ps
    corner typical, clock clk: mean arrival 219.3 ps over 3480 registers
    port registers: 1123, worst 17.6 ps from the mean, 0 over 25 ps
    corner fast, clock clk: mean arrival 181.0 ps over 3480 registers
    port registers: 1123, worst 15.7 ps from the mean, 0 over 25 ps

===================================  ============  =============
figure                               release 1.0   clean-3
===================================  ============  =============
port registers from the mean, SS     40.9 ps       21.9 ps
port registers from the mean, TT     not read      17.6 ps
port registers from the mean, FF     not read      15.7 ps
setup at SS (``func``)               +38.2 ps      +58.0 ps
hold at SS (both modes)              not read      +27.5 ps
hold at FF (both modes)              +13.4 ps      +12.5 ps
SLVT share                           6.7%          6.7%
===================================  ============  =============

The worst hold path at FF runs from a crossbar register into an SRAM's
write data, ``u_xbar.g_bank[12].bank_word[16]`` to
``u_buffer.g_bank[12].u_sram_a`` (``wd_in[16]``). The register's clock
arrives at 180.8 ps and the macro's at 217.2 ps, and the macro's library
hold time is 55 ps, so the two hold buffers on the path leave 12.5 ps.
Release 1.0's worst path at FF (+13.4 ps) was not read in this run.

The sign-off run with the release bars passed 27 checks and failed one::

    FAIL  record       18 of 19 items passed, 0 s
            fail setup_slack_ns: 0.057989, recorded as 0.038217 (within 0.0189)
    SIGNOFF FAIL aut_limb (not signed off): 27 passed; failed: record; not applicable: lock, frozen, antenna, rebuilt, levels, faults

The setup slack rose by 19.8 ps, beyond the record's 2% of the period,
because the ECO's port levelling shortened the late port registers'
clocks. The record was then written from the same databases with
``signoff run signoff/aut_limb.toml --record``. The clone had no locked
limits beside it in this part, so ``lock`` had nothing to compare; CI
compares them on every commit. The mutation check passed with three
survivors in ``limb_bist`` and ``limb_index``. The own checks of the
partition (BIST on the final netlist, scan shift and scan-enable
structure, SLVT share, the SRAM power Liberty copy) passed, and each
failed on its planted fault.

Top
---

``make signoff-top-flow NUM_CORES=11`` started at 00:01 UTC on
30 December 2026 from 83b1dde, beside the partition's record run on
4 jobs.

=================================  ========  ==========
stage of the top                   ended     time
=================================  ========  ==========
synthesis to placement, scan       00:11     10 min
clock stage                        00:27     16 min
global route with repair           00:45     18 min
detailed route                     01:18     33 min
routed ECO with its route          01:58     39 min
final ECO with its route           02:32     34 min
threshold swaps                    02:33     1 min
slew step, round 1 with its route  02:59     26 min
slew step, round 2                 running   at the stop
=================================  ========  ==========

Global route left no overflow. Its hold repair inserted 562 buffers and
stopped at its buffer bound (RSZ-0060) with the worst hold at +9.4 ps
against its 10 ps margin. The detailed route ended with 0 antenna
violations.

The routed ECO levelled the clock again (177 delay buffers at 55 roots)
and repaired on the routed extraction::

    eco, clock levelled, slow: setup -125.8 ps, hold -69.2 ps
    eco, repaired, functional mode, slow: setup -0.2 ps, hold 19.0 ps
    eco, repaired, functional mode, fast: setup 159.0 ps, hold 10.0 ps
    eco, repaired, shift mode, slow: setup 678.1 ps, hold 19.0 ps
    hold_mend25208/Y                      320.00  473.27 -153.27 (VIOLATED)
    eco: 3625 new, moved or resized cells, 4710 nets whose pins changed, 47337 nets to route again

Its route ended with 0 violations. The -0.2 ps of setup and the one load
over the slew limit were left to the final ECO, which read the routed ECO's
own extraction and flat timing::

    eco_final, flat: 39 pins mended (0 of them partition pins), 0 left for want of setup slack, ...
    eco_final, repaired, functional mode, slow: setup 36.7 ps, hold 25.1 ps
    eco_final, repaired, functional mode, fast: setup 182.0 ps, hold 10.0 ps
    eco_final: 591 new, moved or resized cells, 15883 cells beside them, 17818 nets to route again
    eco_final_vt, swapped for slew, slow: setup 7.8 ps, hold 21.6 ps
    eco_final_vt, swapped for slew, fast: setup 151.2 ps, hold 9.7 ps

Its route ended with 0 violations, and neither ECO's route stopped on
DRT-1231 (no access point), so the final ECO's retry for that message did
not come into play. The final ECO's own slew report again listed the
``scan_out`` ports at 0.4 to 1.4 ns against 320 ps and
``clock_west_control_5/A`` at 356.6 ps; the cause of the ``scan_out``
figures is not known. The slew step's first round put repeaters before
three loads over its 300 ps target and routed 314 nets again with 0
violations, but it left one clock pin::

    eco_final_slew: clock pin clock_west_control_5/A at 358 ps is left

That pin is over the kit's 320 ps transition limit, and the slew step
only named clock pins. Its second round was routing when the session ended
the run.

Top: the slew step's clock repeater and the hold step
------------------------------------------------------

The pin's net, ``clock_slice_5_net``, runs 256 um north from slice 5's node
in the west strip to the tap ``clock_west_control_5``, since the placer put
slice 5's six west control flops beside slice 3 (at y = 409 um, against
153 um for slice 5's row). The taps of slices 3 and 4 stand 40 and 103 um
from their nodes. On the extraction the net has 77 fF and 5.9 kOhm of
wire; the placement estimate put the pin at 16 ps, so no estimate was used.

The next session changed the slew step (228ae6c): a clock pin over its
target gets a repeater in the taps' cell midway along the line, the pass
records every clock root's arrival on its extraction, and the next pass
levels the roots that came early by the chains of delay buffers, as the
routed ECO does. The clone moved to 228ae6c and ``make signoff-top-flow
NUM_CORES=12`` ran the final ECO again from the routed ECO's database
(the earlier stages had run with 11 threads). Up to the slew step every
figure equalled the first run's. The slew step's three passes read::

    eco_final_slew: clock repeater clock_repeat25853 before clock_west_control_5/A (358 ps)
    eco_final_slew: root clock_west_control_5_net     after the repeaters: SS  -70.5 ps, FF  -68.0 ps from the record
    eco_final_slew: root clock_east_5_net             after the repeaters: SS  -37.8 ps, FF  -29.3 ps from the record
    eco_final_slew: root clock_west_control_5_net     +3 to a chain of 6, 25.4 ps off
    eco_final_slew: 10 delay buffers added
    eco_final_slew: root clock_west_5_net             levelled: SS   -2.7 ps, FF   -6.1 ps from the record
    eco_final_slew: root clock_east_5_net             levelled: SS  +10.4 ps, FF   -1.2 ps from the record
    eco_final_slew: root clock_west_control_5_net     levelled: SS   +3.0 ps, FF  -25.3 ps from the record
    eco_final_slew: root clock_limb_5_net             levelled: SS   -7.4 ps, FF   -6.2 ps from the record
    eco_final_slew: no load over 300 ps, the database is left as it is

The repeater took 68 to 70 ps off the tap at both corners, which is wire
delay; a chained buffer takes about 24 ps at SS and 14 ps at FF, so the
best chain left the tap 25 ps early at FF. Both routes ended with 0
violations. The trade stage then read::

    eco_trade, routed, slow: setup 7.9 ps, hold 18.1 ps
    eco_trade, routed, fast: setup 151.5 ps, hold 2.2 ps
    eco_trade, traded, slow: setup 15.4 ps, hold 18.1 ps

Two scan links were under the 10 ps hold margin at FF: 2.2 ps into
``g_slice[3].u_west/u_control/first`` (SI), launched from slice 5's west
control, and 4.9 ps into ``g_slice[5].u_feed/bist_fail_out[15]`` (SI),
launched from slice 5's staging. A new stage after the trade (3144c53)
swaps the drivers of paths under the margin one threshold slower where
setup allows, on the traded database's own extraction::

    eco_hold, routed, fast: setup 151.4 ps, hold 2.2 ps
    eco_hold: 6 cells swapped to a slower threshold, 1 endpoints still under the 10 ps hold margin
    eco_hold, slowed for hold, slow: setup 16.0 ps, hold 18.1 ps
    eco_hold, slowed for hold, fast: setup 151.4 ps, hold 9.7 ps

The clone moved to 3144c53, and make ran the hold stage, fill, the final
report, the GDS merge and the views, from 05:37 to 05:56 UTC.

The top's sign-off with ``--record`` (``signoff run signoff/aut_top.toml
--record --out build/signoff_top_record -j 14``, 05:57 to 06:42 UTC) passed
28 checks, wrote the top's record and failed only ``levels``, since the
partition's last sign-off in the clone was at 11fb0fb, before the register
port's change::

    FAIL  levels       0 of 1 items passed, 0 s
            fail aut_limb: build/signoff_limb/report.json says FAIL, but changed since: rtl/reg_port.sv
    SIGNOFF FAIL aut_top (not signed off): 28 passed; failed: levels; not applicable: frozen, antenna, rebuilt, faults, record

Its figures: setup +16.0 ps, hold +9.7 ps, 19,341 synthesised cells, cell
area 6,202 um2, wire 565,877 um, 484.3 mW. ``electrical``, ``slack`` and
``clocks`` passed.


Release sign-off at 43fe559
---------------------------

The clone moved to 43fe559, which adds only the top's record and this
file's previous section, and ``make signoff NUM_CORES=12
SIGNOFF_LIMB_JOBS=12 SIGNOFF_TOP_JOBS=14 SIGNOFF_FLAGS=--release`` started
at 06:47 UTC. make found every stage of both flows up to date and ran the
partition's final timing, both sign-off runs and the own checks. Both
sign-off runs ended with::

    SIGNOFF PASS aut_limb: 29 passed
    SIGNOFF PASS aut_top: 30 passed

The top's own checks were still running when the working session ended the
run, at about 07:50 UTC. Among the failures printed until then were those
of the planted faults (the moved partition, the shifted bump column, the
tied scan enable) and a catch-register failure of the top's floorplan
check, which was taken at the time for the moved catch register's. Run
clean-4 found that this item fails on the final database itself, so this
run most likely failed the same way. The end of the own checks and make's
exit status were not seen, and the
machine was replaced before the next session, so the databases and the
logs are lost. This run does not sign main off; run clean-4 built it again
from a clean checkout.
