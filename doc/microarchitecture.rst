Hokitika-RXCFG microarchitecture
================================

This page lists the modules and the signals between them. Each module is one
file in ``rtl/`` of the same name. Shared sizes, record layouts and register
offsets are in ``rxcfg_pkg``. All registers are clocked on the rising edge and
reset synchronously by an active-low ``rst_n``.

Module tree
-----------

::

  rxcfg
    rxcfg_reset_sync (core, cfg)
    rxcfg_ingress
    rxcfg_strobe_in
    rxcfg_bridge
      rxcfg_bridge_cfg, rxcfg_bridge_core (rxcfg_sync inside)
    rxcfg_regs
    rxcfg_domain_ctrl
    rxcfg_clock_gate
    rxcfg_lane (lane 0)
    rxcfg_sc (u_sc)
      rxcfg_lane (lanes 1 to 3)
    rxcfg_clamp (one per partition output group)
    rxcfg_east

  rxcfg_lane
    rxcfg_lane_regs
    rxcfg_tb_pipe
      rxcfg_symbol_plan, rxcfg_mcs_table, rxcfg_tbs_table, rxcfg_lifting_size,
      rxcfg_divider
    rxcfg_ratematch
    rxcfg_remap
    rxcfg_bank
      rxcfg_sram_256x64 (4), rxcfg_sram_32x46 (2)
    rxcfg_streamer
    rxcfg_mbist

Lane ports
----------

========================== ===== ==========================================================
signal                     dir   meaning
========================== ===== ==========================================================
``clk``, ``rst_n``         in    lane clock and synchronous logic reset
``grant_valid``            in    a grant is offered (registered in the ingress)
``grant_data[127:0]``      in    the grant record (``grant_t``)
``grant_ready``            out   registered: enabled, not in BIST, a bank free
``strobe_valid``           in    an accepted strobe (from a register in the top)
``strobe_symbol[3:0]``     in
``strobe_slot[3:0]``       in
``dmap_valid``             out   registered
``dmap_data[127:0]``       out   registered
``dscr_valid``             out   registered
``dscr_data[47:0]``        out   registered
``ldpc_valid``             out   registered
``ldpc_data[63:0]``        out   registered
``reg_valid``              in    one-cycle register access request
``reg_write``              in
``reg_addr[7:0]``          in    offset in the lane's window
``reg_wdata[31:0]``        in
``reg_ack``                out   registered, exactly two cycles after ``reg_valid``
``reg_error``              out   registered, with ``reg_ack``
``reg_rdata[31:0]``        out   registered, with ``reg_ack``, 0 otherwise
``lane_available``         out   registered: enabled and not in BIST
``lane_idle``              out   registered: no bank filling, committed or active, no BIST
========================== ===== ==========================================================

A grant is taken at an edge where ``grant_valid`` and ``grant_ready`` are high.
The streamer's first beat leaves the lane's output registers
``LANE_LATENCY`` (5) cycles after a strobe is at the lane's input.

Partition ports
---------------

``rxcfg_sc`` has ``clk_core`` (the gated clock), ``rst_sc_n``,
``scan_en``, ``scan_in[SC_CHAINS-1:0]`` and ``scan_out[SC_CHAINS-1:0]`` (tied
low until scan insertion), and for its three lanes, index i for lane i + 1:

========================================= ===== ========================================
signal                                    dir   meaning
========================================= ===== ========================================
``grant_valid[2:0]``                      in    one-hot, to lane i
``grant_data[58:0]``                      in    shared by the three lanes: the grant
                                                record without its reserved bits
``grant_ready[2:0]``                      out
``strobe_valid``, ``strobe_symbol``,      in    one copy, fanned out to the three lanes
``strobe_slot``
``dmap_valid[2:0]``, ``dmap_data[383:0]`` out   lane i on bits [128i+127:128i]
``dscr_valid[2:0]``, ``dscr_data[143:0]`` out
``ldpc_valid[2:0]``, ``ldpc_data[191:0]`` out
``reg_valid``, ``reg_write``,             in    ``reg_lane`` 0 to 2 selects lane i
``reg_lane[1:0]``, ``reg_addr[7:0]``,
``reg_wdata[31:0]``
``reg_ack``, ``reg_error``,               out   OR of the three lanes' responses
``reg_rdata[31:0]``
``lane_available[2:0]``                   out
``lane_idle[2:0]``                        out
========================================= ===== ========================================

Units inside a lane
-------------------

