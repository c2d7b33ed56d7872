IR 2: static drop of both levels from the passing sign-off runs
===============================================================

These figures come from the whole sign-off runs of commit ``2854913``: the
partition's run 4, which passed, and the top's run 2, whose power and ir
checks then counted the partition's load. Load, feeds and limits are those of
run ``ir-1``. The workload run has all four lanes committing back-to-back
full-band grants while they stream, every memory draws the specification's
figure, and the memories' views are typical only, so every figure here is an
estimate.

========= =========== ====================================================
level     power (mW)  note
========= =========== ====================================================
rxcfg_sc  36.98       18 memories 19.83, clock 5.36, leakage 0.05
rxcfg     53.48       the partition's 36.98 from its own run, lane 0's 6
                      memories 6.61, the top's own logic 9.9
========= =========== ====================================================

Drops
-----

========= ======= ======== ======== ======== ==========================================
level     net     drop mV  drop %   limit %  worst point
========= ======= ======== ======== ======== ==========================================
rxcfg_sc  VDD_SC  0.922    0.132    0.5      ``clkbuf_5_19__f_clk_core`` (126.3, 101.8)
rxcfg_sc  VSS     0.854    0.122    0.5      ``_45542_`` (88.6, 96.7)
rxcfg     VDD_AO  6.50     0.929    1.9      ``clkbuf_leaf_47_clk_core`` (123.3, 6.8),
                                             in the south band
rxcfg     VDD_SC  6.22     0.888    1.9      the partition's supply pins
rxcfg     VSS     6.68     0.955    1.9      the partition's supply pins
========= ======= ======== ======== ======== ==========================================

Partition coordinates are its own. The runs' lines:

.. code-block:: text

   rxcfg_sc  PASS  ir  2 of 2 items passed
             drop/VDD_SC 0.13171 % (at most 0.5), 0.922 mV at clkbuf_5_19__f_clk_core (126.252, 101.79)
             drop/VSS 0.122 % (at most 0.5), 0.854 mV at _45542_ (88.56, 96.66)
   rxcfg     PASS  ir  3 of 3 items passed
             drop/VDD_AO 0.92929 % (at most 1.9), 6.5 mV at clkbuf_leaf_47_clk_core (123.336, 6.75)
             drop/VDD_SC 0.888 % (at most 1.9), 6.22 mV at u_sc (158.976, 73.71)
             drop/VSS 0.955 % (at most 1.9), 6.68 mV at u_sc (158.976, 73.71)

Sums per rail
-------------

The drops of the two levels add on VDD_SC and VSS. A static drop scales with
the current, so the sum at the workload's peak times 1.25 is held to 3%.

========= ============ ============ ========== =======
rail      top %        partition %  sum, peak  x 1.25
========= ============ ============ ========== =======
VDD_AO    0.929        none         0.93       1.16
VDD_SC    0.888        0.132        1.02       1.27
VSS       0.955        0.122        1.08       1.35
========= ============ ============ ========== =======

Every rail stays under 3% with more than half of it to spare. Against ``ir-1``
the top's VDD_SC and VSS now carry the partition's current, and VDD_AO is
unchanged within 0.02 points.

Maps
----

The three drop maps in ``doc/images`` were drawn again by
``scripts/draw_ir_map.py`` from the voltage files of these two runs, as in
``ir-1``. The top's VDD_SC file holds a single point at the partition's pins,
so the VDD_SC map shows the partition alone. VSS at the top is now worst over
the partition, where the partition's current enters, and VDD_AO in the south
band, which has no bump of its own.

Not checked
-----------

- Any corner but the typical one, and dynamic drop.
- Memory power other than the specification's figures, and glitch power, which
  a run without cell delays leaves out.
