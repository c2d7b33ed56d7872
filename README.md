# Hokitika-RXCFG

Hokitika-RXCFG is the receive configuration engine of a 5G NR handset modem. It
takes decoded PDSCH grants on a valid/ready link, computes for each of four
carrier lanes the transport block, the LDPC code blocks and their rate matching,
and a resource-element map of the slot, commits the results per slot into
ping-pong banks, and streams the active bank east to the demapper, the
descrambler and the LDPC decoder on every symbol strobe. It is built in ASAP7
with 24 SRAM macros in two speed grades: release 1.3 at 1.05 GHz and its
1.2 GHz grade. Lanes 1 to 3 form a hardened partition on the switched rail
VDD_SC, and the rest of the block stays on VDD_AO.

![Merged layout of the 1.2 GHz grade: lane 0's column in the west, the partition's three lanes with their cells and wires in the middle, the east strip and the south band; memories outlined](doc/images/rxcfg_1200_merged.png)

The regions and macros are easier to tell apart in [the region picture](doc/images/rxcfg_regions.png).

**The 1.2 GHz grade** runs release 1.3's function with `clk_core` at 833 ps
(1.20 GHz) at SS, 0.63 V, 100 C, as a drop-in for release 1.3: the same pins,
pin order, outline, M8 and M9 grid, bumps and register map (REVISION reads
0x0103). Its RTL is release 1.3's with one more patch, `eco/grade/rtl.patch`,
that cuts the long paths of the strobe's slot into the bank state, the
transport-block pipeline, the rate matcher, the dividers, the streamer's
symbol end, the register address and `grant_ready`'s port reset, and raises
the register port's refusal window to 12 core cycles. No cycle count at the
ports changes. Both levels are laid out anew, with the floorplan of release
1.3 and a new placement, tree and routing. Both levels are signed off: run `make-signoff-8`, `make signoff` on a fresh clone with an empty build folder, passed every step in 85 minutes, with SIGNOFF PASS on `rxcfg_sc-1200` and SIGNOFF PASS on `rxcfg-1200`. The figures below are that run's, and its final files equal the working build's byte for byte.

**Release 1.3** is release 1.2 with a metal-only ECO (ECO 2): bit 58 of the
LDPC decoder bus's code-block word marks a grant's first code block, and a
read-only global register REVISION at offset 0x06 reads 0x0103. It is signed
off at both levels by run `make-signoff-5` (a clean `make signoff` of
`e5ef4c4`), again by `make-signoff-6` and, on a new machine, by
`make-signoff-7`, whose two GDS files are hashed in
`runs/make_signoff_7.gds.sha256`. `make signoff-1.3` signs it off again.
Release 1.2 (new base layers with clock gating) is signed off by
`make-signoff-4` and `make signoff-1.2`, release 1.1 (ECO 1) by
`make-signoff-3` and `make signoff-1.1`, and release 1.0 by `make
signoff-base`. All build from the same sources: `make signoff` builds release
1.1's layouts and holds their four GDS files to `make-signoff-3`'s, release
1.2's two to `make-signoff-4`'s and release 1.3's two to `make-signoff-7`'s,
byte for byte, before it lays out the grade.

## Targets and results

### The 1.2 GHz grade

The grade's figures come from run `make-signoff-8`, `make signoff` on a fresh clone of commit `52a295c` (fast-forwarded to `d42afad` before its sign-off steps, which adds only the record rows of `runs/signoff.csv`), with an empty build folder and an empty home (record Make signoff, run 8). They equal those of runs `signoff-grade-sc-1` and `signoff-grade-top-1` in the working build (record Sign-off of the 1.2 GHz grade). Commits after `d42afad` change only documents and records.

