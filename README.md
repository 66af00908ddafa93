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

![aut_top routed, with the six partitions merged, layers up to M7 (run clean-5 of fc9de29)](runs/clean-5_gds.png)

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

Main is **signed off** at fc9de29, as release 1.1. Run clean-5 built
fc9de29 from a fresh clone with an empty `build/`: the partition's flow to
its views ran first as a make of its own (`NUM_CORES=12`), and then `make
signoff NUM_CORES=11 SIGNOFF_LIMB_JOBS=4 SIGNOFF_TOP_JOBS=14
SIGNOFF_FLAGS=--release` found the partition up to date by content, built
and checked the rest, and exited 0. It gave `SIGNOFF PASS aut_limb: 29
passed` and `SIGNOFF PASS aut_top: 30 passed` with the release bars and
nothing pending, and every own check of both levels passed, each failing on
its planted fault; the partition's port registers are within 25 ps of its
mean at SS, TT and FF. Main changes the register port's RTL (a transfer is
carried out once across `rst_n`, review R56) and the flow from release
1.0. Figures in "Targets and measured results" are clean-5's unless marked
otherwise. The partition's figures equal clean-4's; the top's differ
from clean-4's by a few picoseconds (see Open).

## Since release 1.0

Landed on main after 8ecd30c, each checked as stated. Run clean-5 (see
above) built all of it from a clean checkout and signed it off:

| change | checked on |
|---|---|
| `make signoff` runs the partition's sign-off and own checks beside the top's flow (`make -j2` inside), records each part's status and exits 0 only when every part passed; `SIGNOFF_FLAGS=--release` makes it the release run | clean-5, from a clean checkout (after the partition's views): both sign-off runs and every own check passed, each part recorded status 0 and make exited 0 (clean-4 before it: the top's part failed on the floorplan check's catch-register item) |
| the register port drops its request to the core as `reg_ack` rises, and `reg_ack` stays high until `reg_req` falls, so `rst_n` never carries out again a transfer that the host has seen acknowledged (review R56); `reg_ack` now falls at the first `reg_clk` edge at which `reg_req` is low | the bench (12 runs pass); its new `transfers` cases fail on the previous port with `CMD_COUNT` 1, `CMD_STATUS` 0x0B and the next ciphertext permuted with k = 3; coverage and mutants through the sign-off command; built into the top in clean-3, clean-4 and clean-5, whose sign-off with the release bars passed |
| interface reference, specification and integration notes state the outcome of a command write against a full queue's pop, the cycles of west events and of `CMD_STATUS`, `BIST_CYCLES` during a run, unlisted bits, `CMD` operand bits, `east_first` outside a beat, both clocks at power-up, `reg_ack` and read data across `rst_n`, and which buffer the first ciphertext after reset fills | read against the RTL and the bench's model; `test=bist` now fails when the first ciphertext after reset fills buffer B |
| the partition's ECO levels its port registers on its own extraction (one delay buffer out of the ungated chain, parents of late leaves sized up where that helps) | clean-3, clean-4 and clean-5, from clean checkouts, with the same figures: port registers 21.9 ps (SS), 17.6 ps (TT) and 15.7 ps (FF) from the mean on the final extraction, none over 25 ps; setup +58.0 ps at SS, hold +27.5 ps (SS) and +12.5 ps (FF); the record was written anew from clean-3, and clean-4 and clean-5 matched it |
| the final ECO's slew step puts a repeater in the taps' cell midway along a clock line whose pin is over its target, records every clock root's arrival on its extraction, and on the next extraction levels the roots that came early with delay buffers | clean-5: `clock_west_control_5/A` from 358 ps to under the 300 ps target; slice 5's roots levelled to within -7.4 to +11.5 ps at SS, the west control tap 25.3 ps early at FF; sign-off's `electrical` check passed, worst slew 299.3 ps at SS (clean-3 and clean-4 gave the same within 2 ps) |
| a hold stage after the trade stage swaps the drivers of hold paths under the 10 ps margin one threshold slower where setup allows, on the traded database's own extraction | clean-5: 6 cells swapped, hold at FF from +2.2 to +9.7 ps, setup at SS +16.0 ps; one endpoint still under the margin; sign-off's hold check passed (clean-4: 34 cells, +2.5 to +10.0 ps) |
| flat timing keeps the coupling capacitance of both levels' SPEF | script only (its effect on top-eco-8 is in run flat-coupling-1) |
| the partition's flow report of the shift mode reads the clock gates without their scan condition, as sign-off does | the same partition before its ECO: hold at SS from +17.4 ps (gated registers unclocked) to -0.9 ps |
| the top floorplan check matches the catch registers by the final database's names as well as the placed one's (abc3f79) | clean-5, inside the whole `make signoff`: 192 catch registers found and in their bands; the check failed on the moved partition, the shifted bump column and the moved catch register |
| the top's synthesis keeps the Galois multiplier's full adders, so the `rtl` check proves every compare point | `signoff run --only rtl` on the synthesized top: 0 points on random cycles, was 1 (run top-equiv-1) |
| each slice's catch registers fixed over its partition's fail pins (review R31) | a rebuild of the top through placement and the clock stage (setup +0.14 ps, hold +9.99 ps at the stage's end) |
| the top's clock stage levels every root over SS and FF together to the partitions' mean, reads the roots again after its repair, and shares one levelling procedure with the routed ECO (reviews R27, R28, R35) | the same placement (run top-clock-1): worst staging register at SS from +31.5 to -25.2 ps, partition pins' spread from 31.8 to 10.5 ps, setup on the clock report from +4.9 to -4.9 ps |
| the ECO scripts share their loading, hold and trade procedures (former `duplicates` rows D1, D2, D11), and the timing scripts their Liberty mend and path listing | a stub OpenROAD (same commands in the same order); the partition's ECO ran on the rebuilt partition |

## Release 1.1

| item | value |
|---|---|
| commit | fc9de29 (flow and RTL as at abc3f79; later commits change only documents) |
| run | clean-5: `make signoff` from an empty `build/`, after the partition's flow to its views as a make of its own; make exited 0 |
| verdicts | `SIGNOFF PASS aut_limb: 29 passed`, `SIGNOFF PASS aut_top: 30 passed`, both with `--release` and nothing pending; every own check passed and failed on its planted fault |
| contents | both levels' GDS, LEF, Liberty at SS, TT and FF, netlists and SPEF, built by clean-5's `make signoff`; the hand-off set (`make handoff`) and `make reports` were not run on clean-5's databases |

## Release 1.0

| item | value |
|---|---|
| commit | 2a128b7 (flow and RTL as at 7f10991) |
| run | clean-1: `make signoff` from an empty `build/`, 12 threads, then `signoff run --release` on both levels |
| verdicts | `SIGNOFF PASS aut_limb: 29 passed`, `SIGNOFF PASS aut_top: 30 passed`, both with `--release`; the partition's own port-clock report failed at SS, so release 1.0 is not signed off |
| contents | both levels' GDS (the top with the partitions merged), LEF, Liberty at SS, TT and FF, netlists, SPEF, stand-alone SDC by mode (`make handoff`), timing, BIST and IR reports (`make reports`), IR maps and report excerpts in `runs/` |
| not in the repository | netlists, databases, GDS, SPEF and logs, which `make signoff` and `make handoff` rebuild |

## Targets and measured results

Figures are from run clean-5, the clean `make signoff` of fc9de29 (see
above), unless another run is named. The record of clean-5 is in `runs/`,
with the table in `runs/runs.rst`.

| target | limit | measured | source |
|---|---|---|---|
| throughput | 256 cycles a ciphertext | 256 | bench `test=workload`, RTL and both levels' netlists, through sign-off |
| latency, last west beat to first east beat | at most 12 cycles | 10 | bench `test=workload` |
| memory BIST, all 192 macros in parallel | within 50,000 cycles | 10,251 on the RTL and on the top's final netlists, 10,245 on the partition's final netlist alone | bench `test=bist`, `make bist-final` |
| core clock 1.06 GHz, setup at SS | slack >= 0 | partition +58.0 ps; top +16.0 ps; flat timing over both levels +16.0 ps | sign-off, `make flat-timing` |
| hold at SS and FF, uncertainty 30/8 ps | slack >= 0 | partition +27.5 ps (SS), +22.0 ps (TT), +12.5 ps (FF); top +18.1 ps (SS), +11.6 ps (TT), +9.7 ps (FF) in both modes; flat +14.1 ps (SS), +8.3 ps (TT), +6.2 ps (FF) | sign-off, `make flat-timing` |
| register port clock | 250 MHz, asynchronous | crossings listed and checked at both levels | sign-off |
| modes | func (BIST included), shift at 100 MHz | both modes timed at SS, TT and FF at both levels by sign-off and by flat timing | sign-off, `make flat-timing` |
| full scan, clock gating | every flop | 64 chains and 28,793 scan flops on the final netlists: 16 top chains by location of 404 to 512 flops, 48 partition chains of 435 flops and, first in each partition, 499; shift simulation passes through every chain on the final netlists, every SE on `scan_en` through buffers | `make scan-shift` |
| SLVT share | at most 25% of cells | partition 6.7%; top 10.1% | `make slvt-share` |
| clock skew over both levels | within 100 ps | 78.0 ps (SS), 62.4 ps (TT), 54.0 ps (FF) flat; the top's own 69.5 ps, the partition's 48.0 ps | `make flat-timing`, sign-off |
| port registers from the level's mean, functional mode | 25 ps aim (sign-off holds 5% of the period, 47.15 ps) | partition 21.9 ps (SS), 17.6 ps (TT), 15.7 ps (FF), none of 1,123 over 25 ps; top 25.5 ps (SS), 17.3 ps (TT), 18.2 ps (FF) over 6,161 port registers, so the top misses the aim at SS by 0.5 ps (see Open) | the partition's port-clock reports, sign-off's `clocks` |
| clock-pin slew, typical | 60 ps | partition 17.7 ps; top 25.8 ps | sign-off |
| pin slew, every corner | 320 ps (the kit's limit) | top 299.3 ps at SS at worst, no pin over | sign-off's `electrical` |
| die area at RTL freeze | partition at most 30,420 um2, top at most 251,100 um2 | 30,410 um2 (213.03 x 142.75 um, 1.492:1), 251,084 um2 (267.84 x 937.44 um, 3.500:1) | sign-off, `make aut_top-check` |
| top outline, channels | about 3.5:1, channels at most 10 um | 3.500:1, channels 8.452 um | `make aut_top-check` |
| layers | partition to M6, top to M7, M8/M9 power | partition signals to M6, pins on M6; top signals to M7, M8 and M9 only VDD and VSS | `make aut_top-check`, sign-off |
| supply | VDD/VSS bumps, checkerboard, 50 um pitch | 45 + 45 bumps, 5 x 18 at 50 um, each 16 um pad feeding every strap of its net under it | `make aut_top-check`, `flow/top/bumps.tcl` |
| static IR at the virus power | partition 0.6%, top 1.8% (sum 2.4%, which is 3% at 1.25 times the power) | partition 0.50% (3.51 mV) VDD, 0.47% (3.31 mV) VSS; top 1.45% (10.1 mV) VDD and 1.16% (8.15 mV) VSS from the bump array; sum 1.95% VDD, 2.44% at 1.25 times the power. Estimates, since they rest on the 1.5 mW macro figure | sign-off's `ir` (maps of release 1.0's layout in `runs/`) |
| macro power | 1.5 mW each | 1.4985 mW internal a macro plus 16 to 18 uW on its output nets | `power/instances.tsv` of clean-1 |
| power at the workload | none set | partition 73.9 mW, top with its partitions 485.2 mW (443.4 mW of it macros) | sign-off's `power` |
| cells | plan 22,000 a partition, 18,000 top | 17,200 and 19,341 at synthesis | sign-off's `size` |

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

Open (`signoff/pending` is empty, since no check of the sign-off command
failed in clean-5):

- the top's port registers in the functional mode are 25.5 ps from its
  mean at SS in clean-5 (17.3 ps at TT, 18.2 ps at FF; 29.8 ps at SS in
  clean-4), over the
  specification's 25 ps aim and inside sign-off's 47.15 ps; the top has no
  own port-clock report that holds it to the aim;
- the whole run takes most of a working session: in clean-5 the partition
  took 63 min to its views, the top 3 h 33 min from synthesis to its views
  (1 h 38 min to the routed ECO, 1 h 16 min for the final ECO with the
  slew step's three passes, 28 min for the trade and hold stages, 11 min
  for fill, merge and views), and the top's sign-off 31 min with 14 jobs,
  followed by its own checks (24 min);
- a top built again from the same inputs with the same thread count does
  not repeat its figures exactly: clean-4 and clean-5, on this machine,
  parted at the global route's hold repair (561 and 562 buffers) and ended
  2.2 ps apart in setup at SS; the record's 2% absorbed it;
- the partition's hold at FF is +12.5 ps in clean-3, clean-4 and clean-5, 0.9 ps
  below release 1.0's +13.4 ps, on a crossbar register into an SRAM's
  write data (run clean-3);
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
  is a workaround without a known cause. No route in clean-3, clean-4 or
  clean-5 stopped on it, so its cause is still not known;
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
