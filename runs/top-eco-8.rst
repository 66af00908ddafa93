top-eco-8: hold cells traded for setup, and the slew step repeated
=================================================================

The top's routed ECO, final ECO and a new trade stage run again on
top-eco-7's routed top (its clock stage, global and detailed route, and
the partition's views unchanged), with the flow at 3f4e6bf and the trade
stage's fix at the commit after it: ``make aut_top-gds`` with
``NUM_CORES=11`` for the routed and final ECO, and 10 for the trade stage.
Routed ECO 40 min, final ECO to GDS 74 min (its slew step's first pass
24 min of it), trade stage to GDS 39 min.

The partition's ECO ran again too, since its script had been merged into
the shared ECO procedures. Through the shared legalization, which pads
every new cell by a site on each side, it placed and routed the same 145
hold buffers differently from limb-eco-2. With its new cells legalized
without padding, as before, it gave limb-eco-2's routed database byte for
byte (84 min of detailed route on 4 threads), so the partition's final
database, netlist, views and sign-off stand.

Why
---

top-eco-7 missed setup by 18.1 ps at SS on west inputs into the slices'
west staging. Reading its final ECO step by step on its own input
(``west_data[1901]`` into ``g_slice[3].u_west.in_data[365]``):

- At the start the path carried three HB4 cells from earlier stages. Hold
  at FF was 35.6 ps on the top's own timing and 29.1 ps in flat timing,
  so flat timing asked for nothing.
- The setup repair then resized all three HB4 cells into BUFx4 (SLVT).
  Hold on the top's own timing went to -45.5 ps.
- The flat hold mend corrects each flat figure by the change on the top's
  own timing since the start (-81.2 ps here). It therefore put two HB4 and
  an HB1 on the path (hold_flat27168 to 27170), 75 ps of hold at FF by
  the table, and the route then took setup to -18.1 ps.

The hold cells are now held while setup is repaired. Each endpoint still
under 45 ps has the hold cells of its worst path stepped down a size at a
time, while every endpoint that they feed keeps the 10 ps hold margin on
the top's own timing and in flat timing. On top-eco-7's input this left 2
of 650 endpoints under 30 ps; with the hold cells held and no trade, setup
repair left -33.8 ps.

top-eco-7's one slew miss, ``wire11742/A``, came from the slew step's own
routing. The step now runs again on a fresh extraction until a pass finds
no load over 300 ps, three passes at most.

Steps
-----

==========================================  ==============  ==============
step (functional mode, SS unless named)     top-eco-7       top-eco-8
==========================================  ==============  ==============
routed ECO, extracted before repair         -151.0 ps       -151.0 ps
routed ECO, after repair (global route)     +6.5 ps         +6.0 ps
final ECO, extracted                        -53.1 ps        -53.5 ps
flat hold at FF before the final ECO        -12.5 ps (34)   -14.0 ps (290)
after setup repair                          +29.9 ps (free) -44.8 ps (held)
trade: endpoints, cells stepped down        (none)          1,069, 1,254
flat hold cells (pins)                      1,187           778
cells new, moved or resized                 2,423           2,573
nets routed again                           28,851          27,810
final ECO on global route                   +26.7 ps        +16.6 ps
setup, routed and extracted                 -20.2 ps        -7.3 ps
after the threshold swaps                   -14.9 ps        -4.3 ps
slew step passes (loads, nets)              1 (5, 484)      2 (5, 339; none)
trade on the routed result                  (none)          40 cells, +15.0 ps
==========================================  ==============  ==============

In top-eco-7 the setup repair was free to resize the hold cells ("free"),
and it resized 988 cells; in top-eco-8 they were held ("held") and it
resized 634. Both figures are the repair's own, on global route.

The trade stage
---------------

