# Hokitika-RXCFG

Hokitika-RXCFG is the receive configuration engine of a 5G NR handset modem. It
takes decoded PDSCH grants on a valid/ready link, computes for each of four
carrier lanes the transport block, the LDPC code blocks and their rate matching,
and a resource-element map of the slot, commits the results per slot into
ping-pong banks, and streams the active bank east to the demapper, the
descrambler and the LDPC decoder on every symbol strobe. It is built in ASAP7
for 1.05 GHz with 24 SRAM macros. Lanes 1 to 3 form a hardened partition on the
switched rail VDD_SC, and the rest of the block stays on VDD_AO.

![Routed top level: lane 0 in the west column, the partition drawn as its abstract in the middle, the east strip of clamps and output registers, and the south band](doc/images/rxcfg_routed.png)

The regions and macros are easier to tell apart in [the region picture](doc/images/rxcfg_regions.png).

**Release 1.0** is the commit that carries this README. Its design, constraints
and flow are those of commit `fe89d96`, and later commits change documents and
records only. The block is **signed off**: a clean
`make signoff` of commit `fe89d96` (run `make-signoff-2`) gave SIGNOFF PASS at
both levels, and the project's own scan, netlist, flat timing and targets checks
passed. The pending list is empty.

## Targets and results

Figures come from run `make-signoff-2`: `make signoff` on a fresh clone of
commit `fe89d96`, which rebuilt both levels from the sources to GDS and ran the
sign-off command on the partition and then on the top, and the project's own
checks on the final netlists (records in `runs/`). The memories have typical
timing views only, so figures that rest on them (power, drop, paths through a
memory) are estimates.

| target (requirements) | measured | run |
|---|---|---|
| `clk_core` 1.05 GHz at SS, 0.63 V, 100 C | setup slack +0.057 ns top, +0.054 ns partition; every mode and corner met | sign-off `rxcfg`, `rxcfg_sc` |
| `clk_cfg` 400 MHz, asynchronous; scan shift 100 MHz | met in every mode; crossings pass with their listed schemes | sign-off `rxcfg` |
| Uncertainty 30 ps / 75 ps setup, 8 ps hold | in every SDC; `sdc` check passes | sign-off, both levels |
| Modes `func`, `func_sc_off`, `scan_shift`, `bist` | all four timed at SS, TT, FF; hold slack +0.017 ns worst at both levels | sign-off, both levels |
| Port budgets 380 / 430 / 475 ps, 1.25 ns | as given, from the mean clock arrival; port skew 10 ps top, 10 ps partition | sign-off, both levels |
| Strobe to first east word at most 8 cycles, equal for every lane | 8 cycles on every bus of every lane | testbench `workload` |
| Full-band commit within 412 cycles (W = 16) | 265 cycles | testbench `workload` |
| SLVT at most 25% of cells | 5.9% partition, 4.0% top | `make targets-check` |
| 2:1 outline, long side east-west, 62% starting utilization | 266.98 x 133.38 um (2.002), fixed at RTL freeze, when it gave 62.0% | sign-off goals `die_aspect_ratio` and `die_area_um2` |
| Register port and test pins south; grant and strobe west; buses east | held by the floorplan check | `make layout-check` |
| Signals on M1 to M7, M8 and M9 for power | signals on M2 to M7 | sign-off `routing` |
| Static IR at most 3% per rail at 1.25 times peak (top 1.9%, partition 0.5%) | VDD_AO 0.93%; VDD_SC 0.89% top + 0.13% partition; VSS 0.95% + 0.12%; at 1.25 times: 1.16%, 1.27%, 1.35% (estimates) | sign-off, both levels; records `ir-2`, `make-signoff-2` |
| Bumps at 50 um, each VDD bump on the rail beneath it | 18 sites: 6 VDD_SC, 4 VDD_AO, 8 VSS | floorplan document |
| No unknown through the clamps for 20,000 cycles of lane 0 with VDD_SC unknown; lanes 1 to 3 restart clean | 21,337 cycles of lane 0 streaming with the partition off, 0 cycles with an unknown clamp output; lanes 1 to 3 then streamed words that matched the model (run `netsim-2`) | `make netsim` in `make signoff` |
| March BIST passing on all 24 macros | passes on all 24 macros of the final netlists, and sets exactly the planted fault's bit (run `netsim-2`) | `make netsim` in `make signoff` |
| About 80,000 instances | 60,241 synthesized cells in both levels; about 81,750 placed instances with scan, clock trees, repair and the 24 macros (48,176 partition, 33,577 top) | sign-off `size` and `placement` |

The project's own register skew bound of 20 ps, from the floorplan document, is
met at both levels: the top's registers spread over 18 ps at the slow and the
fast corner, and the partition's over 13 ps and 15 ps (`make targets-check`).


## What is closed and what is open

RTL freeze was declared at commit `b71ace4`. The only later RTL change is
`df69e3c`, which streams TB header words 0 to 3 from the header macro on the
LDPC bus, as the design review asked (finding P1). The outline has been fixed
since the freeze.

Closed:

- Both levels, from a clean checkout to GDS with their ECO stages, give
  SIGNOFF PASS in one `make signoff` run (`make-signoff-2`), with zero router
  violations, the flow's DRC deck clean, LVS by tracing and the final
  netlists proved equal to the RTL. Each clean build gave the same GDS, byte
  for byte, as the working build of its commit.
- The project's own checks in that run: the scan shift simulation through all
  18 chains, the reset, clamp and BIST simulations of the final netlists with
  the planted fault, flat timing across both levels in every mode and corner,
  and the targets check (SLVT share, register skew and the partition's clock
  arrival at the top).
- `make handoff` wrote every view for chip integration in the clean build of
  `make-signoff-2`, and `make handoff-check` read all 23 back, while four
  damaged views failed (integration notes in `doc/integration.rst`). The clamp
  check held the power intent to that final top netlist, and failed on every
  bad netlist.
- CI passes 16 of 16 steps in 29 minutes on a fresh clone (run `ci-1`).
- The findings of the review of the first full pass are closed in the design
  review document.

Open, and accepted for this release:

- Mutants that the partition's and the top's draws leave alive, and branches
  left uncovered, are listed with their causes in the test plan
  ([tb/README.rst](tb/README.rst)). Each changes nothing that the interface
  defines at the top's ports in functional mode, or acts only in scan mode.
  The one that did (the lane register port's `reg_valid`) now has a test, and
  the partition's draw caught it in `make-signoff-2`. No bench of the
  partition's own, driven at its ports, was written. It could reach the streamer's strobe-spacing survivor,
  which the top's strobe filter keeps from its ports.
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
