Hulusi-AUT specification
========================

Hulusi-AUT applies a Galois automorphism to BGV ciphertexts held in the NTT
domain. A ciphertext is two polynomials of three 32-bit RNS limbs at ring
dimension N = 4,096. The block is six copies of one hardened partition,
``aut_limb``, one per limb, under the top level ``aut_top``. The top holds the
staging registers of both buses, the command sequencer, the Galois-element
unit, the register port with its register file, the memory BIST controller and
the reset synchronizers. The kit is ASAP7 and the core clock is 1.06 GHz.

The west neighbour is the NTT unit and the east neighbour is the key-switch
unit. Both data ports are valid-only, 3,072 bits wide, with no backpressure.
Each partition takes 16 coefficients a cycle and delivers one limb every 256
cycles, so the block delivers a whole ciphertext every 256 cycles.

The ports and registers are specified in the Hulusi-AUT interface reference,
which also gives every outcome where two requests meet on one address or
resource.

Function
--------

For an odd Galois element k mod 2N = 8,192 the automorphism X -> X^k is, in
the NTT domain, a permutation of the evaluation slots with no change of sign.
Slot s of the input moves to slot d, where

.. math::

   2d + 1 \equiv k^{-1} (2s + 1) \pmod{8192}.

Streams are in bit-reversed order: stream position p carries slot
s = brv12(p), and the permuted coefficient leaves at position q = brv12(d).

At beat t (0 to 255) of a limb, lane l (0 to 15) carries p = 16t + l, so
s = 256 brv4(l) + c with c = brv8(t). With

.. math::

   P = k^{-1} (2c + 1) \bmod 8192, \qquad D = (P - 1) / 2,

the destination is d = D + 256 k^{-1} brv4(l) mod 4,096. Two facts follow.

- Every lane of a beat has the same low eight bits of d, D[7:0], so all 16
  lanes of a beat land in one output row, address brv8(D[7:0]).
- Lane l lands in bank brv4((D[11:8] + k^{-1} brv4(l)) mod 16). Because
  k^{-1} is odd this is a permutation of the 16 banks.

The buffer's bank map is therefore bank = q[3:0] and address = q[11:4]. Every
beat writes each of the 16 banks exactly once at one shared address, for every
odd k. Over the 256 beats of a limb, 2c + 1 runs over all odd residues mod
512, so D[7:0] takes every value once and every row is written once. The
buffer has no write conflict at full rate.

Each output bank b takes its coefficient from the lane l with

.. math::

   brv4(l) = k (brv4(b) - D[11:8]) \bmod 16,

where k mod 16 is the inverse of k^{-1} mod 16. It is found from the four low
bits of k^{-1} alone, so the partition needs only k^{-1}. One 13 x 13
multiplication (low 13 bits) a beat serves all lanes. For beat 0, c = 0 and
P = k^{-1}.

Read-out is in order. Row r of the 16 banks gives output positions 16r to
16r + 15, lane b from bank b.

The reference model repeats two checks of this mapping every time it is built.
It checks all 4,096 odd k for write conflicts, and it compares the permutation
with the coefficient-domain automorphism X -> X^k, carried through a
negacyclic NTT at N = 64, for every odd k at that size.

Galois elements
~~~~~~~~~~~~~~~

A command names the automorphism. The Galois-element unit turns it into k and
k^{-1} mod 8,192.

============================  ============================  =====================
operation                     k                             use
============================  ============================  =====================
raw                           the given odd k               any automorphism
rotation by r                 5^r                           slot rotation
conjugation                   8191 (that is, -1)            complex conjugation
rotation with conjugation     8192 - 5^r                    both
Frobenius power i             t^i, t from ``PT_MOD``        plaintext-slot maps
============================  ============================  =====================

The unit is sequential with one 13 x 13 multiplier. It raises 5 or t to the
exponent by square and multiply over 11 exponent bits, then finds k^{-1} by
Newton iteration x <- x (2 - k x), which doubles the number of correct bits
from the three that x = k gives. Every command takes exactly T_G = 40 cycles
from acceptance to entering the queue, whatever its operation, so the cut-off
below does not depend on the operation.

A command whose k would be even (a raw even k, or a Frobenius power i > 0 of
an even t) or whose operation code is unknown is rejected when it is written.
It sets an error bit and the command error counter and enters nothing.

