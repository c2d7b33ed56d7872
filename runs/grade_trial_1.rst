Run grade-trial-1: release 1.3's RTL at 833 ps without SLVT
============================================================

Release 1.3's patched RTL (ECO 1 and ECO 2, no grade patch yet) was
synthesized with release 1.2's settings against the grade's constraints
(``clk_core`` at 833 ps) and laid out at both levels with RVT and LVT cells only
(``make grade-synth`` and ``make GRADE_VT="R L" grade-sc grade-top`` at commit
``674917b``, eight layout threads). The run went on past placement to the final
database of both levels, and flat timing read the two final netlists, so that
the cost of the clock tree and of routing is on record too.

Summary
-------

======================= ================== ================== ==================
level                   synthesis estimate placement           final (routed)
======================= ================== ================== ==================
rxcfg_sc                missed by 50 ps    -12.4 ps (5 paths) -0.5 ps (1 path)
rxcfg                   met, 2 ps to spare +6.8 ps            -23.4 ps (10 paths)
flat, ``func`` slow     n/a                n/a                -23.4 ps (30 paths)
======================= ================== ================== ==================

Hold was met everywhere (+16 ps in the partition, +17 ps at the top, fast
corner). Utilization at placement was 0.737 and 0.809, and 0.770 and 0.826 at
the end. The cells from synthesis were 35,300 and 18,169, as for release 1.3.

Failing families
----------------

A family is one start and end with lane numbers and bit indices taken out
(``scripts/path_families.py``). Depth counts the cells between the launching
register or port and the capturing register.

At placement, after repair (``place/setup_paths.rpt``, every failing path):

============================================ =========== ====== ==========
family (start -> end)                        worst slack depth  level
============================================ =========== ====== ==========
strobe_slot -> u_bank.late_events            -12.4 ps    13     rxcfg_sc
strobe_slot -> u_bank.bank_state             -10.5 ps    15     rxcfg_sc
u_tb_pipe.layers -> u_tb_pipe.rate_factor    -5.5 ps     17     rxcfg_sc
u_streamer.ldpc_pair_data ->                 -3.4 ps     21     rxcfg_sc
u_streamer.symbol_end
============================================ =========== ====== ==========

The top had no failing path at placement. Its worst were lane 0's
``u_tb_pipe.u_symbol_plan.symbol_res -> u_tb_pipe.res_qm`` (+6.8 ps),
``u_tb_pipe.res_qm -> res_bits_half`` (+9.9 ps) and ``u_ratematch.block ->
llr_offset`` (+17.9 ps); every family outside the report's 30 worst paths had
more than +47.5 ps, among them the limit divider (+47.5 ps).

At the final stage:

================================================= =========== ====== ==========
family (start -> end)                             worst slack depth  level
================================================= =========== ====== ==========
u_lane0.u_tb_pipe.state ->                        -23.4 ps    27     rxcfg
u_tb_pipe.u_reference_divider.partial, count,
quotient (10 paths)
strobe_slot -> u_bank.bank_state                  -0.5 ps     11     rxcfg_sc
================================================= =========== ====== ==========

The top's family is one wire: the state register of lane 0's transport-block
pipeline enables every register of its reference divider, which placement
spread away from it, and 17 of its 27 cells are repair buffers along the net.

Flat timing of the two final netlists (``grade-flat-timing``) gave the same
-23.4 ps, with no other failing family. Paths into the partition had +139.5 ps
(``u_domain.rst_sc_n`` into lane registers) and paths out of it +17.6 ps
(lane 1's ``u_regs.reg_ack`` into ``u_bridge.u_core.link_rdata``), so the
partition's port budgets of 380 ps in and 570 ps out leave both sides positive.

In synthesis, with ideal clocks and unbuffered wires (``endpoints.txt``, the
200 worst endpoints), the families were:

============================================================ =========== ======= ==========
family (start -> end)                                        worst       paths   level
============================================================ =========== ======= ==========
strobe_slot -> u_bank.bank_state                             -110.9 ps   5       rxcfg_sc
u_tb_pipe.res_bits_half -> u_tb_pipe.g_bits                  -96.2 ps    15      rxcfg_sc
u_tb_pipe.state -> u_tb_pipe.product                         -75.7 ps    3       rxcfg_sc
rst_sc_n -> u_mbist.mem_addr, u_streamer.dmap_data,          -74.3 ps    161     rxcfg_sc
dscr_data, u_remap.u_pack.buffer, u_regs.settings
u_tb_pipe.symbol_pick -> u_tb_pipe.res_qm                    -60.4 ps    3       rxcfg_sc
u_tb_pipe.search_probe -> u_tb_pipe.tbs, search_index        -45.6 ps    10      rxcfg_sc
u_tb_pipe.product -> u_tb_pipe.product                       -38.5 ps    2       rxcfg_sc
u_tb_pipe.loop_remainder -> u_tb_pipe.tbs                    -34.0 ps    1       rxcfg_sc
u_lane0.u_tb_pipe.res_bits_half -> g_bits                    -44.2 ps    2       rxcfg
u_lane0.u_tb_pipe.search_probe -> tbs, search_index          -22.5 ps    8       rxcfg
u_lane0.u_tb_pipe.product -> product                         -22.3 ps    8       rxcfg
u_lane0.u_ratematch.u_limit_divider.partial -> quotient      -20.9 ps    1       rxcfg
u_lane0.u_tb_pipe.u_symbol_plan.dmrs -> dmrs_prb_res         -17.2 ps    2       rxcfg
u_regs.drop_count -> u_regs.drop_count                       -15.9 ps    9       rxcfg
u_strobe.early -> u_regs.early_count                         -9.8 ps     1       rxcfg
u_lane0.u_mbist.element -> u_lane0.u_mbist.mem_addr          -8.3 ps     2       rxcfg
u_lane0.u_tb_pipe.layers -> res_bits_half                    -6.2 ps     2       rxcfg
u_lane0.u_ratematch.state -> multiplicand                    -4.7 ps     6       rxcfg
u_bridge.u_cfg.link_addr -> u_domain.count                   -3.8 ps     7       rxcfg
u_lane0.u_tb_pipe.u_symbol_plan.ptrs_gap -> symbol_res       -1.5 ps     6       rxcfg
============================================================ =========== ======= ==========

Placement's repair cleared all but the four partition families above, so the
synthesis list overstates the work. The families that the plan expected and
that did not fail in this run: lane 0's ``llr_offset`` sum (+17.9 ps at the
top's placement), the rate-matching product (the multiplicand load, -4.7 ps in
synthesis only), the limit divider (-20.9 ps in synthesis, +47.5 ps or more at
placement), ``grant_ready`` and REVISION's read path into ``response_error``
(not in any failing list, flat timing included), and the RE-map count at
W = 16 (not in any list).

What follows from it
--------------------

The RTL changes of the grade go after the strobe path into the bank state, the
transport-block pipeline's long operations (``res_bits_half``, ``g_bits``,
``res_qm``, ``rate_factor``, the TBS search) and the reference divider's start,
and the rate matcher's named paths where they read within 40 ps of the period
after the tree. The layout keeps lane 0's transport-block pipeline together.
SLVT comes last, on what is left.

Not checked in this run: hold and setup at the top against the partition's
views in the scan and BIST modes apart from flat timing, power, IR drop, and
sign-off itself.
