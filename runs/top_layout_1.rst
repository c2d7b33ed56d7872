Top layout 1: lane 0 moves to the west column
=============================================

The first floorplan of the top did not route. Lane 0 and the output stage
filled a 66.7 um column east of the partition, and a trial global route
overflowed 10% of the die, up to 253%, all in the lower half of that column.
About 970 bus signals had to cross it to the east pins while lane 0's memories
closed M1 to M4 over 95 of its 116.6 um. Placed timing missed by 0.300 ns, 48
of the 350 failing endpoints on lane 0's ``grant_ready`` into the ingress across
the die.

Lane 0 now stands in a west column with the ingress and the strobe input, whose
pins are on the west edge too. The partition moved east, and a 25 um east strip
next to the east pins holds only the clamps of lanes 1 to 3 and the output
registers of all four lanes. Lane 0's 243 bus bits reach the strip through the
south band. The west column takes the width that the east column had and the
strip that of the former west strip, so the partition kept its rectangle
(172.8 um by 117.18 um on the current netlists) and the south band stayed
14.04 um tall. The derivation is in the floorplan document.

The first placement of the new floorplan still overflowed 5% of the die, and
each trial global route below (layer adjustment 0.25, clock still one net)
showed one more cause:

- No rows in the channel between lane 0's memories and the partition. The
  channel held exactly 14 um of rows between the keep-outs, and cutting rows to
  whole sites left them short of the tap minimum, so the streamer sat west of
  the memories and its bus went round them. The channel is now half a micron
  wider.
- The pin placer packed the east pins into the lower third of the edge, as
  the partition does with its own, and crossed some 700 nets over each other in
  the strip. The east pins of lanes 1 to 3 now keep the partition's order,
  spread evenly, and lane 0's pins take the south end of the edge.
- Buffers outside the regions. The port buffers, then the buffers of repair and
  of the clock tree, join no region, and the legalizer keeps them out of the
  regions' rows. They piled up in the band at the partition's south-east corner
  (3,184% in one gcell) and under lane 0's channel. The port buffers now join
  their port's region, and the regions end after global placement.
- The register port's pins sat at the partition's south-west corner, where lane
  0's bus turns into the band (119%). They now sit under the middle of the
  partition, near its register pins.
- Legalizing the first repair's rebuilt logic cost up to 0.36 ns on lane 0's
  deepest paths (``u_tb_pipe.cb_count`` to ``n_cb``, -0.308 ns after
  placement). A second repair round after legalizing ends at +0.048 ns or
  better.

.. code-block:: text

   first:  [WARNING GRT-9012] 5% of the die asks for more than detailed routing
           can fill, up to 1023% near (238.3, 14.8) um.
   last:   [INFO GRT-9038] Overflow: 3 tracks on 3 gcell edges, 0 edges short of tracks.
           [INFO GRT-9011] Tightest area (9.1, 70.7) (11.4, 73.0) um: 106% of what
           detailed routing can fill; 0.1% of the die is above 100%.

============================== ================== ==================
figure                         east column        west column
============================== ================== ==================
die above 100% at global route 10%                0.1%
worst gcell                    253%               106%
placed setup WNS, slow (ns)    -0.300 (no repair) -0.314 before,
                                                  +0.080 after repair
failing endpoints              350                228 before repair,
                                                  0 after
setup WNS at global route (ns) n/a                +0.076
placed cells                   30,573             27,779
utilization at placement       0.783              0.785
SLVT share                     n/a                3.7%
============================== ================== ==================

The west column's figures are those of ``make place-top`` with the partition's
current views, whose grant and strobe pins are spread over its whole west edge
and whose east pins are packed low. A partition rebuilt outside the build
folder with its grant and strobe pins north of lane 0's memories
(``partition_grant_low`` to ``partition_grant_high`` of the outline) and its
east pins spread over the whole edge took the top to 2 tracks over the adjusted
capacity and 25.8% of the routing resources, against 3 tracks and 27.3%.

The grid analysis moved with the regions: lane 0's load now lies under the two
west bump columns. The analysis kept 6 VDD_SC, 4 VDD_AO (three over the west
column, one over the east strip) and 8 VSS bumps, with worst drops of 1.08%
on VDD_AO, 1.22% on VDD_SC and 1.20% on VSS, under the 1.9% limit.

The placement of the next run, which differs from this one only by a fix to
the scan inputs' constraints, is ``doc/images/rxcfg_placed.png``.

Not checked in this run: routing and sign-off, which follow in
Top layout 2.