Units
-----

=====  ==============  ====================================================
level  unit            job
=====  ==============  ====================================================
limb   limb_input      input register, beat index, framing, element select
limb   limb_index      product P, row address, 16 lane selects
limb   limb_xbar       16 x 16 write crossbar, write-data register per bank
limb   limb_buffer     16 banks x 2 buffers of 256 x 32 macros, own address
                       per buffer, read row counter, A/B read-data register
limb   limb_output     output register
limb   limb_bist       applies the broadcast BIST operation to all 32 macros,
                       compares, one sticky fail bit per macro
top    stage_west      the single register stage from the west pins
top    stage_east      the single register stage to the east pins
top    cmd_sequencer   command queue, framing mirror, element drive,
                       counters, idle tracking
top    galois_unit     k and k^{-1} from a command
top    reg_port        reg_clk side of the register port
top    reg_file        core side of the register port and the registers
top    mbist_ctrl      March C- with four backgrounds, broadcast to all
                       partitions
both   wrappers        ``clock_gate`` (ICGx1), ``sync_cell`` (two-flop
                       synchronizer), ``reset_sync``, ``sram_256x32``
=====  ==============  ====================================================

The sizing parameter is the lane count, ``LANES``, built at 16. The plan
accepts 8 to 16, but the port widths, the 256-cycle limb time and the
throughput goal need 16.

Pipeline and latency
--------------------

Edges are counted from the cycle in which a beat is on the west pins (cycle
0). Each row is a register stage.

====  ==========================================================
edge  stage
====  ==========================================================
1     top west staging register (``stage_west``)
2     partition input register, beat index, element select
3     product P
4     row address and the 16 lane selects
5     crossbar and write-data register beside each bank pair
6     SRAM write
7     SRAM read of row 0, presented in the cycle after the last write
8     read-data register beside each bank pair, A/B select
9     partition output register
10    top east staging register, which drives the east pins
====  ==========================================================

The latency is therefore exactly L = 10 cycles, against the limit of 12: the
first output beat of a ciphertext is on the east pins in cycle W + 10, where W
is the cycle in which its last input beat was on the west pins. Output beats
then follow in 256 consecutive cycles. Because W of the next ciphertext is at
least 256 cycles later, outputs never overlap.

Buffering
~~~~~~~~~

Each bank has two 256 x 32 macros, A and B. A ciphertext is written into one
buffer, and ciphertexts alternate between them. The first ciphertext after
``rst_n`` or a BIST run is written into buffer A. The cycle after its last write, that buffer is read row by row for 256
cycles while the next ciphertext is written into the other buffer. At full
rate, ciphertext n + 2 starts writing buffer X in the cycle after ciphertext n
read its last row from X, so no macro is read and written in one cycle.
Because the buffer being written and the buffer being read need different
rows in every cycle (the rows are equal only for k = 1 mod 512), A and B of a
bank never share an address. Each buffer's address is a 2:1 multiplexer
between the write row and the read row counter, steered by the buffer select.
The 16 A macros take the same address, as do the 16 B macros, so one
multiplexer a buffer serves them all. A and B of a bank share their write
data, and their enables differ.

Framing
~~~~~~~

A ciphertext is 256 valid beats, the first flagged by ``west_first``. Beats
need not come in consecutive cycles.

- A beat with ``west_first`` while no ciphertext is partly received starts a
  new ciphertext.
- A beat with ``west_first`` after 1 to 255 beats of a ciphertext is a restart.
  The partial ciphertext is abandoned, the same buffer is written again from
  beat 0, and the restarted ciphertext keeps the element of the one that it
  replaces. A restart counts as a framing error.
- A beat without ``west_first`` while no ciphertext is partly received (before
  the first ``west_first``, or after the 256th beat) is dropped and counts as a
  framing error.

The top keeps a mirror of the partitions' framing from the same staged valid
and first, so its counters and its element decisions agree with the partitions
in every cycle.

Galois element timing
~~~~~~~~~~~~~~~~~~~~~

The command queue holds four entries, each with k and k^{-1}. The element in
use when the queue is empty is the last one applied, which is k = k^{-1} = 1
after reset.

