# Hokitika-RXCFG

Hokitika-RXCFG is the receive configuration engine of a 5G NR handset modem. It
takes decoded PDSCH grants on a valid/ready link, computes for each of four
carrier lanes the transport block, the LDPC code blocks and their rate matching,
and a resource-element map of the slot, commits the results per slot into
ping-pong banks, and streams the active bank east to the demapper, the
descrambler and the LDPC decoder on every symbol strobe. It is built in ASAP7
with 24 SRAM macros. Lanes 1 to 3 form a hardened partition on the switched
rail VDD_SC, and the rest of the block stays on VDD_AO.

Two builds are current, both drop-in replacements of release 1.3 with its pins,
outline, grid, bumps and register map (REVISION reads 0x0103):

- Release 1.3.1 runs at 1.05 GHz. It is release 1.3 with three function fixes
  (same-slot commit order, the grant link and the register port across a
  one-cycle logic reset, and RTL assertions that fired on legal resets), laid
  out anew at both levels.
- The 1.2 GHz grade is release 1.3.1 with a few long paths cut by a register,
  laid out anew at both levels.

Every count that the specification fixes at the ports is release 1.3's in both
(8 cycles from strobe to the first east word, `reg_ack` two cycles after
`reg_valid`, 3 cycles from the link to an idle lane). In the grade a lane
commits a grant up to 7 cycles later, within the 412-cycle commit bound, and
takes a queued grant as much later as the grant ahead of it finished (record
`port-cycles-1`).

![Merged layout of release 1.3.1: lane 0's column in the west, the partition's three lanes in the middle, the east strip and the south band; memories outlined](doc/images/rxcfg_131_merged.png)

The grade's merged layout is [doc/images/rxcfg_1200_merged.png](doc/images/rxcfg_1200_merged.png).

## Targets and results

Both columns come from one clean `make signoff` (run `make-signoff-10`) on a
fresh clone of `b2a823b`, with an empty build folder and an empty home. It rebuilt
release 1.3 to its hashes, laid out release 1.3.1 and the grade to the hashes
of their working-build layouts (runs `fix-layout-3` and `grade-layout-13`),
and signed off all four configurations. Commits after `b2a823b` change
documents and records, and the summary of `make signoff`'s last step
(`1cc98bf`). Power and drop rest on the memories' typical views and
are estimates.

| target | release 1.3.1, 1.05 GHz | 1.2 GHz grade |
|---|---|---|
| `clk_core` at SS, 0.63 V, 100 C, every mode (setup, partition / top) | 952 ps: +34.6 / +24.9 ps | 833 ps: +26.6 / +34.0 ps |
| Hold at FF with 8 ps uncertainty | +11.8 / +15.0 ps | +15.4 / +15.9 ps |
| Flat timing across the hierarchy | +18.4 ps setup, +16.0 ps hold, 0 failing | +20.2 ps setup, +16.0 ps hold, 0 failing |
| Power on the workload within 33.5 / 48.0 mW (1.05 GHz) or 35.5 / 51.1 mW (1.2 GHz) | 30.761 / 44.640 mW | 31.953 / 47.225 mW |
| Static IR drop per rail within 1.9% (top) and 0.5% (partition) at the workload's peak | VDD_AO 0.85%, VDD_SC 0.74% + 0.13%, VSS 0.80% + 0.15% | VDD_AO 1.04%, VDD_SC 0.77% + 0.15%, VSS 0.83% + 0.14% |
| Register skew within 20 ps (slow / fast) | partition 17/17 ps, top 15/11 ps | partition 16/16 ps, top 15/15 ps |
| SLVT at most 25% of cells (partition, top) | 5.6%, 3.7% | 8.1%, 4.6% |
| Strobe to first east word at most 8 cycles; full-band commit within 412 | 8; 265 | 8; 265 |
| Function and register map; final netlists equal to the RTL | release 1.3's bench and vectors pass on the RTL and netlists, with three of the four fix tests (the fourth runs in `make fix-tests`); equivalent | the same |
| The fixes: each new test fails on the unfixed RTL and passes on the fixed | 4 of 4 (`make fix-tests fix-tests-before`) | 4 of 4 |
| BIST selects timed in the functional modes, in sign-off and the hand-off constraints | yes | yes |
| Drop-in for release 1.3: ports, pins, pin order, outline, M8 and M9 | 6 of 6 frozen items against release 1.3's final top | 6 of 6 |
| Register port's refusal window for the clock | 9 cycles (see open items) | 12 cycles; the bench refuses the review's write |
| Clamp run of 20,000 cycles with VDD_SC unknown; BIST with the planted fault | 25,482 cycles clean; passes | 25,482 cycles clean; passes |
| Scan chains; hand-off views with the clamp check | 18 chains, 14,029 flip-flops; 23 of 23 | 18 chains, 14,479 flip-flops; 23 of 23 |
| Mutants caught, 26 of 30 and 14 of 20 a level | 27/30, 19/20 partition; 26/30, 20/20 top | 28/30, 19/20 partition; 26/30, 19/20 top |

The [Release history](doc/release_history.rst) gives every target of each
release with its run.

## Closed and open

