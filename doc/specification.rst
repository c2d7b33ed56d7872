Hokitika-RXCFG specification
============================

Hokitika-RXCFG turns decoded PDSCH grants into the per-slot configuration that
the demapper, the descrambler and the LDPC decoder of a 5G NR handset modem
need. It serves four carrier lanes. For each grant a lane computes the
transport block and its code blocks, classifies every resource element of the
slot, writes the results into a shadow bank, and commits that bank for the slot
that the grant names. On every symbol strobe each lane streams its active bank
east on three valid-only buses. The block runs at 1.05 GHz in ASAP7. Lanes 1 to
3 sit on the switched rail VDD_SC, and the rest of the block on VDD_AO.

The ports, registers and bus formats are given in the interface specification
(Hokitika-RXCFG interface). This document describes what the block computes and
how it is built.

Levels and power domains
------------------------

========== ============ ========= ===================================================
level      module       supply    contents
========== ============ ========= ===================================================
top        ``rxcfg``    VDD_AO    grant ingress and lane queues, strobe input, lane 0,
                                  register port and clock-domain bridge, global
                                  registers, domain controller, partition clock gate,
                                  clamps, east output stage, test control
partition  ``rxcfg_sc`` VDD_SC    lanes 1, 2 and 3 with their 18 macros
========== ============ ========= ===================================================

Both levels instantiate the same ``rxcfg_lane``. The top instantiates
``rxcfg_sc`` once, as ``u_sc``, with no parameter override. The partition's
region on the die is one rectangle.

Every output of ``rxcfg_sc`` passes a clamp in the top: an AND of the signal
with the inverted clamp enable, built from a kit gate behind the wrapper
``rxcfg_clamp``. A clamped signal reads 0, which means no valid, not ready, not
available and not idle. In test mode the clamps are transparent, so the
partition's scan chains reach the top's scan outputs. Inputs of ``rxcfg_sc``
need no clamp, because the always-on side holds them static while the domain is
off.

Clocks and resets
-----------------

============ ============================ ======================== =============
clock        period                       domain                   uncertainty
============ ============================ ======================== =============
``clk_core`` 952 ps (1.05 GHz)            all but the port front    30 ps setup,
                                          end                       8 ps hold
``clk_cfg``  2.5 ns (400 MHz)             register port front end   75 ps setup,
                                                                    8 ps hold
============ ============================ ======================== =============

Both clocks run at 10 ns in scan shift. The two clocks are asynchronous. The
partition's clock is ``clk_core`` after an always-on clock gate
(``rxcfg_clock_gate``) that the domain controller opens. Its test enable is
``test_mode``, so the partition is clocked in scan shift whatever the
controller's state. No other clock, generated clock or divider exists.

ASAP7 scan flip-flops have no asynchronous reset, so every register uses a
synchronous reset. ``rst_core_n`` and ``rst_cfg_n`` are each synchronized by a
two-stage synchronizer in their own domain (``rxcfg_reset_sync``), in
assertion as well as release, and a third stage follows. The second stage is
the port reset. It drops ``grant_ready`` and ``cfg_ack`` at once. The third
stage is the logic reset, which resets everything behind the port one cycle
later. The port therefore never completes a transfer in a cycle in which the
logic behind it captures reset. A reset pulse must last at least two periods of
its domain's clock to be seen. The partition's reset ``rst_sc_n`` is driven by
the domain controller and is also asserted whenever the core logic reset is.

Modes
-----

=============== =========================================================
mode            held by case analysis
=============== =========================================================
``func``        ``test_mode`` 0, ``scan_en`` 0; the BIST selects are free
``func_sc_off`` as ``func``, and the clamp enable active
``scan_shift``  ``test_mode`` 1, ``scan_en`` 1
``bist``        ``test_mode`` 0, ``scan_en`` 0, BIST selects 1
=============== =========================================================

The partition has the modes ``func``, ``scan_shift`` and ``bist``. The BIST
selects are the registers that switch each macro wrapper from the lane to the
lane's BIST engine. They switch during functional operation: software starts
BIST with a register write on one lane while the other lanes stream, and the
select falls again when the run ends. The functional modes therefore time the
paths from each select through the wrapper multiplexers into its lane's macros
and into the lane's ready, available and idle, at both corners, in sign-off and
in the constraints handed to chip integration. ``bist`` times every macro on its
engine at once.

Data flow in a lane
-------------------

A lane takes one grant at a time into its shadow bank. At acceptance it takes a
snapshot of its RRC settings, so that a settings write takes effect from the next
accepted grant. Three units then work in parallel, each writing its own macro of
the shadow bank:

==================== ====================================== ====================
unit                 work                                   writes
==================== ====================================== ====================
``rxcfg_tb_pipe``    symbol plan, TBS, base graph,          header macro
                     segmentation, G, scrambling seed,
                     per-symbol bit offsets
``rxcfg_ratematch``  E, k0 and LLR offset of each code      descriptor macro
                     block; symbol descriptors
``rxcfg_remap``      W PRBs a cycle classified, data REs    RE-map macro
                     totalled per symbol
==================== ====================================== ====================

