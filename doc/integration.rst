Hulusi-AUT integration notes
============================

``aut_top`` is a hard block of 267.84 x 937.44 um that sits between the NTT
unit on its west side and the key-switch unit on its east side. It holds six
hardened copies of the partition ``aut_limb`` (213.03 x 142.75 um) stacked in
one column, ``u_limb0`` at the north, with the top's staging registers in a
west and an east strip beside them and its control in a strip along the north
edge. The block routes its signals on M1 to M7, keeps M8 and M9 for power,
and takes its supplies only from VDD and VSS bumps over its own area. The
ports, registers and cycle
timing are given in the interface reference, and the design itself in the
specification.

Neighbours and data flow
------------------------

The west neighbour drives ``west_valid``, ``west_first`` and ``west_data``
from a register, and the east neighbour samples ``east_valid``,
``east_first`` and ``east_data`` into a register. Neither bus has
backpressure. West data enters on the west edge at the rows of the partition
that takes it, and east data leaves on the east edge at the same rows, so the
neighbours' pins should line up with those rows.

The latency is fixed at 10 core cycles from the last input beat of a
ciphertext to its first output beat, and the output of a ciphertext always
takes 256 consecutive cycles. The key switch and the bypass path for the
other polynomial can be scheduled to that count.

Pin map
-------

Every signal pin of the top is a rectangle on the die edge, 0.24 um long
across the edge and 0.024 um wide. The south edge has no pins. Positions are the pin centres,
in um from the lower left corner of the die, as placed by the top's pin
script and read from the abstract of run top-eco-6.

=====  ====================================================  =====  =========================================
edge   pins                                                  layer  position
=====  ====================================================  =====  =========================================
west   ``west_data[3071:0]``                                 M4     x = 0.12, slice p at the rows of
                                                                    partition p (table below)
west   ``west_valid``, ``west_first``                        M4     y = 468.73 and 468.78, mid-height
east   ``east_data[3071:0]``                                 M4     x = 267.72, the rows of the west slice
                                                                    plus 0.05
east   ``east_valid``, ``east_first``                        M4     y = 468.68 and 468.83, mid-height
north  ``scan_out[0]`` to ``scan_out[63]``                   M5     x = 61.98 to 92.22, bit 0 at the west
north  ``scan_in[0]`` to ``scan_in[63]``                     M5     x = 92.70 to 122.94, bit 0 at the west
north  ``scan_mode``, ``scan_en``                            M5     x = 123.42 and 123.90
north  ``clk``, ``rst_n``                                    M5     x = 133.93 and 135.90
north  ``reg_clk``, ``reg_rst_n``, ``reg_req``,              M5     x = 143.92, 144.40, 144.88 and 145.36
       ``reg_write``
north  ``reg_addr[7:0]``, ``reg_wdata[31:0]``, ``reg_ack``,  M5     x = 145.84 to 180.40 in that order,
       ``reg_rdata[31:0]``                                          bit 0 of each bus at the west
=====  ====================================================  =====  =========================================

North pins stand at y = 937.32, clock and core reset at the middle of the
edge, the register port east of them and scan west of them, both on a
0.48 um pitch. The 512 bits of slice p (``west_data[512p + 511 : 512p]``) take free
M4 tracks level with the partition's own ``in_data`` pins, bit 512p at the
north end. East slices mirror them.

=========  =================  ==================
partition  partition rows     west slice pins
=========  =================  ==================
u_limb0    762.48 to 905.23   809.15 to 858.40
u_limb1    611.28 to 754.03   657.95 to 707.20
u_limb2    460.08 to 602.83   506.75 to 556.00
u_limb3    308.88 to 451.63   355.55 to 404.80
u_limb4    157.68 to 300.43   204.35 to 253.60
u_limb5    6.48 to 149.23     53.15 to 102.40
=========  =================  ==================

The partition itself has its data pins on M4 on the west (``in_*``) and east
(``out_*``) edges, 46.7 to 95.9 um above its south edge, and its control,
BIST, clock, reset and scan pins on M5 along the west end of its north edge.

Port timing
-----------

