BIST simulation 1: March C- on the 24 memories of the final netlists
====================================================================

The BIST bench ran on the final netlists of both levels, in four states and
without timing, with the project's memory models, which write as the macros do
(the kit's model ORs each write into the old word). After both resets the
partition was powered up, and BIST was started on all four lanes at once
through the register port. Every lane reported done with no fail bit, so all
24 memories passed, 6 of lane 0 in the top and 18 of lanes 1 to 3 in the
partition. With a stuck bit planted in one memory, exactly that memory failed.

========================== ==============================================================
input                      this run
========================== ==============================================================
bench                      ``bist_tb`` and its harness at commit ``42fb932`` (the log
                           names ``ee7eaae``, a later commit with the same bench files)
top netlist                ``build/rxcfg/final/rxcfg.v`` of ``top-layout-3``
                           (md5 ``feea3783f2bf5bd1605f71ea4ee5cd96``)
partition netlist          ``build/rxcfg_sc/final/rxcfg_sc.v`` of ``sc-layout-5``
                           (md5 ``fcbee490005b1a97cce35d12b9d27da9``)
========================== ==============================================================

The bench polls BIST_RESULT of each lane until its done bit is set, and then
expects 0x100 (done, no fail bit). BIST_CTRL must then read done and STATUS
idle. The harness checks the top's outputs for unknowns throughout, as in the
other benches.

Result
------

============================== ============== ==================================
run                            BIST_RESULT    verdict
============================== ============== ==================================
``bist``                       0x100 on all   PASS, all lanes done at cycle 2,767,
                               four lanes     2,977 cycles in all
``bist_fault`` (planted fault  0x108 on lane  PASS, exactly the planted memory
expected)                      2, 0x100 on    fails
                               the others
``selftest_bist`` (planted     0x108 on lane  FAIL, as it must
fault not expected)            2
============================== ============== ==================================

The fault run plants bit 3 of word 5 stuck at 1 in the descriptor memory of
bank B of lane 2 (``g_lane[1].u_lane.u_bank.g_macros[1].u_desc``), which is
fail bit 3 of that lane. The model confirmed that it planted the fault in
exactly one instance.

.. code-block:: text

   bist: all lanes done at cycle 2767
   bist: lane 0 BIST_RESULT 0x100
   bist: lane 1 BIST_RESULT 0x100
   bist: lane 2 BIST_RESULT 0x100
   bist: lane 3 BIST_RESULT 0x100
   bist: PASS after 2977 core cycles

.. code-block:: text

   bist_tb.harness.dut.u_sc.g_lane[1].u_lane.u_bank.g_macros[1].u_desc.u_macro: bit 3 of word 5 stuck at 1
   bist: lane 2 BIST_RESULT 0x108
   ERROR [cycle 2872] BIST_RESULT of lane 2 reads 0x108, expected 0x100
   selftest_bist: failed as expected

The BIST path does not touch the LDPC bus, so the streamer change of commit
``df69e3c`` leaves this bench as it is. Its synthesized netlists gave the same
results (0x100 on every lane, 0x108 on lane 2 with the fault).

Rerun
-----

On the final netlists of the layout after the RTL change::

  make netsim-bist netsim-bist-fault BUILD=... \
      NETLIST_TOP=build/rxcfg/final/rxcfg.v NETLIST_SC=build/rxcfg_sc/final/rxcfg_sc.v
  make netsim-figures BUILD=...

Not covered: timing at the memories' pins, since the bench runs without it,
and faults other than a stuck bit (coupling and address faults were not
planted).
