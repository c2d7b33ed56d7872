"""Tests of the reference model against figures typed in from the standards."""

import itertools
import os
import unittest
from unittest import mock

import gen_vectors
import rxcfg_model as m

ROOT = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..")
CASES = os.path.join(ROOT, "tests", "cases", "standard")
VECTORS = os.path.join(ROOT, "tests", "cases", "vectors")

R1_SETTINGS = m.Settings(mcs_table=1, n_id=1023)
R1_GRANT = m.Grant(prb_count=275, sym_count=14, mcs=27, layers_m1=3,
                   rnti=0xFFFF)


def rows(name):
    with open(os.path.join(CASES, name)) as source:
        lines = [line.split("#")[0].split() for line in source]
    return [line for line in lines if line]


# Comparisons, each giving a list of mismatches

def mcs_table_mismatches(table_index, name):
    found = []
    for mcs, qm, rate in rows(name):
        entry = m.mcs_entry(table_index, int(mcs))
        expected = None if rate == "reserved" else (
            int(qm), int(float(rate) * 2))
        if entry != expected:
            found.append((name, mcs, entry, expected))
    return found


def tbs_table_mismatches():
    typed = [int(tbs) for _, tbs in rows("tbs_table.txt")]
    if list(m.TBS_TABLE) != typed:
        return [(a, b) for a, b in zip(m.TBS_TABLE, typed) if a != b] or [
            ("length", len(m.TBS_TABLE), len(typed))]
    return []


def lifting_size_mismatches():
    typed = sorted(int(z) for row in rows("lifting_sizes.txt")
                   for z in row[2:])
    return [] if list(m.LIFTING_SIZES) == typed else [("lifting sizes",)]


class StandardTables(unittest.TestCase):

    def test_mcs_tables(self):
        for index, name in enumerate(("mcs_table_1.txt", "mcs_table_2.txt",
                                      "mcs_table_3.txt")):
            with self.subTest(name=name):
                self.assertEqual([], mcs_table_mismatches(index, name))

    def test_mcs_table_3_selector_has_no_table(self):
        self.assertIsNone(m.mcs_entry(3, 0))

    def test_tbs_table(self):
        self.assertEqual([], tbs_table_mismatches())

    def test_lifting_sizes(self):
        self.assertEqual([], lifting_size_mismatches())

    def test_k0_factors(self):
        for rv, bg1, bg2 in rows("k0.txt"):
            rv = int(rv)
            self.assertEqual(int(bg1), m.K0_FACTOR[1][rv])
            self.assertEqual(int(bg2), m.K0_FACTOR[2][rv])

    def test_dmrs_positions(self):
        for ld, *columns in rows("dmrs_positions.txt"):
            ld = int(ld)
            for add_pos, column in enumerate(columns):
                for l0 in (2, 3):
                    settings = m.Settings(dmrs_add_pos=add_pos,
                                          dmrs_typea_pos3=int(l0 == 3))
                    grant = m.Grant(sym_start=0, sym_count=ld)
                    expected = [l0 if p == "l0" else int(p)
                                for p in column.split(",")]
                    expected = [l for l in expected if l < ld]
                    with self.subTest(ld=ld, add_pos=add_pos, l0=l0):
                        self.assertEqual(
                            expected, m.dmrs_symbols(grant, settings))


class Mutation(unittest.TestCase):
    """A wrong table entry must be caught by the comparisons above."""

    def test_wrong_tbs_entry_is_caught(self):
        wrong = list(m.TBS_TABLE)
        wrong[40] += 8
        with mock.patch.object(m, "TBS_TABLE", tuple(wrong)):
            self.assertNotEqual([], tbs_table_mismatches())

    def test_wrong_rate_is_caught(self):
        wrong = list(m.MCS_TABLE_256QAM)
        wrong[20] = (8, 682)
        tables = (m.MCS_TABLE_64QAM, tuple(wrong), m.MCS_TABLE_64QAM_LOW_SE)
        with mock.patch.object(m, "MCS_TABLES", tables):
            self.assertNotEqual(
                [], mcs_table_mismatches(1, "mcs_table_2.txt"))