``rxcfg_lane_regs`` holds the RRC settings (``settings_t``), the enable, the
counters and the BIST control. It answers the register bus, gives the settings
to the lane for the snapshot, and takes event pulses (late, malformed, commit
with its cycle count, totals mismatch) and status (bank states, idle, BIST).

``rxcfg_tb_pipe`` starts on a one-cycle ``start`` with the accepted grant and
the settings snapshot. It gives the symbol plan (``plan_t``) and the 14
closed-form data-RE counts with ``plan_valid``, then the transport-block
results (TBS, C, K, Zc, base graph, N, G, Qm, layers, per-symbol bit offsets and
counts) with ``tb_valid``. It writes the header macro words 0 to 4 and 8 to 21
through ``hdr_we``, ``hdr_addr[4:0]``, ``hdr_wdata[45:0]`` and ends with
``done``. Words 0 to 3 are the TB header, which the LDPC bus carries at symbol
0, and no other macro holds a copy of them.

``rxcfg_ratematch`` starts on ``tb_valid``. It writes the descriptor macro
through ``desc_we``, ``desc_addr[7:0]``, ``desc_wdata[63:0]``: the 14 symbol
descriptors first, then the code-block descriptors, one word a cycle, and ends
with ``done``. It never writes addresses 254 and 255.

``rxcfg_remap`` starts on ``plan_valid``. It writes the RE-map macro through
``remap_we``, ``remap_addr[7:0]``, ``remap_wdata[63:0]``, compares its
per-symbol totals with the closed form, and ends with ``done`` and
``mismatch``.

``rxcfg_bank`` holds the two banks, their states and tags. It routes the three
write ports to the filling bank and the streamer's three read ports to the
active bank, and hands all six macros to the BIST engine while BIST runs. It
applies the slot rules of the specification on each slot-start strobe and
gives the streamer the active bank's presence and tag.

``rxcfg_streamer`` registers the strobe, checks the slot tag, issues the reads
for the symbol and drives the three buses through its output registers. A word
leaves the lane three cycles after its read (macro read, pairing, output), so
the reads of the first beats go out together, two cycles after the strobe is at
the lane's input. The table gives the reads of a burst at symbol 0, by cycle
after that strobe.

====== ============ ========================== ===================================
cycle  RE map       header macro               descriptor macro
====== ============ ========================== ===================================
2      word 0       seed (word 4)              symbol descriptor
3      word 1       symbol offset (word 8 + l) none
4 to 7 words 2 to 5 TB header words 0 to 3     none
8      word 6       none                       first code block not sent yet
====== ============ ========================== ===================================

The LDPC pairing stage takes TB header words from the header macro in place of
descriptor data and adds their kind and index, so the LDPC bus sends the symbol
descriptor at cycle 5, idles at cycle 6, sends the header words at cycles 7 to
10 and code blocks from cycle 11. At every other symbol the header macro is read
at cycles 2 and 3 only, and the code-block reads follow the symbol descriptor
at cycle 3.

``rxcfg_mbist`` runs March C- over the six macros when started and reports done
and a fail bit for each macro.

Unit ports
----------

Every unit has ``clk`` and ``rst_n``. ``start`` is a one-cycle pulse from the
lane. ``done`` and the ``*_valid`` results are levels that hold until the next
``start`` and clear on reset. Arrays are packed, index l for symbol l.

``rxcfg_tb_pipe``

===================================== ===== ================================================
signal                                dir   meaning
===================================== ===== ================================================
``start``                             in    grant accepted and well formed
``grant`` (``grant_t``)               in    held by the lane until the next start
``settings`` (``settings_t``)         in    the snapshot, held likewise
``plan_valid``                        out
``plan`` (``plan_t``)                 out
``no_data``                           out   ``N'_RE`` is 0 or less, valid with ``plan_valid``
``symbol_res[13:0][11:0]``            out   closed-form data REs, valid with ``plan_valid``
``tb_valid``                          out
``tbs[20:0]``                         out
``cb_count[7:0]``                     out   C
``cb_size[13:0]``                     out   K
``zc[8:0]``                           out
``bg2``                               out   base graph 2
``n_full[14:0]``                      out   N, 66 Zc or 50 Zc
``g_bits[20:0]``                      out   G
``symbol_offset[13:0][20:0]``         out   bit offset of each symbol
``symbol_bits[13:0][20:0]``           out   bit count of each symbol
``c_init[30:0]``                      out
``hdr_we``, ``hdr_addr[4:0]``,        out   header macro writes
``hdr_wdata[45:0]``
``done``                              out   all header words written
===================================== ===== ================================================

