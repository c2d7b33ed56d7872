Flat timing 1: port budgets from the mean clock arrival
=======================================================

Flat timing of release 1.2 (both final netlists linked, each level's routed
SPEF, ``build/lp/flat/``) had its worst setup path on the top's output
``grant_ready`` from the core reset synchronizer, at +4.9 ps, while the top's
sign-off ``rxcfg-lp`` had no path under +32.5 ps. The sign-off times that port
path at +89.2 ps, so the two readings of the same path are 84.3 ps apart::

  build/signoff/rxcfg-lp/timing/func/SS/sta.tsv:
  slack  max  output setup  1  0.089186  grant_ready  u_core_reset.u_sync.q$_DFF_P_/QN

The sign-off's ``setup.rpt`` keeps five paths a group and leaves this one out,
so we expanded it in a session of our own on the sign-off's database,
parasitics and libraries with the committed ``func`` constraints, by the steps
of the run's ``sta.tcl``. It gave the same +89.2 ps.

Cause
-----

The constraints count every port budget from the mean clock arrival at the
block's registers (integration notes, Port budgets). ``at_mean_arrival``
gives the clock pin of the register nearest that mean as the delay's reference
pin, and the mean is taken midway between each register's early and late
arrival. Neither timer then counts from that midway time:

- Flat timing's timer treats the reference pin's clock as a capture clock. It
  takes the early arrival for setup and the late one for hold, and credits
  the clock path that the reference shares with the launching register.
- Sign-off's timer takes the reference pin's arrival on the data path's side,
  late for setup and early for hold, with no credit. For an input that is the
  pessimistic side, and for an output the optimistic one.

Flat timing also sees the partition's registers, which sign-off times through
the partition's view. At the slow corner the partition's 9,000 registers have
a mean arrival of 503.2 ps, 20 ps ahead of the top's own (523.2 ps), so flat
timing's mean over all 13,957 is 510.3 ps and the register nearest it is
``u_sc/g_lane[0].u_lane.u_ratematch.multiplier[3]``. Its clock path leaves the
launching register's at the root buffer, which is why the credit is only
6.1 ps. Sign-off's mean is that of the top's registers (521.8 ps), and its
nearest register is ``u_east.ldpc_data[176]``.

``grant_ready``, setup at the slow corner in ``func`` (ps):

=============================== ================== ================== ==================
                                top sign-off       flat, before       flat, after
=============================== ================== ================== ==================
parasitics                      sign-off's own     the layout's       the layout's
launch clock at                 558.7              561.4              561.4
``u_core_reset.u_sync.q``
data arrival at the port        1009.1             1019.6             1019.6
mean clock arrival              521.8              510.3              510.3
budget counted from             556.3, late        476.4, early       510.3, the mean
                                arrival at the     arrival at the
                                nearest register   nearest register
reconvergence credit            0.0                +6.1               0.0
uncertainty                     -30.0              -30.0              -30.0
output budget                   -380.0             -380.0             -380.0
required                        1098.3             1024.5             1052.3
slack                           +89.2              +4.9               +32.7
=============================== ================== ================== ==================

Of the 84.3 ps between sign-off and flat timing before the fix, 68.3 ps come
from the two sides of the reference register's derated window (34.5 above
its midway and 33.8 below), 11.6 ps from the partition's registers in flat
timing's mean, and 10.5 ps from the parasitics on the launch clock and the data
path (below). The reconvergence credit gives 6.1 ps back.

Fix
---

``flow/sta/flat_timing.tcl`` now counts every budget from the mean itself.
While the constraints are read, a delay whose reference pin is the register
nearest the mean is set against the clock's edge instead, an input's delay
plus the mean and an output's delay less it, with the mean that the same
helper gives (``mean_clock_arrival``). The budgets stay as written in
``rxcfg_top_ports.sdc`` and ``rxcfg_scan_shift.sdc``, which sign-off and the
layout read unchanged. A reference pin that is not that register fails the
run, since its delay would then mean something else. ``make flat-timing-selftest`` has this case as its
fourth bad input and passed with it. Before the clock tree the helper gives no
reference pin, so the delays on placed netlists stay as they were.

Each session's log names the means::

  Port budgets: clk_core from its mean arrival, 510.3 ps (nearest register u_sc/g_lane[0].u_lane.u_ratematch.multiplier[3]$_SDFF_PP0_/CLK)
  Port budgets: clk_cfg from its mean arrival, 97.5 ps (nearest register u_bridge.u_cfg.link_wdata[5]$_DFFE_PP_/CLK)

