Hokitika-RXCFG floorplan
========================

The die is a 2:1 rectangle, 266.98 um by 133.38 um, with the partition
``rxcfg_sc`` as one hard rectangle in its middle and north. Grants and strobes
come in on the west edge, the three buses leave on the east edge, and the
register port, clocks, resets and test pins sit on the south edge. Lane 0
stands in an always-on column west of the partition, together with the ingress
and the strobe input, which have their pins on the same edge. A thin strip east
of the partition holds the clamps of lanes 1 to 3 and the output registers of
all four lanes, next to the east pins. A band along the south edge holds the
register port, the bridge, the domain controller and the partition's clock
gate, and carries lane 0's bus from the west column to the east strip.

::

   0          67.82                                        250.13      266.98
   +--------------+-------------------------------------------+----------+ 133.38
   | ingress,     | rxcfg_sc (VDD_SC)                         | east     |
   | strobe input | lane 3 | lane 2 | lane 1                  | strip:   |
   |--------------| columns, memories two high                | bus      |
   | lane 0,      |                                           | clamps,  |
   | memories two |                                           | output   |
   | high between |                                           | regis-   |
   | two channels |                                           | ters     |
   +--------------+-------------------------------------------+          | 15.12
   | south band: register port, bridge, domain controller,    |          |
   | clock gate, lane 0's bus to the east strip               |          |
   +----------------------------------------------------------+----------+ 0

The die is fixed at 266.976 um by 133.38 um, and a change of the netlists no
longer moves it. The run ``make outline`` divides it into the regions below. It
reads only the technology and the memories' LEF, writes its report to
``build/rxcfg/outline/outline.rpt`` and its numbers to
``build/rxcfg/outline/outline.tcl``, which the floorplans of both levels read,
so the partition's rectangle and the top's outline always come from the same
figures. The locked limits hold the die's area between 35,250 and 35,970 um2.

An earlier floorplan put lane 0 in a column east of the partition, between the
partition and the east pins. It did not route, because about 970 bus signals
had to cross a column whose memories closed M1 to M4 over most of its height.
The run record Top layout 1 compares the two.

Die size
--------

The die was sized once, at RTL freeze, so that cells and memories fill 62% of
the core after scan insertion and before the clock tree. The netlists of that
freeze had 39,709 cells in ``rxcfg_sc`` and 19,846 in ``rxcfg``. They have
plain flip-flops, so every flip-flop is counted at the area of its scan twin
(``DFFHQNx1`` at ``SDFHx1``, and so on). Taps are counted too, since they take
row space. The top's gates are given to the regions in which the floorplan
puts them (see the regions below).

======================================= ===========
content                                 area (um2)
======================================= ===========
partition cells, flip-flops as scan     6,416
partition memories (12 + 6)             8,835
top cells in the west column            2,516
top cells in the south band             259
top cells in the east strip             461
top memories (4 + 2)                    2,945
taps (estimate)                         118
total                                   21,551
======================================= ===========

The core then needs 21,551 / 0.62 = 34,760 um2. With a core margin m of
1.08 um (four rows) on every side and a core height H, a 2:1 die means
(2 H + 2 m) H = 34,760, which gives H = 131.2 um. We round H to whole rows
(131.22 um, 486 rows) and the die width to 0.432 um, so the core is 264.82 um by
131.22 um and fills 62.0%. The die is then 266.976 um by 133.38 um
(35,609 um2, aspect 2.002), and these are the figures that the outline now
holds.

Regions
-------

The band, the columns and the partition follow:

- The south band must be at least 12 um tall, and it must carry lane 0's 243
  bus bits to the east strip. M4 and M6 give 32.2 horizontal tracks a micron
  (M6 less the 27% that its straps take), and the bus may take 60% of them, so
  the bus needs 12.6 um. The partition's origin is kept on a 2.16 um grid in y
  (rows and M4 tracks) and a 0.432 um grid in x (sites and the M3 to M5 tracks).
  The first such y above 1.08 + 12.6 um is 15.12 um, so the band is 14.04 um
  tall.
- The partition runs from there to the core's north edge, 117.18 um.
- The west column must hold lane 0's four large memories two high and two
  wide (33.44 um), with a channel on either side. A channel is 14 um of rows
  plus a 1 um keep-out at each end, and half a micron more, since rows are cut
  to whole sites at both ends and a row under 14 um gets no tap. So the column
  needs 33.44 + 2 x 16 + 1 = 66.44 um, and the partition starts at
  x = 67.824 um. The ingress and the strobe input share the column, north of
  lane 0's memories. The column's cells then fill 52% of the room that the
  memories leave.
- The partition takes the rest of the width up to the east strip, which is
  held to the larger of two bounds. The last bump column stands over the strip
  on VDD_AO, and its footprints reach from x = 251.49 um to the core's edge at
  265.90 um. With the 0.4 um by which the top's straps stop short of the
  partition (see the power grid below), that takes 14.81 um. The strip's rows
  lie east of the partition's 1 um keep-out, and a row under 14 um gets no tap
  and is cut, so the strip needs 14 + 1 + 0.5 = 15.5 um. The rows bound wins,
  and the partition's east edge snaps down to x = 250.128 um, which leaves
  15.77 um of strip. Its cells need far less (at 62% they would take 6.3 um).

