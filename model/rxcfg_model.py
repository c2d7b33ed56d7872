"""Reference model of a lane of Hokitika-RXCFG, one grant at a time.

We take a grant record and the lane's register values, and compute what the
lane writes into its bank and what it streams east for each symbol of the
grant's slot. Every quantity is an exact integer, as in the hardware, and each
word is packed by pack(), which refuses a value that does not fit its field.
"""

from dataclasses import dataclass, field

SYMBOLS = 14
MAX_PRB = 275
PRB_PER_WORD = 16
WORDS_PER_SYMBOL = 18
REMAP_WORDS = SYMBOLS * WORDS_PER_SYMBOL
DESC_CB_BASE = 14
MAX_CB = 240
HDR_TB_WORDS = 4
HDR_SEED = 4
HDR_SYMBOL_BASE = 8
LDPC_WORDS_PER_SYMBOL = 32
STROBE_LATENCY = 8

RE_UNALLOCATED = 0
RE_DATA = 1
RE_DMRS = 2
RE_PTRS = 3

LDPC_SYMBOL = 0
LDPC_TB = 1
LDPC_CB = 2
DSCR_SEED = 1
DSCR_OFFSET = 2

# MCS tables as (Qm, R * 1024), TS 38.214 tables 5.1.3.1-1, -2 and -3.
# Two rates of table 2 are halves, so they are kept here as R * 2048 / 2.
MCS_TABLE_64QAM = (
    (2, 120), (2, 157), (2, 193), (2, 251), (2, 308), (2, 379), (2, 449),
    (2, 526), (2, 602), (2, 679), (4, 340), (4, 378), (4, 434), (4, 490),
    (4, 553), (4, 616), (4, 658), (6, 438), (6, 466), (6, 517), (6, 567),
    (6, 616), (6, 666), (6, 719), (6, 772), (6, 822), (6, 873), (6, 910),
    (6, 948),
)
MCS_TABLE_256QAM = (
    (2, 120), (2, 193), (2, 308), (2, 449), (2, 602), (4, 378), (4, 434),
    (4, 490), (4, 553), (4, 616), (4, 658), (6, 466), (6, 517), (6, 567),
    (6, 616), (6, 666), (6, 719), (6, 772), (6, 822), (6, 873), (8, 682.5),
    (8, 711), (8, 754), (8, 797), (8, 841), (8, 885), (8, 916.5), (8, 948),
)
MCS_TABLE_64QAM_LOW_SE = (
    (2, 30), (2, 40), (2, 50), (2, 64), (2, 78), (2, 99), (2, 120),
    (2, 157), (2, 193), (2, 251), (2, 308), (2, 379), (2, 449), (2, 526),
    (2, 602), (4, 340), (4, 378), (4, 434), (4, 490), (4, 553), (4, 616),
    (6, 438), (6, 466), (6, 517), (6, 567), (6, 616), (6, 666), (6, 719),
    (6, 772),
)
MCS_TABLES = (MCS_TABLE_64QAM, MCS_TABLE_256QAM, MCS_TABLE_64QAM_LOW_SE)

# TS 38.214, table 5.1.3.2-1
TBS_TABLE = (
    24, 32, 40, 48, 56, 64, 72, 80, 88, 96, 104, 112, 120, 128, 136, 144,
    152, 160, 168, 176, 184, 192, 208, 224, 240, 256, 272, 288, 304, 320,
    336, 352, 368, 384, 408, 432, 456, 480, 504, 528, 552, 576, 608, 640,
    672, 704, 736, 768, 808, 848, 888, 928, 984, 1032, 1064, 1128, 1160,
    1192, 1224, 1256, 1288, 1320, 1352, 1416, 1480, 1544, 1608, 1672, 1736,
    1800, 1864, 1928, 2024, 2088, 2152, 2216, 2280, 2408, 2472, 2536, 2600,
    2664, 2728, 2792, 2856, 2976, 3104, 3240, 3368, 3496, 3624, 3752, 3824,
)

