diff -ruN a/model/gen_vectors.py b/model/gen_vectors.py
--- a/model/gen_vectors.py	2026-12-22 23:10:39.814541219 +0000
+++ b/model/gen_vectors.py	2026-12-22 23:14:15.372973004 +0000
@@ -248,8 +248,136 @@
     return TABLES_SETTINGS, interleave(per_lane)
 
 
+# Sets crs_alt, crs_alt_columns and crs_alt_overhead (ECO 1)
+# Every lane sets lte_crs_alt, except lane 2 of crs_alt, which holds lane 0's
+# settings without it, so that the bench has both outcomes of the same grants.
+# All lanes use the PTRS thresholds below, so MCS 2 has no PTRS, 7 gives
+# L_PTRS = 4, 12 gives 2 and 20 gives 1.
+
+def crs_alt_settings(**fields):
+    base = dict(lte_crs_alt=1, ptrs_enable=1, ptrs_mcs1=5, ptrs_mcs2=10,
+                ptrs_mcs3=15, ptrs_nrb0=2, ptrs_nrb1=12)
+    base.update(fields)
+    return m.Settings(**base)
+
+
+CRS_ALT_SETTINGS = (
+    crs_alt_settings(dmrs_typea_pos3=1, dmrs_add_pos=1, n_id=41),
+    crs_alt_settings(mcs_table=1, dmrs_type2=1, dmrs_typea_pos3=1,
+                     dmrs_add_pos=1, xoverhead=1, ptrs_nrb1=20, n_id=42),
+    crs_alt_settings(dmrs_typea_pos3=1, dmrs_add_pos=1, lte_crs_alt=0,
+                     n_id=41),
+    # pos3 with l0 = 3, which the lane computes although no RRC setting allows it
+    crs_alt_settings(dmrs_type2=1, dmrs_typea_pos3=1, dmrs_add_pos=3,
+                     n_id=43),
+)
+CRS_ALT_COLUMNS_SETTINGS = (
+    crs_alt_settings(mcs_table=2, dmrs_add_pos=0, n_id=51),
+    crs_alt_settings(dmrs_type2=1, dmrs_typea_pos3=1, dmrs_add_pos=0,
+                     n_id=52),
+    crs_alt_settings(mcs_table=1, dmrs_type2=1, dmrs_add_pos=1, n_id=53),
+    crs_alt_settings(dmrs_add_pos=2, n_id=54),
+)
+CRS_ALT_OVERHEAD_SETTINGS = (
+    crs_alt_settings(dmrs_type2=1, dmrs_typea_pos3=1, dmrs_add_pos=2,
+                     xoverhead=2, n_id=61),
+    crs_alt_settings(mcs_table=2, dmrs_add_pos=3, xoverhead=1, n_id=62),
+    crs_alt_settings(mcs_table=1, dmrs_type2=1, dmrs_typea_pos3=1,
+                     dmrs_add_pos=1, xoverhead=3, lbrm_enable=1,
+                     tbs_lbrm=20000, n_id=63),
+    crs_alt_settings(mcs_table=1, dmrs_typea_pos3=1, dmrs_add_pos=1,
+                     xoverhead=1, ptrs_enable=0, n_id=64),
+)
+
+# (prb_start, prb_count, sym_start, sym_count, mcs, layers, rv, cdm, rnti):
+# ld 12 to 14 from the usual start symbols and from symbols 11 to 13
+CRS_ALT_COMMON = (
+    (0, 24, 0, 14, 7, 2, 0, 1, 0x0101),
+    (10, 20, 1, 13, 12, 1, 1, 1, 0x0202),
+    (50, 8, 2, 11, 20, 2, 2, 2, 0x0303),
+    (100, 30, 3, 9, 12, 3, 3, 1, 0x0404),
+    (0, 275, 0, 13, 2, 4, 0, 1, 0x0505),
+    (7, 9, 11, 3, 20, 1, 2, 1, 0x0606),
+    (30, 6, 12, 2, 7, 1, 0, 1, 0x0707),
+    (60, 2, 13, 1, 12, 1, 0, 1, 0x0808),
+)
+
+# With the setting in force: type 1 and type 2 rows, then pos3 with l0 = 3
+CRS_ALT_TYPE1 = (
+    (0, 24, 0, 14, 7, 2, 0, 1, 0x1101),      # worked PTRS example, L_PTRS 4
+    (10, 20, 0, 14, 12, 1, 1, 1, 0x1202),    # L_PTRS 2
+    (50, 8, 1, 13, 20, 2, 2, 2, 0x1303),
+    (100, 30, 2, 11, 12, 3, 3, 1, 0x1404),
+    (0, 275, 0, 13, 6, 4, 0, 1, 0x1505),
+    (3, 5, 3, 10, 16, 1, 0, 1, 0x1606),
+    (200, 12, 0, 12, 8, 2, 1, 2, 0x1707),    # ld 12, no change
+    (7, 9, 11, 3, 11, 1, 2, 1, 0x1808),
+    (20, 4, 11, 2, 17, 2, 3, 1, 0x1909),
+    (30, 6, 12, 2, 9, 1, 0, 1, 0x1A0A),      # DMRS 12 only
+    (40, 3, 12, 1, 3, 1, 1, 1, 0x1B0B),      # DMRS 12 only
+    (44, 3, 12, 1, 3, 1, 0, 2, 0x1C0C),      # N'_RE = 0, malformed
+    (60, 2, 13, 1, 4, 1, 0, 1, 0x1D0D),      # no DMRS symbol
+    (0, 275, 0, 14, 2, 4, 2, 2, 0x1E0E),     # no PTRS
+    (5, 10, 4, 10, 15, 3, 0, 1, 0x1F0F),
+    (0, 16, 2, 12, 9, 4, 3, 2, 0x2010),
+)
+CRS_ALT_TYPE2 = (
+    (0, 24, 0, 14, 7, 2, 0, 3, 0x2101),
+    (10, 20, 0, 14, 12, 1, 1, 1, 0x2202),
+    (50, 12, 1, 13, 20, 2, 2, 2, 0x2303),
+    (100, 30, 2, 11, 12, 3, 3, 3, 0x2404),
+    (0, 275, 0, 14, 27, 4, 1, 2, 0x2505),
+    (3, 5, 3, 10, 16, 1, 0, 1, 0x2606),
+    (200, 12, 1, 11, 8, 2, 1, 2, 0x2707),    # ld 12, no change
+    (7, 9, 11, 3, 11, 1, 2, 3, 0x2808),
+    (20, 4, 11, 2, 17, 2, 3, 1, 0x2909),
+    (30, 6, 12, 2, 9, 1, 0, 2, 0x2A0A),
+    (40, 3, 12, 1, 3, 1, 1, 1, 0x2B0B),      # 12 - 4 - 6 = 2 REs a PRB
+    (44, 3, 12, 1, 3, 1, 0, 2, 0x2C0C),      # N'_RE < 0, malformed
+    (60, 2, 13, 1, 4, 1, 0, 1, 0x2D0D),      # no DMRS symbol
+    (0, 275, 0, 13, 2, 4, 2, 1, 0x2E0E),
+    (5, 10, 4, 10, 15, 3, 0, 3, 0x2F0F),
+    (0, 40, 2, 12, 9, 4, 3, 2, 0x3010),
+)
+CRS_ALT_POS3 = CRS_ALT_COMMON + (
+    (0, 12, 0, 12, 12, 1, 0, 1, 0x3101),
+    (5, 9, 0, 13, 7, 2, 1, 2, 0x3202),
+    (0, 275, 0, 14, 20, 4, 2, 3, 0x3303),
+    (9, 4, 3, 10, 20, 1, 3, 1, 0x3404),
+    (12, 6, 11, 1, 7, 2, 0, 1, 0x3505),      # DMRS 11 only
+    (12, 6, 12, 2, 7, 2, 0, 1, 0x3606),      # no DMRS symbol
+    (90, 16, 2, 10, 12, 3, 1, 2, 0x3707),
+    (1, 1, 3, 11, 2, 1, 2, 3, 0x3808),
+)
+
+
+def crs_alt_set():
+    rows = (CRS_ALT_TYPE1, CRS_ALT_TYPE2, CRS_ALT_TYPE1, CRS_ALT_POS3)
+    per_lane = [[grant_fields(row) for row in lane] for lane in rows]
+    return CRS_ALT_SETTINGS, interleave(per_lane)
+
+
+def common_set(settings):
+    per_lane = [[grant_fields(row) for row in CRS_ALT_COMMON]
+                for _ in range(LANES)]
+    return settings, interleave(per_lane)
+
+
+def crs_alt_columns_set():
+    return common_set(CRS_ALT_COLUMNS_SETTINGS)
+
+
+def crs_alt_overhead_set():
+    return common_set(CRS_ALT_OVERHEAD_SETTINGS)
+
+
+# Sets of release 1.0 stand in tests/cases/vectors, and the others are
+# generated into the build
+RELEASE_SETS = ("basic", "workload", "r1", "tables")
 SETS = {"basic": basic_set, "workload": workload_set, "r1": r1_set,
-        "tables": tables_set}
+        "tables": tables_set, "crs_alt": crs_alt_set,
+        "crs_alt_columns": crs_alt_columns_set,
+        "crs_alt_overhead": crs_alt_overhead_set}
 
 
 # Files