class TransportBlockSize(unittest.TestCase):

    def test_worked_cases(self):
        for prbs, per_prb, qm, rate, layers, tbs in rows("tbs_worked.txt"):
            n_info = m.n_info_2048(int(prbs) * int(per_prb), 2 * int(rate),
                                   int(qm), int(layers))
            with self.subTest(prbs=prbs, qm=qm, rate=rate, layers=layers):
                self.assertEqual(int(tbs),
                                 m.transport_block_size(n_info, 2 * int(rate)))

    def test_boundaries(self):
        for n_info, r2048, tbs, *_ in rows("tbs_boundaries.txt"):
            with self.subTest(n_info=n_info, r2048=r2048):
                self.assertEqual(int(tbs), m.transport_block_size(
                    int(n_info), int(r2048)))

    def test_largest_tbs_grant(self):
        # 273 PRBs with N'_RE = 156: 14 symbols, one DMRS symbol, two CDM groups
        grant = m.Grant(prb_start=1, prb_count=273, sym_count=14, mcs=27,
                        layers_m1=3, cdm_groups=2)
        result = m.compute(grant, R1_SETTINGS)
        self.assertEqual(156 * 273, result.n_re)
        self.assertEqual(1277992, result.tbs)
        self.assertEqual(152, result.c)

    def test_r1(self):
        result = m.compute(R1_GRANT, R1_SETTINGS)
        self.assertEqual(1277992, result.tbs)
        self.assertEqual(44550 * 32, result.g)
        self.assertEqual(0xFFFF * 32768 + 1023, result.c_init)

    def test_n_re_capped_at_156(self):
        grant = m.Grant(prb_count=10, sym_count=14, mcs=0)
        self.assertEqual(162, m.n_re_prime(grant, m.Settings()))
        self.assertEqual(1560, m.n_re(grant, m.Settings()))

    def test_xoverhead_and_dmrs_in_n_re(self):
        # 12 symbols, DMRS at 2, 5, 8, 11, type 2 with 3 CDM groups, xOverhead 18
        settings = m.Settings(dmrs_type2=1, dmrs_add_pos=3, xoverhead=3)
        grant = m.Grant(sym_start=0, sym_count=12, cdm_groups=3)
        self.assertEqual(144 - 4 * 12 - 18, m.n_re_prime(grant, settings))

    def test_n_info_fits_32_bits(self):
        n_info = m.n_info_2048(156 * 275, 1941, 8, 4)
        self.assertLess(n_info, 1 << 32)

    def test_n_info_is_a_multiple_of_four(self):
        # N_RE is even under every setting, and the two odd R * 2048 of the
        # 256QAM table come with Qm = 8, so N_info * 1024 has bits 1:0 clear
        for type2, pos3, add_pos, xoverhead in itertools.product(
                range(2), range(2), range(4), range(4)):
            settings = m.Settings(dmrs_type2=type2, dmrs_typea_pos3=pos3,
                                  dmrs_add_pos=add_pos, xoverhead=xoverhead)
            for sym_start, sym_count, cdm in itertools.product(
                    range(14), range(1, 15), range(1, 4)):
                grant = m.Grant(prb_count=1, sym_start=sym_start,
                                sym_count=sym_count, cdm_groups=cdm)
                if m.malformed_reason(grant, settings) is None:
                    self.assertEqual(0, m.n_re(grant, settings) % 2)
        for table in range(len(m.MCS_TABLES)):
            for mcs in range(len(m.MCS_TABLES[table])):
                qm, r2048 = m.mcs_entry(table, mcs)
                self.assertEqual(0, (qm * r2048) % 4, (table, mcs))


