Integration notes
=================

Hokitika-RXCFG sits between the DCI decoder and the PDSCH receive chain. Grants
enter on the west edge, the demapper, descrambler and LDPC decoder take the
three buses on the east edge, and the control processor reaches the registers
on the south edge. The block is 266.98 um by 133.38 um and has no pin on the
north edge. This page lists what the chip around the block must provide. Bus
formats and registers are in the Hokitika-RXCFG interface specification, and
what the block computes is in the Hokitika-RXCFG specification.

Release 1.3.1
-------------

Release 1.3.1 is release 1.3 with three function fixes (specification, release
1.3.1), laid out anew at both levels at 952 ps. For chip integration it
replaces release 1.3 as a drop-in: the pins, their order, the outline, the M8
and M9 grid, the bump map and the register map are release 1.3's, REVISION
still reads 0x0103, and every count that the specifications fix at the ports
is unchanged.

What changes for the chip:

- Same-slot order. Of two grants committed for one slot, the one committed
  first streams, also after a bank has been freed as passed and filled again.
- Short resets. A core or register-port reset of the minimum two periods that
  the first synchronizer stage samples low at one edge only no longer lets the
  grant link or the register port complete a transfer at the edge at which the
  logic captures reset, and no assertion of the RTL fires on it, so a
  chip-level simulation with such a reset runs on.
- Every view is written again from the new layouts. ``make fix-handoff`` fills
  ``build/fix/handoff/`` with the same views as ``make handoff`` does, and
  ``make fix-handoff-check`` reads them back. A chip that took release 1.3
  replaces all of them but the UPF, which is unchanged.
- The functional modes of the hand-off constraints leave the BIST selects
  free (specification, modes), so chip-level timing also sees the paths from
  each select into its lane's macros and status, which release 1.3's
  constraints held constant.
- The power on the workload at 1.05 GHz: 30.76 mW for the partition and
  44.64 mW for the block, against goals of 33.5 and 48.0 mW, and drops of
  VDD_AO 0.85%, VDD_SC 0.74% at the top and 0.13% in the partition, VSS 0.80%
  and 0.15% (run ``make-signoff-10``). These rest on the memories' typical
  views and are estimates.

The 1.2 GHz grade
-----------------

The 1.2 GHz grade is release 1.3.1 with ``clk_core`` at 833 ps (1.20 GHz), met
at the slow corner (SS, 0.63 V, 100 C). It computes exactly what release 1.3.1
computes, and for chip integration it replaces release 1.3 as a drop-in. The
pins, their order, the outline, the M8 and M9 grid, the bump map and the
register map are release 1.3's, REVISION still reads 0x0103, and the
partition's abstract has the same pins and outline. Inside, a few long paths
are cut by registers and both levels are laid out anew (specification, the
1.2 GHz grade). The counts that the specifications fix at the ports are
unchanged, but commits and the lane acceptance of queued grants can come a
few cycles later.

What changes for the chip:

- The core clock. ``clk_core`` runs at 833 ps with release 1.3's
  uncertainties, ``clk_cfg`` stays at 2.5 ns, and both run at 10 ns in scan
  shift. The port budgets are release 1.3's.
- Every view is written again from the grade's layouts. ``make grade-handoff``
  fills ``build/grade/handoff/`` with the same views as ``make handoff`` does,
  with the timing views at 833 ps, and ``make grade-handoff-check`` reads them
  back. A chip that took release 1.3 replaces all of them but the UPF, which is
  unchanged.
- The register port's reset times that follow from the core period. The core
  domain refuses a pending request for twelve core cycles after a core reset
  instead of nine, a request is performed normally from 6.7 ns after
  ``rst_core_n`` rises instead of 5.5 ns, and a core reset that falls less
  than 4.1 ns after ``cfg_req`` rises, 4 ns in release 1.3, refuses the request
  (interface specification, resets during an access).
- Grant timing inside the block. The grant port takes every record at the
  same edge as in release 1.3, and a grant for an idle lane reaches it 3
  cycles later as before. A lane commits a grant up to 7 cycles later, since
  the rate matcher starts 2 cycles later and takes up to 5 more, and a grant
  dropped on its plan holds the lane 2 cycles longer. A grant that waits in
  the queue leaves it as much later as the grant ahead of it finished, so the
  shifts add up while the queue stays occupied. An upstream that sends grants
  close to their slot must leave that margin before the slot-start strobe, or
  the grant is counted late, and one that paces grants to a lane by release
  1.3's exact cycles can find the queue full where release 1.3 had drained
  it. In testbench runs ``basic``, ``tables`` and ``basic +vectors=r1`` at
  833 ps, lane acceptances came up to 5 cycles later, with identical port
  traces (record ``port-cycles-1``).
