Sign-off of release 1.1: ECO 1 at both levels
=============================================

Both ECO configurations were run whole in the working build of commit
``e33e42a`` and its successors, on the layouts that the ECO stage of run
``eco1-layout-1`` left, the partition first::

   SIGNOFF PASS rxcfg_sc-eco1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS rxcfg-eco1: 30 passed; not applicable: antenna, rebuilt, faults, record

Both ran with ``--record``, which wrote their main figures to
``runs/signoff.csv`` (commit ``5bc6e67``), so ``record`` was not compared
there. The frozen tables held, with the new flip-flops and the swept gates
under ``except``::

   PASS  frozen       9 of 9 items passed
           note: placement: frozen.except allows 16 changes
           note: clock_tree: frozen.except allows 6 changes
   figures: cells_added=367 cells_removed=19 cells_resized=0 cells_moved=0 nets_rerouted=647

Two earlier partial runs on layouts of the same run found two faults of the
ECO stage, both fixed before these runs: 14 nets with two drivers
(``structure``) and 30 nets of the new flip-flops without parasitics
(``parasitics``). Their causes are in the record of ``eco1-layout-1``.

Figures
-------

========================== ============ ============ ============ ============
figure                     rxcfg_sc 1.0 rxcfg_sc 1.1 rxcfg 1.0    rxcfg 1.1
========================== ============ ============ ============ ============
setup slack, ns            +0.054       +0.035       +0.057       +0.057
hold slack, ns             +0.017       +0.017       +0.017       +0.017
port skew, ns              0.010        0.010        0.010        0.010
power, mW                  36.98        36.99        53.48        53.47
drop VDD_AO, %             none         none         0.929        0.929
drop VDD_SC, %             0.132        0.132        0.888        0.888
drop VSS, %                0.122        0.122        0.955        0.955
cells added                n/a          367          n/a          121
cells removed              n/a          19           n/a          6
nets rerouted              n/a          647          n/a          242
mutants, all               27 of 30     27 of 30     26 of 30     27 of 30
mutants, control           19 of 20     19 of 20     20 of 20     20 of 20
commit cycles, full band   265          265          265          265
strobe latency, cycles     8            8            8            8
========================== ============ ============ ============ ============

The release 1.0 columns are those of run ``make-signoff-2``. The drops add on
VDD_SC and VSS: at 1.25 times the workload the sums are VDD_AO 1.16%, VDD_SC
1.28% and VSS 1.35%, against 3% (estimates, since the memories have
typical-only views). The mutant draws of release 1.1 are on the patched RTL;
its survivors are in the test plan.

Worst paths
-----------

The tables come from ``scripts/worst_paths.py`` (``make worst-paths``) on the
sign-off and flat timing folders of the clean run ``make-signoff-3``, whose
sign-off tables equal those of the runs above path for path. Flat timing is
that of the ECO netlists with their SPEF, as ``make signoff`` runs it.

Slack, launch (clock-to-output or input delay), data path and skew are in ps. Skew is the capture clock's latency less the launch clock's, with reconvergence pessimism removed. Logic, Buf and Inv count the cells between launch and capture.