Every input and output budget counts from the clock's arrival at one
register of the block, the one nearest the mean arrival of all the block's
registers on that clock. A west input delay of 380 ps therefore means that
the data must be stable at the pin 380 ps after the clock edge reaches that
register, and a minimum delay of 0 ps means that it must not change before
then. The budgets assume a BUFx4_ASAP7_75t_R driving each input and 5 fF on
each output. The sign-off limits of the top hold the SDC to the same figures.

=============================================  =====  ==========  =========  ========================
ports                                          mode   clock       max (ps)   min (ps)
=============================================  =====  ==========  =========  ========================
``west_valid``, ``west_first``, ``west_data``  func   clk         380 in     0 in
``east_valid``, ``east_first``, ``east_data``  func   clk         425 out    0 out
``reg_req``, ``reg_write``, ``reg_addr``,      func   reg_clk     2,000 in   0 in
``reg_wdata``
``reg_ack``, ``reg_rdata``                     func   reg_clk     2,000 out  0 out
``scan_in``, ``scan_out``                      func   clk         0          0, bounded by 10 ns
                                                                             (``scan_in[15]`` on
                                                                             reg_clk)
every port but the clocks                      shift  its clock   2,000      0
=============================================  =====  ==========  =========  ========================

In the shift mode ``scan_in[15]``, ``scan_out[15]``, ``reg_rst_n`` and the
register port are timed on ``reg_clk``, ``scan_en`` on both clocks, and every
other port on ``clk``.

Between the pins and the partitions the top has exactly one register stage
each way. Each west pin reaches one staging flop of ``stage_west`` in the
west strip beside its partition through buffers and hold delay cells only,
and that flop feeds the partition's input register. Each east pin is driven
by a staging flop of ``stage_east`` through the flop's output inverter and
buffers or delay cells only, and that flop takes the partition's output
register.
``west_valid`` and ``west_first`` feed one staging flop for each partition
and the sequencer's copy from their mid-height pins. The neighbours therefore
see only a wire and a flop on either side of each data pin.

The clock latency from the pin to the registers was measured by sign-off on
the routed databases. The chip's clock tree must reach the block's clock pins
this much earlier than the neighbours' registers for the budgets above to
apply as written.

===========  ===========  ==========  ==========  ==========
level        clock        slow (ps)   typical     fast
===========  ===========  ==========  ==========  ==========
aut_top      clk          1,055       847         722
aut_top      reg_clk      68          50          39
aut_limb     clk          292         222         183
===========  ===========  ==========  ==========  ==========

The figures are the mean arrival at the level's own registers, from run
clean-1. The Liberty views carry the earliest and latest
arrival of each clock pin as its ``min_clock_tree_path`` and
``max_clock_tree_path``.

The top's SDC of each mode holds these exceptions, and no other. The
partition's SDC holds only its case analysis on ``scan_en``.

=========================================================  =====  ==========================================
exception                                                  mode   reason
=========================================================  =====  ==========================================
case analysis 0 on ``scan_en`` and ``scan_mode``           func   functional use
case analysis 1 on ``scan_mode``                           shift  the reset synchronizers are bypassed
maximum delay 943 ps without clock latency, no hold check  func   asynchronous assertion, release retimed by
on ``rst_n`` and ``reg_rst_n``                                    ``reset_sync``
maximum delay 943 ps without clock latency between         both   the four-phase handshake holds the fields
``clk`` and ``reg_clk`` each way, no hold check                   until the request or acknowledge is
                                                                  synchronized
maximum delay 10 ns from ``scan_in`` and to ``scan_out``   func   scan data moves only in the shift mode
no setup check to the scan inputs (SI) of the flops        func   ``scan_en`` is held low
maximum delay 10 ns on the reset pins, no hold check       shift  the tester changes them with both clocks
                                                                  stopped
=========================================================  =====  ==========================================

The partition's own SDC budgets 300 ps each way on its data pins and 400 ps
on its control, BIST and scan pins, against the partition's mean arrival.

Clocks and resets
-----------------

