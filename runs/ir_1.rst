IR 1: static drop of VDD_AO, VDD_SC and VSS on the current layouts
==================================================================

Sign-off's power and ir checks ran at both levels on the layouts of runs
``sc-layout-5`` and ``top-layout-3``, the partition first. Each ran on its own
(``--only power,ir``) from a copy of the repository at commit ``809f3ce``,
whose testbench and vectors match these netlists, with ``build`` linked to a
build folder seeded from the finished baseline. Every figure below comes from
this run, ``ir-1``, unless its row names another. The final figures will be
taken again from the closing sign-off run.

::

  signoff run signoff/rxcfg_sc.toml --only power,ir --out /tmp/ir-sc
  signoff run signoff/rxcfg.toml --only power,ir --out /tmp/ir-top

Load and feeds
--------------

Power comes from the testbench's workload run on each level's final netlist
(the default of ``[power]``: mode ``func``, the typical corner at 0.7 V). In
that run all four lanes commit back-to-back full-band grants while they
stream. Each memory draws the specification's figure, 1.4 mW for a 256x64 and
0.5 mW for a 32x46, set by ``macro_mw`` in the locked limits. The memories have
a typical-only model, so every power and drop figure here is an estimate, as
sign-off notes.

The partition is fed over its M7 supply pins (32 shapes of VDD_SC, 31 of VSS).
The top is fed at the bump points of its ``[power]`` table, 11 for VDD_AO, 16
for VDD_SC and 22 for VSS, from the 18 bumps of the Hokitika-RXCFG floorplan
(section Bumps): 4 VDD_AO, 6 VDD_SC and 8 VSS, chosen by the grid stage of
``top-layout-3``.

========= =========== ========== ==========================================
level     power (mW)  memories   note
========= =========== ========== ==========================================
rxcfg_sc  36.60       19.83      18 memories; clock 5.03, leakage 0.05
rxcfg     16.91       6.61       6 memories of lane 0; without the partition
========= =========== ========== ==========================================

The top counts a hardened block at the power of the block's own passing
sign-off run. The partition has no such run yet (its mutant score is still
open), so the top's run leaves its 36.6 mW out. Its VDD_SC therefore reads 0%,
and its VSS carries only the always-on current. These two figures count only
once the partition has a passing run.

Drops
-----

========= ======= ======== ======== ======== ==========================================
level     net     drop mV  drop %   limit %  worst point
========= ======= ======== ======== ======== ==========================================
rxcfg_sc  VDD_SC  0.855    0.122    0.5      ``clkbuf_4_16__f_clk_core`` (118.9, 26.2)
rxcfg_sc  VSS     0.804    0.115    0.5      ``clkbuf_leaf_35_clk_core`` (16.5, 95.6)
rxcfg     VDD_AO  6.405    0.915    1.9      ``clkbuf_1_0_0_clk_core`` (115.3, 9.5),
                                             in the south band
rxcfg     VDD_SC  0        0        1.9      partition's load not counted
rxcfg     VSS     4.29     0.613    1.9      ``clkbuf_leaf_5_clk_core`` (3.6, 130.1),
                                             without the partition's current
========= ======= ======== ======== ======== ==========================================

Partition coordinates are its own (its origin is at 67.824, 15.12 um in the
top). Both levels pass their limits. The run's lines:

.. code-block:: text

   PASS  power        3 of 3 items passed, 749 s
   PASS  ir           2 of 2 items passed, 819 s
         note: static, with ideal supplies: VDD_SC over its 32 pin shapes on M7; VSS over its 31 pin shapes on M7
   figures: power_mw=36.603
   PASS  power        4 of 4 items passed, 637 s
   PASS  ir           3 of 3 items passed, 731 s
         note: static, with ideal supplies: VDD_AO at the 11 points of power.sources; VDD_SC at the 16 points of power.sources; VSS at the 22 points of power.sources
   figures: power_mw=16.905
   drop/VDD_SC 0 % (at most 1.9), 0 mV at u_sc (154.604, 73.71)

Sums per rail
-------------

The drops of the two levels add on VDD_SC and VSS. The limits are set at the
peak load, 2.4% in all, which is 3% at 1.25 times that load, because a static
drop scales with the current. Since the top's VDD_SC and VSS leave the
partition out, the table also gives them with the partition's load from two
earlier analyses of the same top layout: the top-only sign-off run of
``top-layout-3`` (VDD_SC 0.895%, VSS 0.973%, with the partition at 36.6 mW),
and the flow's final stage at the slow corner (0.63 V, partition estimated at
59.5 mW, VDD_SC 1.648%, VSS 1.591%, partition's own grid 0.30% on each).

========= ================================= ============ ============ ========== =======
rail      top figure from                   top %        partition %  sum, peak  x 1.25
========= ================================= ============ ============ ========== =======
VDD_AO    ir-1                              0.915        none         0.92       1.14
VDD_SC    ir-1 (load not counted)           0            0.122        0.12       0.15
VDD_SC    top-layout-3, sign-off            0.895        0.122        1.02       1.27
VDD_SC    top-layout-3, final stage         1.648        0.30         1.95       2.44
VSS       ir-1 (always-on current only)     0.613        0.115        0.73       0.91
VSS       top-layout-3, sign-off            0.973        0.115        1.09       1.36
VSS       top-layout-3, final stage         1.591        0.30         1.89       2.36
========= ================================= ============ ============ ========== =======

Every rail stays under 3% at 1.25 times its load, even with the flow's higher
estimate at the slow corner. The rows that count the partition's load at the
top are not from this run, and the VDD_SC and VSS rows of ``ir-1`` are
incomplete until the partition has passed.

Maps
----

``doc/images/ir_vdd_ao.png``, ``ir_vdd_sc.png`` and ``ir_vss.png`` show the
worst drop in each 3 um square, drawn by ``scripts/draw_ir_map.py`` from the
voltage files of this run (``ir/NET.voltage.csv`` under each ``--out``)::

  python3 scripts/draw_ir_map.py --out doc/images/ir_vss.png --supply 0.7 --step 3 \
      --title "VSS, run ir-1" --panel "top, VSS" VSS /tmp/ir-top/ir/VSS.voltage.csv \
      --panel "partition, VSS" VSS /tmp/ir-sc/ir/VSS.voltage.csv

VDD_AO is worst in the south band under the partition, which has no bump of its
own. The top's VDD_SC file holds a single point at ``u_sc`` with no drop, so its
picture shows only the partition. The top's VSS is worst in the north-west
corner, over the ingress, because the partition draws nothing in this run.

Not checked
-----------

- The top's VDD_SC and the partition's share of its VSS, until the partition
  has a passing sign-off run. The top's run must then be taken again.
- Any corner but the typical one, and dynamic drop.
- Memory power other than the specification's figures, and glitch power, which
  a run without cell delays leaves out.
