ECO 1 layout 1: the patched cones on the released databases
============================================================

ECO 1 moves the second DMRS symbol of pos1 to 12 under the new PDSCH bit 6. The
patched RTL was synthesized as the release was, and the cone step compared it
with the release's netlist at each level. It found the registers of the
release plus the new ones, and copied only the cones of the registers that the
patch touches (``eco/rxcfg_sc.registers`` and ``eco/rxcfg.registers``)::

   rxcfg_sc  release registers 8976, patched registers 8982
             registers added 6, registers changed 9
             sinks restructured by synthesis alone 8873
             cone cells copied 271, cone leaves 102
   rxcfg     release registers 5045, patched registers 5047
             registers added 2, registers changed 3
             sinks restructured by synthesis alone 4573
             cone cells copied 87, cone leaves 34

Synthesis of the patched RTL restructured almost every cone of the level,
although their functions did not change, so a structural comparison cannot
show which registers changed. The list of registers comes from the patch, and
the equivalence of each ECO netlist with the patched RTL is what shows that
nothing else changed (run ``signoff-eco1-sc-1`` and ``make eco-equiv``).

Each attempt below took about a minute at both levels, since the incremental
router only draws the nets that the patch touches.

Attempts
--------

#. The first patch tapped the reset and grant-valid inputs on the port's own
   net and wired one copy of a cone cell that synthesis shares between lanes
   to all three lanes. The partition's worst path, from ``rst_sc_n`` to a
   BIST address register of the release, lost 14 ps to the new loads on the
   trunk of the reset tree, and a new flip-flop kept 7.9 ps of hold.
#. A hold repair of the whole design with 15 ps in hand added 221 buffers and
   took setup to +0.020 ns, since the release's own endpoints meet that
   margin only on the release's extraction. The hold repair now buffers the
   new paths alone.
#. Cones are copied once for each lane, and a port is tapped on the last net
   of its buffer tree nearest the lane's registers. Lane 0's read-back path
   at the partition then missed setup by 10 ps through five synthesis-sized
   cells. The new paths' cells now move to a faster threshold flavour, the
   slowest stage first, until 35 ps are left. At the top, the cones' loads on
   the output of ``u_lane0.grant[26]``, an SDFHx1, slowed a path of the
   release to -0.004 ns.
#. Every register output that a cone reads now feeds it through a tap buffer
   placed at the register. Sign-off's structure check then found 14 nets with
   two drivers: a full adder reached through both of its outputs had been
   copied twice.
#. One copy of each cell, and up to 16 threshold swaps a path. Sign-off's
   parasitics check then flagged the 30 nets of the new flip-flops as
   unannotated, because their names were created with bare brackets and the
   DEF read them as bus bits. The new flip-flops now keep escaped brackets,
   as the release's registers do.

Result
------

=================== =========== =========== =========== ===========
figure              rxcfg_sc    rxcfg_sc    rxcfg       rxcfg
                    release     ECO 1       release     ECO 1
=================== =========== =========== =========== ===========
slow setup WNS ns   +0.049      +0.029      +0.051      +0.036
fast hold WNS ns    +0.017      +0.017      +0.018      +0.018
cells added         n/a         367         n/a         121
cells removed       n/a         16          n/a         5
faster flavours     n/a         34          n/a         18
hold buffers        n/a         0           n/a         0
SLVT share          0.059       0.059       0.040       0.040
router violations   0           0           0           0
=================== =========== =========== =========== ===========

The slacks are the flow's own, on its extraction. The added cells are the
copied cone cells, the new flip-flops (six in the partition, two at the top)
and one tap buffer for each register output that the cones read (90 and 32).
The partition's worst path is now a new one, ``rst_sc_n`` to lane 1's
``reg_rdata[6]``, with 29 ps: the reset input's budget leaves it 470 ps, and
every cell on it is already SLVT. Each new flip-flop is the scan twin of its
synthesized cell, clocked and scan-enabled from the leaf of the release
register whose name is nearest, and stitched into that register's chain just
ahead of it.

Not checked here
----------------

The flow's figures stand until sign-off has read the layouts, and the ECO's
own cell and net counts are held as goals there.