.. table:: rxcfg_sc-eco1: setup in func at SS

   =======================================================================  ========================================================================  ========  =====  =====  ===  ===  ======  =====  =====  ========
   Start                                                                    End                                                                       Group     Slack  Logic  Buf  Inv  Launch  Data   Skew   Port
   =======================================================================  ========================================================================  ========  =====  =====  ===  ===  ======  =====  =====  ========
   ``rst_sc_n`` (in)                                                        ``g_lane[1].u_lane.u_regs.reg_rdata[6]$_SDFF_PP0_/D``                     clk_core  34.9   3      3    7    380.0   425.9  -41.7  in 380.0
   ``rst_sc_n`` (in)                                                        ``g_lane[0].u_lane.u_regs.reg_rdata[6]$_SDFF_PP0_/D``                     clk_core  43.7   3      3    6    380.0   412.6  -45.1  in 380.0
   ``rst_sc_n`` (in)                                                        ``g_lane[0].u_lane.u_regs.settings[74]$_SDFFE_PP0P_/D``                   clk_core  47.5   2      3    5    380.0   394.7  -45.9  in 380.0
   ``rst_sc_n`` (in)                                                        ``g_lane[2].u_lane.u_regs.reg_rdata[6]$_SDFF_PP0_/D``                     clk_core  53.2   2      3    5    380.0   399.7  -41.5  in 380.0
   ``g_lane[2].u_lane.u_ratematch.u_limit_divider.quotient[22]$_DFFE_PP_``  ``g_lane[2].u_lane.u_ratematch.u_limit_divider.quotient[0]$_DFFE_PP_/D``  clk_core  54.4   19     0    1    128.4   711.0  -8.6   none
   =======================================================================  ========================================================================  ========  =====  =====  ===  ===  ======  =====  =====  ========

.. table:: rxcfg_sc-eco1: setup in bist at SS

   =======================================================================  ========================================================================  ========  =====  =====  ===  ===  ======  =====  =====  ========
   Start                                                                    End                                                                       Group     Slack  Logic  Buf  Inv  Launch  Data   Skew   Port
   =======================================================================  ========================================================================  ========  =====  =====  ===  ===  ======  =====  =====  ========
   ``rst_sc_n`` (in)                                                        ``g_lane[1].u_lane.u_regs.reg_rdata[6]$_SDFF_PP0_/D``                     clk_core  34.9   3      3    7    380.0   425.9  -41.7  in 380.0
   ``rst_sc_n`` (in)                                                        ``g_lane[0].u_lane.u_regs.reg_rdata[6]$_SDFF_PP0_/D``                     clk_core  43.7   3      3    6    380.0   412.6  -45.1  in 380.0
   ``rst_sc_n`` (in)                                                        ``g_lane[0].u_lane.u_regs.settings[74]$_SDFFE_PP0P_/D``                   clk_core  47.5   2      3    5    380.0   394.7  -45.9  in 380.0
   ``rst_sc_n`` (in)                                                        ``g_lane[2].u_lane.u_regs.reg_rdata[6]$_SDFF_PP0_/D``                     clk_core  53.2   2      3    5    380.0   399.7  -41.5  in 380.0
   ``g_lane[2].u_lane.u_ratematch.u_limit_divider.quotient[22]$_DFFE_PP_``  ``g_lane[2].u_lane.u_ratematch.u_limit_divider.quotient[0]$_DFFE_PP_/D``  clk_core  54.4   19     0    1    128.4   711.0  -8.6   none
   =======================================================================  ========================================================================  ========  =====  =====  ===  ===  ======  =====  =====  ========

.. table:: rxcfg_sc-eco1: hold in func at FF

   ====================================================================  ======================================================================  ========  =====  =====  ===  ===  ======  ====  ====  ====
   Start                                                                 End                                                                     Group     Slack  Logic  Buf  Inv  Launch  Data  Skew  Port
   ====================================================================  ======================================================================  ========  =====  =====  ===  ===  ======  ====  ====  ====
   ``g_lane[1].u_lane.u_tb_pipe.symbol_prb_res[0]$_DFF_P_``              ``g_lane[1].u_lane.grant[8]$_DFFE_PP_/SI``                              clk_core  16.8   0      0    0    29.7    0.0   0.8   none
   ``g_lane[0].u_lane.u_tb_pipe.u_symbol_plan.dmrs_prb_res[1]$_DFF_P_``  ``g_lane[0].u_lane.u_remap.u_count.total[2]$_DFF_P_/SI``                clk_core  17.1   0      0    0    32.3    0.2   0.4   none
   ``g_lane[1].u_lane.u_tb_pipe.u_symbol_plan.ptrs_gap[0]$_DFF_P_``      ``g_lane[1].u_lane.u_tb_pipe.u_symbol_plan.symbol_res[44]$_DFF_P_/SI``  clk_core  17.3   0      0    0    32.3    0.1   0.5   none
   ``g_lane[2].u_lane.u_streamer.ldpc_data[32]$_SDFF_PP0_``              ``g_lane[0].u_lane.u_remap.u_count.middle_q[17]$_DFF_P_/SI``            clk_core  17.4   0      0    0    33.2    0.2   1.3   none
   ``g_lane[2].u_lane.u_streamer.ldpc_pair_data[16]$_DFF_P_``            ``g_lane[2].u_lane.u_streamer.ldpc_pair_data[29]$_DFF_P_/SI``           clk_core  17.5   0      0    0    32.4    0.0   0.3   none
   ====================================================================  ======================================================================  ========  =====  =====  ===  ===  ======  ====  ====  ====

