# Hulusi-AUT

Hulusi-AUT is the ciphertext automorphism unit of a BGV accelerator. It
applies a Galois automorphism X -> X^k (any odd k mod 8,192) to ciphertexts
held in the NTT domain at ring dimension 4,096, as a permutation of
bit-reversed slots. A ciphertext is two polynomials of three 32-bit RNS limbs,
so the block is six hardened partitions (`aut_limb`, one a limb, 16
coefficients a cycle, 32 SRAM macros each) under a top level (`aut_top`) with
the staging registers, command sequencer, Galois-element unit, register port
and memory BIST controller. It delivers one ciphertext every 256 cycles at
1.06 GHz in ASAP7.

![aut_top routed, with the six partitions merged, layers up to M7 (run clean-1, whose layout is top-eco-8's)](runs/top-eco-8_gds.png)

Release 1.0 is **not signed off** by the requirements' definition, which
asks for one run that gives SIGNOFF PASS at every level and in which the
project's own scripts pass. Its clean run (clean-1) gave
`SIGNOFF PASS aut_limb: 29 passed` and `SIGNOFF PASS aut_top: 30 passed`
with the release bars and nothing pending, but the partition's own
port-clock report failed at SS in that run (19 port registers more than
25 ps from the mean, `out_valid` at +40.9 ps), so `make signoff` exited
non-zero. The run also went in two parts over two commits (7f10991, then
2a128b7 from the top's detailed route on), since it is longer than a
working session.

Main (release 1.1 in progress) is not signed off either. It changes the
register port's RTL (a transfer is carried out once across `rst_n`,
review R56) and the flow. Run clean-3 built it from a clean checkout in
parts over four commits (the partition at 11fb0fb; the top at 83b1dde,
its final ECO at 228ae6c, its hold stage and GDS at 3144c53). Its partition
meets the 25 ps port-clock aim at SS, TT and FF (21.9, 17.6 and 15.7 ps),
and a `make signoff` of 43fe559 with the release bars on those databases
gave `SIGNOFF PASS aut_limb: 29 passed` and `SIGNOFF PASS aut_top: 30
passed`. The working session ended while the top's own checks ran, so
their results and make's exit status were not seen, and the databases
were lost with the machine. Figures in "Targets and measured results" are
release 1.0's unless marked clean-3.

## Since release 1.0

Landed on main after 8ecd30c, each checked as stated. Both levels went
through a build from a clean checkout in run clean-3, in parts (see
above):

| change | checked on |
|---|---|
| `make signoff` runs the partition's sign-off and own checks beside the top's flow (`make -j2` inside), records each part's status and exits 0 only when every part passed; `SIGNOFF_FLAGS=--release` makes it the release run | clean-3's release run of 43fe559, on databases built by earlier make runs: both sign-off runs passed; the end of the own checks and make's exit status were not seen |
| the register port drops its request to the core as `reg_ack` rises, and `reg_ack` stays high until `reg_req` falls, so `rst_n` never carries out again a transfer that the host has seen acknowledged (review R56); `reg_ack` now falls at the first `reg_clk` edge at which `reg_req` is low | the bench (12 runs pass); its new `transfers` cases fail on the previous port with `CMD_COUNT` 1, `CMD_STATUS` 0x0B and the next ciphertext permuted with k = 3; coverage and mutants through the sign-off command; built into the top in clean-3, whose sign-off with the release bars passed |
| interface reference, specification and integration notes state the outcome of a command write against a full queue's pop, the cycles of west events and of `CMD_STATUS`, `BIST_CYCLES` during a run, unlisted bits, `CMD` operand bits, `east_first` outside a beat, both clocks at power-up, `reg_ack` and read data across `rst_n`, and which buffer the first ciphertext after reset fills | read against the RTL and the bench's model; `test=bist` now fails when the first ciphertext after reset fills buffer B |
| the partition's ECO levels its port registers on its own extraction (one delay buffer out of the ungated chain, parents of late leaves sized up where that helps) | clean-3, from a clean checkout: port registers 21.9 ps (SS), 17.6 ps (TT) and 15.7 ps (FF) from the mean on the final extraction, none over 25 ps; setup +58.0 ps at SS, hold +27.5 ps (SS) and +12.5 ps (FF); sign-off passed every check but `record`, which was then written anew |
| the final ECO's slew step puts a repeater in the taps' cell midway along a clock line whose pin is over its target, records every clock root's arrival on its extraction, and on the next extraction levels the roots that came early with delay buffers | clean-3: `clock_west_control_5/A` from 358 ps to under the 300 ps target; slice 5's roots levelled to within -7.4 to +10.4 ps at SS, the west control tap 25.3 ps early at FF; sign-off's `electrical` check passed |
| a hold stage after the trade stage swaps the drivers of hold paths under the 10 ps margin one threshold slower where setup allows, on the traded database's own extraction | clean-3: 6 cells swapped, hold at FF from +2.2 to +9.7 ps, setup at SS +16.0 ps; one endpoint still under the margin; sign-off's hold check passed |
| flat timing keeps the coupling capacitance of both levels' SPEF | script only (its effect on top-eco-8 is in run flat-coupling-1) |
| the partition's flow report of the shift mode reads the clock gates without their scan condition, as sign-off does | the same partition before its ECO: hold at SS from +17.4 ps (gated registers unclocked) to -0.9 ps |
| the top's synthesis keeps the Galois multiplier's full adders, so the `rtl` check proves every compare point | `signoff run --only rtl` on the synthesized top: 0 points on random cycles, was 1 (run top-equiv-1) |
| each slice's catch registers fixed over its partition's fail pins (review R31) | a rebuild of the top through placement and the clock stage (setup +0.14 ps, hold +9.99 ps at the stage's end) |
| the top's clock stage levels every root over SS and FF together to the partitions' mean, reads the roots again after its repair, and shares one levelling procedure with the routed ECO (reviews R27, R28, R35) | the same placement (run top-clock-1): worst staging register at SS from +31.5 to -25.2 ps, partition pins' spread from 31.8 to 10.5 ps, setup on the clock report from +4.9 to -4.9 ps |
| the ECO scripts share their loading, hold and trade procedures (former `duplicates` rows D1, D2, D11), and the timing scripts their Liberty mend and path listing | a stub OpenROAD (same commands in the same order); the partition's ECO ran on the rebuilt partition |

## Release 1.0

| item | value |
|---|---|
| commit | 2a128b7 (flow and RTL as at 7f10991) |
| run | clean-1: `make signoff` from an empty `build/`, 12 threads, then `signoff run --release` on both levels |
| verdicts | `SIGNOFF PASS aut_limb: 29 passed`, `SIGNOFF PASS aut_top: 30 passed`, both with `--release`; the partition's own port-clock report failed at SS, so release 1.0 is not signed off |
| contents | both levels' GDS (the top with the partitions merged), LEF, Liberty at SS, TT and FF, netlists, SPEF, stand-alone SDC by mode (`make handoff`), timing, BIST and IR reports (`make reports`), IR maps and report excerpts in `runs/` |
| not in the repository | netlists, databases, GDS, SPEF and logs, which `make signoff` and `make handoff` rebuild |

## Targets and measured results

Figures are from run clean-1, the clean `make signoff` of release 1.0
(flow and RTL at 7f10991, sign-off at 2a128b7), except those marked
clean-3, which are main's (partition at 11fb0fb, top at 3144c53, as
built in parts; see above).
The record of clean-1 is in `runs/`
with the table in `runs/runs.rst`. Its databases are byte for byte those of
limb-eco-2 and top-eco-8, so the records of those runs give the causes
and the fixes behind the figures.

| target | limit | measured | source |
|---|---|---|---|
| throughput | 256 cycles a ciphertext | 256 | bench `test=workload`, RTL and both levels' netlists |
| latency, last west beat to first east beat | at most 12 cycles | 10 | bench `test=workload` |
| memory BIST, all 192 macros in parallel | within 50,000 cycles | 10,251 on the RTL and on clean-1's final netlists; 10,245 on the partition's final netlist alone | bench `test=bist`, `make bist-final` (clean-1) |
| core clock 1.06 GHz, setup at SS | slack >= 0 | partition +58.0 ps (clean-3; +38.2 ps in clean-1); top +16.0 ps (clean-3; +13.6 ps in clean-1); flat timing over both levels +15.0 ps (clean-1) | clean-1, clean-3 |
| hold at SS and FF, uncertainty 30/8 ps | slack >= 0 | partition +12.5 ps (FF) and +27.5 ps (SS) (clean-3; +13.4 ps at FF in clean-1); top +18.1 ps (SS) and +9.7 ps (FF) on the hold stage's extraction, +9.7 ps on sign-off's record (clean-3; +25.1 ps (SS), +15.1 ps (TT), +6.6 ps (FF) in both modes in clean-1); flat (clean-1) +25.1 ps (SS), +14.9 ps (TT), +5.7 ps (FF) | clean-1, clean-3 |
| register port clock | 250 MHz, asynchronous | crossings listed and checked at both levels | clean-1 |
| modes | func (BIST included), shift at 100 MHz | both modes timed at SS, TT and FF at both levels by sign-off | clean-1 |
| full scan, clock gating | every flop | 64 chains and 28,794 scan flops on the rebuilt top: top chains by location (longest link 221 um, was 976 um) of 410 to 512 flops, partition chains 435, each partition's first chain 499, its slice's return registers following the partition's own flops; shift simulation passes through every chain on the final netlists, every SE on `scan_en` through buffers | `make scan-shift` (clean-1) |
| SLVT share | at most 25% of cells | partition 6.7%; top 10.6% | `make slvt-share` (clean-1) |
| clock skew over both levels | within 100 ps | 78.7 ps (SS), 63.2 ps (TT), 61.1 ps (FF) flat; the top's own 58.8 ps | `make flat-timing`, sign-off (clean-1) |
| port registers from the level's mean | 25 ps aim (sign-off holds 5% of the period, 47.15 ps) | partition 21.9 ps (SS), 17.6 ps (TT), 15.7 ps (FF), none of 1,123 over 25 ps (clean-3; 40.9 ps at SS in clean-1, where the port-clock report failed); top 31.9 ps (FF), sign-off's clocks check passes | clean-1, clean-3 |
| clock-pin slew, typical | 60 ps | partition 17.7 ps (clean-3); top 21.2 ps | clean-1, clean-3 |
| die area at RTL freeze | partition at most 30,420 um2, top at most 251,100 um2 | 30,410 um2 (213.03 x 142.75 um, 1.492:1), 251,084 um2 (267.84 x 937.44 um, 3.500:1) | clean-1, `make aut_top-check` |
| top outline, channels | about 3.5:1, channels at most 10 um | 3.500:1, channels 8.452 um | `make aut_top-check` |
| layers | partition to M6, top to M7, M8/M9 power | partition signals to M6, pins on M6; top signals to M7, M8 and M9 only VDD and VSS | `make aut_top-check`, clean-1 |
| supply | VDD/VSS bumps, checkerboard, 50 um pitch | 45 + 45 bumps, 5 x 18 at 50 um, each 16 um pad feeding every strap of its net under it | `make aut_top-check`, `flow/top/bumps.tcl` |
| static IR at the virus power | partition 0.6%, top 1.8% (sum 2.4%, which is 3% at 1.25 times the power) | partition 0.50% (3.50 mV) VDD, 0.47% VSS; top 1.45% (10.1 mV) VDD and 1.16% (8.14 mV) VSS from the bump array (3.15% and 2.87% on the old grid in top-eco-1); sum 1.95% VDD, 2.44% at 1.25 times the power. Estimates, since they rest on the 1.5 mW macro figure | clean-1 (maps in `runs/`) |
| macro power | 1.5 mW each | 1.4985 mW internal a macro plus 16 to 18 uW on its output nets | `power/instances.tsv` of clean-1 |
| cells | plan 22,000 a partition, 18,000 top | 17,232 and 18,541 at synthesis | specification, Sizes |

## Status

Made in release 1.0 (2a128b7), which is not signed off (see above):

- specification, interface reference, integration notes and design review
  (doc/), with the RTL freeze and the die areas, and the review of the
  changes after the first full pass (R17 to R25) and of the rebuilt top's
  clock and copy placement (R26 to R32);
- reference model with its exhaustive bank-map check and NTT comparison
  (`make model`);
- RTL of both levels, with the fail-bit return pipelined at equal depth for
  every partition, and a self-checking bench of twelve runs written from
  the specification; every run passes on the RTL, with coverage and mutants
  through the sign-off command (30 of 30 and 20 of 20 caught; the former
  survivor, `out_valid` of `u_limb4` during reset, is now caught by the
  check that `east_data` holds between beats);
- the partition from RTL to a signed-off GDS with its views, including a
  scripted hold ECO (`make aut_limb-eco`), signed off under the locked
  limits;
- one `make signoff` from a clean checkout (clean-1), in two parts over
  two commits, both levels rebuilt from their RTL to GDS with every ECO,
  `SIGNOFF PASS` at both levels with the release bars and both rows in
  `runs/signoff.csv`, but with the partition's own port-clock report
  failing at SS (40.9 ps against 25 ps), so the run did not pass;
- the top from RTL to a signed-off GDS, with scripts for every stage:
  scan ordered by location with buffered scan ports, the folded H-tree
  clock spine with cluster and return taps fed from the nearest point of
  their row's line, the grid and bump model, the return registers fixed in
  their channels and following each partition's scan chain; an ECO that
  levels the clock tree again and repairs on the routed database's
  extraction, mending hold endpoint by endpoint in both modes; a final ECO
  on the routed ECO's own extraction (`make aut_top-eco-final`) with hold
  targets from flat timing (at a partition pin, before the buffer that
  drives it), hold cells held during setup repair and stepped down a size
  for setup where hold allows, repeaters and larger port drivers on pins
  over a 300 ps slew target, only the changed nets routed again,
  threshold-voltage swaps on its own routed extraction, and a slew step
  repeated on fresh extractions until no load is over the target; and a
  trade stage on the routed result (`make aut_top-eco-trade`) that steps
  hold cells down for setup on that result's own extraction and flat
  timing. Partition views give their input pins the kit's 320 ps
  transition limit. The three ECOs share one file of procedures and one
  fill script; the partition's ECO legalizes without the padding that the
  top's use, and run again after the merge it gave limb-eco-2 byte for
  byte;
- flat timing over both levels passes at SS, TT and FF in both modes on
  clean-1 (setup +15.0 ps at SS, hold +5.7 ps at FF, skew 78.7 ps at
  most), so the partition's port registers (40.9 ps from its mean at SS,
  against the 25 ps aim) are measured by it, as the specification now
  says, and the partition's tree stays;
- own checks, each seen to fail on a bad input: four-state reset simulation,
  scan shift and scan-enable structure, BIST on final netlists, flat timing
  over both levels (SS, TT and FF in both modes), SLVT share, floorplan
  figures of both levels, 1.5 mW
  macro Liberty copy, the IR layer split (`make ir-split`), the hand-off SDC
  check;
- `make reports` (timing by level, mode and corner, flat timing, BIST logs
  with each macro's result, IR by level and net) and `make handoff` (GDS,
  LEF, Liberty by corner, netlist, SPEF, stand-alone SDC by mode, manifest),
  run on the databases of clean-1 (the SDC check passes in all four
  sessions and fails on both planted faults);

Open (`signoff/pending` is empty, since no sign-off check failed on
main's databases in clean-3):

- release 1.1 itself: one `make signoff` of one commit of main, from an
  empty `build/`, with SIGNOFF PASS at both levels with the release bars,
  every own check passing and make exiting 0. Clean-3 came closest: its
  release run of 43fe559 passed both sign-off runs, but the end of the
  top's own checks and make's exit status were not seen, and the run had
  been made in parts. Until a whole run is seen to pass, these stand
  unconfirmed on main's top: the own checks (flat timing over both levels
  with the levelled partition, scan shift and BIST on the final netlists,
  the floorplan check, the four-state reset simulation, SLVT share), and
  the top's port registers against the 25 ps aim (31.9 ps at FF in
  release 1.0);