The partition is 182.304 um wide and 117.18 um tall. With the freeze figures
its cells and memories fill 73.6% of its core, and the placed partition of the
run ``floorplan-fixed-1`` reads 0.757 at placement.

Until that run the east strip was held to at least 25 um, which was meant as
room for the last bump column, and the partition was 172.8 um wide (77.7% of
its core with the freeze figures). A first try of the fixed outline ended the
partition at the bump bound alone (east edge 250.992 um, 14.90 um of strip).
The strip's rows were then 13.9 um wide and were cut, so that the strip's 461
um2 of cells had 192 um2 of rows, and the top's grid stage stopped on the
region's utilization.

============= ================== ================ ===============================
region        x (um)             y (um)           contents
============= ================== ================ ===============================
die           0 to 266.976       0 to 133.38
core          1.08 to 265.896    1.08 to 132.30   62.0% full at RTL freeze
west column   1.08 to 67.824     15.12 to 132.30  lane 0, ingress, strobe input
south band    1.08 to 250.128    1.08 to 15.12    register port, control, bus
partition     67.824 to 250.128  15.12 to 132.30  73.6% of its core at freeze
east strip    250.128 to 265.896 1.08 to 132.30   clamps, output registers
============= ================== ================ ===============================

When lane 0 moved from an east column to the west column, the partition moved
east by 41.47 um and kept its rectangle.

.. image:: images/rxcfg_regions.png
   :alt: Placed top with the partition's placement inside it, cells coloured by region and lane

The picture shows the placed top of the run ``floorplan-fixed-1`` with the
partition's own placement drawn inside its rectangle. Lane 0 is dark blue and
the ingress, the strobe input and the grant clamps light blue, lanes 3, 2 and 1
are purple, green and orange from west to east, the east strip is red and the
south band grey. Memories are outlined. It is drawn from the two placed DEFs::

   python3 scripts/draw_regions.py build/rxcfg/place/place.def \
     build/rxcfg_sc/place/place.def --outline build/rxcfg/outline/outline.tcl \
     --lef "$FLOW_HOME/platforms/asap7/lef/*.lef" \
     --lef build/rxcfg_sc/abstract/rxcfg_sc.lef -o doc/images/rxcfg_regions.png

Cells that synthesis or repair named freely take the colour of most of their
neighbours on small nets, so a few repeaters of lane 0's bus show up blue in the
band.

Lanes
-----

The plan stacks the three lanes as bands of at least 44 um. The partition's
core is 115.02 um tall, which leaves 38.34 um a band, so the lanes become
columns instead (lane 3, 2 and 1 from west to east). Each keeps the plan's flow:
its units west of its memories and its streamer east of them.

In a column, the four large memories stand two high and two wide, back to back.
The west pair (the RE maps, written by the RE-map unit) is upright with its pins
facing west, toward the units. The east pair (the descriptors) is mirrored with
its pins facing east, toward the streamer. The two header memories sit on top
of the column, back to back too. Lane 0 in the west column has the same
arrangement, standing on the south band, so that its streamer in the east
channel hands its bus straight down into the band. The floorplan finds every
memory by its instance name (``g_lane[i]`` is lane i + 1, ``u_lane0`` is lane 0,
and ``u_remap``, ``u_desc`` and ``u_hdr`` give the role), and places it on the
site grid, upright or mirrored only.

A memory's lowest pin lies 48 nm above its edge, where the router cannot reach
it on M4 beside the obstruction of a memory standing right below. Every memory
that stands on another is therefore lifted by 0.576 um, a whole number of tracks
on M2 to M6. Lane 0's memories then reach y = 111.47 um.

A row piece under 14 um next to a memory gets no tap, so memories are either
flush with each other or at least 16 um apart. The three columns of the
partition are spread evenly with gaps of 19.97 um, and lane 0 has 16.79 um to
the west and 16.51 um to the partition. If the numbers ever leave less, the
last column closes up to the east edge. If the partition grows to 134 um, the
lanes go back to bands with one row of memories each. Every memory has a 1 um
keep-out in which rows are cut.

Pins
----

================================================ ============================= ========================
ports                                            top edge                      partition edge
================================================ ============================= ========================
``grant_*``, ``strobe_*``                        west, north of lane 0's       west, 98.41 to 115.02 um
                                                 memories (113.5 to 132.3 um)
``dmap_*``, ``dscr_*``, ``ldpc_*``, lane 0       east, 0 to 17.1 um
``dmap_*``, ``dscr_*``, ``ldpc_*``, lanes 1 to 3 east, 17.1 to 130.3 um        east, 2.08 to 115.12 um
``cfg_*``, clocks, resets, ``test_mode``          south, 122.5 to 195.4 um
``scan_*``                                       south                         south
``reg_*``, ``lane_available``, ``lane_idle``,                                  south, 42.9 to 116.4 um
``clk_core``, ``rst_sc_n``, ``test_mode``                                      (two at 2.1 um, one at
                                                                               140.6 um)
================================================ ============================= ========================

Positions on the partition's edge are in the partition's own coordinates (its
origin is at 67.824, 15.12 um in the top). Horizontal pins use M4 and M6,
vertical pins M5. A bit of lane l sits on bits
[W l + W - 1 : W l] of its bus, W being 128, 48 and 64 for ``dmap``, ``dscr``
and ``ldpc``, and bit l of each valid.

