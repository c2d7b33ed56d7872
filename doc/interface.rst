Hokitika-RXCFG interface
========================

This document gives what is seen at the ports and registers of ``rxcfg``, in
enough detail to verify the block from it. What the block computes is in the
Hokitika-RXCFG specification.

Ports
-----

====================== ======= ===== =========== ========================================
port                   dir     edge  clock       meaning
====================== ======= ===== =========== ========================================
``clk_core``           in      south             core clock, 1.05 GHz
``clk_cfg``            in      south             register port clock, 400 MHz
``rst_core_n``         in      south             core reset, asynchronous, active low
``rst_cfg_n``          in      south             register port reset, asynchronous,
                                                 active low
``grant_valid``        in      west  clk_core    a grant record is offered
``grant_data[127:0]``  in      west  clk_core    the grant record
``grant_ready``        out     west  clk_core    the record is taken at this edge
``strobe_valid``       in      west  clk_core    a symbol strobe
``strobe_symbol[3:0]``  in     west  clk_core    symbol 0 to 13 of the slot
``strobe_slot[3:0]``   in      west  clk_core    continuous slot count modulo 16
``dmap_valid[3:0]``    out     east  clk_core    a demapper beat of lane l
``dmap_data[511:0]``   out     east  clk_core    lane l on bits [128l+127:128l]
``dscr_valid[3:0]``    out     east  clk_core    a descrambler beat of lane l
``dscr_data[191:0]``   out     east  clk_core    lane l on bits [48l+47:48l]
``ldpc_valid[3:0]``    out     east  clk_core    an LDPC decoder beat of lane l
``ldpc_data[255:0]``   out     east  clk_core    lane l on bits [64l+63:64l]
``cfg_req``            in      south clk_cfg     four-phase request
``cfg_write``          in      south clk_cfg     1 for a write
``cfg_addr[11:0]``     in      south clk_cfg     word address
``cfg_wdata[31:0]``    in      south clk_cfg     write data
``cfg_ack``            out     south clk_cfg     four-phase acknowledge
``cfg_error``          out     south clk_cfg     the access was refused, valid with
                                                 ``cfg_ack``
``cfg_rdata[31:0]``    out     south clk_cfg     read data, valid with ``cfg_ack``
``test_mode``          in      south             test mode: clamps transparent,
                                                 partition clock free
``scan_en``            in      south             scan shift enable
``scan_in[17:0]``      in      south             scan chain inputs
``scan_out[17:0]``     out     south             scan chain outputs
====================== ======= ===== =========== ========================================

The grant link, the strobe and the east buses are synchronous to ``clk_core``.
The east buses are valid-only: a beat is taken in every cycle in which its
valid is high, and there is no back pressure. Scan chains 0 to 9 run through
the partition and 10 to 17 through the always-on logic. Chain 10 holds the
register port's flip-flops and shifts on ``clk_cfg``; every other chain shifts
on ``clk_core``. The chain lengths follow from the layout and are reported by
the scan shift simulation.

Grant record
------------

============ =========== ==========================================================
bits         field       meaning
============ =========== ==========================================================
1:0          lane        target lane, 0 to 3
5:2          slot        slot tag, the continuous slot count modulo 16
14:6         prb_start   first allocated PRB, 0 to 274
23:15        prb_count   allocated PRBs, 1 to 275
27:24        sym_start   first allocated symbol, 0 to 13
31:28        sym_count   allocated symbols, 1 to 14
36:32        mcs         MCS index in the lane's table
38:37        layers_m1   layers minus 1
40:39        rv          redundancy version
42:41        cdm_groups  DMRS CDM groups without data, 1 to 3
58:43        rnti        C-RNTI
127:59       reserved    written as 0, ignored
============ =========== ==========================================================

A record is taken at every clock edge at which ``grant_valid`` and
``grant_ready`` are both high. ``grant_ready`` is low only during and just after
a core reset. Records for a lane that is not available, or whose queue is full,
are taken and dropped and counted. The lane checks each record as it takes it
and drops a malformed one (see the specification, grant acceptance).

Strobe
------

A strobe is sampled at each edge at which ``strobe_valid`` is high. Strobes must
be at least 32 cycles apart; a strobe sooner than that after the last accepted
strobe is ignored and counted in ``STROBE_EARLY_COUNT``. The first beat of each
bus of each lane that streams for a strobe sampled at edge t is sampled
downstream at edge t + 8.

