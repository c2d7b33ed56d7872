Release 1.2 layout 1
====================

Release 1.2 was laid out in ``build/lp/`` by ``make lp-sc lp-top`` from the
patched RTL, synthesized with clock gating (``ICGx4``, 8 to 32 flip-flops a
gate, the exceptions of ``flow/lp/gating_except.txt``). Each level takes two to
four minutes from floorplan to GDS at eight threads, so we judged each change
on the final layouts. The figures are the flow's own (``final.rpt``,
``clock_tree.rpt``, ``clock_balance.rpt`` and ``scripts/check_targets.py``).

Synthesis
---------

=================== ============= ============ ============= ============
                    partition 1.1 partition 1.2 top 1.1      top 1.2
=================== ============= ============ ============= ============
cells               40,393        33,502       19,852        17,429
clock gates         0             247          1             99
gated flip-flops    0             4,782        0             1,993
area (um2)          14,372        13,855       5,740         5,553
=================== ============= ============ ============= ============

The cells count the memories (``summary.txt`` of each synthesis), and the top's
gates count the partition's domain gate. The gates take the place of the
enable multiplexers, so the cell count falls by a sixth in the partition. At one bit a gate (a trial that was never laid out)
the partition had 877 gates of 3 to 6 flip-flops each, since the ``ICGx1`` that
synthesis picks by default drives no more; ``ICGx4`` with at most 32 flip-flops
a gate gives 247.

Cell recovery
-------------

The routed-database stage first ran ``repair_timing -recover_power 100`` with
no slack kept. In the partition that saved 0.12 mW of 35.1 mW at the stage's
uniform activity and took the final setup slack from +0.051 ns (route) to
+0.013 ns. Keeping 40 ps recovered nothing, 20 ps left +0.022 ns, and 30 ps,
which we kept, saves 0.11 mW and leaves +0.032 ns, about release 1.1's margin
(+0.035 ns in sign-off). At the top it saves 0.25 mW of 22.5 mW.

================= ============== ============== ==============
partition         recovery saves final setup    final hold
================= ============== ============== ==============
none kept         0.123 mW       +0.013 ns      +0.017 ns
20 ps kept        0.114 mW       +0.022 ns      +0.017 ns
30 ps kept        0.106 mW       +0.032 ns      +0.017 ns
40 ps kept        0.001 mW       +0.052 ns      +0.017 ns
================= ============== ============== ==============

The top's register skew
-----------------------

The partition's tree met the floorplan document's 20 ps at once (16 ps slow,
14 ps fast). The top did not: the tree step spread its registers over 9 to
17 ps, routing over 23 to 47 ps, and release 1.1's ECO hook, which evens the
routed tree and makes early ``BUFx12`` leaves smaller, left 21 to 24 ps.

``check_targets`` missed the top's slow register skew at 22 ps in the first
run. Three kinds of fix followed on the routed tree, each read from the
registers' arrivals by leaf and the clock paths of the earliest and latest
registers:

1. Early clock gates one threshold flavour slower (``SL`` to ``L`` to ``R``),
   then also early ``BUFx8`` leaves made ``BUFx4``. The first pass took the
   slow spread from 22 to 20 ps. With the spare cells in, the tree changed,
   the earliest registers were behind ``BUFx8`` leaves, and slowing every
   early leaf overshot (29 ps): the slowed leaves became the late end.
2. Both ends at once, each leaf one step by its offset from the mean. Faster
   late leaves made the spread wider (24.0 to 25.2 ps), because a larger leaf
   loads its parent and makes its siblings later.
3. The cause of the late end: the south band's branch ends in a ``BUFx12``
   that drives 28.6 fF along the band, with a 50 ps slew, and its leaves take
   61 ps against 44 ps in lane 0's column (clock paths of
   ``u_lane0.u_streamer.ldpc_data[43]`` and ``u_ingress.head[142]``). Giving
   the parents of late leaves the next larger size, up to ``BUFx16f``, took
   the slow spread from 24.0 to 18.7 ps. The top's registers then came
   earlier, and the partition's registers, behind the ``ICGx1`` domain gate,
   came 23 ps after the top's mean against a bound of 20 ps. No size of the
   buffer behind the domain gate helped (``BUFx4`` +43.8 ps, ``BUFx8``
   +26.2 ps, ``BUFx12`` +22.9 ps, ``BUFx16f`` +24.2 ps), so the single
   buffers that every top register lies behind are sized instead.

With the recovery margin of 30 ps the partition's views changed, the top's
routed tree with them, and its fast corner came out at 21 ps while the slow
one met: at the fast corner lane 0's gated registers come last and the south
band first. The kept hook (``tools/lp_top_eco_repair.tcl``) therefore chooses
its moves at both corners, judges them by the wider spread of the two and
takes back any that does not narrow it; making every gate RVT was tried as a
move and widened the spread to 43 ps, so the gates keep their flavours. Its
log of the final top::

  clock balance: register spread 21.3 ps
  clock balance: late_parents, 10 cells, spread 21.3 to 20.6 ps
  clock balance: early_leaves, 8 cells, spread 20.6 to 23.4 ps
  clock balance: early_leaves taken back, spread 20.4 ps
  clock balance: late_parents, 5 cells, spread 20.4 to 19.5 ps

=================================== ========== ========== ==========
top, final                          first run  fix 3      kept hook
=================================== ========== ========== ==========
slow register skew (ns)             0.022      0.019      0.017
fast register skew (ns)             0.018      0.018      0.020
slow partition registers after top  -0.011     +0.019     -0.001
fast partition registers after top  +0.002     +0.015     +0.001
``check_targets``                   7 of 8     8 of 8     8 of 8
=================================== ========== ========== ==========

The fast corner's 19.5 ps is the closest figure to its bound. Copying fewer
gates in the tree, or building the gated branches from cells that scale alike
at both corners, is where a later release would start.

Final layouts
-------------

=================== ============= ============ ============= ============
                    partition 1.1 partition 1.2 top 1.1      top 1.2
=================== ============= ============ ============= ============
slow setup WNS (ns) +0.029        +0.032       +0.036        +0.023
fast hold WNS (ns)  +0.017        +0.017       +0.018        +0.017
cells               48,389        44,641       33,637        32,791
cell area (um2)     7,197         6,948        4,505         4,402
SLVT share          0.059         0.059        0.040         0.032
spare cells         0             432          0             336
=================== ============= ============ ============= ============

The spare cells count the tie cells. Not checked here: the sign-off figures,
which the sign-off record of release 1.2 gives.
