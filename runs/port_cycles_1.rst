Port cycles of the 1.2 GHz grade against release 1.3
=====================================================

Run ``port-cycles-1`` compared, cycle by cycle, what the ports and the lanes
see on release 1.3's RTL and on the grade's, both at 833 ps. It asked two
things: which counts that the specification fixes at the ports the grade
keeps, and by how much grant acceptance and commit times move. It ran on the
grade's RTL before the link register's reset fix (reset-skew bench), which
changes ``grant_ready`` only at a core reset whose edges the two reset
synchronizers take a cycle apart, an event that no run here contains.

Neither bench of this run is committed. The locked testbench ran unchanged in
Poppy, one thread, with a monitor bound beside it as a second top that reads
the ports and the lanes' acceptance and commit events by hierarchical
reference. A lane-alone bench drove one ``rxcfg_lane`` with random grants and
settings. A comparison of the two RTLs' traces was seen to fail on a trace
with one LDPC beat and one commit moved by a cycle, which it reported as one
differing port event and a commit shift of one.

Counts that the specification fixes
-----------------------------------

======================================== ========================== =============================
count                                    why the patch leaves it    measured, both RTLs
======================================== ========================== =============================
first beat 8 cycles after the strobe,    strobe input and east      52,782 first beats, all at 8;
LDPC header words at t + 10 to t + 13    stage unpatched; the       every east beat equal in all
                                         streamer's new register    twelve runs
                                         lies beside the beat path
strobes at least 32 cycles apart         strobe input unpatched     strobe events equal
grant taken by an idle lane 3 cycles     ingress unchanged but for  415 grants at 3 cycles
after the link                           its reset
``reg_ack`` two cycles after             lane, lane registers and   2,346 accesses at 2 cycles
``reg_valid``                            partition unpatched
register port decides at the third       port half unpatched        every ``cfg_ack`` equal but
``clk_cfg`` edge                                                    the refusal window's answers
full-band commit within 412 cycles       a bound, not a count       ``workload`` 265 on both
======================================== ========================== =============================

The refusal window grows from nine to twelve cycles, as the specification
gives. In run ``reset_core`` one answer differs for that reason, and in
``port_reset`` the first one, after which that bench's timeline moves by one
``clk_cfg`` period, so ``port_reset`` was not compared event by event.

What moves
----------

From the patch: the transport-block pipeline's ``TRIPLE`` and ``INDEX`` steps
come once per grant, so ``tb_valid`` and ``tb_done`` come exactly 2 cycles
later. The rate matcher starts on ``tb_valid`` and its divisions and products
add 1 to 5 cycles, so it finishes 3 to 7 cycles later than release 1.3's,
counted from the lane's acceptance. A commit waits for the RE-map pass, the
pipeline and the rate matcher, so it moves by 0 to 7 cycles: 0 where the
RE-map pass ends last, which is almost every grant. A grant dropped on its plan
holds the lane exactly 2 cycles longer. A queued grant is taken when the lane
is free again, so it moves by as much as the grant ahead of it, and the shifts
add up while the queue keeps the lane busy.

Locked testbench, grade less release 1.3, in cycles:

=========================== ============= ============ ============= ============= =========================
run                         port events   link         lane          commits       dropped on the plan: lane
                            (differing)   acceptances  acceptances                 free again
=========================== ============= ============ ============= ============= =========================
``workload``                5,796 (0)     24, all 0    24, all 0     24, all 0     none
``basic +next=first_cb``    23,584 (0)    120, all 0   0 to 5        0 to 5        5 grants, +2 each
                                                       (10 moved)    (20 of 110)
``basic +vectors=r1``       88,018 (0)    652, all 0   0 to 2        0 to 2        148 grants, +2 each
                                                       (44 moved)    (8 of 504)
``tables``                  94,798 (0)    592, all 0   0 to 2        0 to 2        12 grants, +2 each
                                                       (12 moved)    (12 of 532)
``slots``, ``settings``,    equal         all 0        all 0         all 0         none
``power``, ``reset_cfg``,
``bist``
``reset_core``              5,604 (1)     117, all 0   all 0         all 0         none
=========================== ============= ============ ============= ============= =========================

All 24 runs ended in BENCH PASS. ``tables`` shows the design review's case
(row N2): lane 0's commit at edge 1,147 on release 1.3 and 1,149 on the grade.

Lane-alone runs at 833 ps, 17,000 random grants in seven runs: commits moved
by 0 to 6 cycles (never 7); the rate matcher finished 3 to 7 cycles later; the
pipeline exactly 2; a plan drop exactly 2; a malformed grant 0. Every grant
whose rate matching ended after its RE-map pass had four layers and 133 to 152
code blocks. The longest commit was 281 cycles on release 1.3 and 286 on the
grade, both with 152 code blocks, against the bound of 412. With the next
grant offered as soon as one is taken and slot starts every 448 cycles,
acceptance moved by at most 6 cycles with no plan drops, 14 with 30% of the
grants dropped on their plan, and 2 a grant when all were dropped (798 after
400 grants). With 70% dropped, a 12-cycle shift pushed one grant past its
slot start, and from there the lane ran a slot behind (928 cycles).

Not run: a 7-cycle commit shift, which needs a carry-holding ``Qm * v`` in a
grant whose rate matching ends last and which no allowed grant gives; the
backlog through the top's ingress; the partition's offer arbitration, which
can move a queued grant of lanes 1 to 3 by one more cycle; Verilator.
