Runs
====

One row a run that decided something. Slack is at SS (setup) unless the
stage gives hold; area is standard-cell area without macros, taps and fill.
Each record below gives the tool's lines, the diagnosis and the fix.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - overflow
     - DRC
     - cell area (um2)
     - record
   * - limb-place-1
     - aut_limb
     - global and legal placement, scan stitched
     - +55.9
     - 0
     - not run
     - 0 (probe)
     - not run
     - 2,807
     - :doc:`limb-place-1`
   * - top-place-1
     - aut_top
     - global and legal placement, stand-in partition views
     - -1,278.3
     - -27,270.7
     - not run
     - not run
     - not run
     - 3,655
     - :doc:`top-place-1`
   * - top-cts-1
     - aut_top
     - scan and clock tree, repair stopped (RSZ-0060), stand-in partition views
     - -276.8
     - not read
     - -126.8
     - not run
     - not run
     - not read
     - :doc:`top-cts-1`
   * - limb-route-1
     - aut_limb
     - routed, GDS, views, whole sign-off (slack and record fail)
     - +39.4
     - 0
     - -5.3 (FF)
     - 0
     - 0
     - 3,175
     - :doc:`limb-route-1`
   * - top-cts-2
     - aut_top
     - clock tree and hold repair on the real partition views; global route congested
     - -18.8
     - not read
     - -14.1 (FF)
     - 2,118
     - not run
     - not read
     - :doc:`top-cts-2`
   * - limb-eco-1
     - aut_limb
     - hold ECO with late-leaf moves, fill from DEF, GDS
     - +28.7
     - 0
     - -17.9 (SS)
     - 0
     - 0
     - not read
     - :doc:`limb-eco-1`
   * - limb-eco-2
     - aut_limb
     - hold ECO, GDS, views, whole sign-off passes
     - +38.2
     - 0
     - +13.4 (FF)
     - 0
     - 0
     - 3,396
     - :doc:`limb-eco-2`
   * - top-cts-3
     - aut_top
     - clock tree with kit hold cells; global route probe
     - -33.6
     - not read
     - +9.1 (FF)
     - 0
     - not run
     - not read
     - :doc:`top-cts-3`
   * - top-cts-4
     - aut_top
     - clock trunk in the west strip, global route
     - -2.2
     - -2.2
     - +8.9 (FF)
     - 0
     - not run
     - not read
     - :doc:`top-cts-4`
   * - top-route-1
     - aut_top
     - routed, GDS, whole sign-off (structure, electrical, slack, crossings, IR fail)
     - -84.5
     - not read
     - -13.6 (FF)
     - 0
     - 0
     - not read
     - :doc:`top-route-1`
   * - top-eco-1
     - aut_top
     - ECO routed, GDS, whole sign-off, flat timing
     - -207.4
     - -776.1 (flat)
     - -14.9 (shift)
     - 0
     - 0 (508 of 2,538 windows)
     - 5,776
     - :doc:`top-eco-1`
   * - top-ir-split
     - aut_top
     - layer split of top-eco-1's static drop (own analysis)
     - not run
     - not run
     - not run
     - not run
     - not run
     - not read
     - :doc:`top-ir-split`
   * - top-cts-5
     - aut_top
     - folded H-tree on top-eco-1's placement (old RTL), placement estimate
     - +1.4
     - 0
     - +9.2 (FF)
     - not run
     - not run
     - not read
     - :doc:`top-cts-5`
   * - top-grid-1
     - aut_top
     - new grid on top-eco-1's routed database, own IR estimate
     - not run
     - not run
     - not run
     - not run
     - not run
     - not read
     - :doc:`top-grid-1`
   * - top-grt-5
     - aut_top
     - nineteen tries at the rebuilt top to global route, each stopped on a cause of its own
     - +0.003 (global route, try 13)
     - 0
     - +7.9 (tree, try 13)
     - 0 in tries 12, 13, 15 to 19, up to 18,862 before
     - not run
     - not read
     - :doc:`top-grt-5`
   * - limb-signoff-3
     - aut_limb
     - limb-eco-2 signed off again under the locked limits (SIGNOFF PASS)
     - +38.2
     - 0
     - +13.4 (FF)
     - 0
     - 0
     - 3,396
     - :doc:`limb-signoff-3`
   * - top-route-2
     - aut_top
     - the rebuilt top routed, through its ECO to GDS and a whole sign-off run (SIGNOFF FAIL: slack, electrical, clocks, equiv, rtl, crossings; IR, DRC and LVS pass)
     - -89.3
     - -3,523 (192 endpoints)
     - -41.6 (FF)
     - 0
     - 0
     - 6,068
     - :doc:`top-route-2`
   * - top-route-3
     - aut_top
     - rebuilt from the scan stage (return registers after each partition's chain), the clock levelled again and the repair judged on the routed top's extraction in the ECO, to GDS; sign-off of slack, clocks, electrical, equiv, rtl and crossings, and a whole run
     - -48.3
     - -1,010 (43 endpoints)
     - passes (SS, TT, FF, both modes)
     - 0
     - 0
     - not read
     - :doc:`top-route-3`
   * - top-eco-2
     - aut_top
     - the routed ECO again with hold cells at their pins, then the final ECO on its own extraction (repeaters, setup, hold from flat timing), changed nets routed again, to GDS; sign-off of slack, electrical, equiv and crossings
     - -17.7
     - -66.4 (5 endpoints)
     - passes (SS, TT, FF, both modes); flat -5.2 (FF, 1 endpoint)
     - 0
     - 0
     - not read
     - :doc:`top-eco-2`
   * - top-eco-3
     - aut_top
     - the final ECO again with repeaters counted in proportion to length and a 60 ps setup margin, to GDS; sign-off of slack, electrical, equiv and crossings; the change taken back
     - -40.3
     - -226.5 (17 endpoints)
     - passes (SS, TT, FF, both modes); flat -10.3 (SS), -5.4 (FF), 1 endpoint each
     - 0
     - 0
     - not read
     - :doc:`top-eco-3`
   * - top-eco-4
     - aut_top
     - rebuilt from synthesis on partition views with pin limits, final ECO with partition-pin hold mend and threshold swaps on its routed extraction, to GDS; whole sign-off (SIGNOFF OPEN, 27 passed), flat timing, BIST, scan shift
     - -3.8
     - -5.2 (2 endpoints)
     - +5.4 (FF), passes at SS, TT and FF in both modes; flat +3.8 (FF)
     - 0
     - 0
     - 6,378.9
     - :doc:`top-eco-4`
   * - top-eco-5
     - aut_top
     - final ECO again on top-eco-4's routed ECO, with a repeater on a long clock net; sign-off of slack, electrical and clocks, flat timing
     - +0.2
     - 0
     - +4.3 (FF); flat +2.2 (FF)
     - 0
     - 0
     - not read
     - :doc:`top-eco-5`
   * - top-eco-6
     - aut_top
     - final ECO again on top-eco-4's routed ECO, without the clock repeater, with post-route slew and hold swaps; whole sign-off (27 passed, 3 slew misses), flat timing, BIST, scan shift, reports, hand-off
     - +3.7
     - 0
     - +7.5 (FF), passes at SS, TT and FF in both modes; flat +3.8 (FF)
     - 0
     - 0
     - 6,382.5
     - :doc:`top-eco-6`
   * - top-eco-7
     - aut_top
     - rebuilt from the clock stage with every cluster and return tap fed from the nearest point of its row's line, final ECO (three attempts, DRT-1231 twice) and its new slew step, to GDS; whole sign-off (27 passed; slack failed, electrical open with 1 slew miss), flat timing at SS, TT and FF, BIST, scan shift
     - -18.1
     - -43.9 (5 endpoints)
     - +8.0 (FF), passes at SS, TT and FF in both modes; flat +2.7 (FF)
     - 0
     - 0
     - 6,341.3
     - :doc:`top-eco-7`
   * - top-eco-8
     - aut_top
     - routed ECO and final ECO again on top-eco-7's routed top, hold cells held in setup repair and traded for setup, slew step repeated, a trade stage on the routed result, to GDS; whole sign-off SIGNOFF PASS (29 passed) with the record, flat timing at SS, TT and FF, BIST, scan shift, reports, hand-off
     - +13.6
     - 0
     - +6.6 (FF), passes at SS, TT and FF in both modes; flat +5.7 (FF)
     - 0
     - 0
     - 6,281.9
     - :doc:`top-eco-8`
   * - flat-coupling-1
     - both
     - probe on top-eco-8 and limb-eco-2: the views' hold against flat timing at FF, and flat timing with the partition's coupling kept (SS and FF, functional)
     - +15.0 (flat)
     - 0
     - +5.7 (flat, FF)
     - not run
     - not run
     - 6,281.9
     - :doc:`flat-coupling-1`
   * - clean-1
     - aut_limb
     - clean make signoff from RTL to GDS with its ECO, 12 threads; SIGNOFF PASS plain and with the release bars, record matching; routed database equal to limb-eco-2's
     - +38.2
     - 0
     - +13.4 (FF)
     - 0
     - 0
     - 3,396
     - :doc:`clean-1`
   * - clean-1
     - aut_top
     - clean make signoff from RTL to GDS with every ECO stage, 12 threads, in two parts; SIGNOFF PASS with the release bars, record matching; own checks, reports, hand-off; databases equal to top-eco-8's
     - +13.6
     - 0
     - +6.6 (FF), passes at SS, TT and FF in both modes; flat +5.7 (FF)
     - 0
     - 0
     - 6,281.9
     - :doc:`clean-1`
   * - limb-port-1
     - aut_limb
     - clock stage with port registers moved between leaves on global route (taken back)
     - not read
     - not read
     - not read
     - not read
     - not run
     - not read
     - :doc:`limb-port-1`
   * - limb-port-2
     - aut_limb
     - ECO up to its route: port levelling on the extraction, hold repair
     - +66.0
     - not read
     - +27.4 (SS), +20.0 (FF)
     - not run
     - not run
     - not read
     - :doc:`limb-port-2`
   * - top-clock-1
     - aut_top
     - clock stage, three trees on one placement (before, with spine repeaters, kept)
     - +0.38 at the stage's end (kept); -4.9 on the clock report
     - 0 at the stage's end
     - +9.75 at the stage's end (kept); +10.0 (FF) on the clock report
     - not read
     - not run
     - not read
     - :doc:`top-clock-1`
   * - top-equiv-1
     - aut_top
     - synthesis, ``rtl`` check alone
     - not read
     - not read
     - not read
     - not run
     - not run
     - Galois unit 154.9 (was 131.5)
     - :doc:`top-equiv-1`
   * - clean-2
     - aut_limb, aut_top
     - make signoff of 11fb0fb from a clean checkout; the partition to GDS and its sign-off (status 1, report not read), the top into detailed route when the session ended; databases lost with the machine
     - +58.0 (partition)
     - 0 (partition)
     - +12.5 (partition, FF)
     - not read
     - not read
     - not read
     - :doc:`clean-2`
   * - clean-3
     - aut_limb
     - the partition from a clean checkout to GDS, 12 threads; release sign-off failed only on ``record`` (setup moved 19.8 ps), record then written; port registers 21.9/17.6/15.7 ps at SS/TT/FF
     - +58.0
     - 0
     - +12.5 (FF), +27.5 (SS)
     - 0
     - 0
     - 3,394
     - :doc:`clean-3`
   * - clean-3
     - aut_top
     - the top with the new register port from its RTL to GDS in parts (11 threads to the routed ECO, then 12), the slew step's clock repeater and the hold stage; sign-off with ``--record`` failed only ``levels``; the release run of 43fe559 gave SIGNOFF PASS at both levels, and the session ended in the top's own checks; databases lost with the machine
     - +16.0
     - not read
     - +9.7 (FF)
     - 0
     - 0 (router)
     - 6,202
     - :doc:`clean-3`
   * - clean-4
     - aut_limb
     - from a clean checkout of 43fe559 to GDS and views, 12 threads; every figure equal to clean-3's; SIGNOFF PASS with the release bars, record matching; own checks passed; port registers 21.9/17.6/15.7 ps at SS/TT/FF
     - +58.0
     - 0
     - +12.5 (FF), +27.5 (SS)
     - 0
     - 0
     - 3,394
     - :doc:`clean-4`
   * - clean-4
     - aut_top
     - ``make signoff`` of 43fe559 after the partition's views, 11 threads; to GDS with every ECO stage; SIGNOFF PASS with the release bars, record matching; flat timing passed; the floorplan check's catch-register item failed on the final database's names, mended in abc3f79
     - +18.2
     - 0
     - +10.0 (FF), +22.2 (SS)
     - 0
     - 0
     - 6,151
     - :doc:`clean-4`
   * - clean-5
     - aut_limb
     - from a clean checkout of fc9de29 to GDS and views, 12 threads; every figure equal to clean-4's; SIGNOFF PASS with the release bars, record matching; own checks passed; port registers 21.9/17.6/15.7 ps at SS/TT/FF
     - +58.0
     - 0
     - +12.5 (FF), +27.5 (SS)
     - 0
     - 0
     - 3,394
     - :doc:`clean-5`
   * - clean-5
     - aut_top
     - ``make signoff`` of fc9de29 after the partition's views, 11 threads; to GDS with every ECO stage; SIGNOFF PASS with the release bars, record matching; flat timing and every own check passed; make exited 0: release 1.1
     - +16.0
     - 0
     - +9.7 (FF), +18.1 (SS)
     - 0
     - 0
     - 6,202
     - :doc:`clean-5`
