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