- A command is accepted in the core cycle A in which the register file takes
  the write (the interface reference gives A for a register-port write). The
  Galois-element unit works on one command at a time. A command written while
  it is busy waits, and is accepted in the first cycle in which the unit is
  free.
- The accepted command enters the queue in cycle A + 40.
- The sequencer's drive register loads the queue head, or the last element
  when the queue is empty, at every edge. From it, two pipeline registers per
  partition carry k^{-1} to the partition's ``galois_kinv`` port, and each
  partition loads its ``next`` register from that port at every edge. An
  element at the head in cycle H is therefore in every partition's ``next``
  register in cycle H + 4.
- A partition copies ``next`` into ``current`` when it takes beat 0 of a new
  ciphertext (edge F + 2 for a ``west_first`` on the pins in cycle F), and
  beat 0's product uses ``next``. A restart copies nothing.
- The sequencer sees the same beat in cycle F + 1. If the entry at the head
  became the head in cycle F - 3 or earlier, every partition has it in
  ``next``, so the sequencer pops it and records it as applied. Otherwise the
  partitions still hold the last element, the ciphertext uses it, and an
  underrun is counted.

Combining these, a command accepted in cycle A applies to the ciphertext whose
``west_first`` is on the pins in cycle F, if it is at the head of the queue,
exactly when

.. math::

   F - A \ge D = T_G + 3 = 43.

An entry that waits behind others becomes the head when its predecessor is
popped, at least 256 cycles before the next ciphertext can start, so it always
applies to that ciphertext. A restart neither pops nor counts an underrun.
After reset the queue is empty and the last element is 1, so the first
ciphertext passes through unpermuted and counts an underrun.

Clocks, resets and modes
------------------------

======== ========= ==================== ======== ===================================
clock    port      func                 shift    note
======== ========= ==================== ======== ===================================
clk      clk       0.943 ns (1.06 GHz)  10 ns    core; setup at SS 0.63 V 100 C,
                                                 hold at SS and FF
reg_clk  reg_clk   4.0 ns (250 MHz)     10 ns    asynchronous to clk
======== ========= ==================== ======== ===================================

Setup uncertainty is 30 ps and hold uncertainty 8 ps, with 5% on-chip
variation in every mode and 10% on the macros, whose Liberty is typical only.

The two modes are ``func`` (functional, BIST included) and ``shift`` (scan
shift at 100 MHz, both clocks pulsed by the tester). In ``func`` both
``scan_en`` and ``scan_mode`` are 0. In ``shift`` both are 1.

Resets
~~~~~~

``rst_n`` resets the core domain and ``reg_rst_n`` the register-port domain.
Both are active low, asserted asynchronously at the pin and released through a
``reset_sync`` of two flops in their own domain. All other flops use
synchronous reset, because ASAP7 has no scan flop with an asynchronous reset.
In ``scan_mode`` the synchronizer is bypassed and the pin drives the domain's
reset directly.

The core reset is carried from its synchronizer through two pipeline registers
to each partition and to the top's west control and sequencer, and each
partition registers it once more. Every unit of the core therefore leaves
reset at the same edge: the fifth rising edge of ``clk`` after ``rst_n``
rises. A beat on the west pins in the cycle that starts at that edge is the
first one accepted. The register port's reset is released at the second
rising edge of ``reg_clk`` after ``reg_rst_n`` rises, and a request is first
taken at the third.

====================  ============================================  =====================
reset                 what it clears                                minimum length
====================  ============================================  =====================
``rst_n`` alone       every core flop: staging, partitions'         8 cycles of ``clk``
                      framing, buffer select and read-out, the
                      queue, the Galois-element unit, the last
                      element (back to 1), counters, error bits,
                      BIST (aborted, fail bits cleared), the core
                      side of the register handshake, but not the
                      read data of an access already carried out
``reg_rst_n`` alone   the ``reg_clk`` side of the register port:    4 cycles of
                      request, acknowledge and read data            ``reg_clk``, with
                                                                    ``clk`` running
====================  ============================================  =====================

The minimum lengths cover the synchronizer, the two pipeline registers and the
partition's own register for ``rst_n``, and, for ``reg_rst_n``, the time the
core side needs to see the dropped request and drop its acknowledge. The
outcome of each reset for a register transfer in progress is given in the
interface reference. In short, ``rst_n`` discards every command, including any
acknowledged before its release, and a transfer is carried out once, so one
acknowledged before the release is not carried out again after it.
``reg_rst_n`` keeps the core's state, so the host learns from ``CMD_COUNT``
whether a write that it could not see acknowledged was taken.

