Design review
=============

The plan was reviewed before design work by readers who had no part in it and
saw only the requirements and the plan. Each finding below is a failing case
worked through the plan. The fixes are in the specification, and the last column
names the testbench run (see the test plan, Testbench, section Runs) or the
layout run that shows each one. No requirement was eased.

First review
------------

==== ================================================ ======== ============================================ ======================
#    failing case                                     severity fix                                          covered by
==== ================================================ ======== ============================================ ======================
R1   A 46-bit header word cannot hold the 31-bit      serious  The seed is stored once, each symbol word    run ``basic`` (full
     seed and a symbol's 21-bit bit offset, and two            holds its 21-bit offset and count, and the    band, 4 layers,
     words a symbol need 36 of 32 words.                       descrambler sends seed and offset as two      256QAM, RNTI 0xFFFF,
                                                               beats.                                        n_ID 1023); field
                                                                                                             widths in the model's
                                                                                                             tests
R2   A cfg reset just after a write's request clears  serious  Held address and data have no reset; each    run ``reset_cfg``
     the held address and data, so the core writes 0           side waits for the other's level low; a       and ``reset_core``
     to address 0; a core reset mid-crossing lets              request already high at reset release is
     the core perform a request the cfg side has               answered with ``cfg_error``.
     already failed.
R3   The partition clock gate resets closed, so in    serious  The gate's test enable is ``test_mode``.      scan shift simulation
     scan shift the partition's chains get no clock.                                                         from reset with the
                                                                                                             domain off
R4   Power-down stalls lane 0 behind lane 1 grants    serious  Lanes become unavailable at power-down,      run ``power``
     and replays stale queued grants after power-up;           their grants are dropped and counted and
     idle is undefined.                                        queues flushed; idle is defined.
R5   A BIST start mid-burst overwrites the active     serious  A start is accepted only when the lane is     run ``bist``
     bank while its words are streamed.                        idle; a lane in BIST is unavailable and
                                                               ignores strobes.
R6   Settings read live change the RE map mid-grant;  serious  A snapshot at acceptance; the enable resets  run ``settings``
     grants after power-up use reset values.                   to 0; a sticky bit flags a totals mismatch.   and ``power``
R7   Without a slot identity one late grant shifts    serious  Grant and strobe carry a slot tag; only a    run ``slots``
     every later slot.                                         matching bank is swapped in and a passed one
                                                               is freed and counted.
R8   The kit macro Liberty counts 2.8 mW per macro    serious  Make writes copies without power, and         sign-off power check
     on top of the specification's figure.                     sign-off adds the specification's figures.    of the first layout
R9   Strict VDD/VSS bump alternation leaves VDD_AO    serious  Bump sites by region and load, a west strip  grid analysis at the
     one or two bumps and VDD_SC four.                         under a bump column, a grid analysis at the   floorplan, then the
                                                               floorplan.                                    ir check
R10  A registered ready still reads 1 in the cycle    serious  Ready and acknowledge drop from the port     run ``reset_core``
     the reset arrives, so a transfer is counted and           reset stage, one cycle before the logic
     lost.                                                     reset (see also S2).
R11  Two units write the descriptor macro in one      medium   One writer per macro.                        assertion in the macro
     cycle.                                                                                                  wrappers
R12  A full queue holds the shared link.              medium   The link never waits: grants to a full queue run ``settings``
                                                               are dropped and counted.
R13  Accesses between reset and clamp release read    medium   Accesses are served in the on state only;    run ``power``
     a clamped 0 without error and can hang.                   clamps release while the reset holds.
R14  Two RE-map reads per beat and shared macros      medium   Each bus reads its own macro; the pairing    latency assertion in
     leave no spare latency.                                   stage is counted.                             the lane and in every
                                                                                                             run
R15  A lane's queue state reaches the ingress late,   medium   Queues sit in the always-on ingress.         run ``settings``
     so quick grants overflow it.
R16  A strobe during a burst breaks the latency and   low      Strobes at least 32 cycles apart; sooner     run ``slots``
     can free a bank still being read.                         ones are ignored and counted.
R17  One strobe cannot serve carriers of different    low      None: the restriction is stated in the       none
     numerologies.                                             specification.
R18  Commit time counted waiting time, and same-cycle low      Commit time counts from acceptance into a    runs ``workload`` and
     collisions had no stated outcome.                         free bank; collision outcomes are stated in   ``settings``
                                                               the interface specification.
R19  The plan called the planned size a ceiling.      minor    Wording corrected.                           size check at
                                                                                                             synthesis
R20  Rate matching needs three divisions, not one.    minor    Text corrected.                              run ``workload``
==== ================================================ ======== ============================================ ======================

Second review
-------------

==== ================================================ ======== ============================================ ======================
#    failing case                                     severity fix                                          covered by
==== ================================================ ======== ============================================ ======================
S1   Slot numbers restart every frame after 10, 20 or serious  Slot tags are a continuous slot count        run ``slots``
     40 slots, none a multiple of 16, so a late grant          modulo 16; passed means 1 to 8 slots behind,
     for slot 19 looks 3 slots ahead at slot 0 and is          and grants may be at most 7 slots ahead.
     streamed in slot 3.
S2   A reset that asserts at once drops ready inside  serious  Both resets are synchronized in assertion    run ``reset_core``
     the sender's setup window, so some flops take             too; ready and acknowledge drop from the
     the grant and others the reset.                           second stage, the logic resets from the
                                                               third.
S3   A core reset shorter than a cfg period is missed serious  The core side answers a request that is      run ``reset_core``
     by the cfg side, and the core then ignores the            already high at its reset release with an
     still-high request, so the port hangs.                    error acknowledge and no effect.
