Partition layout 2: first GDS and views of rxcfg_sc
===================================================

With the memories lifted and fillers of every flavour, the partition ran from
the floorplan to the GDS and its views in about two minutes
(``make final-sc views-sc``). The router closed with no violation, and the
routed timing met both corners.

The run also showed a fault of the layout rules. The route stage marks the
clock tree as built in its environment, and make passed that to the stages
below it, so the placement was timed and repaired against an unbuffered,
propagated clock:

.. code-block:: text

   Result: place setup -15.658 ns, hold -14.572 ns, SLVT 0.052, utilization 0.808

The tree stage read the constraints afresh and recovered, but placement's
repair had spent its moves on false misses. The variable is now private to the
rule, and the placement met its slack again (+0.037 ns, SLVT 3.3%).

Sign-off of timing and layout (``--only timing,layout``) then failed two
groups:

.. code-block:: text

   FAIL  electrical   16 of 19 items passed
           fail slew/func/SS: 18 pins over; worst _42429_/A2 0.4094 ns (at most 0.32)
   FAIL  slack        53 of 54 items passed
           fail setup/bist/SS: -0.36205 ns (at least 0), g_lane[1].u_lane.u_mbist.element[0]$_DFFE_PP_/QN
           to g_lane[1].u_lane.u_bank.g_macros[0].u_desc.u_macro/wd_in[19]; 331 of 18990 endpoints miss

Both have one cause. The flow was constrained by the functional mode alone,
which holds each BIST engine's ``running`` flag at 0. The engines' paths into
the memories were therefore never timed, and the net behind a flag's output
was constant, so the repair left its slew alone. The 18 pins hang on one
inverter that drives a BIST multiplexer select behind ``running`` of lane 2.
The flow now reads ``flow/rxcfg_sc/modes.sdc``, which is the functional mode
with the flags left free, so that every step sees the paths of both modes.

All other groups passed: placement, grid, macros, parasitics, corners,
routing, exceptions, constrained, clocks, sdc, power (36.5 mW) and ir.

============================ ==========
figure (final)               value
============================ ==========
worst setup slack (ns)       +0.030
total negative slack (ns)    0
worst hold slack (ns)        +0.017 (fast)
router violations            0
cells                        47,726
cell area (um2)              7,118.6
utilization                  0.813
SLVT share of cells          3.2%
============================ ==========

The figures are the flow's own, from the final stage's extraction. The decks
(drc, lvs) were not run on this layout.
