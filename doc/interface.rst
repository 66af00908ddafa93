Hulusi-AUT interface reference
==============================

This reference gives what is seen at the ports and registers of ``aut_top``
and of its partition ``aut_limb``. Cycle numbers count rising edges of
``clk`` unless ``reg_clk`` is named. In simulation no edge of one clock
coincides with an edge of the other.

Top-level ports
---------------

=================  =====  =====  ======  ===================================================
port               dir    width  edge    description
=================  =====  =====  ======  ===================================================
clk                in     1      north   core clock, 1.06 GHz
rst_n              in     1      north   core reset, active low, asynchronous assertion
west_valid         in     1      west    a beat is on ``west_data``
west_first         in     1      west    the beat is beat 0 of a ciphertext
west_data          in     3072   west    16 lanes of 32 bits for each of six partitions
east_valid         out    1      east    a beat is on ``east_data``
east_first         out    1      east    the beat is beat 0 of a ciphertext
east_data          out    3072   east    permuted beat, same lane layout
reg_clk            in     1      north   register-port clock, 250 MHz, asynchronous to clk
reg_rst_n          in     1      north   register-port reset, active low
reg_req            in     1      north   request, four-phase
reg_write          in     1      north   1 for a write, 0 for a read
reg_addr           in     8      north   register address
reg_wdata          in     32     north   write data
reg_ack            out    1      north   acknowledge, four-phase
reg_rdata          out    32     north   read data, loaded when ``reg_ack`` rises
scan_en            in     1      north   scan shift enable, 0 in functional use
scan_mode          in     1      north   test mode, 0 in functional use
scan_in            in     64     north   scan chain inputs
scan_out           out    64     north   scan chain outputs
=================  =====  =====  ======  ===================================================

Partition p (``u_limb0`` to ``u_limb5``) is polynomial p / 3, limb p mod 3.
Its slice of ``west_data`` is bits [512p + 511 : 512p], and lane l of that
slice is bits [32l + 31 : 32l]. ``east_data`` is laid out the same way.
``east_valid`` and ``east_first`` are those of ``u_limb2``; all six partitions
run in lockstep.

Data ports
----------

Both buses are valid-only with no backpressure. A beat is taken at every
rising edge of ``clk`` at which ``west_valid`` is high, with the following
framing.

==========================================  =============================================
beat                                        outcome
==========================================  =============================================
``west_first`` while no ciphertext is       beat 0 of a new ciphertext; the next element
partly received                             is applied (see below)
``west_first`` after 1 to 255 beats         restart: the partial ciphertext is abandoned
                                            and this is beat 0 again, with the same
                                            element; framing error
no ``west_first``, ciphertext partly        the next beat
received
no ``west_first``, none partly received     dropped; framing error
any beat while BIST runs                    dropped; counted in ``DROP_COUNT``
any beat while the core is in reset         dropped, not counted
==========================================  =============================================

Gaps of any length are allowed after any beat. After the 256th beat, which
the block takes in cycle W, the permuted ciphertext appears on the east pins
in cycles W + 10 to W + 265, with ``east_valid`` high in each and
``east_first`` high in the first. The latency is fixed at 10 cycles.

Output beat r carries output positions 16r to 16r + 15. Lane b of each
partition's slice holds the coefficient of output position 16r + b, which is
input slot s moved to slot d as the specification's Function section gives,
for the element applied to that ciphertext. In functional operation, while
``east_valid`` is low, ``east_first`` is low too and ``east_data`` holds the
last beat that it carried, because the east staging takes data only with a
beat. The one exception is the edge at which ``rst_n`` takes effect, where
``east_data`` may change.

Register port
-------------

The port uses a four-phase handshake on ``reg_clk``. The host raises
``reg_req`` with ``reg_write``, ``reg_addr`` and ``reg_wdata`` stable, waits
for ``reg_ack``, drops ``reg_req``, and waits for ``reg_ack`` to fall before
its next request. ``reg_rdata`` is loaded when ``reg_ack`` rises, with the
addressed register's value in cycle A, for a write too (the value before the
write takes effect), and holds it until ``reg_ack`` next rises. ``reg_rst_n``
clears it to 0.