===========  ===================  ====================  ========================
clock        functional           shift                 uncertainty setup / hold
===========  ===================  ====================  ========================
``clk``      1.06 GHz (0.943 ns)  100 MHz, from tester  30 ps / 8 ps
``reg_clk``  250 MHz (4.0 ns)     100 MHz, from tester  30 ps / 8 ps
===========  ===================  ====================  ========================

The two clocks are asynchronous and meet only in the register port's
handshake. Both enter at their north pins. Inside the top each partition's
``clk`` pin is driven earlier than the top's own flops by the partition's
insertion delay, so the registers of both levels see the clock together.

Both resets are active low, asserted asynchronously and released through a
two-flop ``reset_sync`` in their own domain.

=============  ==================================  ===================================  ==================================
reset          takes effect                        released                             minimum low time
=============  ==================================  ===================================  ==================================
``rst_n``      at the fourth rising ``clk`` edge   at the fifth rising ``clk`` edge     8 ``clk`` cycles
               after it falls                      after it rises
``reg_rst_n``  while it is low the port takes no   at the second rising ``reg_clk``     4 ``reg_clk`` cycles, with ``clk``
               request                             edge after it rises                  running
=============  ==================================  ===================================  ==================================

The first west beat accepted after ``rst_n`` is the one on the pins in the
cycle that starts at the fifth rising edge, and the register port takes its
first request at the third rising edge of ``reg_clk`` after ``reg_rst_n``
rises. The minimum for ``rst_n`` covers the synchronizer, the two pipeline
registers to the partitions and the partition's own register. The minimum
for ``reg_rst_n`` covers the time that the core side needs to see the
dropped request and drop its acknowledge.

Programming sequence
--------------------

1. After reset, write ``PT_MOD`` if Frobenius commands will be used.
2. Push one command to ``CMD`` for each ciphertext, at least 43 core cycles
   before that ciphertext's ``west_first`` (the cut-off D), and at most four
   ahead. ``CMD_STATUS`` reports the free entries.
3. After a reset of the register port alone, read ``CMD_COUNT`` to learn
   whether a command write that was not seen acknowledged was taken. After
   ``rst_n``, push every command again. If a command write was acknowledged
   only after ``rst_n`` was released, read ``CMD_COUNT`` first, because that
   write may have been taken after the release.
4. Read ``UNDERRUN_COUNT`` and ``ERROR`` to find ciphertexts that used the
   previous element because no command was ready.

Memory BIST
-----------

Write 1 to ``BIST_CTRL[0]``. The run starts once the block is idle, takes
10,251 cycles, and sets ``BIST_STATUS[2]``. ``BIST_FAIL0`` to ``BIST_FAIL5``
then give one bit a macro. West traffic must stop for the run to start, and
beats sent while it runs are dropped and counted.

Test
----

Scan uses ``scan_en`` and ``scan_mode``, both 0 in functional use and 1 in
shift. Shift runs at 100 MHz with both clocks pulsed by the tester, and the
reset synchronizers are bypassed in ``scan_mode`` so that the tester controls
the resets. Chains hold at most 512 flops. The top's own flops are on
``scan_in[15:0]`` and ``scan_out[15:0]``, and partition p uses bits 16 + 8p to
23 + 8p. Each chain inverts at every SDFH flop, since the cell has only QN.

Power
-----

The block takes VDD and VSS only from bumps in a checkerboard over its whole
area, and the chip's bump map must match it. There are 5 columns by 18 rows
on a 50 um pitch, centred on the die: columns at x = 33.92 + 50i (i = 0 to
4) and rows at y = 43.72 + 50j (j = 0 to 17). The bump at column i and row j
is VDD when i + j is even and VSS otherwise, so the lower left bump is VDD,
and each net has 45 bumps. Each bump is a 16 um pad over the M9 straps of its
net, which it feeds along its whole length. The bumps and their pads are not
drawn in the GDS, and the IR analysis models them as sources on those
straps.

The top's grid, as ``flow/top/pdn.tcl`` builds it, has these layers.

