Make signoff 1 and 2: both levels from a clean checkout
=======================================================

Each run cloned the repository into a fresh folder, linked ``build`` to an
empty folder and ran ``make signoff``. That rebuilds both levels from the
sources to GDS with their ECO stages, runs the sign-off command on the
partition and then on the top, and then the project's own checks on the final
netlists. The summary goes to ``build/signoff_summary.txt``.

Run 1
-----

Commit ``a6819b8`` took 68 minutes. Both levels gave SIGNOFF PASS, and
the scan, netlist and flat timing steps passed. The targets check failed on
the top's register skew, 1 ps over the floorplan document's bound::

  PASS signoff_rxcfg_sc (1811 s)
      SIGNOFF PASS rxcfg_sc: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, goals, faults
  PASS signoff_rxcfg (1871 s)
      SIGNOFF PASS rxcfg: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
  FAIL targets (1 s), log build/signoff_logs/targets.log
      MISS  rxcfg     slow register skew (ns)                     0.021  <= 0.02
  make signoff: FAIL, 1 step(s) failed

Both GDS files compared equal byte for byte with those of the working build.
The fix, a fourth attempt at the skew, is in run record Top layout 4.

Run 2
-----

Commit ``fe89d96`` took 71 minutes 44 seconds, and every step passed::

  PASS layout (223 s)
  PASS signoff_rxcfg_sc (1853 s)
      SIGNOFF PASS rxcfg_sc: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, goals, faults
  PASS signoff_rxcfg (2038 s)
      SIGNOFF PASS rxcfg: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
  PASS scan_sim (7 s)
      scan_shift: PASS, 18 chains, 14021 flops, 1154 shift cycles
  PASS netsim (135 s)
  PASS flat_timing (47 s)
  PASS targets (1 s)
      check_targets: PASS, 8 of 8 met
  make signoff: PASS, every step passed

``lock`` reads not applicable in a clone, which holds no copy of the locked
files to compare. The record check of both levels passed against
``runs/signoff.csv`` (16 and 18 items).

================================== ============== ==============
figure                             rxcfg_sc       rxcfg
================================== ============== ==============
setup slack, SS (ns)               +0.054         +0.057
hold slack, FF (ns)                +0.017         +0.017
port skew (ps)                     9.7            9.7
register skew, slow / fast (ps)    13 / 15        18 / 18
SLVT share of cells                5.9%           4.0%
power, workload (mW)               36.98          53.45 (with the partition)
drop (%)                           VDD_SC 0.132,  VDD_AO 0.929, VDD_SC 0.888,
                                   VSS 0.122      VSS 0.955
mutants, all / control             27/30, 19/20   26/30, 20/20
branch coverage                    99.6%          99.7%
placed instances                   48,176         33,577
================================== ============== ==============

Flat timing across both levels, worst of each mode (ps)::

  func         slow  setup      35.2 ps (0 failing)  hold      43.1 ps (0 failing)
  func         fast  setup     266.0 ps (0 failing)  hold       9.3 ps (0 failing)
  scan_shift   fast  setup     512.0 ps (0 failing)  hold      14.6 ps (0 failing)
  bist         fast  setup     266.0 ps (0 failing)  hold       9.3 ps (0 failing)

The netlist simulations of this run are in run record Netlist simulations 2.
Power and drop rest on the memories' typical-only views and are estimates.
The partition's GDS was the same as in run 1, and the top's GDS was the same as
that of the working build of ``fe89d96``.
