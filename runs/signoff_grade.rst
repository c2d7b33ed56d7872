Sign-off of the 1.2 GHz grade
=============================

Runs ``signoff-grade-sc-1`` and ``signoff-grade-top-1`` were ``signoff run
--record`` on ``signoff/rxcfg_sc_1200.toml`` and then
``signoff/rxcfg_1200.toml``, in the working build, on the layouts of run
``grade-layout-10``. Both ended in SIGNOFF PASS::

  SIGNOFF PASS rxcfg_sc-1200: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
  SIGNOFF PASS rxcfg-1200: 30 passed; not applicable: antenna, rebuilt, faults, record

``record`` is not applicable because these runs wrote the rows of
``runs/signoff.csv``. An earlier run of the partition, on the layout of run
``grade-layout-9`` (whose partition the tree hook of run 10 changed), passed
every check but ``record``, which had no row yet; it is not counted.

========================== ================ ================ ================ ================
figure                     partition 1.3    partition grade  top 1.3          top grade
========================== ================ ================ ================ ================
clk_core period (ns)       0.952            0.833            0.952            0.833
power (mW), goal           30.455, 33.5     32.349, 35.5     44.407, 48.0     47.565, 51.1
setup slack SS (ps)        +35.8            +28.4            +32.6            +37.6
hold slack FF (ps)         +16.5            +14.4            +17.5            +17.4
leakage (mW)               0.054            0.079            n/a              0.025
drop (% of 0.7 V)          VDD_SC 0.12      VDD_SC 0.18,     VDD_AO 0.88      VDD_AO 1.02,
                                            VSS 0.20                          VDD_SC 0.78,
                                                                              VSS 0.84
frozen items               16 of 16         4 of 4           16 of 16         6 of 6
mutants, all / control     27/30, 19/20     28/30, 19/20     27/30, 20/20     26/30, 19/20
bench commit, strobe       265, 8           265, 8           265, 8           265, 8
synthesized / placed cells 33,930 / 45,088  36,811 / 48,227  n/a              18,453 / 33,936
========================== ================ ================ ================ ================

Release 1.3's columns are those of run ``make-signoff-7``. The grade's power
grows with the clock on the logic share only: the memories count 19.8 and
26.4 mW at any clock as before. The drops at 1.25 times the workload sum to
1.27% on VDD_AO, 1.20% on VDD_SC and 1.30% on VSS, against 3%.

The frozen table of ``rxcfg-1200`` holds the top's ports, pins, pin order,
outline and M8 and M9 against release 1.3's final DEF, so chip integration can
drop the grade in where release 1.3 sits. The partition's table holds its
ports, pins, pin order and outline against release 1.3's final partition DEF,
as ``signoff/rxcfg_sc_1200.toml`` configures it, and its four items passed with
0 changes in ``signoff-grade-sc-1`` and again in ``make-signoff-8``. An
earlier version of the table above gave "n/a" for them, which was wrong.

The draws' survivors are given with their reasons in the testbench notes
(mutants of the 1.2 GHz grade). The partition's are the streamer's descriptor
valid, the MCS table's case match and the TB pipeline's ``FINISH`` term, all
survivors of release 1.2. The top's are release 1.3's four (the bridge's
``refuse``, the strobe input's reset of lane 0's valid, ``test_mode`` at the
partition's clock gate and the RE-map's ``busy``) and, in control logic, bit 12
of the TB pipeline's CRC subtraction in lane 1, which cannot change the
quantized ``N_info``. The top caught exactly the 26 of 30 that sign-off asks.

Not run here: sign-off of release 1.3 itself (runs ``make-signoff-7`` and
``make signoff-1.3``), and the antenna check, which the kit lacks.
