# Hokitika-RXCFG

Hokitika-RXCFG is the receive configuration engine of a 5G NR handset modem. It
takes decoded PDSCH grants on a valid/ready link, computes for each of four
carrier lanes the transport block, the LDPC code blocks and their rate matching,
and a resource-element map of the slot, commits the results per slot into
ping-pong banks, and streams the active bank east to the demapper, the
descrambler and the LDPC decoder on every symbol strobe. It is built in ASAP7
for 1.05 GHz with 24 SRAM macros. Lanes 1 to 3 form a hardened partition on the
switched rail VDD_SC, and the rest of the block stays on VDD_AO.

![Routed top level: lane 0 in the west column, the partition in the middle, the east strip of clamps and output registers](doc/images/rxcfg_routed.png)

The block is **not signed off yet**: the sign-off command gives no SIGNOFF PASS
at either level. What is open is listed below and in `signoff/pending`.

## Targets and results

Figures come from the layouts and runs of commit `d43c6ce`; later commits
changed documents, records and assertion-only RTL lines, and the synthesized
netlists stayed byte-identical. "Sign-off" means the sign-off command's whole
run of the named level (records in `runs/`); the other rows name the project's
own run.

| target (requirements) | measured | run |
|---|---|---|
| `clk_core` 1.05 GHz at SS, 0.63 V, 100 C | setup slack +0.075 ns top, +0.034 ns partition; every mode and corner met | sign-off `rxcfg`, `rxcfg_sc` |
| `clk_cfg` 400 MHz, asynchronous; scan shift 100 MHz | met in every mode; crossings pass with their listed schemes | sign-off `rxcfg` |
| Uncertainty 30 ps / 75 ps setup, 8 ps hold | in every SDC; `sdc` check passes | sign-off, both levels |
| Modes `func`, `func_sc_off`, `scan_shift`, `bist` | all four timed at SS, TT, FF; hold slack +0.016 ns worst | sign-off `rxcfg` |
| Port budgets 380 / 430 / 475 ps, 1.25 ns | as given, from the mean clock arrival; port skew 9 ps | sign-off `rxcfg` |
| Strobe to first east word at most 8 cycles, equal for every lane | 8 cycles on every bus of every lane | testbench `workload` |
| Full-band commit within 412 cycles (W = 16) | 265 cycles | testbench `workload` |
| SLVT at most 25% of cells | 5.6% partition, 3.0% top | layout final reports, `sc-layout-5`, `top-layout-3` |
| 2:1 outline, long side east-west, 62% starting utilization | 266.98 x 133.38 um (2.002), fixed since RTL freeze, when it gave 62.0% | floorplan document, sign-off goals `die_aspect_ratio` and `die_area_um2` |
| Register port and test pins south; grant and strobe west; buses east | held by the floorplan check | `make layout-check` |
| Signals on M1 to M7, M8 and M9 for power | signals on M2 to M7, no signal above M7 | sign-off `routing` |
| Static IR at most 3% per rail at 1.25 times peak (top 1.9%, partition 0.5% at the workload) | partition VDD_SC 0.12%; top VDD_AO 0.92%, VSS 0.97%, VDD_SC 0.90% (with the partition's load, see below) | sign-off `rxcfg_sc`; top `--only power,ir` of `top-layout-3` |
| Bumps at 50 um, each VDD bump on the rail beneath it | 18 sites: 6 VDD_SC, 4 VDD_AO, 8 VSS | floorplan document |
| No unknown through the clamps for 20,000 cycles of lane 0 with VDD_SC unknown; lanes 1 to 3 restart clean | passed on the final netlists, 21,337 cycles with the partition off | `make netsim` on the final netlists |
| March BIST passing on all 24 macros | passed, and fails on a planted fault | testbench `bist`; `make netsim` on the final netlists |
| About 80,000 instances | 59,958 synthesized cells; about 81,500 cells placed with scan, clock trees and repair, and 24 macros | synthesis; final layouts |


## What is closed and what is open

Latest state (commit e6eafa6, RTL freeze declared at commit b71ace4; the only
later RTL change is df69e3c, which streams TB header words 0 to 3 from the
header macro on the LDPC bus, as the design review's finding asked). The block
is not signed off. The partition's third whole sign-off run on the layout of
commit afa98df passed 26 checks, mutants included (its draw now meets the bar
with five survivors, listed in the test plan), and failed only the record
figures, which moved with the wider partition, and a pending row that no
longer failed. The top has no whole run on this layout. `make signoff` exists
and has not yet been run from a clean checkout. On the same build the scan
shift simulation, the reset, clamp (25,482 cycles) and BIST netlist
simulations with the planted fault, and flat timing passed; the targets check
misses the top's slow-corner register skew (0.030 ns against 0.020 ns). Open
items stand in signoff/pending.

Closed:

- Both levels from RTL to routed GDS at full size, with zero router
  violations, clean DRC (the flow's deck, stock-block rules aside) and LVS by
  tracing, and the final netlists proved equal to the RTL.
- The top's whole sign-off run passes 28 checks, among them slack, clocks,
  electrical, sdc, crossings, equivalence, gatesim, bench, coverage (99.6% of
  branches), mutants (26 of 30), power and ir. Its one failure is `levels`.
- The partition's second whole sign-off run passes 25 checks, with mutants
  open on their pending row. Its gatesim miss, an RTL assertion that fired from
  one random start before the reset had been held, is fixed in the current
  commit, and a gatesim run of the partition then passed 24 of 24.
- The project's own checks: the reference model's 44 tests, the scan shift
  simulation through all 18 chains, flat timing across both levels in every
  mode and corner (setup +28.5 ps, hold +16.4 ps on the routed levels), and
  the reset, clamp and BIST simulations of the final netlists.

Open:

- The partition's mutant draw catches 25 of 30 (26 needed). Until a partition
  run passes, the top's `levels` check fails, and the top's ir check does not
  count the partition's load on VDD_SC (it reads 0% there). The 0.90% above
  comes from a top-only power and ir run taken while the partition's run still
  matched its GDS.
- The layouts of the fixed outline (run `floorplan-fixed-1`), which give the
  partition 9.5 um of the east strip and its memory straps their missing vias,
  have not been through sign-off. The figures above are those of the earlier
  layouts.
- Mutant survivors that no legal input can reach, and branches left
  uncovered, are listed in the test plan (`tb/README.rst`).
- The TB header words 0 to 3 of the header macro are written for every grant
  but no bus streams them; the LDPC bus carries the same fields from the
  descriptor macro. Three of the partition's surviving mutants sit there.


## Building

The project needs the sign-off command `signoff`, which judges every level,
the ASAP7 kit and the OpenROAD flow scripts' platform files under
`$FLOW_HOME`, KLayout, Python 3.11 and GNU make. The synthesis,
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
| `make equiv-final` | the final netlists of both levels against the RTL |
| `make netsim NETLIST_TOP=... NETLIST_SC=...` | reset, clamp and BIST simulations of netlists |
| `make scan-sim`, `make flat-timing` | scan shift through every chain, timing across both levels |
| `make targets-check` | SLVT share, starting utilization, register skew and the partition's clock arrival of the final layouts against their targets |
| `make signoff` | both levels to GDS, the sign-off of each, then the scan, netlist, flat timing and targets runs on the final netlists, with a summary in `build/signoff_summary.txt`; it passes only on SIGNOFF PASS at both levels |
| `make handoff`, `make handoff-check`, `make clamp-check` | views of both levels for chip integration in `build/handoff/`, each read back; the power intent held to the final top netlist |
| `signoff run signoff/rxcfg_sc.toml`, then `signoff/rxcfg.toml` | sign-off, the partition first |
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
| `rtl/` | SystemVerilog of both levels, one module a file |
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
