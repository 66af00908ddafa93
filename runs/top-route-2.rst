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

The ECO then started with that margin. Its outcome is given below if it
ended within the pass.
