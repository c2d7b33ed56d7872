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

Run 3: release 1.1
------------------

For release 1.1, ``make signoff`` builds both levels as released, applies
ECO 1 to both, runs the sign-off command on the ECO configurations
(``rxcfg_sc_eco1`` and then ``rxcfg_eco1``), proves both ECO netlists against
the patched RTL, and runs the scan, netlist, flat timing, targets and
hand-off checks on the ECO netlists. Commit ``5bc6e67`` took 73 minutes 21
seconds on a fresh clone with an empty build folder, with CI running beside
it for the first 32 minutes, and every step passed::

  PASS layout (312 s)
  PASS eco_layout (109 s)
  PASS signoff_rxcfg_sc_eco1 (1787 s)
      SIGNOFF PASS rxcfg_sc-eco1: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
  PASS signoff_rxcfg_eco1 (1927 s)
      SIGNOFF PASS rxcfg-eco1: 30 passed; not applicable: lock, antenna, rebuilt, faults
  PASS eco_equivalence (17 s)
      Verdict: EQUIVALENT (exit 0) ... (partition)
      Verdict: EQUIVALENT (exit 0) ... (top)
  PASS scan_sim (5 s)
      scan_shift: PASS, 18 chains, 14029 flops, 1156 shift cycles
  PASS netsim (112 s)
      clamp_x: lane 0 streamed 45 slots (630 symbols, 10957 words) in 21337 cycles, partition off
      clamp_x: 21384 cycles with the clamps holding unknown inputs, 0 with unknown clamp outputs
      clamp_x: words checked per lane: 10957 397 442 482
      bist: PASS after 2977 core cycles (and the planted fault: lane 2 BIST_RESULT 0x108)
  PASS flat_timing (49 s)
      func  slow  setup  34.9 ps (0 failing)  hold 43.1 ps;  fast  setup 280.8 ps  hold 9.3 ps
  PASS targets (0 s)
      check_targets: PASS, 8 of 8 met
  PASS handoff (82 s)
      handoff check: 23 of 23 views pass
      clamp check: PASS
  make signoff: PASS, every step passed

``lock`` is not applicable in a clone that has no locked files beside it; CI
and the working build compare them. The four GDS files (both levels as
released and after ECO 1) equal those of the working build and of the CI
clone byte for byte. The 14,029 scanned flip-flops are the release's 14,021
and the eight new ones, six in the partition's chains and two in the top's.

Release 1.0 on its own configurations
-------------------------------------

``make signoff-base`` ran in the working build (run ``signoff-base-1``), on
release layouts whose GDS equals the clean build's, and every step passed in
62 minutes::

  PASS signoff_rxcfg_sc (1774 s)
      SIGNOFF PASS rxcfg_sc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
  PASS signoff_rxcfg (1813 s)
      SIGNOFF PASS rxcfg: 30 passed; not applicable: frozen, antenna, rebuilt, faults
  PASS scan_sim, netsim, flat_timing, targets
  make signoff: PASS, every step passed

It was not repeated on a fresh clone.

Run 4: release 1.2 from a clean checkout
----------------------------------------

Run ``make-signoff-4`` was ``make signoff`` on a fresh clone of commit
``7ca0960`` with an empty build folder. It built release 1.0 and ECO 1 at
both levels, compared their four GDS files with those of run
``make-signoff-3``, laid out release 1.2 at both levels, signed off its
configurations and ran the project's checks on its netlists. Every step
passed in 3,925 s (65 minutes)::

  PASS layout (238 s)
  PASS eco_layout (76 s)
  PASS release_1.1_gds (0 s)
      build/rxcfg_sc/final/rxcfg_sc.gds: OK
      build/rxcfg/final/rxcfg.gds: OK
      build/eco1/rxcfg_sc/final/rxcfg_sc.gds: OK
      build/eco1/rxcfg/final/rxcfg.gds: OK
  PASS lp_layout (226 s)
      rxcfg_sc: Result: spare cells 360 in 36 clusters
      rxcfg_sc: Result: recovery cell power 35.147 mW to 35.041 mW, cells 47202 to 47211
      rxcfg: Result: spare cells 280 in 28 clusters
      rxcfg: Result: recovery cell power 22.487 mW to 22.233 mW, cells 33860 to 33864
  PASS signoff_rxcfg_sc_lp (1619 s)
      SIGNOFF PASS rxcfg_sc-lp: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
  PASS signoff_rxcfg_lp (1591 s)
      SIGNOFF PASS rxcfg-lp: 30 passed; not applicable: lock, antenna, rebuilt, faults
  PASS lp_equivalence (13 s)
  PASS layout_check (3 s)
  PASS supply_check (1 s)
  PASS gating_check (2 s)
  PASS scan_sim (4 s)
      18 chains delivered their pattern
  PASS netsim (63 s)
      clamp_x: 21384 cycles with the clamps holding unknown inputs, 0 with unknown clamp outputs
      bist: PASS after 2977 core cycles (and the planted fault)
  PASS flat_timing (33 s)
      func  slow  setup  4.9 ps (0 failing)  hold 42.0 ps;  fast  setup 276.3 ps  hold 17.3 ps
  PASS targets (0 s)
      check_targets: PASS, 8 of 8 met
  PASS handoff (56 s)
      handoff check: 23 of 23 views pass
      clamp check: PASS
  make signoff: PASS, every step passed