- the whole run is longer than a working session: in clean-3 the
  partition took 71 min to its views, the top about 4 h 10 min from
  synthesis to its views (1 h 57 min to the routed ECO, 1 h 54 min for the
  final ECO with the slew step, the trade stage and the hold stage, 19 min
  for fill, merge and views), and the release sign-off with the own checks
  over 1 h, so a run from an empty `build/` needs about 6 h 30 min or more
  on an idle machine;
- the partition's hold at FF is +12.5 ps in clean-3, 0.9 ps below
  release 1.0's +13.4 ps, on a crossbar register into an SRAM's write
  data (run clean-3);
- the partition's mutation check leaves two survivors that the bench
  cannot reach: `bist_write` and `write_request` of `limb_bist` stuck at 1
  only make each BIST read write the expected word as well, and the
  macro's read port returns the old word in a write cycle, so with
  stuck-bit faults no port differs; a fault model that changes a cell on
  a read would be needed;
- the final ECO stopped twice with DRT-1231 (no access point) on one scan
  flop's SI pin in top-eco-7; padding beside new cells and a wider halo of
  nets routed again did not help, freeing that flop did. make frees any
  cell so named and runs the final ECO again, up to three attempts, which
  is a workaround without a known cause. Neither ECO's route in clean-3
  stopped on it, so its cause is still not known;