The symbol plan is ready a few cycles after acceptance. It holds, for each of
the 14 symbols, whether it is allocated, carries DMRS or carries PTRS, and the
data REs of the symbol in closed form. The RE-map generator starts from the plan
and does not wait for the TBS. G, and with it rate matching, also comes from the
closed form, so rate matching starts before the RE-map pass ends. At the end the
RE-map generator compares its own totals with the closed form. A mismatch sets
a sticky status bit and does not stop the commit.

When all three units are done, the lane commits the bank with the grant's slot
tag. With W = 16 the RE-map pass takes 252 cycles and sets the commit time of
almost every grant. Only the largest transport blocks, with about 130 code
blocks or more (256QAM on four layers), finish their rate matching after it.

Grant acceptance
^^^^^^^^^^^^^^^^

A lane accepts a grant when it is enabled, is not in BIST and has a free bank.
The enable governs acceptance only: a lane that is disabled still commits the
grant it holds and streams its committed and active banks.
It then checks the grant. A grant is malformed, and is dropped and counted in
the lane's malformed counter, when any of these holds:

- ``prb_count`` is 0, or ``prb_start + prb_count`` exceeds 275;
- ``sym_count`` is 0, or ``sym_start + sym_count`` exceeds 14;
- ``cdm_groups`` is 0, or 3 with DMRS type 1;
- the MCS has no code rate in the configured table (29 to 31 in tables 1 and 3,
  28 to 31 in table 2, and every MCS when ``mcs_table`` is 3), since the block
  does not keep a TBS for retransmissions;
- the allocation holds no DMRS symbol;
- ``N'_RE`` (see below) is 0 or less, so the grant leaves no RE for data.

A malformed grant leaves the bank free. The last two checks need the symbol
plan and the TBS inputs, so the lane first takes the bank and frees it again
when the plan shows them, 4 cycles after acceptance. The transport-block
pipeline has no abort, though, and the lane accepts no further grant until the
pipeline has run to its end. How long that takes depends on the branch of the
TBS procedure that the dropped grant's values lead to. A grant that waits in
the queue behind it is accepted this many cycles after the dropped grant's
acceptance, by release:

=============== ===== ================================================
1.3 and 1.3.1   grade dropped grant
=============== ===== ================================================
36              38    ``N_info`` above 3824 and C = 1
42              44    ``N_info`` of 3824 or less, which includes every
                      grant that leaves no RE for data
57              59    ``N_info`` above 3824 and C above 1
=============== ===== ================================================

An upstream that paces a lane's grants must count up to 57 cycles (59 in the
grade) for a grant dropped on its plan, not the few cycles that the plan takes,
or the grants behind it can meet a full queue.

Symbol plan
^^^^^^^^^^^

Symbols are numbered 0 to 13 from the start of the slot. Only PDSCH mapping type
A with single-symbol DMRS is supported. The allocation is symbols ``sym_start``
to ``sym_start + sym_count - 1`` and PRBs ``prb_start`` to
``prb_start + prb_count - 1``.

DMRS symbols follow TS 38.211, table 7.4.1.1.2-3 (single-symbol DMRS, mapping
type A), where l0 is 2 or 3 (``dmrs_typea_pos3``), ld is
``sym_start + sym_count`` and the column is ``dmrs_add_pos``:

====== ====== ========= ============ ===============
ld     pos0   pos1      pos2         pos3
====== ====== ========= ============ ===============
3 to 7 l0     l0        l0           l0
8, 9   l0     l0, 7     l0, 7        l0, 7
10, 11 l0     l0, 9     l0, 6, 9     l0, 6, 9
12     l0     l0, 9     l0, 6, 9     l0, 5, 8, 11
13, 14 l0     l0, 11    l0, 7, 11    l0, 5, 8, 11
====== ====== ========= ============ ===============

Under pos1 at ld 13 and 14 the table gives the second DMRS symbol as l1.
TS 38.211, clause 7.4.1.1.2, sets l1 = 11, except that l1 = 12 when all of
these hold:

- rate matching around LTE CRS is configured (``lte-CRS-ToMatchAround``, or
  ``lte-CRS-PatternList1-r16`` or ``lte-CRS-PatternList2-r16``);
- ``dmrs-AdditionalPosition`` is pos1 and l0 = 3;
- the UE has indicated the capability ``additionalDMRS-DL-Alt``.

From ECO 1 (release 1.1) on, software states the first and the third condition
in one lane setting, ``lte_crs_alt``, and the lane checks the second from
``dmrs_add_pos`` and ``dmrs_typea_pos3``. With ``lte_crs_alt`` set,
``dmrs_add_pos`` = 1, ``dmrs_typea_pos3`` set and ld 13 or 14, the DMRS symbols
are 3 and 12, and symbol 11, where it is allocated, is a data or PTRS symbol.
In every other case the table above holds as it stands, and ``lte_crs_alt``
changes nothing. The setting resets to
0, so a lane behaves as in release 1.0 until software sets it, and, like every
setting, it is taken into the grant's snapshot at acceptance.

