Clamp simulation 1: VDD_SC off on the final netlists
====================================================

The clamp bench ran on the final netlists of both levels, in four states and
without timing. The partition was powered down through DOMAIN_CMD, its outputs
were forced unknown and its 8,970 registers and 18 memories were made unknown.
Lane 0 then committed and streamed back-to-back full-band grants for 45 slots
while the partition stayed off. After that the partition was powered up again,
and lanes 1 to 3 each streamed one more slot. The run passed.

========================== ==============================================================
input                      this run
========================== ==============================================================
bench                      ``clamp_x_tb`` and its harness at commit ``42fb932``
top netlist                ``build/rxcfg/final/rxcfg.v`` of ``top-layout-3``
                           (md5 ``feea3783f2bf5bd1605f71ea4ee5cd96``)
partition netlist          ``build/rxcfg_sc/final/rxcfg_sc.v`` of ``sc-layout-5``
                           (md5 ``fcbee490005b1a97cce35d12b9d27da9``)
vectors                    the ``workload`` set of commit ``809f3ce``
========================== ==============================================================

These netlists were laid out before the LDPC bus took the TB header words, so
they still send two TB descriptor words at symbol 0. They therefore ran against
the workload set as it stood before that change, which the harness reads in
its old form. The command was::

  make netsim-clamp BUILD=... NETLIST_TOP=build/rxcfg/final/rxcfg.v \
      NETLIST_SC=build/rxcfg_sc/final/rxcfg_sc.v \
      NETSIM_VECTORS=build/netsim/vectors-809f3ce/tests/cases/vectors/workload

What was watched
----------------

On every falling edge of ``clk_core`` the bench reads the input and the output
of all 782 clamp gates of the top. While the partition is off every input must
be unknown and no output may be. The harness also checks every output of the
top (``grant_ready``, the 12 valids and the data buses of all four lanes) for
unknowns, and for data that is not 0 while its valid is low. Lane 0's three
buses are compared word by word with the vectors, and every LDPC word must
come in its own cycle after the strobe.

=========================== ======== =========================================
clamp group                 gates    partition outputs
=========================== ======== =========================================
``u_clamp_dmap``            387      ``dmap_valid`` and ``dmap_data``, lanes 1
                                     to 3
``u_clamp_dscr``            147      ``dscr_valid`` and ``dscr_data``
``u_clamp_ldpc``            195      ``ldpc_valid`` and ``ldpc_data``
``u_clamp_reg``             34       ``reg_ack``, ``reg_error``, ``reg_rdata``
``u_clamp_scan``            10       ``scan_out`` of chains 0 to 9
``u_clamp_status``          6        ``lane_available``, ``lane_idle``
``u_clamp_grant``           3        ``grant_ready``
total                       782
=========================== ======== =========================================

Result
------

================================================= ===================================
figure                                            clamp-sim-1
================================================= ===================================
cycles with the partition off and lane 0          21,337 (45 slots, 630 symbols)
streaming
cycles with all 782 clamp inputs unknown          21,384
cycles with an unknown clamp output               0
unknown or stray top outputs                      0
lane 0 words checked against the vectors          10,867, no mismatch
partition clock edges in reset before the         16 (16 required), 17 in all
clamps opened
lanes 1 to 3 after power-up                       14 symbols each, as the vectors give
                                                  them
words checked on lanes 1 to 3, both slots         393, 438, 478
whole run                                         25,482 core cycles, 106 s, PASS
================================================= ===================================

.. code-block:: text

   vectors: 24 grants, two TB descriptor words at symbol 0
   clamp_x: partition off at cycle 2108, 8970 registers and 18 macros set unknown
   clamp_x: lane 0 streamed 45 slots (630 symbols, 10867 words) in 21337 cycles, partition off
   clamp_x: clamps opened after 16 partition clock edges in reset (16 required), 17 in all
   clamp_x: 21384 cycles with the clamps holding unknown inputs, 0 with unknown clamp outputs
   clamp_x: words checked per lane: 10867 393 438 478
   clamp_x: PASS after 25482 core cycles

Bad inputs
----------

``make netsim-selftest`` ran in the same session on the same netlists, and
each of its runs failed as it must:

- With the enable of ``u_clamp_dmap.g_bit[5]`` tied open in a copy of the top
  netlist, the bench reported an unknown on lane 1's demapper data from cycle
  42 on, while the partition was still unpowered after the reset, and failed.
- On the workload set of the current commit, whose LDPC form the netlists do
  not have, it reported LDPC word 1 of symbol 0 nine cycles after the strobe
  where ten were expected, on each of lanes 1 to 3, and failed.

.. code-block:: text

   ERROR [cycle 42] unknown on dmap_data(lane 1)
   selftest_clamp: failed as expected
   ERROR [cycle 1583] lane 1 slot 0 symbol 0: LDPC word 1 9 cycles after the strobe, expected 10
   selftest_format: failed as expected

The same self-test on the synthesized netlists of the new form (below), with
the old workload set as the bad input, reported word 1 ten cycles after the
strobe where nine were expected.

The partition's new LDPC form
-----------------------------

The streamer change of commit ``df69e3c`` has no layout yet. Its synthesized
netlists (``make synth`` at that commit, in a separate build folder) passed the
same bench against the current workload set, in the new form, with lane 0's
word count up by 2 a slot for the two extra TB header words:

.. code-block:: text

   vectors: 24 grants, TB header words 0 to 3 after one idle cycle at symbol 0
   clamp_x: 21384 cycles with the clamps holding unknown inputs, 0 with unknown clamp outputs
   clamp_x: words checked per lane: 10957 397 442 482
   clamp_x: PASS after 25482 core cycles

Rerun
-----

The final netlists of the layout after the RTL change replace the ones above.
The run then takes the current workload set, which is the default::

  make netsim netsim-selftest BUILD=... \
      NETLIST_TOP=build/rxcfg/final/rxcfg.v NETLIST_SC=build/rxcfg_sc/final/rxcfg_sc.v
  make netsim-figures BUILD=...

``netsim-figures`` prints each run's commit, vector set and netlist checksums
with every line quoted here, and the count of clamp gates by group.

Not covered: timing, glitches and leakage paths, and the partition's inputs,
which the always-on side holds static while the partition is off.
