Run grade-layout-11: the grant link's reset fix
===============================================

The reset-skew bench (run ``reset-skew-1``) found that the grant link could
take a record at the edge where the logic captures reset, and the grade's RTL
patch now has ``ready_reg`` load the link's port reset. Run
``grade-layout-11`` was ``make grade-src grade-synth grade`` in the working
build on commit ``bba2de8``, at eight threads, from the layouts of
``make-signoff-8``.

The partition's RTL does not hold the ingress, and its synthesized netlist
came out the same, so make redid none of its stages. Its GDS still matches
run ``make-signoff-8``'s hash. The top was synthesized and laid out again
from its floorplan with the same scripts and settings:

============================== ================== ==================
figure, top                    make-signoff-8     grade-layout-11
============================== ================== ==================
synthesized cells              18,453             18,345
final cells                    33,741             33,658
setup WNS, flow (ps)           +31                +6
hold WNS, flow (ps)            +17                +15
SLVT share                     3.3%               3.7%
register spread slow/fast (ps) 18 / 19            18 / 14
register insertion, slow (ns)  0.533              0.569
router violations              0                  0
============================== ================== ==================

``scripts/check_targets.py build/grade`` met 8 of 8 on the final layouts: the partition's
registers arrive 1 ps before the top's mean at the slow corner and 2 ps after
it at the fast one. The flow's worst setup path is a clock gate's enable at
lane 0's rate matcher, through a chain of slew buffers; sign-off reads the
top's worst at +18.1 ps, on a path from the clamp's ``clamp_active`` into
the descrambler bus's output register.

The tree came out 36 ps longer at the slow corner than in ``make-signoff-8``,
with the same spread. The top's tree varied in this way from one netlist to
the next in runs ``grade-layout-9`` and ``-10`` too (record of runs
grade-layout-5 to -10); no setting was changed.

Run ``signoff-grade-top-2`` was ``signoff run --record`` of
``rxcfg_1200.toml`` on these layouts. Every check passed but ``levels``,
which failed because the partition's report in the working build was older
than the ingress file that the partition's bench reads::

  FAIL  levels       fail rxcfg_sc: build/signoff/rxcfg_sc-1200/report.json says PASS, but changed since: build/grade/src/rtl/rxcfg_ingress.sv
  SIGNOFF FAIL rxcfg-1200 (not signed off): 29 passed; failed: levels; not applicable: antenna, rebuilt, faults, record

Its figures went to ``runs/signoff.csv``: setup +18.1 ps (SS), hold +14.4 ps
(FF), power 47.62 mW, 18,345 synthesized cells. The top's draw caught 27 of
30 and 19 of 20: the strobe input's reset of ``lane0_valid``, a survivor in
every earlier grade run, was proved equivalent this time and replaced by the
TB pipeline's ``symbol_step == 5'd0`` term, which the bench caught (testbench
notes, mutants of the 1.2 GHz grade). The partition and the top are signed
off together by the clean run that follows (record Make signoff, run 9).

The GDS hashes of both levels from this run are in
``runs/grade_layout_11.gds.sha256``, committed before that clean run, which
``make signoff`` holds the grade's GDS to.
