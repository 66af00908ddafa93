top-route-2: the rebuilt top from global route to detailed route
================================================================

The top of top-grt-5 (the tree levelled on global-route parasitics, the
copy of the west control 150 um north of its pins, two repeaters on each
east clock line) went through global route with hold repair bounded by its
buffers, then on to detailed route, the ECO and GDS with
``make aut_top-gds NUM_CORES=12``.

Global route (try 20 of the rebuild, 16 min 24 s on 12 threads)
---------------------------------------------------------------

No overflow on any layer (wire length 606,932 um, 43,418 nets). Repair
fixed 461 slew misses with 699 buffers, and setup from 68 endpoints to
+0.077 ps. Hold repair took 561 buffers to its bound of 1% of the instances::

    [INFO RSZ-0046] Found 1281 endpoints with hold violations.
          440 |  0 |  553 |  0 | +0.0% | -19.542 | -1001.952 | g_slice[3].u_east/g_lane[10].lane_data[22]$_DFF_P_/D
    [INFO RSZ-0032] Inserted 561 hold buffers.
    [ERROR RSZ-0060] Max buffer count reached.
    hold repair reached its buffer bound: RSZ-0060

Read again on ``5_1_grt.odb`` with global-route parasitics (functional
mode, one session):

======  ============  ===========  =====================
corner  setup         hold         hold endpoints
======  ============  ===========  =====================
SS      +0.1 ps       +25.8 ps     260 (both corners)
FF      +181.2 ps     -18.9 ps
======  ============  ===========  =====================

No slew or capacitance miss was reported. The 260 hold endpoints are left to
the routed ECO, which repairs hold again on the routed database (timed on
global-route parasitics) and then buffers what its repair leaves.

Detailed route (30 min 6 s on 12 threads)
-----------------------------------------

The router reached no violation in its seventh iteration (10,479, 828, 518,
3, 1, 1, 0), with 546,148 um of wire and 325,690 vias.

Extracted before the ECO
------------------------

The ECO's first reading, on the routed and filled database with its own
extraction, against its reading on global-route parasitics of the same
database (functional mode, scan_en freed as in the flow):

========================  ==============  ==============
figure                    extracted       global route
========================  ==============  ==============
setup, SS                 -116.3 ps       -2.6 ps
hold, SS                  -33.3 ps        +25.8 ps
setup, FF                 +147.1 ps       +176.5 ps
hold, FF                  -40.6 ps        -18.9 ps
========================  ==============  ==============

A separate session on the same database and extraction counted 252 setup and
545 hold endpoints. The worst setup paths are the first feed stage of the two
far partitions, from the BIST controller in the north::

    g_slice[5].u_feed/bist_clear_mid$_DFF_P_/D   1822.8  1939.1  -116.3 (VIOLATED)
    g_slice[5].u_feed/bist_bg_mid[0]$_DFF_P_/D   1821.0  1928.9  -108.0 (VIOLATED)
    g_slice[5].u_feed/kinv_mid[12]$_DFF_P_/D     1826.8  1916.4   -89.7 (VIOLATED)

``u_mbist/bist_clear`` runs through a hold cell of the clock stage
(``hold18935``, 130.6 ps) and five BUFx16f repeaters of 115 to 160 ps each.
Global route read these repeater hops about 100 ps faster in all, well past
the ECO's 40 ps setup margin, which was set from top-eco-1's 65 ps. The
worst hold endpoints are scan links into the west staging and the first
feed stage (-40.6 ps at FF) and west data pins (-35.3 ps).

ECO and GDS (41 min 33 s to GDS on 12 threads)
----------------------------------------------

The first ECO stopped in ``check_placement`` (DPL-0033): legalizing the 647
new hold cells with the other cells held reported no failure, yet left 224
of them overlapping held cells and 21 off the rows. The ECO now checks the
placement after that step and legalizes again with every cell free where the
check fails; every signal net is routed again afterwards anyway. Its setup
margin on global-route parasitics went from 40 to 100 ps after the 114 ps
above. The second ECO passed its placement check at the first step. Repair
on global route reached setup +24.9 ps (391 endpoints inside the margin, the
worst a west data pin) and hold +10.0 ps with 695 hold cells; the mend found
no endpoint left. The router then routed all 41,817 signal nets again to no
violation.