Everything that follows from the DMRS symbols follows the moved symbol: the RE
map, the PTRS symbols (the PTRS count restarts at symbol 12 instead of 11,
where it reaches it), the data REs of each symbol, the symbol descriptors' bit
offsets and counts, and the closed-form totals check. For example, take ``sym_start`` 0, ``sym_count`` 14 and PTRS
with L_PTRS = 4. In release 1.0 the DMRS symbols are 3 and 11, and PTRS sits on
symbols 0 and 7, since the count restarts at 3 and again at 11, where the next
candidate (15) lies outside the slot. With the setting the DMRS symbols are 3
and 12, and PTRS sits on symbols 0, 7 and 11. At L_PTRS = 2 the PTRS symbols
move from 0, 2, 5, 7, 9 and 13 to 0, 2, 5, 7, 9 and 11, and their number stays
six. ``N_DMRS`` changes only when exactly one of symbols 11 and 12 is
allocated, that is for allocations that start at symbol 12, so the TBS, the
segmentation and k0 of every other grant are unchanged. G and each code block's
E change exactly when the number of PTRS symbols changes, which it can do
either way. At L_PTRS = 4 above one PTRS symbol is added, so G falls by
``Qm * v`` times its PTRS PRBs, and with ``sym_start`` 4, ``sym_count`` 10 and L_PTRS = 2 the PTRS symbols go from 4, 6, 8, 10 and 13 to
4, 6, 8 and 10, so G rises. Where the PTRS symbols only move, G, E and the
code-block descriptors are unchanged, and only the bit counts and offsets of
the symbols from 11 on differ.

The lane does not check the start symbol or the length against TS 38.214,
table 5.1.2.1-1, which allows mapping type A to start only at symbols 0 to 3 and
to last 3 to 14 symbols. A grant outside those is computed unless one of the
malformed checks above drops it. With ``lte_crs_alt`` set, l0 = 3 and pos1, a
grant of one or two symbols from symbol 12 therefore holds DMRS symbol 12, where
release 1.0 drops it for holding no DMRS symbol. It is computed when
``N'_RE = 12 * sym_count - dmrs_re - N_oh`` is above 0 and dropped as malformed
otherwise. For example, one symbol with DMRS type 1 and one CDM group gives
``N'_RE = 6 - N_oh`` and is computed only with ``xoverhead`` 0, and two symbols
with type 1, two CDM groups and ``N_oh`` = 12 give 0 and are dropped. A grant
that starts at symbol 13 holds no DMRS symbol and is dropped in both
releases.

TS 38.211, clause 7.4.1.1.2, supports pos3, and ld 3 and 4, only with l0 = 2.
The lane refuses neither with l0 = 3 and applies the table as it stands. For ld
3 and 4 the DMRS symbol 3 is counted where it is allocated, and pos3 gives DMRS
symbols 3, 5, 8 and 11 at ld 12 to 14, on which ``lte_crs_alt`` has no effect.
Software must not configure these combinations, since the results are
defined but follow no configuration that the standard allows.

A DMRS symbol that falls outside the allocation is not counted. A DMRS symbol
holds ``dmrs_re = cdm_groups * 6`` (type 1) or ``cdm_groups * 4`` (type 2) REs
in each allocated PRB that carry no data.

PTRS is present when ``ptrs_enable`` is set and both densities below exist
(TS 38.214, 5.1.6.3). The time density follows from the MCS against the
thresholds ``ptrs_mcs1`` to ``ptrs_mcs3`` and the frequency density from
``prb_count`` against ``ptrs_nrb0`` and ``ptrs_nrb1``:

================================== ======= ================================== =======
MCS                                L_PTRS  PRBs                               K_PTRS
================================== ======= ================================== =======
below ``ptrs_mcs1``                absent  below ``ptrs_nrb0``                absent
``ptrs_mcs1`` to ``ptrs_mcs2-1``   4       ``ptrs_nrb0`` to ``ptrs_nrb1-1``   2
``ptrs_mcs2`` to ``ptrs_mcs3-1``   2       ``ptrs_nrb1`` and above            4
``ptrs_mcs3`` and above            1
================================== ======= ================================== =======

PTRS symbols follow TS 38.211, 7.4.1.2.2, counted from ``sym_start``: with
``i = 0`` and ``l_ref = 0``, while ``l_ref + i * L_PTRS < sym_count``, if any
symbol from ``max(l_ref + (i - 1) * L_PTRS + 1, l_ref)`` to
``l_ref + i * L_PTRS`` is a DMRS symbol, set ``i = 1`` and ``l_ref`` to that
DMRS symbol (the last one in the range); otherwise mark ``l_ref + i * L_PTRS``
as a PTRS symbol and add 1 to ``i``. A DMRS symbol is never a PTRS symbol.

In a PTRS symbol the PTRS PRBs are the allocated PRBs whose index relative to
``prb_start`` is ``k_ref`` modulo ``K_PTRS``, where ``k_ref = rnti mod K_PTRS``
if ``prb_count mod K_PTRS`` is 0, and ``rnti mod (prb_count mod K_PTRS)``
otherwise. Each PTRS PRB loses one data RE. The number of PTRS PRBs is
``floor((prb_count - 1 - k_ref) / K_PTRS) + 1``.

Data REs of symbol l, in closed form:

- 0 outside the allocation;
- ``prb_count * (12 - dmrs_re)`` in a DMRS symbol;
- ``12 * prb_count`` less the PTRS PRBs in a PTRS symbol;
- ``12 * prb_count`` otherwise.