class Segmentation(unittest.TestCase):

    def test_worked_cases(self):
        for tbs, bg, c, kb, zc, k in rows("segmentation_worked.txt"):
            tbs, bg = int(tbs), int(bg)
            b = m.crc_bits_b(tbs)
            count = m.code_block_count(b, bg)
            kb_model = m.k_b(b, bg)
            z = m.lifting_size(kb_model, m.k_prime(b, count))
            with self.subTest(tbs=tbs, bg=bg):
                self.assertEqual((int(c), int(kb), int(zc), int(k)),
                                 (count, kb_model, z,
                                  m.code_block_size(bg, z)))

    def test_base_graph(self):
        for tbs, r2048, bg in rows("base_graph.txt"):
            with self.subTest(tbs=tbs, r2048=r2048):
                self.assertEqual(int(bg), m.base_graph(int(tbs), int(r2048)))

    def test_r_quarter_branch_uses_base_graph_2(self):
        # 64QAM low SE, MCS 3: R = 64/1024
        settings = m.Settings(mcs_table=2)
        grant = m.Grant(prb_count=275, sym_count=14, mcs=3, layers_m1=3)
        result = m.compute(grant, settings)
        self.assertEqual(2, result.bg)
        self.assertGreater(result.c, 1)
        self.assertEqual(result.c, m.ceil_div(result.tbs + 24, 3816))


