# Hokitika-RXCFG

Hokitika-RXCFG is the receive configuration engine of a 5G NR handset modem. It
takes decoded PDSCH grants on a valid/ready link, computes for each of four
carrier lanes the transport block, the LDPC code blocks and their rate matching,
and a resource-element map of the slot, commits the results per slot into
ping-pong banks, and streams the active bank east to the demapper, the
descrambler and the LDPC decoder on every symbol strobe. It is built in ASAP7
for 1.05 GHz with 24 SRAM macros. Lanes 1 to 3 form a hardened partition on the
switched rail VDD_SC, and the rest of the block stays on VDD_AO.

![Merged layout of release 1.1: lane 0's column in the west, the partition's three lanes with their cells and wires in the middle, the east strip and the south band; memories outlined](doc/images/rxcfg_merged.png)

The regions and macros are easier to tell apart in [the region picture](doc/images/rxcfg_regions.png).

**Release 1.2** has the function of release 1.1 and draws less power. It is
laid out anew on new base layers, pin-compatible with release 1.1: the
outline, pins, pin order, M8 and M9 grid and bump map are release 1.1's, so
chip integration takes it as a drop-in replacement. Synthesis gates the
enable registers with the kit's clock gate (ICGx4, 8 to 32 flip-flops a gate,
6,775 flip-flops behind 345 gates), the clock tree is built with the gates in
it, 640 spare gates wait in every region for fixes in metal, and the routed
layouts get a round of cell recovery. The RTL, ECO 1's patches, the testbench
and the workload are those of release 1.1 and are held by the locked files.
On the workload the logic power falls by 38% in the partition (17.19 to
10.65 mW) and by LOGIC_TOP_PCT for the block (27.07 to LOGIC_TOP mW); with the
memories counted as before, the partition draws 30.45 mW and the block
POWER_TOP mW, against goals of 33.5 and 48.0 mW. Release 1.2 is
STATUS_LINE

Release 1.1 (release 1.0 with ECO 1, which moves the second DMRS symbol of
pos1 with l0 = 3 from 11 to 12 under the lane setting `lte_crs_alt`) was
signed off by run `make-signoff-3` on commit `5bc6e67`, and `make signoff-1.1`
signs it off again on its own configurations. Release 1.0 (design of
`fe89d96`) is signed off by `make signoff-base`. Both build from the same
sources: `make signoff` builds release 1.1's layouts first and holds their
four GDS files to those of `make-signoff-3`, byte for byte
(`runs/make_signoff_3.gds.sha256`).

## Targets and results

Figures come from run `make-signoff-3`, `make signoff` on a fresh clone of
commit `5bc6e67`, which built both levels as released, applied ECO 1 to
both, ran the sign-off command on the ECO configurations of the partition and
then of the top, and the project's own checks on the ECO netlists (records
in `runs/`). The memories have typical timing views only, so figures that rest
on them (power, drop, paths through a memory) are estimates.

| target (requirements) | measured on release 1.1 | run |
|---|---|---|
| `clk_core` 1.05 GHz at SS, 0.63 V, 100 C | setup slack +0.057 ns top, +0.035 ns partition; every mode and corner met | sign-off `rxcfg-eco1`, `rxcfg_sc-eco1` |
| `clk_cfg` 400 MHz, asynchronous; scan shift 100 MHz | met in every mode; crossings pass with their listed schemes | sign-off `rxcfg-eco1` |
| Uncertainty 30 ps / 75 ps setup, 8 ps hold | in every SDC; `sdc` check passes | sign-off, both levels |
| Modes `func`, `func_sc_off`, `scan_shift`, `bist` | all four timed at SS, TT, FF; hold slack +0.017 ns worst at both levels; flat timing across both levels +34.9 ps setup, +9.3 ps hold | sign-off, both levels; `make flat-timing` |
| Port budgets 380 / 430 / 475 ps, 1.25 ns | as given, from the mean clock arrival; port skew 10 ps top, 10 ps partition | sign-off, both levels |
| Strobe to first east word at most 8 cycles, equal for every lane | 8 cycles on every bus of every lane | testbench `workload` |
| Full-band commit within 412 cycles (W = 16) | 265 cycles | testbench `workload` |
| SLVT at most 25% of cells | 5.9% partition, 4.0% top | `make signoff`, targets step |
| 2:1 outline, long side east-west, 62% starting utilization | 266.98 x 133.38 um (2.002), unchanged since RTL freeze | sign-off goals `die_aspect_ratio` and `die_area_um2` |
| Register port and test pins south; grant and strobe west; buses east | pins, pin order and outline held to release 1.0 by the frozen table | sign-off `frozen` |
| Signals on M1 to M7, M8 and M9 for power | signals on M2 to M7; M8 and M9 held to release 1.0 | sign-off `routing`, `frozen` |
| Static IR at most 3% per rail at 1.25 times peak (top 1.9%, partition 0.5%) | VDD_AO 0.93%; VDD_SC 0.89% top + 0.13% partition; VSS 0.96% + 0.12%; at 1.25 times: 1.16%, 1.28%, 1.35% (estimates) | sign-off, both levels; record `signoff-eco1` |
| No unknown through the clamps for 20,000 cycles of lane 0 with VDD_SC unknown; lanes 1 to 3 restart clean | 21,337 cycles of lane 0 streaming with the partition off (8,982 registers and 18 macros unknown), 0 cycles with an unknown clamp output; lanes 1 to 3 then streamed words that matched the model | `make netsim` in `make signoff` |
| March BIST passing on all 24 macros | passes on all 24 macros of the ECO netlists, and sets exactly the planted fault's bit | `make netsim` in `make signoff` |
| About 80,000 instances | 60,220 synthesized cells in both levels; about 82,200 placed instances (48,527 partition, 33,693 top) | sign-off `size` and `placement` |