After a core reset, strobes are taken from the first edge at which
``grant_ready`` is high. A strobe sampled at an earlier edge may be lost.

Demapper bus
------------

Each beat holds two RE-map words. In an RE-map word, bits ``[4p+3:4p]`` give PRB
``16w + p`` of word w of the symbol. Bits ``[1:0]`` of each PRB's nibble are its
class and bits ``[3:2]`` are 0:

===== ===========
code  class
===== ===========
0     unallocated
1     data
2     DMRS
3     PTRS
===== ===========

PRBs 275 to 287 do not exist. In word 17 of each symbol, bits ``[15:12]`` are 0
and bits ``[63:16]`` are the symbol trailer:

======= ===================================================
bits    field
======= ===================================================
19:16   symbol index
23:20   slot tag
26:24   Qm / 2
28:27   layers minus 1
29      DMRS type 2
31:30   CDM groups without data
43:32   data REs of the symbol, as counted by the RE-map pass
63:44   0
======= ===================================================

Descrambler bus
---------------

======== ====== ==========================================================
beat     bits   field
======== ====== ==========================================================
seed     47:46  1
         30:0   c_init
         45:31  0
offset   47:46  2
         20:0   bit offset of the symbol's first LLR in the grant
         41:21  bits in the symbol
         45:42  0
======== ====== ==========================================================

LDPC decoder bus
----------------

Bits ``[63:62]`` give the word's kind.

================= ======= ====================================================
word              bits    field
================= ======= ====================================================
symbol            63:62   0
                  11:0    data REs of the symbol (closed form)
                  12      DMRS symbol inside the allocation
                  13      PTRS symbol
                  14      allocated symbol
                  35:15   bit offset
                  56:36   bit count
                  61:58   symbol index
TB header word    63:62   1
                  61:60   header word index, 0 to 3
                  45:0    header macro word of that index
code block        63:62   2
                  20:0    E
                  35:21   k0
                  56:36   LLR offset
                  57      last code block of the grant
                  58      first code block of the grant (code block 0),
                          from release 1.3
================= ======= ====================================================

Fields not listed are 0. Qm fields hold Qm / 2 (1 QPSK, 2 16QAM, 3 64QAM,
4 256QAM), because Qm = 8 does not fit three bits.

From release 1.3, bit 58 of a code-block word is 1 on the grant's first code
block (code block 0, whose LLR offset is 0) and 0 on every other code block, on
every lane. A grant with one code block therefore sets both bit 57 and bit 58.
The flag tells the LDPC decoder where a transport block's code blocks start
without counting words. Code blocks are sent with the symbol in which their
LLRs start, and symbol 0 can carry none, so code block 0 can arrive at any
symbol. For example, a grant with ``sym_start`` 2 sends it at symbol 2, or at
symbol 3 when symbol 2 is a DMRS symbol of type 1 with two CDM groups and holds
no data. Symbol words, whose bits 61:58 are the symbol index, and TB header
words are unchanged. In releases 1.0 to 1.2 bit 58 of a code-block word is 0.

Symbol and code-block descriptors stand in the descriptor macro as
they are sent: symbol descriptors at addresses 0 to 13 and code-block
descriptors from address 14 to 253. Addresses 254 and 255 are not written. TB
header words come from the header macro.

For a strobe sampled at edge t, the symbol descriptor is sampled downstream at
edge t + 8. At symbol 0 the bus is idle at t + 9, carries TB header words 0 to
3 at t + 10 to t + 13, and code-block descriptors follow from t + 14. At every
other symbol the code-block descriptors follow from t + 9. The code-block
descriptors of a burst come in consecutive cycles.

Header macro
------------

====== ========================================================================
word   fields
====== ========================================================================
0      [20:0] TBS, [28:21] C, [37:29] Zc, [38] base graph 2, [41:39] Qm / 2,
       [43:42] layers minus 1, [45:44] rv
1      [13:0] K, [28:14] N_cb, [29] limited buffer applied, [45:30] rnti
2      [20:0] G, [29:21] prb_start, [38:30] prb_count, [42:39] sym_start
3      [3:0] sym_count, [7:4] slot tag, [12:8] mcs, [14:13] cdm_groups,
       [15] DMRS type 2, [29:16] DMRS symbols inside the allocation,
       [43:30] PTRS symbols
4      [30:0] c_init
8 + l  symbol l: [20:0] bit offset, [41:21] bit count
====== ========================================================================

