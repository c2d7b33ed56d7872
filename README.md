# Hokitika-RXCFG

Hokitika-RXCFG is the receive configuration engine of a 5G NR handset modem. It
takes decoded PDSCH grants on a valid/ready link, computes for each of four
carrier lanes the transport block, the LDPC code blocks and their rate matching,
and a resource-element map of the slot, commits the results per slot into
ping-pong banks, and streams the active bank east to the demapper, the
descrambler and the LDPC decoder on every symbol strobe. It is built in ASAP7
with 24 SRAM macros. Lanes 1 to 3 form a hardened partition on the switched
rail VDD_SC, and the rest of the block stays on VDD_AO. Release 1.3 runs at
1.05 GHz. The 1.2 GHz grade is release 1.3 with a few long paths cut by a
register, laid out anew at both levels as a drop-in with the same pins,
outline, bumps and register map.

Every count that the specification fixes at the ports stays release 1.3's (8 cycles from strobe to the first east word, `reg_ack` two cycles after `reg_valid`, 3 cycles from the link to an idle lane). A lane commits a grant up to 7 cycles later, within the 412-cycle commit bound, and takes a queued grant as much later as the grant ahead of it finished; testbench runs at 833 ps moved lane acceptances by 0 to 5 cycles with identical port traces (record `port-cycles-1`).

![Merged layout of the 1.2 GHz grade: lane 0's column in the west, the partition's three lanes in the middle, the east strip and the south band; memories outlined](doc/images/rxcfg_1200_merged.png)

## Targets and results

Each column comes from a clean `make signoff` on a fresh clone with an empty
build folder and an empty home. Release 1.3's run was repeated to the last
digit by `make-signoff-7`. The grade's run `make-signoff-9` rebuilt releases
1.1 to 1.3 to their hashes and the grade to those of its working build (run
`grade-layout-11`). Commits after `e7c27b7` change only documents and
records. Power and drop rest on the memories' typical views and are
estimates.

| target | release 1.3, 1.05 GHz (`make-signoff-5` of `e5ef4c4`) | 1.2 GHz grade (`make-signoff-9` of `e7c27b7`) |
|---|---|---|
| `clk_core` at SS, 0.63 V, 100 C, every mode (setup, partition / top) | 952 ps: +35.8 / +32.6 ps | 833 ps: +28.4 / +18.1 ps |
| Hold at FF with 8 ps uncertainty | +16.5 / +17.5 ps | +14.4 / +14.4 ps |
| Flat timing across the hierarchy | +12.4 ps setup, +17.2 ps hold | +6.0 ps setup, +15.1 ps hold, 0 failing |
| Power on the workload within 33.5 / 48.0 mW (1.05 GHz) or 35.5 / 51.1 mW (1.2 GHz) | 30.455 / 44.407 mW | 32.349 / 47.621 mW |
| Static IR drop per rail within 1.9% (top) and 0.5% (partition) at the workload's peak, which sums to 3% at 1.25 times the workload | at the workload VDD_AO 0.88%, VDD_SC 0.73% + 0.12% | at the workload VDD_AO 1.00%, VDD_SC 0.78% + 0.18%, VSS 0.84% + 0.20%; at 1.25 times 1.25%, 1.20%, 1.30% |
| Register skew within 20 ps (slow / fast) | partition 16/14 ps, top 17/20 ps | partition 14/14 ps, top 18/14 ps |
| SLVT at most 25% of cells (partition, top) | 5.9%, 3.2% | 9.0%, 3.7% |
| Strobe to first east word at most 8 cycles; full-band commit within 412 | 8; 265 | 8; 265 |
| Function and register map; final netlists equal to the RTL | bit 58 and REVISION 0x0103 (`first_cb`) pass; equivalent | release 1.3's bench and vectors pass; equivalent |
| Layout kept: metal-only ECO (1.3), drop-in for 1.3 (grade) | 16 of 16 frozen items, 0 cells added or moved, 57 / 91 nets rerouted (limits 150 / 100) | 6 of 6 frozen items against release 1.3's final DEF |
| Register port's refusal window for the clock | 9 cycles (see open items) | 12 cycles; the bench refuses the review's write |
| A core reset alone in mid-traffic on the grant link, its two synchronizers a cycle apart | not tested; a two-cycle case fails (see open items) | 18 of 18 cases (`make grade-reset-skew`) |
| Clamp run of 20,000 cycles with VDD_SC unknown; BIST with the planted fault | 25,482 cycles clean; passes | 25,482 cycles clean; passes |
| Scan chains; hand-off views with the clamp check | 18 chains; 23 of 23 | 18 chains, 14,479 flip-flops; 23 of 23 |
| Mutants caught, 26 of 30 and 14 of 20 a level | 27/30, 19/20 partition; 26/30, 20/20 top | 28/30, 19/20 partition; 27/30, 19/20 top |