``rst_n`` takes effect at the fourth rising edge of ``clk`` after it falls,
once the low level has passed the synchronizer and the pipeline. From then
until release every core flop holds its reset value, no west beat is
accepted, ``east_valid`` is low and a register transfer waits. The read data
of an access already carried out is kept, so ``reg_rdata`` still gives the
register's value in cycle A. Beats in
flight are discarded. While ``reg_rst_n`` is low the register port takes no
request.

Memory BIST
-----------

The BIST controller runs March C- over all 256 words with four data
backgrounds (0x00000000, 0x55555555, 0x33333333, 0x0F0F0F0F), broadcast to
all six partitions and all 192 macros in parallel. The elements are
up(w0), up(r0, w1), up(r1, w0), down(r0, w1), down(r1, w0), up(r0), where 0
is the background and 1 its inverse. Each partition compares every macro's
read data with the expected word and keeps one sticky fail bit per macro.

The operations reach every partition through the two feed registers that
also carry k^{-1} and the reset. The fail bits return on a pipeline of equal
depth for every partition: one register beside the partition, two along the
column towards the north strip, then the controller's own copy. A run takes
10 x 256 x 4 = 10,240 operation cycles, and the last operation needs 11 more
to reach the controller's any-fail bit, so a run lasts 10,251 cycles from its
start, well inside the limit of 50,000 cycles.

=========================================  ======  =======================================
stage after the last operation             cycles  registers
=========================================  ======  =======================================
controller's operation register            1       ``u_mbist.bist_*``
feed to the partition                      2       ``g_slice[p].u_feed``
partition: operation, read, fail bit       3       ``u_bist`` in each partition
catch beside the partition                 1       ``g_slice[p].u_feed.bist_fail_out``
return along the column                    2       ``g_slice[p].u_return.near`` and ``fail_out``
controller's fail copy and any-fail bit    2       ``u_mbist.fail`` and ``any_fail``
=========================================  ======  =======================================

The controller ends the run with a stop pulse that passes the same two feed
registers as the start, timed so that the run ends in the cycle in which the
last compare has reached the any-fail bit. The first clear of a run has no
read, so it reaches the any-fail bit 11 cycles after the start cycle. Until
then the fail copy still holds the previous run's bits, and the controller
reports them as 0.

A start request waits until the block is idle: no beat on the west pins in
the last four cycles, no ciphertext partly received, and no ciphertext
between its last input beat and its last output beat on the east pins. The top tracks the last
with a drain counter that is loaded at each ciphertext's last beat and runs
out after its last output beat has left the east pins. While BIST runs, west
beats are dropped and counted, and ``east_valid`` stays low. After it, the
framing, buffer select and read-out of every partition and the top's framing
mirror are at their reset values. The command queue is not affected by BIST.

Floorplan
---------

Partition
~~~~~~~~~

The partition is a 3:2 rectangle (width to height) with its core sized from
46% starting utilization of the synthesized cell area plus the macro area. The
macros sit in two rows flush with the north and south core edges, banks 0 to
7 in the north row and 8 to 15 in the south row. A and B of a bank face each
other across a pin channel of about 6 um that holds no cells, A mirrored. The
band between the rows carries the data flow from west to east. The input
register and the index logic sit at the west end, the 512 input bits run east
along the band, each bank's crossbar slice and write register sit beside its
pair, and the output registers sit at the east end. Data pins are on the west
(``in_*``) and east (``out_*``) edges, and control and test pins on the north
edge, at the west end of the north row, which is kept open for them.

The partition signals on M1 to M6 and carries its grid to M6, with its power
pins on M6.

Top
~~~

The top is a tall rectangle of about 3.5:1 with the six partitions stacked in
one column, ``u_limb0`` at the north, and plain channels of at most 10 um
between them. West and east strips hold the staging registers beside the
partition they feed, with each partition's data pins at its own rows. A north
strip holds the register port, the sequencer, the Galois-element unit, the
BIST controller and the reset synchronizers, with the register-port, control
and test pins. The top signals up to M7. M8 and M9 carry power only.