- ``grant_ready`` around a core reset. Its port reset comes from a
  synchronizer next to the link, and the link register is set only an edge
  after that reset ends, so the link takes no record while the logic behind
  it captures reset, also where the two synchronizers resolve an edge of
  ``rst_core_n`` a cycle apart (``make grade-reset-skew``).
- The scan chains keep their ports, clocks and domains, and their lengths
  follow from the grade's flip-flop counts (see Test).
- The power on the workload at 1.2 GHz: 31.95 mW for the partition and
  47.23 mW for the block, against goals of 35.5 and 51.1 mW (specification,
  the 1.2 GHz grade; run ``make-signoff-10``).
  The drops at the workload are VDD_AO 1.04%, VDD_SC 0.77% at the top and
  0.15% in the partition, VSS 0.83% and 0.14%. These rest on the memories'
  typical views and are estimates, as for release 1.3.

Release 1.3 is still built and signed off by ``make signoff-1.3``, and
``make signoff`` builds and signs off release 1.3.1 and the grade.

Release 1.3
-----------

Release 1.3 is a metal-only change of release 1.2. It keeps release 1.2's
base layers, every cell in its place, the clock tree, the pins, their order,
the outline, and every layer from V4 up, so only the masks of M1 to M4 and
V1 to V3 are made again at both levels. Its function adds two things, both
built from release 1.2's spare gates:

- LDPC decoder bus, code-block word: bit 58 is 1 on the grant's first code
  block (code block 0) and 0 on every other, on every lane. A grant with one
  code block sets bits 57 and 58. Symbol words and TB header words are
  unchanged.
- Global register REVISION at offset 0x06 reads 0x0103 (major 1, minor 3)
  without ``cfg_error``, and a write to it is ignored without error. In
  releases 1.0 to 1.2 the offset is unmapped, so software that reads 0x0103
  without an error knows that bit 58 is present. Offset 0x07 stays unmapped.

What changes for the chip:

- The masks of M1 to M4 and V1 to V3 of both levels, and nothing above or
  below them. The ports, pins, outline, M8 and M9 grid and bump map are
  release 1.2's, and so is the partition's abstract.
- The timing views and parasitics, written again from release 1.3's layouts
  into ``build/eco2/handoff/`` and read back by ``make eco2-handoff-check``.
  No port's path was touched, so the ports' timing is that of release 1.2
  within the noise of extraction.
- The power intent is unchanged. 57 spare gates are now in use (24 in the
  partition, 33 at the top) and 583 are left (the floorplan document, spare
  map of release 1.3).

Release 1.2
-----------

Release 1.2 has the function of release 1.1 and draws less power. It is laid
out anew on new base layers: synthesis gates the enable registers with the
kit's clock gate, the clock tree is built with the gates in it, spare gates
are placed for later fixes in metal, and the routed layouts get a round of
cell recovery. For chip integration it is a drop-in replacement of release
1.1. The pins, their order, the outline, the M8 and M9 grid and the bump map
are release 1.1's, and the partition's abstract has the same pins and
outline. Every other view is written again from release 1.2's layouts:
``make lp-handoff`` fills ``build/lp/handoff/`` with the same views as ``make
handoff`` does for release 1.0, and a chip that took release 1.1 replaces all
of them but the UPF, which is unchanged.

What changes for the chip:

- The timing views. The partition's insertion delay is about 70 ps longer
  (0.41 ns at the slow corner), and the top's registers are clocked about
  70 ps later, so the port budgets, which follow the mean clock arrival, hold
  as in release 1.1.
- The power views and figures. On the workload the block draws about 20%
  less logic power than release 1.1 (run record Sign-off of release 1.2).
- The scan chains keep their ports, clocks and domains. Every clock gate
  opens while ``scan_en`` is 1, so all flip-flops shift. In capture, a gated
  flip-flop loads only while its gate's enable is high, as it does in
  functional mode.
- Spare gates sit in every region of both levels (the floorplan document,
  spare cells). They are combinational, with their inputs tied and their
  outputs open, and a netlist reader sees them as unloaded cells named
  ``spare_*``.

Release 1.1
-----------