S4   An ignored early slot-start strobe leaves the    serious  Every accepted strobe compares its slot      run ``slots``
     old bank active, and the next symbols of the new          with the active bank's tag, and the buses
     slot stream the old slot's configuration.                 stay quiet when they differ.
==== ================================================ ======== ============================================ ======================

Review of the floorplan change
------------------------------

The first floorplan put lane 0 between the partition and the east pins, and its
trial global route overflowed 10% of the die (run record Top layout 1). Lane 0
moved to a west column with the ingress, and the partition now faces a thin
east strip of clamps and output registers. The change was reviewed in the same
way, by a reader who had no part in it, working the cases below through it.
Latency, south-band routing, the grant path, isolation and scan were worked
through and hold.

==== ================================================ ======== ============================================ ======================
#    failing case                                     severity fix                                          covered by
==== ================================================ ======== ============================================ ======================
F1   The floorplan's drop figures fed each bump over  serious  Each bump is fed on every strap of its net   sign-off ir check of
     its 14 um footprint, while sign-off fed it at             under its footprint, in the floorplan         the top
     one point on one strap. With one point a bump,            analysis and in sign-off alike.
     VDD_SC read 2.47% and VSS 2.30% against the
     top's 1.9%.
F2   No VDD_AO bump lies near the middle of the south medium   The band keeps its third VDD_AO strap whole   sign-off ir check of
     band, which holds about 5,800 cells after                 under the partition. A bump site over the     the top
     repair, and the worst VDD_AO node sits there.             band was tried and not taken, since it
                                                               raised VDD_SC, the tighter rail.
F3   110 M4 to M5 VDD_AO vias are missing along the   minor    The straps over lane 0's memories line up     the grid log and the
     east edge of lane 0's descriptor memories.                with their edge.                              grid check
F4   The floorplan document's regions overlap at the  minor    Document updated to the build.               none
     south-east corner, and its pin text and figures
     trail the build.
F5   The east strip's 25 um minimum does not follow   minor    See F7.                                      none
     from the bump footprint.
F6   The partition's grid log has 540 PDN-0110        minor    The memory straps of both levels start       the partition's grid
     warnings. 330 are M4 to M5 vias at the east               0.2 um into each memory, which keeps every   log, run
     edge of the mirrored 256x64 memories, where the           strap on the pins of both memory types. The  ``floorplan-fixed-1``
     last VDD strap overhung the pins by 80 nm. 210            210 crossings remain, and each of those
     are M5 to M6 vias where an M6 strap crosses the           straps has its vias at the other M6 straps.
     end of a memory strap over the gap between
     stacked memories.
F7   The east strip is about 10 um wider than its     minor    The die is fixed, and the strip is held to   run
     bump column and its cells need, while the                 the larger of the bump column's reach        ``floorplan-fixed-1``,
     partition's core is 77.7% full.                           (14.8 um) and a tap-length row beside the    ``make layout-check``
                                                               partition's keep-out (15.5 um). The
                                                               partition grows from 172.8 to 182.3 um.
==== ================================================ ======== ============================================ ======================

F6 and F7 were not found by that review. They come from the partition's grid
log and from the sizing in the floorplan document, and they are listed here
because they belong to the same floorplan.

Review of the first full pass
-----------------------------

Once both levels had reached GDS, the repository, its run records and its
pictures were read again. That review ran no flow. Its findings and those that
the closing work turned up are listed here, with the run or check that now
covers each one.

==== ================================================ ======== ============================================ ======================
#    failing case                                     severity fix                                          covered by
==== ================================================ ======== ============================================ ======================
P1   TB header words 0 to 3 were written into the     serious  The LDPC bus takes TB header words 0 to 3    runs ``workload``,
     header macro for every grant and read by no               from the header macro at symbol 0, after one  ``power`` and every
     bus, while the LDPC bus took the same fields              idle cycle. The descriptor macro holds only   run that streams
     from the descriptor macro.                                symbol and code-block descriptors.
P2   Mutants of the partition survived its draw,      medium   The reachable one (the inverted              run ``tables``; the
     and the test plan gave the RE-map ``busy``                ``reg_valid`` of the lane register port)     survivors stay listed
     register as dead code.                                    got a test at the top's ports. ``busy`` is   in the test plan
                                                               read by the RE-map's ``done``, so it stays.
P3   540 missing M4 to M5 vias in the partition's     medium   See F6.                                      see F6
     grid.
P4   The east strip is wider than it needs to be.     medium   See F7.                                      see F7
P5   No single command rebuilt both levels and ran    medium   ``make signoff`` rebuilds both levels from   its summary file
     every check.                                              the sources, runs sign-off on the partition
                                                               and then the top, and the project's own
                                                               scripts, and fails on any failure.
P6   CI took about 52 minutes and ran no partition    medium   Partition mutants were added and the steps   run ``ci-1``
     mutants.                                                  run side by side at pinned thread counts.
                                                               CI then took 29 minutes on a shared
                                                               machine.
P7   Streaming the partition's GDS again failed the   medium   The GDS stream writes no date, and stages    ``cmp`` of two
     top's ``levels`` check.                                   are redone on a change of their inputs'       streams
                                                               content, not of their dates.
P8   The routed picture hid the floorplan.            minor    A region picture shows lane 0's column, the   none
                                                               partition's lanes and macros, the east
                                                               strip and the south band.
P9   83 partition outputs reached their clamp         serious  The partition's output nets are held          ``make clamp-check``
     through always-on buffers that placement had              through placement, so repair buffers only
     added, so a powered-off driver fed live logic.            the clamps' outputs. The clamp check fails
                                                               on any cell between an output and its clamp.
P10  The top's CI early run on its netlist could      minor    The run waits for the partition's views.     run ``ci-1``
     start before the partition's views were
     written, and then judged the scan ports on a
     half-written block.
