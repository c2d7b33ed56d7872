CI 1: the CI script on a fresh clone, steps side by side
========================================================

The CI run of commit ``52b60d2`` failed one step, the top's early run on its
synthesized netlist, after 2,657 s::

  FAIL  exceptions   2 of 3 items passed
          fail paths: 1 of 16 exceptions match no path in any mode: set_false_path at constraints/rxcfg_top_ports.sdc:46
  FAIL  constrained  32 of 33 items passed
          fail endpoints/scan_shift: 10 endpoints are unconstrained: scan_out[0], scan_out[1], ...

That step had started beside the partition's layout, and read the partition's
views while they were being written. On the same netlist with the views
complete, the check passed 4 of 4 groups. The step now starts once the views
are written. The run also took as long as its two longest chains: the function
and mutant runs of both levels at 3 cores, and a layout chain in which the
top's checks waited for the partition's routed checks. The top's layout no
longer waits for them, and the function runs have 5 cores each.

``bash .ci/run`` then ran on a fresh clone of commit ``cc1c7fe``, with an
empty home and no build folder, while a clean ``make signoff`` ran beside it
on the same machine::

  PASS routed_sc (1333 s)
  PASS routed_top (1123 s)
  PASS function_sc (1572 s)
  PASS function_top (1758 s)
  CI took 1758 s
  16 passed, 0 failed

=================== ============== ==============
figure              commit 52b60d2 commit cc1c7fe
=================== ============== ==============
steps passed        15 of 16       16 of 16
wall time           2,657 s        1,758 s
partition mutants   run            run
=================== ============== ==============

The script ran again on a fresh clone of commit ``fe89d96``, whose top ECO
gives lane 0's earliest clock leaves smaller buffers, again beside a clean
``make signoff``. It passed 16 of 16 steps in 1,744 s.

Both times were taken with the machine shared, so an unshared run should be
somewhat shorter. No step was dropped.

CI 2: release 1.1
-----------------

For release 1.1 the script also applies ECO 1 to both routed levels, proves
both ECO netlists against the patched RTL, and runs the patched RTL's bench,
coverage and mutant draw at both levels. The release's bench and coverage
still run at both levels, while its mutant draw gives way to the ECO's,
since the patched RTL holds all of the locked RTL. ``bash .ci/run`` ran on a
fresh clone of commit ``5bc6e67``, with an empty home and no build folder,
while a clean ``make signoff`` ran beside it on the same machine. It passed
22 of 22 steps in 1,941 s::

  PASS eco_layout (117 s)
  PASS eco_equivalence_top (14 s)
  PASS eco_equivalence_sc (26 s)
  PASS routed_sc (1303 s)
  PASS routed_top (1274 s)
  PASS function_sc (1664 s)
  PASS function_top (1679 s)
  PASS function_sc_eco1 (1721 s)
  PASS function_top_eco1 (1938 s)
  CI took 1941 s
  22 passed, 0 failed

=================== ============== ==============
figure              commit fe89d96 commit 5bc6e67
=================== ============== ==============
steps passed        16 of 16       22 of 22
wall time           1,744 s        1,941 s
mutant draws        release RTL    patched RTL
=================== ============== ==============

The run took 32 minutes, two more than the aim of 30. The time is the mutant
draw of the top's patched RTL (1,938 s at five cores), which starts with the
first step and ends last. The layout chain, ECO 1 included, ends at about
1,300 s, so the ECO stage adds nothing to the wall time. The machine was
shared with a whole sign-off run for all of it, so an unshared run should be
shorter; that was not measured.

CI 3: release 1.2
-----------------

From release 1.2 on, CI runs release 1.2's flow and leaves the flows of
release 1.0 and of ECO 1, which are frozen: ``make signoff-base`` and ``make
signoff-1.1`` rebuild and sign them off, and ``make signoff`` rebuilds release
1.1's layouts and holds their GDS to those of run ``make-signoff-3``. CI runs
the patched RTL's bench, coverage and mutants at both levels, release 1.2's
synthesis and layout at full size through detailed routing to GDS at both
levels, the early runs on both synthesized and both placed netlists, the
routed levels' placement, supply, routing and slack checks, the equivalence
checker on both final netlists against the patched RTL, the floorplan and scan
check with its bad inputs (two clocks in one chain among them), the
supply-source check and the gating check with their bad inputs. The release's
pins and bump map come from release 1.0's partition and the top's early
stages, which the layout steps build first.