The sign-off figures equal those of the working build's runs to the last
digit (``record`` passed 18 of 18 at the top against ``runs/signoff.csv``):
30.453 mW and 44.403 mW, setup +35.8 ps and +32.5 ps, hold +16.5 ps and
+17.7 ps. Release 1.2's four final files (both DEF and both GDS) equal the
working build's byte for byte. ``lock`` is not applicable in a clone that has
no locked files beside it, as in run 3; ``signoff lock`` passes in the working
build. ``make signoff-1.1`` was not run again: release 1.1's GDS are those of
run 3, and its configurations and checks are unchanged.

Release 1.2's two GDS files (partition and top) are hashed in
``runs/make_signoff_4.gds.sha256``, taken from run make-signoff-4's own clean
build folder, which was still on this machine, before any work on release 1.3.
The working build's two files have the same hashes.

Run 5: release 1.3 from a clean checkout
----------------------------------------

Run ``make-signoff-5`` was ``make signoff`` on a fresh clone of commit
``e5ef4c4`` with an empty build folder and an empty home. It built release 1.0
and ECO 1 at both levels and compared their four GDS files with those of run
``make-signoff-3``, laid out release 1.2 at both levels and compared its two
GDS files with those of ``make-signoff-4``, made ECO 2 on both levels, signed
off release 1.3's configurations, the partition first, and ran the project's
checks on the ECO netlists. Every step passed in 4,840 s (81 minutes)::

  PASS layout (278 s)
  PASS eco_layout (89 s)
  PASS release_1.1_gds (0 s)
  PASS lp_layout (233 s)
  PASS release_1.2_gds (0 s)
      build/lp/rxcfg_sc/final/rxcfg_sc.gds: OK
      build/lp/rxcfg/final/rxcfg.gds: OK
  PASS eco2_layout (199 s)
      rxcfg_sc: nets rerouted 58
      rxcfg: nets rerouted 98
  PASS signoff_rxcfg_sc_eco2 (1827 s)
      SIGNOFF PASS rxcfg_sc-eco2: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
  PASS signoff_rxcfg_eco2 (1962 s)
      SIGNOFF PASS rxcfg-eco2: 30 passed; not applicable: lock, antenna, rebuilt, faults
  PASS eco2_equivalence (26 s)
      Verdict: EQUIVALENT (exit 0), both levels
  PASS gating_check (4 s)
  PASS scan_sim (8 s)
      scan_shift: PASS, 18 chains, 14029 flops, 1155 shift cycles
  PASS netsim (89 s)
      clamp_x: PASS after 25482 core cycles
      bist: PASS after 2977 core cycles (and with the planted fault)
  PASS flat_timing (50 s)
      func  slow  setup  12.4 ps (0 failing)  hold 42.0 ps;  fast  setup 290.5 ps  hold 17.2 ps
  PASS targets (0 s)
      check_targets: PASS, 8 of 8 met
  PASS handoff (74 s)
      handoff check: 23 of 23 views pass
      clamp check: PASS
  make signoff: PASS, every step passed

Release 1.3's final DEF, GDS and netlist of both levels equal those of the
working build, on which runs ``signoff-eco2-sc-1`` and ``signoff-eco2-top-1``
were made, byte for byte. The sign-off figures equal that record's to the last
digit, and ``record`` passed at both levels against ``runs/signoff.csv``:

====================== ================ ================
figure                 rxcfg_sc-eco2    rxcfg-eco2
====================== ================ ================
power (mW), goal       30.455, 33.5     44.407, 48.0
setup slack SS (ps)    +35.8            +32.6
hold slack FF (ps)     +16.5            +17.5
frozen                 16 of 16, 0      16 of 16, 0
                       changes          changes
nets rerouted, goal    57, 150          91, 100
drop (% of 0.7 V)      VDD_SC 0.12      VDD_AO 0.88
mutants, all / control 27/30, 19/20     26/30, 20/20
====================== ================ ================

The flow's own count of rerouted nets (58 and 98) also lists nets whose wire
was only trimmed. Sign-off counts 57 and 91. The mutant survivors are those of
the working build's draws and are discussed in the testbench notes (release 1.3
mutants). ``lock`` is not applicable in a clone with no locked files beside it;
``signoff lock`` passes in the working build.

The script printed no figures for the ``lp_layout`` step, since it read them
from release 1.3's folder, and the step passed on make's status alone. From
commit ``e8d674f`` it reads them from ``build/lp``, and a missing figure fails
the step.

Release 1.2 signed off again
----------------------------

Run ``make-signoff-1.2-1`` was ``make signoff-1.2`` in the clean build of run
``make-signoff-5`` right after it, on the same commit ``e5ef4c4``, so it reused
that run's release 1.2 layouts, whose GDS had matched ``make-signoff-4``'s
hashes. Every step passed in 3,943 s::

  PASS signoff_rxcfg_sc_lp (1744 s)
      SIGNOFF PASS rxcfg_sc-lp: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
  PASS signoff_rxcfg_lp (1937 s)
      SIGNOFF PASS rxcfg-lp: 30 passed; not applicable: lock, antenna, rebuilt, faults
  PASS lp_equivalence, layout_check, supply_check, gating_check
  PASS scan_sim (6 s)
      scan_shift: PASS, 18 chains, 14029 flops, 1155 shift cycles
  PASS netsim (80 s)
      clamp_x: PASS after 25482 core cycles
  PASS flat_timing (52 s)
      func  slow  setup  22.6 ps (0 failing)  hold 42.0 ps;  fast  setup 292.1 ps  hold 17.3 ps
  PASS targets (0 s)
      check_targets: PASS, 8 of 8 met
  PASS handoff (83 s)
  make signoff: PASS, every step passed

Power (30.453 and 44.403 mW), setup (+35.8 and +32.5 ps) and hold (+16.5 and
+17.7 ps) equal those of ``make-signoff-4``, and ``record`` passed at both
levels. Flat timing reads +22.6 ps where ``make-signoff-4`` read +4.9 ps,
because flat timing now counts port budgets from the mean clock arrival
(record ``flat-timing-1``).

Run 6: release 1.3 again, with the stricter summary
---------------------------------------------------

Run ``make-signoff-6`` was ``make signoff`` on a fresh clone of commit
``8a96548``, whose summary reads release 1.2's layout figures from
``build/lp`` and fails a step on any missing figure. Every step passed in
4,965 s, this time with the figures of ``lp_layout``::

  PASS lp_layout (243 s)
      rxcfg_sc: slow setup WNS ns                0.032
      rxcfg_sc: Result: spare cells 360 in 36 clusters
      rxcfg: slow setup WNS ns                0.023
      rxcfg: Result: spare cells 280 in 28 clusters
  PASS release_1.2_gds (0 s)
  PASS eco2_layout (232 s)
  PASS signoff_rxcfg_sc_eco2 (2003 s)
      SIGNOFF PASS rxcfg_sc-eco2: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
  PASS signoff_rxcfg_eco2 (1906 s)
      SIGNOFF PASS rxcfg-eco2: 30 passed; not applicable: lock, antenna, rebuilt, faults
  PASS eco2_equivalence, gating_check, scan_sim, netsim, flat_timing, targets, handoff
  make signoff: PASS, every step passed

Both levels' final DEF and GDS equal those of run 5, and the sign-off figures,
the mutant draws and their survivors are the same as in run 5.

Run 7: release 1.3 from a clean checkout on a new machine
---------------------------------------------------------

