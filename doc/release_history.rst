Release history
===============

Every release of Hokitika-RXCFG builds from the same sources. The RTL of
release 1.0 is locked, and each later release applies its patches to a copy
in ``build/``. ``make signoff`` rebuilds the layouts of every earlier release
on its way to the newest and holds their GDS files, byte for byte, to hashes
taken from clean runs. The memories have typical timing views only, so every
figure below that rests on them (power, drop, paths through a memory) is an
estimate.

.. list-table::
   :header-rows: 1
   :widths: 14 26 10 26 24

   * - release
     - change
     - ``clk_core``
     - signed off by (run, commit)
     - GDS hashes, and how to sign off again
   * - 1.2 GHz grade of release 1.3.1
     - release 1.3.1 at 833 ps, both levels laid out anew
     - 833 ps
     - ``make-signoff-10`` of ``b2a823b``
     - ``runs/grade_layout_13.gds.sha256``, ``make signoff``
   * - 1.3.1
     - release 1.3 with three function fixes, both levels laid out anew
     - 952 ps
     - ``make-signoff-10`` of ``b2a823b``
     - ``runs/fix_layout_3.gds.sha256``, ``make signoff``
   * - 1.2 GHz grade of release 1.3
     - release 1.3 at 833 ps, both levels laid out anew
     - 833 ps
     - ``make-signoff-9`` of ``e7c27b7``
     - ``runs/grade_layout_11.gds.sha256``; ``make signoff`` at commit
       ``bbc4dca``
   * - 1.3
     - ECO 2, metal only, on release 1.2
     - 952 ps
     - ``make-signoff-5`` of ``e5ef4c4``, again ``make-signoff-6`` of
       ``8a96548`` and ``make-signoff-7`` of ``e5ef4c4``
     - ``runs/make_signoff_7.gds.sha256`` (commit ``f1821c4``),
       ``make signoff-1.3``
   * - 1.2
     - new base layers with clock gating
     - 952 ps
     - ``make-signoff-4`` of ``7ca0960``, again ``make-signoff-1.2-1`` of
       ``e5ef4c4``
     - ``runs/make_signoff_4.gds.sha256`` (commit ``b58beb4``),
       ``make signoff-1.2``
   * - 1.1
     - ECO 1 on release 1.0
     - 952 ps
     - ``make-signoff-3`` of ``5bc6e67``
     - ``runs/make_signoff_3.gds.sha256``, last two lines,
       ``make signoff-1.1``
   * - 1.0
     - first release
     - 952 ps
     - ``make-signoff-2`` of ``fe89d96``, ``signoff-base-1`` in the working
       build
     - ``runs/make_signoff_3.gds.sha256``, first two lines,
       ``make signoff-base``

The records of every run named here are in the run table and the records
beside it.


Release 1.3.1 and its 1.2 GHz grade
-----------------------------------

Release 1.3.1 is release 1.3 with three function fixes, and the 1.2 GHz grade
is now built on it (``eco/fix/rtl.patch`` under ``eco/grade/rtl.patch``). Both
are drop-ins for release 1.3: the same pins, pin order, outline, M8 and M9
grid, bumps and register map (REVISION reads 0x0103), and every count that
the specification fixes at the ports unchanged. The fixes (specification,
release 1.3.1; design review, F1 to F4):

- Same-slot order: a commit while the other bank is committed names that
  bank first, so the grant committed first streams also after a bank was
  freed as passed and filled again.
- The grant link's ``ready_reg`` loads the port reset (as the grade's did),
  and the register port clears a pending acknowledge at an edge that samples
  its port reset, so neither completes a transfer at the edge where a
  one-cycle logic reset is captured.
- Every RTL assertion is off while a logic reset of one cycle or more lies in
  its window, so none fires on a legal reset.

The functional modes of both builds leave the BIST selects free, so their
paths into the wrappers and the lane status are timed at sign-off, in flat
timing and in the hand-off constraints. With the selects free, synthesis gated
the BIST address through its reset, which the gating check refused, and the
partition's scan enable tree broke the slew limit after cell recovery; the
address is kept ungated and the partition's ECO stage repairs the tree (runs
fix-layout-1 to -3, grade-layout-12 and -13). Both builds were laid out anew at
both levels with the floorplan of release 1.3.

