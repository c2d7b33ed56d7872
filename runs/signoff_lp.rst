Sign-off of release 1.2
=======================

Release 1.2's configurations ``rxcfg_sc-lp`` and ``rxcfg-lp`` gave SIGNOFF
PASS in the working build, the partition first (runs ``signoff-lp-sc-1`` and
``signoff-lp-top-1``, each with ``--record``, on the layouts of run record
Release 1.2 layout 1). Both configurations hold the ports, pins, pin order and
outline, and at the top the M8 and M9 grid, to release 1.1's final layouts,
and set the power goals of 33.5 mW and 48.0 mW.

::

  SIGNOFF PASS rxcfg_sc-lp: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
  SIGNOFF PASS rxcfg-lp: 30 passed; not applicable: antenna, rebuilt, faults, record
  rxcfg_sc-lp  power_mw=30.453 setup_slack_ns=0.03581 hold_slack_ns=0.016527
  rxcfg-lp     power_mw=44.403 setup_slack_ns=0.03248 hold_slack_ns=0.017688

An earlier partition run (before the spare cells were placed) also passed
every check but ``record``, with 30.449 mW.

Power
-----

=========================== ============= ============= ============= =============
figure (mW)                 rxcfg_sc-eco1 rxcfg_sc-lp   rxcfg-eco1    rxcfg-lp
=========================== ============= ============= ============= =============
``power_mw``                36.99         30.45         53.47         44.40
``internal_power_mw``       13.18         7.46          7.49          5.27
``switching_power_mw``      3.96          3.14          2.36          2.06
``leakage_power_mw``        0.05          0.05          0.03          0.02
``clock_power_mw``          5.36          4.54          2.77          2.61
``sequential_power_mw``     11.16         5.48          6.36          4.06
``combinational_power_mw``  0.64          0.60          0.73          0.68
``macro_power_mw``          19.83         19.84         43.60         37.06
logic (memories counted at  17.19         10.65         9.87 own,     7.35 own,
the specification's 26.4)                               27.07 block   18.00 block
=========================== ============= ============= ============= =============

The top's ``power_mw`` holds the partition's own run, and its
``macro_power_mw`` holds that run and the top's six memories (6.60 mW), so the
top's own logic is ``power_mw`` less both. Logic power falls by 38% in the
partition (17.19 to 10.65 mW, goal 13.7), by 26% in the top's own cells (9.87
to 7.35 mW) and by 34% for the block (27.07 to 18.00 mW, goal 21.6).

The split by cell kind (``make power-baseline power-lp``, from each run's
``power/instances.tsv``) gives each measure's share:

=================================== ============ ============ ==============================
partition, mW                       release 1.1  release 1.2  measure
=================================== ============ ============ ==============================
flip-flops                          11.16        5.48         clock gating
clock gates                         0            0.32         clock gating
enable multiplexers                 0.02         0.01         clock gating
clock tree buffers and inverters    5.36         4.22         the tree with the gates
datapath gates                      0.38         0.33         synthesis and cell recovery
data buffers (hold, repair, ports)  0.25         0.26         hold repair of the new tree
spare and tie cells                 0.00         0.00         spare cells
=================================== ============ ============ ==============================

=================================== ============ ============ ==============================
top's own cells, mW                 release 1.1  release 1.2  measure
=================================== ============ ============ ==============================
flip-flops                          6.36         4.06         clock gating
clock gates                         0.00         0.18         clock gating
clock tree buffers and inverters    2.77         2.42         the tree with the gates
east strip repeaters                0.48         0.44         cell recovery
datapath gates and data buffers     0.25         0.24         synthesis and cell recovery
spare and tie cells                 0.00         0.00         spare cells
=================================== ============ ============ ==============================

Clock gating gives 5.4 mW in the partition and 2.1 mW at the top, and the tree
behind the gates 1.1 and 0.4 mW, against the 9.5 mW that the baseline record
estimated for both together (we measure 9.0 mW). Cell recovery is inside the
datapath and repeater rows, under 0.1 mW on the workload; the stage's own
estimate at a uniform activity was 0.11 mW in the partition and 0.25 mW at
the top. The 640 spare gates and their ties leak under 1 uW in all. The
enable multiplexers left are those of the excluded registers; the split finds
only the multiplexers that sit right before a flip-flop's D.

Drop
----

=========== ================ ================ =============== ===============
rail        top              partition        sum             at 1.25 times
=========== ================ ================ =============== ===============
VDD_AO      0.879%           n/a              0.879%          1.10%
VDD_SC      0.731%           0.123%           0.854%          1.07%
VSS         0.788%           0.112%           0.900%          1.13%
=========== ================ ================ =============== ===============

