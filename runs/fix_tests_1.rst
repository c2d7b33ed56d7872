Run fix-tests-1: the tests of release 1.3.1's fixes, before and after
=====================================================================

Run ``fix-tests-1`` was ``make fix-tests fix-tests-before`` in the working
build on the tree of commit ``3834d5f``, with the simulator at two threads.
Each of the four runs (testbench notes, release 1.3.1 tests) was built and
run on four sources: release 1.3.1 (``build/fix/src``) at 952 ps and the
grade built on it at 833 ps, where each must pass with no assertion of the
RTL failing, and release 1.3 and the grade's patch as released (commit
``bba2de8``), where each must fail with its own line.

``fix-tests``: all four runs passed on release 1.3.1 and on the grade.

``fix-tests-before``: every run failed as required. The first reason or the
first assertion of each:

=========== ======================================================== ========================================================
run         release 1.3                                              grade as released
=========== ======================================================== ========================================================
bank_order  slot 7 streamed rnti 0x128c, expected 0x099a of grant    the same (162 errors)
            B, committed before grant C (162 errors)
reset_write ``a_answer`` in the bridge core fails, then              the same
            ``a_lane0_latency``
reset_burst ``a_first_beats`` in lane 0's streamer fails, then       the same
            ``a_ldpc_header``
reset_late  a grant record was taken at edge k + 3, where the logic  ``cfg_ack`` taken at ``clk_cfg`` edge f + 3, where the
            captures reset; ``cfg_ack`` taken at edge f + 3;         port logic captures reset (6 errors); then
            then ``a_on_outputs`` fails (7 errors)                   ``a_on_outputs``; no grant line, since the grade's link
                                                                     already keeps ``grant_ready`` low at k + 3
=========== ======================================================== ========================================================

Before these rules were written, the runs were tried in Verilator as the
sign-off bench runs them. On the fixed grade, ``signoff run
signoff/rxcfg_1200.toml --only design,bench`` passed design 14 of 14 and bench
16 of 16, with ``bank_order``, ``reset_burst`` and ``reset_write`` after the
runs ``slots``, ``reset_core`` and ``port_reset``. On release 1.3, Verilator
showed the grant and acknowledge lines of ``reset_late`` but not
``a_on_outputs``, which only the simulator's runs catch; ``reset_late`` is
not a sign-off run, since its second top forces a register inside the design.
