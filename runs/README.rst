Runs
====

One row for each run of synthesis, layout, simulation or drop analysis
that decided something. Slack is at the slow corner in ``func`` mode, in ns.
The records beside this table give the cause and the fix of each.

Layout rows give the flow's own figures after its last stage: slack from the
layout's extraction (global route for a run that stopped before the end), hold
at the worse of the two corners, overflow as gcell edges short of real tracks,
router violations as DRC and the cell area without fillers. From
``sc-layout-3`` on, the partition's flow times the BIST paths together with
the functional ones.

============================ ========= ================ ========= ========= ========= ========== ======== ============ ======================
run                          level     stage reached    WNS       TNS       hold WNS  overflow   DRC      area (um2)   record
============================ ========= ================ ========= ========= ========= ========== ======== ============ ======================
synth-1                      rxcfg_sc  synthesis        -0.247    n/a       n/a       n/a        n/a      14,257       ``synth_1.rst``
synth-1                      rxcfg     synthesis        -0.033    n/a       n/a       n/a        n/a      5,706        ``synth_1.rst``
sc-layout-1                  rxcfg_sc  detailed route   +0.017    0         +0.015    0          12       n/a          ``sc_layout_1.rst``
sc-layout-2                  rxcfg_sc  GDS and views    +0.030    0         +0.017    0          0        7,119        ``sc_layout_2.rst``
sc-layout-3                  rxcfg_sc  GDS and views    +0.011    0         +0.017    0          0        7,136        ``sc_layout_3.rst``
sc-layout-4                  rxcfg_sc  GDS and views    +0.041    0         +0.017    0          0        7,145        ``sc_layout_3.rst``
sc-layout-5                  rxcfg_sc  GDS and views    +0.038    0         +0.017    0          0        7,159        ``sc_layout_5.rst``
top-layout-1                 rxcfg     placement,       +0.080    0         +0.001    0          n/a      4,067        ``top_layout_1.rst``
                                       trial route
top-layout-2                 rxcfg     final, GDS       +0.042    0         +0.018    0          0        4,475        ``top_layout_2.rst``
top-layout-3                 rxcfg     final, GDS       +0.070    0         +0.017    3          0        4,446        ``top_layout_3.rst``
signoff-sc-1                 rxcfg_sc  sign-off         +0.034    0         +0.017    0          0        7,049        ``signoff_sc_1.rst``
signoff-top-1                rxcfg     sign-off         +0.075    0         +0.016    0          0        4,361        ``signoff_top_1.rst``
floorplan-fixed-1            rxcfg_sc  GDS and views    +0.019    0         +0.017    0          0        7,164        ``floorplan_fixed_1.rst``
floorplan-fixed-1            rxcfg     final, GDS       +0.062    0         +0.017    0          0        4,590        ``floorplan_fixed_1.rst``
clamp-sim-1                  both      final netlists,  n/a       n/a       n/a       n/a        n/a      n/a          ``clamp_sim_1.rst``
                                       clamp simulation
bist-sim-1                   both      final netlists,  n/a       n/a       n/a       n/a        n/a      n/a          ``bist_sim_1.rst``
                                       BIST simulation
ir-1                         both      sign-off power   n/a       n/a       n/a       n/a        n/a      n/a          ``ir_1.rst``
                                       and ir
signoff-sc-2                 rxcfg_sc  sign-off         +0.034    0         +0.017    0          0        7,049        ``signoff_sc_2.rst``
signoff-sc-3                 rxcfg_sc  sign-off         +0.054    0         +0.017    0          0        7,068        ``signoff_sc_3.rst``
signoff-sc-4                 rxcfg_sc  sign-off, PASS   +0.054    0         +0.017    0          0        7,068        ``signoff_sc_3.rst``
top-layout-4                 rxcfg     final, GDS       +0.051    0         +0.018    0          0        n/a          ``top_layout_4.rst``
signoff-top-2                rxcfg     sign-off         +0.057    0         +0.017    0          0        4,413        ``signoff_top_2.rst``
ir-2                         both      sign-off power   n/a       n/a       n/a       n/a        n/a      n/a          ``ir_2.rst``
                                       and ir
ci-1                         both      CI, 16 of 16     n/a       n/a       n/a       n/a        n/a      n/a          ``ci_1.rst``
make-signoff-1               both      make signoff,    +0.054    0         +0.017    0          0        n/a          ``make_signoff.rst``
                                       targets miss
