ECO 2 layout 1: metal-only changes on release 1.2's routed databases
=====================================================================

ECO 2 (release 1.3) builds the first code-block flag and REVISION from the
spare gates of release 1.2 and reroutes only the changed nets. The map of each
level (``flow/eco2/``) is applied to release 1.2's final database, the nets
that lost pins are trimmed, the changed nets are routed in a scratch session
in which every other net is held as special wiring, and their wiring is
spliced back into the DEF. The frozen check of sign-off compares the result
with release 1.2's final DEF. These runs were made in the working build on
16 threads at most, one level at a time.

What each try showed
--------------------

Routing the changed nets with the signal layers set to M2 to M4 rerouted every
changed net that had wire above M4. The router routes such a net anew, so a
tapped address net lost its M5 wire::

  eco_wiring: net _04633_: routing changed 'M5 ( 162444 80652 ) ( * 88332 )', above M4

Leaving the layers at M2 to M7 and asking the changed nets to stay below M5
was not enough either, since that request is soft (``_04634_`` gained an M5
piece). A changed net with wire from V4 up now keeps its whole wire, held,
and the router connects its new pins to the nearest of its old pins through a
stub net of its own. A net that only lost pins is trimmed back from each lost
pin to the nearest junction, and the walk stops below V4, so a wire from V4
up that served only the lost pin stays as dead metal. Where the trim cut the
via below a kept V4 via, the M4 pad left was under the minimum area (four
``Min Area`` markers on M4 at the top), so the trim now adds a patch of the
minimum area on the kept via.

The partition routed clean on the first try, with 57 nets changed. The top's
first REVISION map tapped bit 2's inverter output, which sits on the register
bus's worst path, and placed the decode 50 um from the bus registers, and the
flow read -197 ps on ``link_addr[2]`` to ``response_rdata[0]``, a 952 ps
path under ``set_max_delay``. The second map takes bits 2 and 3 from their
buffered copies, keeps every tap next to its cluster, replaces the last gate
of each read data bit by one of the same depth, and buffers the two long nets
between clusters. That brought the flow's worst path to +3 ps, then +13 ps.

The router then left 27 to 33 violations at the top, since every neighbour was
held. A second and a third route now free the held nets with wire on M1 to M4
only that lie within 0.2 um of the previous route's violations. A 1 um margin
freed 399 nets and changed 173, far over the goal of 100. Two gates of
``south_3_0`` (its AOI22 and AO22) have pins that no route can reach under
the wires above them, so the map leaves them out, and AOI22 and AO22 inputs
are tied in pairs to one level, so no tie net runs between them.

Equivalence of the top's netlist with the patched RTL then found a real fault
that the layout checks had not: read data bit 0's new gate drove the old net
of the buffer it replaced, whose input was tied low, so the net had two
drivers::

  Verdict: REJECTED (exit 3): candidate-multi-driver in/net.v:19149: net11082 has
  two sources: instance rebuffer11298 (BUFx2_ASAP7_75t_L); instance spare_south_3_0_nand2_0

The map now gives the gate a net of its own to the register. Equivalence then
passed at both levels.

Final figures
-------------

Flow figures after the final stage (slack at SS on the flow's constraints,
hold at the worse corner, violations from the router's check of the whole
level):

============================ ========= ========= ========= ========= ============ ================
run                          level     WNS (ns)  hold (ns) DRC       nets changed frozen
============================ ========= ========= ========= ========= ============ ================
release 1.2 (make-signoff-4) rxcfg_sc  +0.032    +0.017    0         n/a          n/a
eco2-layout-1                rxcfg_sc  +0.032    +0.017    0         57           16 of 16 pass
release 1.2 (make-signoff-4) rxcfg     +0.023    +0.017    0         n/a          n/a
eco2-layout-1, first map     rxcfg     -0.197    +0.017    27        73           n/a
eco2-layout-1, two routes    rxcfg     +0.010    +0.017    10        98           n/a
eco2-layout-1                rxcfg     +0.012    +0.017    0         91           16 of 16 pass
============================ ========= ========= ========= ========= ============ ================

``signoff run --only frozen`` passed at both levels with no change in base
layers, clock tree, ports, pins, pin order, outline and every layer from V4
up (``cells_added`` 0, ``cells_moved`` 0). The layouts rebuild byte for byte:
the partition's final DEF, GDS and netlist and the top's were rebuilt from
their inputs once each and compared by hash.

The masks that change are M1, V1, M2, V2, M3, V3 and M4. The spliced DEFs keep
release 1.2's cells, fill and ties in place, so no base layer changes.

Not checked here
----------------

- Slack through the tapped nets in flat timing was not taken net by net. Flat
  timing's worst paths of the final netlists are in the sign-off record.
- The router's violations are counted by its own check of the whole level.
  The top's sign-off ``drc`` deck runs on a sample of its windows.
- Four cells are dead at the top (``rebuffer11298``, ``_20187_``,
  ``_20242_``, ``load_slew14598``). They stay with their inputs tied low and
  leak as before.