The long control runs (valid, first, k^{-1}, BIST, reset) reach six partitions
over up to 950 um. Valid and first get one staging flop a partition, fed from
pins at mid-height. k^{-1}, BIST and reset are pipelined at equal depth to
every partition, because they are not latency-bound but must arrive
everywhere in the same cycle. The sequencer's copy of the west control
samples ``west_valid`` and ``west_first`` with the staging flops, and its
outputs reach the north strip, about 450 um away, in the next cycle. It is
held in a small region of the west strip 150 um north of those pins, which
splits the run between the two cycles: the inputs arrive 380 ps into the
cycle, and level with the pins the run north missed setup by 88 ps at the
slow corner on global-route parasitics. The 32 fail bits of each partition return at
equal depth too. They are caught beside the partition and pass two return
registers, ``near`` and ``fail_out``, held in the channels nearest one third
and two thirds of the way from the partition to the north strip, beside the
partitions' fail pins at the west end (channel k lies above ``u_limbk``, and
channel 0 is the free band under the north strip). This splits the longest
return, about 750 um from ``u_limb5``'s catch register to the controller,
into hops of at most two partition pitches.

=========  =============  ==========  ==============  ======================
partition  catch          ``near``    ``fail_out``    longest hop
=========  =============  ==========  ==============  ======================
u_limb0    channel 0      not held    not held        short
u_limb1    channel 1      channel 1   north strip     one pitch, 151 um
u_limb2    channel 2      channel 1   north strip     one pitch
u_limb3    channel 3      channel 2   channel 1       one pitch
u_limb4    channel 4      channel 3   channel 2       two pitches, 302 um
u_limb5    channel 5      channel 3   channel 2       two pitches
=========  =============  ==========  ==============  ======================

Each slice's return registers stand fixed in a band of their own in their
channel, 35 um wide, from 41 + 35(p - 1) um east of the partitions' west edge
for slice p, 16 to a row on the second and fourth rows of the channel, so
that the slices' wires run north side by side over the partitions. Registers
one pitch or less from the controller are held in the north strip with it,
because the band under the north strip holds ``u_limb0``'s feed. With the
groups of several slices in one region at the west end, their wires and the
feeds overflowed global route over the west end of ``u_limb1`` and
``u_limb0``, and placement regions across the channels kept the repair
buffers of crossing nets, or the wider scan flops, out of reach of
legalization. Each slice's 32 catch registers stand fixed in the same way
in the channel over their own partition, in a 35 um band centred on the
partition's fail pins (13.6 to 21.1 um from its west edge), so that the
first hop of the return starts beside the pins and the catch stage hangs
from one tap.

Clock structure
~~~~~~~~~~~~~~~

The top's tree has its root at the north pin and a trunk down the west strip,
because over the partitions only M7 is free for the top's wires. The trunk
ends at the centre of an H-tree folded into the west strip. Its slots are the
channels above the six partitions, one partition pitch (151.2 um) apart, with
the north strip's slot above ``u_limb0``'s and an empty slot in the south
strip below ``u_limb5``. The centre stands half a pitch below the channel
above ``u_limb2`` (mid-height of ``u_limb2``). It drives two first-level
nodes two pitches up and down (through one repeater each), each of those
drives two second-level nodes one pitch away, and each of those drives the
two slots half a pitch away. The upper second-level node has no room to run
north of ``u_limb0``, so it stands half a pitch east in the channel above
``u_limb0``, and its two slots (``u_limb0``'s and the north strip's) lie half
a pitch west and east of it. Every partition is therefore reached through
the same buffers and the same 529 um of tree wire, so its ``clk`` pin arrives
with the others at every corner on the placement estimate. The lower outer
node drives one slot where the others drive two, so ``u_limb5``'s pin leads
the others by about 7 ps there. On global route the fold above ``u_limb0``
reads slower, and the pins spread over 28.1 ps at SS, ``u_limb0``'s the
latest.