Run ``make-signoff-10``, ``make signoff RECORD=1`` on a fresh clone of
``b2a823b`` with an empty build folder and an empty home, rebuilt releases 1.1
to 1.3 to their hashes and both builds to those of their working-build
layouts, and gave SIGNOFF PASS on all four configurations, with every project
check of both builds passing. Its last step, the fix tests, passed its make
but failed its summary, which looked for a line that the rules do not print;
the summary is mended in ``1cc98bf`` and the rules passed again in the same
build (record Make signoff, run 10).

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - target
     - release 1.3.1 (952 ps)
     - grade (833 ps)
   * - setup at SS, every mode, partition / top
     - +34.6 / +24.9 ps
     - +26.6 / +34.0 ps
   * - hold at FF with 8 ps uncertainty
     - +11.8 / +15.0 ps
     - +15.4 / +15.9 ps
   * - flat timing across the hierarchy
     - +18.4 ps setup, +16.0 ps hold, 0 failing
     - +20.2 ps setup, +16.0 ps hold, 0 failing
   * - power on the workload (goals 33.5 / 48.0 and 35.5 / 51.1 mW)
     - 30.761 / 44.640 mW
     - 31.953 / 47.225 mW
   * - static drop at the workload (1.9% top, 0.5% partition)
     - VDD_AO 0.85%, VDD_SC 0.74% + 0.13%, VSS 0.80% + 0.15%
     - VDD_AO 1.04%, VDD_SC 0.77% + 0.15%, VSS 0.83% + 0.14%
   * - register skew within 20 ps (slow / fast)
     - 17/17 ps partition, 15/11 ps top
     - 16/16 ps partition, 15/15 ps top
   * - SLVT at most 25%
     - 5.6%, 3.7%
     - 8.1%, 4.6%
   * - strobe to first east word; full-band commit
     - 8 cycles; 265 cycles
     - 8 cycles; 265 cycles
   * - the fixes' tests fail before and pass after
     - 4 of 4
     - 4 of 4
   * - function, equivalence, scan, clamp, BIST, hand-off
     - bench, gatesim and equivalence pass; 18 chains, 14,029 flip-flops;
       25,482 clamp cycles clean; BIST with the planted fault passes; 23 of
       23 views with the clamp check
     - the same; 14,479 flip-flops
   * - drop-in: ports, pins, pin order, outline, M8 and M9 of release 1.3
     - 6 of 6 frozen items
     - 6 of 6
   * - mutants, 26 of 30 and 14 of 20 a level
     - 27/30, 19/20 partition; 26/30, 20/20 top
     - 28/30, 19/20 partition; 26/30, 19/20 top

Open: both tops catch exactly 26 of 30 mutants; two partition survivors are
not analysed (``hdr_we`` in both builds, ``leading_one`` in release 1.3.1);
``bank_order`` runs on lane 0 only; ``reset_late`` is not a sign-off run; a
whole ``make signoff`` of ``1cc98bf`` was not run. Release 1.3.1 keeps
release 1.3's refusal window (the link below 0.116 ns).

The 1.2 GHz grade of release 1.3
--------------------------------

The 1.2 GHz grade runs release 1.3's function with ``clk_core`` at 833 ps
(1.20 GHz) at SS, 0.63 V, 100 C, as a drop-in for release 1.3: the same pins,
pin order, outline, M8 and M9 grid, bumps and register map (REVISION reads
0x0103). Its RTL is release 1.3's with one more patch,
``eco/grade/rtl.patch``, that cuts the long paths of the strobe's slot into
the bank state, the transport-block pipeline, the rate matcher, the dividers,
the streamer's symbol end, the register address and ``grant_ready``'s port
reset, raises the register port's refusal window to 12 core cycles, and sets
the grant link's register only an edge after the link's port reset ends.

Every count that the specification fixes at the ports is release 1.3's: 8
cycles from the strobe to the first east word, 3 cycles from the link to an
idle lane, ``reg_ack`` two cycles after ``reg_valid``, and the register port's
third ``clk_cfg`` edge; only the refusal window after a core reset grows. A
lane commits a grant up to 7 cycles later, within the 412-cycle bound, and
takes a queued grant as much later as the grant ahead of it finished (record
``port-cycles-1``).

Both levels are laid out anew, with the floorplan of release 1.3 and a new
placement, tree and routing. Both levels are signed off. Run
``make-signoff-9``, ``make signoff`` on a fresh clone with an empty build
folder and an empty home, passed every step, with SIGNOFF PASS on
``rxcfg_sc-1200`` and SIGNOFF PASS on ``rxcfg-1200``. The grade was first
signed off by run ``make-signoff-8`` (commit ``52a295c``, fast-forwarded to
``d42afad``); the grant link's reset fix that followed changed the top's
layout, and the partition's GDS stayed byte for byte the same.

Targets and results
^^^^^^^^^^^^^^^^^^^

The grade's figures come from run ``make-signoff-9``, ``make signoff`` on a
fresh clone of commit ``e7c27b7`` with an empty build folder and an empty
home (record Make signoff, run 9). Its GDS files equal those of run
``grade-layout-11`` in the working build byte for byte, and its top's
sign-off figures equal those of ``signoff-grade-top-2`` there (record of run
grade-layout-11). Commits after ``e7c27b7`` change only documents and
records.