After the threshold swaps two endpoints were still short at SS:
``g_slice[2].u_west.in_data[275]`` at -4.3 ps (hold at FF 39.8 ps) and
``g_slice[3].u_west.in_data[403]`` at -0.6 ps (47.2 ps), each behind an HB3
and two HB4 cells. Sign-off read the first at -3.1 ps on the database
before the trade, its only setup miss; electrical, clocks and the other 35
slack items passed. A new stage (``flow/top/eco_trade.tcl``) works on
that routed database's own extraction and on flat timing of it at FF. It
stepped 40 HB4 cells down to HB3 on the 40 endpoints under 15 ps, with no
endpoint left under, and routed 4,414 nets again (the 40 cells and the
3,060 cells within 2 um of them). Its first run stopped with signal 11 at
the first net estimate, since the estimator had not been set to global
routing. It now is, as in the final ECO.

Sign-off and own checks
-----------------------

``signoff run signoff/aut_top.toml -j 8 --record --out
build/signoff_top19`` at cb37cf5, with the slack, electrical and record rows
taken off the pending list first (55 min, beside the own checks, CI and the
hand-off): ``SIGNOFF PASS aut_top: 29 passed; not applicable: frozen,
antenna, rebuilt, faults, record``. The record wrote the top's 18 figures
to ``runs/signoff.csv``.

=====================  ==============================================  ==============================
item                   top-eco-8                                       top-eco-7
=====================  ==============================================  ==============================
setup                  +13.6 ps (SS), ``west_data[2373]`` to            -18.1 ps (SS), 5 endpoints
                       ``g_slice[4].u_west.in_data[325]``; +132.5 ps
                       (TT), +171.0 ps (FF)
hold                   +25.1 ps (SS), +15.1 ps (TT), +6.6 ps (FF),     +22.3, +15.3 and +8.0 ps
                       both modes
slew                   no pin over; worst ``wire11528/A`` 0.298 ns     1 pin, 0.329 ns
                       (SS)
clock skew, port skew  58.8 ps, 31.9 ps (FF; limit 47.15 ps)           43.4 ps, 23.3 ps
clock-pin slew (TT)    21.2 ps                                         21.1 ps
IR drop                1.45% VDD (10.1 mV), 1.16% VSS (8.14 mV)        same
power, virus workload  485.3 mW                                        485.9 mW
cells, cell area       42,567 placed, 6,281.9 um2                      43,212, 6,341.3 um2
DRC, LVS               0 violations (258 rules), LVS passes            same
=====================  ==============================================  ==============================

Before the trade stage, ``signoff run --only slack,electrical,clocks`` on
the final ECO's database read electrical and clocks passing and slack
short on one endpoint only (-3.1 ps at SS, ``g_slice[2].u_west.in_data[275]``).

Own checks on top-eco-8's final netlists and database:

- ``make flat-timing``: all six sessions pass. Functional setup at SS
  +15.0 ps; hold +25.1 ps (SS), +14.9 ps (TT), +5.7 ps (FF); skew 78.7 ps
  (SS), 63.2 ps (TT), 61.1 ps (FF) against 100 ps.
- ``make bist-final``: 192 macros in parallel, 10,251 cycles, pass.
- ``make scan-shift``: every chain passes.
- ``make slvt-share``: 10.6% SLVT of 42,567 cells.
- ``make reports``: the top's timing at SS, TT and FF in both modes (setup
  +13.6 ps at SS, hold +6.6 ps at FF), BIST logs of both levels, IR of the
  top from this run.
- ``make handoff HANDOFF_LIMB_RUN=limb-eco-2 HANDOFF_TOP_RUN=top-eco-8``:
  the SDC check passes in all four sessions (top functional: setup +15.0
  ps at SS, hold +5.1 ps at FF) and fails on both planted faults.

The drop maps are ``top-eco-8_ir_vdd.png`` and ``top-eco-8_ir_vss.png``
(``make ir-maps-run RUN=top-eco-8 SIGNOFF_DIR=build/signoff_top19
IR_MAP_LEVEL=aut_top``), the layout ``top-eco-8_gds.png``.

What limits it
--------------

- The hold cells of the kit come in one threshold and their delay grows
  steeply with load, so setup on the west input paths still moves by tens
  of ps between global route and the routed extraction. The trade stage
  settles it on the routed database, at the cost of one more route.
- The trade stage's procedures repeat the final ECO's (flat hold list,
  hold check, trade). They stand in two files because moving them into
  the shared ECO procedures changes the final ECO's inputs and reruns it.