P11  The routed top spread its registers' clock       minor    The ECO stage evens the tree on its routed    ``make targets-check``
     arrivals over 30 ps at the slow corner, against           wires and gives lane 0's earliest leaves
     the floorplan document's 20 ps.                           smaller buffers. The spread is now 18 ps.
==== ================================================ ======== ============================================ ======================

Review of ECO 1
---------------

ECO 1 moves the second DMRS symbol of pos1 with l0 = 3 to 12 under the new
lane setting ``lte_crs_alt`` (specification, symbol plan). Before the RTL
patch was written, a reviewer with no part in the change read the
requirements, the specification and the interface specification with the
change, and the release's RTL for what release 1.0 does. It worked the
standard's conditions, the snapshot timing, PTRS after the moved symbol,
grants that end at symbol 11 or 12 or start at 11 to 13, the malformed checks,
the TBS, G, E and k0, the register map and pos3 with l0 = 3 through the text,
and checked its counts with a short script of the specification's rules. The
split of the standard's three conditions between software and the lane, the
PTRS examples, the grants by end and start symbol, the TBS of every grant that
release 1.0 computes and the release's free bit 6 were found sound. The faults
it showed were fixed in the specification before the patch.

==== ================================================ ======== ============================================ ========================
#    failing case                                     severity fix                                          covered by
==== ================================================ ======== ============================================ ========================
E1   With the bit, a two-symbol grant from symbol 12  medium   One rule: a grant from symbol 12 is computed run ``r1`` with
     with type 1, two CDM groups and xOverhead 12 has          when ``N'_RE`` is above 0 and dropped        ``crs_alt`` (one-symbol
     ``N'_RE`` = 0 and is malformed, while the text            otherwise, with worked examples.             grants from 12 that are
     said that such grants are computed.                                                                    computed, at 0 and below
                                                                                                            0); model unit tests
E2   The snapshot rule was stated in internal cycles  medium   The interface gives the outcome at the ports run ``r1`` with
     that no port shows, and said nothing of grants            (before ``cfg_req`` the old value, after     ``crs_alt``: a write
     that wait in the lane's queue.                            ``cfg_ack`` the new one, either between),    during a 275-PRB grant
                                                               and says that a queued grant takes the       and a sweep of the write
                                                               values at its acceptance from the queue.     across a grant's
                                                                                                            acceptance, lane 0 only;
                                                                                                            the queued case is not
                                                                                                            tested
E3   At L_PTRS 2 the PTRS symbols move but stay six,  minor    G and E change exactly when the number of    run ``r1`` with
     so G and E do not change, while the text said             PTRS symbols changes, which it can do either ``crs_alt`` (the
     they change wherever the PTRS symbols move.               way; examples of both.                       specification's example
                                                                                                            grants); model unit
                                                                                                            tests
E4   The PTRS count does not reach symbol 12 in the   minor    Wording corrected: the count restarts at 12  as E3
     L_PTRS 4 example, and symbol 11 can be a PTRS             where it reaches it, and symbol 11 is a data
     symbol or not allocated.                                  or PTRS symbol where allocated.
E5   The restrictions left out the start symbol and   minor    All three stand in the restrictions and the  set ``crs_alt_columns``
     length of a type A grant, ld 3 and 4 with l0 =            symbol plan, with what the lane does.        (l0 2 and 3 under the
     3, and that software owns two of the three                                                             bit); ld 3 and 4 with l0
     conditions.                                                                                            = 3 only by the
                                                                                                            release's runs
E6   Software cannot tell release 1.1 from 1.0, and   minor    The interface says that such bits are        run ``r1`` with
     the rule for bits that a register does not list           ignored and read 0, and that software        ``crs_alt`` (writes of
     was missing.                                              detects release 1.1 by reading back bit 6.   all ones read back with
                                                                                                            bit 6 as written)
==== ================================================ ======== ============================================ ========================

Review of release 1.2
---------------------

Release 1.2 keeps release 1.1's function, pins and bump map and recovers logic
power on new base layers. Synthesis adds clock gates, and the routed-database
stage adds spare gates and cell recovery. A reader with no part in the change
read the gating exceptions, the synthesis and layout scripts of the release,
the constraints of every mode and the sign-off configurations, and worked the
cases below through the final layouts of both levels with short analyses of
its own. The layouts' path reports list ten paths a group and no enable, so
the enables were timed apart. In the partition the enable with the least slack
is that of ``clockgate$_70`` (lane 2, from ``grant[15]``) at 50.8 ps, with a
setup of 59.6 ps and its gate's clock 78 ps ahead of the launching
flip-flop's. At the top it is ``clockgate$_27`` at 33.2 ps, with a setup of
76.5 ps. Every synthesized gate's test enable traces to ``scan_en`` (443 gates
in the partition and 171 at the top once the tree builder has copied them),
and the scan shift simulation delivered all 18 chains of the final netlists.
No gated flip-flop has a synchronous reset, and no gate at the top takes its
enable from the partition. The BIST engines' registers and the memories'
clocks pass no gate. On the final netlists the simulations of reset, of the
clamps with the partition's state unknown and of BIST passed, and flat timing
passed in every mode at both corners. The equivalence checker proved both
levels equal to the patched RTL with the scan controls held at 0, and it
found the difference when one gate in a copy of the top's netlist was
replaced by a plain AND. Five of the findings (L1, L2, L5, L6 and L7) were
raised when the change was first read, and the table gives what covers each.