Extracted after the ECO (``6_final.spef``, functional mode, one session):

=========  ==================================================  ==========
figure     worst endpoint                                      slack
=========  ==================================================  ==========
setup, SS  ``g_slice[5].u_feed.bist_bg_mid[0]/D``              -89.3 ps
hold, FF   ``g_slice[2].u_west.in_data[504]/SI``               -41.6 ps
=========  ==================================================  ==========

176 setup and 860 hold endpoints miss. Global route again read the clock
spine faster than extraction, and not evenly. At FF ``clock_trunk_1`` and
``clock_trunk_2`` take 62.7 and 75.8 ps extracted, and the upper inner node
87.8 ps against the lower's 50.0 ps, so the staging of slices 0 to 2 comes
about 40 ps after that of slices 3 to 5. The scan link from
``g_slice[3].u_feed.bist_addr_mid[5]`` into ``g_slice[2].u_west`` and the
west data pins of slices 1 and 2 miss hold by that much. The setup misses
are still the far feeds' first stage, from the BIST controller and the
sequencer in the north.

Sign-off run (``signoff run signoff/aut_top.toml``, 12 cores, 40 min 37 s)
--------------------------------------------------------------------------

The first sign-off run of the rebuilt top, on this GDS, at 8f9efad. Its
verdict::

    SIGNOFF FAIL aut_top (not signed off): 22 passed; failed: equiv, rtl, crossings, ir;
    open: slack, clocks, electrical, record; not applicable: frozen, antenna, rebuilt, faults