diff -ruN a/model/rxcfg_model.py b/model/rxcfg_model.py
--- a/model/rxcfg_model.py	2026-12-22 23:10:39.814608916 +0000
+++ b/model/rxcfg_model.py	2026-12-22 23:11:01.943996091 +0000
@@ -83,6 +83,11 @@
     (range(13, 15), ((0,), (0, 11), (0, 7, 11), (0, 5, 8, 11))),
 )
 
+# TS 38.211, 7.4.1.1.2: l1 = 12 in place of 11 under pos1 with l0 = 3 and
+# LTE CRS rate matching, where the UE supports additionalDMRS-DL-Alt
+DMRS_CRS_ALT_ENDS = range(13, 15)
+DMRS_CRS_ALT_POSITIONS = (0, 12)
+
 # k0 numerators, TS 38.212 table 5.4.2.1-2, by rv for base graphs 1 and 2
 K0_FACTOR = {1: (0, 17, 33, 56), 2: (0, 13, 25, 43)}
 
@@ -167,6 +172,7 @@
     dmrs_typea_pos3: int = 0
     dmrs_add_pos: int = 0
     xoverhead: int = 0
+    lte_crs_alt: int = 0
     ptrs_enable: int = 0
     ptrs_mcs1: int = 0
     ptrs_mcs2: int = 0