==== ============================================== ======== ========================================== ================================
#    failing case                                   severity fix                                        covered by
==== ============================================== ======== ========================================== ================================
L1   A lane setting such as ``u_regs.settings[74]`` serious  ``flow/lp/gating_except.txt`` keeps these  ``make gating-check`` (in
     has a synchronous reset with priority over its          registers ungated (561 bits in the         ``make signoff`` and CI) on both
     enable. Gated, ``rst_sc_n`` must join the               partition and 239 at the top). In both     levels' synthesized netlists;
     gate's enable and arrive a gate's lead (about           netlists every gated flip-flop is an       ``make gating-check-bad`` fails
     54 ps) and setup (about 71 ps, against 30 ps            enable register without reset (4,782 and   on both bad netlists; sign-off
     at D) ahead of the flip-flop's clock. It had            1,993 bits), and no gate's enable reaches  ``slack``
     47.5 ps at D in release 1.1, so gated it would          a reset. The list goes by name, so
     miss by about 50 ps. Synthesis without the              ``scripts/check_gating.py`` also checks
     exception list, at one bit a gate, puts a               both synthesized netlists for either case.
     reset into 39 of the partition's gate enables.
L2   The release's top grid stage chose its bumps   serious  ``flow/lp/rxcfg/grid.tcl`` runs the        ``make supply-check``,
     from the netlist's power estimate, which                release's grid up to its analysis and      ``make supply-check-bad``
     gating lowers, so the bumps that chip                   reads release 1.1's bump map. The map is
     integration has placed could move.                      the same file, and the 49 feed points
                                                             equal release 1.1's ``[power]`` table.
L3   The top's register clock arrivals spread over  medium   The top's routed-database stage evens the  ``make targets-check`` and the
     24 ps at the slow corner (0.511 to 0.535 ns),           tree at both corners (the floorplan        step ``targets`` of ``make
     against the 20 ps of the floorplan document,            document, clock gates): late branches'     signoff``
     where release 1.1 had 18 ps. The east strip's           parents larger, early gates slower, the
     output registers come first and lane 0's                top's trunk sized against the partition.
     streamer outputs last, with the gated                   The spread is 17 ps slow and 20 ps fast.
     registers between them. The ECO stage's pass
     made 198 gates slower without closing the gap,
     and it took the enable slack of
     ``clockgate$_27`` from 83.4 ps in the previous
     layout to 33.2 ps.
L4   The integration notes give chains 0 to 9 as    medium   The table is written again from the scan   the scan shift simulation of
     897 flip-flops each and inverted, chain 10 as           shift simulation's trace of release 1.2's  ``make signoff`` (its
     94 and chains 11 to 17 as 689 or 690. Release           final netlists, and the notes say how the  ``chains.txt``), read against
     1.2's final netlists have 898 or 899 in the             gates behave in shift and in capture.      the table by hand; no step
     partition, where only chains 4 and 9 invert,                                                       compares them
     96 in chain 10 and 707 or 708 at the top,
     where chains 13 and 15 invert and chain 14
     does not. A tester working from the table
     expects the wrong polarity on eight partition
     chains and on chains 13 to 15, and the wrong
     length on every chain. The notes also do not
     say that ``scan_en`` opens the synthesized
     gates, or that in capture 6,775 flip-flops
     take data only while their gate's enable is
     high.
L5   The release's layout check compared each       medium   The check now traces each flip-flop's      ``make lp-layout-check``,
     chain's flip-flops by the net at their clock            clock back through buffers, inverters and  ``make layout-check-clocks-bad``
     pins. Every gate starts a new net, so on                gates to its port, and both levels pass.
     release 1.2's placed layouts it failed all ten
     partition chains and six of the top's
     (``chain 0 mixes 59 clock nets``).
L6   A spare flip-flop with a tied clock would be   medium   The spares are combinational only. The     scan shift simulation (14,029 of
     an unclocked register, which sign-off's                 final netlists hold 360 spare gates and 72 14,029 scan flip-flops on chains
     ``constrained`` check fails, and a spare scan           tie cells in the partition and 280 and 56  in the final netlists); sign-off
     flip-flop on no chain would fail the scan               at the top, none of them sequential.       ``constrained``
     shift simulation.
L7   The top's ``macro_power_mw`` (43.60 mW in      medium   The goals count the memories at the        ``make power-baseline``; the
     release 1.1) holds the partition's own run              specification's figures (26.4 mW, of which ``power_mw`` goals of both
     (36.99 mW) besides the six memories (6.60 mW).          19.8 mW in the partition and 6.6 mW at the sign-off configurations
     Taken as the memories' share, it would put the          top), and ``scripts/power_breakdown.py``
     top's logic at 9.87 mW instead of 27.07 mW,             splits the report the same way.
     and a goal 20% below it at 51.5 mW instead of
     48.0 mW.
L8   At power-down the clamp bench set the          minor    The bench now sets the gates unknown too.  ``make netsim-clamp``
     partition's flip-flops and memories unknown             On the final netlists it reports 8,982
     but not its gates, so 443 latches kept their            registers, 443 clock gates and 18 macros
     enables through the off period.                         unknown, no unknown past a clamp, and
                                                             lanes 1 to 3 restart clean.
L9   ``connect_gate_test_enables`` skips a gate     minor    The scan stage stops on a gate whose test  ``make lp-scan-sim-selftest-gates``
     whose test enable is on a net that no tie-low           enable is neither tied low nor on a port,  (every gate's test enable tied
     cell drives, and nothing compares its count             and when it finds no gate of synthesis.    low: chains 0 to 9 fail)
     with the gates in the netlist. Such a gate              In release 1.2 it connects 247 and 98.
     stays closed in shift. With the test enable of
     ``clockgate$_1`` tied low in a copy of the
     partition's netlist, chains 4 and 5 fail the
     scan shift simulation.
L10  The tree builder's copies break the rule of at minor    The rule holds for synthesis. The copies   the ``power_mw`` goals of both
     least 8 flip-flops a gate. The partition's 247          serve placement, and the floorplan         sign-off configurations, which
     gates became 443, of which 132 drive fewer              document gives their count. Their power    count the copies
     than 8 (the 26 flip-flops of ``clockgate$_13``          is in the measured figures. Copying fewer
     sit behind six gates of 1 to 8), and the top's          gates is left for a later release.
     98 became 171, 35 of them under 8. At the 1.35
     uW a gate that the power rules take, the 269
     copies draw about 0.36 mW.
L11  ``insert_spares`` stops when a region gets no  minor    The stage also stops unless the level has  the routed-database stage of
     cluster, but not when a level yields no region          its three regions. The layouts hold 36     each level (``Result: spare
     at all. A partition layout of this release              clusters in the partition and 28 at the    cells``)
     reached its final stage with                            top, as the floorplan document lists.
     ``Result: spare cells 0``.
==== ============================================== ======== ========================================== ================================

Review of release 1.3
---------------------

Release 1.3 builds the first code-block flag and REVISION from release 1.2's
spare gates and changes only M1 to M4 and V1 to V3. A reader with no part in
the change read the RTL, model and testbench patches, the spare maps of both
levels, the ECO's scripts, the sign-off configuration of the partition and
the final layouts, and worked the cases through both netlists: an exhaustive
evaluation of every descriptor macro's ``wd_in[58]`` cone against release
1.2's function with bit 58 replaced by the flag (no mismatch, BIST mode too),
3,000 biased vectors on the four response registers, the scan input of every
flip-flop traced back (unchanged at both levels), and the cells and every
wire from V4 up compared with release 1.2's DEFs (unchanged). The review ran
while the layouts were being made, not before them, so its findings M1 and M2
were fixed during it and checked on the later builds. It ran no simulation,
timing or sign-off run of its own. M10 to M14 are the five items of the
change's own review.

==== ============================================== ======== ========================================== ================================
#    failing case                                   severity fix                                        covered by
==== ============================================== ======== ========================================== ================================
M1   The top's read data bit 0 gate drove the old   serious  The map gives the gate a net of its own to ``make eco2-equiv-final`` (found
     net of the buffer it replaced, whose output             the register. The map's edit now stops on  it); ``make eco2-map-bad``
     stayed on it: two drivers on ``net11082``,              any changed net that does not end with
     which fight on any global read with bit 0 set.          exactly one driver.
     Level timing and a one-driver evaluation of
     the cone both passed it.
M2   The design descriptions ran no REVISION test,  serious  Both descriptions run ``+test=basic ...    sign-off ``bench`` and
     so no simulation read offsets 0x06 and 0x07,            +next=first_cb``.                          ``mutants`` of ``rxcfg_sc-eco2``
     and a REVISION mutant would survive.                                                               and ``rxcfg-eco2``
M3   REVISION's taps load bus flip-flop outputs     medium   Bits 2 and 3 are taken from buffered       ``make eco2-tap-slack``;
     with 41 to 65 um of wire: ``link_addr`` to              copies and the long inter-cluster nets get sign-off ``slack``; flat timing;
     ``u_domain.count[0]`` falls from 112.3 to 40.5          a buffer or inverter pair. The rest stays, listed as open
     ps and the core reset to                                every path positive.
     ``u_east.ldpc_valid[1]`` from 110 to 29.1 ps
     at the level. The new path into
     ``response_error`` is the top's worst (+12.4
     ps at the level and in flat timing).