The [Release history](doc/release_history.rst) gives every target of each
release with its run.

## Closed and open

Closed: every release is signed off from a clean checkout with SIGNOFF PASS at
both levels and every project check passing (the grade by `make-signoff-9`,
release 1.3 by `make-signoff-5` to `-7`, release 1.2 by `make-signoff-4`,
release 1.1 by `make-signoff-3`, release 1.0 by `make-signoff-2`). The grade's
grant link takes no record while the logic behind it captures reset, also
with its two reset synchronizers a cycle apart (fixed after the reset-skew
bench found a two-cycle case). CI passes 18 of 18 steps on the grade in
955 s on a fresh clone of `7552730` (run `ci-7`; 1,136 s in `ci-6` of
`f599d86`), against the aim of 30 minutes.

Open:

- Every draw leaves survivors that no port can show (test plan), and no check was added for the grade's. The grade's top caught 27 of 30 in `make-signoff-9`, one above the bar, and 26 in every run before the reset fix: the strobe input's reset of `lane0_valid` is a proof that ends near sign-off's processor-time limit, and it ended within it once the ingress changed; where it is cut off again the top is back at exactly 26. The draw depends on the RTL's text, not on the build's path: every run on record drew the same mutants for the same RTL, and no proof on record can lower the count (testbench notes, mutants of the 1.2 GHz grade).
- The two benches behind record `port-cycles-1` (a port monitor beside the locked bench, and a lane-alone bench) are not committed.
- Release 1.3's refusal window covers a slow request synchronizer only while the link stays below 0.116 ns. The grade covers the link's full bound.
- Flat timing reads the grade's worst setup at +6.0 ps, against +18.1 ps in the top's own sign-off; the flow's own final report also reads +6 ps, on a clock gate's enable in lane 0's rate matcher. Which path flat timing reads and why the two differ was not traced.
- The grade's partition is 51 ps short at synthesis into the register ports, which placement closes.
- Release 1.3: a core reset of two cycles whose fall the core's synchronizer takes a cycle late reaches it as one cycle, and the grant link can take a record at the edge where the logic captures reset (found by a copy of the reset-skew bench, not committed, on release 1.3's RTL; the grade is fixed). A reset pulse shorter than the specification allows fires `a_on_outputs`. REVISION's taps cost slack (`response_error` is the top's worst in flat timing, +12.4 ps). Two dead cells are tied low, release 1.2's scan patterns must be generated again, and the frozen tree's fast-corner skew stays 19.5 ps.
- Release 1.2: `lte_crs_alt` written across a grant's acceptance is tested on lane 0 only, with no grants queued behind a full bank. The tree builder copies gates below 8 flip-flops. Sign-off counts port budgets about 34 ps off the mean clock arrival at the slow corner, and flat timing clocks the partition 20 ps ahead of the top's balance report (record `flat-timing-1`).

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
| `make grade-src grade-synth grade-sc grade-top` | the grade from its patched sources to GDS in `build/grade/` |
| `make grade-bridge-window grade-reset-skew` | the grade's register-port refusal window and its grant link across a skewed core reset, each in a short bench; `grade-bridge-window-release` and `grade-reset-skew-bad` must see their bad inputs fail |
| `make signoff` | release 1.1's, 1.2's and 1.3's layouts held to the GDS hashes of `make-signoff-3`, `-4` and `-7`, the grade laid out and held to `grade-layout-11`'s, sign-off of `rxcfg_sc-1200` and `rxcfg-1200`, and every project check (`build/signoff_summary.txt`) |
| `make signoff-1.3`, `signoff-1.2`, `signoff-1.1`, `signoff-base` | each earlier release signed off again from the same sources (`build/signoff_1.3_summary.txt` and so on) |
| `bash .ci/run` | what CI runs on every change |

Outputs go to `build/`. Each stage depends on a stamp of its sources' content
and settings under `build/stamps/`, and `make -n` also records a change, so an
edit that is undone later still redoes its stages once.

## Repository

| folder | contents |
|---|---|
| `rtl/`, `eco/` | the released RTL (locked); the patches of ECO 1, ECO 2 and the grade |
| `tb/`, `model/`, `tests/` | testbench and test plan, reference model, vectors and benches |
| `constraints/`, `flow/`, `upf/`, `signoff/` | SDC, layout scripts, power intent, sign-off configurations |
| `doc/` | specification, interface, microarchitecture, floorplan, integration, design review, [release history](doc/release_history.rst) |
| `runs/` | the [run table](runs/README.rst) and a record of each run that decided something |
| `tools/` | everything that names the team's tools ([Tools](tools/README.rst)) |