Run ``ci-3`` was ``.ci/run`` on a fresh clone of commit ``8760d21`` with an
empty home and no build folder, on a machine that ran nothing else. It
passed 19 of 19 steps in 1,596 s::

  PASS layout_sc (89 s)
  PASS early_synth_sc (136 s)
  PASS early_synth_top (125 s)
  PASS layout_top (217 s)
  PASS early_place_sc (339 s)
  PASS early_place_top (280 s)
  PASS routed_sc (998 s)
  PASS routed_top (880 s)
  PASS function_sc (1456 s)
  PASS function_top (1594 s)
  CI took 1596 s
  19 passed, 0 failed

The run before it, on commit ``c3fe60a``, failed ``early_synth_sc``: the
partition's early run started right after synthesis and read the macro views
of ``build/lib/`` before any rule had written them. The synthesis step now
builds them first, and the run was stopped and made again.

=================== ============== ==============
figure              commit 5bc6e67 commit 8760d21
=================== ============== ==============
steps passed        22 of 22       19 of 19
wall time           1,941 s        1,596 s
longest step        top's mutant   top's mutant
                    draw, 1,938 s  draw, 1,594 s
machine             shared         not shared
=================== ============== ==============

The run takes 27 minutes, within the aim of 30. The longest step is still the
top's mutant draw of the patched RTL, which is locked and the same as in
``ci-2``; it ends 1,594 s after the start here against 1,938 s on the shared
machine of ``ci-2``, so most of that difference is the sharing. The layout
chain of release 1.2 ends at about 500 s.

CI 4: release 1.3
-----------------

Run ``ci-4`` was ``bash .ci/run`` on a fresh clone of commit ``76865fc`` with
an empty build folder. The machine was shared: the partition's sign-off run
``signoff-eco2-sc-1`` ran beside it for its first 25 minutes. Every step
passed::

  PASS eco2_sc (96 s)
  PASS frozen_sc (88 s)
  PASS eco2_top (125 s)
  PASS frozen_top (61 s)
  PASS equivalence (26 s)
  PASS function_sc (1565 s)
  PASS function_top (1742 s)
  CI took 1747 s
  22 passed, 0 failed

The run takes 29 minutes, within the aim of 30, with one bench instead of two.
The longest step is the top's mutant draw of release 1.3's RTL (1,742 s), whose
``crs_alt`` run now also sweeps lanes 1 to 3 and queues grants, and which
shared the machine. The layout chain, release 1.2 and then ECO 2 at both
levels with their frozen checks, ends at about 700 s. Commits after
``76865fc`` add the map's driver check (``make eco2-map-bad``), keep clock
nets held in the later routes and change documents; CI did not run on them
here. CI on ``e5ef4c4`` passed in 1,926 s, two minutes over
the aim; its step times are not on record here.

CI 5: the 1.2 GHz grade
-----------------------

From the 1.2 GHz grade on, CI runs the grade (``clk_core`` at 833 ps) and
leaves release 1.3. Release 1.3's layouts, ECO 2 with its frozen checks and
the splice and trim bad inputs, and release 1.3's own bench, coverage and
mutant draws leave CI, as the flows of releases 1.0 to 1.2 did. Each earlier
release is rebuilt and signed off by its own target, and ``make signoff``
builds release 1.3, holds its GDS to those of run ``make-signoff-7`` and then
lays out and signs off the grade.

=========== ======================
release     rebuilt and signed off
=========== ======================
1.3         ``make signoff-1.3``
1.2         ``make signoff-1.2``
1.1         ``make signoff-1.1``
1.0         ``make signoff-base``
=========== ======================

The function runs and the layout chain run side by side, and every check
starts as soon as the files it reads are written:

=================== ================================================== =======
step                what it runs                                       threads
=================== ================================================== =======
sources             the grade's sources, release 1.1's and 1.3's, and  1
                    release 1.3's vector sets, which the grade reads
function_sc,        bench, coverage and mutants of ``rxcfg_sc_1200``   5 each
function_top        and ``rxcfg_1200``
model               the model's unit tests                             1
refusal_window      the register port's refusal window on the grade's  1
                    RTL at 833 ps, and release 1.3's RTL at 833 ps,
                    which must let the corner case's write through
synth               macro views, the grade's synthesis of both levels  8
layout_sc           release 1.0's partition floorplan, then the        8
                    grade's partition to GDS and its views
layout_top          release 1.0's partition layout and the top's       8
                    early stages, then the grade's top to GDS
early_synth_sc,     early runs of both levels on the synthesized and   1 each
early_synth_top,    the placed netlists
early_place_sc,
early_place_top
floorplan,          floorplan and scan check, and its three bad inputs 1 each
floorplan_bad_input
supply              the top's supply sources against release 1.3's,    1
                    and the moved bump on the grade's sources
equivalence         both final netlists against the grade's RTL        2
gating              both synthesized netlists, and the two bad         1
                    netlists made from the grade's partition
scan                scan shift simulation of both final netlists       1
=================== ================================================== =======

The bad inputs of the supply and gating checks read release 1.2's files by
default, which CI no longer builds. The script points them at the grade's
files by make settings, and the moved bump is judged against release 1.3's
configuration, as ``make grade-supply-check`` judges the real sources. The
makefiles are unchanged.

Run ``ci-5`` was ``bash .ci/run`` on a fresh clone of commit ``e5b93f3`` with
an empty home and an empty build folder, while a sign-off run of the
partition ran beside it on the same machine (load about 20 on 15 cores at
times). It passed 18 of 18 steps in 2,056 s::

  PASS sources (6 s)
  PASS model (19 s)
  PASS refusal_window (2 s)
  PASS synth (32 s)
  PASS early_synth_sc (308 s)
  PASS layout_sc (330 s)
  PASS early_synth_top (203 s)
  PASS layout_top (348 s)
  PASS supply (1 s)
  PASS floorplan (5 s)
  PASS scan (7 s)
  PASS gating (7 s)
  PASS floorplan_bad_input (8 s)
  PASS equivalence (24 s)
  PASS early_place_sc (477 s)
  PASS early_place_top (322 s)
  PASS function_sc (1743 s)
  PASS function_top (2050 s)
  CI took 2056 s
  18 passed, 0 failed

The run missed the aim of 30 minutes by 4 minutes. The longest step is the
top's function run (2,050 s at five cores), whose mutant draw starts with the
first step and ends last, as in ``ci-4``; the whole layout chain with its
checks ended before 1,200 s. The sign-off run beside it took cores from both
function runs, so a run on a machine of its own should be shorter, but that
was not measured.

CI 6: the function runs at nine cores
-------------------------------------

Each function run builds the testbench three times: plain for the bench, with
coverage for the coverage check, and with the mutants built in for the mutant
draw. The largest generated C++ file of each build (18.6 MB, from the
testbench module) takes 12 to 16 minutes to compile on one core, while the
rest of the build ends within a few minutes. The sign-off command counts four
cores for every build (``make -j 4``) and starts a tool run only while its
count has a core free. At ``-j 5`` two builds took the whole count, and the
third waited until one of them had ended. In ``ci-5`` the top's mutated bench
started to compile at 1,033 s and ended at 1,785 s, so the top's run held two
compiles in sequence. The partition's plain bench waited in the same way
(1,007 s to 1,746 s) and held four of the five cores in the count, which left
one core for the partition's mutant runs during those 12 minutes.

The function runs now have nine cores each, the least at which a run's three
builds start together. In run ``ci-6`` all six builds started within 68 s of
the start and ended between 870 s and 995 s. The top's mutant runs took 110 s
and the partition's 73 s. The early run on each placed level now starts as
soon as its placement is written. Each layout step runs make twice, through
placement and then on to the GDS, with the rules and settings of one make.
The supply check starts after the top's placement, whose grid it reads, and
the gating check starts right after synthesis. The layout chain with all its
checks ended at 864 s against 1,057 s in ``ci-5``.

