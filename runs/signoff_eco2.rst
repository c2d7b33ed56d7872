Sign-off of release 1.3
=======================

Runs ``signoff-eco2-sc-1`` and ``signoff-eco2-top-1`` were ``signoff run
--record`` on ``signoff/rxcfg_sc_eco2.toml`` and then
``signoff/rxcfg_eco2.toml``, in the working build, on the layouts of record
``eco2-layout-1``. Both levels' final DEF, GDS and netlist were rebuilt from
their inputs before and after the runs and compared by hash, and did not
change. An earlier run of the partition had started while its outputs were
still being rewritten; it is not counted. Both runs ended in SIGNOFF PASS::

  SIGNOFF PASS rxcfg_sc-eco2: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
  SIGNOFF PASS rxcfg-eco2: 30 passed; not applicable: antenna, rebuilt, faults, record

``record`` is not applicable because these runs wrote the rows of
``runs/signoff.csv``. Figures against release 1.2 (runs ``signoff-lp-sc-1``
and ``signoff-lp-top-1``):

======================== ================ ================ ================ ================
figure                   partition 1.2    partition 1.3    top 1.2          top 1.3
======================== ================ ================ ================ ================
power (mW), goal         30.453, 33.5     30.455, 33.5     44.403, 48.0     44.407, 48.0
setup slack SS (ps)      +35.8            +35.8            +32.5            +32.6
hold slack FF (ps)       +16.5            +16.5            +17.7            +17.5
cells added, moved       n/a              0, 0             n/a              0, 0
nets rerouted, goal      n/a              57, 150          n/a              91, 100
frozen items             n/a              16 of 16         n/a              16 of 16
drop (% of 0.7 V)        VDD_SC 0.12      VDD_SC 0.12      VDD_AO 0.88      VDD_AO 0.88
mutants caught           27 of 30         27 of 30         26 of 30         26 of 30
bench commit, strobe     265, 8           265, 8           265, 8           265, 8
======================== ================ ================ ================ ================

The bench of release 1.3 runs the twelve runs of release 1.2 with the vector
sets of the patched model, and ``first_cb`` after ``basic``: every lane shows
a first code block after symbol 0, a one-block grant and a grant right after a
many-block grant, REVISION reads 0x0103 and 0x07 is refused. The workload's
commit time and strobe latency are those of release 1.2, since the change adds
no cycle. The partition's surviving mutants are those of release 1.2 (the MCS
table's case match, the TB pipe's leading one, its header write enable).

The project's own checks on release 1.3's netlists, in the working build
(``make eco2-equiv-final``, ``eco2-gating-check``, ``scan-sim``,
``netsim``, ``flat-timing``, ``targets-check``, ``eco2-handoff-check
eco2-clamp-check``), all passed:

- Equivalence of both final netlists with the patched RTL (the first top
  netlist failed on two drivers of one net, record ``eco2-layout-1``).
- Scan shift through all 18 chains, reset, the clamp run (25,482 cycles) and
  BIST with the planted fault, all with the vector sets of the patched model.
- Flat timing: setup +12.4 ps (``link_addr[8]`` to ``response_error``, a new
  path) and hold +17.2 ps, no failing path in any mode.
- Targets 8 of 8: register skew 17 and 20 ps at the top (slow, fast) and 16
  and 14 ps in the partition, against 20 ps.
- The 23 hand-off views read back, and the clamp check.

A clean ``make signoff`` from a fresh checkout of ``e5ef4c4`` (run
``make-signoff-5``, record Make signoff) rebuilt both levels' final files byte
for byte and repeated these figures. Not run: the drop at 1.25 times the
workload of the release 1.2 record.