Release 1.1 is release 1.0 with ECO 1. It adds one lane setting, bit 6 of the
lane register PDSCH (``lte_crs_alt``), which moves the second DMRS symbol of
pos1 with l0 = 3 from symbol 11 to 12 for a carrier that shares its spectrum
with LTE (interface specification, lane registers; specification, symbol
plan). The bit resets to 0, so software written for release 1.0 runs
unchanged. Software tells the releases apart by writing bit 6 and reading it
back, since release 1.0 reads it as 0.

The change was made as an ECO on the released layouts of both levels. The
pins, their order, the outline, the place of every cell of release 1.0, the
clock tree and the M8 and M9 grid are those of release 1.0, and the
partition's abstract has the same pins and outline. Every other view is
written again from the ECO's layouts: ``make eco-handoff`` fills
``build/eco1/handoff/`` with the same views as ``make handoff`` does for
release 1.0, and a chip that took release 1.0 replaces all of them but the
UPF, which is unchanged. The tables below hold for both releases unless they
say otherwise.

Pins
----

Every pin sits on the die edge. Horizontal pins use M4 and M6 and vertical pins
M5. Positions are those of the routed top (run ``top-layout-3``), measured
along the edge from the south-west corner.

====== ============================================= ================== ======
edge   ports                                         position (um)      layers
====== ============================================= ================== ======
west   ``grant_valid``, ``grant_data``,               y 113.5 to 131.3   M4, M6
       ``grant_ready``, ``strobe_valid``,
       ``strobe_symbol``, ``strobe_slot``
east   ``dmap_*``, ``dscr_*``, ``ldpc_*`` of lane 0   y 2.0 to 17.1      M4, M6
east   ``dmap_*``, ``dscr_*``, ``ldpc_*`` of lanes    y 17.2 to 130.3    M4, M6
       1 to 3
south  ``clk_core``, ``clk_cfg``, ``rst_core_n``,     x 119.7 to 129.5   M5
       ``rst_cfg_n``, ``cfg_*``, ``test_mode``
south  ``scan_en``                                   x 237.4            M5
south  ``scan_in[17:0]``                             x 2.0 to 264.9     M5
south  ``scan_out[17:0]``                            x 95.0 to 154.7    M5
====== ============================================= ================== ======

The bus bits of lanes 1 to 3 are interleaved along the east edge in the order of
the partition's own pins, so that no two of them cross inside the block. The
receive chain should therefore take each bit where it lies and not expect a lane
to occupy a stretch of its own. Lane 0's bits take the south end of the edge.

Power
-----

The block has three supplies: VDD_AO for lane 0 and all always-on logic, VDD_SC
for lanes 1 to 3, and a shared VSS. All three are brought in through 18 bumps
on M9, each a 14 um footprint on a 50 um grid centred on the die. A bump feeds
every M9 strap of its net that runs under it, which is two or three straps.
The top has no supply pins of its own.

========== ======= ======= ======== ======== ======== ========
y (um)     x 8.49  x 58.49 x 108.49 x 158.49 x 208.49 x 258.49
========== ======= ======= ======== ======== ======== ========
116.69     VDD_AO  VSS     VDD_SC   VSS      VDD_SC   VSS
66.69      VSS     VDD_AO  VSS      VDD_SC   VSS      VDD_AO
16.69      VDD_AO  VSS     VDD_SC   VDD_SC   VDD_SC   VSS
========== ======= ======= ======== ======== ======== ========

======== ====== ============== =====================================
rail     bumps  M9 feed points  region under the bumps
======== ====== ============== =====================================
VDD_AO   4      11             west column (3), east strip (1)
VDD_SC   6      16             partition
VSS      8      22             partition (3), west column (3), east
                                strip (2)
======== ====== ============== =====================================

The columns at x = 8.49 and 58.49 um lie over lane 0's column, the three middle
columns over the partition and the last over the east strip. The south band,
which holds the register port and the domain controller, has no bump of its
own and is fed along its straps from the west column.

The specification allows a static drop of 3% on each rail at 1.25 times the peak
load, shared as 1.9% for the top's grid and 0.5% for the partition's at the
peak load. The figures of the released layouts are those of the run ``ir-2``
in the run table. The analysis takes the bumps as ideal sources, so the
package's own drop comes on top of these figures.

Power sequencing
^^^^^^^^^^^^^^^^