Two pieces of work are made twice or only for a later rule, and both stay.
Both function runs build the same plain and coverage testbench (the partition
is tested through the top's bench), but the sign-off command builds each in
its own folder with the compiler cache off. The builds run side by side, so
they cost cores but no time. Release 1.0's partition is laid out to its final
database only for the abstract view that the top's floorplan reads (about
150 s at 8 threads in ``ci-5``). A view from an earlier stage could move the
pins and bumps that the grade takes over, and so its GDS, while the layout
chain ends far ahead of the function runs.

Run ``ci-6`` was ``bash .ci/run`` with an empty environment apart from
``PATH``, on a fresh clone of commit ``f599d86`` with an empty build folder.
Other work on the machine was light (load 1.6 before the start). The one
minute load averaged 10 to 18 over the first 10 minutes, with a peak of 19.0,
then 7 to 10 until the builds ended, and memory peaked at 15 GB of 47 GB. The
run passed 18 of 18 steps in 1,136 s::

  PASS early_place_sc (514 s)
  PASS early_place_top (396 s)
  PASS function_sc (1007 s)
  PASS function_top (1131 s)
  CI took 1136 s
  18 passed, 0 failed

=================== ======= ======= ======= =======
step                threads threads ci-5, s ci-6, s
                    ci-5    ci-6
=================== ======= ======= ======= =======
sources             1       1       6       5
function_top        5       9       2,050   1,131
function_sc         5       9       1,743   1,007
model               1       1       19      13
refusal_window      1       1       2       1
synth               8       8       32      26
gating              1       1       7       15
early_synth_sc      1       1       308     217
layout_sc           8       8       330     240
early_place_sc      1       1       477     514
early_synth_top     1       1       203     177
layout_top          8       8       348     309
early_place_top     1       1       322     396
supply              1       1       1       1
floorplan           1       1       5       5
floorplan_bad_input 1       1       8       8
equivalence         2       2       24      32
scan                1       1       7       7
total                               2,056   1,136
=================== ======= ======= ======= =======

The early runs on the placed levels take longer than before because they now
run beside the builds, but each ends well ahead of the function runs. Both
function runs gave the verdicts of ``ci-5``. Their ``mutants.csv`` lists the
same mutants with the same verdicts at both levels (the top's 53 with 45
caught, 3 equivalent and 5 survived, the partition's 52 with 47 caught, 2
equivalent and 3 survived), and the survivors named in the reports are the
same. The run that first catches a mutant differs for most of them, because
the command tries the runs in order of their measured processor time, which
changes from one run to the next. The grade's GDS of both levels matches the
hashes of run ``make-signoff-8``::

  build/grade/rxcfg_sc/final/rxcfg_sc.gds: OK
  build/grade/rxcfg/final/rxcfg.gds: OK

The run takes 19 minutes, 11 minutes within the aim of 30. The longest step
is the top's function run (1,131 s). Its mutated bench ends its compile at
908 s, the mutant runs end at 1,032 s, and the rest is the search of survivor
111 for differences that no output uses (103 s, against 108 s in ``ci-5``).
CI ran once on this script. The run time on a machine shared with a sign-off
run was not measured.

In the command's own count the two function runs hold 18 cores on a machine
of 15. Each build uses about one core after its first minutes, and the load
stayed as given above, but the first ten minutes run above the core count.
After ``ci-6`` the step ``refusal_window`` also runs the reset-skew rules of
the grant link (``make grade-reset-skew grade-reset-skew-bad``, about 5 s on
two threads), and the grade's RTL gained the link register's reset fix; no
CI run on this machine has timed that script yet.

CI 7: the final script on the grade with the reset fix
------------------------------------------------------