The build folders of runs 5 and 6 were gone with the machine, so release 1.3's
two GDS files were hashed from a new clean build of its commit. Run
``make-signoff-7`` was ``make signoff`` on a fresh clone of commit ``e5ef4c4``,
with an empty build folder and an empty home. As soon as ECO 2's step had
written both GDS files, their hashes were committed as
``runs/make_signoff_7.gds.sha256`` (commit ``f1821c4``), before any file of the
1.2 GHz grade. The run then went on and passed every step in 4,000 s::

  PASS layout (184 s)
  PASS eco_layout (73 s)
  PASS release_1.1_gds (0 s)
  PASS lp_layout (182 s)
  PASS release_1.2_gds (0 s)
  PASS eco2_layout (170 s)
  PASS signoff_rxcfg_sc_eco2 (1519 s)
      SIGNOFF PASS rxcfg_sc-eco2: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
  PASS signoff_rxcfg_eco2 (1722 s)
      SIGNOFF PASS rxcfg-eco2: 30 passed; not applicable: lock, antenna, rebuilt, faults
  PASS eco2_equivalence, gating_check, scan_sim, netsim, flat_timing, targets, handoff
  make signoff: PASS, every step passed

Its sign-off figures repeat run 5's: power 30.455 and 44.407 mW, setup +35.8
and +32.6 ps, hold +16.5 and +17.5 ps (fast corner), nets rerouted 57 and 91,
flat timing +12.4 ps setup and +17.2 ps hold, clamp run 25,482 cycles, and
register skew 16/14 ps in the partition and 17/19 ps at the top. Release 1.1's
four GDS files and release 1.2's two again matched ``make-signoff-3``'s and
``make-signoff-4``'s hashes. The top's mutant draw caught 27 of 30, where run 5
caught 26, since its proof of the RE-map's ``busy`` mutant ended within
sign-off's time limit and the mutant was set aside (testbench notes, release
1.3 mutants); the partition's caught 27 of 30 as before. This run's
build became the working build of the grade, so release 1.3's final DEF files
there are this run's.

Run 8: the 1.2 GHz grade from a clean checkout
----------------------------------------------

Run ``make-signoff-8`` was ``make signoff`` on a fresh clone of commit
``52a295c``, with an empty build folder and an empty home. While it built the
earlier releases, the top's sign-off row was committed in the working build
(run ``signoff-grade-top-1``), and the clone was fast-forwarded to ``d42afad``
before its sign-off steps began. That commit adds only the rows of
``runs/signoff.csv``, which no stage reads and which the sign-off runs' own
``record`` checks compare against. Every step passed in 5,114 s::

  PASS layout (263 s)
  PASS eco_layout (99 s)
  PASS release_1.1_gds (0 s)
  PASS lp_layout (236 s)
  PASS release_1.2_gds (0 s)
  PASS eco2_layout (210 s)
  PASS release_1.3_gds (0 s)
      build/eco2/rxcfg_sc/final/rxcfg_sc.gds: OK
      build/eco2/rxcfg/final/rxcfg.gds: OK
  PASS grade_layout (296 s)
      rxcfg_sc: slow setup WNS ns 0.023, fast hold WNS ns 0.015, share SL 0.090
      rxcfg: slow setup WNS ns 0.031, fast hold WNS ns 0.017, share SL 0.033
  PASS signoff_rxcfg_sc_1200 (1866 s)
      SIGNOFF PASS rxcfg_sc-1200: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
  PASS signoff_rxcfg_1200 (1901 s)
      SIGNOFF PASS rxcfg-1200: 30 passed; not applicable: lock, antenna, rebuilt, faults
  PASS grade_equivalence, layout_check, supply_check, gating_check, refusal_window, scan_sim
  PASS netsim
      clamp_x: PASS after 25482 core cycles
      bist: PASS after 2977 core cycles (and with the planted fault)
  PASS flat_timing (55 s)
      func  slow  setup  26.9 ps (0 failing)  hold 35.5 ps;  fast  setup 209.7 ps  hold 15.1 ps
  PASS targets (0 s)
      check_targets: PASS, 8 of 8 met
  PASS handoff (74 s)
      handoff check: 23 of 23 views pass
      clamp check: PASS
  make signoff: PASS, every step passed

Release 1.1's four GDS files, release 1.2's two and release 1.3's two matched
their hashes. The grade's final DEF and GDS of both levels equal those of the
working build, on which runs ``signoff-grade-sc-1`` and ``signoff-grade-top-1``
were made, byte for byte, and the sign-off figures equal that record's to the
last digit: power 32.349 and 47.565 mW, setup +28.4 and +37.6 ps, hold +14.4
and +17.4 ps, and the same mutant draws (28 of 30 and 26 of 30). ``record``
passed at both levels. ``lock`` is not applicable in a clone with no locked
files beside it; ``signoff lock`` passes in the working build.

