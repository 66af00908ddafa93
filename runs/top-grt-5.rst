top-grt-5: rebuilding the top with the fail-bit return, to global route
=======================================================================

The top was rebuilt from synthesis at the RTL with the return registers
(``make aut_top-grt``, 8 threads), with the folded H-tree, the new grid and
the scan order by location. Nineteen tries stopped at or before global route,
each on a cause of its own.

========  =====================  ================================================
try       stopped at             cause and fix
========  =====================  ================================================
1         floorplan              160 of 320 return registers found: synthesis
                                 names the second stage after the module's output
                                 (``fail_out``). The placement script names
                                 ``near`` and ``fail_out``.
2         detailed placement     DPL-0017 on ``g_slice[1].u_return/near[0]``: one
                                 region a stage and slice, and five of them on
                                 the same channel box, which excluded each other.
                                 One region a channel now holds every group bound
                                 for it.
3         scan stitch            chain 14 had 683 flops: 15 chains of 512 hold
                                 7,680 of the 7,851 clk flops. The 64 return
                                 registers of each slice now lead its
                                 partition's chain 0 (499 flops).
4         global route           17,392 overflows after 30 extra iterations
                                 (congestion-20), in the channel above u_limb1
                                 within 40 um of the west end, where five groups
                                 of 32 sat in a 40 um region. Groups are spread so
                                 that no channel holds more than three, over
                                 120 um.
5         detailed placement     DPL-0036 on 173 repair buffers of nets that
                                 cross the channels: the regions took the whole
                                 channel height. They now take its lower half.
6         detailed placement     DPL-0036 on four of ``u_limb0``'s feed cells:
                                 the region in the band under the north strip
                                 took their place. Registers bound there join
                                 the north units instead.
7         global route           17,218 overflows, 13,748 of them on M2 and M3
                                 over the partitions (no capacity there), at
                                 x 30 to 80 um and y 700 to 800 um: the top's M7
                                 signals over the west end of u_limb1 and u_limb0
                                 did not fit between M7 power pairs on a 2.7 um
                                 pitch (735,946 M7 resources against 993,888 in
                                 top-route-1). M7 goes back to the partitions'
                                 5.4 um pitch.
8         global route           with 990,508 M7 resources the same place still
                                 overflowed (18,862 at iteration 25). Of the nets
                                 named there, all but the clock's belong to the
                                 fail-bit return: ``near``, ``caught_fail`` and
                                 the repair buffers on them and on
                                 ``u_mbist``'s outputs. The groups of three
                                 slices shared one region at the west end, so
                                 their wires ran north in the same 40 um. Each
                                 slice now keeps a 35 um band of its own, east
                                 of the fail pins.
9         detailed placement     the bands as regions the channel's full height:
                                 DPL-0036 on 153 repair buffers, since three
                                 bands side by side close 105 um of a channel.
10        scan legalization      the bands as regions the lower half of the
                                 channel: DPL-0017 on
                                 ``g_slice[5].u_return/near[28]`` once the scan
                                 flops replaced the plain ones. Not analysed.
11        floorplan              the registers placed and fixed in their bands
                                 at the floorplan: the macro placer stops on a
                                 fixed cell (MPL-0050). They are now placed and
                                 fixed just before global placement, 16 to a row
                                 on two rows, 2.052 um apart.
12        global route (repair)  no overflow (19 extra iterations). Setup repair
                                 then circled at -198 to -220 ps on
                                 ``u_reg_file/ct_count``: the sequencer's copy
                                 of the west control sat on its band's tree,
                                 133 ps after the mean, with 450 um to run north.
                                 It gets a tap of its own.
13        global route (repair)  no overflow; setup repaired to +0.003 ps. Hold
                                 repair circled at -246.4 ps on
                                 ``g_slice[3].u_feed/bist_fail_out[6]``, whose
                                 band tree also reached the return registers in
                                 the channels: a 102 ps tap stage and an 88 ps
                                 leaf put it 120 ps after the mean at FF. Each
                                 group of return registers gets a tap of its
                                 own.