@@ -182,6 +188,7 @@
         return cls(
             mcs_table=bits(pdsch, 0, 2), dmrs_type2=bits(pdsch, 4, 1),
             dmrs_typea_pos3=bits(pdsch, 5, 1),
+            lte_crs_alt=bits(pdsch, 6, 1),
             dmrs_add_pos=bits(pdsch, 8, 2), xoverhead=bits(pdsch, 12, 2),
             ptrs_enable=bits(ptrs, 0, 1), ptrs_mcs1=bits(ptrs, 8, 5),
             ptrs_mcs2=bits(ptrs, 16, 5), ptrs_mcs3=bits(ptrs, 24, 5),
@@ -193,8 +200,8 @@
         """PDSCH, PTRS, PTRS_NRB, LBRM and SCRAMBLING."""
         return (
             pack(((self.mcs_table, 0, 2), (self.dmrs_type2, 4, 1),
-                  (self.dmrs_typea_pos3, 5, 1), (self.dmrs_add_pos, 8, 2),
-                  (self.xoverhead, 12, 2))),
+                  (self.dmrs_typea_pos3, 5, 1), (self.lte_crs_alt, 6, 1),
+                  (self.dmrs_add_pos, 8, 2), (self.xoverhead, 12, 2))),
             pack(((self.ptrs_enable, 0, 1), (self.ptrs_mcs1, 8, 5),
                   (self.ptrs_mcs2, 16, 5), (self.ptrs_mcs3, 24, 5))),
             pack(((self.ptrs_nrb0, 0, 9), (self.ptrs_nrb1, 16, 9))),
@@ -240,6 +247,11 @@
     return 3 if settings.dmrs_typea_pos3 else 2
 
 
+def crs_alt_applies(settings, ld):
+    return bool(settings.lte_crs_alt and settings.dmrs_add_pos == 1
+                and settings.dmrs_typea_pos3 and ld in DMRS_CRS_ALT_ENDS)
+
+
 def dmrs_symbols(grant, settings):
     """DMRS symbols of the slot that lie in the allocation."""
     ld = grant.sym_start + grant.sym_count
@@ -247,6 +259,8 @@
     for ld_range, columns in DMRS_POSITIONS:
         if ld in ld_range:
             positions = columns[settings.dmrs_add_pos]