| target of the grade | measured | run |
|---|---|---|
| `clk_core` at 833 ps at SS, 0.63 V, 100 C, all four modes, both levels | setup +28.4 ps partition, +37.6 ps top; every mode and corner met, the gates' enables among them | sign-off `slack` of `rxcfg_sc-1200`, `rxcfg-1200` |
| Hold at FF with 8 ps uncertainty | +14.4 ps partition, +17.4 ps top | sign-off `slack` |
| Flat timing across the hierarchy | +26.9 ps setup, +15.1 ps hold, 0 failing in every mode | `make flat-timing` with the grade's constraints |
| Port budgets 380 / 430 / 475 ps and 1.25 ns from the mean clock arrival; the partition's derived again | as given; the partition keeps the top's share of 380 and 570 ps, and flat timing reads +160 ps into and +72 ps out of it | sign-off, both levels; the floorplan document |
| Strobe to first east word at most 8 cycles, equal on every lane | 8 cycles on every bus of every lane | testbench `workload` (`bench_strobe_latency_cycles`) |
| Full-band commit within 412 cycles at W = 16 | 265 cycles | testbench `workload` (`bench_commit_cycles`) |
| Power on the workload at 1.2 GHz at most 35.5 mW (partition) and 51.1 mW (block) | 32.349 mW and 47.565 mW | sign-off `power` goals |
| SLVT at most 25% of cells at each level | 9.0% partition, 3.3% top | `make signoff`, targets step |
| IR drop at 1.25 times the workload within 1.9% (top) and 0.5% (partition) per rail, summed against 3% | at the workload VDD_AO 1.02% (top), VDD_SC 0.78% top + 0.18% partition, VSS 0.84% + 0.20%; at 1.25 times: 1.27%, 1.20%, 1.30% against 3% | sign-off `ir`, both levels |
| Register skew within 20 ps | 14 / 14 ps partition, 18 / 19 ps top (slow / fast); the partition's registers within 5 ps of the top's mean | targets step |
| Signals on M1 to M7 | signals on M2 to M7 | sign-off `routing` |
| Release 1.3's function and register map; every unit and all 24 macros | release 1.3's bench and vectors pass unchanged on the grade's RTL and gate-level netlists; both final netlists proved equal to the grade's RTL | sign-off `bench`, `gatesim`, `equiv`; `make grade-equiv-final` |
| Clock gating as in release 1.2 | 265 gates in the partition, 104 at the top; the gating check passes | `make grade-gating-check` |
| 640 spare gates on the 25 um grid | 360 in 36 clusters, 280 in 28 | the ECO stage's log |
| Clamp run of at least 20,000 cycles with VDD_SC unknown, lanes 1 to 3 restarting clean | 25,482 cycles, no unknown clamp output, then a clean restart | `make netsim` |
| March BIST on all 24 macros with the planted fault | passes, and sets exactly the planted fault's bit | `make netsim` |
| Scan shift through every chain, chains inside one domain | 18 chains, 14,479 flip-flops; the floorplan and scan check passes | `make scan-sim`, `make grade-layout-check` |
| Hand-off views read back with the clamp check | 23 of 23 views; clamp check passes | `make grade-handoff-check grade-clamp-check` |
| Drop-in: ports, pins, pin order, outline and M8/M9 of release 1.3's final top | frozen table of `rxcfg-1200` against release 1.3's final DEF: 6 of 6 items pass | sign-off `frozen` |
| Register port's refusal window derived for 833 ps | 12 cycles; the bench with the link delayed by one core period refuses the review's write on the grade and performs it on release 1.3's window at 833 ps | `make grade-bridge-window grade-bridge-window-release` |
| Mutants: 26 of 30 and 14 of 20 at each level | 28/30 and 19/20 partition, 26/30 and 19/20 top | sign-off `mutants` |

The memories have typical timing views only, so figures that rest on them
(power, drop, paths through a memory) are estimates.

### Release 1.3

Release 1.3's figures come from run `make-signoff-5` and are repeated to the
last digit by `make-signoff-7` (record Make signoff, runs 5 and 7).