=====  ==========================================================================
layer  straps
=====  ==========================================================================
M1-M2  rails on every standard-cell row of the strips and channels
M5     0.12 um VDD and VSS straps on a 5.4 um pitch, in the strips and channels
M6     0.288 um straps on a 5.4 um pitch, in the strips and channels
M7     0.544 um VDD and VSS pairs on a 5.4 um pitch, centred on the partitions'
       centre line, with vias to every partition M6 pin that they cross
M8     2.0 um VDD and VSS pairs on a 6.0 um pitch, power only
M9     2.0 um VDD and VSS pairs on a 6.0 um pitch, north to south, power only
=====  ==========================================================================

Each partition carries its own grid to M6, and its M6 straps (0.288 um on a
5.4 um pitch, across its full width) are its supply pins. The GDS and LEF of
run clean-1 carry this grid.

The current at the power-virus workload was measured by sign-off at 0.7 V.

=============================  ===========  ============  ===========
part                           power (mW)   current (mA)  run
=============================  ===========  ============  ===========
one partition                  73.8         105           clean-1
top's own cells                42.8         61            clean-1
whole block                    485.3        693           clean-1
=============================  ===========  ============  ===========

Each net's 45 bumps therefore carry 15.4 mA on average at the virus power.
The static drop limit is 3% of 0.7 V at 1.25 times this power. It is shared
as 0.6% for the partition and 1.8% for the top, to the partition pins,
because the drops of the two levels add. Run clean-1 measured 0.50% in
the partition, and 1.45% on VDD and 1.16% on VSS in
the top (3.15% and 2.87% on the earlier grid of top-eco-1).

Hand-off set
------------

