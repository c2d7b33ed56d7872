Fixed outline 1: the fixed die, the partition's memory vias and the east strip
==============================================================================

Both levels were built from the outline to their GDS (``make outline``,
``make final-sc views-sc``, then ``make final-top gds-top``) on the netlists of
the baseline build, which synthesis was not asked to redo. The baseline is a
build of the previous commit from the same netlists. Its top matches
``top-layout-3``, and its partition the +0.028 ns that that record gives.
Three changes went in:

- The die is fixed at 266.976 um by 133.38 um, and the outline only divides
  it into regions. It reads the technology and memory LEFs and no netlist.
- The memory straps of both levels start 0.2 um into each memory, and the
  partition's M7 straps are centred on its core.
- The partition takes 9.5 um of the east strip (172.8 to 182.304 um wide).

Memory vias in the partition's grid
-----------------------------------

The partition's grid log had 540 PDN-0110 warnings, but only 330 of them were
M4 to M5 vias. The memories' supply pins run on M4 from 48 nm inside one side
edge to 48 nm inside the other, and a via is only placed where the M5 strap
lies wholly on the pin. The partition's memory grid started its straps 0.3 um
in, so over a 256x64 memory the sixteenth VDD strap reached 80 nm past the end
of every VDD pin. That happened on the east edge of each mirrored descriptor
memory, 55 pins a memory, six memories:

.. code-block:: text

   [WARNING PDN-0110] No via inserted between M4 and M5 at (154.0420, 11.1840) - (154.0820, 11.2800) on VDD_SC
   [WARNING PDN-0110] No via inserted between M5 and M6 at (138.9220, 52.7500) - (139.0420, 52.8000) on VDD_SC

The top had already moved its own straps to 0.2 um. Offsets from 0.108 to
0.22 um keep every strap on the pins of both memory types, so the shared memory
grid now uses 0.2 um and the top calls it too. Taking the grid over the pins
instead of the outline (``define_pdn_grid -grid_over_pg_pins``) left all 540
warnings, and running the straps out to the grid's boundary left the other
210.

The other 210 are M5 to M6. A memory strap ends at the memory's edge, and a
core M6 strap that lies over the 0.576 um gap between stacked memories, or over
the top edge of the header memories, overlaps that end by 45 to 51 nm only.
Each of those straps still has its vias at the other M6 straps that cross it,
so they are left as they are.

Widening the partition put its east edge 4.6 um past its last VDD_SC strap on
M7, and the grid stage's VDD_SC drop rose from 1.90 to 2.90 mV at lane 1's
streamer registers along that edge. The partition's M7 straps are now centred
on its core, which puts a VDD_SC strap 0.97 um from either edge and brings the
drop to 2.24 mV.

East strip
----------

The east strip had been held to 25 um, about 10 um more than its bump column
needs. The first try gave the partition everything up to the bump column's
reach (east edge 250.992 um, 14.90 um of strip). The partition built and routed,
but the strip's rows lay between the partition's 1 um keep-out and the core's
edge, 13.9 um, and rows under the 14 um tap minimum are cut. The strip's
461 um2 of cells were left with 192 um2 of rows, all of them in the band's east
end, and the top's grid stage stopped in its quick placement:

.. code-block:: text

   [ERROR GPL-0301] Utilization 240.602 % exceeds 100% in region east_strip.

The outline now holds the strip to the larger of the bump column's reach
(14.81 um) and a row of the tap minimum beside the keep-out (15.5 um). The
partition's east edge lands at 250.128 um (15.77 um of strip, 182.304 um of
partition). The bump map, its 49 feed points and the sign-off ``[power]`` table
stay as they were, and the floorplan check's channel rule now asks for one
keep-out, not two, where a macro faces the core's edge.

Figures
-------

Setup is at the slow corner and hold at the fast one, from the stage reports.
Global route counts gcell edges over the adjusted capacity at the first pass
and after the route stage's repair. None was short of real tracks in either
build. Drops are the flow's, at 0.63 V.

================================== ================== ==================
figure                             baseline           fixed outline
================================== ================== ==================
die (um)                           266.976 x 133.38   266.976 x 133.38
partition width (um)               172.800            182.304
east strip (um)                    25.27              15.77
PDN-0110, partition M4 to M5       330                0
PDN-0110, partition M5 to M6       210                210
PDN-0110, top                      0                  0
partition grid VDD_SC / VSS (mV)   1.90 / 1.91        2.24 / 2.30
top grid VDD_AO / VDD_SC / VSS     6.78 / 10.38 /     7.06 / 10.09 /
(mV)                               9.67               9.33
top routed VDD_AO / VDD_SC / VSS   9.53 / 10.38 /     10.08 / 10.09 /
(mV)                               10.02              9.89
partition utilization, place       0.799              0.757
partition utilization, final       0.814              0.772
partition setup, place (ns)        +0.037             +0.032
partition global route edges       71, 45             46, 34
partition setup, global route (ns) +0.024             +0.017
partition setup / hold, final (ns) +0.028 / +0.017    +0.019 / +0.017
partition wire (um)                387,495            389,075
top utilization, place             0.785              0.816
top setup, place (ns)              +0.064             +0.054
top global route edges             3, 397             5, 488
top setup, global route (ns)       +0.066             +0.045
top setup / hold, final (ns)       +0.070 / +0.017    +0.062 / +0.017
top cells, final                   32,201             34,323
top cell area, final (um2)         4,446              4,590
router violations, both levels     0                  0
================================== ================== ==================

The partition gains 4 points of room, and its global route eases from 71 to 46
edges over the adjusted capacity. Its slack moved by a few ps either way, which
is within what the flow moves from build to build: the build on the same
outline with the old M7 offset gave +0.040 ns at placement and +0.042 ns at the
end. The top's worst paths before and after lie inside lane 0's column, which
did not change, and its placement slack read +0.025 ns in that other build and
+0.054 ns in this one.

The top pays for the narrower strip. Its output registers now sit closer to the
partition's east pins, and the repair added 1,308 more hold buffers in the
strip (2,528 against 1,220), so the strip's rows are about 42% full at the end
instead of 22%. Lane 0's bus also runs 9.5 um further along the band, where
the route stage found 1,196 long wires against 900. In all the top has 2,122
more cells, and its VDD_AO drop in the band rose by 0.55 mV to 1.60%, under the
1.9% limit.

Not run: sign-off of either level on these layouts, so the sign-off figures of
the documents are still those of the earlier runs. No second placement seed
was tried to separate the slack changes from noise.