14        clock tree             each stage of each slice's feed on a tap of its
                                 own as well: under one such tap slice 5's catch
                                 registers spread from 605.2 to 892.0 ps at SS.
                                 Not analysed; the feeds went back to the band
                                 taps, and the tree of try 13 stands.
15        global route (repair)  the tree of try 13 with the scan-port fix below:
                                 no overflow again, setup repaired on 110
                                 endpoints, and hold repair circling at
                                 -105.6 ps on ``g_slice[4].u_feed/
                                 bist_fail_out[4]/SI`` after 1,601 buffers: the
                                 scan links into the late feeds. Stopped by hand
                                 to end the pass, before detailed route.
16        global route (repair)  registers outside the staging groups on a tap
                                 per 20 um cluster (23 taps) instead of one per
                                 band: after the tree the top's registers spread
                                 29.2 ps at SS and 38.9 ps at FF, against 119.2
                                 and 108.7. Global route had no overflow, but
                                 repair left setup at -51.8 ps (u_copy's
                                 ``first`` into the frame counter in the north)
                                 and hold repair crept from -48 ps on 2,094
                                 endpoints (the partitions' outputs into the
                                 east staging). Stopped by hand after 390
                                 iterations; the two causes are below.
17        global route (repair)  copy 150 um north and two repeaters on each
                                 east line: setup repaired from -104.0 to
                                 +0.02 ps, then hold repair went from -32.3 ps
                                 (1,082 endpoints) to a total of -715 ps and
                                 stayed there with the worst endpoint at
                                 -19.8 ps, adding a buffer an iteration.
                                 Stopped by hand after 670 iterations.
18        global route (repair)  taps levelled on global-route parasitics in
                                 the clock stage (below): hold repair again
                                 stopped moving at -19.5 ps on
                                 ``g_slice[3].u_east/g_lane[10].lane_data[22]``
                                 after the total fell from -5,484 to -659 ps.
                                 A probe found that endpoint at -28.8 ps with
                                 722 ps of setup to spare and no hold cell, and
                                 one HB4 before the flop by ``insert_buffer``
                                 gave +14.8 ps; ``insert_buffer`` stopped with
                                 SIGFPE in ``pointOffMacro`` until a
                                 ``detailed_placement`` had built the placer's
                                 grid. Stopped by hand after 740 iterations.
19        global route (repair)  the same tree, repair called with
                                 ``-max_iterations 400``: hold repair passed 460
                                 iterations regardless (the bound serves setup
                                 only), at -19.5 ps and a total of -925 ps.
                                 Stopped by hand. Hold repair at global route is
                                 now bounded by its buffers instead.
========  =====================  ================================================

Try 16: where the tree and the copy lost at global route
--------------------------------------------------------

Two probes on try 16's tree (global route with the stage's layer settings,
``estimate_parasitics -global_routing``, 8 threads) against the same paths on
the placement estimate, at the worst corner of each check:

=======================================================  ============  ============
figure                                                   placement     global route
=======================================================  ============  ============
``clock_slice_east_3`` incl. its 240 um input line, FF   112.5 ps      175.9 ps
hold, ``u_limb3/out_data[486]`` to east staging, FF      +23.3 ps      -45.9 ps
setup, ``u_copy/first`` to ``frame_count[14]``, SS       +1.2 ps       -88.1 ps
wire and repeaters on that path, SS                      about 394 ps  469 ps
=======================================================  ============  ============

The trunk's stages read within 2 ps of the estimate; only the east line,
which crosses the partitions in the channel, came out slow. Why was not
found: its guides hold boxes on M4 to M7, and pin access also makes the lower
ones. The east staging flops came late, and the partitions' outputs into them
missed hold. The copy sat level with the west_valid and
west_first pins, so its whole 450 um run north fell into the cycle after it,
while its inputs (380 ps of input delay) had about 450 ps to spare.

Fixes for the next try: two repeaters on each east line, a third of the way
apart (``flow/top/clock_spine.tcl``), and the copy's region 150 um north of the
pins (``flow/top/place_prepare.tcl``).