class RateMatching(unittest.TestCase):

    def test_r1_code_blocks(self):
        result = m.compute(R1_GRANT, R1_SETTINGS)
        self.assertEqual([9376] * 138 + [9408] * 14, result.e)
        self.assertEqual(25344, result.n_cb)

    def test_k0(self):
        self.assertEqual(17 * 384, m.k0(1, 1, 66 * 384, 384))
        self.assertEqual(33 * 384, m.k0(2, 1, 66 * 384, 384))
        self.assertEqual(56 * 384, m.k0(3, 1, 66 * 384, 384))
        self.assertEqual(13 * 384, m.k0(1, 2, 50 * 384, 384))
        self.assertEqual(0, m.k0(0, 2, 50 * 384, 384))

    def test_limited_buffer(self):
        settings = m.Settings(mcs_table=1, dmrs_type2=1, dmrs_add_pos=3,
                              xoverhead=2, lbrm_enable=1, tbs_lbrm=1277992)
        grant = m.Grant(prb_count=275, sym_count=14, mcs=27, layers_m1=3,
                        rv=2)
        result = m.compute(grant, settings)
        self.assertEqual(137, result.c)
        self.assertEqual(3 * 1277992 // (2 * 137), result.n_cb)
        self.assertEqual(1, result.lbrm_applied)
        self.assertEqual(18 * 384, result.k0)

    def test_limited_buffer_not_applied_when_larger(self):
        settings = m.Settings(mcs_table=1, lbrm_enable=1, tbs_lbrm=1277992)
        grant = m.Grant(prb_count=20, sym_count=14, mcs=10)
        result = m.compute(grant, settings)
        self.assertEqual(result.n, result.n_cb)
        self.assertEqual(0, result.lbrm_applied)

    def test_e_sums_to_g(self):
        for settings in (R1_SETTINGS, m.Settings(mcs_table=2, dmrs_add_pos=2,
                                                  ptrs_enable=1, ptrs_nrb1=50)):
            for prbs in range(1, 276, 7):
                for mcs in (0, 9, 19, 27):
                    for layers_m1 in range(4):
                        grant = m.Grant(prb_count=prbs, sym_count=13,
                                        sym_start=1, mcs=mcs,
                                        layers_m1=layers_m1)
                        result = m.compute(grant, settings)
                        with self.subTest(prbs=prbs, mcs=mcs, v=layers_m1):
                            self.assertEqual(result.g, sum(result.e))
                            self.assertEqual(result.g, result.llr_offset[-1]
                                             + result.e[-1])


class SymbolPlan(unittest.TestCase):

    def test_ptrs_symbols_l2(self):
        settings = m.Settings(ptrs_enable=1, ptrs_mcs1=0, ptrs_mcs2=0,
                              ptrs_mcs3=10)
        grant = m.Grant(sym_count=14, mcs=5)
        self.assertEqual([0, 4, 6, 8, 10, 12], m.ptrs_symbols(
            grant, settings, [2]))

    def test_ptrs_symbols_l4_two_dmrs(self):
        settings = m.Settings(ptrs_enable=1, ptrs_mcs1=0, ptrs_mcs2=10)
        grant = m.Grant(sym_count=12, mcs=5)
        self.assertEqual([0, 7], m.ptrs_symbols(grant, settings, [3, 9]))

    def test_ptrs_symbols_l1_from_sym_start(self):
        settings = m.Settings(ptrs_enable=1)
        grant = m.Grant(sym_start=1, sym_count=6, mcs=5)
        self.assertEqual([1, 3, 4, 5, 6], m.ptrs_symbols(grant, settings, [2]))

    def test_ptrs_absent(self):
        settings = m.Settings(ptrs_enable=1, ptrs_mcs1=10, ptrs_nrb0=5)
        self.assertFalse(m.ptrs_present(m.Grant(mcs=9, prb_count=9), settings))
        self.assertFalse(m.ptrs_present(m.Grant(mcs=10, prb_count=4), settings))
        self.assertTrue(m.ptrs_present(m.Grant(mcs=10, prb_count=5), settings))
        self.assertFalse(m.ptrs_present(m.Grant(mcs=10, prb_count=5),
                                        m.Settings(ptrs_mcs1=10, ptrs_nrb0=5)))

    def test_k_ref(self):
        self.assertEqual(3, m.ptrs_k_ref(m.Grant(prb_count=8, rnti=7), 4))
        self.assertEqual(1, m.ptrs_k_ref(m.Grant(prb_count=7, rnti=7), 4))
        self.assertEqual(0, m.ptrs_k_ref(m.Grant(prb_count=5, rnti=7), 2))
        self.assertEqual(2, m.ptrs_prb_count(m.Grant(prb_count=8), 4, 3))
        self.assertEqual(2, m.ptrs_prb_count(m.Grant(prb_count=7), 4, 1))

    def test_data_res(self):
        settings = m.Settings(dmrs_type2=1, ptrs_enable=1, ptrs_nrb1=1)
        grant = m.Grant(prb_start=10, prb_count=9, sym_start=2, sym_count=4,
                        cdm_groups=2, mcs=3, rnti=6)
        plan = m.symbol_plan(grant, settings)
        # K_PTRS 4, 9 mod 4 = 1, so k_ref = 0 and PRBs 0, 4, 8 carry PTRS
        self.assertEqual([2], plan.dmrs)
        self.assertEqual([3, 4, 5], plan.ptrs)
        self.assertEqual([0, 0, 9 * 4, 105, 105, 105] + [0] * 8,
                         plan.data_res)

    def test_remap_totals_match_closed_form(self):
        settings = m.Settings(dmrs_type2=1, dmrs_add_pos=3, ptrs_enable=1,
                              ptrs_nrb0=2, ptrs_nrb1=40)
        for prbs in (1, 2, 3, 39, 40, 41, 130, 275):
            grant = m.Grant(prb_start=275 - prbs, prb_count=prbs,
                            sym_count=14, mcs=20, rnti=12345)
            result = m.compute(grant, settings)
            _, counted = m.remap_words(result)
            with self.subTest(prbs=prbs):
                self.assertEqual(result.plan.data_res, counted)


class Malformed(unittest.TestCase):

    def reason(self, settings=m.Settings(), **fields):
        base = dict(prb_count=10, sym_count=14, mcs=5)
        base.update(fields)
        return m.malformed_reason(m.Grant(**base), settings)

    def test_well_formed(self):
        self.assertIsNone(self.reason())
        self.assertIsNone(self.reason(prb_start=265, prb_count=10))
        self.assertIsNone(self.reason(sym_start=2, sym_count=1))
        self.assertIsNone(self.reason(m.Settings(dmrs_type2=1), cdm_groups=3))

    def test_each_reason(self):
        self.assertEqual("PRB range", self.reason(prb_count=0))
        self.assertEqual("PRB range", self.reason(prb_start=266, prb_count=10))
        self.assertEqual("symbol range", self.reason(sym_count=0))
        self.assertEqual("symbol range", self.reason(sym_start=1))
        self.assertEqual("CDM groups", self.reason(cdm_groups=0))
        self.assertEqual("CDM groups", self.reason(cdm_groups=3))
        self.assertEqual("reserved MCS", self.reason(mcs=29))
        self.assertEqual("reserved MCS",
                         self.reason(m.Settings(mcs_table=1), mcs=28))
        self.assertIsNone(self.reason(m.Settings(mcs_table=1), mcs=27))
        self.assertEqual("reserved MCS",
                         self.reason(m.Settings(mcs_table=3), mcs=0))
        self.assertEqual("no DMRS symbol", self.reason(sym_start=3,
                                                       sym_count=11))
        self.assertEqual("no DMRS symbol",
                         self.reason(m.Settings(dmrs_typea_pos3=1),
                                     sym_count=3))
        self.assertEqual("no REs for data",
                         self.reason(m.Settings(xoverhead=3), sym_start=2,
                                     sym_count=2, cdm_groups=2))


class Formats(unittest.TestCase):

    def test_pack_refuses_wide_value(self):
        with self.assertRaises(m.FieldWidthError):
            m.pack(((8, 24, 3),))
        with self.assertRaises(m.FieldWidthError):
            m.pack(((-1, 0, 4),))

    def test_record_round_trip(self):
        grant = m.Grant(lane=3, slot=15, prb_start=274, prb_count=1,
                        sym_start=13, sym_count=1, mcs=31, layers_m1=3, rv=3,
                        cdm_groups=3, rnti=0xFFFF)
        self.assertEqual(grant, m.Grant.from_record(grant.record()))
        self.assertEqual(0xFFFF << 43, m.Grant(rnti=0xFFFF, prb_count=0,
                                               sym_count=0,
                                               cdm_groups=0).record())

    def test_settings_round_trip(self):
        settings = m.Settings(mcs_table=2, dmrs_type2=1, dmrs_typea_pos3=1,
                              dmrs_add_pos=3, xoverhead=3, ptrs_enable=1,
                              ptrs_mcs1=1, ptrs_mcs2=2, ptrs_mcs3=31,
                              ptrs_nrb0=511, ptrs_nrb1=275, lbrm_enable=1,
                              tbs_lbrm=(1 << 21) - 1, n_id=1023)
        self.assertEqual(settings,
                         m.Settings.from_registers(*settings.registers()))
        self.assertEqual(0x3332, settings.registers()[0])

    def test_r1_words(self):
        result = m.compute(R1_GRANT, R1_SETTINGS)
        header = m.header_words(result)
        self.assertEqual(1277992, m.bits(header[0], 0, 21))
        self.assertEqual(152, m.bits(header[0], 21, 8))
        self.assertEqual(4, m.bits(header[0], 39, 3))
        self.assertEqual(0x7FFF83FF, header[m.HDR_SEED])
        self.assertEqual(8448, m.bits(header[1], 0, 14))
        descriptors = m.descriptor_words(result)
        self.assertEqual(m.DESC_CB_BASE + 152, len(descriptors))
        self.assertNotIn(254, descriptors)
        self.assertNotIn(255, descriptors)
        tb = m.tb_header_descriptors(result)
        self.assertEqual([(1, i) for i in range(4)],
                         [(m.bits(w, 62, 2), m.bits(w, 60, 2)) for w in tb])
        self.assertEqual([header[i] for i in range(4)],
                         [m.bits(w, 0, 46) for w in tb])
        self.assertEqual(0, m.bits(tb[3], 46, 14))
        last = descriptors[m.DESC_CB_BASE + 151]
        self.assertEqual((2, 1, 9408), (m.bits(last, 62, 2),
                                        m.bits(last, 57, 1),
                                        m.bits(last, 0, 21)))
        remap, _ = m.remap_words(result)
        trailer = remap[18 * 2 + 17]
        self.assertEqual(0x222, m.bits(trailer, 0, 16))
        self.assertEqual((2, 0, 4, 3, 0, 1, 1650),
                         (m.bits(trailer, 16, 4), m.bits(trailer, 20, 4),
                          m.bits(trailer, 24, 3), m.bits(trailer, 27, 2),
                          m.bits(trailer, 29, 1), m.bits(trailer, 30, 2),
                          m.bits(trailer, 32, 12)))
        self.assertEqual(0x2222222222222222, remap[18 * 2])

    def test_field_widths_sweep(self):
        settings = m.Settings(mcs_table=1)
        for sym_count in range(1, 15):
            sym_start = 2 if sym_count < 3 else 0
            for prbs in range(1, 276):
                grant = m.Grant(prb_count=prbs, sym_start=sym_start,
                                sym_count=sym_count, mcs=27, layers_m1=3,
                                rnti=0xFFFF, slot=15)
                result = m.compute(grant, settings)
                self.assertIsNone(result.malformed)
                m.check_field_widths(result)
                self.assertEqual(result.g, sum(result.e))
                self.assertLessEqual(result.c, m.MAX_CB)


class Streaming(unittest.TestCase):

    def check_slot(self, result):
        bursts = m.stream_slot(result)
        sent = []
        for l, (dmap, dscr, ldpc) in enumerate(bursts):
            self.assertEqual(9, len(dmap))
            self.assertEqual(2, len(dscr))
            self.assertLessEqual(len(ldpc), m.LDPC_WORDS_PER_SYMBOL)
            self.assertEqual((0, l), (m.bits(ldpc[0], 62, 2),
                                      m.bits(ldpc[0], 58, 4)))
            tb_words = [w for w in ldpc if m.bits(w, 62, 2) == m.LDPC_TB]
            if l == 0:
                header = m.header_words(result)
                self.assertEqual(tb_words, ldpc[1:5])
                self.assertEqual(
                    [(i, header[i]) for i in range(4)],
                    [(m.bits(w, 60, 2), m.bits(w, 0, 46)) for w in tb_words])
            else:
                self.assertEqual([], tb_words)
            symbol_end = result.symbol_offset[l] + result.symbol_bits[l]
            for word in ldpc:
                if m.bits(word, 62, 2) == m.LDPC_CB:
                    self.assertLess(m.bits(word, 36, 21), symbol_end)
                    sent.append(m.bits(word, 36, 21))
        self.assertEqual(result.llr_offset, sent)
        return bursts

    def test_r1_slot(self):
        result = m.compute(R1_GRANT, R1_SETTINGS)
        bursts = self.check_slot(result)
        self.assertEqual(0x40007FFF83FF, bursts[5][1][0])
        offset = bursts[5][1][1]
        self.assertEqual((2, 32 * (3300 * 4 + 1650), 32 * 3300),
                         (m.bits(offset, 46, 2), m.bits(offset, 0, 21),
                          m.bits(offset, 21, 21)))

    def test_late_allocation(self):
        settings = m.Settings(mcs_table=0, dmrs_add_pos=1, ptrs_enable=1)
        grant = m.Grant(prb_start=100, prb_count=37, sym_start=2,
                        sym_count=10, mcs=20, layers_m1=1, rv=1)
        bursts = self.check_slot(m.compute(grant, settings))
        self.assertEqual(5, len(bursts[0][2]))
        self.assertEqual(1, len(bursts[13][2]))

    def test_ldpc_timing(self):
        self.assertEqual([8, 10, 11, 12, 13, 14, 15],
                         [m.ldpc_word_cycle(0, k) for k in range(7)])
        self.assertEqual([8, 9, 10, 11],
                         [m.ldpc_word_cycle(5, k) for k in range(4)])

    def test_demapper_beat_pairs_words(self):
        result = m.compute(R1_GRANT, R1_SETTINGS)
        remap, _ = m.remap_words(result)
        beats = m.demapper_beats(remap, 3)
        self.assertEqual(remap[54] | remap[55] << 64, beats[0])
        self.assertEqual(remap[70] | remap[71] << 64, beats[8])


class Vectors(unittest.TestCase):

    def test_files_are_current(self):
        for name, make_set in gen_vectors.SETS.items():
            for file_name, text in gen_vectors.set_files(*make_set()).items():
                with self.subTest(set=name, file=file_name):
                    with open(os.path.join(VECTORS, name, file_name)) as f:
                        self.assertEqual(text, f.read())

    def test_slot_convention(self):
        for name, make_set in gen_vectors.SETS.items():
            _, grants = make_set()
            for index, grant in enumerate(grants):
                with self.subTest(set=name, grant=index):
                    self.assertEqual(index % 4, grant.lane)
                    self.assertEqual(index // 4 % 16, grant.slot)

    def test_basic_set_coverage(self):
        settings, grants = gen_vectors.basic_set()
        results = [m.compute(g, settings[g.lane]) for g in grants]
        good = [r for r in results if not r.malformed]
        self.assertEqual(2, len(results) - len(good))
        self.assertEqual({0, 1, 2}, {s.mcs_table for s in settings})
        self.assertEqual({1, 2}, {r.bg for r in good})
        self.assertEqual({0, 1, 2, 3}, {r.grant.rv for r in good})
        self.assertIn(1277992, {r.tbs for r in good})
        self.assertIn(1, {r.lbrm_applied for r in good})
        self.assertTrue(any(r.plan.r2048 <= 512 and r.c > 1 for r in good))
        self.assertTrue(any(r.grant.prb_count == 1 for r in good))
        densities = {(m.ptrs_time_density(r.grant, r.settings),
                      r.plan.ptrs_k) for r in good if r.plan.ptrs}
        self.assertTrue({1, 2, 4} <= {l for l, _ in densities})
        self.assertEqual({2, 4}, {k for _, k in densities})

    def test_tables_set_coverage(self):
        settings, grants = gen_vectors.tables_set()
        results = [m.compute(g, settings[g.lane]) for g in grants]
        good = [r for r in results if not r.malformed]
        self.assertEqual(4 * gen_vectors.TABLES_GRANTS_PER_LANE, len(grants))
        self.assertGreaterEqual(len(good), 128)

        for index, table in enumerate(m.MCS_TABLES):
            with self.subTest(mcs_table=index):
                used = [r for r in results
                        if r.settings.mcs_table == index]
                self.assertEqual(set(range(len(table))),
                                 {r.grant.mcs for r in used
                                  if not r.malformed})
                self.assertEqual(set(range(len(table), 32)),
                                 {r.grant.mcs for r in used
                                  if r.malformed == "reserved MCS"})

        self.assertEqual(set(m.TBS_TABLE), {r.tbs for r in good} & set(
            m.TBS_TABLE))
        self.assertEqual({(1, 22), (2, 6), (2, 8), (2, 9), (2, 10)},
                         {(r.bg, r.k_b) for r in good})

        bands = ((3, 7), (8, 9), (10, 11), (12, 12), (13, 14))
        for lane, lane_settings in enumerate(settings):
            with self.subTest(lane=lane):
                ends = {r.grant.sym_start + r.grant.sym_count for r in good
                        if r.grant.lane == lane}
                for low, high in bands:
                    self.assertTrue(ends & set(range(low, high + 1)))
                self.assertTrue(any(r.grant.lane == lane
                                    and r.grant.sym_start == 0
                                    for r in good))
        self.assertEqual({0, 1, 2, 3}, {s.dmrs_add_pos for s in settings})

        ptrs = [r for r in good if r.plan.ptrs]
        self.assertTrue(any(13 in r.plan.ptrs and r.plan.ptrs_k == 4
                            for r in ptrs))
        self.assertTrue(any(1 in r.plan.ptrs and r.plan.ptrs_k == 4
                            for r in ptrs))
        self.assertEqual({2, 4}, {r.plan.ptrs_k for r in ptrs})
        self.assertEqual({0, 1, 2, 3}, {r.plan.ptrs_k_ref for r in ptrs})

        no_data = [m.n_re_prime(r.grant, r.settings) for r in results
                   if r.malformed == "no REs for data"]
        self.assertIn(0, no_data)
        self.assertTrue(any(n < 0 for n in no_data))
        self.assertIn("no DMRS symbol", {r.malformed for r in results})


if __name__ == "__main__":
    unittest.main()