The east pins of lanes 1 to 3 keep the order of the partition's own east pins
and are spread evenly over the stretch of edge that the partition spans, so
that no two of these nets cross in the east strip. Where the partition spreads
its pins alike, each bit runs straight from its partition pin through its clamp
and output register to its port. Lane 0's pins take the south end of the edge,
where its bus comes out of the band. The register port's pins sit under the
middle of the partition, near its register pins, which keeps the bridge and the
register file out of the corner where lane 0's bus turns into the band.

The partition's M6 pins lie on its own M6 tracks, which fall 16 nm off the
top's at the partition's origin (15.12 um is no multiple of the 64 nm pitch).
The top's M6 tracks are therefore shifted by 16 nm to meet them. The top's
cells have no pins on M6, and M4 and M5 line up without a shift.

The partition's grant and strobe pins lie on its west edge north of lane 0's
memories, from 98.41 to 115.02 um in the partition (113.53 to 130.14 um in the
top), within ``partition_grant_low`` and ``partition_grant_high`` of the
outline. The ingress therefore reaches them without crossing lane 0's memories
(top 111.47 um, keep-out 112.47 um). The partition's east pins are spread over
2.08 to 115.12 um of its edge. Its register pins lie between 42.9 and 116.4 um
of its south edge, except ``reg_wdata[29]`` and ``reg_wdata[30]``, which sit at
its south-west corner (x = 69.9 um in the top), and ``reg_rdata[30]`` at
140.6 um (208.4 um in the top). The first two run about 70 um through the band
to the register port.

Regions of the top
------------------

The top holds lane 0, the ingress, the strobe input and the grant clamps in the
west column, and the bus clamps and the output registers in the east strip, as
placement regions. Synthesis keeps the module names on registers only, so each
gate takes the region that most of its neighbours on small nets belong to. The
buffers that placement puts on the ports join the region of their port. The
rest of the top (register port, bridge, domain controller) is free and settles
in the south band. Only the south band joins the west column and the east
strip, since the partition closes M1 to M7 over its whole rectangle.

The regions hold during global placement only. The legalizer keeps every cell
that is not a member out of a region's rows, and the buffers of repair and of
the clock tree join no group, so they ended up to 110 um away in the south
band while the regions stood.

Scan
----

Flip-flops become scan flip-flops after the floorplan, and chains are stitched
after a first placement by a snake through the placed flops. The partition's
snake runs in rows, the top's in columns, so that no link of a top chain jumps
across the partition. Each chain holds flops of one clock.

========= =========== ========== ============
level     chains      clock      flops each
========= =========== ========== ============
partition 0 to 9      clk_core   897
top       10          clk_cfg    96
top       11 to 17    clk_core   706 to 707
========= =========== ========== ============

The partition's chains reach the top's ``scan_out[9:0]`` through the clamps.
``scan_en`` is buffered into a tree by the repair after placement, and drives
at most three pins directly. The partition's functional mode holds ``scan_en``
at 0, so the routed database's cell recovery takes the tree for a constant and
may size its inverters down below the slew limit. In release 1.3.1 and the
1.2 GHz grade the partition's ECO stage therefore repairs the tree's slew and
load once more with ``scan_en`` free, for design rules only.

Power grid
----------

Both levels have the same grid up to M7. The partition's M7 straps are its
supply pins, VDD_SC and VSS. The top adds M8 and M9, which carry no signals.

===== ================== ========== ========== ======================================
layer use                width (um) pitch (um) notes
===== ================== ========== ========== ======================================
M1    followpins         0.018      0.54
M2    followpins         0.018      0.54
M5    straps             0.12       1.8        1.08 over the memories
M6    straps             0.288      2.7
M7    straps             0.544      5.4        the partition's supply pins,
                                                  centred on its core
M8    straps, top only   1.6        5.4        via to M7 at a cut pitch of 0.08
M9    straps, top only   1.6        5.4        via to M8 at a cut pitch of 0.114
===== ================== ========== ========== ======================================

The pitch is that of a VDD and VSS pair, so on M8 and M9 a strap of each net
lies every 5.4 um and the two nets alternate 2.7 um apart. These straps cannot
be made wider at this pitch. The rules want 1 um between straps wider than
1 um, and 1.6 um straps leave 1.1 um, so 1.7 um is the most.

The memories' supply pins run on M4 and join the M5 straps. The vias from M6 to
M7 use a cut pitch of 0.08 um, because the default array places V6 cuts closer
than the 45 nm the rules allow. The memories' grid keeps a halo of half the row
keep-out, so that the first rail past the keep-out still gets its via to M5.
The memories' M5 straps start 0.2 um into each memory at both levels. The
supply pins stop 48 nm inside the memory's side edges, and a strap gets its via
only where it lies wholly on a pin. Offsets from 0.108 to 0.22 um keep all
sixteen pairs over a 256x64 memory on its pins. At 0.3 um the last VDD strap
ended 80 nm past them, and 330 of the partition's pins (110 of lane 0's in the
top) went without that via.