Hold at FF in the other modes is no worse than in func: bist 16.8 ps, scan_shift 16.8 ps.

.. table:: rxcfg-eco1: setup in func at SS

   ===============================================  ======================================================  ========  =====  =====  ===  ===  ======  =====  =====  ====
   Start                                            End                                                     Group     Slack  Logic  Buf  Inv  Launch  Data   Skew   Port
   ===============================================  ======================================================  ========  =====  =====  ===  ===  ======  =====  =====  ====
   ``u_lane0.u_tb_pipe.multiplicand[9]$_DFFE_PP_``  ``u_lane0.u_tb_pipe.product[28]$_DFFE_PP_/D``           clk_core  56.8   14     5    0    86.5    751.3  -12.5  none
   ``u_lane0.u_tb_pipe.res_bits_half[0]$_DFF_P_``   ``u_lane0.u_tb_pipe.g_bits[19]$_DFFE_PP_/D``            clk_core  61.4   15     8    2    63.5    756.5  -10.7  none
   ``u_lane0.u_tb_pipe.g_bits[1]$_DFFE_PP_``        ``u_lane0.u_tb_pipe.g_bits[20]$_DFFE_PP_/D``            clk_core  62.1   15     7    2    111.4   718.4  -0.3   none
   ``u_lane0.grant[28]$_DFFE_PP_``                  ``u_lane0.u_tb_pipe.u_symbol_plan.dmrs[12]$_DFF_P_/D``  clk_core  65.4   7      1    2    70.7    701.6  -24.7  none
   ``u_lane0.u_tb_pipe.g_bits[1]$_DFFE_PP_``        ``u_lane0.u_tb_pipe.g_bits[18]$_DFFE_PP_/D``            clk_core  66.7   14     7    2    111.4   714.7  -12.4  none
   ===============================================  ======================================================  ========  =====  =====  ===  ===  ======  =====  =====  ====

.. table:: rxcfg-eco1: setup in bist at SS

   ===============================================  ======================================================  ========  =====  =====  ===  ===  ======  =====  =====  ====
   Start                                            End                                                     Group     Slack  Logic  Buf  Inv  Launch  Data   Skew   Port
   ===============================================  ======================================================  ========  =====  =====  ===  ===  ======  =====  =====  ====
   ``u_lane0.u_tb_pipe.multiplicand[9]$_DFFE_PP_``  ``u_lane0.u_tb_pipe.product[28]$_DFFE_PP_/D``           clk_core  56.8   14     5    0    86.5    751.3  -12.5  none
   ``u_lane0.u_tb_pipe.res_bits_half[0]$_DFF_P_``   ``u_lane0.u_tb_pipe.g_bits[19]$_DFFE_PP_/D``            clk_core  61.4   15     8    2    63.5    756.5  -10.7  none
   ``u_lane0.u_tb_pipe.g_bits[1]$_DFFE_PP_``        ``u_lane0.u_tb_pipe.g_bits[20]$_DFFE_PP_/D``            clk_core  62.1   15     7    2    111.4   718.4  -0.3   none
   ``u_lane0.grant[28]$_DFFE_PP_``                  ``u_lane0.u_tb_pipe.u_symbol_plan.dmrs[12]$_DFF_P_/D``  clk_core  65.4   7      1    2    70.7    701.6  -24.7  none
   ``u_lane0.u_tb_pipe.g_bits[1]$_DFFE_PP_``        ``u_lane0.u_tb_pipe.g_bits[18]$_DFFE_PP_/D``            clk_core  66.7   14     7    2    111.4   714.7  -12.4  none
   ===============================================  ======================================================  ========  =====  =====  ===  ===  ======  =====  =====  ====