Each slot holds two buffers. One drives the buffer at its partition's
``clk`` pin and nothing else. The other feeds the taps of the slice beside
that partition: the west staging group, a node at the east strip along the
partition's channel (through two repeaters a third of the way apart) with
the east staging group's tap, and a tap for the few staging flops outside
the data words (valid, first, the reset copy and the west control) on each
side. Each group of return registers and the sequencer's copy of the west
control have a tap of their own. The remaining registers (the feeds, the
east control flops and the like) sort into clusters of at most 20 um from a
seed register, each with a tap at its centre. A cluster's tap and a return
group's tap are fed from the row nearest to them, at the point of that row's
line to the east strip that is nearest to them: the slot's buffer, one of
the two repeaters or the east node. Fed from the slot alone, slice 3's taps
at 150 to 224 um east made its net 457 um long, and its far taps saw up to
327 ps of slew at sign-off against 320 ps (top-eco-6). The
north strip's slot feeds the north units' tap. Below each tap the tree
builder makes the leaf trees, and a leaf buffer serves no register more than
30 um away. Delay chains at the taps then bring every tap's registers to the
mean arrival of the partitions' registers, which is the mean of the six
``clk`` pins plus the partition's insertion delay from its slow-corner
Liberty, or to the latest tap where that comes later. Those arrivals are
read on global-route parasitics: the tree is routed once in the clock stage,
and each tap's target is moved by its lead over the placement estimate. A partition pin gets a chain only where the
taps come later than its pin arrival allows. Hold repair may use the kit's
HBnxp67 delay cells.

Global route does not predict the routed tree well enough to stand alone.
On the routed top of top-route-2, extraction put the taps 43 to 152 ps later
than global route did, unevenly. The upper trunk and the upper inner node
each carry about 8 fF more than the lower inner node, a net of the same
length on M7, and their input slews of 73 and 90 ps on global route became
166 and 172 ps, so that slices 1 and 2 and their partition pins came about
70 ps after the rest at SS. The routed ECO therefore levels the tree again
on the extraction of the routed database. Each tap, and each partition pin
with the partition's insertion delay from its view at that corner, gains
chained delay buffers at the root end of its chain, toward the mean of the
partitions' registers, or toward the latest root where that comes later.
A buffer's delay does not scale from SS to FF as the spread does, so each
count is the one that leaves the smaller of the larger misses at the two
corners. Every signal net is then routed again along its guides, so the
levelling and the repair are judged on the wires from before the ECO.
Routing only the changed nets stopped on a pin without an access point
(DRT-1231) beside a new hold cell, and a second route in the same session
made no progress.

A final ECO then works on the routed ECO's database, against its own
extraction, which reads setup and hold as sign-off does. Its hold targets
come from two timings: the top's own on the partition's views, and flat
timing over both levels at FF. The views read hold across the partition's
pins better than flat timing, because ``write_timing_model`` builds each
clock-to-output arc from the late arrival only and the input checks
without OCV (9 to 12 ps at FF). Flat timing reads the partition's SPEF
under each copy's path with its coupling capacitors kept. Folded to
ground instead, those on the port nodes were lost, since a port node lies
on a top net, which made hold there pessimistic by up to 59 ps and setup
optimistic (run flat-coupling-1). Flat timing is the measure of hold across the partition's
pins, and an endpoint inside
a partition is mended at the partition's input pin that its path enters
by. At a partition pin the hold cells go before the buffer that drives the
pin, so that the pin's load (up to 20 fF in the view) stays on that buffer.
The cells are chosen by their delays without load, which their loaded
delays exceed by up to 80% at SS, so each mended pin whose setup then falls
under the 30 ps margin has its cells stepped down a size while the hold
gained on the top's timing still covers the need. Hold cells already on a
path are held while setup is repaired, since the resizer would otherwise
give setup back by making them fast buffers, and the flat mend would then
put new hold cells on the same paths. Instead, each endpoint still under
45 ps of setup has the hold cells of its worst path stepped down a size at
a time while every endpoint that they feed keeps the 10 ps hold margin on
the top's own timing and in flat timing. The aim lies over the 30 ps margin
because the route took changed paths of top-eco-7 from +26.7 ps on global
route to -20.2 ps. The views give every
input pin the kit's 320 ps transition limit, which write_timing_model
leaves out. Long wires over 300 ps of slew get repeaters and output ports'
buffers over it become BUFx12f, since sign-off's extraction reads slews up
to 3.4% above the ECO's own. Only the nets that the final ECO changes, and
the signal nets of the cells beside a change, are routed again, so the
clock tree keeps its levelled wires. The routed result is then extracted
again. The cells on each path still short of setup by 5 ps go to a faster
threshold voltage, and a swap on the path of a new hold miss is taken
back. The cells driving a path still short of hold go to a slower
threshold where their setup has 15 ps to spare, and the driver of each pin
still over 300 ps of slew goes to a faster one. None of these swaps
changes a cell's outline or pins, so no wire changes. The router's repair
also moves wires of nets that the ECO did not route again: on top-eco-6
the net into ``u_mbist/_1301_/B`` went from 25.3 fF and 236 ps to 33.6 fF
and 336 ps. So a last step puts repeaters on every signal load still over
300 ps on that extraction and routes again only the nets that change and
those beside the new cells; a clock pin over it is named and left. That
routing moves other wires in turn (on top-eco-7 it put ``wire11742/A`` at
0.329 ns), so the step runs again on a fresh extraction until a pass finds
no load over 300 ps, three passes at most. A last stage of its own
reads the routed result's extraction and flat timing of it at FF, and on
each endpoint under 15 ps of setup steps its path's hold cells down a size
under the same hold rule, routing again only the stepped cells' nets and
those beside them (top-eco-8: 40 cells, from -4.3 to +15.0 ps on that
extraction). New
and resized cells get a site of placement padding on each side. Where the
detailed router stops on a pin without an access point (DRT-1231), the
cell is listed: the final ECO frees and pads the listed cells in every
legalization and routes their nets again, and make adds a newly named cell
and runs the final ECO again, up to three attempts.