The grade's two GDS files (partition and merged top) were hashed afterwards
from this run's own files, still at hand in its clean build:
``runs/make_signoff_8.gds.sha256``. They equal the working build's byte for
byte. ``make signoff`` holds the grade's GDS to them from then on.

Run 9: the grade with the grant link's reset fix from a clean checkout
----------------------------------------------------------------------

Run ``make-signoff-9`` was ``make signoff`` on a fresh clone of commit
``e7c27b7``, with an empty build folder and an empty home, on an otherwise
idle machine. It started at 06:59:54 and its summary was written at 08:15:44
UTC, 76 minutes. Every step passed::

  PASS layout (218 s), eco_layout (80 s), lp_layout (217 s), eco2_layout (198 s)
  PASS release_1.1_gds, release_1.2_gds, release_1.3_gds (8 files: OK)
  PASS grade_layout (275 s)
      rxcfg_sc: slow setup WNS ns 0.023, fast hold WNS ns 0.015, share SL 0.090
      rxcfg: slow setup WNS ns 0.006, fast hold WNS ns 0.015, share SL 0.037
  PASS grade_gds (0 s)
      build/grade/rxcfg_sc/final/rxcfg_sc.gds: OK
      build/grade/rxcfg/final/rxcfg.gds: OK
  PASS signoff_rxcfg_sc_1200 (1762 s)
      SIGNOFF PASS rxcfg_sc-1200: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
  PASS signoff_rxcfg_1200 (1634 s)
      SIGNOFF PASS rxcfg-1200: 30 passed; not applicable: lock, antenna, rebuilt, faults
  PASS grade_equivalence (15 s): EQUIVALENT at both levels
  PASS layout_check, supply_check, gating_check (gates 265 and 104)
  PASS refusal_window (1 s), reset_skew (4 s)
  PASS scan_sim (5 s): 18 chains, 14479 flops
  PASS netsim (52 s): reset_x, clamp_x after 25482 core cycles, bist and bist_fault
  PASS flat_timing (41 s)
      func  slow  setup  6.0 ps (0 failing)  hold 35.5 ps;  fast  setup 211.3 ps  hold 15.1 ps
  PASS targets (0 s): check_targets: PASS, 8 of 8 met
  PASS handoff (59 s): 23 of 23 views pass, clamp check PASS
  make signoff: PASS, every step passed

Release 1.1's four GDS files, release 1.2's two and release 1.3's two matched
their hashes, and the grade's two matched those of run ``grade-layout-11``
in the working build, so the partition is still ``make-signoff-8``'s byte for
byte and the top is the one laid out with the fix. ``record`` passed at both
levels against ``runs/signoff.csv``, whose top rows ``signoff-grade-top-2``
wrote. The partition's figures repeat ``make-signoff-8``'s: power 32.349 mW,
setup +28.4 ps, hold +14.4 ps, drops VDD_SC 0.18% and VSS 0.20%, mutants 28 of
30 and 19 of 20. The top's repeat ``signoff-grade-top-2``'s: power 47.62 mW
against 51.1, setup +18.1 ps, hold +14.4 ps, drops VDD_AO 1.00%, VDD_SC
0.78%, VSS 0.84%, mutants 27 of 30 and 19 of 20. Both reset-skew rules ran
in step ``reset_skew``: the grade passed 18 of 18 cases and each of the four
changed copies failed with its expected line.

Flat timing reads the worst setup at +6.0 ps, 20.9 ps below ``make-signoff-8``
and 12.1 ps below the top's own sign-off. ``lock`` is not applicable in a
clone with no locked files beside it; ``signoff lock`` passes in the working
build.

Run 10: release 1.3.1 and the grade built on it from a clean checkout
---------------------------------------------------------------------