.. list-table::
   :header-rows: 1
   :widths: 34 44 22

   * - target of the grade
     - measured
     - run
   * - ``clk_core`` at 833 ps at SS, 0.63 V, 100 C, all four modes, both
       levels
     - setup +28.4 ps partition, +18.1 ps top; every mode and corner met,
       the gates' enables among them
     - sign-off ``slack`` of ``rxcfg_sc-1200``, ``rxcfg-1200``
   * - Hold at FF with 8 ps uncertainty
     - +14.4 ps partition, +14.4 ps top
     - sign-off ``slack``
   * - Flat timing across the hierarchy
     - +6.0 ps setup, +15.1 ps hold, 0 failing in every mode
     - ``make flat-timing`` with the grade's constraints
   * - Port budgets 380 / 430 / 475 ps and 1.25 ns from the mean clock
       arrival; the partition's derived again
     - as given; the partition keeps the top's share of 380 and 570 ps, and
       flat timing reads +160 ps into and +72 ps out of it
     - sign-off, both levels; the floorplan document
   * - Strobe to first east word at most 8 cycles, equal on every lane
     - 8 cycles on every bus of every lane
     - testbench ``workload`` (``bench_strobe_latency_cycles``)
   * - Full-band commit within 412 cycles at W = 16
     - 265 cycles
     - testbench ``workload`` (``bench_commit_cycles``)
   * - Power on the workload at 1.2 GHz at most 35.5 mW (partition) and
       51.1 mW (block)
     - 32.349 mW and 47.621 mW
     - sign-off ``power`` goals
   * - SLVT at most 25% of cells at each level
     - 9.0% partition, 3.7% top
     - ``make signoff``, targets step
   * - Static IR drop per rail within 1.9% (top) and 0.5% (partition) at the
       workload's peak, which sums to 3% at 1.25 times the workload
     - at the workload VDD_AO 1.00% (top), VDD_SC 0.78% top + 0.18%
       partition, VSS 0.84% + 0.20%; at 1.25 times: 1.25%, 1.20%, 1.30%
       against 3%
     - sign-off ``ir``, both levels
   * - Register skew within 20 ps
     - 14 / 14 ps partition, 18 / 14 ps top (slow / fast); the partition's
       registers within 2 ps of the top's mean
     - targets step
   * - Signals on M1 to M7
     - signals on M2 to M7
     - sign-off ``routing``
   * - Release 1.3's function and register map; every unit and all 24 macros
     - release 1.3's bench and vectors pass unchanged on the grade's RTL and
       gate-level netlists; both final netlists proved equal to the grade's
       RTL
     - sign-off ``bench``, ``gatesim``, ``equiv``;
       ``make grade-equiv-final``
   * - Clock gating as in release 1.2
     - 265 gates in the partition, 104 at the top; the gating check passes
     - ``make grade-gating-check``
   * - 640 spare gates on the 25 um grid
     - 360 in 36 clusters, 280 in 28
     - the ECO stage's log
   * - Clamp run of at least 20,000 cycles with VDD_SC unknown, lanes 1 to 3
       restarting clean
     - 25,482 cycles, no unknown clamp output, then a clean restart
     - ``make netsim``
   * - March BIST on all 24 macros with the planted fault
     - passes, and sets exactly the planted fault's bit
     - ``make netsim``
   * - Scan shift through every chain, chains inside one domain
     - 18 chains, 14,479 flip-flops; the floorplan and scan check passes
     - ``make scan-sim``, ``make grade-layout-check``
   * - Hand-off views read back with the clamp check
     - 23 of 23 views; clamp check passes
     - ``make grade-handoff-check grade-clamp-check``
   * - Drop-in: ports, pins, pin order, outline and M8/M9 of release 1.3's
       final top
     - frozen table of ``rxcfg-1200`` against release 1.3's final DEF: 6 of
       6 items pass
     - sign-off ``frozen``
   * - Register port's refusal window derived for 833 ps
     - 12 cycles; the bench with the link delayed by one core period refuses
       the review's write on the grade and performs it on release 1.3's
       window at 833 ps
     - ``make grade-bridge-window grade-bridge-window-release``
   * - A core reset alone in mid-traffic on the grant link: no record taken
       while the logic is in reset, nothing of a cut grant on the east
       buses, the record offered at the reset's end taken and counted
     - 18 of 18 cases (resets of 24 and 2 cycles, the core's and the link's
       synchronizers together or a cycle apart in either order); four
       changed copies fail
     - ``make grade-reset-skew grade-reset-skew-bad``
   * - Mutants: 26 of 30 and 14 of 20 at each level
     - 28/30 and 19/20 partition, 27/30 and 19/20 top
     - sign-off ``mutants``

Closed
^^^^^^

- The grade at both levels from a clean checkout (``make-signoff-9``):
  release 1.1's, 1.2's and 1.3's GDS rebuilt byte-identical to their hashes,
  the grade laid out at both levels, SIGNOFF PASS on ``rxcfg_sc-1200`` and
  ``rxcfg-1200`` with both power goals met, and every project check on the
  grade's netlists passing: the refusal window, equivalence, the floorplan
  and scan, supply and gating checks, the scan shift, reset, clamp and BIST
  simulations, flat timing, targets 8 of 8, and 23 hand-off views with the
  clamp check.
- The grade's two GDS files (partition and merged top) hashed from
  ``make-signoff-8``'s own files (``runs/make_signoff_8.gds.sha256``, commit
  ``f599d86``), and, after the grant link's reset fix, from the working
  build's run ``grade-layout-11`` (``runs/grade_layout_11.gds.sha256``,
  commit ``e7c27b7``), to which ``make-signoff-9`` rebuilt them byte for
  byte and which ``make signoff`` held the grade to until commit ``bbc4dca``.
- The grant link across a core reset with its two reset synchronizers a
  cycle apart (design review, N3 and H1): the reset-skew bench failed on two
  two-cycle cases (run ``reset-skew-1``), the link register now loads the
  link's port reset, and the bench passes 18 of 18.