Register port
-------------

An access starts when ``cfg_req`` rises, with ``cfg_write``, ``cfg_addr`` and
``cfg_wdata`` stable until ``cfg_ack`` rises. ``cfg_ack`` rises with
``cfg_rdata`` and ``cfg_error`` valid, ``cfg_req`` then falls, and ``cfg_ack``
falls after it. A new request may rise once ``cfg_ack`` is low. Reads of a
refused access return 0.

The port decides on a request at the third ``clk_cfg`` edge that samples
``cfg_req`` high, which is 5 to 7.5 ns after it rises. It passes the request on
to the core domain only if its reset synchronizer sampled ``rst_cfg_n`` high at
the first of these edges and at the two before it. A request that finds the core domain in reset at that edge is refused at once.
For the first nine ``clk_core`` cycles after the end of a core reset the core
domain performs no access, and a request that is still pending at the end of
them is answered with ``cfg_error`` and has no effect. The core domain cannot
tell when such a request rose at the port, and nine cycles cover one that rose
just before ``rst_core_n`` did. The port therefore never hangs, but it can wait
for the length of a core reset.

The 1.2 GHz grade runs ``clk_core`` at 833 ps, and there the refusal window is
twelve cycles. The window must cover a request that rose just before
``rst_core_n`` did, which reaches the core domain up to 7.5 ns later plus the
delay of the link between the clock domains. That delay is bounded by one core
period, so the window must last beyond 8.333 ns. Nine cycles at 833 ps last
only 7.497 ns, eleven last 9.163 ns, and the twelfth covers a request
synchronizer that takes one cycle longer. No cycle count of the register port
changes in the grade. The port still decides at the third ``clk_cfg`` edge, and an
access takes the same edges of both clocks. What changes with the window is how late after
``rst_core_n`` a request is first performed normally, and how long a request
that was pending during a core reset waits for its ``cfg_error`` (twelve core
cycles after the reset instead of nine, 10.0 ns instead of 8.57 ns). Both are
given below (resets during an access).

Resets during an access
^^^^^^^^^^^^^^^^^^^^^^^

The table gives the outcome of a reset of either domain in each phase of an
access. A write that is performed is wiped again by a core reset, since every
core register resets. A read behaves alike, with performed meaning that the read
took place.

=============================== ========================================= =========================================
phase when the reset arrives    ``rst_cfg_n``                             ``rst_core_n``
=============================== ========================================= =========================================
before ``cfg_req`` rises, and   ``cfg_error`` once the reset ends, no     ``cfg_error``, no effect
still low when it rises         effect
``cfg_req`` high, not yet       not performed if it arrives before the    ``cfg_error``, no effect, if it arrives
passed on or not yet seen by    first ``clk_cfg`` edge that samples       less than 4 ns after ``cfg_req`` rises,
the core                        ``cfg_req``, otherwise withdrawn and      otherwise as in the next row
                                performed only if the core saw it before
                                the logic reset
core performing the access      performed                                 performed before the logic reset, or
                                                                          refused when the refusal window ends
acknowledge crossing back       performed                                 answered as done, with the read data, if
                                                                          the acknowledge had reached the port,
                                                                          else ``cfg_error``
``cfg_ack`` and ``cfg_req``     performed and answered; ``cfg_ack``       answered as done
high                            drops at once
``cfg_req`` low, handshake      no effect                                 no effect
closing
just ended when ``cfg_req``     performed normally if ``cfg_req`` rises   performed normally if ``cfg_req`` rises
rises                           7.5 ns or more after ``rst_cfg_n``,       5.5 ns or more after ``rst_core_n``,
                                earlier either that or ``cfg_error``      earlier either that or ``cfg_error``
                                with no effect                            with no effect
=============================== ========================================= =========================================

The times in the table allow for a synchronizer that takes one cycle longer
to resolve. In the first row, ``rst_core_n`` can be as short as two
``clk_core`` cycles, too short for the port to see it. The request then
reaches the core domain in the ninth cycle of its refusal window at the latest
and is refused there. The column for ``rst_core_n`` holds while the port is
settled, which it is for requests that rise 17.5 ns or more after
``rst_cfg_n`` rises, unless that reset cut off an access. A port that is still
settling holds a request back beyond its third edge, so a short core reset at
that time can let the request take effect after the core reset.