make-signoff-2               both      make signoff,    +0.054    0         +0.017    0          0        n/a          ``make_signoff.rst``
                                       PASS
netsim-2                     both      final netlists,  n/a       n/a       n/a       n/a        n/a      n/a          ``netsim_2.rst``
                                       netlist sims
eco1-layout-1                rxcfg_sc  ECO 1, final,    +0.029    0         +0.017    0          0        7,197        ``eco1_layout_1.rst``
                                       GDS and views
eco1-layout-1                rxcfg     ECO 1, final,    +0.036    0         +0.018    0          0        4,505        ``eco1_layout_1.rst``
                                       GDS
signoff-eco1-sc-1            rxcfg_sc  sign-off, PASS   +0.035    0         +0.017    0          0        7,100        ``signoff_eco1.rst``
signoff-eco1-top-1           rxcfg     sign-off, PASS   +0.057    0         +0.017    0          0        n/a          ``signoff_eco1.rst``
signoff-base-1               both      make signoff-    +0.054    0         +0.017    0          0        n/a          ``make_signoff.rst``
                                       base, PASS
ci-2                         both      CI, 22 of 22     n/a       n/a       n/a       n/a        n/a      n/a          ``ci_1.rst``
make-signoff-3               both      make signoff,    +0.035    0         +0.017    0          0        n/a          ``make_signoff.rst``
                                       1.1, PASS
lp-layout-1                  rxcfg_sc  release 1.2,     +0.032    0         +0.017    0          0        6,948        ``lp_layout_1.rst``
                                       GDS and views
lp-layout-1                  rxcfg     release 1.2,     +0.023    0         +0.017    0          0        4,402        ``lp_layout_1.rst``
                                       GDS
signoff-lp-sc-1              rxcfg_sc  sign-off, PASS,  +0.036    0         +0.017    0          0        6,851        ``signoff_lp.rst``
                                       30.45 mW
signoff-lp-top-1             rxcfg     sign-off, PASS,  +0.032    0         +0.018    0          0        4,317        ``signoff_lp.rst``
                                       44.40 mW
power-baseline-1             both      power split,     n/a       n/a       n/a       n/a        n/a      n/a          ``power_baseline.rst``
                                       enables
make-signoff-4               both      make signoff,    +0.032    0         +0.017    0          0        n/a          ``make_signoff.rst``
                                       1.2, PASS
ci-3                         both      CI, 19 of 19     n/a       n/a       n/a       n/a        n/a      n/a          ``ci_1.rst``
                                       release 1.2
flat-timing-1                both      flat timing,     +0.023    0         +0.017    n/a        n/a      n/a          ``flat_timing_1.rst``
                                       release 1.2
eco2-layout-1                rxcfg_sc  release 1.3,     +0.032    0         +0.017    0          0        6,851        ``eco2_layout_1.rst``
                                       ECO 2, GDS
eco2-layout-1                rxcfg     release 1.3,     +0.012    0         +0.017    0          0        n/a          ``eco2_layout_1.rst``
                                       ECO 2, GDS
signoff-eco2-sc-1            rxcfg_sc  sign-off, PASS,  +0.036    0         +0.017    0          0        6,851        ``signoff_eco2.rst``
                                       30.46 mW
signoff-eco2-top-1           rxcfg     sign-off, PASS,  +0.033    0         +0.018    0          0        4,317        ``signoff_eco2.rst``
                                       44.41 mW
ci-4                         both      CI, 22 of 22     n/a       n/a       n/a       n/a        n/a      n/a          ``ci_1.rst``
                                       release 1.3
make-signoff-5               both      make signoff,    +0.033    0         +0.017    0          0        n/a          ``make_signoff.rst``
                                       1.3, PASS
make-signoff-1.2-1           both      make signoff-    +0.032    0         +0.017    0          0        n/a          ``make_signoff.rst``
                                       1.2, PASS
make-signoff-6               both      make signoff,    +0.033    0         +0.017    0          0        n/a          ``make_signoff.rst``
                                       1.3, PASS
make-signoff-7               both      make signoff,    +0.033    0         +0.017    0          0        n/a          ``make_signoff.rst``
                                       1.3, PASS