The project's own register skew bound of 20 ps, from the floorplan document, is
met at both levels of release 1.1: 18 ps and 17 ps at the top's slow and fast
corners, 13 ps and 15 ps in the partition, and the partition's registers 7 ps
and 15 ps after the top's.

ECO 1's own targets stand as goals in the ECO configurations, with bounds from
the patch: 367 cells added, 19 removed and 647 nets drawn again in the
partition, 121, 6 and 242 at the top. No cell of release 1.0 moved or changed
size (sign-off `frozen`).

## What is closed and what is open

Closed:

- Release 1.1 from a clean checkout: both levels built as released, ECO 1
  applied to both, SIGNOFF PASS on both ECO configurations in one `make
  signoff` run (`make-signoff-3`), with the frozen tables held against the
  released databases, zero router violations, the DRC deck clean, LVS by
  tracing and each ECO netlist proved equal to the patched RTL.
- The project's own checks on the ECO netlists in that run: the scan shift
  simulation through all 18 chains (the eight new flip-flops stitched into
  chains of their own domains), the reset, clamp and BIST simulations with the
  planted fault, flat timing in every mode and corner, the targets check, the
  hand-off views read back (23 of 23) and the clamp check.
- The ECO 1 tests of the patched testbench pass at both levels and fail on the
  release RTL; the release's twelve runs pass unchanged on the patched RTL,
  and the patched model gives the release's vector sets byte for byte.
- The findings of the review of ECO 1, and of the review of release 1.0 (the
  worst paths in record `signoff-eco1`, the merged picture above), are
  closed.
- CI adds ECO 1 at both levels, its equivalence and the patched RTL's bench
  with mutants; it passes 22 of 22 steps in 32 minutes on a fresh clone, on a
  machine shared with a whole sign-off run (run `ci-2`).

Open, and accepted for this release:

- Mutants that the draws leave alive, and branches left uncovered, are listed
  with their causes in the test plan ([tb/README.rst](tb/README.rst)). The
  one that ECO 1's edit of the symbol plan adds (a bit of the PTRS reference
  of symbol 3) is argued equivalent there; its proof timed out. No bench of
  the partition's own, driven at its ports, was written, so the streamer's
  strobe-spacing survivor stays out of reach.
- The write of `lte_crs_alt` across a grant's acceptance is tested on lane 0
  only, and no test queues grants behind a full bank while the bit is
  written. The ports cannot show the cycle in which a write lands, so that
  test shows the bit entering the snapshot in the same cycle as another
  setting, not the cycle itself.
- The partition's worst setup path is now ECO 1's read-back path from the
  reset input, +0.035 ns against the release's +0.054 ns (record
  `signoff-eco1` gives the cause and the first remedy).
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
| `make signoff` | release 1.1: both levels to GDS as released, ECO 1 on both, sign-off of the ECO configurations, then equivalence, scan, netlist, flat timing, targets and hand-off checks on the ECO netlists, with a summary in `build/signoff_summary.txt`; it passes only on SIGNOFF PASS at both levels |
| `make signoff-base` | release 1.0's own configurations and checks on the released layouts (`build/signoff_base_summary.txt`) |
| `make worst-paths`, `make image-merged` | the worst-path tables of the run records; the merged picture |
| `make handoff`, `make handoff-check`, `make clamp-check` | views of both levels for chip integration in `build/handoff/`, each read back; the power intent held to the final top netlist |
| `signoff run signoff/rxcfg_sc_eco1.toml`, then `signoff/rxcfg_eco1.toml` | sign-off of release 1.1, the partition first (`rxcfg_sc.toml` and `rxcfg.toml` for release 1.0) |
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
| `eco/` | ECO 1: patches of the RTL, model and testbench, the registers it touches, the patched design descriptions |
| `tb/` | the top-level testbench, its test plan and the macro models |
| `model/` | the reference model, its tests and the vector generator |
| `tests/` | vectors, figures typed in from the standards, netlist benches |
| `constraints/` | SDC of every mode at both levels |
| `flow/` | the layout scripts, shared stages and one folder a level |
| `upf/` | power intent |
| `signoff/` | sign-off configurations, locked limits and the pending list |
| `doc/` | specification, interface, microarchitecture, floorplan, integration notes, design review |
| `runs/` | the run table and a record of each run that decided something |
| `tools/` | everything that names the team's tools |
