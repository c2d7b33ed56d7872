Top layout 3: bump feeds, the band's strap and the memory straps
=================================================================

The top was rebuilt from its floorplan to its GDS (``make final-top gds-top``)
on the partition's current views, with three changes to its grid and a new
model of the bumps. That build left the partition as it was.

The floorplan's drops had fed each bump over its whole 14 um footprint, while
sign-off's ``[power]`` table fed it at one point on one M9 strap. Neither is a
bump. A bump joins every strap of its net that runs under it, and on M9 a
strap of each net lies every 5.4 um, so a bump meets two or three of them. The
grid stage now feeds each bump at one point on every such strap (on the
strap's centre line, at the bump's centre along it, over a square as wide as
the strap), which is how sign-off reads a point. It writes the points to
``build/rxcfg/grid/sources.toml``, and these replace the old table. The final
stage runs the same analysis on the routed top.

On the routed top, at the slow corner's 0.63 V and the flow's estimated power
(without extracted parasitics, so slightly below the final stage's figures),
the three models read:

================================= ========== ========== ==========
bump model                        VDD_AO mV  VDD_SC mV  VSS mV
================================= ========== ========== ==========
14 um footprint (old analysis)    6.08       7.70       7.62
one point a bump (old sign-off)   8.22       14.33      13.21
a point on every strap (now)      6.98       10.38      9.70
================================= ========== ========== ==========

The other changes:

- The band's third VDD_AO strap on M8 (y = 13.08 to 14.68 um) lay 0.44 um below
  the partition and within the 1 um by which VDD_AO straps were cut short of
  it, so it was dropped from x = 66.8 to 241.6 um. The cut is now 0.4 um, and
  the strap stays whole under the partition with 33 vias to M7 and 32 to M9.
- The memories' M5 straps started 0.3 um into each memory, and the last VDD
  strap over a mirrored 256x64 memory overhung its pins' end by 80 nm
  (PDN-0110, 110 times). The top's memory straps now start at 0.2 um, and the
  grid log has no PDN-0110.
- The bump trials also try giving one partition site of the lowest row to the
  band, and among trials within 0.1 mV of the least worst drop they keep the
  least sum over the rails. They chose the same 18 sites as before.

.. code-block:: text

   Result: 747 shapes of VDD_AO over the partition cut or handed to VDD_SC
   Result: 672 vias from VDD_SC on M8 to the partition's pins
   Result: final setup 0.070 ns, hold 0.017 ns, SLVT 0.039, utilization 0.795

The worst VDD_AO point of the routed top is in the band under the partition
(``clkbuf_1_0_0_clk_core``, x = 115 um), where the band now holds 4,860 cells.
A trial on the routed top gave the band the site at (158.49, 16.69): VDD_AO fell
from 6.98 to 4.66 mV, but VDD_SC rose from 10.38 to 10.96 mV, and taking the
site at (108.49, 16.69) instead raised VDD_SC to 16.45 mV. VDD_SC is the rail
nearest its limit, so the band has no site of its own.

================================ ================ ================
figure                           before           top-layout-3
================================ ================ ================
setup WNS, slow (ns)             +0.029           +0.070
setup WNS, fast (ns)             +0.290           +0.302
hold WNS, slow (ns)              +0.043           +0.045
hold WNS, fast (ns)              +0.018           +0.017
router violations                0                0
cells, taps included             33,509           32,201
cell area (um2)                  4,543            4,446
PDN-0110 in the grid log         110              0
grid stage VDD_AO / VDD_SC / VSS 6.72 / 7.70 /    6.78 / 10.38 /
(mV)                             7.57, footprints 9.67, points
routed VDD_AO / VDD_SC / VSS     not run          9.53 / 10.38 /
(mV, final stage)                                 10.02
================================ ================ ================

The first column holds the reports of the build that this run replaced
(``final.rpt`` and the grid reports), taken before the rebuild. That build was
made on the current partition, after Top layout 2 was written, so its
slack is not the one in that record.

Sign-off's power and ir checks ran on the final layout once the partition's
whole sign-off run had ended (``signoff run signoff/rxcfg.toml --only power,ir
--out build/signoff/top_ir``). A first attempt stopped in ``power`` on the
top's port constraints (``scan_in[10]`` already had an input delay with a
reference pin), which were corrected in the meantime. The second run passed
both checks:

.. code-block:: text

   PASS  power        4 of 4 items passed, 767 s
         note: each rxcfg_sc counts with the 36.6 mW of its own run
   PASS  ir           3 of 3 items passed, 898 s
         note: static, with ideal supplies: VDD_AO at the 11 points of
         power.sources; VDD_SC at the 16 points of power.sources; VSS at the
         22 points of power.sources
   figures: power_mw=53.509

======= ======== ======== =======================================================
net     drop mV  drop %   worst point
======= ======== ======== =======================================================
VDD_AO  6.40     0.915    ``clkbuf_1_0_0_clk_core`` (115.344, 9.45), in the band
VDD_SC  6.27     0.895    ``u_sc`` (the partition's pins)
VSS     6.81     0.973    ``u_sc`` (the partition's pins)
======= ======== ======== =======================================================

Every rail is under the top's 1.9%. Sign-off's figures are lower than the
flow's because sign-off takes the partition at the 36.6 mW of its own run,
where the flow's estimate is 59.5 mW, and its voltage is the typical 0.7 V.

The global route left three gcell edges over lane 0's memories with a usage
of 3 against an adjusted capacity of 2 tracks. Whether those exceed the real
tracks cannot be told from the rounded report, so the table counts them. The
router and its checker left no violation.

After the sign-off run, two comments in ``flow/rxcfg/grid.tcl`` and
``flow/rxcfg/supply.tcl`` were reworded and ``make final-top gds-top`` was run
once more. Constraint and RTL files had been changed in the meantime, so that
build also re-ran synthesis of both levels and the partition's whole layout,
which was not intended. Its products came out the same: the two netlists, the
partition's DEF and timing views and the top's DEF are byte for byte those
that sign-off read (checked against the input hashes in sign-off's reports),
and the top's reports are unchanged. Only the two GDS files differ, which are
streamed from the same DEFs. The partition's layout figures of that build are
setup +0.028 ns and hold +0.017 ns with no router violation.

Not run here: the rest of sign-off on this layout (``drc``, ``routing``,
``slack``, ``grid`` and the others), and no new picture of the routed top.