VDD_SC is switched outside the block, by the PMIC under software control. The
block has no power switch and never drives the PMIC. VDD_AO must be up whenever
VDD_SC is, and a core reset leaves the partition off.

The domain controller runs on ``clk_core``. Counted from the clock edge E that
takes the power-up command, and from the edge D at which a drain ends:

============ ======== =========================================================
sequence     edge     event
============ ======== =========================================================
power-up     E        partition clock opens, partition reset held
power-up     E + 16   clamps released, after 16 partition clock edges in reset
power-up     E + 17   partition reset released
power-up     E + 19   DOMAIN_STATE reads on (2)
power-down   D        partition reset asserted
power-down   D + 2    clamps active
power-down   D + 3    partition clock gated, DOMAIN_STATE reads off (0)
============ ======== =========================================================

Power-up:

#. Raise VDD_SC and wait for the PMIC's good indication.
#. Write 1 to ``DOMAIN_CMD`` and poll ``DOMAIN_STATE`` until it reads on (2).
#. Write the settings of lanes 1 to 3 and then set their enables. Their lane
   registers came back reset, so every enable reads 0.

Power-down:

#. Write 2 to ``DOMAIN_CMD``. Lanes 1 to 3 stop taking grants at once, and their
   queued grants are dropped and counted.
#. Poll ``DOMAIN_STATE`` until it reads off (0). The drain lasts until the
   lanes are idle or ``DRAIN_TIMEOUT`` cycles have passed (65,535 after
   reset), and until no register access to the partition is outstanding. A lane
   with an active bank becomes idle only at the next slot-start strobe, which
   frees that bank.
#. Lower VDD_SC.

While the partition is off, all 782 of its outputs are clamped to 0 and its
inputs are held static by the always-on logic. Register accesses to lanes 1 to
3 complete with ``cfg_error``. Lane 0 takes grants and streams as before.

Clocks and resets
-----------------

============ ============ ======================= ============= ===========
clock        period       pins timed on it        uncertainty   scan shift
============ ============ ======================= ============= ===========
``clk_core`` 952 ps       grant link, strobe,     30 ps setup,  10 ns
             (1.05 GHz)   east buses              8 ps hold
``clk_cfg``  2.5 ns       register port           75 ps setup,  10 ns
             (400 MHz)                            8 ps hold
============ ============ ======================= ============= ===========

The two clocks are asynchronous, and no other clock exists. The clock tree of
``clk_core`` reaches the top's registers about 0.44 ns after the pin at the
slow corner. Each reset is synchronized inside the block, so it may be asserted
and released at any time, but it must stay low for at least two cycles of its
own clock, and that clock must run meanwhile. ``clk_cfg`` may stop between
register accesses, while ``cfg_req`` and ``cfg_ack`` are both low.

A core reset clears the domain controller, which turns the partition off: the
clamps are set, its reset is asserted and its clock is gated. Software must
power the partition up again after every core reset.

Port budgets
^^^^^^^^^^^^

The block is timed as if the logic outside took the delays below, counted from
the mean arrival of the port's clock at the block's registers. Each input is
driven by a ``BUFx2`` and each output drives 5 fF.

=================================== ========= =========== ============
ports                               clock     input (ps)  output (ps)
=================================== ========= =========== ============
``grant_valid``, ``grant_data``,    clk_core  380         380
``grant_ready``
``strobe_*``                        clk_core  430
``dmap_*``, ``dscr_*``, ``ldpc_*``  clk_core              475
``cfg_*``                           clk_cfg   1,250       1,250
every port in scan shift            its chain 2,500       2,500
=================================== ========= =========== ============

The resets are asynchronous and reach only their synchronizers, and
``test_mode`` and ``scan_en`` are held in each mode, so none of them has a
budget. Outside scan shift the scan ports carry nothing.

Grants and strobes
------------------

The grant link has a ready signal, but it stays high except around a core reset.
The block does not hold the link for a busy lane. It drops the grant and counts
it instead, so the upstream must send a lane no more than two grants ahead of
the one that the lane is computing. A grant on its way from the link to an idle
lane already counts as that one, so an idle lane with a free bank keeps three
grants taken on consecutive edges and drops a fourth (specification, ingress).
A lane takes a new grant once one of its two banks is free, which is normally
at the slot start that makes the previous grant active.

The slot tag of a grant and of a strobe is the continuous slot count modulo 16.
It must not restart at a frame boundary. A grant may name a slot at most seven
slots ahead of the current one.