grade-trial-1                rxcfg_sc  final, no SLVT   -0.001    -0.001    +0.016    0          0        n/a          ``grade_trial_1.rst``
grade-trial-1                rxcfg     final, no SLVT   -0.023    -0.385    +0.017    0          0        n/a          ``grade_trial_1.rst``
grade-layout-1               rxcfg_sc  final            +0.029    0         +0.016    0          0        n/a          ``grade_layout_1.rst``
grade-layout-1               rxcfg     final            +0.018    0         +0.016    0          0        n/a          ``grade_layout_1.rst``
grade-layout-4               rxcfg_sc  final            +0.013    0         +0.018    0          0        n/a          ``grade_layout_1.rst``
grade-layout-4               rxcfg     final            +0.028    0         +0.016    0          0        n/a          ``grade_layout_1.rst``
grade-layout-9               rxcfg     final            +0.011    0         +0.018    0          0        n/a          ``grade_layout_2.rst``
grade-layout-10              rxcfg_sc  final            +0.023    0         +0.015    0          0        n/a          ``grade_layout_2.rst``
grade-layout-10              rxcfg     final            +0.031    0         +0.017    0          0        n/a          ``grade_layout_2.rst``
ci-5                         both      CI, 18 of 18,    n/a       n/a       n/a       n/a        n/a      n/a          ``ci_1.rst``
                                       1.2 GHz grade
signoff-grade-sc-1           rxcfg_sc  sign-off, PASS   +0.028    0         +0.014    0          0        7,160        ``signoff_grade.rst``
signoff-grade-top-1          rxcfg     sign-off, PASS   +0.038    0         +0.017    0          0        n/a          ``signoff_grade.rst``
make-signoff-8               both      make signoff,    +0.028    0         +0.014    0          0        n/a          ``make_signoff.rst``
                                       grade, PASS
ci-6                         both      CI, 18 of 18,    n/a       n/a       n/a       n/a        n/a      n/a          ``ci_1.rst``
                                       1,136 s
port-cycles-1                both      RTL simulation,  n/a       n/a       n/a       n/a        n/a      n/a          ``port_cycles_1.rst``
                                       both RTLs
reset-skew-1                 rxcfg     RTL simulation,  n/a       n/a       n/a       n/a        n/a      n/a          ``reset_skew_1.rst``
                                       2 of 18 fail
reset-skew-2                 rxcfg     RTL simulation,  n/a       n/a       n/a       n/a        n/a      n/a          ``reset_skew_1.rst``
                                       18 of 18 pass
grade-layout-11              rxcfg     final            +0.006    0         +0.015    0          0        n/a          ``grade_layout_3.rst``
signoff-grade-top-2          rxcfg     sign-off, FAIL   +0.018    0         +0.014    0          0        n/a          ``grade_layout_3.rst``
                                       (levels only)
make-signoff-9               both      make signoff,    +0.018    0         +0.014    0          0        n/a          ``make_signoff.rst``
                                       grade, PASS
ci-7                         both      CI, 18 of 18,    n/a       n/a       n/a       n/a        n/a      n/a          ``ci_1.rst``
                                       955 s
fix-layout-1                 both      final            +0.032    0         +0.017    0          0        n/a          ``fix_layout_1.rst``
                                       gating fails
fix-layout-2                 both      final, slew      +0.020    0         +0.013    0          0        n/a          ``fix_layout_1.rst``
                                       fails at
                                       sign-off
grade-layout-12              both      final, slew      +0.020    0         +0.016    0          0        n/a          ``fix_layout_1.rst``
                                       fails at
                                       sign-off
fix-layout-3                 both      final, partial   +0.018    0         +0.016    0          0        n/a          ``fix_layout_1.rst``
                                       sign-off PASS
grade-layout-13              both      final, partial   +0.020    0         +0.016    0          0        n/a          ``fix_layout_1.rst``
                                       sign-off PASS
fix-tests-1                  rxcfg     RTL simulation,  n/a       n/a       n/a       n/a        n/a      n/a          ``fix_tests_1.rst``
                                       4 fail before,
                                       4 pass after
make-signoff-10              both      make signoff,    +0.025    0         +0.012    0          0        n/a          ``make_signoff.rst``
                                       4 SIGNOFF PASS
ci-8                         both      CI, 20 of 20,    n/a       n/a       n/a       n/a        n/a      n/a          ``ci_1.rst``
                                       1,705 s
============================ ========= ================ ========= ========= ========= ========== ======== ============ ======================
