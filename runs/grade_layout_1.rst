Runs grade-layout-1 to -4: release 1.3's RTL at 833 ps with SLVT, and the routed tree
=====================================================================================

Before the grade's RTL patch was ready, release 1.3's RTL went through the
grade's flow with all three threshold flavours (``make grade-sc grade-top``,
eight threads), to see what the layout gives and what is left for the
patch.

Run 1: the flow as it stands
----------------------------

Both levels closed, with 10.9% SLVT in the partition and 3.2% at the top:

======================== ============ ============
figure (final stage)     rxcfg_sc     rxcfg
======================== ============ ============
setup, slow (ps)         +29          +18
hold, fast (ps)          +16          +16
SLVT share               10.9%        3.2%
register spread, slow    21 ps        21 ps
register spread, fast    23 ps        17 ps
======================== ============ ============

The register spreads missed the floorplan document's 20 ps. The partition's
tree step had its registers within 13 ps at the slow corner; routing added
8 ps. By leaf, two groups set the spread at both corners: the leaves
``clkbuf_leaf_22`` to ``_31`` came about 10 ps before the mean (334 ps at the
slow corner) and ``clkbuf_leaf_195`` to ``_200`` about 10 ps after it
(355 ps).

Runs 2 and 3: two ideas that changed nothing
--------------------------------------------

Run 2 evened the routed tree with the router's own tree repair at a 15 ps
bound in both ECO stages. In the partition its only round was undone, since
it cost 29 ps of hold (+15.9 to -12.8 ps); the tool's skew figure counts the
clock gates, which the tree reaches 45 ps before the last register, so it
never judged the registers' spread. At the top one round was kept and the
spreads became 21 and 16 ps. The change was taken out.

Run 3 gave the tree builder a bound of 12 ps in place of 20. The tree came
out the same (13.2 ps, and the same cells), because the builder keeps its
own reserve for routing beside the bound (CTS-0911). The layouts were equal
to run 1's, and the setting was taken out.

Run 4: the routed tree evened by leaf
-------------------------------------

The ECO stage of each level now ends with ``tools/grade_even_tree.tcl``,
after release 1.2's own hook at the top. It makes the parents of the late
leaves one size larger and the early leaves one size smaller, each kind on
all its cells at once, and keeps a round only if the wider of the two
corners' spreads narrows while setup and hold stay within 1 ps of where they
were. In the partition::

  even: spread 22.6 ps, setup 28.7, hold 15.9
  even: late, 5 cells, spread 21.2, setup 21.3, hold 15.9
  even: early, 14 cells, spread 19.6, setup 21.3, hold 13.0
  even: early, 30 cells, spread 19.2, setup 12.3, hold 10.5
  even: late, 3 cells, spread 18.6, setup 13.1, hold 10.5
  even: end spread 18.6

======================== ============ ============
figure (final stage)     rxcfg_sc     rxcfg
======================== ============ ============
setup, slow (ps)         +13          +28
hold, fast (ps)          +18          +16
SLVT share               10.6%        4.2%
register spread, slow    19 ps        14 ps
register spread, fast    19 ps        12 ps
======================== ============ ============

The evening costs the partition 16 ps of setup, since the early leaves had
been lending it to the paths that start there. The partition then has
1 ps of spread in hand at both corners, which is thin. The grade's RTL patch
gives setup room back, and the evening is judged again on its layout.

Not checked in these runs: sign-off, flat timing, power and IR drop.