Release 1.1 read 1.16%, 1.28% and 1.35% at 1.25 times the workload, against
3%. The bumps are release 1.1's (``make supply-check``: 3 nets and 49 points
as in ``signoff/rxcfg_eco1.toml``). These are estimates, since the memories
have typical-only views.

Worst paths
-----------

The tables below come from ``make worst-paths`` style runs of
``scripts/worst_paths.py`` on the two sign-off folders and on flat timing of
the final netlists (``build/lp/flat/``, all modes and both corners met:
+4.9 ps setup, +17.3 ps hold).

- The partition's worst setup path is lane 3's rate-matching product
  (``u_ratematch.symbol`` to ``g_prime``, 18 cells, +35.8 ps), where release
  1.1's was ECO 1's read-back from ``rst_sc_n`` (+35 ps), which release 1.2
  synthesizes and places with the rest and which is no longer among the
  worst. The next are the strobe slot into the bank state and the limit
  divider. They are limited by logic depth.
- The top's worst setup path is lane 0's ``llr_offset`` sum (24 cells,
  +32.5 ps), limited by logic depth.
- Hold is closest on scan paths inside the partition (+16.5 ps at FF,
  ``Q`` to ``SI`` with no cell between) and on ``cfg_wdata`` into the
  bridge at the top (+17.7 ps), both held by the flow's 15 ps hold margin.
- Flat timing's worst setup path is the top's output ``grant_ready`` from the
  core reset synchronizer (+4.9 ps), through eight repeaters to the pin's
  380 ps budget. The top's own sign-off, which reads the partition through
  its timing views, has no path under +32.5 ps. Why flat timing reads this
  port path some 28 ps worse was not traced. It is the path to start from if
  the port budget shrinks.

.. table:: rxcfg_sc-lp: setup in func at SS

   ======================================================================  ========================================================================  ========  =====  =====  ===  ===  ======  =====  =====  ========
   Start                                                                   End                                                                       Group     Slack  Logic  Buf  Inv  Launch  Data   Skew   Port
   ======================================================================  ========================================================================  ========  =====  =====  ===  ===  ======  =====  =====  ========
   ``g_lane[2].u_lane.u_ratematch.symbol[0]$_DFFE_PP_``                    ``g_lane[2].u_lane.u_ratematch.g_prime[15]$_DFFE_PP_/D``                  clk_core  35.8   18     1    1    61.0    755.0  -37.3  none
   ``strobe_slot[0]`` (in)                                                 ``g_lane[0].u_lane.u_bank.bank_state[3]$_SDFFE_PP0P_/D``                  clk_core  40.6   9      2    2    380.0   418.2  -51.8  in 380.0
   ``g_lane[2].u_lane.u_ratematch.u_limit_divider.partial[15]$_DFFE_PP_``  ``g_lane[2].u_lane.u_ratematch.u_limit_divider.quotient[0]$_DFFE_PP_/D``  clk_core  40.7   18     0    2    132.7   713.6  -15.3  none
   ======================================================================  ========================================================================  ========  =====  =====  ===  ===  ======  =====  =====  ========

.. table:: rxcfg_sc-lp: setup in bist at SS

   ======================================================================  ========================================================================  ========  =====  =====  ===  ===  ======  =====  =====  ====
   Start                                                                   End                                                                       Group     Slack  Logic  Buf  Inv  Launch  Data   Skew   Port
   ======================================================================  ========================================================================  ========  =====  =====  ===  ===  ======  =====  =====  ====
   ``g_lane[2].u_lane.u_ratematch.symbol[0]$_DFFE_PP_``                    ``g_lane[2].u_lane.u_ratematch.g_prime[15]$_DFFE_PP_/D``                  clk_core  35.8   18     1    1    61.0    755.0  -37.3  none
   ``g_lane[2].u_lane.u_ratematch.u_limit_divider.partial[15]$_DFFE_PP_``  ``g_lane[2].u_lane.u_ratematch.u_limit_divider.quotient[0]$_DFFE_PP_/D``  clk_core  40.7   18     0    2    132.7   713.6  -15.3  none
   ``g_lane[2].u_lane.u_ratematch.symbol[0]$_DFFE_PP_``                    ``g_lane[2].u_lane.u_ratematch.g_prime[14]$_DFFE_PP_/D``                  clk_core  41.7   18     1    1    61.0    750.2  -37.4  none
   ======================================================================  ========================================================================  ========  =====  =====  ===  ===  ======  =====  =====  ====

