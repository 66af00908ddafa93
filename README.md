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

![aut_top routed after its ECO with the six partitions merged, layers up to M7 (run top-route-2)](runs/top-route-2_gds.png)

The partition `aut_limb` is **signed off**: `SIGNOFF PASS` with 29 checks
under the locked limits (run limb-signoff-3, on the database of limb-eco-2).
The top `aut_top` is **not signed off**. Its last whole sign-off run
(top-eco-1) failed slack, electrical, clocks, IR and record. Each of those
now has a change at its cause (the fail-bit return pipelined, buffered scan
ports, a new grid and bump model, a folded H-tree clock spine levelled on
global-route parasitics), but none is yet judged by sign-off on a routed
top. The top rebuilt with them routed with no violation (run top-route-2,
flow at d285db8). Extracted before its ECO it reads setup -116.3 ps at SS on
the far partitions' first feed stage and hold -40.6 ps at FF, and the ECO,
GDS and sign-off run of the rebuilt top were not reached in this pass.
Release 1.0 has not been made. `signoff/pending` lists every open item with
its figure.

## Targets and measured results

Figures are from the runs named, whose records are in `runs/` with the table
in `runs/runs.rst`. The partition's come from limb-eco-2 (built at adaed59),
signed off again as limb-signoff-3 at 7df20ce and recorded in
`runs/signoff.csv` at 3476414. The top's come from top-eco-1 (tree and
routing at 3417cd3, ECO at b660312, sign-off at cdf2805), whose RTL, grid and
tree have all changed since, and from the own estimates and partial runs named
in each row.

| target | limit | measured | source |
|---|---|---|---|
| throughput | 256 cycles a ciphertext | 256 | bench `test=workload`, RTL and both levels' netlists |
| latency, last west beat to first east beat | at most 12 cycles | 10 | bench `test=workload` |
| memory BIST, all 192 macros in parallel | within 50,000 cycles | 10,251 on the RTL (the fail bits now return through two more registers); 10,245 on the partition's final netlist alone | bench `test=bist`, `make bist-final` |
| core clock 1.06 GHz, setup at SS | slack >= 0 | partition +38.2 ps; top -207.4 ps in top-eco-1 on the fail-bit return, which is now pipelined (the rebuilt top reached +0.003 ps after repair at global route in try 13 of top-grt-5) | limb-signoff-3, top-eco-1 |
| hold at SS and FF, uncertainty 30/8 ps | slack >= 0 | partition +13.4 ps (FF); top shift -14.9 ps and flat -13.3 ps at FF in top-eco-1; the top ECO now repairs hold in the shift mode too, and the new tree puts the partitions' clock pins within 10.2 ps | limb-signoff-3, top-eco-1, top-cts-5 |
| register port clock | 250 MHz, asynchronous | crossings listed and checked at both levels | limb-signoff-3, top-eco-1 |
| modes | func (BIST included), shift at 100 MHz | both modes timed at SS, TT and FF at both levels (`make reports`) | limb-signoff-3, top-eco-1 |
| full scan, clock gating | every flop | 64 chains and 28,794 scan flops on the rebuilt top's placed netlist: top chains by location (longest link 221 um, was 976 um) of 410 to 512 flops, partition chains 435, each partition's first chain 499 with its slice's return registers; shift simulation passes through every chain, every SE on `scan_en` through buffers | `make scan-shift` (top-grt-5) |
| SLVT share | at most 25% of cells | partition 6.7%; top 6.0% in top-eco-1 | `make slvt-share` |
| clock skew over both levels | within 100 ps | 112.9 ps (SS), 126.0 ps (FF) in top-eco-1, not yet measured flat on the rebuilt top; its tree after the clock stage: the top's own registers within 35.1 ps (SS) and 30.9 ps (FF) on the placement estimate (top-grt-5, try 17), and after levelling on global route (try 18) its taps within 900.6 to 933.1 ps at SS there, partition pins spread 28.1 ps on a fresh global route (review R29) | `make flat-timing`, top-grt-5, top-route-2 |
| port registers from the level's mean | 25 ps (sign-off holds 5% of the period) | partition 40.9 ps (SS); top staging groups within -15.7 to +14.8 ps at SS and FF after the new tree (top-grt-5, try 13) | limb-signoff-3, top-grt-5 |
| clock-pin slew, typical | 60 ps | partition 17.3 ps; top 38.3 ps at SS after the new tree (66.1 ps at typical in top-eco-1) | limb-signoff-3, top-grt-5 |
| die area at RTL freeze | partition at most 30,420 um2, top at most 251,100 um2 | 30,410 um2 (213.03 x 142.75 um, 1.492:1), 251,084 um2 (267.84 x 937.44 um, 3.500:1) | limb-signoff-3, `make aut_top-check` |
| top outline, channels | about 3.5:1, channels at most 10 um | 3.500:1, channels 8.452 um | `make aut_top-check` |
| layers | partition to M6, top to M7, M8/M9 power | partition signals to M6, pins on M6; top signals to M7, M8 and M9 only VDD and VSS | `make aut_top-check`, limb-signoff-3 |
| supply | VDD/VSS bumps, checkerboard, 50 um pitch | 45 + 45 bumps, 5 x 18 at 50 um, each 16 um pad feeding every strap of its net under it | `make aut_top-check`, `flow/top/bumps.tcl` |
| static IR at the virus power | partition 0.6%, top 1.8% (sum 2.4%, which is 3% at 1.25 times the power) | partition 0.50% (3.50 mV) VDD, 0.47% VSS; top 3.15% VDD, 2.87% VSS on the old grid (top-eco-1); the new grid on the same placement 1.25% VDD, 1.01% VSS (own estimate, top-grid-1, M7 on a 2.7 um pitch); sum with the partition 1.75% VDD, 2.19% at 1.25 times the power. Estimates, since they rest on the 1.5 mW macro figure | limb-signoff-3, top-eco-1, top-grid-1 |
| macro power | 1.5 mW each | 1.4985 mW internal a macro plus 16 to 18 uW on its output nets | `power/instances.tsv` of limb-signoff-3 |
| cells | plan 22,000 a partition, 18,000 top | 17,232 and 18,541 at synthesis | specification, Sizes |