The port takes a request at the first rising edge of ``reg_clk`` (edge R0) at
which ``reg_req`` is high, the previous transfer has finished and the port is
out of reset. The core carries the access out in cycle A, the cycle that
starts at the second rising edge of ``clk`` after R0; a read returns the
register's value in that cycle and a write takes effect at the end of it. A
command write that finds the Galois-element unit busy waits, and cycle A is
then the first cycle in which the unit is free. ``reg_ack`` rises at the third
rising edge of ``reg_clk`` after edge A + 1 (edge K), once in a transfer, and
stays high until the first rising edge of ``reg_clk`` at which ``reg_req`` is
low. The port drops its request to the core at edge K. The core sees that in
cycle X, which starts at the second rising edge of ``clk`` after edge K, and
drops its acknowledge at edge X + 1. The port takes its next request no
earlier than the third rising edge of ``reg_clk`` after edge X + 1.

All timing through the crossing follows from two synchronizer flops in each
direction. The register addresses are word addresses, one 32-bit register
each.

Registers
---------

=======  ===================  ======  ===========  ==============================================
address  name                 access  reset        contents
=======  ===================  ======  ===========  ==============================================
0x00     ``ID``               RO      0x41555410   block identifier (lane count in the low byte)
0x01     ``PT_MOD``           RW      0x00000001   [12:0] plaintext modulus t mod 8,192
0x02     ``CMD``              WO      --           command push (reads 0)
0x03     ``CMD_STATUS``       RO      0x00000004   [2:0] free entries, [5:3] queued entries,
                                                   [6] Galois-element unit busy
0x04     ``CMD_COUNT``        RO      0            [15:0] commands accepted since ``rst_n``,
                                                   wrapping
0x05     ``ERROR``            RW1C    0            sticky: [0] even k, [1] unknown operation,
                                                   [2] queue full, [3] underrun, [4] framing,
                                                   [5] beat dropped during BIST
0x06     ``LAST_ELEMENT``     RO      0x00010001   [12:0] k and [28:16] k^-1 of the element
                                                   applied to the latest ciphertext
0x07     ``CT_COUNT``         RW      0            [15:0] ciphertexts started (restarts aside)
0x08     ``UNDERRUN_COUNT``   RW      0            [15:0] ciphertexts that used the last element
                                                   because no queued element applied
0x09     ``FRAME_COUNT``      RW      0            [15:0] framing errors
0x0A     ``DROP_COUNT``       RW      0            [15:0] beats dropped during BIST
0x0B     ``CMD_ERR_COUNT``    RW      0            [15:0] commands rejected
0x10     ``BIST_CTRL``        WO      --           [0] write 1 to request a BIST run (reads 0)
0x11     ``BIST_STATUS``      RO      0            [0] pending, [1] running, [2] done,
                                                   [3] any fail bit set
0x12     ``BIST_CYCLES``      RO      0            [15:0] cycles of the latest run, from start
                                                   to done. A read in cycle A while running
                                                   returns A - S for a run started in cycle S.
0x18     ``BIST_FAIL0``       RO      0            fail bits of ``u_limb0``
...      ...                  ...     ...          ...
0x1D     ``BIST_FAIL5``       RO      0            fail bits of ``u_limb5``
=======  ===================  ======  ===========  ==============================================

Every other address, and every bit outside the listed fields, reads 0 and
ignores writes. Reading has no side effect.

The counters at 0x07 to 0x0B are 16 bits wide and stop at 0xFFFF. A beat on
the west pins in cycle F is counted in cycle F + 1 and shows in the counters,
``ERROR[5:3]`` and ``LAST_ELEMENT`` from cycle F + 2. A write of any value
clears a counter. An event in the cycle of the clearing write is counted, so
the counter then reads 1. ``ERROR`` bits are cleared by writing 1 to them. An
error in the cycle of the clearing write leaves its bit set.

Bit m of ``BIST_FAILp`` is bank m of buffer A for m < 16, and bank m - 16 of
buffer B for m >= 16.