``rxcfg_ratematch`` takes ``start`` (the lane's pulse on the rise of
``tb_valid``), ``grant``, ``settings``, ``plan``, ``symbol_res`` and, by the
same names, the ``tb_valid`` results ``cb_count``, ``zc``, ``bg2``, ``n_full``,
``symbol_offset``, ``symbol_bits`` and ``c_init``. It gives ``desc_we``,
``desc_addr[7:0]``, ``desc_wdata[63:0]`` and ``done``. TBS, K and G go only to
the header macro.

``rxcfg_remap`` takes ``start`` (the lane's pulse on the rise of
``plan_valid``), ``grant``, ``plan`` and ``symbol_res``, and gives
``remap_we``, ``remap_addr[7:0]``, ``remap_wdata[63:0]``, ``done`` and
``mismatch`` (valid with ``done``).

``rxcfg_divider`` is the shared iterative divider: ``start``, ``numerator``,
``denominator``, then ``busy``, a one-cycle ``done``, ``quotient`` and
``remainder``, one quotient bit a cycle.

Macro wrappers
--------------

``rxcfg_sram_256x64`` and ``rxcfg_sram_32x46`` have the ports ``clk``, ``ce``,
``we``, ``addr``, ``wdata``, ``rdata`` for the lane, ``bist_select``,
``bist_ce``, ``bist_we``, ``bist_addr``, ``bist_wdata`` for the BIST engine, and
instantiate the kit macro as ``u_macro``. The read data is valid in the cycle
after the address. ``ce`` is low whenever the macro is not used.

1.2 GHz grade
-------------

The grade's RTL is release 1.3's with one patch that cuts the paths too long
for 833 ps. The module tree is unchanged. Two signals change between modules.
``rxcfg_ingress`` takes ``rst_core_n`` in place of the core port reset and
synchronizes it itself, so that ``grant_ready``'s port reset comes from a
register next to the link. ``rxcfg_bridge`` gives ``bus_load`` to
``rxcfg_regs``, high in the cycle before ``bus_valid``, and the register block
takes ``bus_addr`` into a register of its own on it.

===================== ======================================== ====================================
module                registers added                          cycles
===================== ======================================== ====================================
``rxcfg_tb_pipe``     ``bits_factor`` (Qm * v / 2) and         ``rate_factor`` 4 after the grant,
                      ``rate_even`` and ``rate_odd`` in place  was 3
                      of ``rate_qm``
``rxcfg_tb_pipe``     ``multiplicand_three``, loaded in        one more, ``TRIPLE`` before
                      ``TRIPLE``                               ``MULTIPLY``
``rxcfg_tb_pipe``     ``leading_one`` and ``leading_index``,   one more, ``INDEX`` before ``ROUND``
                      loaded in ``INDEX``
``rxcfg_tb_pipe``     ``search_entry`` in place of             none, one probe a cycle
                      ``search_probe``
``rxcfg_tb_pipe``     ``bits_even`` and ``bits_odd`` in place  none
                      of ``res_qm``
``rxcfg_divider``     none, the quotient bit comes from        one more step, n + 1 for an n-bit
                      ``partial``                              numerator
``rxcfg_ratematch``   ``product_carry``                        one more when a carry is left after
                                                               the last multiplier bit
``rxcfg_ratematch``   ``block_long``                           none
``rxcfg_streamer``    ``symbol_end_low`` (6 bits)              none
``rxcfg_bank``        ``tag_next`` (4 bits a bank)             none
``rxcfg_ingress``     ``u_sync``, two stages; ``ready_reg``    none, same edges as the core's
                      loads the port reset                     synchronizer; ``grant_ready`` low
                                                               one edge longer only where the two
                                                               resolve a cycle apart
``rxcfg_regs``        ``address`` (12 bits)                    none
``rxcfg_bridge_core`` none                                     refusal window 12, was 9
===================== ======================================== ====================================

The divider keeps its ports. A division now runs for ``NUMERATOR_WIDTH + 1``
steps, and ``done`` comes one cycle later. The rate matcher's multiplier is
busy while multiplier bits remain or a carry is held, and the sequence already
waits on ``multiply_busy``, so the extra cycle needs no change there.

In ``rxcfg_bridge_core`` the window is ``START_CYCLES`` 12, with
``START_LAST`` 11 as the count at which a pending request is refused. The
window is sized for a request that the port passes on 7.5 ns after it rises
and that the link delays by one core period, 8.333 ns at 833 ps, which the
request synchronizer shows in the eleventh cycle, or in the twelfth where it
takes one cycle longer to resolve. The assertion ``a_window`` follows the parameter.
The port half, ``rxcfg_bridge_cfg``, and both synchronizers are release
1.3's.