+    if crs_alt_applies(settings, ld):
+        positions = DMRS_CRS_ALT_POSITIONS
     symbols = [dmrs_l0(settings) if p == 0 else p for p in positions]
     allocated = allocated_symbols(grant)
     return [l for l in symbols if l in allocated]
diff -ruN a/model/test_model.py b/model/test_model.py
--- a/model/test_model.py	2026-12-22 23:10:39.815101179 +0000
+++ b/model/test_model.py	2026-12-22 23:15:01.747650149 +0000
@@ -8,7 +8,20 @@
 import gen_vectors
 import rxcfg_model as m
 
-ROOT = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..")
+
+def project_root():
+    """The folder that holds tests/cases. The ECO build runs a patched copy
+    of this file from under build/, so we look upward for it."""
+    folder = os.path.dirname(os.path.abspath(__file__))
+    while not os.path.isdir(os.path.join(folder, "tests", "cases")):
+        parent = os.path.dirname(folder)
+        if parent == folder:
+            raise FileNotFoundError("no tests/cases above the model")
+        folder = parent
+    return folder
+
+
+ROOT = project_root()
 CASES = os.path.join(ROOT, "tests", "cases", "standard")
 VECTORS = os.path.join(ROOT, "tests", "cases", "vectors")
 
@@ -342,6 +355,160 @@
                                      sym_count=2, cdm_groups=2))
 
 