M4   The later routes freed any held net on M1 to   medium   Clock nets stay held. The final layouts    ``make targets-check`` (register
     M4 near a violation, clock nets included; one           move no clock net.                         skew); reviewer's wire
     early build moved two ``clk_core`` nets (1 ps                                                      comparison
     of insertion).
M5   A first sign-off record of the partition ran   medium   The recorded runs were taken on builds     runs of record ``signoff-eco2``;
     while its outputs were rewritten; early top             that were rebuilt and compared by hash     record ``eco2-layout-1``
     builds left router violations.                          before and after; the final router checks
                                                             of both levels are empty.
M6   The cells left dead at the top (``_20187_``    minor    None in this release (the leakage is a few listed as open
     INV and ``_20242_`` NOR2) are tied low, their           nW). The wire from V4 up must stay, since
     leakier level; dead nets keep their wire from           those masks are not made again.
     V4 up.
M7   The frozen layers omit V9 and Pad, which carry minor    None. The freed nets are listed in each    sign-off ``frozen``
     no shapes; ``nets_rerouted`` bounds the count,          level's ``route/changes3.txt``.
     not which nets.
M8   REVISION uses 25 of the south band's spares in minor    None. The floorplan notes list the spares  the floorplan document, spare
     three clusters; ``south_5_0`` keeps only its            left in each region.                       map of release 1.3
     AO22.
M9   Release 1.2's scan patterns neither cover the  note     Patterns for release 1.3 must be generated not covered here
     new gates' faults nor expect their values.              again by the test team; the integration
                                                             notes say so.
M10  The taps on the top's worst path: bit 58       (own     The flag is decoded from the registered    ``make eco2-tap-slack``;
     cannot be decoded from ``block``, whose        review)  descriptor address. ``block[5]`` to        sign-off ``slack``
     ``block[5]`` starts the top's worst path.               ``llr_offset[16]`` reads 23.2 ps before
                                                             and 23.3 ps after at the level.
M11  Netlist simulations against vectors without    (own     ``make eco2-vectors`` generates every set  ``scripts/compare_vectors.py``
     the new bit.                                   review)  from the patched model; ``make netsim``    (only bit 58 of code block 0
                                                             reads ``build/eco2/vectors``.              differs); ``make
                                                                                                        eco2-vectors-bad``
M12  Release 1.2's two GDS files hashed before the  (own     ``runs/make_signoff_4.gds.sha256``,        ``make signoff`` step
     ECO work.                                      review)  committed before any ECO file.             ``release_1.2_gds``