Run ``ci-7`` was ``bash .ci/run`` with an empty environment apart from
``PATH``, on a fresh clone of commit ``7552730`` (the script of ``ci-6`` with
the reset-skew rules in step ``refusal_window``, and the grade's RTL with the
grant link's reset fix) with an empty build folder, on an otherwise idle
machine. It passed 18 of 18 steps in 955 s::

  PASS sources (5 s)          PASS layout_top (228 s)
  PASS model (11 s)           PASS floorplan (4 s)
  PASS refusal_window (8 s)   PASS scan (5 s)
  PASS synth (21 s)           PASS floorplan_bad_input (6 s)
  PASS gating (12 s)          PASS equivalence (23 s)
  PASS early_synth_sc (164 s) PASS early_place_sc (389 s)
  PASS layout_sc (178 s)      PASS early_place_top (303 s)
  PASS early_synth_top (136 s) PASS function_sc (832 s)
  PASS supply (1 s)           PASS function_top (950 s)
  CI took 955 s
  18 passed, 0 failed

Step ``refusal_window`` ran both benches with their bad inputs: BRIDGE PASS
(67 cases) on the grade, RESET SKEW PASS (18 cases) on the grade, and each
changed copy failed as expected. The draws gave 27 of 30 and 19 of 20 at the
top and 28 of 30 and 19 of 20 at the partition, as in ``make-signoff-9``, and
the grade's GDS of both levels matched the hashes of run ``grade-layout-11``.
The longest step is again the top's function run. The run is 181 s shorter
than ``ci-6`` with the same thread counts; every step was shorter, which
points at the machine rather than the script, and was not looked into
further.

CI 8: release 1.3.1's fixes, and sign-off's checks on each routed level
------------------------------------------------------------------------

CI gained two steps, ``routed_sc`` and ``routed_top``: each runs sign-off's
``placement``, ``macros``, ``grid``, ``routing``, ``slack``, ``sdc``,
``constrained`` and ``exceptions`` checks (two jobs) on its routed level of
the grade as soon as that level's GDS is written, so an illegal macro, an
unconnected supply, an unrouted net, a router violation, negative slack in any
mode or corner, an unconstrained endpoint or an exception that matches nothing
fails CI unless ``signoff/pending`` lists it. Step ``refusal_window`` also runs
``make fix-tests fix-tests-before``.

Run ``ci-8`` was ``CI=true bash .ci/run`` on a fresh clone of commit
``1cc98bf`` with an empty build folder, on an otherwise idle machine. It
passed 20 of 20 steps in 1,705 s, against the aim of 30 minutes (1,800 s)::

  PASS sources (6 s)           PASS layout_top (276 s)
  PASS model (16 s)            PASS floorplan (5 s)
  PASS refusal_window (28 s)   PASS scan (6 s)
  PASS synth (30 s)            PASS floorplan_bad_input (9 s)
  PASS gating (14 s)           PASS equivalence (23 s)
  PASS early_synth_sc (184 s)  PASS early_place_sc (448 s)
  PASS layout_sc (199 s)       PASS early_place_top (365 s)
  PASS early_synth_top (147 s) PASS function_sc (927 s)
  PASS supply (1 s)            PASS function_top (1088 s)
  PASS routed_sc (1315 s)      PASS routed_top (1178 s)
  CI took 1705 s
  20 passed, 0 failed

Both routed runs passed their eight checks (the partition's slack 54 of 54,
the top's 72 of 72). The partition's routed run is now the longest step, and
its constraint checks take the last 550 s of it; together with the routed
runs, CI is 750 s longer than ``ci-7``. The grade's GDS of both levels
matched the hashes of ``grade-layout-13``, the draws gave 28 of 30 and 19 of
20 at the partition and 26 of 30 and 19 of 20 at the top, as in
``make-signoff-10``, and the fix tests passed on both fixed builds and failed
as required on the unfixed ones. The routed runs leave out ``electrical``,
which the requirements' list for CI does not name; it was sign-off's
``electrical`` that found the scan enable tree's slew, so CI would not see a
return of that fault, and ``make signoff`` does. CI lays out the grade only;
release 1.3.1's layouts are built and signed off by ``make signoff``.
