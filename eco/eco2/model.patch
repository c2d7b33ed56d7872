diff -ruN a/model/rxcfg_model.py b/model/rxcfg_model.py
--- a/model/rxcfg_model.py
+++ b/model/rxcfg_model.py
@@ -684,7 +684,7 @@
     return pack((
         (result.e[j], 0, 21), (result.k0, 21, 15),
         (result.llr_offset[j], 36, 21), (int(j == result.c - 1), 57, 1),
-        (LDPC_CB, 62, 2)))
+        (int(j == 0), 58, 1), (LDPC_CB, 62, 2)))
 
 
 def descriptor_words(result):
@@ -763,3 +763,38 @@
             pack(((beat, 0, 48),))
     for word in remap:
         pack(((word, 0, 64),))
+
+
+# Global registers
+
+BLOCK_ID = 0x52584346
+RELEASE = (1, 3)
+GREG_ID = 0x00
+GREG_REVISION = 0x06
+
+# Mapped offsets of the global window up to release 1.2
+GLOBAL_OFFSETS = (0x00, 0x01, 0x02, 0x03, 0x04, 0x05, 0x08, 0x09, 0x0A, 0x0B)
+
+
+def revision_word(release=RELEASE):
+    major, minor = release
+    return pack(((minor, 0, 8), (major, 8, 8)))
+
+
+def global_offsets(release=RELEASE):
+    offsets = set(GLOBAL_OFFSETS)
+    if release >= (1, 3):
+        offsets.add(GREG_REVISION)
+    return offsets
+
+
+def fixed_global_access(offset, write=False, release=RELEASE):
+    """(cfg_error, read data) of a global access whose answer does not depend
+    on the block's state: ID, REVISION and the unmapped offsets. A write
+    returns read data 0."""
+    if offset not in global_offsets(release):
+        return 1, 0
+    fixed = {GREG_ID: BLOCK_ID, GREG_REVISION: revision_word(release)}
+    if offset not in fixed:
+        raise ValueError(f"global offset {offset:#04x} depends on the state")
+    return 0, 0 if write else fixed[offset]
diff -ruN a/model/test_model.py b/model/test_model.py
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -63,6 +63,21 @@
     return [] if list(m.LIFTING_SIZES) == typed else [("lifting sizes",)]
 
 
+# The committed sets are release 1.2's, whose code-block words have no first
+# code-block flag
+
+def without_first_code_block_flag(text):
+    lines = []
+    for line in text.splitlines():
+        if not line.startswith("//"):
+            word = int(line, 16)
+            if m.bits(word, 62, 2) == m.LDPC_CB:
+                word &= ~(1 << 58)
+            line = f"{word:016x}"
+        lines.append(line)
+    return "\n".join(lines) + "\n"
+
+
 class StandardTables(unittest.TestCase):
 
     def test_mcs_tables(self):
@@ -509,6 +524,119 @@
                                  m.dmrs_symbols(grant, settings))
 
 