M13  Touched nets with wire from V4 up.             (own     Their wire is kept whole; the router adds  sign-off ``frozen`` (V4 to M9
                                                    review)  a stub to the new pins, and a trim stops   unchanged); ``make
                                                             below V4.                                  eco2-wiring-bad``
M14  CI time with two benches.                      (own     Release 1.2's bench and mutant draw left   run ``ci-4``
                                                    review)  CI; ``make signoff-1.2`` keeps them.
==== ============================================== ======== ========================================== ================================

Review of the 1.2 GHz grade
---------------------------

The grade runs release 1.3's function with ``clk_core`` at 833 ps. Its RTL
change is one patch, applied after release 1.3's, that compares the strobe's
slot with registers only, registers the register address, the rate matcher's
product halves, its long block select and the streamer's symbol end, adds a
divider step and two steps of the transport-block pipeline, gives
``grant_ready`` a synchronizer of its own and sets the refusal window to eleven
cycles, as the patch stood when it was read. A reader with no part in the change read the patch and every file it
touches before and after, the specification, the interface specification, the
microarchitecture, the testbench notes, run grade-trial-1, the grade's crossing
constraints and the gating exceptions, and worked the cases through the RTL
cycle by cycle. It ran the three refusal-window rules and short simulations of
its own, which are not committed: the divider alone at the three widths that
the lanes use (60,009 divisions), the rate matcher alone on both RTLs with
3,000 random grants (limited buffer on and off, every rv, 1 to 152 code
blocks), port traces of the locked bench's runs ``basic +vectors=r1``,
``tables``, ``slots``, ``reset_core`` and ``port_reset`` on both RTLs at 833
ps, and bridge sweeps around the end of the refusal window. Each comparison was
seen to fail on a bad input. Sign-off's ``design`` and ``bench`` of
``rxcfg-1200`` passed on the grade's RTL (16 of 16 items, commit time 265
cycles, strobe latency 8). It ran no mutants, synthesis, equivalence, timing or
layout. G1 to G5 are the change's own review. The review ran beside the first
layouts of the patch, not before them, and the last column gives what covers
each item now, after the fixes that followed it.

==== ============================================== ======== ========================================== ======================================
#    failing case                                   severity fix                                        covered by
==== ============================================== ======== ========================================== ======================================
G1   The refusal window's nine cycles were sized    serious  ``START_CYCLES`` is 12 (10.0 ns against    ``make grade-bridge-window`` (BRIDGE
     for 952 ps and last 7.50 ns at 833 ps. A write          7.5 + 0.833 = 8.333 ns). Eleven cycles,    PASS, 67 cases) and ``make
     whose ``cfg_req`` rises at 0 ns, with                   as read here, left their last 0.83 ns to   grade-bridge-window-release`` (corner
     ``rst_core_n`` released at 0.01 ns, is passed           a synchronizer that resolves a cycle late, case written); step
     on at 7.49 ns, crosses the link in up to one            which a link at its full bound used up, so ``refusal_window`` of ``make signoff``
     core period and reaches the core's first stage          a twelfth was added. The grade's crossing
     near 8.35 ns, after the window's last sampling          bound is 833 ps.
     edge at 7.52 ns, so it is performed without
     ``cfg_error``.
G2   Sign-off needs 26 of 30 mutants caught, and    serious  The grade may add a testbench patch with   sign-off ``mutants`` of ``rxcfg-1200``
     release 1.3's top caught exactly 26. New                checks and runs, where the grade's own     and ``rxcfg_sc-1200`` (testbench notes,
     pipeline registers are drawn afresh, and a              draws leave a survivor that a better test  mutants of the 1.2 GHz grade)
                                                             can reach.
     lost reset on a register that is loaded before
     any use cannot be seen. Of the new registers
     only ``product_carry`` of the rate matcher has
     a reset, and every multiply start clears it.
G3   The power goals must count the memories at the medium   19.8 + 13.7 × 952 / 833 = 35.46 mW in the  ``power_mw`` goals of
     specification's figures and scale only the              partition and 26.4 + 21.6 x 952 / 833 =    ``rxcfg_sc-1200`` and ``rxcfg-1200``
     logic share with the clock.                             51.09 mW at the top. The configurations
                                                             hold 35.5 and 51.1 mW.
G4   With both release 1.3 and the grade in CI its  medium   Release 1.3 leaves CI, which runs the      the CI record, CI 5
     time would double.                                      grade's bench, mutants, flow and checks
                                                             and gives every step's time.
G5   Release 1.3's GDS must be held to hashes taken minor    ``runs/make_signoff_7.gds.sha256`` came in step ``release_1.3_gds`` of ``make
     before the grade's work began.                          with ``f1821c4``, before the grade's first signoff``
                                                             commit ``44aeb81``.
