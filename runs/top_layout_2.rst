Top layout 2: tree, routing and final database of rxcfg
=======================================================

The top went from the placement of Top layout 1 through the clock tree,
global and detailed routing, the ECO stage, fill and the final database, and
its GDS was merged with the partition's (``make -f Makefile -f tools/pnr_top.mk
gds-top``, with the partition's views and GDS of its current run). Every stage
repairs at the slow and the fast corner.

The tree of ``clk_core`` balances three kinds of sink: the top's registers,
lane 0's memories, and the partition's registers behind its clock pin and its
clock gate. The tree builder reads the partition's insertion delay from its
view of each corner (0.326 ns slow, 0.180 ns fast) and reaches the partition's
pin that much earlier:

========================== =============== ===============
arrival at the final stage slow (ns)       fast (ns)
========================== =============== ===============
top registers              0.430 to 0.470  0.224 to 0.242
lane 0's memories          0.446 to 0.461  0.228 to 0.235
partition's clock pin      0.107           0.054
partition's registers      0.432           0.234
========================== =============== ===============

Six faults came up on the way, each in a first run of a stage or a first
sign-off of it:

- 360 of the partition's pins had no access point (``DRT-0073``). They were all
  on M6: the partition's origin, 15.12 um, is no multiple of the 64 nm M6
  pitch, so its M6 pins lay 16 nm off the top's tracks. The top's M6 tracks are
  now shifted by 16 nm; its cells have no M6 pins.
- The router left 4 spacing faults on M4 (8 by the checker) at the seams of
  lane 0's stacked memories, where a memory's lowest pin lies 48 nm above its
  edge. The top now lifts every memory that stands on another by 0.576 um, as
  the partition does.
- Sign-off of the timing groups failed hold in scan shift at two endpoints, by
  39 ps at the slow corner. The functional constraints make the scan inputs
  false paths, so repair never saw them. The flow's mode file takes back the
  hold side of that exception, and repair now pads the first flop of each
  chain.
- The final netlist had 760 of the 782 clamp gates: repair had rebuilt 22 of
  them into other logic, and had turned the partition's clock gate into an
  SLVT cell twice the size. The clamps and the clock gate are now held, and
  all 782 clamps and ``u_sc_clock_gate.u_icg`` (``ICGx1``) are in the final
  netlist. The weaker gate moved the partition's pin about 45 ps later, and
  the tree moved the rest with it.
- Held from the floorplan on, the clamps kept ``buffer_ports`` off the ten scan
  outputs that they drive, and sign-off's electrical check failed those ports.
  The cells are now held right after the ports get their buffers.
- Chain 10 ended on ``u_bridge.u_cfg.link_wdata``, the source of a listed
  crossing, and the crossing check followed it out to ``scan_out[10]``. The
  sources of the register port's crossings now never end a chain, as
  synchronizer stages never did.

.. code-block:: text

   fail hold/scan_shift/SS: -0.038928 ns (at least 0), scan_in[11] to
        u_lane0.u_remap.mismatch$_SDFFE_PP0P_/SI; 2 of 10551 endpoints miss

==================== ======== ======== ========= ========= ======== ======= ========== ======= ======
stage                setup    TNS      setup     hold      hold     cells   cell area  util.   SLVT
                     slow     slow     fast      slow      fast             (um2)
==================== ======== ======== ========= ========= ======== ======= ========== ======= ======
place                +0.110   0        +0.340    +0.020    +0.001   28,259  4,105      0.786   4.6%
clock                +0.028   0        +0.325    +0.033    +0.015   28,144  4,130      0.786   2.8%
global route         +0.036   0        +0.301    +0.037    +0.015   31,710  4,371      0.793   3.7%
detailed route       +0.042   0        +0.307    +0.027    +0.010   31,710  4,371      0.793   3.7%
ECO and final        +0.042   0        +0.307    +0.043    +0.018   32,996  4,475      0.796   3.5%
==================== ======== ======== ========= ========= ======== ======= ========== ======= ======

Slack is in ns, in the flow's mode. Cells include taps and exclude fill. The
global route left no gcell over the real tracks (edges over the 25% held back
all had free tracks), the router and its checker left no violation, and the
wire came to 268.3 mm. Of the 32,996 cells, 13,168 are buffers: 1,161 on
ports, 231 in the clock trees, about 3,100 from the electrical repair (long
wires and nets into the partition, most of them on global routes), and 3,377
for hold, most of them padding shift paths to the 15 ps margin.

Sign-off of the final database, in parts:

============ ====== =========================================================
group        result figures
============ ====== =========================================================
placement    pass   utilization 79.6%, 33,120 placed cells
macros       pass
routing      pass   0 router violations, 268.3 mm of wire, 312,883 vias
slack        pass   setup +0.049 ns (func, slow), hold +0.016 ns (fast),
                    in all four modes
clocks       pass   latency 0.447 ns, skew 44 ps, port skew 22 ps, slew 32 ps
electrical   pass
drc          pass   76 of the die's 378 windows, as the check draws them
lvs          pass   wires and vias traced to the cells' and the partition's
                    pins (the kit has no device deck)
equiv        pass   the final netlist against the synthesized one
structure    fail   69 unread inputs: grant bits 59 to 127, reserved by the
                    interface
crossings    fail   ``scan_in[9:0]`` into the partition, and chain 10's
                    ``scan_out[10]``, which the functional constraints time
                    against ``clk_core`` while chain 10 shifts on ``clk_cfg``
============ ====== =========================================================

Neither failure comes from the layout. The ingress stores no reserved grant
bit, the RTL wires ``scan_in[9:0]`` straight to the partition, and any
register of ``clk_cfg`` that ends chain 10 crosses into the output's clock.

An earlier part run on the layout before these fixes (``build/signoff/top_layout``)
also ran ``grid``, which fails: the top has no supply pins, and the sign-off
configuration gives no power sources yet. ``build/rxcfg/grid/bumps.csv`` holds
the bump sites for them. The routed top is ``doc/images/rxcfg_routed.png``.

Not run here: the whole sign-off, ``power`` and ``ir`` (which need the power
sources), ``gatesim``, ``rtl`` and ``levels``, which waits for a whole run of
the partition on the GDS that the top merges.
