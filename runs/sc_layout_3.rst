Partition layout 3 and 4: both modes in the flow, buffered ports
================================================================

Run 3 gave the flow ``flow/rxcfg_sc/modes.sdc`` (the functional mode with the
BIST engines' ``running`` flags free, see Partition layout 2). Repair then
saw the BIST paths into the memories, and sign-off's slack passed in every mode
and corner, 54 of 54 items. The slew misses behind lane 2's flag were gone as
well. The price was 19 ps of flow slack (+0.030 to +0.011 ns) and 17 um2.

Electrical still failed on a single item:

.. code-block:: text

   FAIL  electrical   18 of 19 items passed
           fail port_buffers: 1 ports meet logic with no buffer or pad between: grant_valid[1]

Placement's timing repair had taken out the buffer that ``buffer_ports`` put on
``grant_valid[1]``, whose AND gate was fast enough without it. Run 4 had
every stage's repair keep the port buffers, by an option of the router's own. In the final netlist every port now meets a buffer,
apart from nine (``scan_en``, seven ``scan_in`` bits and ``strobe_valid``)
that meet an inverter, which sign-off accepted in run 3.

================================ ============ ============
figure                           run 3        run 4
================================ ============ ============
worst setup slack, flow (ns)     +0.011       +0.041
worst hold slack, flow (ns)      +0.017       +0.017
cells                            47,646       47,738
cell area (um2)                  7,136.0      7,145.0
utilization                      0.814        0.814
SLVT share of cells              2.5%         3.5%
router violations                0            0
sign-off slack (items)           54 of 54     not run
sign-off electrical (items)      18 of 19     not run
================================ ============ ============

The flow's slack is the worst over both corners with ``modes.sdc``, from the
final stage's extraction.

Run 4 stage by stage, from ``build/rxcfg_sc/<stage>/<stage>.rpt`` and
``clock_tree.rpt``:

============ ========= ========= ========= ======== ========= ======= ======
stage        setup     hold      cells     area     util.     SLVT    time
             (ns)      (ns)                (um2)                      (s)
============ ========= ========= ========= ======== ========= ======= ======
place        +0.039    -0.004    44,286    6,828    0.798     3.2%    14
clock        +0.004    +0.015    46,071    7,022    0.808     3.1%    9
global route +0.029    +0.015    46,475    7,049    0.809     3.6%
route        +0.041    +0.012    46,475    7,049    0.809     3.6%    15
eco          +0.041    +0.017    47,738    7,145    0.814     3.5%    11
============ ========= ========= ========= ======== ========= ======= ======

Hold at placement is before the tree, with ideal clocks. The times are wall
seconds on eight threads, read from the logs. The final stage took 5 s, the
GDS 6 s and each view about 7 s, and the whole flow from the floorplan to the
views 96 s. Global routing left
no overflow: 26 gcell edges went over the adjusted capacity (0.25 held back on
M2 to M7), all of them with free tracks. The router closed with no violation
and no antenna fault (ASAP7 has no antenna rules and no diode, so only the
router's own cure runs).

The clock tree (``build/rxcfg_sc/final/clock_tree.rpt``), extracted:

=============================== =========== ===========
figure                          slow        fast
=============================== =========== ===========
register insertion, mean (ns)   0.309       0.164
register insertion, range (ns)  0.305-0.314 0.158-0.171
memory insertion, mean (ns)     0.316       0.167
spread over the registers (ns)  0.009       0.013
=============================== =========== ===========

The tree has 472 buffers in six levels from a BUFx12 root, and its top three
levels (five nets) carry the double-spacing rule. The estimate after the tree
stage read 0.317 ns at the slow corner, and the routed tree came 8 ps earlier.
From run to run the mean moved by up to 17 ps (0.326 ns in run 3), so the top
must take it from the views of the run it integrates, not from this record.

The decks passed on run 4's GDS (``--only drc,lvs``): drc 3 of 3 (no marker
outside the 13 rules that stock blocks break too, 49,539 such markers, on 44
of 216 windows) and lvs 7 of 7, with the memories as black boxes. Its timing
and layout sign-off was stopped after a few minutes, because run 5 replaced
the router's own options in the flow (Partition layout 5).