.. table:: rxcfg_sc-lp: hold in func at FF

   =======================================================  ==========================================================  ========  =====  =====  ===  ===  ======  ====  ====  ====
   Start                                                    End                                                         Group     Slack  Logic  Buf  Inv  Launch  Data  Skew  Port
   =======================================================  ==========================================================  ========  =====  =====  ===  ===  ======  ====  ====  ====
   ``g_lane[1].u_lane.u_ratematch.e_long[18]$_DFFE_PP_``    ``g_lane[1].u_lane.u_ratematch.e_short[14]$_DFFE_PP_/SI``   clk_core  16.5   0      0    0    37.5    0.1   5.3   none
   ``g_lane[2].u_lane.u_tb_pipe.search_best[0]$_DFFE_PP_``  ``g_lane[2].u_lane.u_tb_pipe.info_quant[19]$_DFFE_PP_/SI``  clk_core  16.5   0      0    0    37.5    0.1   5.4   none
   ``g_lane[1].u_lane.u_tb_pipe.search_best[6]$_DFFE_PP_``  ``g_lane[1].u_lane.u_tb_pipe.tbs[0]$_DFFE_PP_/SI``          clk_core  16.6   0      0    0    38.7    0.2   6.6   none
   =======================================================  ==========================================================  ========  =====  =====  ===  ===  ======  ====  ====  ====

Hold at FF in the other modes is no worse than in func: bist 16.5 ps, scan_shift 16.5 ps.

.. table:: rxcfg-lp: setup in func at SS

   =================================================  ==================================================  ========  =====  =====  ===  ===  ======  =====  =====  ====
   Start                                              End                                                 Group     Slack  Logic  Buf  Inv  Launch  Data   Skew   Port
   =================================================  ==================================================  ========  =====  =====  ===  ===  ======  =====  =====  ====
   ``u_lane0.u_ratematch.block[5]$_DFFE_PP_``         ``u_lane0.u_ratematch.llr_offset[16]$_DFFE_PP_/D``  clk_core  32.5   24     3    3    101.5   717.7  -48.5  none
   ``u_lane0.u_ratematch.block[5]$_DFFE_PP_``         ``u_lane0.u_ratematch.llr_offset[15]$_DFFE_PP_/D``  clk_core  33.6   23     3    3    101.5   703.2  -47.7  none
   ``u_lane0.u_streamer.ldpc_pair_data[15]$_DFF_P_``  ``u_lane0.u_streamer.symbol_end[20]$_DFFE_PP_/D``   clk_core  33.7   17     10   0    97.8    733.4  -27.3  none
   =================================================  ==================================================  ========  =====  =====  ===  ===  ======  =====  =====  ====

.. table:: rxcfg-lp: setup in bist at SS

   =================================================  ==================================================  ========  =====  =====  ===  ===  ======  =====  =====  ====
   Start                                              End                                                 Group     Slack  Logic  Buf  Inv  Launch  Data   Skew   Port
   =================================================  ==================================================  ========  =====  =====  ===  ===  ======  =====  =====  ====
   ``u_lane0.u_ratematch.block[5]$_DFFE_PP_``         ``u_lane0.u_ratematch.llr_offset[16]$_DFFE_PP_/D``  clk_core  32.5   24     3    3    101.5   717.7  -48.5  none
   ``u_lane0.u_ratematch.block[5]$_DFFE_PP_``         ``u_lane0.u_ratematch.llr_offset[15]$_DFFE_PP_/D``  clk_core  33.6   23     3    3    101.5   703.2  -47.7  none
   ``u_lane0.u_streamer.ldpc_pair_data[15]$_DFF_P_``  ``u_lane0.u_streamer.symbol_end[20]$_DFFE_PP_/D``   clk_core  33.7   17     10   0    97.8    733.4  -27.3  none
   =================================================  ==================================================  ========  =====  =====  ===  ===  ======  =====  =====  ====

.. table:: rxcfg-lp: hold in func at FF

   ======================  =============================================  =======  =====  =====  ===  ===  ======  ====  ====  ======
   Start                   End                                            Group    Slack  Logic  Buf  Inv  Launch  Data  Skew  Port
   ======================  =============================================  =======  =====  =====  ===  ===  ======  ====  ====  ======
   ``cfg_wdata[30]`` (in)  ``u_bridge.u_cfg.link_wdata[30]$_DFFE_PP_/D``  clk_cfg  17.7   1      2    0    0.0     38.7  7.7   in 0.0
   ``cfg_wdata[28]`` (in)  ``u_bridge.u_cfg.link_wdata[28]$_DFFE_PP_/D``  clk_cfg  17.8   1      2    0    0.0     38.8  7.7   in 0.0
   ``cfg_wdata[31]`` (in)  ``u_bridge.u_cfg.link_wdata[31]$_DFFE_PP_/D``  clk_cfg  17.8   1      2    0    0.0     38.8  7.7   in 0.0
   ======================  =============================================  =======  =====  =====  ===  ===  ======  ====  ====  ======