Skew is held to 100 ps over all registers of both levels, measured flat. The
port registers of each level (the top's staging flops, the partition's input
and output registers) aim at 25 ps from that level's mean arrival at every
corner, and the partition's port-clock reports hold them to it. Sign-off
holds them to 5% of the period (47.2 ps). In the partition the clock
builder balances the 408 ungated registers against the gated ones with a
chain of five delay buffers, and reaches the far ungated leaves through one
net of eleven loads. Once routed, release 1.0's partition had ``out_valid``
40.9 ps and ``bist_fail`` 35 ps after the mean at SS, while no estimate
before routing showed more than 24 ps (run limb-port-1). The partition's
ECO therefore levels them on its own extraction: the chain loses the
buffers that bring the ungated port registers nearest the mean at SS and FF
together, judged by the buffers' delays, and the parent of a leaf still more
than 12 ps late is sized up where that brings the worst port register
nearer. On this session's routed partition one buffer went, and the port
registers came from +40.4 to +19.9 ps at SS (run limb-port-2).

Power
~~~~~

VDD and VSS bumps stand in a checkerboard on a 50 um pitch over the whole
block and nowhere else: 5 columns by 18 rows, 45 bumps a net, each a 16 um
pad on the M9 straps of its net. The static drop limit is 3% of 0.7 V at 1.25
times the power-virus power, which is 2.4% (16.8 mV) at the virus power,
since the drop is linear in current. The levels' drops add, so the limit is
shared out as 0.6% (4.2 mV) for ``aut_limb`` and 1.8% (12.6 mV) for
``aut_top``, whose share ends at the partition pins. The partition measured
0.50% in its own run, so the split leaves it a sixth of its share as margin,
and puts the rest where the currents of six partitions meet. Each limit
applies to VDD and to VSS on its own.

Each macro is charged exactly 1.5 mW in the power and IR runs. The macro
Liberty charges 1.345 pJ an edge (2.85 mW at 1.06 GHz), so the runs use a
copy of that Liberty, made at run time by a script, whose clock-pin energy
gives 1.5 mW at the signed-off period. IR figures that rest on this are
estimates.

At the virus power each partition draws 73.8 mW, 105 mA at 0.7 V, and the
top's own cells about 38 mW, so the bumps carry 686 mA a net, 15.3 mA a bump
on average. The IR analysis feeds a hardened partition at the midpoint of
each of its M6 supply pins (0.288 um straps on a 5.4 um pitch, across its
full width). With one M7 strap pair every 5.4 um placed without regard to
that midpoint, 2 to 3 um of M6 lay between the feed point and the nearest
V6 array, and that M6 held 17.6 mV of the 22.0 mV worst drop. The top's grid
is therefore laid out from the partitions' centre line outwards.