After a reset of the register-port domain, ``cfg_ack`` is low at once, and a
request that is still high when the reset ends is answered with ``cfg_ack`` and
``cfg_error``. Because a write can be performed while the request that carried
it is later answered with ``cfg_error`` (the second and third rows), software
must read back any register whose write was in flight during a reset of either
domain.

In the 1.2 GHz grade the table holds as it stands, with the times below for
the ones that follow from the core period T and the window of N cycles. The
first two assume that the core's reset synchronizer takes one cycle longer,
since that is the later case for them.

- The second row's limit is 5 ns less T. The port passes a request on 5 ns
  after it rises at the earliest, and the core would perform it at the fourth
  core edge after it arrives. A core reset that falls more than one period
  before the request arrives holds the core's logic in reset at that edge. This gives
  5 - 0.952 = 4.05 ns in release 1.3 and 5 - 0.833 = 4.17 ns in the grade.
- The last row's limit is (N + 2) T less 5 ns. The window ends N cycles after
  the logic reset, which is released at most three cycles after the first
  core edge that sees ``rst_core_n`` high. A request that reaches the core
  half (N + 2) T after ``rst_core_n`` rises therefore comes after the window,
  and a request reaches it 5 ns after it rises at the earliest. This gives
  11 x 0.952 - 5 = 5.47 ns in release 1.3 and 14 x 0.833 - 5 = 6.66 ns in the
  grade.
- In the first row, a request that rose just before the end of a short core
  reset reaches the core half at most 7.5 ns plus one period after it rose,
  8.333 ns in the grade. The core half's synchronizer takes it at the latest
  eleven periods after the first core edge that sees ``rst_core_n`` high, so
  the request is seen in the eleventh cycle of the window at the latest, and
  in the twelfth and last where the synchronizer takes one cycle longer.

=========================================================== ================ ================
time                                                        release 1.3,     grade,
                                                            952 ps           833 ps
=========================================================== ================ ================
refusal window after a core reset                           9 cycles,        12 cycles,
                                                            8.57 ns          10.0 ns
``rst_core_n`` after ``cfg_req`` for a refusal (second row) less than 4 ns   less than 4.1 ns
``cfg_req`` after ``rst_core_n`` for an access (last row)   5.5 ns or more   6.7 ns or more
last window cycle to see the first row's request            ninth            eleventh (twelfth
                                                                             with a slow
                                                                             synchronizer)
=========================================================== ================ ================

The other times are counted on ``clk_cfg`` alone and are the same in both: the
decision 5 to 7.5 ns after ``cfg_req`` rises, 7.5 ns after ``rst_cfg_n`` in
the last row, and 17.5 ns after ``rst_cfg_n`` for a settled port. In release
1.3 the first row's request meets a core request synchronizer that takes one
cycle longer only while the link stays below 0.116 ns, since nine cycles at
952 ps leave that little beyond 7.5 ns and a period. The grade's twelfth cycle
covers it with the link at its full bound.

Register map
------------

``cfg_addr[11:8]`` selects the window: 0 for the global registers and 1 to 4 for
lanes 0 to 3. ``cfg_addr[7:0]`` is the offset. An unmapped address completes
with ``cfg_error`` and no effect. Writes to read-only registers are ignored and
complete without error. Counters are 16 bits, saturate, and are cleared by any
write. A counter event in the cycle of its clear is counted after the clear, so
the counter then reads 1.

Global registers
^^^^^^^^^^^^^^^^

====== ===================== ==== ===================================================
offset name                  type fields
====== ===================== ==== ===================================================
0x00   ID                    RO   0x52584346
0x01   DOMAIN_CMD            WO   1 power-up, 2 power-down; reads 0
0x02   DOMAIN_STATE          RO   [2:0] state (0 off, 1 power-up, 2 on, 3 drain,
                                  4 power-down), [4] clamps active, [5] partition
                                  reset asserted, [6] partition clock on
0x03   DRAIN_TIMEOUT         RW   [15:0] cycles that drain waits for idle lanes,
                                  reset 0xFFFF
0x04   STROBE_EARLY_COUNT    RC   strobes ignored for coming too early
0x05   LANE_STATUS           RO   [3:0] available, [7:4] idle, [15:8] queue
                                  occupancy, two bits a lane
0x06   REVISION              RO   [15:8] major, [7:0] minor release number,
                                  0x0103 in release 1.3 (from release 1.3)
0x08+l DROP_COUNT (lane l)   RC   grants dropped: lane unavailable, queue full or
                                  queue flushed