Hold at FF in the other modes is no worse than in func: bist 17.7 ps, func_sc_off 17.7 ps, scan_shift 17.7 ps.

.. table:: flat: setup in func at slow

   ==========================================  ==================================================  ========  =====  =====  ===  ===  ======  =====  =====  =========
   Start                                       End                                                 Group     Slack  Logic  Buf  Inv  Launch  Data   Skew   Port
   ==========================================  ==================================================  ========  =====  =====  ===  ===  ======  =====  =====  =========
   ``u_core_reset.u_sync.q$_DFF_P_``           ``grant_ready`` (out)                               clk_core  4.9    1      8    0    77.5    380.7  -78.9  out 380.0
   ``u_lane0.u_ratematch.block[5]$_DFFE_PP_``  ``u_lane0.u_ratematch.llr_offset[16]$_DFFE_PP_/D``  clk_core  22.6   24     3    3    103.0   725.0  -50.5  none
   ``u_lane0.u_ratematch.block[5]$_DFFE_PP_``  ``u_lane0.u_ratematch.llr_offset[15]$_DFFE_PP_/D``  clk_core  23.1   23     3    3    103.0   710.7  -49.9  none
   ==========================================  ==================================================  ========  =====  =====  ===  ===  ======  =====  =====  =========

.. table:: flat: setup in bist at slow

   ==========================================  ==================================================  ========  =====  =====  ===  ===  ======  =====  =====  =========
   Start                                       End                                                 Group     Slack  Logic  Buf  Inv  Launch  Data   Skew   Port
   ==========================================  ==================================================  ========  =====  =====  ===  ===  ======  =====  =====  =========
   ``u_core_reset.u_sync.q$_DFF_P_``           ``grant_ready`` (out)                               clk_core  4.9    1      8    0    77.5    380.7  -78.9  out 380.0
   ``u_lane0.u_ratematch.block[5]$_DFFE_PP_``  ``u_lane0.u_ratematch.llr_offset[16]$_DFFE_PP_/D``  clk_core  22.6   24     3    3    103.0   725.0  -50.5  none
   ``u_lane0.u_ratematch.block[5]$_DFFE_PP_``  ``u_lane0.u_ratematch.llr_offset[15]$_DFFE_PP_/D``  clk_core  23.1   23     3    3    103.0   710.7  -49.9  none
   ==========================================  ==================================================  ========  =====  =====  ===  ===  ======  =====  =====  =========

.. table:: flat: hold in func at fast

   ================================================================  ===================================================================  ========  =====  =====  ===  ===  ======  ====  ====  ======
   Start                                                             End                                                                  Group     Slack  Logic  Buf  Inv  Launch  Data  Skew  Port
   ================================================================  ===================================================================  ========  =====  =====  ===  ===  ======  ====  ====  ======
   ``u_sc/g_lane[0].u_lane.u_tb_pipe.symbol_offset[282]$_DFFE_PP_``  ``u_sc/g_lane[0].u_lane.u_tb_pipe.symbol_bits[184]$_DFFE_PP_/SI``    clk_core  17.3   0      0    0    37.0    0.0   5.2   none
   ``u_sc/g_lane[2].u_lane.u_tb_pipe.symbol_offset[263]$_DFFE_PP_``  ``u_sc/g_lane[2].u_lane.u_tb_pipe.symbol_offset[137]$_DFFE_PP_/SI``  clk_core  17.3   0      0    0    36.7    0.0   4.1   none
   ``cfg_wdata[28]`` (in)                                            ``u_bridge.u_cfg.link_wdata[28]$_DFFE_PP_/D``                        clk_cfg   17.4   1      2    0    0.0     38.9  7.8   in 0.0
   ================================================================  ===================================================================  ========  =====  =====  ===  ===  ======  ====  ====  ======

Hold at fast in the other modes is no worse than in func: bist 17.3 ps, func_sc_off 17.3 ps, scan_shift 17.3 ps.


Not checked
-----------

The power comes from the one locked workload, simulated by sign-off at the
typical corner, with the memories at the specification's figures. The share
of cell recovery is read from the split by cell kind, not from a run without
it. The working build's runs were repeated by ``make signoff`` on a fresh
clone (run record Make signoff, run 4).