+class FirstCodeBlock(unittest.TestCase):
+    """Bit 58 of the code-block word of code block 0 (ECO 2)."""
+
+    def code_blocks(self, result):
+        """(symbol, word) of every code-block word of the slot, in bus
+        order."""
+        return [(l, word) for l, (_, _, ldpc) in
+                enumerate(m.stream_slot(result))
+                for word in ldpc if m.bits(word, 62, 2) == m.LDPC_CB]
+
+    def check_flags(self, result):
+        sent = self.code_blocks(result)
+        self.assertEqual(result.c, len(sent))
+        self.assertEqual([1] + [0] * (result.c - 1),
+                         [m.bits(word, 58, 1) for _, word in sent])
+        self.assertEqual(0, m.bits(sent[0][1], 36, 21))
+        return sent
+
+    def test_one_code_block(self):
+        grant = m.Grant(prb_count=2, sym_count=14, mcs=4, rnti=5)
+        result = m.compute(grant, m.Settings())
+        self.assertEqual(1, result.c)
+        sent = self.check_flags(result)
+        self.assertEqual([0], [l for l, _ in sent])
+        word = sent[0][1]
+        self.assertEqual((1, 1), (m.bits(word, 57, 1), m.bits(word, 58, 1)))
+        self.assertEqual(0, m.bits(word, 59, 3))
+
+    def test_first_code_block_after_symbol_0(self):
+        settings = m.Settings(mcs_table=1)
+        late = m.Grant(prb_start=10, prb_count=100, sym_start=2,
+                       sym_count=12, mcs=20, layers_m1=1, cdm_groups=1)
+        # Type 1 with two CDM groups leaves DMRS symbol 2 without data
+        empty = m.Grant(prb_count=100, sym_start=2, sym_count=12, mcs=20,
+                        layers_m1=1, cdm_groups=2)
+        for grant, first in ((late, 2), (empty, 3)):
+            result = m.compute(grant, settings)
+            with self.subTest(sym_start=grant.sym_start,
+                              cdm_groups=grant.cdm_groups):
+                self.assertGreater(result.c, 1)
+                sent = self.check_flags(result)
+                self.assertEqual(first, sent[0][0])
+                self.assertEqual(0, result.plan.data_res[first - 1])
+
+    def test_descriptor_macro(self):
+        result = m.compute(R1_GRANT, R1_SETTINGS)
+        words = m.descriptor_words(result)
+        flagged = [address for address in range(m.DESC_CB_BASE, len(words))
+                   if m.bits(words[address], 58, 1)]
+        self.assertEqual([m.DESC_CB_BASE], flagged)
+        self.assertEqual(0, m.bits(words[m.DESC_CB_BASE], 57, 1))
+        for l in range(m.SYMBOLS):
+            self.assertEqual(l, m.bits(words[l], 58, 4))
+
+    def test_other_words_unchanged(self):
+        grants = (R1_GRANT, m.Grant(prb_count=37, sym_start=1, sym_count=9,
+                                    mcs=15, layers_m1=2, rv=2, rnti=9))
+        for grant in grants:
+            result = m.compute(grant, R1_SETTINGS)
+            header = m.header_words(result)
+            for l, (_, _, ldpc) in enumerate(m.stream_slot(result)):
+                self.assertEqual(m.symbol_descriptor(result, l), ldpc[0])
+                self.assertEqual(l, m.bits(ldpc[0], 58, 4))
+                tb_words = [w for w in ldpc if m.bits(w, 62, 2) == m.LDPC_TB]
+                for i, word in enumerate(tb_words):
+                    self.assertEqual(header[i], m.bits(word, 0, 46))
+                    self.assertEqual(0, m.bits(word, 46, 14))
+            self.check_flags(result)
+
+
+class Revision(unittest.TestCase):
+    """REVISION at global offset 0x06 (ECO 2)."""
+
+    def test_read(self):
+        error, data = m.fixed_global_access(m.GREG_REVISION)
+        self.assertEqual((0, 0x0103), (error, data))
+        self.assertEqual(0, m.bits(data, 16, 16))
+
+    def test_write_is_ignored(self):
+        self.assertEqual((0, 0), m.fixed_global_access(m.GREG_REVISION,
+                                                       write=True))
+        self.assertEqual((0, 0), m.fixed_global_access(m.GREG_ID, write=True))
+        self.assertEqual((0, 0x0103),
+                         m.fixed_global_access(m.GREG_REVISION))
+
+    def test_earlier_releases(self):
+        for release in ((1, 0), (1, 1), (1, 2)):
+            with self.subTest(release=release):
+                for write in (False, True):
+                    self.assertEqual((1, 0), m.fixed_global_access(
+                        m.GREG_REVISION, write=write, release=release))
+                self.assertEqual((0, m.BLOCK_ID), m.fixed_global_access(
+                    m.GREG_ID, release=release))
+
+    def test_unmapped_offsets(self):
+        for release in ((1, 2), (1, 3)):
+            for offset in (0x07, 0x0C, 0xFF):
+                for write in (False, True):
+                    with self.subTest(release=release, offset=offset,
+                                      write=write):
+                        self.assertEqual((1, 0), m.fixed_global_access(
+                            offset, write=write, release=release))
+
+    def test_map_grows_by_one(self):
+        self.assertEqual({m.GREG_REVISION},
+                         m.global_offsets() - m.global_offsets((1, 2)))
+        self.assertNotIn(0x07, m.global_offsets())
+
+    def test_stateful_registers_refused(self):
+        with self.assertRaises(ValueError):
+            m.fixed_global_access(0x03)
+
+
 class Formats(unittest.TestCase):
 
     def test_pack_refuses_wide_value(self):
@@ -648,6 +776,8 @@
         for name in gen_vectors.RELEASE_SETS:
             make_set = gen_vectors.SETS[name]
             for file_name, text in gen_vectors.set_files(*make_set()).items():
+                if file_name == "expect_ldpc.memh":
+                    text = without_first_code_block_flag(text)
                 with self.subTest(set=name, file=file_name):
                     with open(os.path.join(VECTORS, name, file_name)) as f:
                         self.assertEqual(text, f.read())
@@ -762,6 +892,27 @@
                             and r.settings.lte_crs_alt for r in good))
         self.assertIn(1, {r.lbrm_applied for r in moved})
 
+    def test_first_code_block_coverage(self):
+        first_symbols = set()
+        counts = set()
+        empty_first_symbol = 0
+        for make_set in gen_vectors.SETS.values():
+            settings, grants = make_set()
+            for grant in grants:
+                result = m.compute(grant, settings[grant.lane])
+                if result.malformed:
+                    continue
+                counts.add(min(result.c, 2))
+                first_symbols.add(next(
+                    l for l, (_, _, ldpc) in
+                    enumerate(m.stream_slot(result))
+                    if any(m.bits(w, 62, 2) == m.LDPC_CB for w in ldpc)))
+                empty_first_symbol += result.plan.data_res[
+                    grant.sym_start] == 0
+        self.assertEqual({1, 2}, counts)
+        self.assertTrue({0, 1, 2, 3, 4, 11, 12} <= first_symbols)
+        self.assertGreater(empty_first_symbol, 0)
+
 
 if __name__ == "__main__":
     unittest.main()