The grid log of the partition still has 210 PDN-0110 warnings, all of them M5
to M6. Memory straps end at the memory's edge, and where a core M6 strap lies
over the 0.576 um gap between stacked memories, or over the top edge of the
header memories, it overlaps the strap's end by only 45 to 51 nm. Every such
strap has its vias at the other M6 straps that cross it, about fifteen over a
256x64 memory. The top's memories sit elsewhere on the M6 pitch, and its log
has none.

The partition's M7 straps are centred on its core, so that its first and last
VDD_SC straps lie 0.97 um from the core's edges. With the top's offset of
2.0 um the partition's east edge lay 4.6 um past its last VDD_SC strap, and the
grid stage read 2.90 mV there instead of 2.24 mV.

In the top, M8 and M9 are first drawn as VDD_AO and VSS over the whole die.
Over the partition the VDD_AO straps are handed to VDD_SC and end 0.4 um short
of the partition's edge on either side, and a VDD strap that lies across the
edge is dropped there. VSS runs through. The new VDD_SC straps get their vias
down to the partition's M7 pins. The cut is 0.4 um so that the band's third
VDD_AO strap on M8 (y = 13.08 to 14.68 um, 0.44 um below the partition) stays
whole under the partition, with its vias to M7 and M9. Under the partition the
band then has three VDD_AO straps on M8, at y = 3.08, 8.48 and 13.88 um.

Bumps
-----

The bumps lie on a 50 um grid, centred on the die: six columns from x = 8.49 um
and three rows from y = 16.69 um, 18 sites, each a 14 um footprint on M9. The
first two columns lie over the west column and the last over the east strip.
Sites over the partition feed VDD_SC or VSS, the others VDD_AO or VSS. Within a
region the rail's sites are taken in a checkerboard order, and every always-on
region with load (the west column with lane 0 first, then the east strip) gets
a VDD_AO site before any region gets a second. The south band has no site of
its own, and the VDD_AO bump at (8.49, 16.69) reaches over its west end.

A bump feeds every M9 strap of its net whose centre line lies under its
footprint. Each such strap is fed at one point, on its centre line at the
bump's centre along the strap, over a square as wide as the strap. A strap
that ends under the footprint is fed at its end. With straps 5.4 um apart, a
bump feeds two or three straps. For example, the VDD_SC bump at
(108.49, 16.69) feeds the straps at x = 105.68 and 111.08 um, and the VSS bump
at (258.49, 116.69) those at 254.18, 259.58 and 264.98 um. The grid stage's
analysis and sign-off use these same points. The grid stage writes them to
``build/rxcfg/grid/sources.toml``, and they are copied into the ``[power]``
table of ``signoff/rxcfg.toml``.

The analysis at the grid stage tries 4 to 6 VDD_SC sites and 2 to 6 VDD_AO
sites. It also tries giving one partition site of the lowest row to VDD_AO for
the band, since those footprints reach 5 um into the band. Of the trials within
0.1 mV of the least worst drop, it keeps the one with the least sum of the
three rails' drops. The runs ``top-layout-3`` and ``floorplan-fixed-1`` chose
the same map as before, with no band site:

========== ======= ======= ======== ======== ======== ========
y (um)     x 8.49  x 58.49 x 108.49 x 158.49 x 208.49 x 258.49
========== ======= ======= ======== ======== ======== ========
116.69     VDD_AO  VSS     VDD_SC   VSS      VDD_SC   VSS
66.69      VSS     VDD_AO  VSS      VDD_SC   VSS      VDD_AO
16.69      VDD_AO  VSS     VDD_SC   VDD_SC   VDD_SC   VSS
========== ======= ======= ======== ======== ======== ========

That is 6 VDD_SC, 4 VDD_AO and 8 VSS bumps, fed at 16, 11 and 22 points: three
VDD_AO bumps over the west column and one over the east strip.
``build/rxcfg/grid/bumps.csv`` lists the sites.

Grid analysis
-------------

The analysis runs after the grid is built, on a copy of the design whose cells
are spread by a quick placement, so that each region's current lands about
where it will. Cells draw the timer's power at a uniform activity of 0.2 and a
40 ps clock slew standing in for the tree, and each memory draws the
specification's figure (1.4 mW and 0.5 mW). The partition's estimate is the
current of ``u_sc`` in the top. The partition is fed where the top's M8 straps
cross its M7 straps, and the top at the bump points above. Drops are at the
slow corner's 0.63 V. The final stage runs the same analysis again on the
routed top, with its repair buffers and clock tree, at the bumps that the grid
stage chose. The figures are those of the run ``floorplan-fixed-1``.

============ ======= ============ ======== =========== ========
level        net     power (mW)   drop mV  drop %      limit %
============ ======= ============ ======== =========== ========
partition    VDD_SC  59.5         2.24     0.36        0.5
partition    VSS     59.5         2.30     0.37        0.5
top, grid    VDD_AO  20.3         7.06     1.12        1.9
top, grid    VDD_SC  59.5         10.09    1.60        1.9
top, grid    VSS     79.8         9.33     1.48        1.9
top, routed  VDD_AO  21.7         10.08    1.60        1.9
top, routed  VDD_SC  59.5         10.09    1.60        1.9
top, routed  VSS     81.3         9.89     1.57        1.9
============ ======= ============ ======== =========== ========