.. table:: rxcfg-eco1: hold in func at FF

   ==============================================  =================================================  ========  =====  =====  ===  ===  ======  ====  ====  ======
   Start                                           End                                                Group     Slack  Logic  Buf  Inv  Launch  Data  Skew  Port
   ==============================================  =================================================  ========  =====  =====  ===  ===  ======  ====  ====  ======
   ``u_lane0.u_ratematch.product[1]$_DFFE_PP_``    ``u_lane0.u_ratematch.product[0]$_DFFE_PP_/SI``    clk_core  17.2   0      0    0    32.4    0.0   0.5   none
   ``u_lane0.u_tb_pipe.res_qm[1]$_DFFE_PP_``       ``u_lane0.u_tb_pipe.res_bits_half[2]$_DFF_P_/SI``  clk_core  17.7   0      0    0    33.2    0.1   0.3   none
   ``u_lane0.u_ratematch.long_from[1]$_DFFE_PP_``  ``u_lane0.u_ratematch.long_from[4]$_DFFE_PP_/SI``  clk_core  18.5   0      0    0    33.4    0.1   0.3   none
   ``u_lane0.u_ratematch.block[1]$_DFFE_PP_``      ``u_lane0.u_ratematch.block[0]$_DFFE_PP_/SI``      clk_core  18.6   0      0    0    33.7    0.1   0.2   none
   ``grant_data[46]`` (in)                         ``u_ingress.link_record[46]$_DFF_P_/D``            clk_core  19.1   0      4    0    0.0     67.2  32.5  in 0.0
   ==============================================  =================================================  ========  =====  =====  ===  ===  ======  ====  ====  ======

Hold at FF in the other modes is no worse than in func: bist 17.2 ps, func_sc_off 17.2 ps, scan_shift 17.2 ps.

.. table:: flat: setup in func at slow

   ============================================================================  =============================================================================  ========  =====  =====  ===  ===  ======  =====  =====  =========
   Start                                                                         End                                                                            Group     Slack  Logic  Buf  Inv  Launch  Data   Skew   Port
   ============================================================================  =============================================================================  ========  =====  =====  ===  ===  ======  =====  =====  =========
   ``u_core_reset.u_sync.q$_DFF_P_``                                             ``grant_ready`` (out)                                                          clk_core  34.9   1      10   0    63.8    370.0  -73.3  out 380.0
   ``u_lane0.grant[28]$_DFFE_PP_``                                               ``u_lane0.u_tb_pipe.u_symbol_plan.dmrs[12]$_DFF_P_/D``                         clk_core  36.1   7      1    2    70.3    732.0  -24.1  none
   ``u_sc/g_lane[1].u_lane.grant[24]$_DFFE_PP_``                                 ``u_sc/g_lane[1].u_lane.u_tb_pipe.u_symbol_plan.dmrs[11]$_DFF_P_/D``           clk_core  36.4   8      1    1    76.2    749.7  -9.2   none
   ``u_sc/g_lane[0].u_lane.grant[24]$_DFFE_PP_``                                 ``u_sc/g_lane[0].u_lane.u_tb_pipe.u_symbol_plan.dmrs[11]$_DFF_P_/D``           clk_core  41.3   8      1    1    61.5    755.7  -34.8  none
   ``u_sc/g_lane[2].u_lane.u_ratematch.u_limit_divider.quotient[22]$_DFFE_PP_``  ``u_sc/g_lane[2].u_lane.u_ratematch.u_limit_divider.quotient[0]$_DFFE_PP_/D``  clk_core  48.8   19     0    1    130.4   714.3  -9.1   none
   ============================================================================  =============================================================================  ========  =====  =====  ===  ===  ======  =====  =====  =========

