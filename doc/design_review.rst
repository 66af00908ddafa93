Design review
=============

The plan was reviewed from the requirements and the plan alone, by working
concrete cases through it: area and pin counts against the floorplan, timing
budgets across the boundary and the corners, the clock and power plans, and
the design's own hazards. A second review of the plan added R10 to R14, and
R15 to R19 record later changes of the architecture. R17 to R19 were reviewed
the same way, and R20 to R25 are that review's findings. A review of the new
place of the sequencer's copy of the west control, the clustered taps, the
repeaters on the east clock lines and the levelling on global route added R26
to R32. A review of the levelling on the routed top's extraction in its ECO
added R33 to R41, and a review of the final ECO on the routed database's own
extraction added R42 to R48. A review of the changes for release 1.1 (the
fixed catch registers, the partition's port levelling, the multiplier's
adders and the top's clock stage) added R49 to R55. A failing bench case of
the register handshake across ``rst_n`` added R56.
Each row gives the failing case, its severity, the fix in the specification
and the bench run or sign-off check that covers it. Bench runs are named by
their ``+test=`` argument.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - A and B of a bank shared one address. Back to back at k = 5, the cycle
       after a last write must write row 102 of B and read row 0 of A. Only
       k = 1 mod 512 gives equal rows.
     - high
     - A and B get separate addresses, each a 2:1 mux between the write row
       and the read row counter, steered by the buffer select.
     - ``k_extremes``: back-to-back ciphertexts at k = 5 and k = 8191
       against the model.
   * - R2
     - k^-1 chosen when a ciphertext starts cannot reach a partition that
       takes it two edges later. A rotation queued one cycle before
       ``west_first`` was counted as used while every partition applied the
       old element, and a product for beat 0 computed ahead used the old
       element.
     - high
     - k and k^-1 computed at acceptance, the head driven to every partition
       through equal-depth pipelines, ``next`` and ``current`` registers in
       each partition with beat 0 from ``next``, and one cut-off D = 43 for
       both the partitions and the underrun count.
     - ``cutoff``: commands accepted D - 1 and D cycles before
       ``west_first``; ``power``: a new element every ciphertext.
   * - R3
     - Partitions released from reset two or more edges after the top's
       staging and sequencer lost beat 0, counted 255 framing errors and put
       every later ciphertext one command behind.
     - high
     - One reset pipeline of equal depth to the partitions, the top's west
       control and the sequencer; the first accepting cycle and the minimum
       reset length are stated.
     - ``resets``: beats in the cycle before and the cycle of the first
       accepting cycle; each reset alone in mid-traffic.
   * - R4
     - Staging valid and first behind a clock gate enabled by valid: in a gap
       the partition counted the held beat again, and from an all-ones start
       ``east_valid`` stayed 1.
     - high
     - Clock gates on data bits only; valid, first and every flop with a
       reset on the ungated clock.
     - ``framing``: a gap after every beat position; ``resets`` from a random
       start; the four-state reset simulation.
   * - R5
     - Nothing kept k^-1 odd. With an empty queue after reset k^-1 was 0 and
       every beat wrote row 255, and an even raw k reached only 8 banks.
     - medium
     - Even k rejected with an error bit and counter; k = k^-1 = 1 after
       reset, so the first ciphertext with an empty queue passes unpermuted
       and counts an underrun.
     - ``cutoff``: even raw k; ``resets``: first ciphertext after reset.
   * - R6
     - BIST started during read-out took the macros. The output carried
       undefined rows or stopped short of 256 cycles, and west beats collided
       with BIST writes.
     - medium
     - A BIST start waits for idle with a pending bit; west beats are dropped
       and counted and ``east_valid`` is low while it runs; framing is reset
       after it.
     - ``bist``: start during traffic, beats sent while it runs.
   * - R7
     - A 100 ps skew target let staging groups sit 50 ps from the mean, while
       sign-off holds port registers to 30 ps of the mean.
     - medium
     - Port registers of each level within 25 ps of that level's mean at
       every corner; staging groups at equal spine depth.
     - Sign-off clocks check at both levels; flat skew script.
   * - R8
     - No budget across the top and partition boundary: the 1,028 data ports
       and the north control ports of ``aut_limb`` were timed by neither
       level.
     - medium
     - Partition budgets in its own sign-off configuration: ``in_*`` and
       ``out_*`` at most 0.30 ns, ``galois_kinv``, ``bist_*`` and ``rst_n``
       at most 0.40 ns, minimum 0.02 ns.
     - Partition sign-off timing; flat timing over both levels.
   * - R9
     - The macro Liberty charges 1.345 pJ an edge, 2.85 mW a macro at
       1.06 GHz, against the required 1.5 mW, so IR would read about 1.7
       times too high.
     - medium
     - Power and IR runs charge exactly 1.5 mW a macro through a run-time
       copy of the Liberty made by a script; figures marked as estimates.
     - Partition power run: the per-instance power table shows 1.5 mW for
       each macro.
   * - R10
     - A raw k needs no exponentiation. Ready after 15 cycles, it reached the
       partitions before the cut-off that the model and the underrun count
       used, so one ciphertext got an element that was then applied again to
       the next.
     - high
     - Every command takes exactly 40 cycles, and the pop and the underrun
       count use the same head age that decides what the partitions hold.
     - ``cutoff``: raw k and rotation each at D - 1 and D.
   * - R11
     - A waiting BIST start could fire between a ciphertext's last input beat
       and its read-out, when neither stated idle condition held, and destroy
       a complete ciphertext without any count.
     - high
     - Idle also requires a drain counter, loaded at each last beat, to have
       run out after the last output beat left the east pins.
     - ``bist``: a start written during a lone ciphertext; all 256 output
       beats must appear before BIST runs.
   * - R12
     - A restart two cycles after ``west_first`` popped a second element that
       could not yet have reached the partitions, so the ciphertext used one
       element while the sequencer recorded another, and one element was
       never applied.
     - high
     - A restart keeps the element of the ciphertext that it replaces: no
       pop, and the partitions do not copy ``next``.
     - ``cutoff``: restart two cycles after ``west_first`` with three
       elements queued.
   * - R13
     - A reset of one domain during a command write could duplicate the
       command (``reg_rst_n`` after the core had queued it) or report a lost
       one as accepted (``rst_n`` with the acknowledge already in the
       synchronizer).
     - medium
     - The outcome of each reset for a transfer in progress is specified;
       ``CMD_COUNT`` survives ``reg_rst_n``, and ``rst_n`` discards every
       command acknowledged before its release.
     - ``resets``: each reset in each cycle of a command write.
   * - R14
     - A command written to a full queue had no defined outcome. Withholding
       the acknowledge would hang the single register port with no traffic,
       and dropping silently loses an element.
     - medium
     - Queue depth 4; a write to a full queue is acknowledged, not queued,
       and sets an error bit and counter; the free-entry count is readable.
     - ``cutoff``: a fifth command with four entries in use.
   * - R15
     - The plan gated the west staging data by ``west_valid``. The gate's
       enable comes straight from the mid-height pin and, after the clock
       tree, missed setup at the far partitions by 277 ps: 117 ps of gate
       setup, a gate clocked 110 ps ahead of its flops, 440 ps of wire, within
       the 563 ps that the 380 ps input budget leaves.
     - high
     - The west staging data is taken every cycle on the ungated clock. The
       partitions take data only with ``in_valid``; valid and first keep one
       staging flop a partition.
     - Top clock-tree run (runs/top-cts-1); bench runs unchanged, since the
       staged data is used only when valid.

   * - R16
     - The plan's trunk runs from the north pin straight to the die centre,
       over u_limb0 to u_limb2, where the partitions leave only M7 to the top.
       Global route took the trunk nets round through the west strip on M2 to
       M5, and one 177 um segment took 563 ps at SS (runs/top-cts-3).
     - high
     - The trunk runs down the west strip, a buffer at each channel, and
       along the centre channel to the die centre. The partitions' clock pins,
       a few microns from the strip, are fed from the trunk at their own
       channel.
     - Top clock-tree and global-route runs (runs/top-cts-4): no overflow,
       4,154 hold buffers instead of 10,495.

   * - R17
     - Each partition's fail bits were caught beside it and went from there
       to the BIST controller in one cycle, up to 750 um for ``u_limb5``.
       The routed top missed setup by 207.4 ps at SS on 27 of these paths
       (runs/top-eco-1).
     - high
     - Every partition's fail bits pass the same two return registers,
       held in the channels at about one and two thirds of the way north.
       The controller's stop and hide counts grow by two cycles, and a run
       takes 10,251 cycles.
     - Bench ``bist`` (10,251 cycles, planted fault found), BIST on both
       final netlists, and the top's setup at SS.

   * - R18
     - The partitions' clock pins were fed from the trunk at their own
       channels and levelled by delay chains at the slow corner. Wire and
       chains scale differently across corners, and after routing the pins
       lay 39 ps apart at SS and 42 ps at FF, so flat skew reached 112.9 ps
       and 126.0 ps and flat hold missed by 13.3 ps at FF (runs/top-eco-1).
     - high
     - A folded H-tree reaches every partition pin through the same buffers
       and wire. Only the taps of the top's own registers are levelled.
     - runs/top-cts-5 (pins within 10.1 ps at SS and 5.9 ps at FF on the
       placement estimate); ``make flat-timing`` on the routed top.

   * - R19
     - The top's grid dropped 22.0 mV (3.15%) on VDD against its 12.6 mV.
       The analysis feeds each partition at the midpoints of its M6 pins, all
       on the centre line, and from there the current ran up to 58 um along
       1.6 um M8 straps to the M9 straps under a bump (runs/top-ir-split).
     - high
     - M7 pairs on a 5.4 um pitch are centred on the partitions' centre line,
       and M8 and M9 take 2.0 um straps on a 6.0 um pair pitch. Each bump
       feeds every strap of its net under its pad.
     - The top's IR check; IR maps and the layer split of each run.

   * - R20
     - Review of R17 to R19. A ``west_first`` beat on the pins in the three
       cycles after ``BIST_CTRL`` is written falls inside the start rule's
       four idle cycles, so the run must wait for that ciphertext. If the
       start were decided from a staged copy of the pins one cycle old, the
       run would start, drop the ciphertext and pop its command.
     - medium
     - None needed. The start is judged where the pins are seen, so a lone
       beat in A+1 to A+3 starts a ciphertext, the run starts 266 cycles after
       its last beat, and the queue and counters behave as the interface
       says. A beat in A+4 is dropped by a run that starts in A+4.
     - Bench ``bist``: idle block, ``BIST_CTRL`` in cycle A and one beat in
       A+1, A+2, A+3 or A+4, with S, E, the queue head and the counters
       checked. It fails on an RTL copy that starts the run from a one-cycle
       old copy.

   * - R21
     - Review of R17. ``u_limb5``'s first feed register sits about 750 um
       from the controller, as far as the fail-bit return that missed setup.
     - medium
     - The feed registers are not held, so placement spreads the two feed
       stages along the run, and the top's setup check covers them. In
       top-eco-1 none of these paths failed.
     - The top's setup at SS; flat timing.

   * - R22
     - Review of R17 and R18. The plan gave the return hops as about
       220 um and placed the H-tree's centre at the middle of the stack,
       where eight slots a pitch apart would run off the die.
     - low
     - The specification gives the channel of each return register with its
       longest hop, and the tree's slots and centre by position.
     - Floorplan figures of the placed top.

   * - R23
     - Review of R18. The south strip's slot has no load, so the lower outer
       node drives one slot where the others drive two, and ``u_limb5``'s pin
       arrives early.
     - low
     - Accepted and stated: about 7 ps at SS and FF, inside the flat skew
       budget.
     - runs/top-cts-5; ``make flat-timing``.

   * - R24
     - Review of the east data sentence. In the shift mode ``east_data``
       changes while ``east_valid`` is low, and at the edge at which
       ``rst_n`` takes effect the east staging may load the beat in flight.
     - low
     - The interface limits the sentence to functional operation and names
       the reset edge as the exception.
     - Bench check in every run: ``east_data`` holds while ``east_valid`` is
       low, except at that edge.

   * - R25
     - Review of the power split. The partition's 0.50% leaves a sixth of its
       0.6% share, not a fifth, and the limits apply to each rail.
     - low
     - Corrected in the specification.
     - The IR check reports VDD and VSS on their own.

   * - R26
     - Review of the copy's place. The outputs of the sequencer's copy of the
       west control feed the counters' increment logic in the north in the same
       cycle, about 424 um from the new place (x 10 to 143 um, y 622 to
       913 um). At 1 ps/um, with 108 ps of clock-to-output, 332 ps of counter
       logic, 24 ps of setup and 64 ps of derating between the copy's and the
       north tap's branches, the cycle is 15 to 39 ps short. A global route of
       the clock database of top-grt-5 (try 18) read -121.5 ps at SS from
       ``u_copy`` into ``drop_count[13]``, with 21 counter endpoints failing.
       The endpoint that prompted the move, ``frame_count[14]``, went only from
       -88.1 to -55.1 ps.
     - medium
     - The events that the counters take from the copy (dropped beats,
       framing errors, started ciphertexts) are registered beside the
       counters, so a count lands one cycle later. The framing mirror, the
       pop and the BIST start still use the copy's outputs and stay at
       F + 1. The interface reference gives the cycle in which each event is
       counted, for the rule on a clearing write. Not made in this pass:
       the global route stage's repair brought these paths to +0.1 ps at SS
       on the rebuilt top (top-route-2), and the change waits for the
       extracted figures. Still not made: it changes the RTL and the
       register port's cycle rule, and the RTL is frozen for release 1.1.
       Release 1.0 met setup at SS on these paths (top +13.6 ps).
     - The top's setup at SS; bench ``registers`` with a counter cleared in
       the cycle in which a framing error and a dropped beat are counted.

   * - R27
     - Review of the levelling on global route. The clock stage reads its
       global route before its own hold repair adds 9,174 buffers, and the
       global route stage routes again. On a fresh global route of the same
       database (top-grt-5, try 18), 19 taps read within 1 ps of the levelling,
       but seven cluster and return taps in channel 3, fed from slot 3 over 131
       to 212 um of unrepeated line, read 42 to 47 ps later at SS
       (``clock_band_17`` 908.1 to 955.2 ps), and ``clock_east_3`` 30.7 ps
       later. The top's registers then span 64.3 ps at SS and 73.8 ps at FF,
       against 32.5 ps at the levelling.
     - medium
     - Tap lines get repeaters at most 80 um apart, as the east lines have,
       and the levelling is read again on a global route taken after the
       clock stage's hold repair. The first part is made in top-eco-7 in
       another form: every cluster and return tap hangs from the point of
       its row's line nearest to it (the slot's buffer, a repeater at a
       third or two thirds, or the east node), so no tap is more than about
       40 um along the row from its driver; the routed top then had no
       clock pin over 320 ps of slew. The levelling is now also read on a
       fresh global route after the stage's repair, and logged
       (top-clock-1).
     - Clock figures of the clock database on a fresh global route at SS
       and FF; ``make flat-timing`` on the routed top.

   * - R28
     - Review of the levelling at one corner. The east taps are the latest at
       SS, so they set the target and get no chain, while other taps get up to
       about 320 ps of BUFx4 chain. A chain buffer takes 25.7 ps at SS and
       14.9 ps at FF, and the east line shrinks less. On the placement estimate
       ``clock_east_3`` is 2.2 ps before the mean at SS and 12.4 ps after it at
       FF. On the global route of R27 it reaches 33.9 ps after the mean at FF,
       over the 25 ps for port registers, and 42 ps after ``u_limb3``'s
       registers. The partition's outputs into that east staging then miss hold
       by 31.1 ps at FF (slice 2 by 25.1 ps) before the global route stage's
       repair.
     - medium
     - Each chain is sized for the smallest offset from the mean over SS and
       FF together, not for SS alone. The clock stage repairs hold into the
       east staging at FF on global-route parasitics, where the partitions'
       outputs have over 700 ps of setup to spare. The sizing over SS and
       FF is made in the clock stage (top-clock-1); the hold at the east
       staging is still left to the global route stage and the routed ECO.
     - Clock report at SS and FF (``make aut_top-clock``) with every staging
       group within 25 ps of the mean; the top's hold at FF.

   * - R29
     - Review of the levelling at the partition pins. Every pin gets the same
       two BUFx4, so the levelling does not push the pins apart, and the east
       repeaters are off their path. The tree itself does. On global route the
       upper outer node's fold along the channel above ``u_limb0`` reads
       13.7 ps slower than the inner node's branch, and ``u_limb0``'s slot 8 ps
       more, so ``u_limb0``'s pin comes 20.6 ps after the others at SS and
       18.4 ps at FF. The pins span 28.1 ps at SS, not the 7 ps stated, and
       with the partition's 54.7 ps of skew the partitions alone take about
       83 ps of the 100 ps flat budget.
     - low
     - The specification gives the pins' spread on global route and the
       flat skew that it leaves to the top's taps. No single pin gets a
       chain of its own, which keeps R18's fix. The specification now
       gives the 28.1 ps.
     - ``make flat-timing`` on the routed top; clock figures on global
       route.

   * - R30
     - Review of the port-register target. The specification sets 25 ps at
       every corner because sign-off holds port registers to 30 ps, but the
       sign-off clocks check allows 5% of the period, 47.15 ps. The signed-off
       partition has ``out_valid`` 40.9 ps after its mean at SS (31.7 ps at TT,
       26.7 ps at FF), outside 25 ps at every corner.
     - low
     - The specification gives sign-off's 47 ps and the partition's
       measured offsets, and keeps 25 ps as the aim for the top's staging
       flops. Corrected in the specification.
     - Sign-off clocks check at both levels.

   * - R31
     - Review of the clustered taps for the feed stages. Each bit of the two
       stages towards a partition keeps both registers on one tap (186 of 186),
       but the catch stage does not. 30 of slice 5's 32 catch registers, and
       all of slice 4's, sit in channel 3 beside their ``near`` registers
       rather than beside the partition, so slice 5's catch lands on eight
       cluster taps 48.4 ps apart at SS (66.6 ps at FF). The hop from
       ``u_limb5``'s fail pins to the catch is up to 467 um, against 302 um for
       the longest hop in the table. At 1 ps/um it fits the 613 ps left after
       the partition's output, but global route read -170.7 ps on nine of these
       endpoints before repair.
     - medium
     - Each slice's catch registers are held in its partition's channel
       beside the fail pins, as the return registers are, so the table's
       hops hold and each catch stage has one tap. Made: a 35 um band
       centred on the fail pins, on the channel's second and fourth rows
       (R49).
     - Floorplan figures of the placed top; the top's setup at SS.

   * - R32
     - Review of the copy's place, the cases that hold. The input side keeps
       108.0 ps of setup at SS on global route (115.2 ps on the estimate),
       after 133.5 ps lost between the input delay's reference register, timed
       late, and the copy, timed early, with no common-path credit. Hold on the
       copy's inputs keeps 68.4 ps at FF. The loops from the copy through its
       gates in the north and back keep at least 201.7 ps. The move is a
       placement region only, so the copy still samples with the staging flops,
       and the sequencer's F + 1, D = 43 and the BIST start rule are unchanged.
     - none
     - None needed.
     - The top's setup at SS and hold at FF.

   * - R33
     - Review of what the routed ECO counts as changed. Its record of each
       cell's master and place took only cells with PLACED status, so the six
       FIXED partitions read as new cells: their 6,643 nets lost their
       extraction before repair and were routed again, the partition boundary
       among them.
     - high
     - Every cell is recorded by name, whatever its status, and the log
       counts the cells and nets that the ECO changed. Made.
     - The ECO's log (top-route-3).

   * - R34
     - Review of one chained-buffer count for both corners. A tap 100 ps late
       at SS and 90 ps at FF, with steps of 24 and 14 ps, is left 20 ps off at
       one corner whatever the count. On top-route-2's extraction the best
       counts left the roots up to 39.4 ps off at SS or FF, because the early
       lower taps lead by more at FF (the trunk and node wires) than the
       buffers' scaling allows. The spread comes from the slew on the upper
       trunk and the upper inner node, and the fix proposed is a repeater
       halfway along each long spine net.
     - high
     - Each count is the one that leaves the smaller of the larger misses at
       SS and FF, and the log gives each root's miss. Repeaters on the spine
       runs over 100 um were tried in the clock stage and taken out
       (top-clock-1, R53).
     - Sign-off clocks and ``make flat-timing`` (top-route-3).

   * - R35
     - Review of the target. It rises from the partitions' mean to the
       earliest arrival that every root can reach, set on top-route-2 by
       ``clock_east_2_net``, which has no chain, 37 ps above the mean at SS.
       The specification said the taps go to the mean.
     - medium
     - The specification gives the rule as it is. Since buffers are no
       longer taken out (R41), the routed ECO's target is the latest root
       where that comes after the mean. The clock stage now aims at the
       mean and names the later roots (top-clock-1, R54). Speeding up the
       east lines is not made.
     - The ECO's log.

   * - R36
     - Review of the partition's insertion at FF. Scaling the slow view's
       290.6 ps by the ratio of the chained buffer's delays gave 168.6 ps,
       while the fast view gives 185.2 ps.
     - medium
     - Each corner's insertion is read from that corner's view. Made.
     - The ECO's log.

   * - R37
     - Review of the port budgets in the ECO. The SDC picks the register
       nearest the mean arrival as the budgets' reference when it is read,
       which was before any parasitics, and was not read again after the
       clock changed.
     - medium
     - The constraints are read again after the extraction and after the
       levelling, with scan_en freed each time. Made.
     - Sign-off slack at the ports (top-route-3).

   * - R38
     - Review of hold left by the mend. Endpoints whose setup is under
       150 ps at SS get no hold cell and were not named.
     - medium
     - The log names the first twenty such endpoints of each round. On
       top-route-2's database 169 west data pins of slice 2 were left within
       the margin, at +3.1 ps or more at FF.
     - Sign-off hold at FF.

   * - R39
     - Review of the fallbacks. Legalizing with every cell free could move
       the clock's buffers, and routing every net again after a failed
       partial route leaves repair judged on wires that are gone.
     - medium
     - Only the clock's drivers are held in the second legalization, and the
       nets of moved cells are estimated again. The partial route did fail
       on top-route-3 (DRT-1231), and the fallback's second route in the same
       session made no progress (15,618 violations for 64 iterations), so
       the ECO now routes every signal net again, as before. A second
       extraction and repair after the ECO's route are not made.
     - The ECO's log.

   * - R40
     - Review of where levelling changes the chain. A buffer added or taken
       at the chain's tap end changes the driver of the long net to the leaf
       tree, which is then routed again and loses its extraction.
     - medium
     - Buffers go in at the root end, where the links are a few microns
       long. A root without a chain is changed at its own net. Made, though
       every net is now routed again after the ECO (R39).
     - The ECO's log.

   * - R41
     - Review of stale handles. A buffer that levelling takes out stayed in
       the record of cells, so a new cell given the same handle would read
       as old.
     - low
     - The record is keyed by name, and the levelling now only adds
       buffers. Made.
     - The ECO's log.

   * - R42
     - Review of taking hold cells off shared stems. Judged on the worst
       setup path alone, a cell that also serves a branch B with +20 ps of
       hold and 40 ps of setup would go, and B would fail hold with no mend
       possible. Judged all at once, five cells in series before one
       endpoint would all go on the same slack.
     - high
     - A cell goes only if the worst setup path's endpoint has 140 ps of
       hold and every endpoint within 140 ps of hold through it has the
       150 ps of setup that an HB4 mend needs, one cell at a time. The
       resizer then refused every candidate (RSZ-0097), so none was taken
       out, and setup was met by sizing and threshold swaps.
     - The final ECO's log (top-eco-2).

   * - R43
     - Review of the shift-mode mend. The functional setup slack was read
       once, so three rounds at one pin with 70 ps could add three HB1 and
       leave functional setup at -11 ps, untimed until sign-off.
     - medium
     - Each hold cell put in lowers the pin's recorded functional slack by
       its SS delay (HB4 77 ps, HB1 27 ps). Made.
     - Sign-off setup at SS (top-eco-2).

   * - R44
     - Review of the flat hold targets. The list is made before the edits,
       so a branch listed at +25 ps that loses a hold cell upstream would
       keep its old need.
     - medium
     - Each need is corrected by the change of the endpoint's hold on the
       top's own timing since the list was made, and the list reaches
       30 ps (``FINAL_ECO_FLAT_SLACK``). Made.
     - ``make flat-timing`` (top-eco-2).

   * - R45
     - Review of the final ECO's recipe. Any failure of the flat timing was
       accepted once its list was complete, one for missing parasitics too.
     - medium
     - Only a hold or setup miss is accepted, and the list must end on its
       closing line. Made.
     - The recipe in the Makefile.

   * - R46
     - Review of the flat hold list. An output port in the list stopped the
       ECO, since it is no pin.
     - low
     - Ports are skipped and counted. Made.
     - The final ECO's log.

   * - R47
     - Review of the mode order in the ECOs. The shift SDC is read over the
       functional one, whose false paths to the scan inputs stay, so no SI
       pin has a setup check in either ECO session.
     - low
     - Not changed. Shift runs at 10 ns, and sign-off times shift setup on
       its own (+703 ps at SS on top-route-3).
     - Sign-off setup in the shift mode.

   * - R48
     - Review of the stamp. The flat list's limit stood in the recipe, which
       the stage's stamp does not read.
     - low
     - The limit is ``FINAL_ECO_FLAT_SLACK`` in the top's configuration,
       which the stamp reads. Made.
     - ``make`` reruns the final ECO when it changes.

   * - R49
     - Review of the fixed catch registers. Slice 0's band lies in the band
       under the north strip, beside ``u_limb0``'s feed, and every band
       spans 0 to 35 um from its partition's west edge, clear of the
       return bands from 41 um. The band is wider than the 20 um reach of
       a cluster tap (``TOP_TAP_REACH``), so a catch stage can still fall
       on two cluster taps, each levelled to the same target.
     - low
     - None beyond the placement. The one-tap aim is not held.
     - Hold and setup at the top (sign-off) and flat timing.

   * - R50
     - Review of the partition's port levelling. A delay buffer taken out of
       the ungated chain makes all 408 ungated registers about 22 ps earlier
       at SS and 13 ps at FF, so paths from them into gated registers lose
       that much hold, and paths into them that much setup.
     - medium
     - The ECO's hold repair runs after the levelling. On the routed
       partition of this session hold then read +27.4 ps at SS and
       +20.0 ps at FF, and setup +66.0 ps at SS (limb-port-2).
     - The partition's sign-off timing and flat timing.

   * - R51
     - Review of the chain step's judgement. It is judged on the taken
       buffers' delays, and the net that takes over their loads keeps no
       parasitics until the ECO's route, which then routes every clock wire
       again. The worst port register kept 5.1 ps to 25 ps before the route.
     - medium
     - The partition's port-clock reports at SS, TT and FF read the final
       extraction and fail ``make signoff`` over 25 ps.
     - ``6_port_clock`` reports of the next full build.

   * - R52
     - Review of the multiplier's full adders. Mapped one adder at a time,
       the product path to ``push_kinv`` is slower: +185.7 ps of setup at
       SS placed, against +287.6 ps before. The hook stops synthesis unless
       the Galois unit holds exactly one multiplier.
     - low
     - None needed; the path is not near critical.
     - The top's setup at SS; the ``rtl`` check with no compare point on
       random cycles (top-equiv-1).

   * - R53
     - Review of the spine repeaters. Splitting each spine run over 100 um
       cut its far-end slew from 72 to 87 ps to 29 to 38 ps at SS on the
       estimate, but two half-length stages take 76 ps against 62 ps for
       one, so every register's insertion rose by 64 ps at SS. The port
       budgets, timed from a reference register with the 5% derate on that
       latency, lost about 7 ps, and the stage's hold cells rose from 7,256
       to 10,154. The late roots lie below the repeaters and did not move.
     - medium
     - Not made. The upper-trunk slew that R34 names was seen on the
       routed extraction only, so its effect there is unmeasured.
     - Clock report and stage log (top-clock-1).

   * - R54
     - Review of the target at the mean. With no chain to shorten, the east
       lines (up to +22.7 ps at SS on global route) and ``u_limb0``'s pin
       (+10.2 ps) stay after the mean, and the routed ECO, whose target
       follows the latest root, raises it again.
     - medium
     - The clock stage names the late roots in its log. The staging
       registers came within 25.2 ps of the mean at SS on the estimate,
       0.2 ps over the aim.
     - Sign-off clocks check and ``make flat-timing`` of the next full
       build.

   * - R55
     - Review of setup after the levelled tree. With the partitions' pins
       10.5 ps apart instead of 31.8 ps, the clock report read setup
       -4.9 ps at SS on 34 endpoints (was +4.9 ps) on the estimate after
       the stage, while the stage's own figure after repair was +0.38 ps.
     - low
     - Left to the global route stage's and the ECOs' setup repair.
     - The top's setup at SS at sign-off.

   * - R56
     - Register handshake across ``rst_n``. The core's request synchronizer
       has no reset, and the port held its request until it saw ``reg_req``
       low, so after ``rst_n`` the core carried out again a transfer that
       the host had seen acknowledged. A ``CMD`` write of raw k = 3 with
       ``rst_n`` falling in cycle A for 8 cycles, or six cycles after it for
       20, was queued after the release: ``CMD_COUNT`` read 1, ``CMD_STATUS``
       0x0B, and the next ciphertext was permuted with k = 3. With
       ``reg_req`` held, ``reg_ack`` fell during ``rst_n`` and rose a second
       time in the same transfer.
     - high
     - The port drops its request at the edge at which ``reg_ack`` rises,
       and ``reg_ack`` stays high until ``reg_req`` falls. A transfer whose
       ``reg_ack`` rose before ``rst_n`` rises is not carried out again. The
       interface reference gives the few cycles at the release in which
       either outcome can occur, and the host's rule for them. This failing
       case is the reason for the RTL change after the freeze.
     - Bench ``transfers``: ``rst_n`` after cycle A of a command write for
       8, 20 and 30 cycles, with ``reg_req`` dropped on ``reg_ack`` and held
       15 ``reg_clk`` cycles, checking ``CMD_COUNT``, ``CMD_STATUS``, the
       next ciphertext's element and one ``reg_ack`` a transfer. It fails on
       the port without the change.