``make handoff`` writes the set into ``build/handoff/``, one folder for each
level. It builds any missing input from the flow first (the partition's GDS
and views, the top's GDS and abstract), writes the SDC of each mode from the
final database, checks every SDC and writes ``MANIFEST.txt``. The run of each
level must be named on the command line, for example
``make handoff HANDOFF_LIMB_RUN=clean-1 HANDOFF_TOP_RUN=clean-1``. On
databases that already exist, ``make handoff-files handoff-check
handoff-check-fault handoff-manifest`` with the same run names does the same
without the flow, and ``HANDOFF`` names another folder.

=========================  ==================================================  ==========================
file (LEVEL is aut_limb    holds                                               corner or mode
or aut_top)
=========================  ==================================================  ==========================
``LEVEL.gds``              layout with the kit's standard cells; the top's     none
                           has the six partitions merged
``LEVEL.lef``              abstract of the outline, pins and supply shapes     none
``LEVEL_slow.lib``         timing model of the ports                           SS, 0.63 V, 100 C
``LEVEL_fast.lib``         timing model of the ports                           FF, 0.77 V, 0 C
``LEVEL_typical.lib``      timing model of the ports                           TT, 0.7 V, 25 C
``LEVEL.v``                final netlist without physical-only cells           none
``LEVEL.spef``             parasitics of every routed net                      every corner
``LEVEL_func.sdc``         constraints of the functional mode                  func, every corner
``LEVEL_shift.sdc``        constraints of the scan-shift mode                  shift, every corner
``MANIFEST.txt``           size, SHA-256 and contents of each file, the        none
                           commit that wrote the set, the run and database
                           of each level, and the check results
=========================  ==================================================  ==========================

The SDC files stand alone. The project's SDC finds the reference register of
each clock with a script of the sign-off installation, so the set's SDC is
written instead by ``write_sdc`` after the project's SDC has been read on the
final database with the extracted parasitics and propagated clocks, at all
three corners at once. Each port delay then names its reference register
pin, one for all corners, and the SDC reads no other file. Times are in ps
and loads in fF, the units of the kit's Liberty, which must be read before
the SDC. The set's SDC carries no comments, so the reasons for its
exceptions are those given above.

One SPEF serves all three corners. The kit's extraction rules
(``rcx_patterns.rules``) hold a single model with no corner variants, so an
extraction for each corner would give the same file, and sign-off times its
slow, typical and fast corners on one extraction as well. The SPEF is that of
the flow's final report, which matches sign-off's own extraction of the same
database apart from its date line.

``make handoff-check`` loads each level's set in a fresh ``sta`` session
that reads nothing of the sign-off installation: the netlist, the kit's
Liberty with the SRAM's or the partition's views, the SPEF and the set's SDC.
It fails if the SDC opens or sources any file outside the hand-off folder,
or if the worst setup or hold slack of any mode and corner, or the slack of
any endpoint, differs by more than 1 ps from the same analysis with the
project's SDC on the final database. ``make handoff-check-fault`` shows it
failing on the project's SDC, which sources that script, and on a set's SDC
whose port delays count from the ideal clock edge.

On the databases of run clean-1 every endpoint matched
within 0.001 ps, with these worst slacks (ps).

=========  =====  ===========  ===========  ==============  ==============  ===========  ===========
level      mode   setup slow   hold slow    setup typical   hold typical    setup fast   hold fast
=========  =====  ===========  ===========  ==============  ==============  ===========  ===========
aut_limb   func   38.2         27.4         259.1           22.0            312.8        10.8
aut_limb   shift  9,095.2      48.7         9,324.9         30.6            9,376.5      16.6
aut_top    func   15.0         25.1         136.2           14.0            178.5        5.1
aut_top    shift  694.6        25.1         784.3           14.0            831.8        5.1
=========  =====  ===========  ===========  ==============  ==============  ===========  ===========

These come from the kit's Liberty, with one reference register for all
corners. Sign-off reads its own copy of the kit's sequential Liberty and
picks the reference register at each corner apart, so its figures differ
from these by up to 23 ps (the partition's shift-mode hold at slow; the
top's functional setup at slow reads +13.6 ps in sign-off and hold at fast
+6.6 ps).

Abstracts
---------

The LEF abstract (``write_abstract_lef -bloat_occupied_layers``) gives the
outline, every signal pin with its shape and layer, and the VDD and VSS pins
with all their straps and vias. Every layer that the level uses is obstructed
over the whole outline: M1 to M6 for the partition and M1 to M9 for the top.
Nothing may be routed over the block, and the abstract holds no antenna data,
because the kit's technology LEF has no antenna rules.

The Liberty views (``write_timing_model``) are written one corner a session
from the functional SDC without its driving cell. They hold each input's
setup and hold check against its clock, each output's clock-to-output arc,
the pin capacitances and the clock pins' insertion delays, all from the
extracted parasitics. ``scan_en`` is left free, so one view serves both
modes. They leave out power, and in the top's views ``scan_mode`` is held at
0, so the reset pins' path past the synchronizers in test mode is not in
them. Their ``area`` is the cell area, not the outline.

The views are not exact for hold across a partition's pins. Each
clock-to-output arc is built from the late arrival only, the input checks
carry no OCV derate, the clock pin is a lumped load, and the model was
made with zero slew at its pins. At FF these terms read hold on the
partition's outputs 9 to 12 ps better than flat timing with the same
wire, and on its inputs up to 12 ps better (run flat-coupling-1). Hold
across the partitions' pins must therefore be taken from flat timing over
the netlists and SPEF of both levels, with the partition's coupling
capacitance kept when its SPEF is read under a hierarchical path
(``read_spef -keep_capacitive_coupling -path``). Without that option the
coupling on the port nodes is lost, which makes hold there pessimistic by
up to 59 ps and setup optimistic.

The GDS holds every standard cell. The SRAM macros are the kit's
``fakeram7_256x32``, which has an abstract and a typical Liberty but no
layout, so the GDS references that cell by name without defining it. The
real SRAM must take its place.

Estimates
---------

Two models in the set are not sign-off quality, and figures that rest on
them are estimates:

- The SRAM Liberty is typical only. Every corner reads it, with its delays
  derated by 10% either way and its setup and hold times by 10% more, so
  every slack through a macro at the slow and fast corners is an estimate.
- The SRAM power is 1.5 mW a macro, accessed every cycle, where the kit's
  Liberty charges 2.85 mW at 1.06 GHz. The power and IR runs use a copy of
  that Liberty scaled to 1.5 mW, so the currents and IR drops above are
  estimates.