.. table:: flat: setup in bist at slow

   ============================================================================  =============================================================================  ========  =====  =====  ===  ===  ======  =====  =====  =========
   Start                                                                         End                                                                            Group     Slack  Logic  Buf  Inv  Launch  Data   Skew   Port
   ============================================================================  =============================================================================  ========  =====  =====  ===  ===  ======  =====  =====  =========
   ``u_core_reset.u_sync.q$_DFF_P_``                                             ``grant_ready`` (out)                                                          clk_core  34.9   1      10   0    63.8    370.0  -73.3  out 380.0
   ``u_lane0.grant[28]$_DFFE_PP_``                                               ``u_lane0.u_tb_pipe.u_symbol_plan.dmrs[12]$_DFF_P_/D``                         clk_core  36.1   7      1    2    70.3    732.0  -24.1  none
   ``u_sc/g_lane[1].u_lane.grant[24]$_DFFE_PP_``                                 ``u_sc/g_lane[1].u_lane.u_tb_pipe.u_symbol_plan.dmrs[11]$_DFF_P_/D``           clk_core  36.4   8      1    1    76.2    749.7  -9.2   none
   ``u_sc/g_lane[0].u_lane.grant[24]$_DFFE_PP_``                                 ``u_sc/g_lane[0].u_lane.u_tb_pipe.u_symbol_plan.dmrs[11]$_DFF_P_/D``           clk_core  41.3   8      1    1    61.5    755.7  -34.8  none
   ``u_sc/g_lane[2].u_lane.u_ratematch.u_limit_divider.quotient[22]$_DFFE_PP_``  ``u_sc/g_lane[2].u_lane.u_ratematch.u_limit_divider.quotient[0]$_DFFE_PP_/D``  clk_core  48.8   19     0    1    130.4   714.3  -9.1   none
   ============================================================================  =============================================================================  ========  =====  =====  ===  ===  ======  =====  =====  =========

.. table:: flat: hold in func at fast

   ================================================  ==============================================  ========  =====  =====  ===  ===  ======  ====  ====  ======
   Start                                             End                                             Group     Slack  Logic  Buf  Inv  Launch  Data  Skew  Port
   ================================================  ==============================================  ========  =====  =====  ===  ===  ======  ====  ====  ======
   ``u_lane0.u_remap.u_count.middle_q[23]$_DFF_P_``  ``u_lane0.u_remap.u_count.total[7]$_DFF_P_/D``  clk_core  9.3    3      2    0    43.4    6.5   25.3  none
   ``grant_data[46]`` (in)                           ``u_ingress.link_record[46]$_DFF_P_/D``         clk_core  15.2   0      4    0    0.0     67.9  37.0  in 0.0
   ``grant_data[21]`` (in)                           ``u_ingress.link_record[21]$_DFF_P_/D``         clk_core  15.3   0      4    0    0.0     66.1  34.8  in 0.0
   ``grant_data[33]`` (in)                           ``u_ingress.link_record[33]$_DFF_P_/D``         clk_core  15.9   0      4    0    0.0     69.1  37.2  in 0.0
   ``grant_data[2]`` (in)                            ``u_ingress.link_record[2]$_DFF_P_/D``          clk_core  16.1   0      4    0    0.0     70.5  38.6  in 0.0
   ================================================  ==============================================  ========  =====  =====  ===  ===  ======  ====  ====  ======