DRC passed (3 of 3 items, the deck on 508 of the die's 2,538 windows), as
did LVS, routing, grid, macros, power, placement, parasitics, corners, sdc,
constrained, exceptions, levels, goals, gate simulation, bench, coverage,
mutants, design, size, structure and lock. The run's figures include 19,234
cells at synthesis, a die of 251,080 um2 and 484.25 mW. Lines from the
tool::

    OPEN  slack        29 of 36 items passed
          fail setup/func/SS: -0.089271 ns, u_mbist.bist_bg[0]$_DFF_P_/QN to g_slice[5].u_feed.bist_bg_mid[0]$_DFF_P_/D; 192 of 11320 endpoints miss
          fail hold/func/FF: -0.04162 ns, g_slice[3].u_feed.bist_addr_mid[5]$_DFF_P_/QN to g_slice[2].u_west.in_data[504]$_DFF_P_/SI; 859 of 19230 endpoints miss
    OPEN  electrical   1 of 13 items passed
          fail slew/func/SS: 87 pins over; worst u_mbist._1058_/B 0.5276 ns (at most 0.32)
          fail capacitance/func/SS: 1 pins over; worst input97/Y 99.09 fF (at most 92.16)
    FAIL  equiv        5 of 6 items passed
          fail macros: 6 of 3336 macro inputs differ from the synthesised netlist: u_limb5/scan_in[0], ...
    FAIL  rtl          4 of 6 items passed
          error registers: 1 of 7918 registers' next states are undecided, with differences elsewhere: u_galois.push_kinv[12]
          fail macros: 6 of 3336 macro inputs differ from the RTL: u_limb5/scan_in[0], ...
    FAIL  crossings    9 of 11 items passed
          fail static/u_reg_port.reg_rdata: ... matches no crossing that an earlier entry has not taken
          fail qualified/u_reg_port.write: scan_out[15] takes u_reg_port.data with no select, enable or clock gate ...
    FAIL  ir           2 of 3 items passed
          fail pending/*: nothing fails under the pending row aut_top:ir: remove the row
    PASS  lvs, routing, grid, macros, power, placement, parasitics, corners,
          gatesim, bench, coverage, mutants, design, size, structure, lock

``clocks`` also fails, on port skew: 1,007 of 6,161 port registers lie more
than 47.15 ps from the mean at SS, the worst ``g_slice[1].u_west.u_control.valid``
52.5 ps late (55.5 ps at TT, 59.4 ps at FF), which is the upper half of the
spine arriving late. Clock-pin slew passes. ``sdc``, ``constrained`` and
``exceptions`` pass.

The static drop now passes: the tool's logs give 10.1 mV (1.45%) on VDD and
8.14 mV (1.16%) on VSS, against 1.8% each (3.15% and 2.87% in top-eco-1).
The pending row for it is removed.

Causes of the new failures:

- ``equiv`` and ``rtl``: the scan order by location puts each slice's 64
  return registers ahead of its partition's chain 0, so each partition's
  ``scan_in[0]`` is now driven by a top register where the synthesised
  netlist has the port. With scan_en and scan_mode at 0 the pin carries no
  function, but it is a compared macro input. The registers must follow the
  partition's ``scan_out[0]`` instead, which is a change to
  ``flow/top/scan_stitch.tcl`` and a rebuild from the scan stage. The one
  undecided register (``u_galois.push_kinv[12]``) is reported with those
  differences and is not yet analysed on its own.
- ``crossings``: the reg_clk chain now ends on ``u_reg_port.data[0]``, not on
  ``reg_rdata``, so the configuration's static entry for that chain end named
  the wrong register. It now names ``u_reg_port.data``, and ``crossings``
  passes on the same GDS (``signoff run ... --only crossings``).
- ``electrical``: slews up to 0.53 ns at SS on gates of the BIST controller,
  the return registers of slice 5 and some port buffers, and one input buffer
  7% over its load, after the ECO's repair with 10% margins on global-route
  parasitics. The worst, ``u_mbist._1058_/B``, hangs alone on a BUFx16f
  175 um away (Manhattan). On the six worst slew nets extraction gives
  1.2 to 2.8 times the wire capacitance of the placement estimate (66.0
  against 30.5 fF on that one, 73.2 against 26.4 fF on
  ``u_mbist.net10564``). Over the 200 signal nets of two to four pins with
  the widest span, the two agreed within 2% in total (1,877 against
  1,852 fF), so the gap lies on particular nets, not in the layer figures.

The routed wires of four of those nets, read from ``6_final.odb`` (distance between the cells' origins):

==========================  ============  =========  ==========================
net                         pins apart    routed     by layer (um)
==========================  ============  =========  ==========================
``u_mbist.net10515``        175 um        280 um     M5 149, M6 130
``u_mbist.net10536``        165 um        250 um     M4 61, M5 145, M6 42
``u_mbist.net10564``        152 um        281 um     M6 130, M7 146
``u_mbist.net22319``        195 um        216 um     M2 68, M3 148
==========================  ============  =========  ==========================

``u_mbist.net10564`` runs 151 um north over ``u_limb0`` with its pins
0.7 um apart across, yet takes 130 um of M6 across: the wire leaves its
column to find an M7 track and comes back. Over the partitions only M7 is
free for the top, and the grid's M7 pairs on a 5.4 um pitch take part of
its tracks, so vertical hops over a partition are likely to be pushed
sideways like this. That is not yet shown for the far feeds' hops or the
spine, and it is the next thing to check, ahead of any new margin.

Flat timing over both levels (``make flat-timing``, 4 min 41 s)
---------------------------------------------------------------

Both netlists with their extracted parasitics in one session a mode and
corner:

======  ==========  =========  ===========  ================
corner  setup       hold       skew (clk)   limit on skew
======  ==========  =========  ===========  ================
SS      -294.6 ps   -35.5 ps   142.8 ps     100 ps
FF      +24.6 ps    -41.6 ps   111.4 ps     100 ps
======  ==========  =========  ===========  ================

The partitions' registers spread 54.6 ps each, as signed off, but
``u_limb1`` and ``u_limb2`` sit up to 88 ps after ``u_limb5`` at SS (the
upper half of the spine again), and the top's own registers spread
118.6 ps. The worst flat setup path runs from
``g_slice[5].u_west.u_control.first`` into ``u_limb5/u_input.beat_index[7]``
through ``clock_west_control_5``, which takes 155.2 ps extracted. The top's
timing on the partition views reads that boundary at -62.6 ps (``u_limb5/in_first``).

Own checks on the final netlists
--------------------------------

``make LEVEL=aut_top bist-final`` passes: all 192 macros in parallel in
10,251 cycles against 50,000. ``make LEVEL=aut_top scan-shift`` with both
final netlists passes through all 64 chains. Started side by side, the two
targets first failed together while both wrote ``build/own_checks/cells.v``,
whose script uses one fixed temporary name; run one after the other they
pass.