Strobes must be at least 32 cycles apart, and every lane shares one numerology
and slot timing. The first word of each symbol leaves the east edge exactly 8
``clk_core`` cycles after its strobe, on every bus of every lane. At symbol 0
the LDPC bus then idles for one cycle before the four TB header words.

Test
----

=================== ==========================================================
pin                 use
=================== ==========================================================
``test_mode``       opens the partition's clock gate and makes the clamps
                    transparent, whatever the domain controller's state
``scan_en``         selects shift in every scan flip-flop
``scan_in[17:0]``   one bit a chain
``scan_out[17:0]``  one bit a chain
=================== ==========================================================

Both clocks run at 10 ns in scan shift, and both ``test_mode`` and ``scan_en``
are held at 1. Chains 0 to 9 run through the partition and reach
``scan_out[9:0]`` through the clamps, so VDD_SC must be up for them. Chains 10
to 17 run through the always-on logic. Chain 10 holds the register port's
flip-flops and shifts on ``clk_cfg``, every other chain on ``clk_core``. The
scan flip-flops have only an inverted output, so a chain with an odd number of
flip-flops gives out the complement of what was shifted in. The lengths below
are those of release 1.2, traced in its final netlists by the scan shift
simulation. Each level's flip-flops of one clock are split into chains of
equal length, so the lengths of another release follow from its flip-flop
counts in the same way.

========= ========= ========== ============ ========
chains    level     clock      flip-flops   output
========= ========= ========== ============ ========
0 to 3    partition clk_core   898 each     upright
4         partition clk_core   899          inverted
5 to 8    partition clk_core   898 each     upright
9         partition clk_core   899          inverted
10        top       clk_cfg    96           upright
11 to 13  top       clk_core   707 each     inverted
14        top       clk_core   708          upright
15, 16    top       clk_core   707 each     inverted
17        top       clk_core   708          upright
========= ========= ========== ============ ========

Memory BIST
^^^^^^^^^^^

Each lane has a March C- engine over its six memories, run at the functional
clock through the register port. No test pin is involved. Lanes 1 to 3 need the
partition on.

#. Make sure that the lane is idle and that no grant for it waits in its queue
   (``LANE_STATUS``), or the start completes with ``cfg_error``. Grants for a
   lane in BIST are dropped and counted.
#. Write 1 to ``BIST_CTRL`` of the lane. The four lanes may run at once.
#. Poll ``BIST_RESULT`` until bit 8 (done) is set. A run takes about 2,600 core
   cycles.
#. Bits 5 to 0 are the fail bits of RE map A, RE map B, descriptors A,
   descriptors B, header A and header B. 0x100 is a pass.

Both banks are free when the run ends, and the lane takes grants again. The
run ``netsim-2`` gives the result on the released netlists.

Views
-----

The block reaches chip integration as one folder, ``build/handoff/``, which
``make handoff`` fills from the final layouts of both levels. Every file in it
can be read by the open tools alone, and none sources a script of the sign-off
installation. In the table, LEVEL is ``rxcfg`` or ``rxcfg_sc`` and CORNER is
``ss``, ``tt`` or ``ff``.

============================= ==================================================
file                          contents
============================= ==================================================
``gds/rxcfg.gds``             the top, with the partition's layout as cell
                              ``rxcfg_sc``
``lef/LEVEL.lef``             abstract of each level: signal pins, supply pins
                              (VDD_AO, VDD_SC and VSS at the top, VDD_SC and VSS
                              at the partition) and obstructions
``lib/LEVEL_CORNER.lib``      timing view of each level at each corner
``verilog/LEVEL.v``           final netlist of each level, without supply pins
``spef/LEVEL_CORNER.spef``    extracted parasitics of each level
``upf/rxcfg.upf``             power intent of the top
``sdc/rxcfg_MODE.sdc``        top constraints in ``func``, ``func_sc_off``,
                              ``scan_shift`` and ``bist``
``sdc/rxcfg_sc_MODE.sdc``     partition constraints in ``func``, ``scan_shift``
                              and ``bist``
============================= ==================================================

The top's netlist holds the partition as ``u_sc``. A chip that times the block
flat links both netlists and reads the partition's SPEF under ``u_sc``. A chip
that times it as a macro reads ``lef/rxcfg.lef`` and the top's timing view,
which already holds the partition through the partition's view of the same
corner.