Commands
~~~~~~~~

A write to ``CMD`` pushes one command.

==========  ===================================  ==============================================
CMD[31:28]  operation                            operand
==========  ===================================  ==============================================
0           raw k                                [12:0] k, odd
1           rotation, k = 5^r                    [10:0] r
2           conjugation, k = 8191                none
3           rotation with conjugation,           [10:0] r
            k = 8192 - 5^r
4           Frobenius power, k = t^i             [10:0] i, t from ``PT_MOD``
5 to 15     unknown                              rejected
==========  ===================================  ==============================================

Bits of [27:0] outside the operand are ignored. ``PT_MOD`` is read when the
command is accepted.

A command is rejected when it is accepted if its operation is unknown
(``ERROR[1]``), if its k would be even (``ERROR[0]``: a raw even k, or a
Frobenius power i > 0 with an even t), or if the queue is full (``ERROR[2]``).
A command rejected for several reasons sets every bit that applies and
counts once in ``CMD_ERR_COUNT``. It enters nothing, and its write is
acknowledged like any other. Otherwise ``CMD_COUNT`` increments and the
command enters the queue 40 cycles later. The counters and error bits show a
command accepted in cycle A by the end of cycle A + 1.

The queue holds four entries. The command being computed counts as an entry,
so ``CMD_STATUS`` reports free entries = 4 - queued - busy. It shows a command
accepted in cycle A as busy in cycles A + 1 to A + 39 and as queued from cycle
A + 40. An entry popped for a ``west_first`` on the pins in cycle F is gone
from cycle F + 2. A command is accepted at most every 40 cycles, because a
write waits while the unit is busy.

A command accepted in cycle A, and at the head of the queue, applies to the
ciphertext whose ``west_first`` is on the west pins in cycle F if and only if
F - A >= D, with D = 43. Otherwise that ciphertext uses the last element,
increments ``UNDERRUN_COUNT`` and sets ``ERROR[3]``, and the command stays at
the head for the next ciphertext. A restart uses the element of the
ciphertext that it replaces and changes nothing in the queue.

Outcomes where requests meet
----------------------------

=====================================  ===============================================================
case                                   outcome
=====================================  ===============================================================
command write to a full queue          acknowledged, not queued; ``ERROR[2]`` and ``CMD_ERR_COUNT``
command write in cycle F + 1 to a      rejected as full. The entry that the ciphertext pops is free
full queue, with ``west_first`` on     for a write from cycle F + 2
the pins in cycle F
command write while the unit is busy   the core holds the transfer until the unit is free, then
                                       accepts it; ``reg_ack`` comes correspondingly later
register access during BIST            carried out as at any other time; commands are queued and
                                       counters count
``BIST_CTRL`` write while pending or   ignored
running
BIST start during traffic              pending (``BIST_STATUS[0]``) until the block is idle; beats
                                       keep being taken meanwhile
counter read while it counts           the value in cycle A
counter cleared in an event's cycle    reads 1 afterwards
``ERROR`` cleared in an error's cycle  the bit stays set
``rst_n`` during a register transfer   the core drops its acknowledge, and ``reg_ack`` stays high until
                                       ``reg_req`` falls. A transfer whose ``reg_ack`` has not risen
                                       when the core leaves reset is carried out after release. One
                                       whose ``reg_ack`` rose before ``rst_n`` rises is not carried out
                                       again, and a command that it wrote is discarded with the queue.
                                       The port takes no new request until the core's acknowledge has
                                       fallen
``reg_rst_n`` during a transfer        the port drops ``reg_req``'s level and ``reg_ack``; the core
                                       has carried the access out once or not at all, and keeps its
                                       state; ``CMD_COUNT`` tells the host whether a command write
                                       was taken; the port takes no new request until the core's
                                       acknowledge has fallen
both resets together                   both sides as above; no transfer is carried out
=====================================  ===============================================================

Reset timing
------------

=============  ======================  ==================================================
reset          minimum length          first accepting cycle after release
=============  ======================  ==================================================
``rst_n``      8 ``clk`` cycles        west beat on the pins in the cycle that starts at
                                       the fifth rising edge of ``clk`` after ``rst_n``
                                       rises
