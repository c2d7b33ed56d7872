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