# TS 38.212, table 5.3.2-1, by set index a: a * 2^j up to 384
LIFTING_SETS = (2, 3, 5, 7, 9, 11, 13, 15)
LIFTING_SIZES = tuple(sorted(
    a << j for a in LIFTING_SETS for j in range(8) if a << j <= 384
))

# TS 38.211, table 7.4.1.1.2-3, single-symbol DMRS, mapping type A:
# rows by ld, columns by dmrs-AdditionalPosition, 0 stands for l0
DMRS_POSITIONS = (
    (range(3, 8), ((0,), (0,), (0,), (0,))),
    (range(8, 10), ((0,), (0, 7), (0, 7), (0, 7))),
    (range(10, 12), ((0,), (0, 9), (0, 6, 9), (0, 6, 9))),
    (range(12, 13), ((0,), (0, 9), (0, 6, 9), (0, 5, 8, 11))),
    (range(13, 15), ((0,), (0, 11), (0, 7, 11), (0, 5, 8, 11))),
)

# k0 numerators, TS 38.212 table 5.4.2.1-2, by rv for base graphs 1 and 2
K0_FACTOR = {1: (0, 17, 33, 56), 2: (0, 13, 25, 43)}

XOVERHEAD = (0, 6, 12, 18)


class FieldWidthError(ValueError):
    pass


def pack(fields):
    """Join (value, lsb, width) triples into one word."""
    word = 0
    for value, lsb, width in fields:
        if not 0 <= value < 1 << width:
            raise FieldWidthError(
                f"{value} does not fit {width} bits at bit {lsb}")
        word |= value << lsb
    return word


def bits(word, lsb, width):
    return (word >> lsb) & ((1 << width) - 1)


