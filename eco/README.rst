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