N1   The interface still gives nine cycles, the     medium   The interface now gives twelve cycles, the bench sweeps with
     ninth cycle and 5.5 ns, and the specification           eleventh or twelfth cycle and 6.7 ns (14   ``+first_ns=3 +last_ns=7
     nine cycles. With the refusal window's 11               x 0.833 - 5), and the specification        +req_lag_ns=2.49`` run here; the
     cycles a request passed on 5.01 ns after it             twelve cycles. The second row reads 4.1 ns interface specification, resets during
     rose, with no link delay, is refused up to              (5 - 0.833 = 4.17 ns).                     an access
     4.96 ns after ``rst_core_n`` rises (4.48 ns
     for release 1.3 at 952 ps). The table allows a
     synchronizer a cycle late, which puts the
     bound at (11 + 2) × 0.833 - 5 = 5.83 ns, so a
     request rising 5.5 ns after the reset can be
     refused where the table promises it performed.
N2   The two added steps of the transport-block     medium   The rules and the grade's run record must  port traces of runs ``tables`` and
     pipeline (``TRIPLE`` and ``INDEX``) lie                 name the pipeline's two steps. The         ``basic +vectors=r1`` on both RTLs,
     outside the cycles that the change's rules              specification's section on the grade now   run here; run ``workload``
     allow, and they show at the ports. A grant              lists them. They stay, since the ports see (``commit_cycles`` 265); the
                                                             a commit bound of 412 cycles, not a fixed  specification, the 1.2 GHz grade
                                                             count, and every commit stays within it.
     that the lane drops on its plan keeps the lane
     in drain until the pipeline is done, so the
     next grant leaves the queue two cycles later.
     In run ``tables``, with the same pins, lane
     0's first grant (PRBs 10 to 13, symbol 2 only)
     is dropped, and the next commits at 957.432 ns
     against 955.764 ns on release 1.3, both with a
     commit time of 265. The two cycles also add to
     the rate matcher's own on grants whose commit
     waits for it.
N3   ``grant_ready`` now drops from a synchronizer  medium   The first version of the reset-skew bench  ``make grade-reset-skew`` (core resets
     of its own in the ingress, while the                    failed here: with a core reset of two      of 24 and 2 cycles, each edge of
     specification says that the core's second               cycles that the core's synchronizer takes  ``rst_core_n`` taken by both
     reset stage drops ``grant_ready`` and                   a cycle late, the logic captures reset at  synchronizers together or a cycle
     ``cfg_ack`` at once. If ``rst_core_n`` falls            s3 after the link's port reset has ended,  apart in either order, 18 cases, the
     inside the setup window of edge r1, the core's          and a record was taken at s3.              grant link's rules checked at the
     synchronizer can take it at r1 and the                  ``ready_reg`` now loads the port reset, so ports) and ``make
     ingress's at r2. ``grant_ready`` then falls             ``grant_ready`` stays low one edge longer  grade-reset-skew-bad`` (four changed
     after r3, a transfer at r3 is taken while the           only where the two resolve a cycle apart.  copies, one with the old
     logic still runs, and the logic reset clears            The severity was raised from minor.        ``ready_reg``); step ``reset_skew`` of
     it at r4, where ``grant_ready`` is already                                                         ``make signoff``
     low.