The tree of try 13 after repair, from ``flow/top/clock_report.tcl`` one
corner a session, on the placement estimate (2,988 hold buffers, setup
+0.10 ps and hold +7.89 ps after repair):

=================================  ==============  ==============
figure                             SS              FF
=================================  ==============  ==============
register mean                      839.7 ps        570.1 ps
register spread                    119.2 ps        108.7 ps
partition pins                     537.9 to 548.1  380.0 to 386.0
staging groups from the mean       -14.1 / +9.8    -15.7 / +14.8
clock-pin slew, worst              38.3 ps         27.1 ps
=================================  ==============  ==============

The spread comes from the feeds: the registers of ``g_slice[4].u_feed`` and
``g_slice[5].u_feed`` arrive at 914 ps at SS, 75 ps after the mean, on the
band trees that also reach far along the column. Flat skew over both levels
would exceed 100 ps with them, so the feeds' taps are the next change.

The tree of try 7 after repair, for comparison, at SS::

    clk: 7853 registers, mean 839.9 ps, from 812.6 to 871.3 ps, spread 58.6 ps
    u_limb0/clk at 548.0 ps, 291.9 ps before the mean
    u_limb5/clk at 537.9 ps, 302.0 ps before the mean
    clock pin slew: worst 43.7 ps at g_slice[4].u_feed/bist_addr_mid[2]$_DFF_P_/CLK

Hold repair after the tree inserted 8,674 buffers, against 949 in top-cts-5.
Nearly all sit on the west data pins. Their minimum input delay is 0 from a
reference register (``g_slice[3].u_feed/bist_fail_out[14]``) whose clock
splits from the staging flops' at the first-level node, and no reconvergence
credit applies between a port's reference and a register, so the hold check
carries the derating of both branches: at FF the reference arrives at
529.5 ps (early) and ``g_slice[0].u_west`` at 606.7 ps (late). Why
top-cts-5, on the old placement, needed only 949 was not analysed.

Not checked in these tries: routing, timing after global route, IR.

Scan ports and chains
---------------------

The placed and stitched database of try 13 was written as a netlist
(``scripts/write_netlist.tcl``) and run through ``make scan-shift`` with the
partition's final netlist. The structural trace failed::

    scan-trace: SE of 28794 of 28794 scan flops not on scan_en through buffers
    scan-trace: FAIL

The scan ports' new buffers had moved each input port to a new net, and the
written netlist left ``scan_en`` undriven behind it. Each port now keeps its
own net and its loads move behind the buffer. On the scan stage run again
with that change, in a scratch work area from the same placement::

    scan-trace: 28794 of 28794 scan flops on 64 chains
    scan-trace: SE of 28794 scan flops on scan_en through buffers
    scan_shift: PASS

Every one of the 64 chains shifted with 0 wrong bits. The top's chains hold
512 to 410 flops (chain 15, on ``reg_clk``, 63), and each partition's first
chain 499 (its slice's 64 return registers ahead of its own 435).

Try 18: levelling on global-route parasitics
--------------------------------------------

``flow/top/clock_finish.tcl`` now routes the built tree globally once, with
the global route stage's layer settings, and notes each tap's and each
partition pin's arrival there against the placement estimate. Global route
read every tap 17 to 44 ps later at SS, the east staging taps most (slice 0:
+43.9 ps) and the partition pins least (+13.9 to +24.9 ps). The chains are
built on the estimate towards targets moved by those leads, and the result
is read on both models. On global route the taps then lay between 900.6 and
933.1 ps at SS (target 908.5 ps), the partition pins between 611.6 and
630.6 ps (target 617.9 ps). The clock stage took 12 minutes on 12 threads,
against 4 without the global route, and its hold repair added 9,174 buffers,
against 3,760 in try 17, nearly all on the west data pins.

Bounds for the next tries: hold repair at global route stops once its
buffers reach 1% of the instances (``flow/top/grt_prepare.tcl``; the
resizer's RSZ-0060 at that bound ends the repair and nothing else), and the
routed ECO bounds its own at 3% and then gives each endpoint that
its repair leaves within the hold margin a hold cell before the flop, for up
to three rounds (``flow/top/eco.tcl``).