=====  =====================================================================
Layer  Top-level straps
=====  =====================================================================
M1-M2  rails on every row, in the strips and channels
M5-M6  0.12 um and 0.288 um straps on a 5.4 um pitch, in the strips and
       channels
M7     0.544 um VDD and VSS straps on a 5.4 um pitch (20% of the layer),
       the pair centred on the partitions' centre line, with a V6 array at
       every crossing of a partition's M6 pin of the same net
M8     2.0 um straps, VDD and VSS pairs on a 6.0 um pitch with 1.0 um
       spacing (a third of the layer a net), power only
M9     as M8, running north to south under the bump columns
=====  =====================================================================

M8 and M9 take the layers' widest strap (2.0 um, with the 1.0 um spacing
that the technology LEF asks of wires over 1 um), so a 16 um pad covers two
or three straps of its net. Every bump feeds each of them at points 2 um
apart along the pad. Over the partitions the top routes its signals on M7
alone. With M7 pairs on half that pitch, the top's signals over the west end
of the partitions, where the fail bits and the feeds run north, overflowed
in global route (17,218 overflows, nearly all over u_limb1 and u_limb0
within 80 um of their west edge), so M7 keeps the partitions' own pitch.

Test
----

Both levels have full scan with muxed-D flops (SDFH), in chains of at most 512
flops that never cross a clock domain and never end on a synchronizer's first
stage. The partition has 8 chains on ``scan_in[7:0]`` and ``scan_out[7:0]``.
The top's own flops use ``scan_in[15:0]`` and ``scan_out[15:0]`` (chain 15
holds the ``reg_clk`` domain), and partition p's chains use bits 16 + 8p to
23 + 8p. The top's 7,851 flops on ``clk`` would not fit in 15 chains of 512,
so the 64 fail-bit return registers of slice p follow partition p's chain on
bit 16 + 8p, between the partition's ``scan_out[0]`` and the top's port, and
that chain then holds 499 flops. The partition's scan inputs stay on the
top's ports as in the RTL. The top's chains follow the flops
around the partition column (up the east strip, along the north strip, down
the west strip and the channels), so no link crosses the block. Clock gates are ICGx1 cells behind ``clock_gate``, with their test
enable on ``scan_en``. They gate data bits only, enabled by valid. Valid,
first and every flop with a reset stay on the ungated clock, so they clear
while valid is low. The west staging data is the exception: it is taken every
cycle on the ungated clock. Its gate's enable would come straight from the
mid-height ``west_valid`` pin, and after the clock tree the gates of the far
partitions missed setup by 277 ps (117 ps of gate setup, a gate clocked
110 ps ahead of its flops, and 440 ps of wire). The partitions take data only
with ``in_valid``, so the staged data is used only when valid.

Sizes
-----

The plan estimated 22,000 cells a partition and 18,000 of the top's own
logic. The first synthesis at 16 lanes gave the counts below, which replace
the estimates as the planned sizes.

=========  ===================  ==============  =======  ============  ======
level      cells at synthesis   of which flops  macros   clock gates   plan
=========  ===================  ==============  =======  ============  ======
aut_limb   17,232               3,480           32       96            22,000
aut_top    18,541 (own logic)   7,534           0        192           18,000
=========  ===================  ==============  =======  ============  ======

The partition is 22% under the estimate because the lane selects are one-hot
and the product needs only a 12 x 8 multiplication, since P is odd and only
(P - 1) / 2 mod 4,096 is used. The top is within 3% of its estimate. The
locked cell limits (44,000 and 36,000) are twice the plan's estimates and
hold either figure.

The partition's die is 213.03 x 142.75 um (1.49:1), from 46.1% starting
utilization of the synthesized cells and the 32 macros (11,240 um2). The
top's die is 267.84 x 937.44 um (3.50:1): six partitions of 142.75 um and
five channels of 8.45 um, a north strip of 31.1 um and a south margin of
5.4 um, with west and east strips of about 26 um beside the partitions.

RTL freeze
----------

The RTL is frozen at commit 3d078c0, the last change to ``rtl/``. The die
areas above are part of the freeze: the partition is 30,410 um2 (213.03 x
142.75 um) and the top is 251,084 um2 (267.84 x 937.44 um). After the freeze
an RTL change needs a reason from a report, a review finding or a failing
test, and the change is recorded with that reason in the design review.
