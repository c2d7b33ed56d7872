Runs grade-layout-5 to -10: the grade's RTL, and the routed tree again
======================================================================

With the grade's RTL patch the flow closed timing at both levels from the first
run, and the work went into the routed clock tree, whose spread the tree step
does not foresee. All runs at eight threads, both levels to GDS.

============ ============================================ ============ ============ ============ ============
run          change                                       rxcfg_sc     rxcfg_sc     rxcfg        rxcfg
                                                          setup, ps    spread, ps   setup, ps    spread, ps
============ ============================================ ============ ============ ============ ============
grade-5      first patch, tree as in grade-layout-4       +12          34 / 29      stopped      n/a
grade-6      double-spaced rule on every tree level,      +25          15 / 15      +7           28 / 25
             both levels
grade-7      that rule in the partition only              +21          15 / 14      +16          17 / 17
grade-8      refusal window of 12 cycles (top RTL)        +21          15 / 14      +12          11 / 12
grade-9      address copy and product carry kept          +21          15 / 14      +11          21 / 20
             ungated (top RTL)
grade-10     top leaves within 20 um; evening hook also   +23          14 / 14      +31          18 / 19
             grows late leaves and buffers further up
============ ============================================ ============ ============ ============ ============

Spread is the slow and fast corner's register spread at the final stage,
against the floorplan document's 20 ps. Hold was +15 to +18 ps in every run,
SLVT 8 to 9% in the partition and 3 to 5% at the top.

Run 5, on the first form of the patch, showed two things. In the
partition routing took the tree from 16 to 34 ps: the clock gates' own inputs
differed by 30 ps after routing, so no leaf move could even it (the evening
stopped at 30.4 ps). At the top, release 1.2's hook stopped with "the top's
side of the clock tree has no buffer below its root", since the grade's tree
has a single trunk buffer there. The grade's top hook now catches that one
message and runs the hook's two closing steps itself.

The double-spaced rule on every level above the registers took the
partition's routed spread from 34 to 25 ps before the evening, and 15 ps after
it. At the top the same rule made it worse (37 ps before the evening), so the
top keeps the rule on half the levels. The top then varied between 11 and
21 ps from one netlist to the next. In run 9 both ends of its spread were
leaves with 33 to 36 um of wire (``clkbuf_leaf_222`` at 519 ps,
``clkbuf_leaf_276`` at 540 ps at the slow corner), and the leaves' inputs
were 15 ps apart between two branches, so the leaf moves alone stopped at
21.2 ps, and the router's tree repair undid its only round for a hold miss.
With each top leaf kept within 20 um, routing added 11 ps to the tree's 18 ps
and the evening brought it to 18.6 ps.

Two of the project's checks failed on run 8 and were fixed before run 9:

- The gating check found a clock gate on the global registers' new copy of
  the access address, whose enable holds the core's port reset
  (``FAULT rxcfg: enable of clockgate$_1 reaches reset synchronizer
  u_core_reset.u_sync.q``). The grade's list of ungated registers now holds it,
  and the rate matcher's new product carry too, which the review of the grade
  found (N4).
- The floorplan check stopped partition chain 1 after 739 flops at a
  ``CKINVDCx20`` that repair had put on the chain. The scan shift simulation of
  the final netlist had delivered all 18 chains. The check now passes clock
  inverters on a chain as it does buffers and inverters.

Flat timing of run 8 read +11.8 ps setup and +15.0 ps hold at the worst mode
and corner, 0 failing. Not checked in these runs: sign-off, power, IR drop.