The partition's worst points lie along its east edge, among lane 1's streamer
registers next to the east pins. The worst VDD_AO point of the routed top lies
in the band under the partition, at x = 131 um. The band holds 4,765 cells
under the partition, most of them repeaters of lane 0's bus that the spread
copy does not have yet. In the run ``top-layout-3``, giving the band the site at
(158.49, 16.69) lowered that point's drop by about 2.3 mV in a trial on the
routed top, but raised VDD_SC by 0.6 mV, and VDD_SC is the rail closest to
its limit, so the site stays with VDD_SC.

With only two VDD_AO bumps the top's VDD_AO dropped 26.0 mV, and a third and
fourth brought it to 10.5 and 6.8 mV. An earlier analysis of the partition showed that M5 straps at 5.4 um let the
followpins between them drop 9.1 mV, where a pitch of 1.8 um brought that to
about 2.5 mV. The reports are ``build/rxcfg_sc/grid/ir.rpt``,
``build/rxcfg/grid/ir.rpt``, ``build/rxcfg/grid/bump_trials.rpt`` and
``build/rxcfg/final/ir.rpt``.

Sign-off reads the same bump points and checks the routed top at the typical
corner (0.7 V), with the power of the testbench's workload on the final
netlist and the partition at the power of its own sign-off run. In the run
``top-layout-3`` (``signoff run signoff/rxcfg.toml --only power,ir``) the top
drew 53.5 mW, of which 36.6 mW is the partition's and 6.6 mW the six memories'.

======= ======== ======== ======== =========================================
net     drop mV  drop %   limit %  worst point
======= ======== ======== ======== =========================================
VDD_AO  6.40     0.92     1.9      ``clkbuf_1_0_0_clk_core`` (115.3, 9.5),
                                   in the band
VDD_SC  6.27     0.90     1.9      the partition's pins
VSS     6.81     0.97     1.9      the partition's pins
======= ======== ======== ======== =========================================

The partition's own sign-off read 0.12% on VDD_SC and 0.11% on VSS, so
VDD_SC drops 1.02% in all, and at 1.25 times the load about 1.3%, under 3%.

Placement
---------

Placement runs a first placement for the chains, then puts a buffer on every
port, places again for timing, releases the regions, repairs slew, capacitance
and setup, legalizes, and repairs setup once more for what legalizing moved.
Timing is at both corners with ideal clocks, in a flow mode that adds lane 0's
BIST paths and the scan shift paths to the functional mode
(``flow/rxcfg/modes.sdc``).

============================ ==========
figure (``top-layout-1``)    top
============================ ==========
worst setup slack, slow (ns) +0.080
total negative slack (ns)    0
worst setup slack, fast (ns) +0.349
cells, taps included         27,779
cell area (um2)              4,067
SLVT share of cells          3.7%
utilization of the core      0.785
============================ ==========

The top's utilization counts the partition as one macro. A trial global route
of the placed top, with its clock still one net and 25% of every layer held
back, left 3 tracks over the adjusted capacity on 3 gcell edges, none short of
real tracks, and 106% in the worst gcell.

Clock tree and routing
----------------------

The tree of ``clk_core`` reaches the top's registers, lane 0's memories and,
through the partition's clock gate (``u_sc_clock_gate.u_icg``), the partition's
clock pin. The tree builder reads the partition's insertion delay from the
views of each corner and balances the partition's registers behind that pin
against the other sinks, so the pin is reached about 0.33 ns earlier than the
top's registers at the slow corner. The clock gate keeps its cell, as the clamps
do, since constraints and checks find them by name. The clock wires are priced on M5, and the
tree is built with ``BUFx4`` to ``BUFx12`` and a skew bound of 20 ps.