Run ``make-signoff-10`` was ``make signoff RECORD=1`` on a fresh clone of
commit ``b2a823b``, with an empty build folder and an empty home, on an
otherwise idle machine. It started at 00:14:45 and its summary was written at
02:42:47 UTC, 148 minutes. Every step passed but the last, whose make passed
and whose summary failed::

  PASS layout (232 s), eco_layout (73 s), lp_layout (187 s), eco2_layout (197 s)
  PASS release_1.1_gds, release_1.2_gds, release_1.3_gds (8 files: OK)
  PASS fix_layout (202 s)
      rxcfg_sc: slow setup WNS ns 0.030, fast hold WNS ns 0.017, share SL 0.056
      rxcfg: slow setup WNS ns 0.018, fast hold WNS ns 0.016, share SL 0.037
  PASS grade_layout (197 s)
      rxcfg_sc: slow setup WNS ns 0.020, fast hold WNS ns 0.016, share SL 0.081
      rxcfg: slow setup WNS ns 0.032, fast hold WNS ns 0.017, share SL 0.046
  PASS fix_gds, grade_gds (4 files: OK)
  PASS signoff_rxcfg_sc_131 (1812 s)
      SIGNOFF PASS rxcfg_sc-131: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record
  PASS signoff_rxcfg_131 (1853 s)
      SIGNOFF PASS rxcfg-131: 29 passed; not applicable: lock, antenna, rebuilt, faults, record
  PASS signoff_rxcfg_sc_1200 (1768 s)
      SIGNOFF PASS rxcfg_sc-1200: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record
  PASS signoff_rxcfg_1200 (1861 s)
      SIGNOFF PASS rxcfg-1200: 29 passed; not applicable: lock, antenna, rebuilt, faults, record
  PASS fix_ and grade_ equivalence (EQUIVALENT at both levels), layout_check,
       supply_check, gating_check, scan_sim (18 chains; 14,029 and 14,479
       flip-flops), netsim (reset_x, clamp_x after 25482 core cycles, bist,
       bist_fault), flat_timing, targets (8 of 8 each), handoff (23 of 23
       views, clamp check PASS each)
  PASS refusal_window (0 s), reset_skew (5 s)
  FAIL fix_tests (9 s), log build/signoff_logs/fix_tests.log
  make signoff: FAIL, 1 step(s) failed

The step's log ends with both rules' closing lines, ``fix-tests: the 4 tests
pass on release 1.3.1 and on the grade`` and ``fix-tests-before: the 4 tests
failed as expected on release 1.3 and on the grade as released``, and make
exited 0. The summary function that the step used looks for ``PASS`` or
``FAIL``, which neither rule prints, so it found no line and failed the step.
Commit ``1cc98bf`` gives the step a summary function of its own that wants
both closing lines and fails on a log without them. The rules were run again
in the same clean build (``make fix-tests fix-tests-before``, exit 0) and the
new function read both lines from that log. No other step was run again; a
whole ``make signoff`` of ``1cc98bf`` was not run, for lack of time.

``RECORD=1`` wrote the rows of the four configurations in
``runs/signoff.csv``, which commit ``1cc98bf`` holds, so ``record`` was not
applicable in this run and compares from the next run on. ``lock`` is not
applicable in a clone with no locked files beside it; ``signoff lock`` passes
in the working build. The four GDS files of release 1.3.1 and the grade equal
those of runs ``fix-layout-3`` and ``grade-layout-13`` in the working build.

============================== =============== =============== =============== ===============
figure (sign-off)              rxcfg_sc-131    rxcfg-131       rxcfg_sc-1200   rxcfg-1200
============================== =============== =============== =============== ===============
setup slack, SS, every mode    +34.6 ps        +24.9 ps        +26.6 ps        +34.0 ps
hold slack, FF                 +11.8 ps        +15.0 ps        +15.4 ps        +15.9 ps
power on the workload          30.761 mW       44.640 mW       31.953 mW       47.225 mW
power goal                     33.5 mW         48.0 mW         35.5 mW         51.1 mW
static drop, worst rail        VSS 0.153%      VDD_AO 0.846%   VDD_SC 0.147%   VDD_AO 1.036%
                                               VDD_SC 0.739%                   VDD_SC 0.767%
                                               VSS 0.795%                      VSS 0.833%
mutants, all / control         27/30, 19/20    26/30, 20/20    28/30, 19/20    26/30, 19/20
synthesized cells              33,422          17,517          34,995          18,214
placed cells                   45,305          34,193          45,390          33,278
============================== =============== =============== =============== ===============

Flat timing across the hierarchy read +18.4 ps setup and +16.0 ps hold in
release 1.3.1 and +20.2 ps and +16.0 ps in the grade, with 0 paths failing in
any mode. The register spread is 17/17 ps (partition) and 15/11 ps (top) in
release 1.3.1 and 16/16 ps and 15/15 ps in the grade (slow/fast), and the
partition's registers arrive within 6 ps of the top's mean in both.