====== ===================== ==== ===================================================

A domain command that the state does not allow (power-up unless off, power-down
unless on), and any other value, completes with ``cfg_error`` and no effect.
A drain takes its count from DRAIN_TIMEOUT when it starts, so a write to
DRAIN_TIMEOUT during a drain applies to the next drain.

REVISION exists from release 1.3. Bits 31:16 read 0, and a write is ignored
without error, as for ID. In releases 1.0 to 1.2 offset 0x06 is unmapped and
completes with ``cfg_error``, so software that reads 0x0103 without an error
knows that the code-block word carries the first code-block flag (bit 58).
Offset 0x07 stays unmapped, and the lane windows are unchanged.

Lane registers
^^^^^^^^^^^^^^

====== ==================== ==== ====================================================
offset name                 type fields
====== ==================== ==== ====================================================
0x00   CTRL                 RW   [0] enable
0x01   PDSCH                RW   [1:0] MCS table (0: 64QAM, 1: 256QAM, 2: 64QAM low
                                 SE), [4] DMRS type 2, [5] DMRS type A position 3,
                                 [6] LTE CRS alternative DMRS position
                                 (``lte_crs_alt``, from release 1.1), [9:8] DMRS
                                 additional positions, [13:12] xOverhead
                                 (0, 6, 12, 18)
0x02   PTRS                 RW   [0] enable, [12:8] ptrs_mcs1, [20:16] ptrs_mcs2,
                                 [28:24] ptrs_mcs3
0x03   PTRS_NRB             RW   [8:0] ptrs_nrb0, [24:16] ptrs_nrb1
0x04   LBRM                 RW   [20:0] tbs_lbrm, [31] enable
0x05   SCRAMBLING           RW   [9:0] n_id
0x08   STATUS               RO   [0] RE-map totals mismatch (sticky; a write of 1
                                 to bit 0 clears it), [1] idle, [3:2] bank A state,
                                 [5:4] bank B state (0 free, 1 filling, 2 committed,
                                 3 active), [7] BIST running
0x09   LATE_COUNT           RC   committed banks freed because their slot passed
0x0A   MALFORMED_COUNT      RC   grants dropped as malformed
0x0B   COMMIT_COUNT         RC   banks committed
0x0C   MAX_COMMIT_CYCLES    RC   largest commit time since the last clear
0x10   BIST_CTRL            RW   write [0] = 1 starts BIST; reads [0] running,
                                 [1] done
0x11   BIST_RESULT          RO   [5:0] fail: RE map A, RE map B, descriptors A,
                                 descriptors B, header A, header B; [8] done
====== ==================== ==== ====================================================

All lane registers reset to 0. STATUS bit 0 is the only bit of STATUS that a
write changes. A BIST start while the lane is not idle, or while BIST runs,
completes with ``cfg_error`` and no effect, and so does a start while grants for
the lane wait in its queue. A write to BIST_CTRL with bit 0 clear has no effect
and completes without error, whatever the lane's state. Settings written while a
grant is being computed take effect from the next grant that the lane accepts. A
grant takes its snapshot of the settings in the clk_core cycle in which the lane
accepts it from its queue, from the values held before that cycle's edge, so a
lane register write performed in that same cycle also takes effect from the next
grant. At the ports this gives, for a lane with a free bank and an empty queue:

- a grant taken on the grant link before ``cfg_req`` of the write rises uses
  the old value, because the lane accepts it about three clk_core cycles after
  the link, and the write is performed no sooner than the third clk_cfg edge
  and the two-stage synchronizer after ``cfg_req`` rises;
- a grant taken on the link after ``cfg_ack`` of the write is seen high uses the
  new value;
- a grant taken in between may use either value.

A grant that waits in the lane's queue takes the values held when the lane
accepts it from the queue, which can be after a later write. Software therefore
changes a setting only while the lane's queue is empty (LANE_STATUS [15:8]) or
accepts that the queued grants take the new value.

Bits that a register does not list are ignored on write and read 0. PDSCH bit 6
(``lte_crs_alt``) exists from ECO 1 (release 1.1) on. In release 1.0 the bit is
not stored and reads 0, so software tells the releases apart by writing it as 1
and reading it back, and reports ``additionalDMRS-DL-Alt`` only where it reads
1. It resets to 0, so a lane computes as in release 1.0 until software sets it,
and it returns to 0 with the other settings of lanes 1 to 3 when their domain
is powered down.
