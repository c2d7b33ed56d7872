Partition layout 1: first route of rxcfg_sc
===========================================

The first run of the partition through the new clock and route stages
(``make route-sc``) routed in about a minute, but the detailed router left 12
spacing violations on M4, all at the foot of a memory that stands on another
one:

.. code-block:: text

   violation type: Metal Spacing
           srcs: net:_09567_ inst:g_lane\[2\].u_lane.u_bank.g_macros\[0\].u_remap.u_macro
           bbox = (18.6300, 52.8000) - (18.6540, 52.8480) on Layer M4
   violation type: Metal Spacing
           srcs: net:_09155_ inst:g_lane\[2\].u_lane.u_bank.g_macros\[1\].u_remap.u_macro
           bbox = (18.6300, 94.8000) - (18.6540, 94.8480) on Layer M4

The floorplan stacks each lane's memories two high with no gap, and a
memory's lowest pin (``rd_out[0]``) lies 48 nm above its edge, so the wire into
it on M4 runs beside the M1 to M4 obstruction of the memory below. Each of the
three lanes has four such pins: the upper RE map and descriptor memories and
both header memories. The partition's floorplan now lifts every memory that
stands on another by 0.576 um, a whole number of tracks on M2 to M6, and the
gap gives the router room to reach those pins from both sides.

The same run stopped at the fillers (``DPL-0050 No fillers found for LVTN``):
a gap beside an LVT or SLVT cell needs a filler of that flavour, so the fillers
of all three flavours are now given.

The figures below are those of the global route, since the run stopped before
the routed report.

============================ ==========
figure (global route)        value
============================ ==========
worst setup slack (ns)       +0.017
total negative slack (ns)    0
worst hold slack (ns)        +0.015
router violations            12 (M4)
============================ ==========

Not checked in this run: sign-off, the GDS and the views.