+class LteCrsAlternative(unittest.TestCase):
+    """DMRS 3 and 12 in place of 3 and 11 under lte_crs_alt (ECO 1)."""
+
+    ALT = m.Settings(dmrs_typea_pos3=1, dmrs_add_pos=1, lte_crs_alt=1)
+
+    def test_dmrs_positions(self):
+        for ld, *columns in rows("dmrs_positions.txt"):
+            ld = int(ld)
+            for add_pos, column in enumerate(columns):
+                for l0 in (2, 3):
+                    settings = m.Settings(dmrs_add_pos=add_pos,
+                                          dmrs_typea_pos3=int(l0 == 3),
+                                          lte_crs_alt=1)
+                    expected = [l0 if p == "l0" else int(p)
+                                for p in column.split(",")]
+                    if add_pos == 1 and l0 == 3 and ld >= 13:
+                        expected = [3, 12]
+                    expected = [l for l in expected if l < ld]
+                    grant = m.Grant(sym_start=0, sym_count=ld)
+                    with self.subTest(ld=ld, add_pos=add_pos, l0=l0):
+                        self.assertEqual(
+                            expected, m.dmrs_symbols(grant, settings))
+
+    def test_register_bit(self):
+        pdsch = self.ALT.registers()[0]
+        self.assertEqual(0x0160, pdsch)
+        self.assertEqual(self.ALT, m.Settings.from_registers(
+            pdsch, 0, 0, 0, 0))
+        self.assertEqual(0, m.Settings.from_registers(
+            0x3333, 0, 0, 0, 0).lte_crs_alt)
+
+    def test_worked_ptrs_example(self):
+        grant = m.Grant(sym_start=0, sym_count=14, mcs=5)
+        cases = ((m.Settings(ptrs_mcs2=10), [0, 7], [0, 7, 11]),
+                 (m.Settings(ptrs_mcs3=10), [0, 2, 5, 7, 9, 13],
+                  [0, 2, 5, 7, 9, 11]))
+        for ptrs, release, alternative in cases:
+            for crs_alt, dmrs, expected in ((0, [3, 11], release),
+                                            (1, [3, 12], alternative)):
+                settings = m.Settings(
+                    dmrs_typea_pos3=1, dmrs_add_pos=1, lte_crs_alt=crs_alt,
+                    ptrs_enable=1, ptrs_mcs2=ptrs.ptrs_mcs2,
+                    ptrs_mcs3=ptrs.ptrs_mcs3)
+                with self.subTest(l_ptrs=m.ptrs_time_density(grant, settings),
+                                  lte_crs_alt=crs_alt):
+                    plan = m.symbol_plan(grant, settings)
+                    self.assertEqual(dmrs, plan.dmrs)
+                    self.assertEqual(expected, plan.ptrs)
+
+    def test_data_res_follow_the_moved_symbol(self):
+        settings = m.Settings(dmrs_typea_pos3=1, dmrs_add_pos=1,
+                              lte_crs_alt=1, ptrs_enable=1, ptrs_mcs2=10,
+                              ptrs_nrb1=1)
+        grant = m.Grant(prb_count=8, sym_count=14, mcs=5, rnti=1)
+        result = m.compute(grant, settings)
+        # K_PTRS 4 and k_ref 1, so PRBs 1 and 5 carry PTRS
+        self.assertEqual([94, 96, 96, 48, 96, 96, 96, 94, 96, 96, 96, 94, 48,
+                          96], result.plan.data_res)
+        remap, counted = m.remap_words(result)
+        self.assertEqual(result.plan.data_res, counted)
+        self.assertEqual(0x22222222, remap[18 * 12])
+        self.assertEqual(0x11311131, remap[18 * 11])
+        self.assertEqual((1 << 3) | (1 << 12),
+                         m.bits(m.header_words(result)[3], 16, 14))
+        self.assertEqual(result.g, sum(result.e))
+
+    def test_other_settings_unchanged(self):
+        grants = [m.Grant(prb_count=20, sym_start=start, sym_count=count,
+                          mcs=12, cdm_groups=1, rnti=99)
+                  for start in range(14) for count in range(1, 15 - start)]
+        for type2, pos3, add_pos in itertools.product((0, 1), (0, 1),
+                                                      range(4)):
+            if pos3 and add_pos == 1:
+                continue
+            base = m.Settings(dmrs_type2=type2, dmrs_typea_pos3=pos3,
+                              dmrs_add_pos=add_pos, ptrs_enable=1,
+                              ptrs_mcs2=10, ptrs_mcs3=20)
+            alternative = m.Settings.from_registers(
+                base.registers()[0] | 0x40, *base.registers()[1:])
+            with self.subTest(type2=type2, pos3=pos3, add_pos=add_pos):
+                for grant in grants:
+                    self.assertEqual(
+                        m.stream_slot(m.compute(grant, base)),
+                        m.stream_slot(m.compute(grant, alternative)))
+
+    def test_ld_12_unchanged(self):
+        release = m.Settings(dmrs_typea_pos3=1, dmrs_add_pos=1)
+        for start in range(12):
+            grant = m.Grant(prb_count=20, sym_start=start,
+                            sym_count=12 - start, mcs=12)
+            self.assertEqual(m.stream_slot(m.compute(grant, release)),
+                             m.stream_slot(m.compute(grant, self.ALT)))
+
+    def test_tbs_changes_only_from_symbol_12(self):
+        release = m.Settings(dmrs_typea_pos3=1, dmrs_add_pos=1,
+                             ptrs_enable=1, ptrs_mcs2=10, ptrs_mcs3=20)
+        alternative = m.Settings.from_registers(
+            release.registers()[0] | 0x40, *release.registers()[1:])
+        moved = 0
+        for start, ld, mcs in itertools.product(range(14), (13, 14),
+                                                (5, 15, 25)):
+            if start >= ld:
+                continue
+            grant = m.Grant(prb_count=30, sym_start=start,
+                            sym_count=ld - start, mcs=mcs, rnti=7)
+            before = m.compute(grant, release)
+            after = m.compute(grant, alternative)
+            with self.subTest(start=start, ld=ld, mcs=mcs):
+                if start == 12:
+                    self.assertEqual("no DMRS symbol", before.malformed)
+                    self.assertIsNone(after.malformed)
+                elif start == 13:
+                    self.assertEqual("no DMRS symbol", before.malformed)
+                    self.assertEqual("no DMRS symbol", after.malformed)
+                else:
+                    self.assertEqual((before.tbs, before.c, before.k0),
+                                     (after.tbs, after.c, after.k0))
+                    moved += before.g != after.g
+        self.assertGreater(moved, 0)
+
+    def test_late_start(self):
+        def reason(settings, start, count, cdm=1, **fields):
+            grant = m.Grant(prb_count=4, sym_start=start, sym_count=count,
+                            mcs=3, cdm_groups=cdm)
+            return m.malformed_reason(grant, m.Settings(
+                dmrs_typea_pos3=1, dmrs_add_pos=1, lte_crs_alt=settings,
+                **fields))
+
+        for count in (1, 2):
+            self.assertIsNone(reason(1, 12, count))
+            self.assertEqual("no DMRS symbol", reason(0, 12, count))
+        self.assertEqual([12], m.dmrs_symbols(
+            m.Grant(sym_start=12, sym_count=1), self.ALT))
+        self.assertEqual("no REs for data", reason(1, 12, 1, cdm=2))
+        self.assertIsNone(reason(1, 12, 1, cdm=2, dmrs_type2=1))
+        self.assertEqual("no REs for data",
+                         reason(1, 12, 1, cdm=3, dmrs_type2=1))
+        self.assertEqual("no REs for data", reason(1, 12, 1, xoverhead=1))
+        self.assertIsNone(reason(1, 12, 2, cdm=2))
+        for settings in (0, 1):
+            self.assertEqual("no DMRS symbol", reason(settings, 13, 1))
+        self.assertEqual([12], m.dmrs_symbols(
+            m.Grant(sym_start=4, sym_count=10), self.ALT))
+
+    def test_pos3_with_l0_3(self):
+        for crs_alt, ld in itertools.product((0, 1), (12, 13, 14)):
+            settings = m.Settings(dmrs_typea_pos3=1, dmrs_add_pos=3,
+                                  lte_crs_alt=crs_alt)
+            grant = m.Grant(sym_start=0, sym_count=ld)
+            with self.subTest(lte_crs_alt=crs_alt, ld=ld):
+                self.assertEqual([3, 5, 8, 11],
+                                 m.dmrs_symbols(grant, settings))
+
+
 class Formats(unittest.TestCase):
 
     def test_pack_refuses_wide_value(self):