A full-band symbol holds at most 3,300 data REs (12 bits).

Transport block
^^^^^^^^^^^^^^^

Qm and the target code rate R come from the MCS table that ``mcs_table`` selects
(TS 38.214, tables 5.1.3.1-1, -2 and -3). R is held as ``R * 2048``, because two
entries of table 2 are odd multiples of 1/2048.

The TBS follows TS 38.214, 5.1.3.2, with v layers:

- ``N'_RE = 12 * sym_count - N_DMRS - N_oh``, where ``N_DMRS`` is the DMRS
  symbols in the allocation times ``dmrs_re`` and ``N_oh`` is 0, 6, 12 or 18
  (``xoverhead``);
- ``N_RE = min(156, N'_RE) * prb_count``;
- ``N_info = N_RE * R * Qm * v``, held exactly as
  ``N_RE * (R * 2048) * Qm * v`` (32 bits), so every floor, round and log2
  below is a shift of that integer by 11 more bits;
- for ``N_info <= 3824``: ``n = max(3, floor(log2 N_info) - 6)``,
  ``N'_info = max(24, 2^n * floor(N_info / 2^n))``, and the TBS is the smallest
  entry of table 5.1.3.2-1 not below ``N'_info``;
- otherwise ``n = floor(log2(N_info - 24)) - 5`` and
  ``N'_info = max(3840, 2^n * round((N_info - 24) / 2^n))``, with halves rounded
  up. Then, for ``R <= 1/4``, ``C = ceil((N'_info + 24) / 3816)``; for
  ``N'_info > 8424``, ``C = ceil((N'_info + 24) / 8424)``; otherwise ``C = 1``.
  The TBS is ``8 * C * ceil((N'_info + 24) / (8 * C)) - 24``.

The base graph follows TS 38.212, 7.2.2: base graph 2 when ``A <= 292``, when
``A <= 3824`` and ``R <= 0.67`` (``R * 2048 <= 1372``), or when ``R <= 0.25``
(``R * 2048 <= 512``); base graph 1 otherwise. A is the TBS.

Segmentation follows TS 38.212, 5.2.2: ``B = A + 24`` for ``A > 3824`` and
``A + 16`` otherwise. With ``K_cb`` 8448 (base graph 1) or 3840 (base graph 2),
``C = 1`` and ``B' = B`` when ``B <= K_cb``; otherwise
``C = ceil(B / (K_cb - 24))`` and ``B' = B + 24 * C``. ``K' = B' / C``. ``K_b``
is 22 for base graph 1, and for base graph 2 it is 10 above ``B = 640``, 9
above 560, 8 above 192 and 6 otherwise. ``Zc`` is the smallest lifting size of
table 5.3.2-1 with ``K_b * Zc >= K'``, and ``K = 22 * Zc`` or ``10 * Zc``.

The largest TBS (275 PRBs, 4 layers, 256QAM at R = 948/1024) is about 1.28
million bits and gives 152 code blocks, within the 240 descriptors of a bank.

G, the coded bits of the grant, is ``Qm * v`` times the sum of the data REs of
all symbols. The scrambling seed is ``c_init = rnti * 2^15 + n_id`` (TS 38.211,
7.3.1.1, codeword 0). The bit offset of symbol l is ``Qm * v`` times the data
REs of the symbols before it, and its bit count is ``Qm * v`` times its own.
The largest G is 3,300 * 14 * 8 * 4 = 1,478,400 bits, so G, the offsets and the
counts take 21 bits.

Rate matching
^^^^^^^^^^^^^

Rate matching follows TS 38.212, 5.4.2.1, for the code blocks of the grant in
order, with ``C' = C``:

- ``N = 66 * Zc`` (base graph 1) or ``50 * Zc`` (base graph 2). With
  ``lbrm_enable``, ``N_cb = min(N, floor(3 * tbs_lbrm / (2 * C)))``, which is
  ``N_ref`` for ``R_LBRM = 2/3``; ``N_cb = N`` otherwise. Software writes
  ``tbs_lbrm`` for the configured maximum (TS 38.212, 5.4.2.1), so the block
  does not compute a second TBS. The limited buffer counts as applied when
  ``N_cb`` is below N.
- ``G' = G / (v * Qm)``; code block j gets ``E = v * Qm * floor(G' / C)`` for
  ``j <= C - (G' mod C) - 1`` and ``v * Qm * ceil(G' / C)`` otherwise.
- ``k0`` is 0 for rv 0, and ``floor(f * N_cb / (66 * Zc)) * Zc`` with f = 17,
  33, 56 for rv 1, 2, 3 on base graph 1, or ``floor(f * N_cb / (50 * Zc)) * Zc``
  with f = 13, 25, 43 on base graph 2.
- The LLR offset of code block j is the sum of E over the code blocks before it.

The three divisions (``G' / C``, the limited buffer size and k0) are iterative.
After them the unit writes one code-block descriptor a cycle.

Banks and slots
---------------

Each lane has two banks, A and B. A bank holds one 256x64 RE map, one 256x64
descriptor macro and one 32x46 header macro. A bank is in one of four states:

=========== =================================================================
state       meaning
=========== =================================================================
free        may take a grant
filling     the three units are writing it
committed   holds a grant for the slot of its tag
active      is streamed in the current slot
=========== =================================================================

Slot tags are a continuous slot count modulo 16 that does not restart with the
radio frame, both in the grant's ``slot`` field and in ``strobe_slot``. A grant
may name a slot at most 7 slots ahead of the current one. For a slot-start
strobe (``strobe_symbol`` 0) with slot s, in this order:

#. the active bank, if any, becomes free, so a bank is streamed for exactly one
   slot;
#. a committed bank whose tag equals s becomes active;
#. a committed bank whose tag lies 1 to 8 slots behind s, that is
   ``(s - tag) mod 16`` in 1 to 8, has passed. It becomes free, and the lane's
   late counter counts it. One late grant therefore costs one slot and never
   shifts the slots after it;
#. a committed bank whose tag lies ahead of s stays committed.

When both banks are committed for slot s, the one committed first becomes active
and the other is freed as passed at the next slot start.

A slot start with nothing to swap in leaves the lane with no active bank.

The bank applies these rules two edges after the west port samples the strobe,
behind the west strobe register and the register toward the lane. For a
slot-start strobe sampled at edge t, a bank whose commit takes effect at edge
t + 1 or earlier takes part in that slot start, and one committed at edge t + 2
or later counts as committed after it. A grant that found its lane with an
empty queue and a free bank is committed at the edge at which the link took it
plus its commit time (see commit time below). For example, a grant for slot s
taken at edge g is streamed in slot s when g plus its commit time is t + 1 or
less, and at t + 2 or more it is freed as passed at the next slot start.

Strobes and streaming
---------------------

All four carriers share one numerology and one slot timing, because one strobe
serves every lane. Strobes must be at least 32 cycles apart. A strobe that comes
sooner after the last accepted one is ignored and counted in the global early
strobe counter.

On every accepted strobe each lane compares ``strobe_slot`` with the tag of its
active bank. When it has an active bank with that tag, the lane streams symbol
``strobe_symbol`` of that bank on its three buses. Otherwise its buses stay
quiet for that strobe. An ignored slot-start strobe therefore silences the
following symbols of the new slot instead of streaming the old slot's bank.

Strobes need not follow the order of the slot. A strobe may name any symbol
from 0 to 13 and any slot, skip symbols or slots, repeat a symbol or a slot
start, or go back to an earlier symbol. Each accepted strobe is handled by the
slot-start rules (banks and slots) and the code-block rule of the table below
as they stand. The code blocks of a skipped symbol therefore go out with the
next strobe of the slot whose symbol ends beyond their LLR offset, a code block
that was sent once in the slot is not sent again, and a repeated slot-start
strobe frees the bank that the first one made active.

============ ===================== ============================================
bus          source                burst for symbol l
============ ===================== ============================================
demapper     RE map                9 beats of 128 bits, one every second cycle:
                                   RE-map words ``18l + 2k`` (low half) and
                                   ``18l + 2k + 1`` (high half), k = 0 to 8
descrambler   header               2 beats of 48 bits in consecutive cycles:
                                   the seed, then the symbol's bit offset and
                                   bit count
LDPC         descriptors, header   the symbol descriptor; at symbol 0, after one
                                   idle cycle, the four TB header words; then
                                   each code-block descriptor not sent yet in
                                   this slot whose LLR offset is below the end of
                                   symbol l (bit offset plus bit count)
============ ===================== ============================================

The TB header and the scrambling seed are kept once, in the header macro, and
the descriptor macro holds only the symbol and code-block descriptors. The
demapper bus reads the RE map and the descrambler bus reads the header macro.
The LDPC bus reads the descriptor macro, except for the TB header words, which
it takes from the header macro after the descrambler's two reads. At symbol 0
the header macro is therefore read in six consecutive cycles (the seed, the
symbol's offset word, then TB header words 0 to 3), and the LDPC bus is idle for
one cycle between the symbol descriptor and the first TB header word. No two
reads ever contend for a port.

Each code-block descriptor flags the last code block of the grant, and from
release 1.3 it also flags the first (code block 0, whose LLR offset is 0) in
bit 58, on every lane. A grant with one code block carries both flags in its
only descriptor. The LDPC decoder then knows where a transport block's code
blocks start without counting words. This matters because code block 0 is sent
with the symbol in which its LLRs start, which is not always symbol 0. The
grant can start later (``sym_start`` above 0), or its first symbol can hold no
data. The flag is written into the descriptor macro with the rest of the word,
as the last-block flag is, and symbol descriptors and TB header words are
unchanged. The word's format is given in the interface specification (LDPC
decoder bus).

The first
beat of every bus of every lane leaves the block exactly 8 cycles after the
strobe: the strobe is sampled at the west port at clock edge t, and the first
beats are on the east ports in the cycle after edge t + 7, where the downstream
samples them at edge t + 8. The stages are:

#. the west strobe register in the top;
#. the strobe register toward each lane (for lanes 1 to 3, the partition's
   input);
#. the lane's strobe register near its streamer;
#. the address register;
#. the macro read;
#. the pairing register, which joins two RE-map words into one beat and delays
   the other buses to match;
#. the streamer's output register;
#. the east output register in the top.

The clamps of lanes 1 to 3 sit between the partition's pins and the last
register, and lane 0 has the same stages without the gate. A later strobe ends
a burst that is still running. A lane in BIST ignores strobes.

Ingress
-------

The ingress registers the grant link in a skid buffer, so ``grant_ready`` is a
register output, gated by the core port reset. The record's lane field steers
it into that lane's two-entry queue, which sits in the always-on ingress. A
grant is dispatched from the queue when the lane signals a free bank. The link
never waits for a lane: a grant is taken and dropped, and the lane's drop
counter counts it, when its lane is not available or its queue is full.

A lane is available when software has enabled it and it is not in BIST, and, for
lanes 1 to 3, when their domain is on. A lane that stops being available has its
queue flushed into the same counter. With an empty queue and a free bank, a
grant is accepted by its lane 3 cycles after the link accepts it. Until then it
holds a queue entry, which it gives up at the edge at which the queue takes the
grant that the link took two edges after it. A lane that is idle with a free
bank therefore keeps three grants that the link takes on consecutive edges, one
in the lane and two in its queue, and drops a fourth.

Commit time
^^^^^^^^^^^

The commit time of a grant is counted from its acceptance on the link into a
lane with a free bank and an empty queue, to its commit. The lane counts from its
own acceptance and adds the 3 cycles of the ingress. The largest value since the
last clear stands in the lane register ``MAX_COMMIT_CYCLES``. For a full-band
grant (275 PRBs, 14 symbols) the bound is ``14 * ceil(275 / W) + 160`` cycles,
412 at W = 16.

Register port and clock-domain bridge
-------------------------------------

The register port is a four-phase request and acknowledge interface on
``clk_cfg``. The bridge starts a request at the third ``clk_cfg`` edge that
samples it, captures the address and write data then and holds them, without
reset, while they cross. Each direction crosses as a level through a two-stage
synchronizer (``rxcfg_sync``). On ``clk_core`` the bridge performs the access on
the core register bus and holds the read data and error flag for the return,
also without reset, so an acknowledge that is already on its way to the port
when a core reset arrives still carries the right answer.

After a reset of either side, that side starts no handshake until it has seen
the other side's level low. A request that is still waiting for its acknowledge
when a reset of either side ends is answered with an acknowledge and
``cfg_error``, so the port never hangs. Such a request has no effect unless it
had already reached the core before the reset arrived. The register-port side
waits two edges before it starts a request, so that a reset that was already low
when the request rose is seen first. The core side cannot see when a request
rose at the port, so it refuses every request that it sees in the first nine
cycles after its reset ends. The outcome of a reset in each phase of an access
is given in the interface specification.

An access is refused with ``cfg_error`` and has no effect when it addresses a
lane of the partition while the domain is not on, when the core domain is in
reset, when the address is unmapped, or when it is a domain command or BIST
start that the current state does not allow.

From release 1.3 the global registers include REVISION, a read-only register at
offset 0x06 that reads the release as major and minor number, 0x0103 in release
1.3. Releases 1.0 to 1.2 leave offset 0x06 unmapped and refuse it with
``cfg_error``, so software that reads 0x0103 without an error knows that the
code-block descriptors carry the first code-block flag. The register map is
given in the interface specification (global registers).

Domain controller
-----------------

The domain controller runs on ``clk_core`` in the top and is reset to off: the
clamps active, ``rst_sc_n`` asserted and the partition clock gated.

============== =================================================================
state          action
============== =================================================================
off            clamps active, reset asserted, clock gated
power-up       clock open with reset held for 16 cycles; clamps released; reset
               held one more cycle; reset released; on two cycles later
on             lanes 1 to 3 may be enabled and accessed
drain          lanes 1 to 3 unavailable (their grants are dropped and their
               queues flushed); waits until they are idle or the drain timeout
               expires, and until no register access to the partition is
               outstanding
power-down     reset asserted; clamps active two cycles later; clock gated
============== =================================================================

Counted from the clock edge E that takes the power-up command, the partition
clock runs from E, the clamps are released at E + 16 after 16 partition clock
edges in reset, the reset is released at E + 17 and the domain is on at E + 19.
Counted from the edge D at which the drain ends, the reset is asserted at D, the
clamps at D + 2, and the clock is gated and the state off at D + 3.

Software raises VDD_SC through the PMIC before the power-up command and lowers
it after the controller has reached off. A lane is idle when its queue is empty,
no unit is writing, neither bank is committed or active, and its BIST engine is
not running. The lane registers of lanes 1 to 3 lose their values at
power-down, so their enables read 0 after power-up and software writes the
settings before it enables them again. Lane 0 keeps its registers until a core
reset, which clears every lane's enable.

Memory BIST
-----------

Each lane has a March C- engine (``rxcfg_mbist``) over its six macros:
``{up/down (w0); up (r0, w1); up (r1, w0); down (r0, w1); down (r1, w0);
up/down (r0)}`` with all-zero and all-one words. The six macros are tested in
parallel over 256 addresses, and the 32-word macros act only on their own
addresses, so a run takes about 2,600 cycles. A start is accepted only when the
lane is idle and otherwise completes with ``cfg_error``. A lane in BIST is not
available and ignores strobes. Both banks are free when it ends, and the lane's
BIST result register gives done and a fail bit for each macro.

Memories
--------

======================= ================ ======== ==========================================
macro                   kit cell         per lane contents
======================= ================ ======== ==========================================
RE map (A and B)        fakeram_256x64   2        16 PRBs of 4 bits a word, 18 words a
                                                  symbol, 252 words for 14 symbols
descriptors (A and B)   fakeram_256x64   2        14 symbol descriptors and up to 240
                                                  code-block descriptors
header (A and B)        fakeram_32x46    2        4 TB header words, the seed, and one word
                                                  for each symbol's bit offset and count
======================= ================ ======== ==========================================

Each macro sits behind a wrapper (``rxcfg_sram_256x64``, ``rxcfg_sram_32x46``)
that also carries the BIST multiplexer. The kit's behavioural model ORs each
write into the old word and cannot pass a March test, so the testbench uses
project models with ordinary writes. The macros have a typical timing view only
and carry 10% derate. Their Liberty states 1.345 pJ on every clock edge and some
leakage, so make writes a run-time copy of each view with its power removed and
its timing unchanged, and sign-off counts each macro at the specification's
1.4 mW (256x64) and 0.5 mW (32x46).

Size
----

W is set to 16, the top of its range, because the design comes out below the
planned 80,000 instances and a larger W would not be accepted. Synthesis of
the current RTL (the rebuild after the partition's port change, build of
``make synth``) gives 39,907 cells in ``rxcfg_sc`` and 20,051 in ``rxcfg``
without the partition, 59,958 in all, against first estimates of 54,000 and
26,000. Scan flip-flops, the clock trees, timing and hold repair and the port
buffers bring the final layouts to about 47,950 cells in the partition and
33,560 in the top, taps and fill cells aside, so the block holds about 81,500
cell instances and its 24 macros. The planned sizes of the sign-off limits (108,000
and 52,000 cells, twice the first estimates) stay as they are, and each level's
synthesized netlist is below 40% of its planned size.

Release 1.3.1
-------------

Release 1.3.1 is release 1.3 with three function fixes, laid out anew at both
levels at 952 ps as a drop-in replacement: the pins, the outline, the M8 and M9
grid, the bumps and the register map are release 1.3's, and REVISION still
reads 0x0103. Every count that this specification fixes at the ports is
release 1.3's. Release 1.3 departs from this specification in the three cases
below, which release 1.3.1 meets:

- Banks and slots. When a bank had been freed as passed and filled again, a
  commit while the other bank was committed could leave the refilled bank
  named as the first committed, so the grant committed second streamed in the
  slot. Each commit now names the other bank first whenever that bank is
  committed.
- Clocks and resets, grant link. A core reset that the first synchronizer
  stage samples low at one edge only (a two-period pulse whose fall lands in
  its setup window) gives a port reset and a logic reset of one cycle each.
  ``grant_ready`` was high again at the edge at which the logic captures
  reset, and a record taken there was lost. The link register now loads the
  port reset, so ``grant_ready`` stays low at that edge.
- Clocks and resets, register port. In the same case on ``rst_cfg_n``, an
  acknowledge loaded at the edge that samples the port reset was taken by the
  master at the edge at which the port logic captures reset. That edge now
  clears the acknowledge, and a request still high after the reset is answered
  as the interface specification's reset table says.

The RTL's assertions no longer fire on a legal reset: each is off while a logic
reset of one cycle or more lies anywhere in the cycles that it looks back on.
The functional modes time the BIST selects (modes, above).

The 1.2 GHz grade
-----------------

The 1.2 GHz grade is release 1.3.1 with ``clk_core`` at 833 ps (1.20 GHz), met
at the slow corner (SS, 0.63 V, 100 C). It computes exactly what release 1.3.1
computes and replaces release 1.3 and 1.3.1 as a drop-in. The pins, the outline, the M8 and M9
grid, the bumps and the register map are release 1.3's, and REVISION still
reads 0x0103. Both levels are laid out anew for the shorter period.

To make the period, a few long paths are cut by a register. Five of the cuts
lengthen a step inside a unit:

===================== ====================================== ============= ==========
unit                  step                                   release 1.3   grade
===================== ====================================== ============= ==========
``rxcfg_tb_pipe``     ``R * Qm * v / 2`` after the grant     3 cycles      4 cycles
``rxcfg_tb_pipe``     ``N_info`` multiply, from its load     6 cycles      7 cycles
``rxcfg_tb_pipe``     leading one of ``N_info * 1024``       1 cycle       2 cycles
``rxcfg_divider``     division of an n-bit numerator         n cycles      n + 1
                                                                           cycles
``rxcfg_ratematch``   shift-add product of an m-bit          m cycles      m or m + 1
                      multiplier                                           cycles
===================== ====================================== ============= ==========

The transport-block pipeline now sums its products by ``Qm * v / 2`` from two
registered terms, since that factor (1 to 16) never has more than two bits
set, and loads three times the multiplicand in a step of its own before the
multiply. The leading one of ``N_info * 1024`` is registered before the
rounding adds from it. The search of the TBS table still takes one probe a
cycle, because both entries that can follow are read a cycle ahead. Each
divider takes the quotient bit from its partial remainder register, so a
division takes one more step (24 cycles for the limited buffer and k0, 17 for
``G' / C`` and 23 for ``N_ref``). The rate matcher sums its products in two
halves with the carry a cycle later, which costs a cycle only when a carry is
left after the last multiplier bit.

The other cuts cost no cycle. The bank compares the strobe's slot with
registers only, since it keeps each tag plus one beside the tag. The rate
matcher registers whether the next code block takes the longer E. The
streamer sums a symbol's end in two stages, the low five bits in the read
stage and the rest in the pairing stage. The global registers take the
address a cycle before ``bus_valid``. The port reset that drops
``grant_ready`` comes from a synchronizer of the ingress's own, which samples
``rst_core_n`` at the same edges as the core's. Where an edge of
``rst_core_n`` falls inside a setup window, the two can resolve it a cycle
apart, so the link register is set only at the edge after the port reset
ends. ``grant_ready`` then stays low at every edge at which the logic behind
the link captures reset, also for a core reset of two cycles that the core's
synchronizer takes a cycle late, and it rises at the same edge as in release
1.3 when both resolve together.

The counts that this specification fixes at the ports are release 1.3's.
The first beat of every bus leaves 8 cycles after the strobe, and the LDPC bus
keeps its idle cycle and its header words at t + 10 to t + 13. Strobes must
still be 32 cycles apart. A grant that finds its lane with an empty queue and
a free bank reaches the lane 3 cycles after the link takes it, and
``grant_ready`` falls and rises at the same edges around a core reset. A lane
answers ``reg_valid`` with ``reg_ack`` two cycles later, and the register port
decides at the third ``clk_cfg`` edge. Only the refusal window after a core
reset grows, as given below.

Commit times are bounded, not fixed, and they move. The two added steps of the
transport-block pipeline start the rate matcher 2 cycles later, and its
divisions and products add 1 to 5 cycles more. A grant whose rate matching
ends after its RE-map pass therefore commits up to 7 cycles later. The RE-map
pass is unchanged and sets the commit time of almost every grant, and those
grants commit at the same cycle as before. A grant dropped on its plan keeps
the lane exactly 2 cycles longer, since the lane waits for the pipeline. A
grant that waits in its lane's queue is taken by the lane when the grant ahead
of it is done, so it is taken and committed later by as much as that grant
ended later. Over a run of such grants the shifts add up, until the lane waits
for a bank that a slot start frees or finds its queue empty. A commit that
moves past the slot-start strobe of its slot makes the grant late, and a grant
that meets a queue which release 1.3 would already have drained can be
dropped. Counted in time rather than cycles, the grade still processes each
grant sooner than release 1.3 does at 952 ps: 7 cycles of 833 ps (5.8 ns) are
far less than the 30 ns that a pass of 252 cycles gains at the shorter
period.

At 833 ps the testbench's port traces of both RTLs are the same in every
grant, east beat and register answer of runs ``workload``, ``basic``,
``basic +vectors=r1``, ``tables``, ``slots``, ``settings``, ``power``,
``reset_cfg`` and ``bist``. Inside the lanes, acceptances and commits moved by
0 to 5 cycles in run ``basic`` and by 0 to 2 in runs ``tables`` and ``basic
+vectors=r1``; the full-band grants of ``workload`` commit within 265 cycles
in both. The largest grants (152 code blocks on four layers) commit within 281
cycles in release 1.3 and 286 in the grade, against the bound of 412 (record
port-cycles-1).

The clocks are those of release 1.3 apart from the core period. ``clk_core``
runs at 833 ps with the same uncertainties, ``clk_cfg`` at 2.5 ns, and both at
10 ns in scan shift. Every bound on the crossings between them is one core
period of the grade.

The power budget at 1.2 GHz is 35.5 mW for the partition and 51.1 mW for the
block. The memories count 19.8 and 26.4 mW as before, since each macro is
counted at 1.4 mW (256x64) or 0.5 mW (32x46) at any clock. Release 1.2's logic
goals of 13.7 and 21.6 mW are scaled by 1.2 / 1.05 to 15.7 and 24.7 mW.

The register port's refusal window grows to twelve core cycles
(``START_CYCLES`` 12). A request can reach the core half 7.5 ns after it rises
at the port plus the link's delay, which is bounded by one core period, so
8.333 ns after a core reset that ended just after it rose. Nine cycles at
833 ps last 7.497 ns and ten 8.330 ns, both short of that. Eleven cycles cover
the request, and the twelfth covers a request synchronizer that takes one
cycle longer to resolve, as the reset table allows for. The times of the reset table that follow from the core period are
given for the grade in the interface specification (register port, resets
during an access).

Restrictions
------------

- One strobe serves all lanes, so carriers with different numerologies cannot
  be served.
- PDSCH mapping type B, double-symbol DMRS and retransmissions that reuse an
  earlier TBS are not supported.
- The start symbol and the length of a mapping type A grant, and pos3 or ld 3
  and 4 with l0 = 3, are not checked (see the symbol plan).
- The block cannot check the first and third condition for l1 = 12. Software
  sets ``lte_crs_alt`` only when rate matching around LTE CRS is configured and
  the UE has reported ``additionalDMRS-DL-Alt``.