- the top's east clock lines and `u_limb0`'s pin come after the
  partitions' mean with no chain to shorten (review R54); repeaters on the
  long spine runs (review R34) were tried in the clock stage and taken
  out, since they raised every register's insertion by 64 ps at SS and
  the hold cells by 2,900 (run top-clock-1);
- review R26 (the counters' events registered beside the counters) is not
  made: it changes the RTL and the register port's cycle rule, the RTL is
  frozen, and no failing case asks for it;
- a slice's catch stage, now fixed over its partition's fail pins, can
  still fall on two cluster taps, since its 33 um band is wider than the
  20 um tap reach (review R49).

Known weaknesses: the results of a BIST run with a planted fault are checked
at its end, not cycle by cycle while it runs. The scan shift and BIST netlist
simulations run with ideal clocks (zero-delay flops that update by
nonblocking assignment), so hold in the shift mode rests on timing analysis
alone. The IR figures rest on the 1.5 mW macro figure and the typical-only
macro model.

## Use

Tools: the `signoff` command (the project's sign-off), OpenROAD and
OpenROAD-flow-scripts (`FLOW_HOME`), Yosys with slang, Verilator, Icarus
Verilog, KLayout and ImageMagick (`convert`), all as installed on the build
machine.

| command | what it does |
|---|---|
| `make ci` | the test command: function checks with coverage and mutants, the partition's flow through placement with its checks, own checks, early sign-off of both levels |
| `make signoff` | every level from a clean checkout to GDS, the sign-off command on each, and the own checks; the partition's sign-off and own checks run beside the top's flow, and make exits 0 only when every part passed (`NUM_CORES` for the flows, `SIGNOFF_LIMB_JOBS` and `SIGNOFF_TOP_JOBS` for the sign-off runs, `SIGNOFF_FLAGS=--release` for a release run) |
| `make handoff HANDOFF_LIMB_RUN=name HANDOFF_TOP_RUN=name` | the hand-off set of both levels in `build/handoff`, its SDC checked in a fresh session, and `MANIFEST.txt` |
| `make reports` | timing by level, mode and corner, flat timing, BIST logs and IR reports in `build/reports` |
| `make model` | the reference model's own check |
| `make aut_limb-final aut_limb-views` | partition to GDS and its views for the top |
| `make aut_top-gds aut_top-abstract` | top to GDS, and its LEF and Liberty |
| `make own-checks` | the own checks on the final netlists of both levels |
| `make ir-split`, `make ir-maps-run RUN=name` | the layer split of a sign-off run's static drop, and its maps |
| `make help` | every stage and check target |

`.ci/run` installs what it needs and runs `make ci`: 11 min 50 s on this
machine with 4 cores on a clean clone of 03c90de, beside the top's flow on
11 threads.
Results go to `build/`.
