Runs fix-layout-1 to -3 and grade-layout-12 and -13: release 1.3.1 and the grade with its fixes
================================================================================================

Release 1.3.1 is release 1.3 with three function fixes and RTL assertions
that hold across legal resets (``eco/fix/rtl.patch``); the grade's patch now
applies on top of it. Both builds also leave the BIST selects free in their
functional modes. Each was laid out anew at both levels in the working build,
at eight threads, from release 1.0's floorplans and release 1.3's bumps: release
1.3.1 by ``make fix-src fix-synth fix`` with release 1.2's flow, and the grade
by ``make grade-src grade-synth grade``.

fix-layout-1: the BIST address gated through its reset
------------------------------------------------------

The first layout of release 1.3.1 closed in the flow (partition +32 ps setup,
+17 ps hold; top +36 ps, +17 ps), but ``make fix-gating-check`` failed with
four faults: the clock gate of each lane's ``u_mbist.mem_addr`` took the
partition's or the core's reset into its enable. With the BIST select held at
0, synthesis had seen the engine's enables as constant and gated none of
them; with the select free it timed them and gated the address, whose
synchronous reset has priority over its enable. The address joins the
registers kept ungated (``flow/fix/gating_except.txt``, and item 6 of the
grade's list), as release 1.2 did for every register of that kind.

fix-layout-2 and grade-layout-12: the scan enable tree's slew
-------------------------------------------------------------

With the address ungated, both builds closed in the flow and passed the
gating, floorplan, supply and equivalence checks. Partial sign-off runs of the
partitions (placement, macros, grid, routing, slack, electrical, frozen) then
failed ``electrical`` in every mode at the slow corner: 9 pins over the
0.32 ns slew limit in release 1.3.1, worst 0.418 ns at the last inverters of
the scan enable tree (``rebuffer1010``, an INVx1 driving scan flip-flops' SE
pins in lanes 1 and 2), and 12 pins in the grade, worst 0.376 ns. The
partition's functional mode holds ``scan_en`` at 0, so the ECO stage's cell
recovery sized the tree's inverters down and its ``repair_design`` passed them
by; sign-off checks slew on every net in every mode. ``slack`` passed.

fix-layout-3 and grade-layout-13: the scan enable repair
--------------------------------------------------------

The partition's ECO stage of both builds now ends with a hook
(``tools/scan_enable_repair.tcl``) that frees ``scan_en``, runs
``repair_design`` (design rules only, so no hold buffer joins the shift
paths), routes what changed and sets the case again. In release 1.3.1 it
found one slew violation, resized one cell and added one buffer, with 0 router
violations. make redid each partition from its ECO stage; the top of release
1.3.1 was laid out again on the new views, while the grade's top, whose
partition views came out the same, was not.

============================== ============ ============ ============ ============
figure, flow's final report    1.3.1        1.3.1 top    grade        grade top
                               partition                 partition
============================== ============ ============ ============ ============
synthesized cells              33,440       17,524       35,013       18,221
final cells                    44,858       34,002       44,931       33,083
setup WNS, slow (ps)           +30          +18          +20          +32
hold WNS, fast (ps)            +17          +16          +16          +17
SLVT share                     5.6%         3.7%         8.1%         4.6%
utilization                    0.763        0.829        0.766        0.828
router violations              0            0            0            0
============================== ============ ============ ============ ============

Partial sign-off runs of the four configurations (``--only placement,macros,
grid,routing,slack,electrical,clocks,sdc,constrained,exceptions,frozen``, three
jobs each, out folders under ``build/partial/``) passed all eleven checks:

============== ====================================================================
configuration  result
============== ====================================================================
rxcfg_sc-131   SIGNOFF PARTIAL, 11 passed (slack 54 of 54, electrical 19 of 19)
rxcfg_sc-1200  SIGNOFF PARTIAL, 11 passed (slack 54 of 54, electrical 19 of 19)
rxcfg-131      SIGNOFF PARTIAL, 11 passed (slack 72 of 72, frozen 6 of 6)
rxcfg-1200     SIGNOFF PARTIAL, 11 passed (slack 72 of 72, frozen 6 of 6)
============== ====================================================================

``frozen`` held each level's ports, pins, pin order and outline, and the
top's M8 and M9, to release 1.3's final layouts, which the same build had
rebuilt to the hashes of ``make-signoff-7``. On the layouts before the
repair (fix-layout-2, grade-layout-12), ``make fix-gating-check
fix-equiv-final fix-layout-check fix-supply-check`` and the same for the grade
passed (clock gates 261 and 103 in release 1.3.1, 279 and 109 in the grade). The GDS hashes of these layouts
are ``runs/fix_layout_3.gds.sha256`` and ``runs/grade_layout_13.gds.sha256``.