``reg_rst_n``  4 ``reg_clk`` cycles,   request taken at the third rising edge of
               with ``clk`` running    ``reg_clk`` after ``reg_rst_n`` rises
power-up       both resets as above,   as for each reset alone
               with both clocks
               running
=============  ======================  ==================================================

A register request raised while ``rst_n`` is low waits and is carried out
after the core leaves reset. The request synchronizer has no reset, so such a
request is carried out in the cycle that starts at the fifth rising edge of
``clk`` after ``rst_n`` rises, or in cycle A if that comes later. The core
sees the port drop its request two ``clk`` edges late, so a transfer whose
``reg_ack`` rises after ``rst_n`` rises but before that fifth edge may be
carried out again or not. A host that sees ``reg_ack`` rise after it has
released ``rst_n`` reads ``CMD_COUNT`` (``BIST_STATUS`` after a ``BIST_CTRL``
write) to learn whether the transfer was taken. After ``rst_n`` all registers hold their reset
values, the queue is empty and the last element is k = k^-1 = 1.

Memory BIST
-----------

Writing 1 to ``BIST_CTRL[0]`` in cycle A sets ``BIST_STATUS[0]`` (pending)
from cycle A + 1 and clears ``BIST_STATUS[2]`` (done). The run starts in cycle
S, the first cycle that meets all of these:

- S >= A + 4,
- no beat was on the west pins in cycles S - 4 to S - 1,
- no ciphertext is partly received,
- S >= W + 266, where W is the cycle of the latest ciphertext's last beat on
  the west pins, so that its last output beat has left the east pins.

West beats on the pins from cycle S on are dropped and counted, and
``east_valid`` stays low. From cycle S + 1 pending is clear, running is set,
and ``BIST_FAILp`` and ``BIST_STATUS[3]`` read 0 until the run's own results
arrive. The run ends in cycle E = S + 10,251. From cycle E running is clear,
done is set, ``BIST_STATUS[3]`` shows whether any of the 192 fail bits is set,
``BIST_CYCLES`` reads 10,251, and west beats are taken again, with the framing
of every partition at its reset state.

The four-cycle window before S exists because the decision to start is made
in the north strip and reaches the seven west staging copies through the same
two pipeline registers as the BIST operations.

Partition ports
---------------

=============  =====  =====  ======  =================================================
port           dir    width  edge    description
=============  =====  =====  ======  =================================================
clk            in     1      north   core clock
rst_n          in     1      north   synchronous reset from the top's pipeline
in_valid       in     1      west    beat valid
in_first       in     1      west    beat 0
in_data        in     512    west    16 lanes of 32 bits
out_valid      out    1      east    beat valid
out_first      out    1      east    beat 0
out_data       out    512    east    16 lanes of 32 bits
galois_kinv    in     13     north   k^-1 from the top, loaded into ``next`` every cycle
bist_en        in     1      north   BIST owns the macros; framing held at reset
bist_we        in     1      north   write the pattern to all 32 macros at bist_addr
bist_re        in     1      north   read all 32 macros at bist_addr and compare
bist_addr      in     8      north   word address
bist_bg        in     2      north   background: 0x00000000, 0x55555555, 0x33333333,
                                     0x0F0F0F0F
bist_inv       in     1      north   use the inverse of the background
bist_clear     in     1      north   clear the fail bits
bist_fail      out    32     north   sticky fail bit per macro (bit m as in
                                     ``BIST_FAILp``)
scan_en        in     1      north   scan shift enable
scan_mode      in     1      north   test mode
scan_in        in     8      north   scan chain inputs
scan_out       out    8      north   scan chain outputs
=============  =====  =====  ======  =================================================

Boundary budgets: ``in_*`` arrive from the top's staging register and
``out_*`` go to it, each with at most 0.30 ns of the period outside the
partition. ``galois_kinv``, ``bist_*`` and ``rst_n`` leave a pipeline flop in
a channel and take at most 0.40 ns outside. The minimum outside delay is
0.02 ns.
