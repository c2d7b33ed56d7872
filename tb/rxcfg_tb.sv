// Self-checking top-level testbench of rxcfg
`timescale 1ns/1ps

module rxcfg_tb;
  import rxcfg_pkg::*;

  localparam int MAX_VECTORS = 160;
  localparam int MAX_GRANTS = 1024;
  localparam int DMAP_BEATS = 9;
  localparam int DSCR_BEATS = 2;
  localparam int LDPC_WORDS = 32;
  localparam int TB_HEADER_WORDS = 4;
  localparam int SLOT_CYCLES = SYMBOLS * STROBE_SPACING;
  localparam int COMMIT_BOUND = SYMBOLS * ((MAX_PRB + W - 1) / W) + 160;
  localparam int FULL_BAND_MIN = SYMBOLS * WORDS_PER_SYMBOL;
  localparam int CFG_TIMEOUT = 400;

  localparam int FREE = 0;
  localparam int FILLING = 1;
  localparam int COMMITTED = 2;
  localparam int ACTIVE = 3;

  localparam logic [31:0] DOMAIN_OFF = 32'h30;
  localparam logic [31:0] DOMAIN_ON = 32'h42;
  localparam logic [31:0] DRAIN_RESET = 32'hFFFF;
  localparam logic [31:0] BIST_DONE = 32'h100;

  localparam logic [7:0] UNMAPPED_LANE [5] = '{8'h06, 8'h0D, 8'h0F, 8'h12, 8'hFF};

  // Writable fields of CTRL, PDSCH, PTRS, PTRS_NRB, LBRM and SCRAMBLING
  localparam logic [31:0] LANE_MASK [6] = '{32'h1, 32'h3333, 32'h1F1F1F01, 32'h01FF01FF,
                                            32'h801FFFFF, 32'h3FF};

  // Ports
  logic clk_core = 1'b0;
  logic clk_cfg = 1'b0;
  logic rst_core_n = 1'b0;
  logic rst_cfg_n = 1'b0;
  logic grant_valid = 1'b0;
  logic [127:0] grant_data = '0;
  logic grant_ready;
  logic strobe_valid = 1'b0;
  logic [3:0] strobe_symbol = '0;
  logic [3:0] strobe_slot = '0;
  logic [3:0] dmap_valid;
  logic [511:0] dmap_data;
  logic [3:0] dscr_valid;
  logic [191:0] dscr_data;
  logic [3:0] ldpc_valid;
  logic [255:0] ldpc_data;
  logic cfg_req = 1'b0;
  logic cfg_write = 1'b0;
  logic [11:0] cfg_addr = '0;
  logic [31:0] cfg_wdata = '0;
  logic cfg_ack;
  logic cfg_error;
  logic [31:0] cfg_rdata;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [SCAN_CHAINS-1:0] scan_in = '0;
  logic [SCAN_CHAINS-1:0] scan_out;

  rxcfg dut (
    .clk_core(clk_core),
    .clk_cfg(clk_cfg),
    .rst_core_n(rst_core_n),
    .rst_cfg_n(rst_cfg_n),
    .grant_valid(grant_valid),
    .grant_data(grant_data),
    .grant_ready(grant_ready),
    .strobe_valid(strobe_valid),
    .strobe_symbol(strobe_symbol),
    .strobe_slot(strobe_slot),
    .dmap_valid(dmap_valid),
    .dmap_data(dmap_data),
    .dscr_valid(dscr_valid),
    .dscr_data(dscr_data),
    .ldpc_valid(ldpc_valid),
    .ldpc_data(ldpc_data),
    .cfg_req(cfg_req),
    .cfg_write(cfg_write),
    .cfg_addr(cfg_addr),
    .cfg_wdata(cfg_wdata),
    .cfg_ack(cfg_ack),
    .cfg_error(cfg_error),
    .cfg_rdata(cfg_rdata),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Clocks
  real period_ns = 0.952;

  // verilator lint_off ZERODLY
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk_core = ~clk_core;
  end

  // The odd start keeps clk_cfg edges clear of clk_core edges
  initial begin
    #0.371;
    forever #1.25 clk_cfg = ~clk_cfg;
  end

  int cycle = 0;
  realtime core_edge_time = 0.0;

  // Failures
  int errors = 0;
  string first_error = "";

  function automatic void fail(string text);
    errors++;
    if (errors == 1)
      first_error = text;
    if (errors <= 40)
      $display("ERROR [cycle %0d] %s", cycle, text);
  endfunction

  task automatic finish_run();
    if (errors == 0) begin
      $display("BENCH PASS");
      $finish;
    end else begin
      $display("reason: %s (%0d errors)", first_error, errors);
      $display("BENCH FAIL");
      $fatal(1, "bench failed");
    end
    forever #1000;
  endtask

  function automatic void stop_now(string text);
    fail(text);
    $display("reason: %s", text);
    $display("BENCH FAIL");
    $fatal(1, "bench failed");
  endfunction

  task automatic abort(string text);
    fail(text);
    finish_run();
  endtask

  initial begin
    int limit_us;
    if (!$value$plusargs("watchdog_us=%d", limit_us))
      limit_us = 150;
    #(limit_us * 1000.0);
    abort("watchdog: the run did not finish");
  end

  // Vectors
  int vec_count;
  logic [31:0] vec_word [1];
  logic [31:0] vec_settings [32];
  logic [127:0] vec_grants [MAX_VECTORS];
  logic [31:0] vec_info [4*MAX_VECTORS];
  logic [127:0] vec_dmap [MAX_VECTORS*SYMBOLS*DMAP_BEATS];
  logic [47:0] vec_dscr [MAX_VECTORS*SYMBOLS*DSCR_BEATS];
  logic [63:0] vec_ldpc [MAX_VECTORS*SYMBOLS*LDPC_WORDS];
  logic [31:0] vec_ldpc_count [MAX_VECTORS*SYMBOLS];
  int lane_vec [4][MAX_VECTORS];
  int lane_vec_count [4];
  int lane_vec_next [4];
  int lane_source [4];

  function automatic bit file_exists(string path);
    int fd;
    fd = $fopen(path, "r");
    if (fd == 0)
      return 0;
    $fclose(fd);
    return 1;
  endfunction

  task automatic load_vectors(string name);
    string base;
    string files [8];
    if (!$value$plusargs("vector_root=%s", base))
      base = "tests/cases/vectors";
    base = {base, "/", name, "/"};
    files = '{"count.memh", "settings.memh", "grants.memh", "expect_info.memh", "expect_dmap.memh",
              "expect_dscr.memh", "expect_ldpc.memh", "expect_ldpc_count.memh"};
    foreach (files[i])
      if (!file_exists({base, files[i]}))
        abort($sformatf("vector file %s%s is missing", base, files[i]));
    $readmemh({base, "count.memh"}, vec_word);
    vec_count = vec_word[0];
    if (vec_count < 1 || vec_count > MAX_VECTORS)
      abort($sformatf("vector set %s holds %0d grants, the bench takes 1 to %0d", name, vec_count, MAX_VECTORS));
    $readmemh({base, "settings.memh"}, vec_settings);
    $readmemh({base, "grants.memh"}, vec_grants);
    $readmemh({base, "expect_info.memh"}, vec_info);
    $readmemh({base, "expect_dmap.memh"}, vec_dmap);
    $readmemh({base, "expect_dscr.memh"}, vec_dscr);
    $readmemh({base, "expect_ldpc.memh"}, vec_ldpc);
    $readmemh({base, "expect_ldpc_count.memh"}, vec_ldpc_count);
    for (int l = 0; l < 4; l++) begin
      lane_vec_count[l] = 0;
      lane_vec_next[l] = 0;
      lane_source[l] = l;
    end
    for (int v = 0; v < vec_count; v++) begin
      int l;
      l = int'(vec_grants[v][1:0]);
      lane_vec[l][lane_vec_count[l]] = v;
      lane_vec_count[l]++;
    end
    $display("vector set %s: %0d grants", name, vec_count);
  endtask

  // Grants of this run
  int bg_count = 0;
  int bg_vector [MAX_GRANTS];
  int bg_lane [MAX_GRANTS];
  int bg_tag [MAX_GRANTS];
  bit bg_malformed [MAX_GRANTS];
  bit bg_full_band [MAX_GRANTS];
  logic [127:0] bg_record [MAX_GRANTS];

  function automatic int make_grant(int vector, int lane, int tag);
    int bid;
    grant_t record;
    if (bg_count >= MAX_GRANTS)
      stop_now("bench: grant table full");
    bid = bg_count;
    bg_count++;
    record = vec_grants[vector];
    record.lane = lane[1:0];
    record.slot = tag[3:0];
    bg_vector[bid] = vector;
    bg_lane[bid] = lane;
    bg_tag[bid] = tag & 15;
    bg_malformed[bid] = vec_info[4*vector][0];
    bg_full_band[bid] = record.prb_count == 9'(MAX_PRB) && record.sym_count == 4'(SYMBOLS);
    bg_record[bid] = record;
    return bid;
  endfunction

  // A grant with no PRBs is malformed under every setting
  function automatic int make_malformed(int lane, int tag);
    int bid;
    grant_t record;
    bid = make_grant(0, lane, tag);
    record = bg_record[bid];
    record.prb_count = '0;
    bg_record[bid] = record;
    bg_vector[bid] = -1;
    bg_malformed[bid] = 1'b1;
    bg_full_band[bid] = 1'b0;
    return bid;
  endfunction

  // Lane l takes the grants that the set holds for lane lane_source[l]
  function automatic int next_grant(int lane, int tag);
    int v;
    int source;
    source = lane_source[lane];
    if (lane_vec_count[source] == 0)
      stop_now($sformatf("vector set has no grant for lane %0d", source));
    v = lane_vec[source][lane_vec_next[lane] % lane_vec_count[source]];
    lane_vec_next[lane]++;
    return make_grant(v, lane, tag);
  endfunction

  function automatic int first_valid(int source);
    for (int i = 0; i < lane_vec_count[source]; i++)
      if (!vec_info[4*lane_vec[source][i]][0])
        return lane_vec[source][i];
    stop_now($sformatf("vector set has no well-formed grant for lane %0d", source));
    return 0;
  endfunction

  // Expected words, with the slot tag and scrambling identity of this run
  function automatic logic [127:0] expect_dmap(int bid, int symbol, int beat);
    logic [127:0] word;
    word = vec_dmap[(SYMBOLS*bg_vector[bid] + symbol) * DMAP_BEATS + beat];
    if (beat == DMAP_BEATS - 1)
      word[64+23:64+20] = bg_tag[bid][3:0];
    return word;
  endfunction

  function automatic logic [47:0] expect_dscr(int bid, int symbol, int beat, int nid);
    logic [47:0] word;
    grant_t record;
    record = bg_record[bid];
    word = vec_dscr[(SYMBOLS*bg_vector[bid] + symbol) * DSCR_BEATS + beat];
    if (beat == 0)
      word[30:0] = {record.rnti, 15'b0} + 31'(nid);
    return word;
  endfunction

  function automatic logic [63:0] expect_ldpc(int bid, int symbol, int index);
    logic [63:0] word;
    word = vec_ldpc[(SYMBOLS*bg_vector[bid] + symbol) * LDPC_WORDS + index];
    if (word[63:60] == 4'b0111)
      word[7:4] = bg_tag[bid][3:0];
    return word;
  endfunction

  // At symbol 0 the LDPC bus idles for one cycle before TB header word 0
  function automatic int ldpc_cycle(int symbol, int index);
    return STROBE_LATENCY + index + ((symbol == 0 && index > 0) ? 1 : 0);
  endfunction

  function automatic bit tb_header_differs(int bid_a, int bid_b);
    for (int i = 1; i <= TB_HEADER_WORDS; i++)
      if (expect_ldpc(bid_a, 0, i) !== expect_ldpc(bid_b, 0, i))
        return 1;
    return 0;
  endfunction

  function automatic int expect_ldpc_count(int bid, int symbol);
    return vec_ldpc_count[SYMBOLS*bg_vector[bid] + symbol];
  endfunction

  // Lane model
  bit lm_enable [4];
  bit lm_bist [4];
  bit lm_unsure [4];
  int lm_queue [4][2];
  int lm_enter [4][2];
  int lm_qn [4];
  int lm_state [4][2];
  int lm_bid [4][2];
  int lm_tag [4][2];
  int lm_cmin [4][2];
  int lm_cmax [4][2];
  int lm_ncand [4][2];
  int lm_nid [4][2][2];
  int lm_ready_early [4];
  int lm_ready_late [4];
  int lm_last_dispatch [4];
  int lm_known_commit [4];
  int lm_force_nid [4];
  int lm_pending_offset [4];
  int lm_pending_value [4];
  int lm_last_bid [4];
  int lm_last_dispatch_early [4];
  bit dom_on;
  bit dom_unsure;

  // Counters and registers as the model sees them
  int cnt_drop [4];
  int cnt_late [4];
  int cnt_malformed [4];
  int cnt_commit [4];
  int cnt_early;
  int reg_lane [4][6];
  int reg_drain;
  int link_count [4];
  int streamed [4];
  int last_strobe;

  // Header words compared, and bank swaps that bring new TB header words
  int header_compared [4];
  int header_swaps [4];
  int swap_last_bank [4];
  int swap_last_bid [4];

  function automatic bit lane_available(int l);
    return lm_enable[l] && !lm_bist[l] && (l == 0 || dom_on);
  endfunction

  function automatic bit lane_ready(int l);
    bit free_bank;
    bit filling;
    free_bank = 0;
    filling = 0;
    for (int b = 0; b < 2; b++) begin
      if (lm_state[l][b] == FREE)
        free_bank = 1;
      if (lm_state[l][b] == FILLING)
        filling = 1;
    end
    return lane_available(l) && free_bank && !filling;
  endfunction

  function automatic bit lane_idle(int l);
    if (lm_qn[l] != 0 || lm_bist[l])
      return 0;
    for (int b = 0; b < 2; b++)
      if (lm_state[l][b] != FREE)
        return 0;
    return 1;
  endfunction

  function automatic void lane_reset(int l);
    lm_enable[l] = 0;
    lm_bist[l] = 0;
    lm_unsure[l] = 0;
    lm_qn[l] = 0;
    for (int b = 0; b < 2; b++) begin
      lm_state[l][b] = FREE;
      lm_bid[l][b] = -1;
    end
    lm_ready_early[l] = 0;
    lm_ready_late[l] = 0;
    lm_last_dispatch[l] = -100;
    lm_force_nid[l] = -1;
    lm_pending_offset[l] = -1;
    lm_last_bid[l] = -1;
    swap_last_bank[l] = -1;
    swap_last_bid[l] = -1;
    cnt_late[l] = 0;
    cnt_malformed[l] = 0;
    cnt_commit[l] = 0;
    for (int i = 0; i < 6; i++)
      reg_lane[l][i] = 0;
  endfunction

  // Earliest cycle at which the head of a queue could leave it
  function automatic int head_early(int l);
    if (lm_qn[l] == 0)
      return 32'h7fffffff;
    for (int b = 0; b < 2; b++)
      if (lm_state[l][b] == FILLING)
        return lm_cmin[l][b] + 1;
    if (!lane_ready(l))
      return 32'h7fffffff;
    return (lm_enter[l][0] + INGRESS_LATENCY > lm_ready_early[l] + 1) ?
           lm_enter[l][0] + INGRESS_LATENCY : lm_ready_early[l] + 1;
  endfunction

  function automatic void flush_queue(int l);
    cnt_drop[l] += lm_qn[l];
    if (lm_qn[l] > 0 && head_early(l) <= cycle + 2)
      fail($sformatf("bench: lane %0d flush may race with a dispatch", l));
    lm_qn[l] = 0;
  endfunction

  function automatic void link_accept(int bid, int e);
    int l;
    int present_max;
    int present_min;
    l = bg_lane[bid];
    link_count[l]++;
    if (lm_unsure[l] || (l != 0 && dom_unsure)) begin
      fail($sformatf("bench: grant for lane %0d sent while its availability changes", l));
      return;
    end
    if (!lane_available(l)) begin
      cnt_drop[l]++;
      return;
    end
    present_max = lm_qn[l] + ((lm_last_dispatch[l] >= e - 2) ? 1 : 0);
    present_min = lm_qn[l] - ((head_early(l) <= e + 2) ? 1 : 0);
    if ((present_max >= 2) != (present_min >= 2))
      fail($sformatf("bench: queue occupancy of lane %0d is not determined at cycle %0d", l, e));
    if (lm_qn[l] >= 2) begin
      cnt_drop[l]++;
      return;
    end
    lm_queue[l][lm_qn[l]] = bid;
    lm_enter[l][lm_qn[l]] = e;
    lm_qn[l]++;
  endfunction

  function automatic void dispatch(int l, int now);
    int bid;
    int early;
    int b;
    bid = lm_queue[l][0];
    early = head_early(l);
    lm_queue[l][0] = lm_queue[l][1];
    lm_enter[l][0] = lm_enter[l][1];
    lm_qn[l]--;
    lm_last_dispatch[l] = now;
    lm_last_dispatch_early[l] = early;
    lm_last_bid[l] = bid;
    if (bg_malformed[bid]) begin
      cnt_malformed[l]++;
      lm_ready_early[l] = early + 1;
      lm_ready_late[l] = now + 2;
      return;
    end
    if (bg_vector[bid] >= 0) begin
      int vector_lane;
      vector_lane = int'(vec_grants[bg_vector[bid]][1:0]);
      for (int i = 1; i < 5; i++)
        if ((reg_lane[l][i] & LANE_MASK[i]) != (vec_settings[8*vector_lane + i - 1] & LANE_MASK[i]))
          fail($sformatf("bench: lane %0d settings differ from those of the vectors of grant %0d", l, bid));
    end
    b = (lm_state[l][0] == FREE) ? 0 : 1;
    lm_state[l][b] = FILLING;
    lm_bid[l][b] = bid;
    lm_tag[l][b] = bg_tag[bid];
    lm_ncand[l][b] = 1;
    lm_nid[l][b][0] = reg_lane[l][5];
    if (lm_force_nid[l] >= 0) begin
      lm_nid[l][b][0] = lm_force_nid[l];
      lm_force_nid[l] = -1;
    end else if (lm_pending_offset[l] == int'(LREG_SCRAMBLING)) begin
      lm_ncand[l][b] = 2;
      lm_nid[l][b][1] = lm_pending_value[l] & LANE_MASK[5];
    end else if (lm_pending_offset[l] > 0 && lm_pending_offset[l] < 5) begin
      fail($sformatf("bench: lane %0d dispatch while a settings write is in flight", l));
    end
    if (lm_known_commit[l] > 0) begin
      lm_cmin[l][b] = early + lm_known_commit[l] - INGRESS_LATENCY - 2;
      lm_cmax[l][b] = now + lm_known_commit[l] - INGRESS_LATENCY + 2;
    end else begin
      lm_cmin[l][b] = early + (bg_full_band[bid] ? FULL_BAND_MIN : 1);
      lm_cmax[l][b] = now + COMMIT_BOUND - INGRESS_LATENCY;
    end
  endfunction

  function automatic void lane_step(int l, int now);
    for (int b = 0; b < 2; b++)
      if (lm_state[l][b] == FILLING && now >= lm_cmax[l][b]) begin
        bit was_ready;
        was_ready = lane_ready(l);
        lm_state[l][b] = COMMITTED;
        cnt_commit[l]++;
        if (!was_ready && lane_ready(l)) begin
          lm_ready_early[l] = lm_cmin[l][b] + 1;
          lm_ready_late[l] = lm_cmax[l][b] + 1;
        end
      end
    if (lm_qn[l] > 0 && lane_ready(l) && now >= lm_enter[l][0] + INGRESS_LATENCY
        && now >= lm_ready_late[l] + 4)
      dispatch(l, now);
  endfunction

  function automatic void slot_start(int l, int t, int slot);
    bit was_ready;
    was_ready = lane_ready(l);
    for (int b = 0; b < 2; b++)
      if (lm_state[l][b] == FILLING && lm_cmin[l][b] <= t + 6)
        fail($sformatf("bench: lane %0d commit may coincide with the slot start at cycle %0d", l, t));
    for (int b = 0; b < 2; b++)
      if (lm_state[l][b] == ACTIVE)
        lm_state[l][b] = FREE;
    for (int b = 0; b < 2; b++)
      if (lm_state[l][b] == COMMITTED && lm_tag[l][b] == slot)
        lm_state[l][b] = ACTIVE;
    for (int b = 0; b < 2; b++)
      if (lm_state[l][b] == COMMITTED && ((slot - lm_tag[l][b]) & 15) >= 1
          && ((slot - lm_tag[l][b]) & 15) <= 8) begin
        lm_state[l][b] = FREE;
        cnt_late[l]++;
      end
    if (!was_ready && lane_ready(l)) begin
      lm_ready_early[l] = t + 1;
      lm_ready_late[l] = t + 8;
    end
  endfunction

  // Bursts on the east buses
  typedef struct packed {
    bit on;
    int t0;
    int bank;
    int bid;
    int symbol;
    int ncand;
    int nid0;
    int nid1;
    int dmap_count;
    int dscr_count;
    int ldpc_count;
    int ldpc_last;
    bit bad;
  } burst_t;

  burst_t cur [4];
  burst_t pend [4];
  int seen_nid [4];
  int quiet_until = 0;
  int latency_min = 1000;
  int latency_max = -1;
  int mismatch_prints = 0;

  function automatic void expect_burst(int l, int t, int bank, int symbol);
    burst_t burst;
    burst = '0;
    burst.on = 1;
    burst.t0 = t;
    burst.bank = bank;
    burst.symbol = symbol;
    burst.bid = -1;
    if (bank >= 0) begin
      burst.bid = lm_bid[l][bank];
      burst.ncand = lm_ncand[l][bank];
      burst.nid0 = lm_nid[l][bank][0];
      burst.nid1 = lm_nid[l][bank][1];
    end
    pend[l] = burst;
  endfunction

  function automatic void note_latency(int cycles);
    if (cycles < latency_min)
      latency_min = cycles;
    if (cycles > latency_max)
      latency_max = cycles;
  endfunction

  function automatic string burst_name(int l);
    return $sformatf("lane %0d grant %0d slot %0d symbol %0d", l, cur[l].bid,
                     cur[l].bid >= 0 ? bg_tag[cur[l].bid] : -1, cur[l].symbol);
  endfunction

  function automatic void mismatch(int l, string bus, int index, logic [127:0] expected, logic [127:0] seen);
    cur[l].bad = 1;
    fail($sformatf("%s: %s word %0d differs", burst_name(l), bus, index));
    if (mismatch_prints < 12) begin
      $display("  expected %h", expected);
      $display("  seen     %h", seen);
      mismatch_prints++;
    end
  endfunction

  function automatic void close_burst(int l);
    if (!cur[l].on || cur[l].ncand == 0) begin
      cur[l].on = 0;
      return;
    end
    if (cur[l].dmap_count != DMAP_BEATS || cur[l].dscr_count != DSCR_BEATS
        || cur[l].ldpc_count != expect_ldpc_count(cur[l].bid, cur[l].symbol)) begin
      cur[l].bad = 1;
      fail($sformatf("%s: burst incomplete, %0d demapper, %0d descrambler, %0d of %0d LDPC words",
                     burst_name(l), cur[l].dmap_count, cur[l].dscr_count, cur[l].ldpc_count,
                     expect_ldpc_count(cur[l].bid, cur[l].symbol)));
    end
    if (!cur[l].bad && cur[l].symbol == 0) begin
      streamed[l]++;
      if (swap_last_bid[l] >= 0 && cur[l].bank != swap_last_bank[l]
          && bg_tag[cur[l].bid] == ((bg_tag[swap_last_bid[l]] + 1) & 15)
          && tb_header_differs(swap_last_bid[l], cur[l].bid))
        header_swaps[l]++;
      swap_last_bank[l] = cur[l].bank;
      swap_last_bid[l] = cur[l].bid;
    end
    cur[l].on = 0;
  endfunction

  function automatic bit burst_open(int l, string bus);
    if (cur[l].on && cur[l].ncand > 0)
      return 1;
    fail($sformatf("lane %0d: %s beat with no burst expected", l, bus));
    return 0;
  endfunction

  function automatic void dmap_beat(int l, int x, logic [127:0] data);
    int k;
    if (!burst_open(l, "demapper"))
      return;
    k = cur[l].dmap_count;
    cur[l].dmap_count++;
    if (k >= DMAP_BEATS) begin
      fail($sformatf("%s: extra demapper beat", burst_name(l)));
      return;
    end
    if (k == 0)
      note_latency(x - cur[l].t0);
    if (x != cur[l].t0 + STROBE_LATENCY + 2*k)
      fail($sformatf("%s: demapper beat %0d at %0d cycles after the strobe, expected %0d",
                     burst_name(l), k, x - cur[l].t0, STROBE_LATENCY + 2*k));
    if (data !== expect_dmap(cur[l].bid, cur[l].symbol, k))
      mismatch(l, "demapper", k, expect_dmap(cur[l].bid, cur[l].symbol, k), data);
  endfunction

  function automatic void dscr_beat(int l, int x, logic [47:0] data);
    int k;
    int bid;
    if (!burst_open(l, "descrambler"))
      return;
    k = cur[l].dscr_count;
    cur[l].dscr_count++;
    bid = cur[l].bid;
    if (k >= DSCR_BEATS) begin
      fail($sformatf("%s: extra descrambler beat", burst_name(l)));
      return;
    end
    if (k == 0)
      note_latency(x - cur[l].t0);
    if (x != cur[l].t0 + STROBE_LATENCY + k)
      fail($sformatf("%s: descrambler beat %0d at %0d cycles after the strobe, expected %0d",
                     burst_name(l), k, x - cur[l].t0, STROBE_LATENCY + k));
    header_compared[l]++;
    if (k == 0) begin
      int b;
      b = cur[l].bank;
      seen_nid[l] = -1;
      if (data === expect_dscr(bid, cur[l].symbol, 0, cur[l].nid0)) begin
        seen_nid[l] = cur[l].nid0;
        if (cur[l].ncand == 2 && lm_bid[l][b] == bid) begin
          lm_ncand[l][b] = 1;
          cur[l].ncand = 1;
        end
      end else if (cur[l].ncand == 2 && data === expect_dscr(bid, cur[l].symbol, 0, cur[l].nid1)) begin
        seen_nid[l] = cur[l].nid1;
        if (lm_bid[l][b] == bid) begin
          lm_ncand[l][b] = 1;
          lm_nid[l][b][0] = cur[l].nid1;
        end
        cur[l].ncand = 1;
        cur[l].nid0 = cur[l].nid1;
      end else
        mismatch(l, "descrambler", k, 128'(expect_dscr(bid, cur[l].symbol, k, cur[l].nid0)), 128'(data));
    end else if (data !== expect_dscr(bid, cur[l].symbol, k, cur[l].nid0))
      mismatch(l, "descrambler", k, 128'(expect_dscr(bid, cur[l].symbol, k, cur[l].nid0)), 128'(data));
  endfunction

  function automatic void ldpc_beat(int l, int x, logic [63:0] data);
    int k;
    logic [63:0] expected;
    if (!burst_open(l, "LDPC"))
      return;
    k = cur[l].ldpc_count;
    cur[l].ldpc_count++;
    if (k >= expect_ldpc_count(cur[l].bid, cur[l].symbol)) begin
      fail($sformatf("%s: extra LDPC word", burst_name(l)));
      return;
    end
    if (k == 0)
      note_latency(x - cur[l].t0);
    if (x != cur[l].t0 + ldpc_cycle(cur[l].symbol, k))
      fail($sformatf("%s: LDPC word %0d at %0d cycles after the strobe, expected %0d",
                     burst_name(l), k, x - cur[l].t0, ldpc_cycle(cur[l].symbol, k)));
    expected = expect_ldpc(cur[l].bid, cur[l].symbol, k);
    if (expected[63:62] == 2'd1)
      header_compared[l]++;
    if (data !== expected)
      mismatch(l, "LDPC", k, 128'(expected), 128'(data));
  endfunction

  // Strobes as the block should take them
  function automatic void strobe_seen(int t, int slot, int symbol);
    if (last_strobe >= 0 && t - last_strobe < STROBE_SPACING) begin
      cnt_early++;
      return;
    end
    last_strobe = t;
    for (int l = 0; l < 4; l++) begin
      int bank;
      bank = -1;
      if (lm_bist[l]) begin
        expect_burst(l, t, -1, symbol);
        continue;
      end
      if (symbol == 0)
        slot_start(l, t, slot);
      for (int b = 0; b < 2; b++)
        if (lm_state[l][b] == ACTIVE && lm_tag[l][b] == slot)
          bank = b;
      expect_burst(l, t, bank, symbol);
    end
  endfunction

  // Whole-block reset of the model, at the edge where the logic reset takes hold
  function automatic void model_core_reset();
    for (int l = 0; l < 4; l++) begin
      lane_reset(l);
      cnt_drop[l] = 0;
      link_count[l] = 0;
      streamed[l] = 0;
      lm_known_commit[l] = 0;
      cur[l] = '0;
      pend[l] = '0;
    end
    cnt_early = 0;
    reg_drain = DRAIN_RESET;
    dom_on = 0;
    dom_unsure = 0;
    last_strobe = -1;
  endfunction

  // Core-side monitor
  // Everything is sampled on the falling edge and driven just after the rising
  // edge, because Verilator resumes waiting processes after the flops of the
  // same edge have updated. At the falling edge, cycle is the number of the
  // rising edge that will take the values seen.
  localparam realtime DRIVE_DELAY = 0.1;

  int drv_bid = -1;
  int core_reset_edges = 0;
  bit model_was_reset = 0;
  bit started = 0;
  int handshakes_in_reset = 0;

  always @(posedge clk_core) begin
    cycle = cycle + 1;
    core_edge_time = $realtime;
    if (!rst_core_n)
      core_reset_edges++;
    else
      core_reset_edges = 0;
  end

  always @(negedge clk_core) begin
    if (core_reset_edges >= 3 && !model_was_reset) begin
      model_core_reset();
      model_was_reset = 1;
      quiet_until = cycle + 4;
    end
    if (core_reset_edges == 0)
      model_was_reset = 0;
    if (started) begin
      if ($isunknown({grant_ready, dmap_valid, dscr_valid, ldpc_valid}))
        fail("unknown value on grant_ready or an east valid");
      if (core_reset_edges >= 2 && grant_ready !== 1'b0)
        fail("grant_ready is high while the core port reset is asserted");
      if (grant_valid && grant_ready === 1'b1) begin
        if (core_reset_edges >= 1 || !rst_core_n)
          handshakes_in_reset++;
        else
          link_accept(drv_bid, cycle);
      end
      if (strobe_valid && core_reset_edges == 0 && rst_core_n)
        strobe_seen(cycle, int'(strobe_slot), int'(strobe_symbol));
      for (int l = 0; l < 4; l++)
        lane_step(l, cycle);
      for (int l = 0; l < 4; l++) begin
        if (pend[l].on && cycle == pend[l].t0 + STROBE_LATENCY) begin
          close_burst(l);
          cur[l] = pend[l];
          pend[l].on = 0;
        end
        if (cycle < quiet_until || core_reset_edges > 0) begin
          if (core_reset_edges >= 4 && (dmap_valid[l] || dscr_valid[l] || ldpc_valid[l]))
            fail($sformatf("lane %0d: east beat during core reset", l));
          continue;
        end
        if (dmap_valid[l])
          dmap_beat(l, cycle, dmap_data[128*l +: 128]);
        if (dscr_valid[l])
          dscr_beat(l, cycle, dscr_data[48*l +: 48]);
        if (ldpc_valid[l])
          ldpc_beat(l, cycle, ldpc_data[64*l +: 64]);
      end
    end
  end

  // Register port side checks
  int cfg_reset_edges = 0;

  always @(posedge clk_cfg)
    if (!rst_cfg_n)
      cfg_reset_edges++;
    else
      cfg_reset_edges = 0;

  always @(negedge clk_cfg)
    if (started) begin
      if ($isunknown(cfg_ack))
        fail("unknown value on cfg_ack");
      if (cfg_reset_edges >= 2 && cfg_ack !== 1'b0)
        fail("cfg_ack is high while the register port reset is asserted");
    end

  // Core-side drivers
  task automatic next_cycle();
    @(posedge clk_core);
    #(DRIVE_DELAY);
  endtask

  // Returns in the drive window of rising edge n
  task automatic at_edge(int n);
    do
      next_cycle();
    while (cycle < n);
    if (cycle != n)
      fail($sformatf("bench: scheduled for cycle %0d, reached at %0d", n, cycle));
  endtask

  task automatic strobe_at(int e, int slot, int symbol);
    at_edge(e);
    strobe_valid = 1'b1;
    strobe_slot = slot[3:0];
    strobe_symbol = symbol[3:0];
    next_cycle();
    strobe_valid = 1'b0;
  endtask

  task automatic run_slot(int slot, int t0, int first, int last);
    for (int n = first; n <= last; n++)
      strobe_at(t0 + STROBE_SPACING * n, slot & 15, n);
  endtask

  int grant_accept_cycle;

  task automatic offer(int bid);
    grant_valid = 1'b1;
    grant_data = bg_record[bid];
    drv_bid = bid;
  endtask

  task automatic send_grant(int bid);
    next_cycle();
    offer(bid);
    while (grant_ready !== 1'b1)
      next_cycle();
    grant_accept_cycle = cycle;
    next_cycle();
    grant_valid = 1'b0;
  endtask

  // The grant is sampled at edge e, which must find grant_ready high
  task automatic send_grant_at(int bid, int e);
    at_edge(e);
    offer(bid);
    if (grant_ready !== 1'b1)
      fail($sformatf("bench: grant_ready low at the planned cycle %0d", e));
    while (grant_ready !== 1'b1)
      next_cycle();
    grant_accept_cycle = cycle;
    next_cycle();
    grant_valid = 1'b0;
  endtask

  // Holds grant_valid high and offers grants for the lanes in turn until told to stop
  bit hold_stop;
  int hold_count [4];

  task automatic hold_grants(bit [3:0] lanes, int tag);
    int l;
    l = 0;
    for (int i = 0; i < 4; i++)
      hold_count[i] = 0;
    while (!lanes[l])
      l = (l + 1) % 4;
    next_cycle();
    offer(next_grant(l, tag));
    while (!hold_stop) begin
      bit taken;
      taken = grant_ready === 1'b1;
      next_cycle();
      if (taken) begin
        hold_count[l]++;
        do
          l = (l + 1) % 4;
        while (!lanes[l]);
        offer(next_grant(l, tag));
      end
    end
    grant_valid = 1'b0;
  endtask

  function automatic bit model_settled();
    for (int l = 0; l < 4; l++) begin
      if (lm_qn[l] != 0)
        return 0;
      for (int b = 0; b < 2; b++)
        if (lm_state[l][b] == FILLING)
          return 0;
    end
    return 1;
  endfunction

  task automatic wait_settled();
    int waited;
    waited = 0;
    while (!model_settled()) begin
      next_cycle();
      waited++;
      if (waited > 4 * COMMIT_BOUND)
        abort("bench: the lane model did not settle");
    end
    repeat (4) next_cycle();
  endtask

  task automatic idle_cycles(int n);
    repeat (n) next_cycle();
  endtask

  // Register port
  int acc_req_cycle;
  int acc_ack_cycle;
  realtime acc_req_time;
  realtime acc_ack_time;
  realtime acc_end_time;

  task automatic cfg_next();
    @(posedge clk_cfg);
    #(DRIVE_DELAY);
  endtask

  // With cfg_eager set, a request rises in the cycle in which the last
  // acknowledge was seen low, as the port allows
  bit cfg_eager = 0;

  task automatic cfg_access(input bit write, input int window, input logic [7:0] offset, input int wdata,
                            output logic [31:0] rdata, output bit error);
    int waited;
    if (!cfg_eager)
      cfg_next();
    waited = 0;
    while (cfg_ack !== 1'b0) begin
      cfg_next();
      waited++;
      if (waited > CFG_TIMEOUT)
        abort("register port hung: cfg_ack stays high before a request");
    end
    cfg_write = write;
    cfg_addr = {window[3:0], offset[7:0]};
    cfg_wdata = wdata;
    cfg_req = 1'b1;
    acc_req_cycle = cycle;
    acc_req_time = $realtime;
    waited = 0;
    do begin
      cfg_next();
      waited++;
      if (waited > CFG_TIMEOUT)
        abort($sformatf("register port hung: no cfg_ack for an access (write %0b) to window %0d offset 0x%02h",
                        write, window, offset));
    end while (cfg_ack !== 1'b1);
    rdata = cfg_rdata;
    error = cfg_error;
    acc_ack_cycle = cycle;
    acc_ack_time = $realtime;
    cfg_req = 1'b0;
    waited = 0;
    do begin
      cfg_next();
      waited++;
      if (waited > CFG_TIMEOUT)
        abort("register port hung: cfg_ack stays high after cfg_req fell");
    end while (cfg_ack !== 1'b0);
    acc_end_time = $realtime;
    if (!write && error && rdata !== 32'h0)
      fail($sformatf("refused read of window %0d offset 0x%02h returned 0x%08h", window, offset, rdata));
    if ($isunknown(error) || (!write && $isunknown(rdata)))
      fail($sformatf("unknown cfg_error or cfg_rdata for window %0d offset 0x%02h", window, offset));
  endtask

  // Model effects of a write that completed without error
  function automatic void apply_write(int window, logic [7:0] address, int data);
    int offset;
    offset = int'(address);
    if (window == 0) begin
      if (offset == int'(GREG_DRAIN_TIMEOUT))
        reg_drain = data & 32'hFFFF;
      if (offset == int'(GREG_STROBE_EARLY_COUNT))
        cnt_early = 0;
      if (offset >= int'(GREG_DROP_COUNT0) && offset < int'(GREG_DROP_COUNT0) + 4)
        cnt_drop[offset - int'(GREG_DROP_COUNT0)] = 0;
      if (offset == int'(GREG_DOMAIN_CMD) && data == 2 && dom_on) begin
        dom_on = 0;
        for (int l = 1; l < 4; l++)
          flush_queue(l);
      end
    end else begin
      int l;
      l = window - 1;
      if (offset <= int'(LREG_SCRAMBLING))
        reg_lane[l][offset] = data & LANE_MASK[offset];
      if (offset == int'(LREG_CTRL)) begin
        bit was;
        was = lane_available(l);
        lm_enable[l] = (data & 1) != 0;
        if (was && !lane_available(l))
          flush_queue(l);
        if (!was && lane_available(l)) begin
          lm_ready_early[l] = acc_req_cycle;
          lm_ready_late[l] = acc_ack_cycle;
        end
      end
      if (offset == int'(LREG_LATE_COUNT))
        cnt_late[l] = 0;
      if (offset == int'(LREG_MALFORMED_COUNT))
        cnt_malformed[l] = 0;
      if (offset == int'(LREG_COMMIT_COUNT))
        cnt_commit[l] = 0;
      if (offset == int'(LREG_BIST_CTRL) && (data & 1) != 0) begin
        if (!lane_idle(l))
          fail($sformatf("BIST start accepted on lane %0d, which is not idle", l));
        if (lane_available(l))
          flush_queue(l);
        lm_bist[l] = 1;
      end
    end
  endfunction

  task automatic reg_write_raw(int window, logic [7:0] address, int data, output bit error);
    logic [31:0] rdata;
    int offset;
    offset = int'(address);
    if (window > 0 && (offset == int'(LREG_CTRL) || offset == int'(LREG_BIST_CTRL)))
      lm_unsure[window - 1] = 1;
    if (window == 0 && offset == int'(GREG_DOMAIN_CMD) && data == 2)
      dom_unsure = 1;
    if (window > 0 && offset > 0 && offset <= int'(LREG_SCRAMBLING)) begin
      lm_pending_offset[window - 1] = offset;
      lm_pending_value[window - 1] = data;
    end
    cfg_access(1'b1, window, address, data, rdata, error);
    if (!error)
      apply_write(window, address, data);
    dom_unsure = 0;
    if (window > 0) begin
      lm_unsure[window - 1] = 0;
      lm_pending_offset[window - 1] = -1;
    end
  endtask

  task automatic reg_write(int window, logic [7:0] offset, int data);
    bit error;
    reg_write_raw(window, offset, data, error);
    if (error)
      fail($sformatf("write of window %0d offset 0x%02h refused", window, offset));
  endtask

  task automatic reg_write_refused(int window, logic [7:0] offset, int data, string what);
    bit error;
    reg_write_raw(window, offset, data, error);
    if (!error)
      fail($sformatf("%s: the write was not refused", what));
  endtask

  task automatic reg_read(int window, logic [7:0] offset, output logic [31:0] data);
    bit error;
    cfg_access(1'b0, window, offset, 0, data, error);
    if (error)
      fail($sformatf("read of window %0d offset 0x%02h refused", window, offset));
  endtask

  task automatic reg_expect(int window, logic [7:0] offset, int value, int mask, string what);
    logic [31:0] data;
    reg_read(window, offset, data);
    if ((data & mask) !== (value & mask))
      fail($sformatf("%s reads 0x%08h, expected 0x%08h", what, data & mask, value & mask));
  endtask

  task automatic reg_read_refused(int window, logic [7:0] offset, string what);
    logic [31:0] data;
    bit error;
    cfg_access(1'b0, window, offset, 0, data, error);
    if (!error)
      fail($sformatf("%s: the read was not refused", what));
  endtask

  // Bring-up
  task automatic release_resets();
    started = 0;
    rst_core_n = 1'b0;
    rst_cfg_n = 1'b0;
    model_core_reset();
    repeat (6) @(posedge clk_cfg);
    #0.3;
    rst_core_n = 1'b1;
    rst_cfg_n = 1'b1;
    repeat (6) @(posedge clk_cfg);
    started = 1;
    repeat (4) next_cycle();
  endtask

  task automatic power_up();
    logic [31:0] state;
    int polls;
    reg_write(0, GREG_DOMAIN_CMD, 1);
    polls = 0;
    do begin
      reg_read(0, GREG_DOMAIN_STATE, state);
      polls++;
      if (polls > 100)
        abort($sformatf("partition did not power up, DOMAIN_STATE 0x%02h", state));
    end while (state[2:0] != 3'd2);
    if (state !== DOMAIN_ON)
      fail($sformatf("DOMAIN_STATE reads 0x%02h when on, expected 0x%02h", state, DOMAIN_ON));
    dom_on = 1;
  endtask

  task automatic wait_domain_off(int max_polls);
    logic [31:0] state;
    int polls;
    polls = 0;
    do begin
      reg_read(0, GREG_DOMAIN_STATE, state);
      polls++;
      if (polls > max_polls)
        abort($sformatf("partition did not power down, DOMAIN_STATE 0x%02h", state));
    end while (state[2:0] != 3'd0);
    if (state !== DOMAIN_OFF)
      fail($sformatf("DOMAIN_STATE reads 0x%02h when off, expected 0x%02h", state, DOMAIN_OFF));
    for (int l = 1; l < 4; l++) begin
      if (!lane_idle(l))
        fail($sformatf("partition powered down while lane %0d still held work", l));
      lane_reset(l);
    end
  endtask

  task automatic program_lane(int l, int vector_lane);
    for (int i = 0; i < 5; i++)
      reg_write(l + 1, 8'(i + 1), vec_settings[8*vector_lane + i]);
  endtask

  task automatic bring_up(bit [3:0] lanes);
    logic [31:0] id;
    reg_read(0, GREG_ID, id);
    if (id !== BLOCK_ID)
      fail($sformatf("ID reads 0x%08h", id));
    if (lanes[3:1] != 0 && !dom_on)
      power_up();
    for (int l = 0; l < 4; l++)
      if (lanes[l]) begin
        program_lane(l, l);
        reg_write(l + 1, LREG_CTRL, 1);
      end
  endtask

  // Traffic: lane l streams the set's grants of lane l, one a slot
  task automatic prefill(int first_slot, bit [3:0] lanes);
    for (int i = 0; i < 2; i++)
      for (int l = 0; l < 4; l++)
        if (lanes[l])
          send_grant(next_grant(l, first_slot + i));
    wait_settled();
  endtask

  task automatic traffic(int first_slot, int count, bit [3:0] feed, int feed_last);
    int t0;
    t0 = cycle + 40;
    for (int k = first_slot; k < first_slot + count; k++) begin
      fork
        run_slot(k, t0, 0, SYMBOLS - 1);
        begin
          at_edge(t0 + 24);
          for (int l = 0; l < 4; l++)
            if (feed[l] && k + 2 <= feed_last)
              send_grant(next_grant(l, k + 2));
        end
      join
      t0 += SLOT_CYCLES;
    end
    at_edge(t0);
  endtask

  // Closes the bursts still open
  task automatic drain_bursts();
    idle_cycles(48);
    for (int l = 0; l < 4; l++) begin
      if (pend[l].on) begin
        close_burst(l);
        cur[l] = pend[l];
        pend[l].on = 0;
      end
      close_burst(l);
    end
  endtask

  function automatic int saturated(int count);
    return count > 32'hFFFF ? 32'hFFFF : count;
  endfunction

  task automatic check_counters(bit [3:0] lanes);
    reg_expect(0, GREG_STROBE_EARLY_COUNT, saturated(cnt_early), 32'hFFFF, "STROBE_EARLY_COUNT");
    for (int l = 0; l < 4; l++) begin
      reg_expect(0, GREG_DROP_COUNT0 + 8'(l), saturated(cnt_drop[l]), 32'hFFFF, $sformatf("DROP_COUNT of lane %0d", l));
      if (!lanes[l])
        continue;
      reg_expect(l + 1, LREG_LATE_COUNT, saturated(cnt_late[l]), 32'hFFFF, $sformatf("LATE_COUNT of lane %0d", l));
      reg_expect(l + 1, LREG_MALFORMED_COUNT, saturated(cnt_malformed[l]), 32'hFFFF,
                 $sformatf("MALFORMED_COUNT of lane %0d", l));
      reg_expect(l + 1, LREG_COMMIT_COUNT, saturated(cnt_commit[l]), 32'hFFFF,
                 $sformatf("COMMIT_COUNT of lane %0d", l));
      reg_expect(l + 1, LREG_STATUS, 0, 32'h1, $sformatf("STATUS mismatch bit of lane %0d", l));
    end
  endtask

  task automatic check_settings(bit [3:0] lanes);
    reg_expect(0, GREG_DRAIN_TIMEOUT, reg_drain, 32'hFFFF, "DRAIN_TIMEOUT");
    for (int l = 0; l < 4; l++)
      if (lanes[l])
        for (int i = 0; i < 6; i++)
          reg_expect(l + 1, 8'(i), reg_lane[l][i], LANE_MASK[i], $sformatf("lane %0d register 0x%02h", l, i));
  endtask

  task automatic check_idle_status(bit [3:0] lanes);
    logic [31:0] status;
    reg_read(0, GREG_LANE_STATUS, status);
    for (int l = 0; l < 4; l++) begin
      if (status[l] !== lane_available(l))
        fail($sformatf("LANE_STATUS available bit of lane %0d reads %0b", l, status[l]));
      if ((l == 0 || dom_on) && lane_idle(l) && status[4+l] !== 1'b1)
        fail($sformatf("LANE_STATUS idle bit of lane %0d reads 0 on an idle lane", l));
      if (l != 0 && !dom_on && status[4+l] !== 1'b0)
        fail($sformatf("LANE_STATUS idle bit of lane %0d reads 1 while the partition is off", l));
      if (status[8+2*l +: 2] !== 2'(lm_qn[l]))
        fail($sformatf("LANE_STATUS queue occupancy of lane %0d reads %0d", l, status[8+2*l +: 2]));
    end
  endtask

  function automatic int max_int(int a, int b);
    return a > b ? a : b;
  endfunction

  // Runs
  task automatic test_workload();
    int commit_max;
    logic [31:0] value;
    load_vectors("workload");
    bring_up(4'hF);
    prefill(3, 4'hF);
    traffic(3, lane_vec_count[0], 4'hF, 3 + lane_vec_count[0] - 1);
    drain_bursts();
    for (int l = 0; l < 4; l++)
      if (streamed[l] != lane_vec_count[l])
        fail($sformatf("lane %0d streamed %0d grants, expected %0d", l, streamed[l], lane_vec_count[l]));
    check_counters(4'hF);
    commit_max = 0;
    for (int l = 0; l < 4; l++) begin
      reg_read(l + 1, LREG_MAX_COMMIT_CYCLES, value);
      if (value > COMMIT_BOUND || value < FULL_BAND_MIN)
        fail($sformatf("MAX_COMMIT_CYCLES of lane %0d reads %0d, outside %0d to %0d",
                       l, value, FULL_BAND_MIN, COMMIT_BOUND));
      commit_max = max_int(commit_max, value);
    end
    if (latency_min != latency_max)
      fail($sformatf("strobe latency differs between buses and lanes: %0d to %0d", latency_min, latency_max));
    if (latency_max > STROBE_LATENCY || latency_max < 0)
      fail($sformatf("strobe latency %0d cycles", latency_max));
    for (int l = 0; l < 4; l++)
      if (header_swaps[l] == 0)
        fail($sformatf("bench: lane %0d had no bank swap with new header words", l));
    $display("FIGURE commit_cycles %0d", commit_max);
    $display("FIGURE strobe_latency_cycles %0d", latency_max);
  endtask

  task automatic test_basic(string set);
    int slots;
    load_vectors(set);
    bring_up(4'hF);
    prefill(3, 4'hF);
    slots = 0;
    for (int l = 0; l < 4; l++)
      slots = max_int(slots, lane_vec_count[l]);
    traffic(3, slots, 4'hF, 3 + slots - 1);
    drain_bursts();
    for (int l = 0; l < 4; l++) begin
      int expected;
      expected = 0;
      for (int i = 0; i < lane_vec_count[l]; i++)
        if (!vec_info[4*lane_vec[l][i]][0])
          expected++;
      if (streamed[l] != expected)
        fail($sformatf("lane %0d streamed %0d grants, expected %0d", l, streamed[l], expected));
    end
    check_counters(4'hF);
    check_settings(4'hF);
  endtask

  // Power-down with work in flight, power-up with grants on the link
  task automatic test_power();
    int base;
    logic [31:0] value;
    bit error;
    bit on_seen;
    int compared_at_power_up [4];
    int swaps_at_power_up [4];
    load_vectors("workload");
    bring_up(4'hF);
    reg_expect(3, LREG_SCRAMBLING, reg_lane[2][5], 32'h3FF, "lane 2 SCRAMBLING before power-down");
    prefill(3, 4'hF);
    traffic(3, 2, 4'hF, 6);
    base = cycle + 40;
    hold_stop = 0;
    fork
      begin
        for (int k = 5; k <= 8; k++) begin
          int t0;
          t0 = base + (k - 5) * SLOT_CYCLES;
          fork
            run_slot(k, t0, 0, SYMBOLS - 1);
            begin
              at_edge(t0 + 24);
              send_grant(next_grant(0, k + 2));
              if (k == 5) begin
                for (int l = 1; l < 4; l++)
                  send_grant(next_grant(l, k + 2));
                send_grant(next_grant(1, k + 3));
              end
              if (k == 6)
                send_grant(next_grant(1, k + 2));
              if (k == 8) begin
                at_edge(t0 + 40);
                hold_grants(4'b1110, 12);
              end
            end
          join
        end
      end
      begin
        at_edge(base + 60);
        reg_write(0, GREG_DOMAIN_CMD, 2);
        do begin
          cfg_access(1'b0, 3, LREG_SCRAMBLING, 0, value, error);
          if (!error)
            fail("lane 2 read answered while the partition is not on");
          reg_read(0, GREG_DOMAIN_STATE, value);
          if (cycle > base + 3 * SLOT_CYCLES)
            abort($sformatf("partition did not power down, DOMAIN_STATE 0x%02h", value));
        end while (value[2:0] != 3'd0);
        if (value !== DOMAIN_OFF)
          fail($sformatf("DOMAIN_STATE reads 0x%02h when off", value));
        for (int l = 1; l < 4; l++) begin
          if (!lane_idle(l))
            fail($sformatf("partition powered down while lane %0d still held work", l));
          lane_reset(l);
        end
        at_edge(base + 3 * SLOT_CYCLES + 60);
        reg_write(0, GREG_DOMAIN_CMD, 1);
        on_seen = 0;
        while (!on_seen) begin
          cfg_access(1'b0, 3, LREG_SCRAMBLING, 0, value, error);
          if (!error && value !== 32'h0)
            fail($sformatf("lane 2 SCRAMBLING reads 0x%03h during power-up", value));
          reg_read(0, GREG_DOMAIN_STATE, value);
          on_seen = value[2:0] == 3'd2;
          if (cycle > base + 4 * SLOT_CYCLES - 100)
            abort($sformatf("partition did not power up, DOMAIN_STATE 0x%02h", value));
        end
        if (value !== DOMAIN_ON)
          fail($sformatf("DOMAIN_STATE reads 0x%02h when on", value));
        dom_on = 1;
        compared_at_power_up = header_compared;
        swaps_at_power_up = header_swaps;
        reg_expect(3, LREG_SCRAMBLING, 0, 32'h3FF, "lane 2 SCRAMBLING after power-up");
        idle_cycles(20);
        hold_stop = 1;
      end
    join
    for (int l = 1; l < 4; l++)
      if (hold_count[l] == 0)
        fail($sformatf("no lane %0d grant was taken during power-up", l));
    check_settings(4'hF);
    check_counters(4'hF);
    for (int l = 1; l < 4; l++) begin
      program_lane(l, l);
      reg_write(l + 1, LREG_CTRL, 1);
    end
    traffic(9, 5, 4'hF, 13);
    drain_bursts();
    check_counters(4'hF);

    // Header words of lanes 1 to 3 after power-up
    for (int l = 1; l < 4; l++) begin
      if (header_compared[l] == compared_at_power_up[l])
        fail($sformatf("bench: lane %0d compared no header word after power-up", l));
      if (header_swaps[l] == swaps_at_power_up[l])
        fail($sformatf("bench: lane %0d had no bank swap with new header words after power-up", l));
    end
    $display("header words compared after power-up: lane 1 %0d, lane 2 %0d, lane 3 %0d",
             header_compared[1] - compared_at_power_up[1], header_compared[2] - compared_at_power_up[2],
             header_compared[3] - compared_at_power_up[3]);
    drain_by_timeout();
  endtask

  // Power-down while lanes 1 to 3 still hold their active banks, so only the
  // drain timeout can end the drain
  localparam int DRAIN_SHORT = 300;

  task automatic drain_by_timeout();
    logic [31:0] value;
    int command_req;
    int command_ack;
    bit off;
    reg_write(0, GREG_DRAIN_TIMEOUT, DRAIN_SHORT);
    for (int l = 1; l < 4; l++)
      if (lane_idle(l))
        fail($sformatf("bench: lane %0d is idle before the power-down, so the drain need not time out", l));
    reg_write(0, GREG_DOMAIN_CMD, 2);
    command_req = acc_req_cycle;
    command_ack = acc_ack_cycle;
    off = 0;
    while (!off) begin
      reg_read(0, GREG_DOMAIN_STATE, value);
      case (value[2:0])
        3'd3:
          if (acc_req_cycle > command_ack + DRAIN_SHORT + 1)
            fail($sformatf("DOMAIN_STATE reads drain %0d cycles after the power-down command, with DRAIN_TIMEOUT %0d",
                           acc_req_cycle - command_ack, DRAIN_SHORT));
        3'd4: ;
        3'd0: begin
          off = 1;
          if (acc_ack_cycle < command_req + DRAIN_SHORT)
            fail($sformatf("partition off %0d cycles after the power-down command, before DRAIN_TIMEOUT (%0d) ran out",
                           acc_ack_cycle - command_req, DRAIN_SHORT));
        end
        default: fail($sformatf("DOMAIN_STATE reads 0x%02h during a power-down", value));
      endcase
      if (!off && cycle > command_ack + DRAIN_SHORT + 200)
        abort($sformatf("partition did not power down after the drain timeout, DOMAIN_STATE 0x%02h", value));
    end
    if (value !== DOMAIN_OFF)
      fail($sformatf("DOMAIN_STATE reads 0x%02h when off", value));
    for (int l = 1; l < 4; l++)
      lane_reset(l);
    check_idle_status(4'hF);
    check_settings(4'h1);
    check_counters(4'h1);
  endtask

  // Memory BIST on every lane, refused while a lane has work
  task automatic test_bist();
    string fault;
    int fault_lane;
    int fault_macro;
    bit faulty;
    logic [31:0] value;
    faulty = $value$plusargs("sram_fault=%s", fault);
    fault_lane = -1;
    fault_macro = -1;
    if (faulty && !($value$plusargs("fault_lane=%d", fault_lane) && $value$plusargs("fault_macro=%d", fault_macro)))
      abort("+sram_fault needs +fault_lane and +fault_macro");
    load_vectors("workload");
    bring_up(4'hF);
    if (!faulty) begin
      int t0;
      prefill(3, 4'hF);
      t0 = cycle + 40;
      fork
        traffic(3, 2, 4'hF, 5);
        begin
          at_edge(t0 + 3 * STROBE_SPACING + 12);
          reg_write_refused(1, LREG_BIST_CTRL, 1, "BIST start on lane 0 during a burst");
          at_edge(t0 + SLOT_CYCLES + 60);
          reg_write_refused(2, LREG_BIST_CTRL, 1, "BIST start on lane 1 during a commit");
          reg_expect(2, LREG_BIST_CTRL, 0, 32'h1, "lane 1 BIST_CTRL after a refused start");
        end
      join
      traffic(5, 2, 4'h0, 0);
    end
    check_idle_status(4'hF);
    for (int l = 0; l < 4; l++)
      reg_write(l + 1, LREG_BIST_CTRL, 1);
    reg_expect(1, LREG_BIST_CTRL, 1, 32'h1, "lane 0 BIST_CTRL running bit");
    reg_write_refused(1, LREG_BIST_CTRL, 1, "BIST start on lane 0 while BIST runs");
    check_idle_status(4'hF);
    for (int l = 0; l < 4; l++)
      send_grant(next_grant(l, 9));
    begin
      int t0;
      t0 = cycle + 40;
      run_slot(8, t0, 0, 3);
    end
    for (int l = 0; l < 4; l++) begin
      int polls;
      polls = 0;
      do begin
        reg_read(l + 1, LREG_BIST_CTRL, value);
        polls++;
        if (polls > 400)
          abort($sformatf("BIST of lane %0d did not finish, BIST_CTRL 0x%02h", l, value));
      end while (value[1:0] != 2'b10);
      lm_bist[l] = 0;
      lm_ready_early[l] = cycle;
      lm_ready_late[l] = cycle;
      reg_read(l + 1, LREG_BIST_RESULT, value);
      if (value[8:0] !== 9'(BIST_DONE | ((l == fault_lane) ? (1 << fault_macro) : 0)))
        fail($sformatf("BIST_RESULT of lane %0d reads 0x%03h, expected 0x%03h", l, value[8:0],
                       BIST_DONE | ((l == fault_lane) ? (1 << fault_macro) : 0)));
    end
    check_idle_status(4'hF);
    check_counters(4'hF);
    if (!faulty) begin
      prefill(10, 4'hF);
      traffic(10, 2, 4'hF, 11);
      drain_bursts();
      check_counters(4'hF);
    end
  endtask

  // Core reset in mid-traffic with grant_valid held through it
  task automatic test_reset_core();
    int t0;
    logic [31:0] value;
    bit error;
    load_vectors("workload");
    bring_up(4'hF);
    prefill(3, 4'hF);
    traffic(3, 2, 4'hF, 6);
    t0 = cycle + 40;
    hold_stop = 0;
    fork
      run_slot(5, t0, 0, 5);
      begin
        realtime released;
        at_edge(t0 + 5 * STROBE_SPACING + 13);
        #0.23;
        rst_core_n = 1'b0;
        fork
          hold_grants(4'hF, 9);
          begin
            cfg_access(1'b0, 0, GREG_ID, 0, value, error);
            if (!error)
              fail("register read answered without cfg_error while the core is in reset");
          end
          begin
            at_edge(t0 + 5 * STROBE_SPACING + 220);
            #0.31;
            rst_core_n = 1'b1;
            released = $realtime;
          end
        join_any
        wait (rst_core_n === 1'b1);
        if (acc_ack_time > released)
          $display("note: a read issued during the core reset was answered only after the reset ended");
        cfg_access(1'b0, 0, GREG_ID, 0, value, error);
        if (!error && value !== BLOCK_ID)
          fail($sformatf("ID read right after the core reset returned 0x%08h", value));
        reg_expect(0, GREG_ID, BLOCK_ID, 32'hFFFFFFFF, "ID after the core reset");
        idle_cycles(40);
        hold_stop = 1;
      end
    join
    if (handshakes_in_reset > 2)
      fail($sformatf("%0d grants taken after the core reset was asserted", handshakes_in_reset));
    for (int l = 0; l < 4; l++)
      if (link_count[l] == 0)
        fail($sformatf("no lane %0d grant taken after the core reset", l));
    reg_expect(0, GREG_DOMAIN_STATE, DOMAIN_OFF, 32'hFF, "DOMAIN_STATE after the core reset");
    check_settings(4'h1);
    check_counters(4'h1);
    check_idle_status(4'hF);
    bring_up(4'hF);
    prefill(12, 4'hF);
    traffic(12, 3, 4'hF, 14);
    drain_bursts();
    check_counters(4'hF);
    for (int l = 0; l < 4; l++)
      if (link_count[l] != streamed[l] + cnt_drop[l] + cnt_malformed[l])
        fail($sformatf("lane %0d: %0d grants taken on the link, %0d streamed, %0d dropped, %0d malformed",
                       l, link_count[l], streamed[l], cnt_drop[l], cnt_malformed[l]));
  endtask

  // Register port reset in mid-traffic
  task automatic test_reset_cfg();
    int t0;
    logic [31:0] value;
    bit error;
    load_vectors("workload");
    bring_up(4'hF);
    prefill(3, 4'hF);
    traffic(3, 2, 4'hF, 6);
    t0 = cycle + 40;
    fork
      traffic(5, 3, 4'hF, 7);
      begin
        at_edge(t0 + 40);
        fork
          cfg_access(1'b0, 1, LREG_SCRAMBLING, 0, value, error);
          begin
            #(2.5 * 2 + 0.4);
            rst_cfg_n = 1'b0;
            #(2.5 * 6);
            rst_cfg_n = 1'b1;
          end
        join
        if (!error && value !== reg_lane[0][5])
          fail($sformatf("lane 0 SCRAMBLING read across a port reset returned 0x%03h", value));
        cfg_access(1'b1, 0, GREG_DRAIN_TIMEOUT, 32'h1234, value, error);
        if (!error)
          apply_write(0, GREG_DRAIN_TIMEOUT, 32'h1234);
        reg_expect(0, GREG_DRAIN_TIMEOUT, reg_drain, 32'hFFFF, "DRAIN_TIMEOUT after the port reset");
      end
    join
    drain_bursts();
    check_settings(4'hF);
    check_counters(4'hF);
  endtask

  // Resets of either side swept across the phases of a read and a write
  int sweep_points = 0;

  task automatic sweep_point(bit core, bit write, realtime offset, realtime width, int index);
    logic [31:0] preset;
    logic [31:0] wvalue;
    logic [31:0] rdata;
    logic [31:0] final_value;
    bit error;
    realtime tq;
    realtime r0;
    realtime r1;
    string kind;
    string name;
    string operation;
    string side;
    preset = 32'h1000 + index;
    wvalue = 32'h8000 + index;
    reg_write(0, GREG_DRAIN_TIMEOUT, preset);
    cfg_next();
    tq = $realtime + 8 * 2.5;
    r0 = tq + offset;
    r1 = r0 + width;
    fork
      begin
        repeat (7) cfg_next();
        cfg_access(write, 0, GREG_DRAIN_TIMEOUT, wvalue, rdata, error);
      end
      begin
        #(8 * 2.5 + offset);
        if (core)
          rst_core_n = 1'b0;
        else
          rst_cfg_n = 1'b0;
        #(width);
        rst_core_n = 1'b1;
        rst_cfg_n = 1'b1;
      end
    join
    if (acc_req_time > tq + 0.001 || acc_req_time < tq - 0.001)
      fail($sformatf("bench: request rose at %0t, planned %0t", acc_req_time, tq));
    if (core)
      idle_cycles(12);
    else
      repeat (8) cfg_next();
    operation = write ? "write" : "read";
    side = core ? "core" : "port";
    name = $sformatf("%s of DRAIN_TIMEOUT with a %s reset %0.3f ns from the request, %0.3f ns long",
                     operation, side, offset, width);
    if (r1 <= tq - (core ? 5.1 : 8.6))
      kind = "before";
    else if (r0 >= acc_ack_time)
      kind = "after";
    else if (r1 > tq && r0 < tq + (core ? 4.0 : 0.0))
      kind = "refused";
    else if (r1 <= tq)
      kind = "ending";
    else
      kind = "during";
    if (kind == "refused" && !error)
      fail($sformatf("%s: completed without cfg_error", name));
    if ((kind == "before" || kind == "after") && error)
      fail($sformatf("%s: refused", name));
    if (!write && !error) begin
      logic [31:0] allowed;
      allowed = (core && (kind == "before" || kind == "ending")) ? DRAIN_RESET : preset;
      if (rdata !== allowed)
        fail($sformatf("%s: returned 0x%04h, expected 0x%04h", name, rdata, allowed));
    end
    reg_read(0, GREG_DRAIN_TIMEOUT, final_value);
    if (write) begin
      logic [31:0] expected;
      if (core)
        expected = (kind == "before" || (kind == "ending" && !error)) ? wvalue : DRAIN_RESET;
      else
        expected = error ? preset : wvalue;
      if (!core && error && kind == "during" && final_value === wvalue)
        $display("note: %s was refused but performed", name);
      else if (final_value !== expected)
        fail($sformatf("%s: DRAIN_TIMEOUT reads 0x%04h after it, expected 0x%04h (%s, cfg_error %0b)", name,
                       final_value, expected, kind, error));
    end else if (final_value !== (core ? DRAIN_RESET : preset))
      fail($sformatf("%s: DRAIN_TIMEOUT reads 0x%04h after it", name, final_value));
    reg_drain = final_value & 32'hFFFF;
    reg_expect(0, GREG_ID, BLOCK_ID, 32'hFFFFFFFF, "ID after a reset sweep point");
    sweep_points++;
    if (sweep_points % 16 == 0)
      check_settings(4'h1);
  endtask

  task automatic test_port_reset();
    reg_write(1, LREG_SCRAMBLING, 32'h155);
    for (int side = 0; side < 2; side++)
      for (int operation = 0; operation < 2; operation++)
        for (int step = 0; step < 54; step++) begin
          realtime width;
          width = (side == 1) ? ((step % 2 == 1) ? 9.1 : 2.1) : 5.3;
          sweep_point(side == 1, operation == 1, -14.0 + 0.111 + 0.9 * step, width, step);
        end
    check_settings(4'h1);
  endtask

  // Slot rules: a late grant, the tag wrap, passed and future tags, early strobes
  task automatic strobe_pair(int e, int slot, int symbol);
    at_edge(e);
    strobe_valid = 1'b1;
    strobe_slot = slot[3:0];
    strobe_symbol = symbol[3:0];
    next_cycle();
    next_cycle();
    strobe_valid = 1'b0;
  endtask

  task automatic feed(bit [3:0] lanes, int tag);
    for (int l = 0; l < 4; l++)
      if (lanes[l])
        send_grant(next_grant(l, tag));
  endtask

  task automatic test_slots();
    int known;
    int t0;
    logic [31:0] value;
    load_vectors("workload");
    lane_vec_count[0] = 1;
    bring_up(4'hF);
    reg_write(1, LREG_MAX_COMMIT_CYCLES, 0);
    prefill(12, 4'hF);
    reg_read(1, LREG_MAX_COMMIT_CYCLES, value);
    known = value;
    if (known < FULL_BAND_MIN || known > COMMIT_BOUND)
      abort($sformatf("MAX_COMMIT_CYCLES of lane 0 reads %0d", known));
    lm_known_commit[0] = known;
    t0 = cycle + 40;
    for (int k = 12; k <= 22; k++) begin
      fork
        if (k == 17) begin
          run_slot(k, t0, 0, 5);
          strobe_pair(t0 + 5 * STROBE_SPACING + 31, k, 6);
          run_slot(k, t0, 7, SYMBOLS - 1);
        end else if (k == 18) begin
          run_slot(k, t0, 0, SYMBOLS - 1);
          strobe_at(t0 + 13 * STROBE_SPACING + 31, k + 1, 0);
        end else if (k == 19)
          run_slot(k, t0, 1, SYMBOLS - 1);
        else
          run_slot(k, t0, 0, SYMBOLS - 1);
        begin
          at_edge(t0 + 24);
          case (k)
            12: feed(4'b1110, k + 2);
            13: begin
              feed(4'b1110, k + 2);
              send_grant_at(next_grant(0, 14), t0 + SLOT_CYCLES - known + 130);
              send_grant(next_grant(0, 15));
            end
            14, 15, 16, 17: feed(4'hF, k + 2);
            20: feed(4'hF, 21);
            21: feed(4'b0001, 13);
            22: feed(4'b0001, 15);
            default: ;
          endcase
        end
      join
      t0 += SLOT_CYCLES;
    end
    for (int k = 23; k <= 28; k++) begin
      strobe_at(t0, k, 0);
      t0 += STROBE_SPACING;
    end
    run_slot(29, t0, 0, SYMBOLS - 1);
    run_slot(30, t0 + SLOT_CYCLES, 0, 0);
    drain_bursts();
    if (cnt_late[0] != 3 || cnt_early != 2)
      fail($sformatf("bench: lane 0 model counts %0d late grants and %0d early strobes", cnt_late[0], cnt_early));
    for (int l = 0; l < 4; l++)
      if (streamed[l] != 8)
        fail($sformatf("lane %0d streamed %0d grants, expected 8", l, streamed[l]));
    check_counters(4'hF);
    saturate_counters();
  endtask

  // A strobe in every cycle and a grant for the disabled lane 0 in every
  // cycle, until STROBE_EARLY_COUNT and DROP_COUNT of lane 0 pass 0xFFFF
  task automatic saturate_counters();
    int quiet_slot;
    reg_write(0, GREG_STROBE_EARLY_COUNT, 0);
    reg_write(0, GREG_DROP_COUNT0, 0);
    reg_write(1, LREG_CTRL, 0);

    // The strobes name a slot that no lane streams
    quiet_slot = -1;
    for (int s = 0; s < 16 && quiet_slot < 0; s++) begin
      quiet_slot = s;
      for (int l = 0; l < 4; l++)
        for (int b = 0; b < 2; b++)
          if (lm_state[l][b] == ACTIVE && lm_tag[l][b] == s)
            quiet_slot = -1;
    end

    next_cycle();
    offer(next_grant(0, 0));
    strobe_valid = 1'b1;
    strobe_slot = quiet_slot[3:0];
    strobe_symbol = 4'd1;
    while (cnt_early < 32'hFFFF + 64 || cnt_drop[0] < 32'hFFFF + 64)
      next_cycle();
    strobe_valid = 1'b0;
    grant_valid = 1'b0;
    drain_bursts();
    check_counters(4'hF);
    reg_write(1, LREG_CTRL, 1);
    reg_write(0, GREG_STROBE_EARLY_COUNT, 0);
    reg_write(0, GREG_DROP_COUNT0, 0);
    check_counters(4'hF);
  endtask

  // Settings writes against a grant being computed, queue overflow, counter clear
  realtime phase_ref;

  function automatic realtime core_phase();
    return core_edge_time + period_ns - $realtime;
  endfunction

  task automatic wait_phase();
    int searched;
    searched = 0;
    do begin
      cfg_next();
      searched++;
      if (searched > 2000)
        abort("bench: no register port edge at the reference phase");
    end while (core_phase() > phase_ref + 0.01 || core_phase() < phase_ref - 0.01);
  endtask

  // Write at the reference phase, with a grant sampled on the link at the
  // request's cycle plus offset
  task automatic timed_write(logic [7:0] offset, int data, int bid, int at);
    bit error;
    wait_phase();
    fork
      reg_write_raw(1, offset, data, error);
      begin
        wait (cfg_req === 1'b1);
        send_grant_at(bid, acc_req_cycle + at);
      end
    join
    if (error)
      fail($sformatf("timed write of lane 0 offset 0x%02h refused", offset));
  endtask

  task automatic test_settings();
    int t0;
    int slot;
    int bid;
    int first_one;
    int old_nid;
    int new_nid;
    int first_new;
    logic [31:0] value;
    load_vectors("workload");
    bring_up(4'hF);

    // Settings writes while lane 0 computes a grant
    slot = 3;
    bid = next_grant(0, slot);
    send_grant(bid);
    t0 = grant_accept_cycle + INGRESS_LATENCY;
    at_edge(t0 + 30);
    reg_write(1, LREG_PDSCH, vec_settings[8 + 0]);
    reg_write(1, LREG_PTRS, vec_settings[8 + 1]);
    reg_write(1, LREG_PTRS_NRB, vec_settings[8 + 2]);
    reg_write(1, LREG_LBRM, vec_settings[8 + 3]);
    if (cycle > t0 + 150)
      fail("bench: settings writes ran past cycle 150 of the grant");
    at_edge(t0 + 292);
    reg_write(1, LREG_SCRAMBLING, vec_settings[8 + 4] ^ 32'h155);
    wait_settled();
    send_grant(make_grant(lane_vec[1][0], 0, slot + 1));
    wait_settled();
    t0 = cycle + 40;
    run_slot(slot, t0, 0, SYMBOLS - 1);
    run_slot(slot + 1, t0 + SLOT_CYCLES, 0, SYMBOLS - 1);
    run_slot(slot + 2, t0 + 2 * SLOT_CYCLES, 0, 0);
    drain_bursts();
    if (streamed[0] != 2)
      fail($sformatf("lane 0 streamed %0d of the 2 grants around the settings writes", streamed[0]));
    program_lane(0, 0);

    // Queues: a burst for lane 2, then three back-to-back grants for lane 1
    slot = 6;
    prefill(slot, 4'hF);
    t0 = cycle + 40;
    for (int k = slot; k < slot + 6; k++) begin
      fork
        run_slot(k, t0, 0, SYMBOLS - 1);
        begin
          at_edge(t0 + 24);
          case (k - slot)
            0: begin
              feed(4'hF, k + 2);
              at_edge(t0 + 40);
              send_grant(next_grant(2, k + 3));
              send_grant(next_grant(0, k + 3));
              send_grant(next_grant(2, k + 4));
              send_grant(next_grant(1, k + 3));
              send_grant(next_grant(2, k + 5));
              send_grant(next_grant(3, k + 3));
              send_grant(next_grant(2, k + 6));
              send_grant(next_grant(2, k + 7));
              send_grant(next_grant(2, k + 8));
            end
            2: begin
              feed(4'b1101, k + 2);
              at_edge(t0 + 40);
              for (int i = 0; i < 3; i++) begin
                offer(next_grant(1, k + 2 + i));
                if (grant_ready !== 1'b1)
                  fail("grant_ready low during three back-to-back grants");
                next_cycle();
              end
              grant_valid = 1'b0;
            end
            3: feed(4'b1101, k + 2);
            4: feed(4'hF, k + 2);
            default: ;
          endcase
        end
      join
      t0 += SLOT_CYCLES;
    end
    run_slot(slot + 6, t0, 0, SYMBOLS - 1);
    run_slot(slot + 7, t0 + SLOT_CYCLES, 0, 0);
    drain_bursts();
    if (cnt_drop[2] != 5 || cnt_drop[1] != 1)
      fail($sformatf("bench: the model dropped %0d lane 2 and %0d lane 1 grants", cnt_drop[2], cnt_drop[1]));
    check_counters(4'hF);

    // Counter clear against a malformed grant, at a fixed phase of the two clocks
    cfg_next();
    phase_ref = core_phase();
    first_one = -1;
    for (int i = 0; i < 12; i++) begin
      int outcome;
      timed_write(LREG_MALFORMED_COUNT, 0, make_malformed(0, 0), 1 + i);
      idle_cycles(8);
      reg_read(1, LREG_MALFORMED_COUNT, value);
      outcome = value;
      cnt_malformed[0] = outcome;
      if (outcome > 1)
        fail($sformatf("MALFORMED_COUNT reads %0d after a clear and one malformed grant", outcome));
      if (outcome == 1 && first_one < 0)
        first_one = i;
      if (outcome == 0 && first_one >= 0)
        fail("MALFORMED_COUNT clear and increment do not order consistently");
    end
    if (first_one <= 0)
      fail($sformatf("no clear landed inside the swept window (first count of 1 at step %0d)", first_one));
    else
      $display("counter clear lands with a grant sampled %0d cycles after the request", 1 + first_one);

    // The same timing with a SCRAMBLING write. Each grant must use exactly the
    // old or the new value, old before the boundary and new after it.
    old_nid = reg_lane[0][5];
    new_nid = old_nid ^ 32'h2AA;
    slot = 14;
    first_new = -1;
    for (int at = 1; at <= first_one + 4; at++) begin
      bid = next_grant(0, slot);
      timed_write(LREG_SCRAMBLING, new_nid, bid, at);
      wait_settled();
      t0 = cycle + 40;
      run_slot(slot, t0, 0, 1);
      run_slot(slot + 1, t0 + 2 * STROBE_SPACING, 0, 0);
      drain_bursts();
      if (seen_nid[0] == new_nid && first_new < 0)
        first_new = at;
      if (seen_nid[0] == old_nid && first_new >= 0)
        fail("SCRAMBLING write and grant snapshot do not order consistently");
      reg_write(1, LREG_SCRAMBLING, old_nid);
      slot += 2;
    end
    if (first_new <= 1)
      fail($sformatf("no SCRAMBLING write landed inside the swept window (first new value at step %0d)", first_new));
    else
      $display("a SCRAMBLING write reaches a grant sampled %0d or more cycles after the request", first_new);
    check_counters(4'hF);
    check_settings(4'hF);
  endtask

  // Every row of the MCS tables on every lane and every TBS table entry. The
  // set holds the grants of each table under its own settings, and each lane
  // takes the settings and grants of every lane of the set in turn.
  task automatic test_tables();
    int slot;
    int slots;
    int valid;
    int bid;
    int t0;
    logic [31:0] value;
    load_vectors("tables");
    bring_up(4'hF);
    slots = lane_vec_count[0];
    slot = 3;
    for (int turn = 0; turn < 4; turn++) begin
      for (int l = 0; l < 4; l++) begin
        lane_source[l] = (l + turn) % 4;
        lane_vec_next[l] = 0;
        if (lane_vec_count[lane_source[l]] != slots)
          abort("bench: the lanes of the tables set hold different numbers of grants");
        if (turn > 0)
          program_lane(l, lane_source[l]);
      end
      prefill(slot, 4'hF);
      traffic(slot, slots, 4'hF, slot + slots - 1);
      slot += slots;
      run_slot(slot, cycle + 4, 0, 0);
      slot++;
      drain_bursts();
    end
    valid = 0;
    for (int v = 0; v < vec_count; v++)
      if (!vec_info[4*v][0])
        valid++;
    for (int l = 0; l < 4; l++) begin
      if (streamed[l] != valid)
        fail($sformatf("lane %0d streamed %0d grants, expected %0d", l, streamed[l], valid));
      if (cnt_commit[l] < 128)
        fail($sformatf("bench: lane %0d commits only %0d grants, so bit 7 of COMMIT_COUNT stays 0", l,
                       cnt_commit[l]));
    end
    check_counters(4'hF);

    // MCS table 3 is reserved, so every grant is malformed
    for (int l = 0; l < 4; l++) begin
      reg_write(l + 1, LREG_PDSCH, reg_lane[l][1] | 32'h3);
      for (int i = 0; i < 2; i++) begin
        bid = make_grant(first_valid(lane_source[l]), l, slot);
        bg_malformed[bid] = 1'b1;
        send_grant(bid);
      end
    end
    wait_settled();
    for (int l = 0; l < 4; l++)
      reg_write(l + 1, LREG_PDSCH, vec_settings[8*lane_source[l]]);
    check_counters(4'hF);

    // A grant committed after its slot started is late at the next slot start
    for (int l = 0; l < 4; l++)
      send_grant(make_grant(first_valid(lane_source[l]), l, slot - 1));
    wait_settled();
    run_slot(slot, cycle + 4, 0, 0);
    slot++;
    drain_bursts();
    check_counters(4'hF);

    // Counter clears, then one more grant a lane
    // COMMIT_COUNT is cleared last and the lane is not accessed again until its
    // grant has committed. A lane that kept repeating its last write would stop
    // at its next access, and the count would look right.
    for (int l = 0; l < 4; l++) begin
      reg_write(l + 1, LREG_LATE_COUNT, 0);
      reg_write(l + 1, LREG_MAX_COMMIT_CYCLES, 0);
      reg_expect(l + 1, LREG_MAX_COMMIT_CYCLES, 0, 32'hFFFF, $sformatf("MAX_COMMIT_CYCLES of lane %0d after a clear", l));
      reg_write(l + 1, LREG_COMMIT_COUNT, 0);
      send_grant(make_grant(first_valid(lane_source[l]), l, slot));
    end
    wait_settled();
    for (int l = 0; l < 4; l++)
      if (cnt_commit[l] != 1)
        fail($sformatf("bench: lane %0d model counts %0d commits since the clear", l, cnt_commit[l]));
    check_counters(4'hF);
    for (int l = 0; l < 4; l++) begin
      reg_read(l + 1, LREG_MAX_COMMIT_CYCLES, value);
      if (value == 0 || value > COMMIT_BOUND)
        fail($sformatf("MAX_COMMIT_CYCLES of lane %0d reads %0d after one commit", l, value));
    end

    // Settings writes while a bank waits for its slot
    for (int l = 0; l < 4; l++) begin
      int original;
      reg_read(l + 1, LREG_STATUS, value);
      if (value[1] !== 1'b0 || (value[3:2] !== 2'(COMMITTED) && value[5:4] !== 2'(COMMITTED)))
        fail($sformatf("STATUS of lane %0d reads 0x%02h while it holds a committed bank", l, value[7:0]));
      original = reg_lane[l][3];
      reg_write(l + 1, LREG_PTRS_NRB, original ^ 32'h01550155);
      reg_expect(l + 1, LREG_PTRS_NRB, original ^ 32'h01550155, LANE_MASK[3],
                 $sformatf("PTRS_NRB of lane %0d written while a bank is committed", l));
      reg_write(l + 1, LREG_PTRS_NRB, original);
    end
    t0 = cycle + 4;
    run_slot(slot, t0, 0, SYMBOLS - 1);
    run_slot(slot + 1, t0 + SLOT_CYCLES, 0, 0);
    slot += 2;
    drain_bursts();
    for (int l = 0; l < 4; l++)
      if (streamed[l] != valid + 1)
        fail($sformatf("lane %0d streamed %0d grants, expected %0d", l, streamed[l], valid + 1));
    check_counters(4'hF);

    // STATUS takes a write of 1 to bit 0 and nothing else
    for (int l = 0; l < 4; l++) begin
      reg_write(l + 1, LREG_STATUS, 32'hFF);
      reg_expect(l + 1, LREG_STATUS, 32'h2, 32'hFF, $sformatf("STATUS of idle lane %0d after a write", l));
    end

    // Unmapped addresses
    for (int l = 0; l < 4; l++)
      foreach (UNMAPPED_LANE[i]) begin
        reg_read_refused(l + 1, UNMAPPED_LANE[i], $sformatf("read of lane %0d offset 0x%02h", l, UNMAPPED_LANE[i]));
        reg_write_refused(l + 1, UNMAPPED_LANE[i], -1, $sformatf("write of lane %0d offset 0x%02h", l, UNMAPPED_LANE[i]));
      end
    for (int window = 5; window < 16; window += 10) begin
      bit error;
      cfg_access(1'b0, window, 8'h00, 0, value, error);
      if (!error)
        fail($sformatf("read of window %0d was not refused", window));
      cfg_access(1'b1, window, 8'h03, -1, value, error);
      if (!error)
        fail($sformatf("write of window %0d was not refused", window));
    end
    check_settings(4'hF);
    check_counters(4'hF);

    // Accesses back to back
    cfg_eager = 1;
    for (int i = 0; i < 16; i++) begin
      reg_write(0, GREG_DRAIN_TIMEOUT, 32'h0A00 + 37 * i);
      reg_expect(0, GREG_DRAIN_TIMEOUT, 32'h0A00 + 37 * i, 32'hFFFF, "DRAIN_TIMEOUT read straight after its write");
      reg_expect(i % 4 + 1, LREG_SCRAMBLING, reg_lane[i % 4][5], 32'h3FF, "SCRAMBLING read back to back");
    end
    cfg_eager = 0;
    check_settings(4'hF);
  endtask

  initial begin
    string test;
    string set;
    model_core_reset();
    for (int l = 0; l < 4; l++)
      lm_known_commit[l] = 0;
    if (!$value$plusargs("test=%s", test))
      test = "workload";
    release_resets();
    case (test)
      "workload": test_workload();
      "basic": begin
        if (!$value$plusargs("vectors=%s", set))
          set = "basic";
        test_basic(set);
      end
      "power": test_power();
      "bist": test_bist();
      "reset_core": test_reset_core();
      "reset_cfg": test_reset_cfg();
      "port_reset": test_port_reset();
      "slots": test_slots();
      "settings": test_settings();
      "tables": test_tables();
      default: abort($sformatf("unknown test %s", test));
    endcase
    drain_bursts();
    $display("header words compared: lane 0 %0d, lane 1 %0d, lane 2 %0d, lane 3 %0d",
             header_compared[0], header_compared[1], header_compared[2], header_compared[3]);
    $display("bank swaps with new header words: lane 0 %0d, lane 1 %0d, lane 2 %0d, lane 3 %0d",
             header_swaps[0], header_swaps[1], header_swaps[2], header_swaps[3]);
    finish_run();
  end

endmodule
