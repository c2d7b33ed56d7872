Reset skew of the grant link
============================

Run ``reset-skew-1`` was the first ``make grade-reset-skew`` on the grade's
RTL of commit ``3cb5171`` (the bench of the testbench notes, reset-skew bench,
18 cases). It failed 2 of 18 cases::

  FAIL reset  2 fall core    rise equal    last take r2  reset s3  running s4  first take s5  taken 17  dropped 17 (a) accepted at s3 in reset at 22488.0845 ns
  FAIL reset  2 fall core    rise core     last take r2  reset s3  running s5  first take s6  taken 17  dropped 17 (a) accepted at s3 in reset at 24275.7025 ns
  RESET SKEW FAIL (2 of 18 cases)

Diagnosis: ``rst_core_n`` is low for two cycles and the core's reset
synchronizer takes the fall a cycle late, at r2, so the logic first captures
reset at s3. The link's own synchronizer takes it at r1 and holds its port
reset low at s1 and s2 only. ``ready_reg`` was set again at once, so
``grant_ready`` was high at s3 and the link took a record that the logic
reset then cleared. Every case with a reset of 24 cycles passed, the design
review's order (row N3) among them.

Fix: ``ready_reg`` loads the port reset in place of 1 (grade RTL patch), so
``grant_ready`` stays low for one edge after the port reset ends.

Run ``reset-skew-2``, the same rule on the fixed RTL (commit ``bba2de8``),
passed 18 of 18 with the same first edges after the reset (s5, or s6 where
the core's synchronizer takes the rise late). ``make grade-reset-skew-bad``
passed: the copy with two cycles of extra port-reset delay failed 16 cases,
the east stage without reset 1, the queues without reset 18 and the copy with
the old ``ready_reg`` the two cases above. The locked bench's twelve runs
passed in Poppy on a copy of the RTL with the fix, made before it was
committed; sign-off runs its own bench on the fixed RTL in the release run.

A copy of the bench without the link's forces, not committed, gave the first
failing case on release 1.3's RTL too, whose port reset comes from the core's
own synchronizer: with the fall taken late, the two-cycle reset reaches that
synchronizer as one cycle. Release 1.3 is not changed, and the case is listed
as open for it.