| target of release 1.3 | measured | run |
|---|---|---|
| Bit 58 on code block 0 of every grant on every lane, REVISION 0x0103, 0x07 unmapped | testbench `first_cb` and every run's bit 57/58 rule pass on the RTL and the gate-level netlists; both final netlists proved equal to the patched RTL | sign-off `bench`, `gatesim`, `equiv`; `make eco2-equiv-final` |
| Metal only: every cell in place, clock tree, pins, outline and V4 to M9 unchanged | 16 of 16 frozen items at both levels, 0 cells added or moved | sign-off `frozen` |
| Nets rerouted at most 150 (partition) and 100 (top) | 57 and 91 | sign-off goals |
| Power goals of release 1.2, 33.5 and 48.0 mW | 30.455 and 44.407 mW | sign-off `power` |
| Every target of release 1.2 | setup +35.8 / +32.6 ps, hold +16.5 / +17.5 ps; flat timing +12.4 ps setup, +17.2 ps hold; register skew 17/20 ps top, 16/14 ps partition; SLVT 5.9% and 3.2%; drop VDD_AO 0.88%, VDD_SC 0.73% + 0.12%; clamp run 25,482 cycles clean; BIST with the planted fault; 18 scan chains; 23 hand-off views and the clamp check | sign-off; `make netsim`, `scan-sim`, `flat-timing`, `targets-check`, `eco2-handoff-check eco2-clamp-check` |

### Release 1.2 and earlier

Release 1.2's figures come from run `make-signoff-4`, `make signoff` on a fresh clone of
commit `7ca0960`, which built release 1.1's layouts of both levels, held their
GDS to those of `make-signoff-3`, laid out release 1.2 at both levels, ran the
sign-off command on release 1.2's configurations, the partition first, and the
project's own checks on release 1.2's netlists (records in `runs/`). The
memories have typical timing views only, so figures that rest on them (power,
drop, paths through a memory) are estimates.

| target (requirements) | measured on release 1.2 | run |
|---|---|---|
| Logic power at least 20% below release 1.1 on the workload (goals 33.5 mW partition, 48.0 mW block) | partition 30.45 mW (logic 17.19 to 10.65 mW, -38%); block 44.40 mW (logic 27.07 to 18.00 mW, -34%) | sign-off `rxcfg_sc-lp`, `rxcfg-lp`; record `signoff-lp` |
| `clk_core` 1.05 GHz at SS, 0.63 V, 100 C | setup slack +0.032 ns top, +0.036 ns partition; every mode and corner met, the gates' enables among them | sign-off `rxcfg-lp`, `rxcfg_sc-lp` |
| `clk_cfg` 400 MHz, asynchronous; scan shift 100 MHz | met in every mode; crossings pass with their listed schemes | sign-off `rxcfg-lp` |
| Uncertainty 30 ps / 75 ps setup, 8 ps hold | in every SDC; `sdc` check passes | sign-off, both levels |
| Modes `func`, `func_sc_off`, `scan_shift`, `bist` | all four timed at SS, TT, FF; hold slack +0.017 ns worst at both levels; flat timing across both levels +22.6 ps setup, +17.3 ps hold | sign-off, both levels; `make flat-timing`, record `flat-timing-1` |
| Port budgets 380 / 430 / 475 ps, 1.25 ns | as given, from the mean clock arrival; port skew 10 ps top, 9 ps partition | sign-off, both levels |
| Strobe to first east word at most 8 cycles, equal for every lane | 8 cycles on every bus of every lane | testbench `workload` |
| Full-band commit within 412 cycles (W = 16) | 265 cycles | testbench `workload` |
| SLVT at most 25% of cells | 5.9% partition, 3.2% top | `make signoff`, targets step |
| 2:1 outline, long side east-west, 62% starting utilization | 266.98 x 133.38 um (2.002), unchanged since RTL freeze | sign-off goals `die_aspect_ratio` and `die_area_um2` |
| Pins, pin order, outline, M8 and M9 grid and bumps of release 1.1 | held by the frozen tables against release 1.1's final layouts; supply sources equal to release 1.1's | sign-off `frozen`; `make supply-check` |
| Signals on M1 to M7, M8 and M9 for power | signals on M2 to M7 | sign-off `routing` |
| Static IR at most 3% per rail at 1.25 times peak (top 1.9%, partition 0.5%) | VDD_AO 0.88%; VDD_SC 0.73% top + 0.12% partition; VSS 0.79% + 0.11%; at 1.25 times: 1.10%, 1.07%, 1.13% (estimates) | sign-off, both levels; record `signoff-lp` |
| No unknown through the clamps for 20,000 cycles of lane 0 with VDD_SC unknown; lanes 1 to 3 restart clean | 21,337 cycles of lane 0 streaming with the partition off (8,982 registers, 443 clock gates and 18 macros unknown), 0 cycles with an unknown clamp output; lanes 1 to 3 then streamed words that matched the model | `make netsim` in `make signoff` |
| March BIST passing on all 24 macros | passes on all 24 macros, and sets exactly the planted fault's bit | `make netsim` in `make signoff` |
| About 80,000 instances | 50,906 synthesized cells in both levels; about 77,400 placed cells (44,641 partition, 32,791 top, 640 spare gates among them) | sign-off `size`; `final.rpt` |