Routing stretches the two branches that serve long, thin strips (the south
band and the block between lane 0's column and the partition), so the top's
ECO stage evens the tree again on its extracted wires and gives the leaves of
lane 0's column, which come earliest, smaller buffers. On the final top the
registers' arrivals spread over 18 ps at both corners, and the partition's over
13 ps slow and 15 ps fast (run record Top layout 4).

========================== =============== ===============
arrival after the tree     slow (ns)       fast (ns)
========================== =============== ===============
top registers              0.439 to 0.448  0.221 to 0.235
lane 0's memories          0.445 to 0.448  0.224 to 0.234
partition's clock pin      0.110           0.057
partition's insertion      0.327           0.181
partition's registers      0.437           0.237
========================== =============== ===============

These are figures of the placed tree in the run ``top-layout-2``
(``build/rxcfg/clock/clock_balance.rpt``). Routing, the ECO stage on the routed
database and the final database follow the partition's stages. The run record
Top layout 2 gives their figures, and
``doc/images/rxcfg_placed.png`` and ``doc/images/rxcfg_routed.png`` show the
placed and the routed top of that run.

Clock gates
-----------

From release 1.2 on, synthesis gates the enable registers with the kit's
integrated clock gate ``ICGx4``, at least 8 and at most 32 flip-flops behind
one gate. Registers whose synchronous reset has priority over their enable,
the register port's bridge and the domain controller keep their enable
multiplexers (``flow/lp/gating_except.txt`` gives the reasons). That gates
4,782 of the partition's 8,982 flip-flops behind 247 gates and 1,993 of the
top's 5,047 behind 98. The partition's domain gate ``u_sc_clock_gate.u_icg``
stays as the RTL places it. The scan stage puts every synthesized gate's test
enable on ``scan_en``, so that each gated flip-flop shifts, and in capture,
functional and BIST modes the gates follow their enables.

The tree builder places the gates near their sinks and copies a gate where
its sinks spread, so that the enable does not pay for a long wire behind
the gate. It made 196 copies in the partition (443 gates) and 70 at the top
(169 gates). The tree then balances the gated branches against the free
ones.

An enable leaves a register at the clock edge and must reach its gate before
the gate's own clock edge, which comes ahead of the gated flip-flops' edge by
the gate's delay. At the slow corner that is the budget below, against about
889 ps for a path into a flip-flop's D.

================================= =========
enable path at the slow corner    ps
================================= =========
clock period                      952
setup uncertainty                 -30
enable setup of ``ICGx4``         -71
gate ahead of its flip-flops      -54
budget from the launching edge    797
================================= =========

Synthesis keeps the multiplexer of an enable that cannot meet this, and the
sign-off timing holds every gate's enable as a clock-gating check in every
mode. The lane settings on ``rst_sc_n`` had 47.5 ps at D in release 1.1, so
with their reset in a gate's enable they would miss by about 44 ps; they are
among the registers that keep their multiplexers.

Gating makes the tree longer. Each gate is a sink of the free tree, and the
gated branches need their own levels.

============================== ============ ============ ============ ============
tree of ``clk_core``           partition    partition    top          top
                               release 1.1  release 1.2  release 1.1  release 1.2
============================== ============ ============ ============ ============
buffers                        370          389          173          217
gates (synthesized and copies) 0            443          1            169
levels                         6            8 to 9       10           14
wire (um)                      10,773       18,642       6,213        9,391
insertion delay, slow (ps)     329 to 339   401 to 412   117 to 464   119 to 529
============================== ============ ============ ============ ============

These are the tree steps' own figures (``build/*/clock/clock.log`` and
``build/lp/*/clock/clock.log``; the top's range runs from the partition's pin
to the latest register). The tree's power falls all the same, because the
branches behind a gate toggle only while it is open: 91% of the gated
flip-flops see their enable high in fewer than one cycle in ten on the
workload (run record Power baseline).

On the routed top the south band's registers came up to 24 ps after lane 0's
at the slow corner, since their branch ends in a ``BUFx12`` that drives about
29 fF of wire along the band, and at the fast corner lane 0's gated registers
came last. The top's routed-database stage therefore evens the tree at both
corners, judged by the wider spread of the two: the parents of late leaves
take the next larger size, early gates the next slower threshold flavour,
and the single buffers that every top register lies behind the size that
brings the partition's registers nearest the top's mean. Every round that
does not narrow the spread is taken back. On the final layouts the
registers' arrivals spread over 16 ps and 14 ps in the partition and 17 ps
and 20 ps at the top (slow and fast corner), and the partition's registers
come 1 ps before and 1 ps after the top's mean.

Spare cells
-----------

From release 1.2 on, both levels carry spare gates, so that a later fix can be
made in the metal layers alone. The routed-database stage of each level places
them (``insert_spares`` in ``flow/lp/common/spares.tcl``) before its own repair.
They sit in clusters on a 25 um grid over every region: lane 0's column, the
south band and the east strip at the top, and each lane of the partition.

A cluster holds ten gates and two tie cells:

============= ===== ======= ====================================================
cell          count tied    use in a fix
============= ===== ======= ====================================================
``INVx2``     2     high    polarity, and AND or OR with a NAND2 or NOR2
``BUFx4``     1     low     a net that the fix makes longer, or a hold delay
``NAND2x1``   2     low     gating a signal, or an inverter with one input high
``NOR2x1``    2     high    clearing a signal, or an inverter with one input low
``AOI22x1``   1     high    two product terms in one stage
``OAI22x1``   1     high    two sum terms in one stage
``AO22x1``    1     high    a 2:1 multiplexer with one inverter on the select
``TIELOx1``   1             low inputs of the cluster
``TIEHIx1``   1             high inputs of the cluster
============= ===== ======= ====================================================

A typical fix changes one to four gates, so one cluster serves one such fix,
or two small ones. The kit has no multiplexer, which is why an ``AO22`` is
there. Every input is tied to the level at which its cell leaks least in the
kit's Liberty, and outputs are left open. At the typical corner that takes a
cluster from 1.07 nW with every input low to 0.81 nW. Both tie cells are in
every cluster, so a fix that uses a gate for fewer inputs than it has can tie
the rest to either level in metal.

The gates are combinational only. A spare flip-flop with a tied clock would be
an unclocked register, which sign-off fails, and a scan flip-flop outside the
chains fails the scan shift simulation. A fix that needs a new register
therefore still needs the base layers. The gates are RVT, which leaks least
of the flow's three flavours, since a metal fix can't change a cell's flavour. They are x1
where the flow allows it (``xp`` and ``x1p`` sizes are barred), with an
``INVx2`` and a ``BUFx4`` for the stronger drive of a longer net.

A fix through a spare adds two wires, from the signal to the spare and from
the spare to the load. With clusters 25 um apart, a spare is at most 12.5 um
away in x and in y, so each wire is at most 25 um long, about 4.5 fF. At the
slow corner that delays an x1 gate by about 30 ps (``NAND2x1`` goes from 20 to
50 ps at a 20 ps slew), so a fix through a spare costs up to 60 ps, 6% of the
952 ps period. A 17.7 um grid would double the clusters and save about 20 ps.

Each region's grid has as many columns and rows as a 25 um pitch needs, spread
evenly over it. A grid point that falls on a memory, its 1 um keep-out or a
further 2 um moves to the nearest clear side of it, so the channels beside the
memories get clusters of their own. It is dropped if another cluster is then
closer than half a pitch. The top treats the partition's rectangle the same
way, so no top cluster lies within 3 um of it. The spares are then legalized
into free sites with every other cell held in place, and their tie nets are
routed at once. The top extracts its database right after the edits, and an
unrouted net would stop that extraction.

Every spare is ``dont_touch``, because repair and cell recovery would
otherwise size or remove gates that nothing reads. Names follow
``spare_<region>_<column>_<row>_<cell>_<n>``, for example
``spare_lane2_1_4_nand2_0``, with the cluster's ``tie_low`` and ``tie_high``
driving the nets ``spare_lane2_1_4_low`` and ``spare_lane2_1_4_high``, so
``spare_*`` finds them all. The level's global connections put them on
VDD_SC in the partition and on VDD_AO at the top, and ``insert_spares``
stops if a spare lands on another supply or a region gets no cluster.

========= ======== ======================= ======== ===== =====
level     region   x (um)                  clusters gates ties
========= ======== ======================= ======== ===== =====
partition lane 3   1.08 to 64.43           12       120   24
partition lane 2   64.43 to 117.84         12       120   24
partition lane 1   117.84 to 181.22        12       120   24
top       west     1.08 to 67.82           12       120   24
top       south    1.08 to 250.13          10       100   20
top       east     250.13 to 265.90        6        60    12
total                                      64       640   128
========= ======== ======================= ======== ===== =====

The lanes of the partition are split halfway between their memory columns
(partition coordinates, over its whole core height). The top's regions are
those of the outline above. The spares take 38.8 um2 in the partition and
30.2 um2 at the top, and leak 0.89 uW in all at the slow corner (0.05 uW at
the typical one). The stage's log reads ``Result: spare cells 360 in 36
clusters`` for the partition and ``Result: spare cells 280 in 28 clusters``
for the top.

Spare map of release 1.3
------------------------

Release 1.3 builds its two changes from these spares and changes only M1 to
M4 and V1 to V3. Each map is a list of connections in ``flow/eco2/`` (one
file a level), which the ECO's first step applies to release 1.2's routed
database before any wire is touched.

The first code-block flag needs the descriptor address at 14, decoded from the
eight address flip-flops of the lane's rate matching, and an OR with bit 58
before the memory's BIST multiplexer. We take every address bit from its
flip-flop's inverted output (``QN``), which drives only an inverter and a scan
input, and never from the ``block`` counter, whose paths are the top's worst.
Eight gates of one cluster make the decode and the OR:

============ =========================================================
spare        function
============ =========================================================
``nand2_0``  not(q7 and q6)
``nand2_1``  not(q5 and q4)
``nor2_0``   q7 to q4 high, that is address bits 7 to 4 low
``nor2_1``   address bits 3 and 2 high
``inv_0``    address bit 1
``oai22_0``  not(bit 1 and q0), two inputs tied low
``aoi22_0``  not(bits 7 to 2 as 14 has them), B1 tied low
``ao22_0``   q58 and not(address 14), the macro path's new input
============ =========================================================

Here q is an inverted flip-flop output, so the AO22's output is the inverse of
bit 58 or the flag, which is what the path into the BIST multiplexer carried
before. The scan input that shares bit 58's flip-flop keeps the plain output.

============= ========= ==================== =================== =====================
lane          level     cluster (um)         moved to the flag   nets changed
============= ========= ==================== =================== =====================
1 (g_lane[0]) partition lane1_2_2 (169, 59)  ``_36397_`` A1      8 taps, 1 load, 8 new
2 (g_lane[1]) partition lane2_2_4 (108, 105) ``hold8866`` A      8 taps, 1 load, 8 new
3 (g_lane[2]) partition lane3_2_2 (58, 59)   ``hold8760`` A      8 taps, 1 load, 8 new
0             top       west_2_3 (55, 97)    the flip-flop moves 8 taps, 1 load, 8 new
============= ========= ==================== =================== =====================

Lane 0's bit 58 reaches its multiplexer through M5 and M6, so the load can't
leave that net without cutting wire from V4 up. There the flag's gate drives
the old net instead, and the flip-flop and its scan load move to a new net.

REVISION adds read data 0x0103 and drops the error flag for a global access at
offset 0x06. It is decoded from the bus flip-flops' outputs in three clusters
of the top's south band: ``south_4_0`` (112, 8) takes address bits 0 and 3 to
7, 10 and 11, ``south_5_0`` (137, 8) bits 1, 2, 8 and 9, ``bus_valid``,
``bus_write`` and the core reset, and ``south_3_0`` (88, 7) combines them
next to the read data registers. Bits 2 and 3 come from their buffered copies
(``net2044``, ``net2045``), since their flip-flop outputs start the register
bus's worst paths. The last gate of read data bits 0, 1 and 8 is replaced in
function: bit 1's inverter by a NAND2, bit 8's NOR2 and buffer by an OAI22,
and bit 0's buffer by an inverter and a NAND2. The error flag takes a NOR2
behind its old gate. The four cells that this leaves dead (``rebuffer11298``,
``_20187_``, ``_20242_`` and ``load_slew14598``) stay in place with their
inputs tied low by ``south_3_0``'s tie cell. The long nets between the
clusters each get the cluster's buffer or an inverter pair. ``south_3_0``'s
AOI22 and AO22 pins can't be reached under the wires above them, so the map
leaves those two gates alone.

Slack through every tapped net, at SS, on the flow's own constraints (``make
eco2-tap-slack``), worst path through each before and after:

========= =============================== =================== ===================
level     tapped nets                     worst before (ps)   worst after (ps)
========= =============================== =================== ===================
partition 27 (address and bit 58 outputs) 447.5 (``_04867_``) 309.5 (``_04720_``)
top       33 (lane 0, bus and reset)      100.1 (``_04263_``) 12.4 (``_17076_``)
========= =============================== =================== ===================

After the ECO the worst path through a tapped net is one of the new paths in
most cases (into a memory's ``wd_in[58]`` or a response register). The
largest loss on an existing path is on the core reset's inverted copy
``_04263_``, whose path to ``u_east.ldpc_valid[1]`` falls from 100.1 to
29.1 ps. Sign-off's figures for both levels are in the run record of release
1.3.

Spares left after release 1.3:

========= ======== ======= ===== =====
level     region   used    left  of
========= ======== ======= ===== =====
partition lane 1   8       112   120
partition lane 2   8       112   120
partition lane 3   8       112   120
top       west     8       112   120
top       south    25      75    100
top       east     0       60    60
total              57      583   640
========= ======== ======= ===== =====

The 1.2 GHz grade
-----------------

The grade keeps the floorplan of release 1.3 as it stands: the outline, the
pins and their order, the macro rows, the lane columns, the regions of the top,
the M8 and M9 grid and the bump map. The trial at 833 ps without SLVT (run
``grade-trial-1``) failed on logic depth and on one long enable wire inside
lane 0's transport-block pipeline, and no failing path ran between regions, so
the grade's RTL and tree take the 119 ps and the regions stay. Placement,
clock tree and routing are new. The streamer's output registers and the east
stage keep their regions, since flat timing of the final layouts reads +71.7 ps
on the worst path out of the partition and +160.1 ps on the worst path into
it.

The partition's port budgets are derived again from the top's layout at
833 ps. The top keeps its share of 380 ps ahead of the partition's inputs and
570 ps behind its outputs, since that share is the top's own delay and does not
shrink with the period. Of the 803 ps that 833 ps leave after setup
uncertainty, the partition then has 423 ps behind an input pin and 233 ps ahead
of an output pin, and its own layout meets both. The paths across the pins
have the room above in flat timing, so the split holds on both sides.

The clock trees change in three ways, each from the routed figures of the
grade's layouts (run records Grade layout 1 and 2):

- Every level of the partition's tree above the registers takes the
  double-spaced rule, where release 1.3 gives it to half the levels. Routing
  otherwise added 16 to 18 ps to the partition's tree, whose clock gates'
  inputs then differed by 30 ps.
- Each leaf of the top's tree spans at most 20 um. Both ends of the top's
  routed spread were leaves with 33 to 36 um of wire.
- The ECO stage of both levels evens the routed tree by leaf (late leaves
  earlier, early leaves later, a round kept only if the spread narrows while
  setup and hold hold), after release 1.2's own evening at the top.

On the final layouts of the grade built on release 1.3.1 the registers'
arrivals spread over 16 ps at both corners in the partition and 15 ps at both
of the top's, within the bound of 20 ps, and the partition's registers arrive
within 5 ps of the top's mean (run ``make-signoff-10``). Release 1.3.1 at
952 ps keeps release 1.2's flow and floorplan and reads 17/17 ps and 15/11 ps.

The 640 spare gates are placed again on the same 25 um grid by the routed
database's stage, 360 in 36 clusters in the partition and 280 in 28 at the
top. SLVT takes 8.1% of the grade's partition cells and 4.6% of its top's
(5.6% and 3.7% in release 1.3.1), against 25%.

.. image:: images/rxcfg_1200_merged.png

The merged top of the grade (``make image-merged
MERGED_GDS=build/grade/rxcfg/final/rxcfg.gds``), drawn like release 1.2's.

Open items
----------

- Signals route on M2 to M7 at both levels. M1 carries the cells' pins and
  rails, so the plan's M1 is not used for signals.
- The flow's drops use an estimated activity at the slow corner's voltage.
  Sign-off's use the testbench's workload at the typical corner (see the grid
  analysis).
- The partition's grid log keeps 210 M5 to M6 warnings where M6 straps cross
  the ends of memory straps (see the power grid).
- The layouts of the fixed outline (run ``floorplan-fixed-1``) have not been
  through sign-off. The sign-off figures above are those of ``top-layout-3``.
- The top has no supply pins of its own. It is fed at the bumps, so its grid
  check runs without terminals.