The fast corner's are 274.2 ps and 50.2 ps. Note that a report now shows an
output's external delay as the budget less the mean (for ``grant_ready``,
130.3 ps added to the required time) and an input's as the budget plus the
mean::

                      952.0  952.0   clock clk_core (rise edge)
                        0.0  952.0   clock network delay (propagated)
                      -30.0  922.0   clock uncertainty
                        0.0  922.0   clock reconvergence pessimism
                      130.3 1052.3   output external delay
                            1052.3   data required time
                            -1019.6   data arrival time
                              32.7   slack (MET)

Sign-off is left as it is. Its timer counts setup budgets from the late
arrival at the reference register and hold budgets from the early one, so at
the slow corner its output slacks read about 34 ps kinder than the mean gives
and its input slacks about 34 ps harsher. Flat timing now gives the figure
that the specification defines for every port.

Internal paths
--------------

Lane 0's ``llr_offset[16]`` has +22.6 ps in flat timing and +32.5 ps at the
top's sign-off. Derates, uncertainty and reconvergence credit are the same in
both, and each reads one SPEF at every corner, since the kit has one RC
corner. The difference is the parasitics. Flat timing reads the SPEF of the
layout's final stage, which holds every capacitance to ground, and sign-off
extracts its own, with coupling capacitances kept apart. The layout's SPEF has
9.4% more wire capacitance at the top (45.5 against 41.6 pF over 34,406 nets)
and 8.0% more in the partition, and 15% more on the median net of each. A flat
session with the sign-off's SPEF of both levels gave +31.6 ps:

=============================== ============= ============= =================
``llr_offset[16]``, slow (ps)   top sign-off  flat          flat with the
                                                            sign-off's SPEF
=============================== ============= ============= =================
launch clock                    562.1         564.9         562.3
data path                       819.3         828.0         819.9
capture clock                   482.9         483.6         482.8
reconvergence credit            30.7          30.8          30.7
setup time                      21.7          20.9          21.7
slack                           +32.5         +22.6         +31.6
=============================== ============= ============= =================

Flat timing keeps the layout's SPEF, which is also the one handed to the chip
(integration notes, Views) and is the slower of the two. The last 0.9 ps were
not traced.

Results
-------

``make flat-timing`` with the final netlists and SPEF of ``build/lp/``, as
``make signoff`` runs it, before and after the fix (worst slack, ps):

============ ====== ============= ============= ============ ============
mode         corner setup before  setup after   hold before  hold after
============ ====== ============= ============= ============ ============
func         slow   +4.9          +22.6         +42.0        +42.0
func         fast   +276.3        +292.1        +17.3        +17.3
func_sc_off  slow   +4.9          +22.6         +42.0        +42.0
func_sc_off  fast   +276.3        +292.1        +17.3        +17.3
scan_shift   slow   +112.3        +112.3        +42.0        +42.0
scan_shift   fast   +504.7        +504.7        +17.3        +17.3
bist         slow   +4.9          +22.6         +42.0        +42.0
bist         fast   +276.3        +292.1        +17.3        +17.3
============ ====== ============= ============= ============ ============

The worst setup path is now lane 0's ``block[5]`` to ``llr_offset[16]``
(+22.6 ps), and the worst hold path is still the partition's scan stitch
``u_tb_pipe.symbol_offset[282]`` to ``symbol_bits[184]/SI`` in lane 0
(+17.3 ps at fast). Every mode and corner meets, with none failing. The worst
port paths in ``func`` moved as below:

======================================= ========= ========= ========= =========
port paths (ps)                         slow,     slow,     fast,     fast,
                                        before    after     before    after
======================================= ========= ========= ========= =========
inputs, setup (``strobe_slot[1]``)      +177.6    +211.4    +343.8    +362.4
inputs, hold (``cfg_wdata[28]``)        +51.7     +59.6     +17.4     +21.2
outputs, setup (``grant_ready``)        +4.9      +32.7     +276.3    +292.1
outputs, hold (``dmap_data[287]`` slow, +71.9     +99.6     +28.7     +44.4
``dscr_data[32]`` fast)
======================================= ========= ========= ========= =========

Not checked
-----------

- The partition's registers come 20 ps ahead of the top's in flat timing,
  where the top's final balance report puts them 1 ps ahead (0.522 against
  0.523 ns in ``build/lp/rxcfg/final/clock_balance.rpt``). The report, and the
  top's routed-database stage that sizes the trunk by it, add the partition
  view's ``max_clock_tree_path``, the late bound of its insertion, to the
  pin's midway arrival. The view's midway insertion at that slew is about
  16 ps less. The remaining 3 ps, and whether the trunk should be sized
  again, were not looked at.
- The flat runs of release 1.0 and 1.1 were not repeated with the changed
  script.
- Whether sign-off should also count its port budgets from the mean is left
  open. Its port slacks stand as reported, and the port skew it reports was
  not compared with flat timing.