N4   ``product_carry`` in the rate matcher has a    minor    ``*u_ratematch.product_carry`` is listed   ``make grade-gating-check`` (step
     synchronous reset with priority over its                in the grade's own gating exceptions,      ``gating_check`` of ``make signoff``)
     enable, the case that the gating exceptions             beside the global registers' address copy,
                                                             which the gating check itself found.
     exist for, and is not listed. The grade's
     synthesized top leaves it on ``clk_core`` only
     because one bit is below the gate minimum of
     four.
==== ============================================== ======== ========================================== ======================================


The paths that the ports show were found unchanged. No stage was added between
the strobe and the first east word, so every lane still sends it 8 cycles after
the strobe, and ``reg_ack`` still follows ``reg_valid`` by two cycles. The
bank's ``passed`` test on ``tag_next`` (the slot 0 to 7 after the tag plus one)
equals release 1.3's test of 1 to 8 slots behind, ``due`` is the same compare,
and both tags load at the commit edge, also when a commit and a slot-start
strobe share a cycle. The core register bus loads the address at the edge that
raises ``bus_valid``, so every decode, the REVISION read (0x0103) and the
refused read of offset 0x07 answer in the same cycle as before. The held words
are read two core edges after the synchronizer's first stage takes the request,
so a core cycle is left over the crossing bound. ``bus_load`` keeps release
1.3's condition, port reset included. The divider gives restoring division's
quotient and remainder one cycle later, and each user waits on ``busy`` (the
rate matcher in ``LIMIT``, ``OFFSET`` and ``SHARE``, the transport-block
pipeline in ``FINISH``). The rate matcher wrote release 1.3's descriptors for
all 3,000 grants, 1 to 5 cycles later and in 230 cycles at most, against 227.
In the transport-block pipeline ``rate_factor`` settles four cycles after the
grant is taken and ``LOAD`` reads it two cycles later at the earliest,
``bits_factor`` is ready a cycle before the plan, the registered table probes
follow release 1.3's search, and the leading one is taken from the same
product. The streamer's symbol end, summed as 5 low bits and then the high bits
with the carry, equals the 21-bit sum, and both halves come from the same read
word. The port traces matched release 1.3's in every east beat, ``grant_ready``
change and register answer, the strobes of run ``slots`` 31 and 32 cycles after
the last one among them, except for one access in each of the runs
``reset_core`` and ``port_reset`` right after a core reset. In ``port_reset``
the request rose 2.09 ns after ``rst_core_n``. Release 1.3's nine cycles at 833
ps performed both, and the grade refused them with ``cfg_error``, as the reset
table allows before 5.5 ns. ``a_window`` still means that no access comes
within ``START_CYCLES`` + 1 cycles of the logic reset's release, and it failed
on a copy whose window ends a cycle early. The link's new synchronizer matches
the scan flow's barred chain ends (``*u_sync.*``) and the floorplan check's
synchronizer rule. The bridge bench runs with ideal clocks, so a later
``clk_cfg`` tree at the port half than ``clk_core``'s at the core half adds to
the link, and the window's 0.83 ns to spare must also cover that difference,
which this review did not measure.

Review of the hand-off
----------------------

The hand-off of release 1.3 and its grade was read as a chip integrator or a
new member of the team would read it: the README, the grade's records
(grade-trial-1, signoff-grade, make-signoff-8, CI 5), the table above (G1 to
G5, N1 to N4), the grade's configurations and patch list, and the merged
picture, with ``signoff lock`` run; no flow was run for the reading. Its
findings that are not only wording are these, with what covers each now.

==== ============================================== ======== ========================================== ======================================
#    finding                                        severity fix                                        covered by
==== ============================================== ======== ========================================== ======================================
H1   Row N3's skew between the link's and the       medium   A reset-skew bench of the grant link,      ``make grade-reset-skew`` and ``make
     core's reset synchronizers had no test. The             which failed on two cases of two-cycle     grade-reset-skew-bad`` (step
     bench written for it found a miss: with a               resets before the fix; ``ready_reg`` now   ``reset_skew`` of ``make signoff``,
     core reset of two cycles whose fall the                 loads the link's port reset. The top was   step ``refusal_window`` of CI); run
     core's synchronizer takes a cycle late, the             laid out again and both levels signed off  ``reset-skew-1``; row N3
     link took a record at the edge where the                (``make-signoff-9``). Release 1.3 has the
     logic captures reset.                                   same case and stays as released, listed
                                                             as open.
H2   The README and the specification said that     minor    The specification, README, integration     record ``port-cycles-1`` (locked bench
     the grade changes no cycle count at the                 notes and release history say which        with a port monitor, and a lane-alone
     ports, while a grant after a dropped one                counts the specification fixes (all        bench, 17,000 grants; neither bench is
     leaves the queue two cycles later (row N2).             unchanged) and that commits move by up to  committed)
                                                             7 cycles and queued grants with them,
                                                             adding up while the queue stays busy.
H3   The README said that the mutant draw depends   minor    The draw is the same in every run on       testbench notes (mutants of the 1.2
     on the build's path, so another build could             record; the top's 26 against 27 comes      GHz grade, release 1.3 mutants),
     fall below the top's 26 of 30.                          from two proofs cut off near sign-off's    from the mutant files of
                                                             processor-time limit, which can only       ``signoff-grade``, ``make-signoff-8``,
                                                             raise the count. On the fixed RTL the      ``ci-5``, ``make-signoff-7`` and
                                                             ``lane0_valid`` proof ended within it, and ``make-signoff-9``
                                                             the top caught 27 of 30.
H4   The grade's GDS files were not hashed, so no   minor    ``runs/make_signoff_8.gds.sha256`` from    step ``grade_gds`` of ``make
     later run was held to them.                             run ``make-signoff-8``'s own files, then   signoff``
                                                             ``runs/grade_layout_11.gds.sha256`` for
                                                             the fixed grade, committed before its
                                                             clean run.
H5   CI took 2,056 s against an aim of 30 minutes.  medium   Nine cores for each function run, the      record CI 6 (run ``ci-6``, 1,136 s)
                                                             least at which its three bench builds
                                                             start together, and the early runs and
                                                             checks started as soon as their files
                                                             are written; no check dropped.
==== ============================================== ======== ========================================== ======================================

Review of release 1.3.1
-----------------------

Release 1.3's RTL (with ECO 1 and ECO 2) and the grade's were simulated at
their ports against the specification, and the constraints and the CI script
were read against the requirements. Release 1.3.1 and the grade built on it
mend what was found; the last two rows were met on the way, by the project's
gating check and by partial sign-off runs (record of runs fix-layout-1 to -3).

==== ============================================== ======== ========================================== ======================================
#    finding                                        severity fix                                        covered by
==== ============================================== ======== ========================================== ======================================
F1   Two grants committed for one slot streamed in  serious  A commit while the other bank is           run ``bank_order``; ``make
     the wrong order once a bank had been freed as           committed names that bank first.           fix-tests`` and ``fix-tests-before``
     passed and filled again: the flag of the
     first commit still named the refilled bank.
F2   Assertions that look back over several cycles  medium   Each assertion is off while a logic reset  runs ``reset_write``, ``reset_burst``
     fired across legal resets (``a_answer``,                of one cycle or more lies anywhere in its  and ``reset_late``
     ``a_lane0_latency``, ``a_first_beats``,                 window; none is off for a run.
     ``a_ldpc_header``, ``a_on_outputs``), which
     stops a chip-level simulation.
F3   Release 1.3's grant link took a record at the  serious  ``ready_reg`` loads the port reset, as in  run ``reset_late`` (first stage held
     edge where the logic captures a one-cycle               the grade.                                 a cycle late); reset-skew bench on
     reset (a two-period reset sampled at one                                                           the grade
     edge).
F4   Both builds' register port let the master take serious  ``ack_reg`` is cleared at an edge that     run ``reset_late``
     an acknowledge at the edge where the port               samples the port reset.
     logic captures a one-cycle reset.
F5   Every sign-off mode held the BIST selects by   serious  The functional modes leave the selects     sign-off ``slack`` of all four
     case analysis, so their paths into the                  free, in sign-off, flat timing and the     configurations; specification, modes
     wrappers and the lane status were never                 hand-off constraints.
     timed, though BIST starts while other lanes
     stream.
F6   CI judged no routed layout.                    medium   Steps ``routed_sc`` and ``routed_top``     CI record, CI 8
                                                             run sign-off's placement, macros, grid,
                                                             routing, slack, sdc, constrained and
                                                             exceptions checks on each routed level.
F7   With the selects free, synthesis gated the     medium   The address is kept ungated, as every      ``make fix-gating-check``,
     BIST address through its reset.                         register whose reset has priority over     ``grade-gating-check``
                                                             its enable.
F8   The partition's scan enable tree broke the     medium   The partition's ECO stage repairs the      sign-off ``electrical``
     0.32 ns slew limit (0.42 ns), since its flow            tree with ``scan_en`` free.
     holds ``scan_en`` constant and recovery sized
     its inverters down.
==== ============================================== ======== ========================================== ======================================