Each timing view is written from the routed level with only its own corner
loaded, and from the functional constraints without the ports' driving cells.
With several corners loaded, every view would take the slow corner's clock to
output, which hides hold misses, and the chip's own drivers would be counted
twice. Exceptions written with ``-through`` or ``-to`` are left out of the
views. The bounds on the crossings between ``clk_core`` and ``clk_cfg`` and the
false paths to ``scan_out`` are among them, so the views time those paths in
full and read pessimistic there.

The kit's extraction rules have one RC corner, so the three SPEF files of a
level hold the same parasitics. They are named by corner so that a script reads
them as it reads the timing views.

The constraints are written by the timer from the final database, one session
a mode, with the clocks propagated. Every query and procedure of the mode's
files is resolved to names of the final netlist. The port budgets refer to the
clock pin of the register nearest the mean clock arrival (for example
``set_input_delay ... -reference_pin`` on a register of ``u_bridge``), so these
files hold only for the netlist and layout they were written from.

The power intent names RTL objects, the partition ``u_sc`` and the clamp
enable ``clamp_n``. Synthesis rebuilds ``clamp_n`` as several enable nets (72
in the current layout), each equal to ``test_mode`` or not
``u_domain.clamp_active``. ``make clamp-check`` holds the UPF to the final top
netlist. Every output of ``u_sc`` must pass exactly one clamp gate
(``u_clamp_*``, an AND2 for clamp value 0), every clamp gate must sit on an
output of ``u_sc``, and the enable of each, worked out from the cells'
functions, must open exactly when ``test_mode`` is high or the controller's
``clamp_active`` is low. The current layout passes with 782 outputs and 782
clamps. Note that 83 of those outputs reach their clamp through buffers that
the layout added on the always-on side. Those buffers see a floating input
while VDD_SC is off, which the clamp simulation does not model.

Checks
^^^^^^

``make handoff-check`` reads every view back in a fresh session: each level's
LEF with its netlist in OpenROAD, each Liberty, SDC and SPEF file in OpenSTA
and the GDS in KLayout. The netlist must link against the cell, memory and
partition abstracts, and the level's own abstract must have exactly the
netlist's ports with the same directions. Each Liberty file must load with no
warning and define its level's cell with ``clk_core``. Each SDC must apply to
the linked netlist with no warning, so an object that does not exist fails it.
Each SPEF must annotate every net. A driver pin that has no load (the carry of
a full adder whose sum alone is used) has no wire and is counted apart (33 at
the top, 67 in the partition). The GDS must have ``rxcfg`` as its only top cell
and one placement of a non-empty ``rxcfg_sc``. The UPF is held to the handed
netlist by the clamp check above. All 23 items pass on the current layout.

``make handoff-check-bad`` copies the folder and damages four views: one net
dropped from ``spef/rxcfg_sc_ss.spef``, ``grant_valid`` renamed in
``sdc/rxcfg_func.sdc``, ``strobe_valid`` renamed in ``lef/rxcfg.lef`` and
``lib/rxcfg_tt.lib`` cut short. It passes only when exactly those four fail.
``make clamp-check-bad`` runs the clamp check on three copies of the top
netlist: the clamp of lane 1's demapper data bit 5 removed, the same clamp with
its enable tied to 1, and an AND gate of the top's own logic renamed as a
clamp. Each must fail with its own message.

The session logs are kept in ``build/rxcfg/handoff/``, the damaged copies in
``build/handoff-bad/`` and ``build/rxcfg/clamp-check/``.

Limits
------

- In release 1.1, the write of ``lte_crs_alt`` across a grant's acceptance
  has been tested on lane 0 only, and no test queues grants behind a full
  bank while the bit is written.
- The partition has no testbench of its own driven at its ports. It is
  tested where it stands, through the top's ports, so behaviour that the
  top's strobe filter keeps from it (strobes closer than 32 cycles) is not
  exercised.
- The memories have a typical timing view only, which a 10% derate stands in
  for at every corner, and their power is the specification's estimate of
  1.4 mW and 0.5 mW each. Timing and drop figures that involve them are
  estimates until the memories have views of every corner.
- One strobe serves all lanes, so carriers with different numerologies cannot
  be served.
- Scan capture has not been simulated. The scan shift simulation covers shift
  only.
- With the partition off, the clamps have been simulated with the partition's
  pins and state unknown. Leakage paths and a partly powered partition are
  not modelled.
- The drop analysis is static. Dynamic drop, and the in-rush current when
  VDD_SC is raised, have not been analysed.
