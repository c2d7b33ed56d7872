ECO 1
=====

ECO 1 (release 1.1) adds the lane setting ``lte_crs_alt``, PDSCH bit 6, which
moves the second DMRS symbol of pos1 with l0 = 3 from 11 to 12
(specification, symbol plan). The release's RTL, model and testbench stay as
they are, so that ``make`` still rebuilds release 1.0. The change lives here
and is applied by ``make eco-src`` to a copy in ``build/eco1/src/``.

================================ =================================================
file                             contents
================================ =================================================
``rtl.patch``                    the setting on top of ``settings_t``, its write
                                 and read-back, and DMRS 12 in the symbol plan
``model.patch``                  the same rule in the reference model, its unit
                                 tests and three new vector sets
``tb.patch``                     the testbench's ``crs_alt`` test
``rxcfg_sc.registers``,          the registers that the patch may add or change
``rxcfg.registers``              at each level, which the cone step checks
``design.json``,                 the patched design of each level for the
``rxcfg_sc.json``                sign-off command
================================ =================================================

The layout side is ``tools/eco1.mk``, ``flow/eco/`` and ``flow/LEVEL/eco1.tcl``,
and the sign-off configurations are ``signoff/rxcfg_sc_eco1.toml`` and
``signoff/rxcfg_eco1.toml``.

ECO 2
=====

ECO 2 (release 1.3) is a metal-only change on top of release 1.2. Bit 58 of
the LDPC bus's code-block word flags the grant's first code block, and a
read-only global register REVISION at offset 0x06 reads the release, 0x0103
(specification, strobes and streaming; interface specification, LDPC decoder
bus and global registers). ``make eco2-src`` copies the release's RTL, model
and testbench to ``build/eco2/src/`` and applies ECO 1's patches and then those
of ``eco/eco2/``.

================================ =================================================
file                             contents
================================ =================================================
``eco2/rtl.patch``               the flag, decoded from the descriptor address as
                                 code block 0's word is written, and REVISION in
                                 the global registers
``eco2/model.patch``             both in the reference model, with their unit
                                 tests
``eco2/design.json``,            the patched design of each level for the
``eco2/rxcfg_sc.json``           sign-off command, with the testbench reading
                                 its sets from ``build/eco2/vectors``
================================ =================================================

The flag changes every vector set, so ``make eco2-vectors`` writes all seven
sets from the patched model into ``build/eco2/vectors/`` and then runs
``scripts/compare_vectors.py``. It checks each set against release 1.2's, in
``tests/cases/vectors`` and ``build/eco1/vectors``, and fails on a missing set
or on any difference but bit 58 of code block 0's word, which must be set.
``make eco2-vectors-bad`` shows it failing on a flag set on code block 1 and on
a missing set. The model's own test of the committed sets clears the flag
before it compares.

Release 1.3.1
=============

Release 1.3.1 is release 1.3 with three function fixes, laid out anew at both
levels as a drop-in replacement with release 1.3's pins, outline, grid, bumps
and register map (REVISION still reads 0x0103). ``make fix-src`` copies the
release's RTL, model and testbench to ``build/fix/src/`` and applies ECO 1's and
ECO 2's patches and then those of ``eco/fix/``. Its vector sets are release
1.3's.

================================ =================================================
file                             contents
================================ =================================================
``fix/rtl.patch``                the fixes: a commit while the other bank is
                                 committed names that bank first
                                 (``rxcfg_bank``); the grant link's ready loads
                                 the port reset (``rxcfg_ingress``); the register
                                 port drops a pending acknowledge at an edge
                                 that samples the port reset
                                 (``rxcfg_bridge_cfg``); and every assertion is
                                 off while a logic reset lies in its window
``fix/tb.patch``                 the testbench's tests of the three fixes
``fix/design.json``,             the patched design of each level for the
``fix/rxcfg_sc.json``            sign-off command
================================ =================================================

The layout side is ``tools/fix.mk``, ``flow/fix/`` and ``constraints/fix/``, and
the sign-off configurations are ``signoff/rxcfg_sc_131.toml`` and
``signoff/rxcfg_131.toml``.

The 1.2 GHz grade
=================

The grade is release 1.3.1 with a few long paths cut by a register, laid out
anew at both levels for 833 ps. ``make grade-src`` applies the patches of
release 1.3.1 and then ``grade/rtl.patch``; ``grade/design.json`` and
``grade/rxcfg_sc.json`` describe it for the sign-off command, whose
configurations are ``signoff/rxcfg_sc_1200.toml`` and ``signoff/rxcfg_1200.toml``.