def ceil_div(a, b):
    return -(-a // b)


def qm_field(qm):
    """Qm as held in the 3-bit Qm fields of the formats.

    Qm = 8 does not fit 3 bits, so the fields hold Qm / 2 (1 QPSK, 2 16QAM,
    3 64QAM, 4 256QAM).
    """
    return qm // 2


# Inputs

@dataclass(frozen=True)
class Grant:
    lane: int = 0
    slot: int = 0
    prb_start: int = 0
    prb_count: int = 1
    sym_start: int = 0
    sym_count: int = 14
    mcs: int = 0
    layers_m1: int = 0
    rv: int = 0
    cdm_groups: int = 1
    rnti: int = 0

    @classmethod
    def from_record(cls, record):
        return cls(
            lane=bits(record, 0, 2), slot=bits(record, 2, 4),
            prb_start=bits(record, 6, 9), prb_count=bits(record, 15, 9),
            sym_start=bits(record, 24, 4), sym_count=bits(record, 28, 4),
            mcs=bits(record, 32, 5), layers_m1=bits(record, 37, 2),
            rv=bits(record, 39, 2), cdm_groups=bits(record, 41, 2),
            rnti=bits(record, 43, 16))

    def record(self):
        return pack((
            (self.lane, 0, 2), (self.slot, 2, 4),
            (self.prb_start, 6, 9), (self.prb_count, 15, 9),
            (self.sym_start, 24, 4), (self.sym_count, 28, 4),
            (self.mcs, 32, 5), (self.layers_m1, 37, 2), (self.rv, 39, 2),
            (self.cdm_groups, 41, 2), (self.rnti, 43, 16)))

    @property
    def layers(self):
        return self.layers_m1 + 1


@dataclass(frozen=True)
class Settings:
    mcs_table: int = 0
    dmrs_type2: int = 0
    dmrs_typea_pos3: int = 0
    dmrs_add_pos: int = 0
    xoverhead: int = 0
    ptrs_enable: int = 0
    ptrs_mcs1: int = 0
    ptrs_mcs2: int = 0
    ptrs_mcs3: int = 0
    ptrs_nrb0: int = 0
    ptrs_nrb1: int = 0
    lbrm_enable: int = 0
    tbs_lbrm: int = 0
    n_id: int = 0

    @classmethod
    def from_registers(cls, pdsch, ptrs, ptrs_nrb, lbrm, scrambling):
        return cls(
            mcs_table=bits(pdsch, 0, 2), dmrs_type2=bits(pdsch, 4, 1),
            dmrs_typea_pos3=bits(pdsch, 5, 1),
            dmrs_add_pos=bits(pdsch, 8, 2), xoverhead=bits(pdsch, 12, 2),
            ptrs_enable=bits(ptrs, 0, 1), ptrs_mcs1=bits(ptrs, 8, 5),
            ptrs_mcs2=bits(ptrs, 16, 5), ptrs_mcs3=bits(ptrs, 24, 5),
            ptrs_nrb0=bits(ptrs_nrb, 0, 9), ptrs_nrb1=bits(ptrs_nrb, 16, 9),
            lbrm_enable=bits(lbrm, 31, 1), tbs_lbrm=bits(lbrm, 0, 21),
            n_id=bits(scrambling, 0, 10))

    def registers(self):
        """PDSCH, PTRS, PTRS_NRB, LBRM and SCRAMBLING."""
        return (
            pack(((self.mcs_table, 0, 2), (self.dmrs_type2, 4, 1),
                  (self.dmrs_typea_pos3, 5, 1), (self.dmrs_add_pos, 8, 2),
                  (self.xoverhead, 12, 2))),
            pack(((self.ptrs_enable, 0, 1), (self.ptrs_mcs1, 8, 5),
                  (self.ptrs_mcs2, 16, 5), (self.ptrs_mcs3, 24, 5))),
            pack(((self.ptrs_nrb0, 0, 9), (self.ptrs_nrb1, 16, 9))),
            pack(((self.tbs_lbrm, 0, 21), (self.lbrm_enable, 31, 1))),
            pack(((self.n_id, 0, 10),)),
        )


# Grant acceptance

def mcs_entry(mcs_table, mcs):
    """(Qm, R * 2048), or None where the table has no code rate."""
    if mcs_table >= len(MCS_TABLES) or mcs >= len(MCS_TABLES[mcs_table]):
        return None
    qm, rate_1024 = MCS_TABLES[mcs_table][mcs]
    return qm, int(rate_1024 * 2)


def malformed_reason(grant, settings):
    if grant.prb_count == 0 or grant.prb_start + grant.prb_count > MAX_PRB:
        return "PRB range"
    if grant.sym_count == 0 or grant.sym_start + grant.sym_count > SYMBOLS:
        return "symbol range"
    if grant.cdm_groups == 0 or (grant.cdm_groups == 3
                                 and not settings.dmrs_type2):
        return "CDM groups"
    if mcs_entry(settings.mcs_table, grant.mcs) is None:
        return "reserved MCS"
    if not dmrs_symbols(grant, settings):
        return "no DMRS symbol"
    if n_re_prime(grant, settings) <= 0:
        return "no REs for data"
    return None


# Symbol plan

def allocated_symbols(grant):
    return list(range(grant.sym_start, grant.sym_start + grant.sym_count))


def dmrs_l0(settings):
    return 3 if settings.dmrs_typea_pos3 else 2


def dmrs_symbols(grant, settings):
    """DMRS symbols of the slot that lie in the allocation."""
    ld = grant.sym_start + grant.sym_count
    positions = (0,)
    for ld_range, columns in DMRS_POSITIONS:
        if ld in ld_range:
            positions = columns[settings.dmrs_add_pos]
    symbols = [dmrs_l0(settings) if p == 0 else p for p in positions]
    allocated = allocated_symbols(grant)
    return [l for l in symbols if l in allocated]


def dmrs_re(grant, settings):
    return grant.cdm_groups * (4 if settings.dmrs_type2 else 6)


def ptrs_time_density(grant, settings):
    """L_PTRS, or None for no PTRS."""
    if grant.mcs < settings.ptrs_mcs1:
        return None
    if grant.mcs < settings.ptrs_mcs2:
        return 4
    if grant.mcs < settings.ptrs_mcs3:
        return 2
    return 1


def ptrs_frequency_density(grant, settings):
    """K_PTRS, or None for no PTRS."""
    if grant.prb_count < settings.ptrs_nrb0:
        return None
    if grant.prb_count < settings.ptrs_nrb1:
        return 2
    return 4


def ptrs_present(grant, settings):
    return bool(settings.ptrs_enable
                and ptrs_time_density(grant, settings) is not None
                and ptrs_frequency_density(grant, settings) is not None)


def ptrs_symbols(grant, settings, dmrs):
    """TS 38.211, 7.4.1.2.2, in symbols of the slot."""
    if not ptrs_present(grant, settings):
        return []
    spacing = ptrs_time_density(grant, settings)
    dmrs_relative = {l - grant.sym_start for l in dmrs}
    marked = []
    i = 0
    l_ref = 0
    while l_ref + i * spacing < grant.sym_count:
        window = range(max(l_ref + (i - 1) * spacing + 1, l_ref),
                       l_ref + i * spacing + 1)
        hits = [l for l in window if l in dmrs_relative]
        if hits:
            i = 1
            l_ref = hits[-1]
        else:
            marked.append(l_ref + i * spacing)
            i += 1
    return [grant.sym_start + l for l in marked]


def ptrs_k_ref(grant, k_ptrs):
    remainder = grant.prb_count % k_ptrs
    return grant.rnti % (k_ptrs if remainder == 0 else remainder)


def ptrs_prb_count(grant, k_ptrs, k_ref):
    return (grant.prb_count - 1 - k_ref) // k_ptrs + 1


def is_ptrs_prb(grant, k_ptrs, k_ref, prb):
    return (prb - grant.prb_start) % k_ptrs == k_ref


@dataclass
class Plan:
    allocated: list
    dmrs: list
    ptrs: list
    ptrs_k: int
    ptrs_k_ref: int
    dmrs_re: int
    qm: int
    r2048: int
    layers: int
    data_res: list = field(default_factory=list)

    def mask(self, symbols):
        return sum(1 << l for l in symbols)


def symbol_data_res(grant, plan, l):
    if l not in plan.allocated:
        return 0
    if l in plan.dmrs:
        return grant.prb_count * (12 - plan.dmrs_re)
    if l in plan.ptrs:
        return 12 * grant.prb_count - ptrs_prb_count(grant, plan.ptrs_k,
                                                     plan.ptrs_k_ref)
    return 12 * grant.prb_count


def symbol_plan(grant, settings):
    qm, r2048 = mcs_entry(settings.mcs_table, grant.mcs)
    dmrs = dmrs_symbols(grant, settings)
    ptrs = ptrs_symbols(grant, settings, dmrs)
    k_ptrs = ptrs_frequency_density(grant, settings) if ptrs else 0
    plan = Plan(
        allocated=allocated_symbols(grant), dmrs=dmrs, ptrs=ptrs,
        ptrs_k=k_ptrs, ptrs_k_ref=ptrs_k_ref(grant, k_ptrs) if ptrs else 0,
        dmrs_re=dmrs_re(grant, settings), qm=qm, r2048=r2048,
        layers=grant.layers)
    plan.data_res = [symbol_data_res(grant, plan, l) for l in range(SYMBOLS)]
    return plan


# Transport block size, TS 38.214, 5.1.3.2

def n_re_prime(grant, settings):
    n_dmrs = len(dmrs_symbols(grant, settings)) * dmrs_re(grant, settings)
    n_oh = XOVERHEAD[settings.xoverhead]
    return 12 * grant.sym_count - n_dmrs - n_oh


def n_re(grant, settings):
    return min(156, n_re_prime(grant, settings)) * grant.prb_count


def n_info_2048(n_re_value, r2048, qm, layers):
    """N_info * 2048, exact."""
    return n_re_value * r2048 * qm * layers


def floor_log2(value):
    return value.bit_length() - 1


def tbs_small(n_info_x):
    n = max(3, floor_log2(n_info_x) - 11 - 6)
    n_info_q = max(24, (n_info_x >> (n + 11)) << n)
    return next(t for t in TBS_TABLE if t >= n_info_q)


def n_info_quantized_large(n_info_x):
    excess = n_info_x - (24 << 11)
    n = floor_log2(excess) - 11 - 5
    rounded = (excess + (1 << (n + 10))) >> (n + 11)
    return max(3840, rounded << n)


def tbs_large(n_info_x, r2048):
    n_info_q = n_info_quantized_large(n_info_x)
    if r2048 <= 512:
        c = ceil_div(n_info_q + 24, 3816)
    elif n_info_q > 8424:
        c = ceil_div(n_info_q + 24, 8424)
    else:
        c = 1
    return 8 * c * ceil_div(n_info_q + 24, 8 * c) - 24


def transport_block_size(n_info_x, r2048):
    if n_info_x <= 3824 << 11:
        return tbs_small(n_info_x)
    return tbs_large(n_info_x, r2048)


# LDPC base graph and segmentation, TS 38.212, 7.2.2 and 5.2.2

def base_graph(tbs, r2048):
    if tbs <= 292 or (tbs <= 3824 and r2048 <= 1372) or r2048 <= 512:
        return 2
    return 1


def crc_bits_b(tbs):
    return tbs + (24 if tbs > 3824 else 16)


def k_cb(bg):
    return 8448 if bg == 1 else 3840


def code_block_count(b, bg):
    if b <= k_cb(bg):
        return 1
    return ceil_div(b, k_cb(bg) - 24)


def k_prime(b, c):
    b_prime = b if c == 1 else b + 24 * c
    assert b_prime % c == 0
    return b_prime // c


def k_b(b, bg):
    if bg == 1:
        return 22
    if b > 640:
        return 10
    if b > 560:
        return 9
    if b > 192:
        return 8
    return 6


def lifting_size(kb, kp):
    return next(z for z in LIFTING_SIZES if kb * z >= kp)


def code_block_size(bg, zc):
    return (22 if bg == 1 else 10) * zc


# Rate matching, TS 38.212, 5.4.2.1

def n_full(bg, zc):
    return (66 if bg == 1 else 50) * zc


def n_cb(n, c, settings):
    if not settings.lbrm_enable:
        return n
    return min(n, 3 * settings.tbs_lbrm // (2 * c))


def e_sizes(g, c, qm, layers):
    g_prime = g // (layers * qm)
    short = layers * qm * (g_prime // c)
    long = layers * qm * ceil_div(g_prime, c)
    return [short if j <= c - (g_prime % c) - 1 else long for j in range(c)]


def k0(rv, bg, ncb, zc):
    factor = K0_FACTOR[bg][rv]
    return factor * ncb // ((66 if bg == 1 else 50) * zc) * zc


def llr_offsets(e_list):
    offsets = []
    total = 0
    for e in e_list:
        offsets.append(total)
        total += e
    return offsets


def c_init(rnti, n_id):
    """TS 38.211, 7.3.1.1, codeword 0."""
    return rnti * (1 << 15) + n_id


# The whole grant

@dataclass
class Result:
    grant: Grant
    settings: Settings
    malformed: str = None
    plan: Plan = None
    n_re_prime: int = 0
    n_re: int = 0
    n_info_2048: int = 0
    tbs: int = 0
    bg: int = 0
    b: int = 0
    c: int = 0
    k_prime: int = 0
    k_b: int = 0
    zc: int = 0
    k: int = 0
    n: int = 0
    n_cb: int = 0
    lbrm_applied: int = 0
    g: int = 0
    c_init: int = 0
    symbol_offset: list = None
    symbol_bits: list = None
    e: list = None
    k0: int = 0
    llr_offset: list = None


def compute(grant, settings):
    result = Result(grant=grant, settings=settings)
    result.malformed = malformed_reason(grant, settings)
    if result.malformed:
        return result

    plan = symbol_plan(grant, settings)
    result.plan = plan
    result.n_re_prime = n_re_prime(grant, settings)
    result.n_re = n_re(grant, settings)
    result.n_info_2048 = n_info_2048(result.n_re, plan.r2048, plan.qm,
                                     plan.layers)
    result.tbs = transport_block_size(result.n_info_2048, plan.r2048)

    result.bg = base_graph(result.tbs, plan.r2048)
    result.b = crc_bits_b(result.tbs)
    result.c = code_block_count(result.b, result.bg)
    result.k_prime = k_prime(result.b, result.c)
    result.k_b = k_b(result.b, result.bg)
    result.zc = lifting_size(result.k_b, result.k_prime)
    result.k = code_block_size(result.bg, result.zc)

    bits_per_re = plan.qm * plan.layers
    result.g = bits_per_re * sum(plan.data_res)
    result.c_init = c_init(grant.rnti, settings.n_id)
    result.symbol_offset = [bits_per_re * sum(plan.data_res[:l])
                            for l in range(SYMBOLS)]
    result.symbol_bits = [bits_per_re * r for r in plan.data_res]

    result.n = n_full(result.bg, result.zc)
    result.n_cb = n_cb(result.n, result.c, settings)
    result.lbrm_applied = int(result.n_cb < result.n)
    result.e = e_sizes(result.g, result.c, plan.qm, plan.layers)
    result.k0 = k0(grant.rv, result.bg, result.n_cb, result.zc)
    result.llr_offset = llr_offsets(result.e)
    return result


# RE map

def prb_class(grant, plan, l, prb):
    if l not in plan.allocated:
        return RE_UNALLOCATED
    if not grant.prb_start <= prb < grant.prb_start + grant.prb_count:
        return RE_UNALLOCATED
    if l in plan.dmrs:
        return RE_DMRS
    if l in plan.ptrs and is_ptrs_prb(grant, plan.ptrs_k, plan.ptrs_k_ref,
                                      prb):
        return RE_PTRS
    return RE_DATA


def class_data_res(plan, cls):
    return {RE_UNALLOCATED: 0, RE_DATA: 12, RE_DMRS: 12 - plan.dmrs_re,
            RE_PTRS: 11}[cls]


def symbol_classes(grant, plan, l):
    if l not in plan.allocated:
        return [RE_UNALLOCATED] * MAX_PRB
    return [prb_class(grant, plan, l, p) for p in range(MAX_PRB)]


def symbol_trailer(grant, settings, plan, l, counted_res):
    return pack((
        (l, 16, 4), (grant.slot, 20, 4), (qm_field(plan.qm), 24, 3),
        (grant.layers_m1, 27, 2), (settings.dmrs_type2, 29, 1),
        (grant.cdm_groups, 30, 2), (counted_res, 32, 12)))


def remap_symbol_words(grant, settings, plan, l):
    classes = symbol_classes(grant, plan, l)
    counted_res = sum(class_data_res(plan, c) for c in classes)
    words = []
    for w in range(WORDS_PER_SYMBOL):
        prbs = classes[w * PRB_PER_WORD:(w + 1) * PRB_PER_WORD]
        words.append(pack((cls, 4 * p, 4) for p, cls in enumerate(prbs)))
    words[-1] |= symbol_trailer(grant, settings, plan, l, counted_res)
    return words, counted_res


def remap_words(result):
    """The 252 RE-map words, and the data REs that the pass counted."""
    words = []
    counted = []
    for l in range(SYMBOLS):
        symbol_words, counted_res = remap_symbol_words(
            result.grant, result.settings, result.plan, l)
        words += symbol_words
        counted.append(counted_res)
    return words, counted


# Header macro

def header_words(result):
    grant, settings, plan = result.grant, result.settings, result.plan
    words = {
        0: pack(((result.tbs, 0, 21), (result.c, 21, 8), (result.zc, 29, 9),
                 (int(result.bg == 2), 38, 1), (qm_field(plan.qm), 39, 3),
                 (grant.layers_m1, 42, 2), (grant.rv, 44, 2))),
        1: pack(((result.k, 0, 14), (result.n_cb, 14, 15),
                 (result.lbrm_applied, 29, 1), (grant.rnti, 30, 16))),
        2: pack(((result.g, 0, 21), (grant.prb_start, 21, 9),
                 (grant.prb_count, 30, 9), (grant.sym_start, 39, 4))),
        3: pack(((grant.sym_count, 0, 4), (grant.slot, 4, 4),
                 (grant.mcs, 8, 5), (grant.cdm_groups, 13, 2),
                 (settings.dmrs_type2, 15, 1),
                 (plan.mask(plan.dmrs), 16, 14),
                 (plan.mask(plan.ptrs), 30, 14))),
        HDR_SEED: pack(((result.c_init, 0, 31),)),
    }
    for l in range(SYMBOLS):
        words[HDR_SYMBOL_BASE + l] = pack((
            (result.symbol_offset[l], 0, 21), (result.symbol_bits[l], 21, 21)))
    for word in words.values():
        pack(((word, 0, 46),))
    return words


# Descriptor macro and LDPC bus words

def symbol_descriptor(result, l):
    plan = result.plan
    return pack((
        (plan.data_res[l], 0, 12), (int(l in plan.dmrs), 12, 1),
        (int(l in plan.ptrs), 13, 1), (int(l in plan.allocated), 14, 1),
        (result.symbol_offset[l], 15, 21), (result.symbol_bits[l], 36, 21),
        (l, 58, 4), (LDPC_SYMBOL, 62, 2)))


def tb_header_descriptors(result):
    """The four TB header words as the LDPC bus carries them at symbol 0."""
    header = header_words(result)
    return [pack(((header[i], 0, 46), (i, 60, 2), (LDPC_TB, 62, 2)))
            for i in range(HDR_TB_WORDS)]


def code_block_descriptor(result, j):
    return pack((
        (result.e[j], 0, 21), (result.k0, 21, 15),
        (result.llr_offset[j], 36, 21), (int(j == result.c - 1), 57, 1),
        (LDPC_CB, 62, 2)))


def descriptor_words(result):
    """Descriptor macro contents by address."""
    assert result.c <= MAX_CB
    words = {l: symbol_descriptor(result, l) for l in range(SYMBOLS)}
    for j in range(result.c):
        words[DESC_CB_BASE + j] = code_block_descriptor(result, j)
    return words


# Streaming east

def demapper_beats(remap, l):
    base = WORDS_PER_SYMBOL * l
    return [remap[base + 2 * k] | remap[base + 2 * k + 1] << 64
            for k in range(WORDS_PER_SYMBOL // 2)]


def descrambler_beats(result, l):
    seed = pack(((result.c_init, 0, 31), (DSCR_SEED, 46, 2)))
    offset = pack(((result.symbol_offset[l], 0, 21),
                   (result.symbol_bits[l], 21, 21), (DSCR_OFFSET, 46, 2)))
    return [seed, offset]


def stream_slot(result, remap=None):
    """Bus words for strobes of symbols 0 to 13, in order, as
    (demapper, descrambler, ldpc) lists per symbol."""
    if result.malformed:
        return [([], [], []) for _ in range(SYMBOLS)]
    if remap is None:
        remap, _ = remap_words(result)
    descriptors = descriptor_words(result)
    next_cb = 0
    bursts = []
    for l in range(SYMBOLS):
        ldpc = [descriptors[l]]
        if l == 0:
            ldpc += tb_header_descriptors(result)
        symbol_end = result.symbol_offset[l] + result.symbol_bits[l]
        while next_cb < result.c and result.llr_offset[next_cb] < symbol_end:
            ldpc.append(descriptors[DESC_CB_BASE + next_cb])
            next_cb += 1
        bursts.append((demapper_beats(remap, l),
                       descrambler_beats(result, l), ldpc))
    return bursts


def ldpc_word_cycle(l, k):
    """Cycles from the strobe to the downstream edge that samples LDPC word k
    of symbol l. At symbol 0 the bus idles for one cycle after the symbol
    descriptor, while the header macro serves the descrambler."""
    if k == 0 or l != 0:
        return STROBE_LATENCY + k
    return STROBE_LATENCY + 1 + k


# Checks

def check_field_widths(result):
    """Build every word of the grant; pack() raises FieldWidthError on a
    value wider than its field."""
    if result.malformed:
        return
    result.grant.record()
    result.settings.registers()
    remap, counted = remap_words(result)
    assert counted == result.plan.data_res, "RE-map totals mismatch"
    header_words(result)
    descriptor_words(result)
    pack(((result.n_info_2048, 0, 32),))
    for _, dscr, ldpc in stream_slot(result, remap):
        assert len(ldpc) <= LDPC_WORDS_PER_SYMBOL
        for beat in dscr:
            pack(((beat, 0, 48),))
    for word in remap:
        pack(((word, 0, 64),))