@@ -478,7 +645,8 @@
 class Vectors(unittest.TestCase):
 
     def test_files_are_current(self):
-        for name, make_set in gen_vectors.SETS.items():
+        for name in gen_vectors.RELEASE_SETS:
+            make_set = gen_vectors.SETS[name]
             for file_name, text in gen_vectors.set_files(*make_set()).items():
                 with self.subTest(set=name, file=file_name):
                     with open(os.path.join(VECTORS, name, file_name)) as f:
@@ -558,6 +726,42 @@
         self.assertTrue(any(n < 0 for n in no_data))
         self.assertIn("no DMRS symbol", {r.malformed for r in results})
 
+    def test_crs_alt_sets_coverage(self):
+        results = []
+        for name in ("crs_alt", "crs_alt_columns", "crs_alt_overhead"):
+            settings, grants = gen_vectors.SETS[name]()
+            counts = {len([g for g in grants if g.lane == lane])
+                      for lane in range(4)}
+            with self.subTest(set=name):
+                self.assertEqual(1, len(counts))
+            results += [m.compute(g, settings[g.lane]) for g in grants]
+        good = [r for r in results if not r.malformed]
+        moved = [r for r in good if 12 in r.plan.dmrs]
+        columns = {(m.dmrs_l0(r.settings), r.settings.dmrs_add_pos)
+                   for r in good if r.settings.lte_crs_alt}
+        ends = {r.grant.sym_start + r.grant.sym_count for r in good
+                if r.settings.lte_crs_alt}
+
+        self.assertEqual(set(itertools.product((2, 3), range(4))), columns)
+        self.assertTrue({12, 13, 14} <= ends)
+        self.assertEqual({13, 14}, {r.grant.sym_start + r.grant.sym_count
+                                    for r in moved})
+        self.assertEqual({0, 1}, {r.settings.dmrs_type2 for r in moved})
+        self.assertEqual({None, 1, 2, 4}, {
+            m.ptrs_time_density(r.grant, r.settings) if r.plan.ptrs else None
+            for r in moved})
+        self.assertEqual({2, 4}, {r.plan.ptrs_k for r in moved
+                                  if r.plan.ptrs})
+        self.assertTrue({11, 12} <= {r.grant.sym_start for r in moved})
+        self.assertIn(13, {r.grant.sym_start for r in results
+                           if r.malformed == "no DMRS symbol"})
+        self.assertIn(12, {r.grant.sym_start for r in results
+                           if r.malformed == "no REs for data"})
+        self.assertTrue(any(r.plan.dmrs == [3, 5, 8, 11]
+                            and r.settings.dmrs_typea_pos3
+                            and r.settings.lte_crs_alt for r in good))
+        self.assertIn(1, {r.lbrm_applied for r in moved})
+
 
 if __name__ == "__main__":
     unittest.main()