Closed: release 1.3.1 and the grade built on it, each from a clean checkout
(`make-signoff-10` of `b2a823b`), with SIGNOFF PASS on `rxcfg_sc-131`,
`rxcfg-131`, `rxcfg_sc-1200` and `rxcfg-1200`. Every project check passed on
both builds; the summary of the last step, the fix tests, failed on a missing
line although its make passed (see open items). The three function defects of
release 1.3 and its grade are mended and each has a test that fails before and
passes after: the same-slot commit order after a bank was freed as passed, the
grant link and the register port across a one-cycle logic reset, and the RTL
assertions that fired on legal resets. The BIST selects are timed in every
functional mode at sign-off and in the hand-off constraints. CI judges each
routed level of the grade with sign-off's layout and timing checks
(`routed_sc`, `routed_top`); CI passes 20 of 20 steps in 1,705 s on a fresh clone of `1cc98bf` (run `ci-8`), against the aim of 30 minutes. Earlier releases stay signed off as listed in the release history
(release 1.3 by `make-signoff-5` to `-7`, rebuilt to its hashes by
`make-signoff-10`).

Open:

- Run `make-signoff-10` ended FAIL on its last step: the rules `fix-tests` and `fix-tests-before` passed (make exited 0, both closing lines in the log), but the step's summary looked for a PASS line that they do not print. The summary is mended in `1cc98bf` and the rules were run again in the same build; a whole `make signoff` of the mended script was not run.
- Mutants: both tops catch exactly 26 of 30, the bar. Their four survivors are release 1.3's known ones (testbench notes); the `lane0_valid` proof that gave the grade 27 before is cut off at the time limit again. The partitions leave two survivors not yet analysed: the TB pipeline's `hdr_we` (`state == FINISH` stuck at 1, both builds) and release 1.3.1's `leading_one` term `higher || product[i]`; no test was added for them.
- `bank_order` runs on lane 0. Lanes 1 to 3 use the same bank module but the fix is not tested on them at the ports. `reset_late` forces a register inside the design, so it runs in `make fix-tests` and CI but not in sign-off's bench or gate-level runs, and its `a_on_outputs` case fails only in Poppy, not in Verilator.
- CI's routed checks are those that the requirements name and leave out sign-off's `electrical`, which found the scan enable tree's slew in this release; CI builds the grade only, and release 1.3.1's layouts are judged by `make signoff`.
- `make fix-tests-before` takes the grade's patch as released from the repository's history (commit `bba2de8`), so it needs a clone with that history.
- Release 1.3.1's refusal window covers a slow request synchronizer only while the link stays below 0.116 ns, as release 1.3's (the grade covers the link's full bound).
- The grade's partition is 51 ps short at synthesis into the register ports, which placement closes.
- The port-cycles benches behind record `port-cycles-1` are not committed.
- Release 1.2: `lte_crs_alt` written across a grant's acceptance is tested on lane 0 only, with no grants queued behind a full bank. The tree builder copies gates below 8 flip-flops. Sign-off counts port budgets about 34 ps off the mean clock arrival at the slow corner (record `flat-timing-1`).
- Release 1.3 as released keeps its defects (release history); it is superseded by release 1.3.1.

## Building and signing off

The project needs the sign-off command `signoff`, which judges every level,
the ASAP7 kit and the OpenROAD flow scripts' platform files under
`$FLOW_HOME`, KLayout, Python 3.11 (with matplotlib for the drop maps) and GNU
make. The synthesis, place-and-route, simulation and equivalence tools, their
versions and every rule that runs them are in [Tools](tools/README.rst).

| command | what it does |
|---|---|
| `make model-test`, `make vectors` | the reference model's tests; the vectors from the model |
| `make sim RUN='+test=basic'` | one testbench run on the RTL |
| `make fix-src fix-synth fix-sc fix-top` | release 1.3.1 from its patched sources to GDS in `build/fix/` |
| `make grade-src grade-synth grade-sc grade-top` | the grade from its patched sources to GDS in `build/grade/` |
| `make fix-tests fix-tests-before` | the four tests of release 1.3.1's fixes on both builds, and on release 1.3 and the grade as released, where each must fail |
| `make grade-bridge-window grade-reset-skew` | the grade's register-port refusal window and its grant link across a skewed core reset, each in a short bench; `grade-bridge-window-release` and `grade-reset-skew-bad` must see their bad inputs fail |
| `make signoff` | release 1.3 rebuilt and held to the GDS hashes of `make-signoff-7` (with releases 1.1 and 1.2 on the way), release 1.3.1 and the grade laid out and held to the hashes of `fix-layout-3` and `grade-layout-13`, sign-off of `rxcfg_sc-131`, `rxcfg-131`, `rxcfg_sc-1200` and `rxcfg-1200`, and every project check on both builds (`build/signoff_summary.txt`); `RECORD=1` renews their rows of `runs/signoff.csv` |
| `make signoff-1.3`, `signoff-1.2`, `signoff-1.1`, `signoff-base` | each earlier release signed off again from the same sources (`build/signoff_1.3_summary.txt` and so on) |
| `bash .ci/run` | what CI runs on every change |

Outputs go to `build/`. Each stage depends on a stamp of its sources' content
and settings under `build/stamps/`, and `make -n` also records a change, so an
edit that is undone later still redoes its stages once.

## Repository

| folder | contents |
|---|---|
| `rtl/`, `eco/` | the released RTL (locked); the patches of ECO 1, ECO 2, release 1.3.1 and the grade |
| `tb/`, `model/`, `tests/` | testbench and test plan, reference model, vectors and benches |
| `constraints/`, `flow/`, `upf/`, `signoff/` | SDC, layout scripts, power intent, sign-off configurations |
| `doc/` | specification, interface, microarchitecture, floorplan, integration, design review, [release history](doc/release_history.rst) |
| `runs/` | the [run table](runs/README.rst) and a record of each run that decided something |
| `tools/` | everything that names the team's tools ([Tools](tools/README.rst)) |