Hold at fast in the other modes is no worse than in func: bist 9.3 ps, func_sc_off 9.3 ps, scan_shift 15.2 ps.


Partition
^^^^^^^^^

The four worst setup paths are ECO 1's own: ``rst_sc_n`` to the PDSCH
read-back bit and to PDSCH bit 6 itself (34.9 to 53.2 ps). The synchronous
reset enters at the partition's input with the top's 380 ps budget, reaches
the cone through the reset input's buffer tree (three buffers and six or
seven inverters) and then crosses two or three gates of the copied cone,
every one of which the ECO stage has already moved to SLVT. The tree's last
net there drives 18 loads with a slew of about 126 ps, and the cone's first
cell, an INVx6 that synthesis sized for a fanout across lanes, is a large
load on it. The first thing we would try is to size that cell down in the
cone step before placement, which also speeds the tree's other loads. The
release's worst path, one step of the non-restoring divider in lane 2 (54.4
ps, 19 cells, the carry across 14 full adders), follows; the first remedy
there is a carry-lookahead form of the add or subtract, since the step cannot
be pipelined.

Hold in the partition is set by scan stitches, a register's ``QN`` straight
to the next register's ``SI`` (16.8 to 17.5 ps, a clock-to-output of 30 to 33
ps against 7 ps of hold time and 8 ps of uncertainty). Nothing needs to
change; a hold buffer on the stitch is the usual fix if more is wanted.

Top
^^^

Setup at the top is set by lane 0's datapath as in release 1.0: one step of
the shift-add multiplier (``multiplicand[9]`` to ``product[28]``, 56.8 ps, 14
cells and five repair buffers) and the ``g_bits`` accumulator (61.4 and 62.1
ps, 15 cells and seven or eight buffers). These chains are built of RVT full
adders with a repair buffer behind most of them, while the partition's are
LVT without buffers, so the first thing we would try is to swap lane 0's
adders on these chains to LVT and drop the buffers that no longer help.
ECO 1's lane 0 path to ``dmrs[12]`` (65.4 ps) comes next. Hold at the top is
17.2 ps on scan stitches and on the grant link's inputs, whose minimum input
delay of 0 ps meets a capturing clock some 28 ps late; a realistic minimum
input delay for the link would gain more than more buffers.

Flat timing
^^^^^^^^^^^

Flat setup is worst on ``u_core_reset.u_sync.q`` to the output
``grant_ready`` (34.9 ps): the synchronizer sits by ``rst_core_n`` at the
south edge, 234 um from the west edge, and ten buffers carry it there, while
flat timing takes the port budget against a partition register whose clock
arrives early. The first remedy is to place the synchronizer by the grant
ports. ECO 1's paths follow: lane 0's ``grant[28]`` to ``dmrs[12]`` at the
top (36.1 ps) and ``grant`` to ``dmrs[11]`` in lanes 1 and 0 of the partition
(36.4 and 41.3 ps), each seven or eight gates of the copied cone after the grant
register's tap buffer, then the partition's divider step (48.8 ps). For the
ECO's paths the first thing to try is the same as in the partition: size the
copied cells for their real fanout before placement, since they keep the
sizes that synthesis gave them for a whole lane.

Flat hold is worst on ``u_lane0.u_remap.u_count.middle_q[23]`` to
``total[7]`` at 9.3 ps. As in release 1.0, the flat run gives three ``FAx1``
outputs on it negative delays, which the FF library does not hold, so we do
not trust that figure. For release 1.0 a run of the top alone gave the path
63 ps of slack; that check was not repeated for release 1.1. The next flat hold paths are the grant link's inputs (15.2 ps).

Not checked here
----------------

The runs were made in the working build, not in a clean checkout; the clean
run is ``make-signoff-3``. Scan capture, dynamic drop and the memories' own
corners remain out of reach, as for release 1.0.
