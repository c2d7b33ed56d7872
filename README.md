# Hokitika-RXCFG

Hokitika-RXCFG is the receive configuration engine of a 5G NR handset modem. It
takes decoded PDSCH grants on a valid/ready link, computes for each of four
carrier lanes the transport block, the LDPC code blocks and their rate matching,
and a resource-element map of the slot, commits the results per slot into
ping-pong banks, and streams the active bank east to the demapper, the
descrambler and the LDPC decoder on every symbol strobe. It is built in ASAP7
for 1.05 GHz with 24 SRAM macros. Lanes 1 to 3 form a hardened partition on the
switched rail VDD_SC, and the rest of the block stays on VDD_AO.

![Merged layout of release 1.2: lane 0's column in the west, the partition's three lanes with their cells and wires in the middle, the east strip and the south band; memories outlined](doc/images/rxcfg_lp_merged.png)

The regions and macros are easier to tell apart in [the region picture](doc/images/rxcfg_regions.png).

**Release 1.3** is release 1.2 with a metal-only ECO (ECO 2) that adds two
things for the LDPC decoder and for software:

- Bit 58 of the LDPC decoder bus's code-block word is 1 on the grant's first
  code block and 0 on every other, on every lane, so the decoder finds where a
  transport block's code blocks start without counting words.
- A read-only global register REVISION at offset 0x06 reads 0x0103. Releases
  1.0 to 1.2 answer that offset with `cfg_error`, so software can tell a
  release with bit 58 from one without it.

Both are built from release 1.2's spare gates on release 1.2's routed
databases: 24 spare gates in the partition and 33 at the top, with every cell
of release 1.2 in its place and every layer from V4 up unchanged, so only the
masks of M1 to M4 and V1 to V3 are made again. The pins, outline, grid and
bump map are release 1.2's. The changes come as patches in `eco/eco2/` on top
of ECO 1's, applied to a copy of the locked sources by `make eco2-src`, and
every vector set is generated from the patched model into `build/eco2/vectors`.
Release 1.3 is signed off at both levels: run `make-signoff-5`, `make
signoff` on a fresh clone of commit `e5ef4c4` with an empty build folder,
passed every step in 81 minutes, with SIGNOFF PASS on `rxcfg_sc-eco2` and
SIGNOFF PASS on `rxcfg-eco2`. The figures below are that run's. Run
`make-signoff-6` repeated it on commit `8a96548`, whose summary fails a step
on any missing figure, with the same files and figures. Later commits change
only documents.

Release 1.2 (new base layers with clock gating, 30.45 mW partition and 44.40
mW block on the workload) was signed off by a clean `make signoff` of commit
`7ca0960` (run `make-signoff-4`); its two GDS files are hashed in
`runs/make_signoff_4.gds.sha256`, and `make signoff-1.2` signs it off again
(run `make-signoff-1.2-1`, every step passed, in `make-signoff-5`'s clean
build).
Release 1.1 (ECO 1, the lane setting `lte_crs_alt`) was signed off by run
`make-signoff-3` on commit `5bc6e67` and `make signoff-1.1` signs it off
again; release 1.0 (design of `fe89d96`) is signed off by `make
signoff-base`. All build from the same sources: `make signoff` builds
release 1.1's layouts and holds their four GDS files to `make-signoff-3`'s,
then release 1.2's and holds its two GDS files to `make-signoff-4`'s, byte for
byte, before ECO 2.

## Targets and results

Release 1.3's figures come from run `make-signoff-5` (record Make signoff,
run 5). They equal to the last digit those of runs `signoff-eco2-sc-1` and
`signoff-eco2-top-1` in the working build (record `signoff-eco2`), whose final
files the clean build rebuilt byte for byte.

| target of release 1.3 | measured | run |
|---|---|---|
| Bit 58 on code block 0 of every grant on every lane, REVISION 0x0103, 0x07 unmapped | testbench `first_cb` and every run's bit 57/58 rule pass on the RTL and the gate-level netlists; both final netlists proved equal to the patched RTL | sign-off `bench`, `gatesim`, `equiv`; `make eco2-equiv-final` |
| Metal only: every cell in place, clock tree, pins, outline and V4 to M9 unchanged | 16 of 16 frozen items at both levels, 0 cells added or moved | sign-off `frozen` |
| Nets rerouted at most 150 (partition) and 100 (top) | 57 and 91 | sign-off goals |
| Power goals of release 1.2, 33.5 and 48.0 mW | 30.455 and 44.407 mW | sign-off `power` |
| Every target of release 1.2 | setup +35.8 / +32.6 ps, hold +16.5 / +17.5 ps; flat timing +12.4 ps setup, +17.2 ps hold; register skew 17/20 ps top, 16/14 ps partition; SLVT 5.9% and 3.2%; drop VDD_AO 0.88%, VDD_SC 0.73% + 0.12%; clamp run 25,482 cycles clean; BIST with the planted fault; 18 scan chains; 23 hand-off views and the clamp check | sign-off; `make netsim`, `scan-sim`, `flat-timing`, `targets-check`, `eco2-handoff-check eco2-clamp-check` |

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
| `make signoff` | release 1.3: release 1.1's layouts held to `make-signoff-3`'s GDS, release 1.2's to `make-signoff-4`'s, ECO 2 on both levels, sign-off of its configurations, then equivalence, gating, scan, netlist, flat timing, targets and hand-off checks on its netlists, with a summary in `build/signoff_summary.txt`; it passes only on SIGNOFF PASS at both levels |
| `make signoff-1.2` | release 1.2's own sign-off as before (`build/signoff_1.2_summary.txt`) |
| `make signoff-1.1` | release 1.1's own sign-off as before (`build/signoff_1.1_summary.txt`) |
| `make signoff-base` | release 1.0's own configurations and checks on the released layouts (`build/signoff_base_summary.txt`) |
| `make worst-paths`, `make image-merged` | the worst-path tables of the run records; the merged picture (release 1.2's with `MERGED_GDS=build/lp/rxcfg/final/rxcfg.gds MERGED_IMAGE=doc/images/rxcfg_lp_merged.png`) |
| `make handoff`, `make handoff-check`, `make clamp-check` | views of both levels for chip integration in `build/handoff/`, each read back; the power intent held to the final top netlist |
| `signoff run signoff/rxcfg_sc_lp.toml`, then `signoff/rxcfg_lp.toml` | sign-off of release 1.2, the partition first (`rxcfg_sc_eco1.toml` and `rxcfg_eco1.toml` for release 1.1, `rxcfg_sc.toml` and `rxcfg.toml` for release 1.0) |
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
| `eco/` | ECO 1: patches of the RTL, model and testbench, the registers it touches, the patched design descriptions (release 1.2 builds from the same patched sources); `eco/eco2/`: ECO 2's patches and design descriptions |
| `tb/` | the top-level testbench, its test plan and the macro models |
| `model/` | the reference model, its tests and the vector generator |
| `tests/` | vectors, figures typed in from the standards, netlist benches |
| `constraints/` | SDC of every mode at both levels |
| `flow/` | the layout scripts, shared stages and one folder a level; `flow/lp/` holds release 1.2's own stages and steps, `flow/eco2/` release 1.3's spare maps and ECO steps |
| `upf/` | power intent |
| `signoff/` | sign-off configurations, locked limits and the pending list |
| `doc/` | specification, interface, microarchitecture, floorplan, integration notes, design review |
| `runs/` | the run table and a record of each run that decided something |
| `tools/` | everything that names the team's tools |
