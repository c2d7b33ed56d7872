Top layout 4: the routed clock tree
===================================

The targets check on the fixed-die layouts (commit ``52b60d2``) found the top's
registers spread over 30 ps of slow-corner clock arrival, against the 20 ps
bound of the floorplan document::

  MISS  rxcfg     slow register skew (ns)                     0.030  <= 0.02
  pass  rxcfg     fast register skew (ns)                     0.019  <= 0.02

The tree step had estimated 6 ps on placement wires. The spread opened up in
routing. Grouping the 4,949 registers by their leaf buffer showed two branches
late, both hanging on one level-6 buffer: the south band's register port and
counters (leaves at x = 95 to 142 um, y = 6 to 10 um, up to 474 ps) and the
block between lane 0's column and the partition (up to 469 ps). Lane 0's
column was earliest at 444 ps. The two branches drive long, thin strips, and
their extracted wires are slower than the tree step's estimate.

We tried four things, each on a copy of the routed database:

================================================ ============ ============ ============ ============
attempt                                          slow spread  fast spread  setup (ns)   hold (ns)
================================================ ============ ============ ============ ============
tree built to a 20 ps bound, as before           30 ps        19 ps        +0.053       +0.018
routed tree evened, rounds judged by worst slack 21 ps        19 ps        +0.051       +0.018
the same, then the late branch's driver upsized  20.6 ps      n/a          +0.051       +0.018
the same as the second, then lane 0's earliest   18 ps        18 ps        +0.051       +0.018
leaves made smaller
================================================ ============ ============ ============ ============

Evening the routed tree took 15 s in the ECO stage. It changed 131 clock cells
and connections in its first round, mostly to smaller buffers, and settled
after two rounds. A tighter bound, or judging the rounds by total slack, gave
the same 21 ps. Judging them by skew alone undid the first round, since its
hold slack dipped below zero before the timing repair, and left 30 ps. Upsizing
the late branch's BUFx8 to BUFx12 afterwards gained only 0.6 ps, because the
delay sits in the wires of that branch and the next branch then came last.

So we moved the early end instead. After the tree is evened, every BUFx12 leaf
whose registers are more than 18.5 ps ahead of the latest register becomes a
BUFx8, the change is placed and routed, and the step repeats until no such
leaf is left. A smaller leaf loads its parent less, which pulls its siblings
earlier, so the first try, which changed 11 leaves at 19 ps ahead, left three
siblings early and gave 20.2 ps. Repeated at 18.5 ps it changed 14 leaves, most
of them in lane 0's column, in one pass, and the next pass found none.
The router left no violation, and setup and hold stayed where they were.

The ECO stage now evens the routed tree, moves those leaves and then repairs
timing. The final top gives 18 ps at both corners, with setup +0.051 ns and
hold +0.018 ns in the flow's own extraction, and the targets check passes 8 of
8. The hand edit of the third attempt was not kept.