## Status

Closed:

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
- the top's scripts for every stage: scan ordered by location with buffered
  scan ports, the folded H-tree clock spine, the new grid and bump model,
  the return registers fixed in their channels, and an ECO that repairs on
  global-route parasitics and repairs shift-mode hold;
- own checks, each seen to fail on a bad input: four-state reset simulation,
  scan shift and scan-enable structure, BIST on final netlists, flat timing
  over both levels, SLVT share, floorplan figures of both levels, 1.5 mW
  macro Liberty copy, the IR layer split (`make ir-split`), the hand-off SDC
  check;
- `make reports` (timing by level, mode and corner, flat timing, BIST logs
  with each macro's result, IR by level and net) and `make handoff` (GDS,
  LEF, Liberty by corner, netlist, SPEF, stand-alone SDC by mode, manifest),
  both run on the databases of limb-eco-2 and top-eco-1.

Open (see `signoff/pending`):

- the top rebuilt from the current flow routed with no violation
  (top-route-2, after nineteen tries to global route, each stop and its
  cause recorded in top-grt-5). Before its ECO it misses setup by 116.3 ps
  at SS, where extraction reads the long feed hops about 100 ps slower than
  global route, past the ECO's 40 ps margin, and hold by 40.6 ps at FF. The
  ECO, GDS and the whole sign-off run of the rebuilt top, its record, flat
  timing and skew over both levels and BIST on its final netlist have not
  been run; its shift simulation passed through all 64 chains on the placed
  netlist;
- review R26 to R31 (doc/design_review.rst) found four changes not yet made:
  counters' events registered beside the counters, repeaters on every tap
  line with the levelling read after hold repair, chains sized over SS and
  FF, and each slice's catch registers held beside its partition;
- one `make signoff` from a clean checkout (both levels rebuilt to GDS) has
  not been run, and so release 1.0 has not been made;
- the two ECO scripts (`flow/scripts/eco.tcl` and `flow/top/eco.tcl`) still
  repeat code: merging them changes the signed-off partition's ECO stage, so
  it waits for that clean run;
- the partition's flow report of the shift mode (`6_final_timing_shift.rpt`)
  reads hold 48.7 ps at SS where sign-off and `make reports` read 25.5 ps,
  because the flow leaves the clock-gate arc that `scan_en` disables;
  `make reports` is the one to read.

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
| `make signoff` | every level from a clean checkout to GDS, the sign-off command on each, and the own checks |
| `make handoff HANDOFF_LIMB_RUN=name HANDOFF_TOP_RUN=name` | the hand-off set of both levels in `build/handoff`, its SDC checked in a fresh session, and `MANIFEST.txt` |
| `make reports` | timing by level, mode and corner, flat timing, BIST logs and IR reports in `build/reports` |
| `make model` | the reference model's own check |
| `make aut_limb-final aut_limb-views` | partition to GDS and its views for the top |
| `make aut_top-gds aut_top-abstract` | top to GDS, and its LEF and Liberty |
| `make own-checks` | the own checks on the final netlists of both levels |
| `make ir-split`, `make ir-maps-run RUN=name` | the layer split of a sign-off run's static drop, and its maps |
| `make help` | every stage and check target |

`.ci/run` installs what it needs and runs `make ci` (about 12 minutes on this
machine with 3 cores). Results go to `build/`.
