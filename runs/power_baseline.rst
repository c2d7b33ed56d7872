Power baseline of release 1.1, and the enables of release 1.2
=============================================================

Release 1.1 draws 53.47 mW on the workload, of which the partition draws
36.99 mW. Half of that is the 24 memories, which sign-off counts at the
specification's figures. Nearly all of the rest is the clock. The flip-flops
take 17.5 mW and the clock tree 8.1 mW, while the datapath, the enable
multiplexers and the repeaters together take under 1.4 mW. Release 1.2 gates
the enable registers, and on the same workload 91% of the gated flip-flops
see their enable high in fewer than one cycle in ten. We estimate that the
gates of release 1.2 save about 9.5 mW.

The split comes from ``scripts/power_breakdown.py`` (``make power-baseline``),
run on the sign-off runs ``rxcfg_sc-eco1`` and ``rxcfg-eco1`` of
``make-signoff-3`` (``build/signoff/``) and on the ECO netlists that they
judged. Its tables are in ``build/power/rxcfg_sc-eco1.txt`` and
``build/power/rxcfg-eco1.txt``. The enable shares come from ``make
power-enables`` and ``make power-enables-all`` (``build/power/enables/`` and
``build/power/all_enables/``). The rules are in ``tools/power.mk``.

Report figures
--------------

======================== ============= ==========
figure (mW)              rxcfg_sc-eco1 rxcfg-eco1
======================== ============= ==========
power_mw                 36.99         53.47
internal_power_mw        13.18         7.49
switching_power_mw       3.96          2.36
leakage_power_mw         0.05          0.03
clock_power_mw           5.36          2.77
sequential_power_mw      11.16         6.36
combinational_power_mw   0.64          0.73
macro_power_mw           19.83         43.60
======================== ============= ==========

Sign-off adds the instance powers of ``power/instances.tsv`` (17.19 mW in the
partition, 9.87 mW at the top) to the memories at 1.4 mW for each
fakeram_256x64 and 0.5 mW for each fakeram_32x46 (19.80 mW for the
partition's 18, 6.60 mW for the top's 6). The top also adds the partition's
own run. Note that the top's ``macro_power_mw`` (43.60 mW) holds the
partition's 36.99 mW as well as its memories, so it is not the memory share.
The script rebuilds ``power_mw`` of both levels from these parts to 0.1 uW.

By unit
-------

=========================== ===== ==== ============================================
unit                        mW    %    note
=========================== ===== ==== ============================================
lane 1 (``g_lane[0]``)      5.87  15.9 partition
lane 2 (``g_lane[1]``)      5.69  15.4 partition
lane 3 (``g_lane[2]``)      5.60  15.1 partition
partition's read-back       0.00  0.0  86 gates of ``reg_rdata`` and ``reg_ack``
partition's memories        19.83 53.6 19.80 by the specification, 0.03 at the pins
**partition**               36.99 100  ``rxcfg_sc-eco1``
lane 0 (``u_lane0``)        5.68  10.6 top
east strip (``u_east``)     2.34  4.4  top
south band                  1.81  3.4  register port, bridge, domain controller,
                                       ingress, strobe and the reset synchronizers
clamps (``u_clamp_*``)      0.03  0.1  top
top's memories              6.61  12.4 6.60 by the specification
partition (``u_sc``)        36.99 69.2 its own run
**top**                     53.47 100  ``rxcfg-eco1``
=========================== ===== ==== ============================================

A cell whose name carries its unit is counted there. The cells that the
layout named (buffers, repair and hold cells, the clock tree) and the gates
that synthesis named by number are counted with the unit of the cells they
drive, followed forward to the first named cell or port. Cells that reach no
unit that way take the unit of their drivers. Eleven buffers on the scan
inputs to the partition are left unassigned at 0.00 mW, and the tap and fill
cells draw nothing. The four lanes are within 5% of each other.

By cell kind
------------

================================== ======== ========== =========== =====
cell kind (mW)                     rxcfg_sc rxcfg, own both levels %
================================== ======== ========== =========== =====
flip-flops                         11.16    6.36       17.52       32.8
clock tree buffers and inverters   5.36     2.77       8.13        15.2
clock gates                        0.00     0.00       0.00        0.0
enable multiplexers                0.02     0.01       0.03        0.1
datapath gates                     0.38     0.14       0.52        1.0
data buffers (hold, repair, ports) 0.25     0.11       0.36        0.7
east strip repeaters               0.00     0.48       0.48        0.9
tie and spare cells                0.00     0.00       0.00        0.0
memories                           19.83    6.61       26.44       49.5
**total**                          36.99    16.48      53.47       100
================================== ======== ========== =========== =====

The column "rxcfg, own" is the top without its partition instance, so the
last column adds both levels once. The kinds are found as follows:

- The clock tree is every buffer and inverter reached from ``clk_core`` and
  ``clk_cfg``, and from the output of every clock gate, through buffers and
  inverters alone (370 cells in the partition, 178 at the top). It comes out
  equal to sign-off's ``clock_power_mw``, and the flip-flops equal
  ``sequential_power_mw``.
