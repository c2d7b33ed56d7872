Netlist simulations 2: reset, clamp and BIST on the final netlists
==================================================================

``make netsim`` ran inside run ``make-signoff-2`` on the final netlists of
both levels of commit ``fe89d96``, in four states and without timing. The
benches, their harness and the vectors are those of that commit. All four runs
passed.

Reset
-----

Every control output must be known from core edge 6 and cfg edge 4 after
reset::

  reset_x: outputs checked from core edge 6 and cfg edge 4, 0 failing cycles
  reset_x: PASS after 514 core cycles

Clamps with the partition off
-----------------------------

The partition is powered down through ``DOMAIN_CMD``, its outputs are forced
unknown and its registers and memories are made unknown. Lane 0 then commits
and streams back-to-back full-band grants while every clamp output is watched
for unknowns on every cycle. After that the partition is powered up, and lanes
1 to 3 must stream grants that match the model::

  clamp_x: partition off at cycle 2108, 8976 registers and 18 macros set unknown
  clamp_x: lane 0 streamed 45 slots (630 symbols, 10957 words) in 21337 cycles, partition off
  clamp_x: clamps opened after 16 partition clock edges in reset (16 required), 17 in all
  clamp_x: 21384 cycles with the clamps holding unknown inputs, 0 with unknown clamp outputs
  clamp_x: words checked per lane: 10957 397 442 482
  clamp_x: PASS after 25482 core cycles

BIST
----

March BIST runs on all 24 memories through the register port. In the second
run, bit 3 of word 5 of lane 2's second descriptor memory is stuck at 1, and
exactly that fail bit must be set::

  bist: lane 0 BIST_RESULT 0x100      (both runs, and lanes 1 and 3 likewise)
  bist: PASS after 2977 core cycles
  ...g_lane[1].u_lane.u_bank.g_macros[1].u_desc.u_macro: bit 3 of word 5 stuck at 1
  bist: lane 2 BIST_RESULT 0x108
  bist: PASS after 2977 core cycles

========================= ======================= =======================
figure                    clamp-sim-1, bist-sim-1 this run
========================= ======================= =======================
netlists                  earlier layouts         final, ``fe89d96``
cycles with partition off 21,337                  21,337
unknown clamp outputs     0                       0
BIST result, fault run    fail bit set            0x108 on lane 2 alone
========================= ======================= =======================

Not checked: timing in these runs (sign-off's gatesim and flat timing cover
it), and any fault but the one planted.