The project's own register skew bound of 20 ps, from the floorplan document, is
met at both levels: 17 ps and 20 ps at the top's slow and fast corners, 16 ps
and 14 ps in the partition, and the partition's registers within 1 ps of the
top's mean arrival. Every chain's flip-flops trace back to one clock through
the gates (`make lp-layout-check`), the scan shift simulation delivers all 18
chains with the gates in the tree, and both final netlists are proved equal to
the patched RTL with the gates read as enables.


## What is closed and what is open

The 1.2 GHz grade, closed:

- The grade at both levels from a clean checkout (`make-signoff-8`): release 1.1's, 1.2's and 1.3's GDS rebuilt byte-identical to their hashes, the grade laid out at both levels, SIGNOFF PASS on `rxcfg_sc-1200` and `rxcfg-1200` with both power goals met, and every project check on the grade's netlists passing: the refusal window, equivalence, the floorplan and scan, supply and gating checks, the scan shift, reset, clamp and BIST simulations, flat timing, targets 8 of 8, and 23 hand-off views with the clamp check.
- Release 1.3's two GDS files hashed from a clean build of its commit before
  any work on the grade (`runs/make_signoff_7.gds.sha256`, run
  `make-signoff-7`, whose figures repeat `make-signoff-5`'s), and held to those
  hashes by every `make signoff`.
- The trial of release 1.3's RTL at 833 ps without SLVT, with every failing
  path family's start, end, depth and slack (record `grade-trial-1`), and the
  RTL change at the causes. The steps that now take a cycle more (the
  transport-block pipeline's `TRIPLE` and `INDEX`, one more divider step, a
  held carry of the rate matcher's product) sit inside the commit budget, and
  no cycle count at the ports changes (the specification, the 1.2 GHz grade).
- The refusal window derived again for 833 ps (12 cycles), the crossing bound
  of one grade period, and the interface's reset-table times for the grade
  (refusal below 4.1 ns, access from 6.7 ns), with the refusal-window bench
  failing on release 1.3's window and passing on the grade's.
- The review of the grade (G1 to G5 and N1 to N4 in the design review), with
  what covers each item.
- The routed clock trees within 20 ps at both levels (records `grade-layout-1`
  and `grade-layout-2`): the top's registers spread over 18 ps at the slow
  corner and 19 ps at the fast one, where release 1.3's frozen tree stands at
  19.5 ps, and the partition's over 14 ps at both. The tree builder's copies
  of the clock gates give 543 gates in the partition for 265 synthesized and
  222 at the top for 105 (release 1.2 had 443 for 247 in the partition); their
  cost is in the measured power.
- CI on the grade: 18 of 18 steps in 2,056 s on a fresh clone of `e5b93f3`
  (run `ci-5`), every step's time on record.

The 1.2 GHz grade, open:

- CI took 2,056 s, four minutes over the aim of 30 minutes, beside a sign-off
  run on the same machine; the longest step is the top's mutant draw
  (record CI 5).
- `grant_ready`'s port reset comes from a synchronizer of the ingress's own,
  which can resolve a cycle after the core's. No transfer is lost, but with no
  cycle to spare, and no test covers the skew (design review, N3).
- The draws leave survivors that no port can show, each with its reason in the
  test plan (mutants of the 1.2 GHz grade); no check was added for the grade.
  The top's draw caught 26 of 30, exactly the bar: its four survivors are
  release 1.3's known ones, and which mutants a draw picks depends on the
  build's path, so another build can fall below it.
- Release 1.3's refusal window covers a core request synchronizer that takes
  one cycle longer only while the link stays below 0.116 ns (interface
  specification, resets during an access). The grade's covers it at the
  link's full bound; release 1.3 is not changed.
- The partition's synthesis estimate stays 51 ps short on its response OR
  into the register ports, which placement closes; the synthesis estimate is
  no target.

Release 1.3, closed:


- ECO 2 on release 1.2's routed databases in metal only at both levels, from
  a clean checkout (`make-signoff-5`, again in `make-signoff-6`): release 1.2's two GDS files rebuilt
  byte-identical to `make-signoff-4`'s, SIGNOFF PASS on `rxcfg_sc-eco2` and
  `rxcfg-eco2` with every goal met, and every project check on its netlists
  passing.
- The spare map of each level with the slack through every tapped net before
  and after (the floorplan document, spare map of release 1.3), release 1.2's
  two GDS files hashed before the ECO work, the review of release 1.3 (M1 to
  M14 in the design review) and flat timing counting port budgets from the
  mean clock arrival (record `flat-timing-1`).
- CI on release 1.3 passed 22 of 22 steps in 1,747 s on a fresh clone of
  `76865fc` (run `ci-4`). On `e5ef4c4` it passed in 1,926 s, two minutes
  over the aim of 30 minutes.

Release 1.3, open:

- The top's mutant draw leaves four survivors that no port can show, two of
  them new against release 1.2's draw (the strobe input's reset of lane 0's
  valid, the RE-map's `busy`); the test plan gives the reasons. A core reset
  pulse across a single clock edge, shorter than the specification allows,
  fires the domain controller's own assertion `a_on_outputs` (test plan,
  release 1.3 mutants).
- REVISION's taps cost existing paths slack: `link_addr` to
  `u_domain.count[0]` falls from 112.3 to 40.5 ps and the core reset to
  `u_east.ldpc_valid[1]` from 110 to 29.1 ps at the level, and the new path
  into `response_error` is the top's worst in flat timing (+12.4 ps).
- Two cells left dead at the top are tied low, their leakier level, and
  release 1.2's scan patterns must be generated again for the new gates.
- The top's register skew at the fast corner stays 19.5 ps against 20 ps,
  since the tree is frozen.

Release 1.2:

Closed:

- Release 1.2 from a clean checkout: release 1.1's layouts rebuilt with GDS
  byte-identical to `make-signoff-3`, then release 1.2 at both levels to GDS,
  SIGNOFF PASS on `rxcfg_sc-lp` and `rxcfg-lp` with the power goals met, and
  every project check on release 1.2's netlists: equivalence, the gating
  check, the floorplan and scan check, the supply-source check, the scan
  shift, reset, clamp and BIST simulations with the planted fault, flat
  timing, the targets check, and the hand-off views read back with the clamp
  check (`make-signoff-4`).
- The measures of the issue of release 1.2, each planned from the baseline
  (record `power-baseline`) and measured after (record `signoff-lp`): clock
  gating in synthesis (5.4 mW in the partition, 2.1 mW at the top), the tree
  with the gates (1.1 and 0.4 mW), cell recovery after routing (under
  0.1 mW, since the datapath draws little), 640 spare gates over every region
  (under 1 uW of leakage).
- The findings of the review of release 1.2 (L1 to L11 in the design review),
  and of the review of release 1.1: the worst paths of each level and of flat
  timing are in record `signoff-lp`, and the partition's read-back cone from
  `rst_sc_n` is synthesized and placed with the rest and is no longer among
  the worst paths.
- CI runs release 1.2's flow at full size through detailed routing at both
  levels, its early runs, equivalence, the gating, floorplan and supply
  checks, and the patched RTL's bench, coverage and mutants; it passes 19 of
  19 steps in 27 minutes on a fresh clone (run `ci-3`). The flows of release
  1.0 and of ECO 1 are frozen and left CI; `make signoff-base` and `make
  signoff-1.1` rebuild them.

Open, and accepted for this release:

- Mutants that the draws leave alive, and branches left uncovered, are listed
  with their causes in the test plan ([tb/README.rst](tb/README.rst)). The
  testbench is locked for this release, so the write of `lte_crs_alt` across a
  grant's acceptance stays tested on lane 0 only, and no test queues grants
  behind a full bank while the bit is written.
- The top's register skew at the fast corner is 19.5 ps against 20 ps, after
  the routed-database stage's balancing (record `lp-layout-1`). The tree
  builder copies gates below the 8 flip-flops of the synthesis rule (443
  gates in the partition for 247 synthesized); their cost is in the measured
  power.
- Sign-off's timer counts a port budget from the late arrival at the register
  nearest the mean for setup and from the early one for hold, so at the slow
  corner the top's output slacks read about 34 ps kinder than the mean gives
  and its input slacks about 34 ps harsher. Flat timing counts every budget
  from the mean itself and reads `grant_ready` at +32.7 ps, against +89.2 ps
  at sign-off (record `flat-timing-1`).
- In flat timing the partition's registers are clocked 20 ps ahead of the
  top's, while the top's balance report, which adds the partition view's late
  bound of insertion to the pin's arrival, puts them at the top's mean.
- Power and drop figures rest on the memories' typical-only views and the
  specification's memory power, and are estimates.

## Building

The project needs the sign-off command `signoff`, which judges every level,
the ASAP7 kit and the OpenROAD flow scripts' platform files under
`$FLOW_HOME`, KLayout, Python 3.11 (with matplotlib for the drop maps) and
GNU make. The synthesis,
place-and-route, simulation and equivalence tools and their versions are listed
in [tools/README.rst](tools/README.rst), which also holds every rule that runs
them.

| command | what it does |
|---|---|
| `make model-test` | the reference model's unit tests |
| `make vectors` | regenerates the testbench vectors from the model |
| `make sim RUN='+test=basic'` | one testbench run on the RTL |
| `make synth` | synthesis of the partition and of the top |
| `make final-sc views-sc` | the partition from floorplan to GDS, its abstract and timing views |
| `make final-top gds-top` | the top from floorplan to GDS, merged with the partition |
| `make image-top`, `make image-sc` | the placed and routed pictures in `doc/images/` |
| `make equiv-final` | the final netlists of both levels against the RTL |
| `make netsim NETLIST_TOP=... NETLIST_SC=...` | reset, clamp and BIST simulations of netlists |
| `make scan-sim`, `make flat-timing` | scan shift through every chain, timing across both levels |
| `make targets-check` | SLVT share, starting utilization, register skew and the partition's clock arrival of the final layouts against their targets |
| `make eco-src eco-vectors` | the patched RTL, model and testbench in `build/eco1/src/`, and the patched model's vectors |
| `make eco-synth eco-sc eco-views-sc eco-top eco-gds` | ECO 1 on the released databases of both levels, to GDS and views (see `tools/README.rst`) |
| `make eco-equiv`, `make eco-handoff eco-handoff-check eco-clamp-check` | the ECO netlists against the patched RTL; release 1.1's hand-off views, read back |
| `make lp-synth`, `make lp-sc`, `make lp-top` | release 1.2: synthesis with clock gating of both levels, the partition to GDS and views, the top to GDS, in `build/lp/` |
| `make lp-X` | any rule above on release 1.2's files, such as `make lp-equiv-final`, `make lp-layout-check`, `make lp-handoff lp-handoff-check` |
| `make gating-check`, `make supply-check`, `make power-baseline power-lp` | release 1.2's gates against synchronous resets and resets in their enables; its supply sources against release 1.1's; the power split of release 1.1's and 1.2's sign-off runs |
| `make eco2-src eco2-vectors`, `make eco2-synth eco2` | release 1.3: ECO 2's patched sources and every vector set, the patched RTL's synthesis, and ECO 2 on both levels in `build/eco2/` (see `tools/README.rst`) |
| `make eco2-equiv-final`, `make eco2-tap-slack`, `make eco2-wiring-bad eco2-map-bad` | release 1.3's netlists against the patched RTL; slack through the tapped nets; bad inputs of the ECO's own checks |
| `make grade-src`, `make grade-synth`, `make grade-sc`, `make grade-top` | the 1.2 GHz grade: its patched sources in `build/grade/src/`, synthesis with clock gating, the partition to GDS and views, the top to GDS, in `build/grade/` (see `tools/README.rst`) |
| `make grade-X` | any rule on the grade's files, such as `make grade-equiv-final`, `make grade-layout-check`, `make grade-handoff grade-handoff-check grade-clamp-check` |
| `make grade-bridge-window grade-bridge-window-release`, `make grade-supply-check grade-gating-check` | the register port's refusal window on the grade's RTL and, as the bad input, on release 1.3's at 833 ps; the grade's supply sources against release 1.3's and its gates against resets |
| `make signoff` | the 1.2 GHz grade: release 1.1's layouts held to `make-signoff-3`'s GDS, release 1.2's to `make-signoff-4`'s, release 1.3's to `make-signoff-7`'s, then the grade at both levels, sign-off of `rxcfg_sc-1200` and `rxcfg-1200`, and the refusal-window, equivalence, floorplan, supply, gating, scan, netlist, flat timing, targets and hand-off checks on its netlists, with a summary in `build/signoff_summary.txt`; it passes only on SIGNOFF PASS at both levels |
| `make signoff-1.3` | release 1.3's own sign-off as before (`build/signoff_1.3_summary.txt`) |
| `make signoff-1.2` | release 1.2's own sign-off as before (`build/signoff_1.2_summary.txt`) |
| `make signoff-1.1` | release 1.1's own sign-off as before (`build/signoff_1.1_summary.txt`) |
| `make signoff-base` | release 1.0's own configurations and checks on the released layouts (`build/signoff_base_summary.txt`) |
| `make worst-paths`, `make image-merged` | the worst-path tables of the run records; the merged picture (release 1.2's with `MERGED_GDS=build/lp/rxcfg/final/rxcfg.gds MERGED_IMAGE=doc/images/rxcfg_lp_merged.png`) |
| `make handoff`, `make handoff-check`, `make clamp-check` | views of both levels for chip integration in `build/handoff/`, each read back; the power intent held to the final top netlist |
| `signoff run signoff/rxcfg_sc_1200.toml`, then `signoff/rxcfg_1200.toml` | sign-off of the grade, the partition first (`rxcfg_sc_eco2.toml` and `rxcfg_eco2.toml` for release 1.3, `rxcfg_sc_lp.toml` and `rxcfg_lp.toml` for release 1.2 (`rxcfg_sc_eco1.toml` and `rxcfg_eco1.toml` for release 1.1, `rxcfg_sc.toml` and `rxcfg.toml` for release 1.0) |
| `bash .ci/run` | what CI runs on every change |

Outputs go to `build/`, which may be a link to a scratch disk and may outlive
a checkout. Each synthesis and layout stage depends on a stamp of its sources'
content and settings under `build/stamps/`, not on their dates, so only a
changed script, constraint or RTL file redoes its stage and the ones after it.
Note that `make -n` also records a change, so an edit that is undone later
still redoes its stages once.

## Repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog of both levels as released (locked), one module a file |
| `eco/` | ECO 1: patches of the RTL, model and testbench, the registers it touches, the patched design descriptions (release 1.2 builds from the same patched sources); `eco/eco2/`: ECO 2's patches and design descriptions; `eco/grade/`: the 1.2 GHz grade's RTL patch and design descriptions at 0.833 ns |
| `tb/` | the top-level testbench, its test plan and the macro models |
| `model/` | the reference model, its tests and the vector generator |
| `tests/` | vectors, figures typed in from the standards, netlist benches, the register port's refusal-window bench (`tests/bridge/`) |
| `constraints/` | SDC of every mode at both levels; `constraints/grade/` the grade's mode files at 833 ps |
| `flow/` | the layout scripts, shared stages and one folder a level; `flow/lp/` holds release 1.2's own stages and steps, `flow/eco2/` release 1.3's spare maps and ECO steps, `flow/grade/` the grade's own stages and ungated registers |
| `upf/` | power intent |
| `signoff/` | sign-off configurations, locked limits and the pending list |
| `doc/` | specification, interface, microarchitecture, floorplan, integration notes, design review |
| `runs/` | the run table and a record of each run that decided something |
| `tools/` | everything that names the team's tools |