- The only clock gate of release 1.1 is the partition's own
  (``u_sc_clock_gate.u_icg``, 1.35 uW).
- An enable multiplexer is the cell that drives D of a flip-flop whose
  synthesized name has an enable (``$_DFFE_``, ``$_SDFFE_``), when its
  inputs include that flip-flop's own QN, or QN through one inverter.
  Buffers between that cell and D, and on the way back from QN, are passed
  over. This finds 5,134 of the partition's 5,601 enable flip-flops (127 of
  them behind hold buffers) and 2,331 of the top's 2,720. In the other 856
  the feedback runs through more logic than one inverter (dividers and
  counters such as ``u_reference_divider.quotient`` and ``u_ratematch.n_cb``),
  so their multiplexers are counted as datapath gates.
- East strip repeaters are the buffers of the east strip, by name or because
  they drive its cells or the east buses. Tie cells are TIEHI and TIELO.
  Release 1.1 has no spare cells.

Nearly all of a flip-flop's power is its clock pin. A register that never
changes in the workload (``u_reference_divider.quotient``, whose QN never
toggles in sign-off's ``activity.tcl``) draws 1.252 uW a bit, and a counter
that changes in a third of the cycles (``commit_cycles``) draws 1.254 uW. Its
share of the clock net's switching, which sign-off books on the net's driver,
adds about 0.31 uW. The multiplexers draw almost nothing because their inputs
seldom change. So gating saves power at the flip-flops' clock pins and on the
clock nets, and removing the multiplexer adds little to it.

Flip-flops by register kind
---------------------------

From the synthesized netlists ``build/eco1/rxcfg_sc/synth/synth.v`` and
``build/eco1/rxcfg/synth/synth.v``, by the register kind in each name:

===================== ========== ====== ========== ===== ======
unit                  enable and enable sync reset plain total
                      sync reset
===================== ========== ====== ========== ===== ======
each of lanes 1 to 3  187        1,680  378        749   2,994
lane 0                187        1,680  378        749   2,994
east strip            0          0      12         960   972
south band            52         801    137        91    1,081
**total**             800        7,521  1,661      4,047 14,029
===================== ========== ====== ========== ===== ======

The partition holds 8,982 of these and the top 5,047. The 800 registers with
both a synchronous reset and an enable are those that release 1.2 keeps
ungated (the first reason of ``flow/lp/gating_except.txt``).

Enable activity on the workload
-------------------------------

``make power-enables`` runs the workload test of the patched testbench
(``+test=workload``, the vectors of ``tests/cases/vectors/workload``) in the
simulator on release 1.2's synthesized netlists of both levels
(``build/lp/*/synth/synth.v``, whose checksums are in
``build/power/enables/inputs.txt``), with the kit's cell models and no
timing. The bench passes on them with the release's figures (commit 265
cycles, strobe latency 8 cycles). A probe module beside the testbench counts,
at each of the 345 gates that drive registers, the rising edges at its clock
pin and at its gated output. Their ratio is the share of the gate's cycles in
which the gate's latch passed the enable. The scan enable of the gates was low
in every cycle. The partition's gates saw 4,966 cycles and the top's 5,036,
which are sign-off's own counts of the same test within one cycle. The counts
cover the whole test, bring-up included, as sign-off's activity does. Two runs
gave the same table to the last digit.

=========== ===== ========== ===== ==========
enable high gates flip-flops share saving, mW
=========== ===== ========== ===== ==========
under 10%   316   6,176      91.2% 8.90
10 to 50%   25    497        7.3%  0.58
50 to 90%   2     59         0.9%  0.01
over 90%    2     43         0.6%  -0.00
**all**     345   6,775      100%  9.48
=========== ===== ========== ===== ==========

The flip-flop-weighted mean is 2.2% in the partition (247 gates, 4,782
flip-flops) and 6.4% at the top (98 gates, 1,993 flip-flops). Every gate is
listed in ``build/power/enables/enables.txt``, and the saving is explained
below. The groups that are almost always enabled lie in the south band:

================================================================= ==== =========== ==========
gate at the top                                                   bits enable high saving, uW
================================================================= ==== =========== ==========
``clockgate$_6`` (``u_regs.sc_reg_addr``, ``sc_reg_lane`` and 1)  22   98.2%       -1.0
``clockgate$_7`` (``u_regs.sc_reg_wdata``, ``sc_reg_write``)      21   98.2%       -1.1
``clockgate$_12`` and ``$_13`` (``u_ingress.tail``)               59   84.7%       +11.0
================================================================= ==== =========== ==========

The rest are seldom enabled. The per-grant registers of the lanes (such as
``u_tb_pipe.symbol_bits``, ``cb_size``, ``k_prime`` and ``u_ingress.head``)
load once a grant, in 6 of about 5,000 cycles (0.12%). Eighteen gates never
opened at all, among them ``u_tb_pipe.u_reference_divider`` and
``u_tb_pipe.search_best`` in every lane and two of the four gates of
``u_ingress.tail``. Sign-off's activity agrees, since those flip-flops' QN
never toggles in ``activity.tcl``. The busiest lane groups are
``commit_cycles`` (31.8%), the remap counters (30.5%) and
``u_streamer.remap_low`` (15.2%).

Registers that release 1.2 leaves ungated
-----------------------------------------

The excluded registers and the small sets keep their multiplexers, so they
have no enable net of their own. ``make power-enables-all`` measures them on
a second netlist, made by release 1.2's synthesis with one bit a gate and no
exclusions (``build/power/all_enables_build/``), which only this measurement
uses. The bench passes on it too, and its enables are the same RTL
expressions. All 6,751 registers that both netlists gate show the same enable
share within 0.5 points. The 816 registers that only the second netlist gates
are in ``build/power/all_enables/enables.txt``:

=================================================================== ========== ========= ==========
registers                                                           flip-flops mean high saving, mW
=================================================================== ========== ========= ==========
listed in ``gating_except.txt``                                     696        6.3%      0.86
of these, the lanes' ``u_regs.settings`` and ``max_commit_cycles``  364        0.35%     0.53
of these, ``u_remap.u_pack``                                        126        27%       0.13
of these, ``u_bridge``                                              82         2.7%      0.05
of these, the rest (lane and streamer states)                       124        4.9%      0.16
sets under 8 bits                                                   120        0.1%      0.14
=================================================================== ========== ========= ==========

Synthesis gated no register of ``u_domain`` in either netlist. For 730 enable
registers (249 in the partition and 481 at the top, such as 177 bits of
``u_ingress.head`` and the streamer's read addresses) neither netlist has a
gate, because synthesis found the set too small or the enable too late, so
their share was not measured.

What it means for clock gating
------------------------------

The saving of a gated register is estimated from release 1.1's own instance
powers. It is the internal power of its flip-flop plus its share of the clock
net's switching, times the share of cycles with the enable low, plus the
power of its multiplexer. From each gate we subtract 1.35 uW, the power of
the partition's own gate in ``rxcfg-eco1`` with its enable high throughout
(the kit gives ICGx4 the same clock-pin energy as that ICGx1 within 1%), and
one more load on the clock net. The estimate leaves out the smaller clock
tree above the gates, the copies of gates that the tree builder may make, new
hold buffers and glitches on the enables.

================================================ ========== ==========
measure                                          flip-flops saving, mW
================================================ ========== ==========
release 1.2 as synthesized (345 gates)           6,775      9.48
take the two gates at 98% off again              43         0.00
also gate the lanes' settings registers          364        0.53
also gate the rest of the list that was measured 332        0.33
also gate the sets under 8 bits                  120        0.14
================================================ ========== ==========

Of release 1.2's 9.48 mW, 6.75 mW is in the partition. With its gates the
partition would draw about 30.2 mW and the top about 44.0 mW, which is 18%
less. The memories (26.4 mW) do not change and become 60% of the block.

We would gate as release 1.2 does. Every group under 50% pays for its gate
many times over. The two register-port gates at 98% (``u_regs.sc_reg_*``)
save nothing, and they can go onto the exclusion list, but either choice is
worth under 2 uW. ``u_ingress.tail`` at 85% still gains about 11 uW and can
stay gated. The largest item given up is the lanes' settings registers
(0.53 mW). Their synchronous reset keeps them out today, for the timing reason
in ``gating_except.txt``, so they are worth another look only if that reset
path gains the margin a gate needs.

The plan of the measures
------------------------

=========================== ============================================ ===============
measure                     what the baseline shows                      expected saving
=========================== ============================================ ===============
clock gating in synthesis   91% of the gated flip-flops are enabled in   9.5 mW
                            under one cycle in ten; 17.5 mW of the block
                            is flip-flops and 8.1 mW clock tree
the tree with the gates     the branches behind a gate toggle only while in the 9.5 mW
                            it is open; the gates are copied to their
                            sinks, which costs about 1.35 uW a copy
cell recovery after routing datapath, data buffers, repeaters and        0.1 to 0.2 mW
                            multiplexers draw 1.39 mW in all, and
                            leakage 0.08 mW
spare cells                 about 700 gates and ties at RVT              costs under
                                                                         1 uW of leakage
=========================== ============================================ ===============

Threshold swaps are no lever here, since leakage is 0.08 mW of the block. The
gating alone should bring the partition from 36.99 mW to about 30.2 mW and the
top from 53.47 mW to about 44.0 mW, inside the goals of 33.5 mW and 48.0 mW.

Not checked
-----------

The saving is an estimate until release 1.2 is laid out and signed off, and
its power figures should then be compared with the table above. The shares
come from one workload and a simulation without delays. The 730 registers
without a gate in either netlist, and ``u_domain``, were not measured. Memory
power rests on the specification's figures.