- Release 1.3's two GDS files hashed from a clean build of its commit before
  any work on the grade (``runs/make_signoff_7.gds.sha256``, run
  ``make-signoff-7``, whose figures repeat ``make-signoff-5``'s), and held to
  those hashes by every ``make signoff``.
- The trial of release 1.3's RTL at 833 ps without SLVT, with every failing
  path family's start, end, depth and slack (record ``grade-trial-1``), and
  the RTL change at the causes. The steps that now take a cycle more (the
  transport-block pipeline's ``TRIPLE`` and ``INDEX``, one more divider step,
  a held carry of the rate matcher's product) sit inside the commit budget.
  They move commits by up to 7 cycles and the lane acceptance of queued
  grants with them, while every count that the specification fixes at the
  ports stays (the specification, the 1.2 GHz grade; record
  ``port-cycles-1``).
- The refusal window derived again for 833 ps (12 cycles), the crossing
  bound of one grade period, and the interface's reset-table times for the
  grade (refusal below 4.1 ns, access from 6.7 ns), with the refusal-window
  bench failing on release 1.3's window and passing on the grade's.
- The review of the grade (G1 to G5 and N1 to N4 in the design review), with
  what covers each item.
- The routed clock trees within 20 ps at both levels (records
  ``grade-layout-1``, ``grade-layout-2`` and ``grade-layout-3``): the top's
  registers spread over 18 ps at the slow corner and 14 ps at the fast one,
  where release 1.3's frozen tree stands at 19.5 ps, and the partition's over
  14 ps at both. The tree builder's copies of the clock gates give 543 gates
  in the partition for 265 synthesized and 208 at the top for 105 (release
  1.2 had 443 for 247 in the partition); their cost is in the measured power.
- CI on the grade within its aim: 18 of 18 steps in 1,136 s on a fresh clone
  of ``f599d86`` (run ``ci-6``), against 2,056 s in ``ci-5``, with the
  function runs at nine cores each (record CI 6), and 955 s on a fresh clone
  of ``7552730`` with the reset fix and the reset-skew rules (run ``ci-7``).

Open
^^^^

- The draws leave survivors that no port can show, each with its reason in
  the test plan (mutants of the 1.2 GHz grade); no check was added for the
  grade. The top's draw caught 27 of 30 in ``make-signoff-9`` and 26, exactly
  the bar, in every run before the grant link's reset fix: the proof that no
  output sees the strobe input's reset of ``lane0_valid`` ends near
  sign-off's limit on processor time, and it ended within it on the fixed
  RTL. The RE-map's ``busy`` is such a proof too. The draw depends on the
  RTL's text, not on the build's path: the working build, ``make-signoff-8``
  and ``ci-5`` drew the same mutants with the same verdicts, and no proof on
  record can lower the count (testbench notes, mutants of the 1.2 GHz grade).
- Flat timing reads the worst setup at +6.0 ps, against +18.1 ps in the
  top's own sign-off; the flow's own final report also reads +6 ps, on a
  clock gate's enable in lane 0's rate matcher. Which path flat timing reads
  and why the two differ was not traced.
- Release 1.3's refusal window covers a core request synchronizer that takes
  one cycle longer only while the link stays below 0.116 ns (interface
  specification, resets during an access). The grade's covers it at the
  link's full bound; release 1.3 is not changed.
- The partition's synthesis estimate stays 51 ps short on its response OR
  into the register ports, which placement closes; the synthesis estimate is
  no target.

Rebuilding and signing off
^^^^^^^^^^^^^^^^^^^^^^^^^^

Up to commit ``bbc4dca``, ``make signoff`` built release 1.1's layouts and
held their four GDS files to ``make-signoff-3``'s, release 1.2's two to
``make-signoff-4``'s and release 1.3's two to ``make-signoff-7``'s, byte for
byte, before it laid out the grade. It then held the grade's two GDS files
to ``grade-layout-11``'s, signed off ``rxcfg_sc-1200`` and ``rxcfg-1200`` and
ran the refusal-window, reset-skew, equivalence, floorplan, supply, gating,
scan, netlist, flat timing, targets and hand-off checks on the grade's
netlists, with a summary in ``build/signoff_summary.txt``. From release 1.3.1
on it also lays out release 1.3.1 and signs off its two configurations.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - command
     - what it does
   * - ``make grade-src``, ``make grade-synth``, ``make grade-sc``,
       ``make grade-top``
     - the grade's patched sources in ``build/grade/src/``, synthesis with
       clock gating, the partition to GDS and views, the top to GDS, in
       ``build/grade/`` (see the tools README)
   * - ``make grade-X``
     - any rule on the grade's files, such as ``make grade-equiv-final``,
       ``make grade-layout-check``,
       ``make grade-handoff grade-handoff-check grade-clamp-check``
   * - ``make grade-bridge-window grade-bridge-window-release``,
       ``make grade-supply-check grade-gating-check``
     - the register port's refusal window on the grade's RTL and, as the bad
       input, on release 1.3's at 833 ps; the grade's supply sources against
       release 1.3's and its gates against resets
   * - ``signoff run signoff/rxcfg_sc_1200.toml``, then
       ``signoff/rxcfg_1200.toml``
     - sign-off of the grade, the partition first


Release 1.3 (ECO 2)
-------------------

Release 1.3 is release 1.2 with a metal-only ECO (ECO 2): bit 58 of the LDPC
decoder bus's code-block word marks a grant's first code block, and a
read-only global register REVISION at offset 0x06 reads 0x0103. It is signed
off at both levels by run ``make-signoff-5`` (a clean ``make signoff`` of
``e5ef4c4``), again by ``make-signoff-6`` (of ``8a96548``) and, on a new
machine, by ``make-signoff-7`` (of ``e5ef4c4``), whose two GDS files are
hashed in ``runs/make_signoff_7.gds.sha256`` (commit ``f1821c4``).
``make signoff-1.3`` signs it off again.

Targets and results
^^^^^^^^^^^^^^^^^^^

Release 1.3's figures come from run ``make-signoff-5`` and are repeated to
the last digit by ``make-signoff-7`` (record Make signoff, runs 5 and 7).

.. list-table::
   :header-rows: 1
   :widths: 30 48 22

   * - target of release 1.3
     - measured
     - run
   * - Bit 58 on code block 0 of every grant on every lane, REVISION 0x0103,
       0x07 unmapped
     - testbench ``first_cb`` and every run's bit 57/58 rule pass on the RTL
       and the gate-level netlists; both final netlists proved equal to the
       patched RTL
     - sign-off ``bench``, ``gatesim``, ``equiv``;
       ``make eco2-equiv-final``
   * - Metal only: every cell in place, clock tree, pins, outline and V4 to
       M9 unchanged
     - 16 of 16 frozen items at both levels, 0 cells added or moved
     - sign-off ``frozen``
   * - Nets rerouted at most 150 (partition) and 100 (top)
     - 57 and 91
     - sign-off goals
   * - Power goals of release 1.2, 33.5 and 48.0 mW
     - 30.455 and 44.407 mW
     - sign-off ``power``
   * - Every target of release 1.2
     - setup +35.8 / +32.6 ps, hold +16.5 / +17.5 ps; flat timing +12.4 ps
       setup, +17.2 ps hold; register skew 17/20 ps top, 16/14 ps partition;
       SLVT 5.9% and 3.2%; drop VDD_AO 0.88%, VDD_SC 0.73% + 0.12%; clamp
       run 25,482 cycles clean; BIST with the planted fault; 18 scan chains;
       23 hand-off views and the clamp check
     - sign-off; ``make netsim``, ``scan-sim``, ``flat-timing``,
       ``targets-check``, ``eco2-handoff-check eco2-clamp-check``

Closed
^^^^^^

- ECO 2 on release 1.2's routed databases in metal only at both levels, from
  a clean checkout (``make-signoff-5``, again in ``make-signoff-6``):
  release 1.2's two GDS files rebuilt byte-identical to
  ``make-signoff-4``'s, SIGNOFF PASS on ``rxcfg_sc-eco2`` and
  ``rxcfg-eco2`` with every goal met, and every project check on its
  netlists passing.
- The spare map of each level with the slack through every tapped net before
  and after (the floorplan document, spare map of release 1.3), release
  1.2's two GDS files hashed before the ECO work, the review of release 1.3
  (M1 to M14 in the design review) and flat timing counting port budgets
  from the mean clock arrival (record ``flat-timing-1``).
- CI on release 1.3 passed 22 of 22 steps in 1,747 s on a fresh clone of
  ``76865fc`` (run ``ci-4``). On ``e5ef4c4`` it passed in 1,926 s, two
  minutes over the aim of 30 minutes.

Open
^^^^

- The top's mutant draw leaves four survivors that no port can show, two of
  them new against release 1.2's draw (the strobe input's reset of lane 0's
  valid, the RE-map's ``busy``); the test plan gives the reasons. A core
  reset pulse across a single clock edge, shorter than the specification
  allows, fires the domain controller's own assertion ``a_on_outputs``
  (test plan, release 1.3 mutants).
- REVISION's taps cost existing paths slack: ``link_addr`` to
  ``u_domain.count[0]`` falls from 112.3 to 40.5 ps and the core reset to
  ``u_east.ldpc_valid[1]`` from 110 to 29.1 ps at the level, and the new path
  into ``response_error`` is the top's worst in flat timing (+12.4 ps).
- Two cells left dead at the top are tied low, their leakier level, and
  release 1.2's scan patterns must be generated again for the new gates.
- A core reset of two cycles whose fall the core's reset synchronizer takes
  a cycle late reaches it as a pulse of one cycle, and the grant link can
  then take a record at the edge where the logic captures reset. A copy of
  the reset-skew bench, not committed, showed it on release 1.3's RTL; the
  grade is fixed (testbench notes of the reset-skew bench).
- The top's register skew at the fast corner stays 19.5 ps against 20 ps,
  since the tree is frozen.

Rebuilding and signing off
^^^^^^^^^^^^^^^^^^^^^^^^^^

``make signoff-1.3`` builds release 1.2's layouts of both levels, holds them
to the GDS of runs ``make-signoff-3`` and ``make-signoff-4``, makes ECO 2 on
both levels in metal only, signs off ``rxcfg_sc-eco2`` and ``rxcfg-eco2``
and runs the project's checks on the ECO netlists, with a summary in
``build/signoff_1.3_summary.txt``.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - command
     - what it does
   * - ``make eco2-src eco2-vectors``, ``make eco2-synth eco2``
     - ECO 2's patched sources and every vector set, the patched RTL's
       synthesis, and ECO 2 on both levels in ``build/eco2/`` (see the tools
       README)
   * - ``make eco2-equiv-final``, ``make eco2-tap-slack``,
       ``make eco2-wiring-bad eco2-map-bad``
     - release 1.3's netlists against the patched RTL; slack through the
       tapped nets; bad inputs of the ECO's own checks
   * - ``signoff run signoff/rxcfg_sc_eco2.toml``, then
       ``signoff/rxcfg_eco2.toml``
     - sign-off of release 1.3, the partition first


Release 1.2
-----------

Release 1.2 is release 1.1's function on new base layers with clock gating.
It is signed off by ``make-signoff-4`` and ``make signoff-1.2``, and its two
GDS files are hashed in ``runs/make_signoff_4.gds.sha256`` (commit
``b58beb4``), from ``make-signoff-4``'s own clean build, before any work on
release 1.3. ``make signoff-1.2`` passed again in ``make-signoff-5``'s clean
build of ``e5ef4c4`` (run ``make-signoff-1.2-1``) with the same power, setup
and hold figures.

Targets and results
^^^^^^^^^^^^^^^^^^^

Release 1.2's figures come from run ``make-signoff-4``, ``make signoff`` on a
fresh clone of commit ``7ca0960``, which built release 1.1's layouts of both
levels, held their GDS to those of ``make-signoff-3``, laid out release 1.2
at both levels, ran the sign-off command on release 1.2's configurations,
the partition first, and the project's own checks on release 1.2's netlists
(record Make signoff, run 4).

.. list-table::
   :header-rows: 1
   :widths: 30 48 22

   * - target (requirements)
     - measured on release 1.2
     - run
   * - Logic power at least 20% below release 1.1 on the workload (goals
       33.5 mW partition, 48.0 mW block)
     - partition 30.45 mW (logic 17.19 to 10.65 mW, -38%); block 44.40 mW
       (logic 27.07 to 18.00 mW, -34%)
     - sign-off ``rxcfg_sc-lp``, ``rxcfg-lp``; record ``signoff-lp``
   * - ``clk_core`` 1.05 GHz at SS, 0.63 V, 100 C
     - setup slack +0.032 ns top, +0.036 ns partition; every mode and corner
       met, the gates' enables among them
     - sign-off ``rxcfg-lp``, ``rxcfg_sc-lp``
   * - ``clk_cfg`` 400 MHz, asynchronous; scan shift 100 MHz
     - met in every mode; crossings pass with their listed schemes
     - sign-off ``rxcfg-lp``
   * - Uncertainty 30 ps / 75 ps setup, 8 ps hold
     - in every SDC; ``sdc`` check passes
     - sign-off, both levels
   * - Modes ``func``, ``func_sc_off``, ``scan_shift``, ``bist``
     - all four timed at SS, TT, FF; hold slack +0.017 ns worst at both
       levels; flat timing across both levels +22.6 ps setup, +17.3 ps hold
     - sign-off, both levels; ``make flat-timing``, record
       ``flat-timing-1``
   * - Port budgets 380 / 430 / 475 ps, 1.25 ns
     - as given, from the mean clock arrival; port skew 10 ps top, 9 ps
       partition
     - sign-off, both levels
   * - Strobe to first east word at most 8 cycles, equal for every lane
     - 8 cycles on every bus of every lane
     - testbench ``workload``
   * - Full-band commit within 412 cycles (W = 16)
     - 265 cycles
     - testbench ``workload``
   * - SLVT at most 25% of cells
     - 5.9% partition, 3.2% top
     - ``make signoff``, targets step
   * - 2:1 outline, long side east-west, 62% starting utilization
     - 266.98 x 133.38 um (2.002), unchanged since RTL freeze
     - sign-off goals ``die_aspect_ratio`` and ``die_area_um2``
   * - Pins, pin order, outline, M8 and M9 grid and bumps of release 1.1
     - held by the frozen tables against release 1.1's final layouts; supply
       sources equal to release 1.1's
     - sign-off ``frozen``; ``make supply-check``
   * - Signals on M1 to M7, M8 and M9 for power
     - signals on M2 to M7
     - sign-off ``routing``
   * - Static IR at most 3% per rail at 1.25 times the workload, shared as
       1.9% (top) and 0.5% (partition) at the workload's peak
     - VDD_AO 0.88%; VDD_SC 0.73% top + 0.12% partition; VSS 0.79% + 0.11%;
       at 1.25 times: 1.10%, 1.07%, 1.13% (estimates)
     - sign-off, both levels; record ``signoff-lp``
   * - No unknown through the clamps for 20,000 cycles of lane 0 with VDD_SC
       unknown; lanes 1 to 3 restart clean
     - 21,337 cycles of lane 0 streaming with the partition off (8,982
       registers, 443 clock gates and 18 macros unknown), 0 cycles with an
       unknown clamp output; lanes 1 to 3 then streamed words that matched
       the model
     - ``make netsim`` in ``make signoff``
   * - March BIST passing on all 24 macros
     - passes on all 24 macros, and sets exactly the planted fault's bit
     - ``make netsim`` in ``make signoff``
   * - About 80,000 instances
     - 50,906 synthesized cells in both levels; about 77,400 placed cells
       (44,641 partition, 32,791 top, 640 spare gates among them)
     - sign-off ``size``; ``final.rpt``

The project's own register skew bound of 20 ps, from the floorplan document,
is met at both levels: 17 ps and 20 ps at the top's slow and fast corners,
16 ps and 14 ps in the partition, and the partition's registers within 1 ps
of the top's mean arrival. Every chain's flip-flops trace back to one clock
through the gates (``make lp-layout-check``), the scan shift simulation
delivers all 18 chains with the gates in the tree, and both final netlists
are proved equal to the patched RTL with the gates read as enables.

Closed
^^^^^^

- Release 1.2 from a clean checkout: release 1.1's layouts rebuilt with GDS
  byte-identical to ``make-signoff-3``, then release 1.2 at both levels to
  GDS, SIGNOFF PASS on ``rxcfg_sc-lp`` and ``rxcfg-lp`` with the power goals
  met, and every project check on release 1.2's netlists: equivalence, the
  gating check, the floorplan and scan check, the supply-source check, the
  scan shift, reset, clamp and BIST simulations with the planted fault, flat
  timing, the targets check, and the hand-off views read back with the clamp
  check (``make-signoff-4``).
- The measures of release 1.2, each planned from the baseline (record
  ``power-baseline``) and measured after (record ``signoff-lp``): clock
  gating in synthesis (5.4 mW in the partition, 2.1 mW at the top), the tree
  with the gates (1.1 and 0.4 mW), cell recovery after routing (under
  0.1 mW, since the datapath draws little), 640 spare gates over every region
  (under 1 uW of leakage).
- The findings of the review of release 1.2 (L1 to L11 in the design
  review), and of the review of release 1.1: the worst paths of each level
  and of flat timing are in record ``signoff-lp``, and the partition's
  read-back cone from ``rst_sc_n`` is synthesized and placed with the rest
  and is no longer among the worst paths.
- CI runs release 1.2's flow at full size through detailed routing at both
  levels, its early runs, equivalence, the gating, floorplan and supply
  checks, and the patched RTL's bench, coverage and mutants; it passes 19 of
  19 steps in 27 minutes on a fresh clone (run ``ci-3``). The flows of
  release 1.0 and of ECO 1 are frozen and left CI; ``make signoff-base`` and
  ``make signoff-1.1`` rebuild them.

Open, and accepted for this release
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

- Mutants that the draws leave alive, and branches left uncovered, are
  listed with their causes in the test plan. The testbench is locked for
  this release, so the write of ``lte_crs_alt`` across a grant's acceptance
  stays tested on lane 0 only, and no test queues grants behind a full bank
  while the bit is written.
- The top's register skew at the fast corner is 19.5 ps against 20 ps, after
  the routed-database stage's balancing (record ``lp-layout-1``). The tree
  builder copies gates below the 8 flip-flops of the synthesis rule (443
  gates in the partition for 247 synthesized); their cost is in the measured
  power.
- Sign-off's timer counts a port budget from the late arrival at the
  register nearest the mean for setup and from the early one for hold, so at
  the slow corner the top's output slacks read about 34 ps kinder than the
  mean gives and its input slacks about 34 ps harsher. Flat timing counts
  every budget from the mean itself and reads ``grant_ready`` at +32.7 ps,
  against +89.2 ps at sign-off (record ``flat-timing-1``).
- In flat timing the partition's registers are clocked 20 ps ahead of the
  top's, while the top's balance report, which adds the partition view's
  late bound of insertion to the pin's arrival, puts them at the top's mean.
- Power and drop figures rest on the memories' typical-only views and the
  specification's memory power, and are estimates.

Rebuilding and signing off
^^^^^^^^^^^^^^^^^^^^^^^^^^

``make signoff-1.2`` builds release 1.1's layouts, holds their GDS to
``make-signoff-3``'s, lays out release 1.2 at both levels, signs off
``rxcfg_sc-lp`` and ``rxcfg-lp`` and runs the project's checks on release
1.2's netlists, with a summary in ``build/signoff_1.2_summary.txt``.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - command
     - what it does
   * - ``make lp-synth``, ``make lp-sc``, ``make lp-top``
     - synthesis with clock gating of both levels, the partition to GDS and
       views, the top to GDS, in ``build/lp/``
   * - ``make lp-X``
     - any of release 1.0's rules on release 1.2's files, such as
       ``make lp-equiv-final``, ``make lp-layout-check``,
       ``make lp-handoff lp-handoff-check``
   * - ``make gating-check``, ``make supply-check``,
       ``make power-baseline power-lp``
     - release 1.2's gates against synchronous resets and resets in their
       enables; its supply sources against release 1.1's; the power split of
       release 1.1's and 1.2's sign-off runs
   * - ``make image-merged MERGED_GDS=build/lp/rxcfg/final/rxcfg.gds
       MERGED_IMAGE=doc/images/rxcfg_lp_merged.png``
     - release 1.2's merged picture
   * - ``signoff run signoff/rxcfg_sc_lp.toml``, then
       ``signoff/rxcfg_lp.toml``
     - sign-off of release 1.2, the partition first


Release 1.1 (ECO 1)
-------------------

Release 1.1 is release 1.0 with ECO 1, made on the released layouts of both
levels: with the new lane setting ``lte_crs_alt`` the second DMRS symbol of
pos1 with l0 = 3 moves from 11 to 12 (specification, symbol plan). The RTL,
model and testbench changes are patches in ``eco/`` that make applies to a
copy, and release 1.2 builds from the same patched sources. Release 1.1 is
signed off by ``make-signoff-3``, a clean ``make signoff`` of ``5bc6e67``
that gave SIGNOFF PASS on ``rxcfg_sc-eco1`` and ``rxcfg-eco1`` in 73 minutes
with every project check on the ECO netlists passing, and by
``make signoff-1.1``. The GDS files of release 1.0 and ECO 1 at both levels,
four in all, are hashed in ``runs/make_signoff_3.gds.sha256``, and every
later ``make signoff`` holds its build of them to those hashes.

The main figures of the ECO configurations, from runs ``signoff-eco1-sc-1``
and ``signoff-eco1-top-1`` in the working build (record Sign-off of release
1.1), and of ``make-signoff-3`` (record Make signoff, run 3):

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - ``rxcfg_sc-eco1``
     - ``rxcfg-eco1``
   * - setup slack, hold slack (ns)
     - +0.035, +0.017
     - +0.057, +0.017
   * - power on the workload (mW)
     - 36.99
     - 53.47
   * - drop at the workload (%)
     - VDD_SC 0.132, VSS 0.122
     - VDD_AO 0.929, VDD_SC 0.888, VSS 0.955
   * - cells added, removed; nets rerouted
     - 367, 19; 647
     - 121, 6; 242
   * - mutants, all / control
     - 27 of 30, 19 of 20
     - 27 of 30, 20 of 20
   * - flat timing, both levels (``make-signoff-3``)
     - setup +34.9 ps, hold +9.3 ps
     -
   * - clamp run (``make-signoff-3``)
     - 21,384 cycles with unknown clamp inputs, 0 with an unknown output
     -

At 1.25 times the workload the drops of both levels sum to VDD_AO 1.16%,
VDD_SC 1.28% and VSS 1.35%, against 3% (record Sign-off of release 1.1).

``make signoff-1.1`` builds both levels as released, applies ECO 1 to both,
signs off ``rxcfg_sc-eco1`` and ``rxcfg-eco1`` and runs the project's checks
on the ECO netlists, with a summary in ``build/signoff_1.1_summary.txt``.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - command
     - what it does
   * - ``make eco-src eco-vectors``
     - the patched RTL, model and testbench in ``build/eco1/src/``, and the
       patched model's vectors
   * - ``make eco-synth eco-sc eco-views-sc eco-top eco-gds``
     - ECO 1 on the released databases of both levels, to GDS and views (see
       the tools README)
   * - ``make eco-equiv``,
       ``make eco-handoff eco-handoff-check eco-clamp-check``
     - the ECO netlists against the patched RTL; release 1.1's hand-off
       views, read back
   * - ``signoff run signoff/rxcfg_sc_eco1.toml``, then
       ``signoff/rxcfg_eco1.toml``
     - sign-off of release 1.1, the partition first


Release 1.0
-----------

Release 1.0 is the design of ``fe89d96``. Run ``make-signoff-2``, a clean
``make signoff`` of that commit, passed every step in 71 minutes 44 seconds
(record Make signoff, run 2). ``make signoff-base`` signs it off on its own
configurations. It ran in the working build (run ``signoff-base-1``), on
release layouts whose GDS equals the clean build's, and every step passed in
62 minutes; it was not repeated on a fresh clone. The first two lines of
``runs/make_signoff_3.gds.sha256`` hold release 1.0's GDS files.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure (``make-signoff-2``)
     - ``rxcfg_sc``
     - ``rxcfg``
   * - setup slack SS, hold slack FF (ns)
     - +0.054, +0.017
     - +0.057, +0.017
   * - register skew, slow / fast (ps)
     - 13 / 15
     - 18 / 18
   * - SLVT share of cells
     - 5.9%
     - 4.0%
   * - power on the workload (mW)
     - 36.98
     - 53.45 (with the partition)
   * - drop at the workload (%)
     - VDD_SC 0.132, VSS 0.122
     - VDD_AO 0.929, VDD_SC 0.888, VSS 0.955
   * - mutants, all / control
     - 27/30, 19/20
     - 26/30, 20/20

``make signoff-base`` signs off ``rxcfg_sc`` and ``rxcfg`` on the released
layouts and runs the project's checks, with a summary in
``build/signoff_base_summary.txt``. The rules below build release 1.0 in
``build/`` and run the project's checks on its files. Release 1.2 and the
grade take any of them on their own files with the prefix ``lp-`` or
``grade-``.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - command
     - what it does
   * - ``make synth``
     - synthesis of the partition and of the top
   * - ``make final-sc views-sc``
     - the partition from floorplan to GDS, its abstract and timing views
   * - ``make final-top gds-top``
     - the top from floorplan to GDS, merged with the partition
   * - ``make image-top``, ``make image-sc``
     - the placed and routed pictures in ``doc/images/``
   * - ``make equiv-final``
     - the final netlists of both levels against the RTL
   * - ``make netsim NETLIST_TOP=... NETLIST_SC=...``
     - reset, clamp and BIST simulations of netlists
   * - ``make scan-sim``, ``make flat-timing``
     - scan shift through every chain, timing across both levels
   * - ``make targets-check``
     - SLVT share, starting utilization, register skew and the partition's
       clock arrival of the final layouts against their targets
   * - ``make worst-paths``, ``make image-merged``
     - the worst-path tables of the run records; the merged picture
   * - ``make handoff``, ``make handoff-check``, ``make clamp-check``
     - views of both levels for chip integration in ``build/handoff/``, each
       read back; the power intent held to the final top netlist
   * - ``signoff run signoff/rxcfg_sc.toml``, then ``signoff/rxcfg.toml``
     - sign-off of release 1.0, the partition first
