// Harness of the netlist benches: rxcfg with its clocks, register port, traffic and output checks
`timescale 1ns/1ps

module netlist_harness;
  import rxcfg_pkg::*;

  localparam int MAX_VECTORS = 64;
  localparam int DMAP_BEATS = 9;
  localparam int DSCR_BEATS = 2;
  localparam int LDPC_WORDS = 32;
  localparam int CFG_TIMEOUT = 400;
  localparam realtime DRIVE_DELAY = 0.1;

  localparam logic [2:0] STATE_OFF = 3'd0;
  localparam logic [2:0] STATE_ON = 3'd2;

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

  always @(posedge clk_core)
    cycle++;

  // Verdict
  string bench = "netlist";
  int errors = 0;

  function automatic void fail(string text);
    errors++;
    if (errors <= 30)
      $display("ERROR [cycle %0d] %s", cycle, text);
  endfunction

  task automatic finish_run();
    if (errors == 0) begin
      $display("%s: PASS after %0d core cycles", bench, cycle);
      $finish;
    end else begin
      $display("%s: FAIL with %0d errors", bench, errors);
      $fatal(1, "%s failed", bench);
    end
  endtask

  task automatic abort(string text);
    fail(text);
    finish_run();
  endtask

  initial begin
    int limit_us;
    if (!$value$plusargs("watchdog_us=%d", limit_us))
      limit_us = 100;
    #(limit_us * 1000.0);
    abort("watchdog: the run did not finish");
  end

  // Unknowns and stray data on the outputs
  // Each check counts every failing cycle but reports only the first few.
  bit check_core = 0;
  bit check_cfg = 0;
  int unknown_cycles = 0;
  int stray_cycles = 0;

  function automatic bit bus_quiet(int lane);
    if (!dmap_valid[lane] && dmap_data[128*lane +: 128] !== '0)
      return 0;
    if (!dscr_valid[lane] && dscr_data[48*lane +: 48] !== '0)
      return 0;
    if (!ldpc_valid[lane] && ldpc_data[64*lane +: 64] !== '0)
      return 0;
    return 1;
  endfunction

  always @(negedge clk_core) begin
    if (check_core) begin
      string unknown;
      unknown = "";
      if ($isunknown(grant_ready))
        unknown = {unknown, " grant_ready"};
      if ($isunknown(dmap_valid))
        unknown = {unknown, $sformatf(" dmap_valid=%b", dmap_valid)};
      if ($isunknown(dscr_valid))
        unknown = {unknown, $sformatf(" dscr_valid=%b", dscr_valid)};
      if ($isunknown(ldpc_valid))
        unknown = {unknown, $sformatf(" ldpc_valid=%b", ldpc_valid)};
      for (int l = 0; l < LANES; l++) begin
        if ($isunknown(dmap_data[128*l +: 128]))
          unknown = {unknown, $sformatf(" dmap_data(lane %0d)", l)};
        if ($isunknown(dscr_data[48*l +: 48]))
          unknown = {unknown, $sformatf(" dscr_data(lane %0d)", l)};
        if ($isunknown(ldpc_data[64*l +: 64]))
          unknown = {unknown, $sformatf(" ldpc_data(lane %0d)", l)};
      end
      // Scan outputs are not checked: outside scan shift each shows the last
      // flip-flop of its chain, which may hold unreset datapath state. The
      // clamp bench checks the partition's chains at the clamps.
      if (unknown != "") begin
        unknown_cycles++;
        fail({"unknown on", unknown});
      end else begin
        for (int l = 0; l < LANES; l++)
          if (!bus_quiet(l)) begin
            stray_cycles++;
            fail($sformatf("lane %0d: data not 0 while its valid is low", l));
          end
      end
    end
  end

  always @(negedge clk_cfg) begin
    if (check_cfg) begin
      if ($isunknown({cfg_ack, cfg_error})) begin
        unknown_cycles++;
        fail($sformatf("unknown on cfg_ack=%b cfg_error=%b", cfg_ack, cfg_error));
      end else if (cfg_ack && $isunknown(cfg_rdata)) begin
        unknown_cycles++;
        fail($sformatf("unknown on cfg_rdata=%h with cfg_ack", cfg_rdata));
      end
    end
  end

  // Core-side drivers: values set here are sampled at edge cycle + 1
  task automatic next_cycle();
    @(posedge clk_core);
    #(DRIVE_DELAY);
  endtask

  task automatic idle_cycles(int n);
    repeat (n) next_cycle();
  endtask

  task automatic reset_both(int core_cycles);
    rst_core_n = 1'b0;
    rst_cfg_n = 1'b0;
    idle_cycles(core_cycles);
    rst_core_n = 1'b1;
    rst_cfg_n = 1'b1;
    repeat (6) @(posedge clk_cfg);
    idle_cycles(4);
  endtask

  // Register port
  task automatic cfg_next();
    @(posedge clk_cfg);
    #(DRIVE_DELAY);
  endtask

  task automatic cfg_access(input bit write, input int window, input int offset, input int wdata,
                            output logic [31:0] rdata, output logic error);
    int waited;
    cfg_next();
    waited = 0;
    while (cfg_ack !== 1'b0) begin
      cfg_next();
      if (++waited > CFG_TIMEOUT)
        abort("register port: cfg_ack does not fall before a request");
    end
    cfg_write = write;
    cfg_addr = {window[3:0], offset[7:0]};
    cfg_wdata = wdata;
    cfg_req = 1'b1;
    waited = 0;
    do begin
      cfg_next();
      if (++waited > CFG_TIMEOUT)
        abort($sformatf("register port: no cfg_ack for window %0d offset 0x%02h", window, offset));
    end while (cfg_ack !== 1'b1);
    rdata = cfg_rdata;
    error = cfg_error;
    cfg_req = 1'b0;
    waited = 0;
    do begin
      cfg_next();
      if (++waited > CFG_TIMEOUT)
        abort("register port: cfg_ack stays high after cfg_req fell");
    end while (cfg_ack !== 1'b0);
  endtask

  task automatic reg_write(int window, int offset, int data);
    logic [31:0] rdata;
    logic error;
    cfg_access(1'b1, window, offset, data, rdata, error);
    if (error !== 1'b0)
      fail($sformatf("write of 0x%08h to window %0d offset 0x%02h refused", data, window, offset));
  endtask

  task automatic reg_read(int window, int offset, output logic [31:0] data);
    logic error;
    cfg_access(1'b0, window, offset, 0, data, error);
    if (error !== 1'b0)
      fail($sformatf("read of window %0d offset 0x%02h refused", window, offset));
  endtask

  task automatic reg_expect(int window, int offset, logic [31:0] value, string what);
    logic [31:0] data;
    reg_read(window, offset, data);
    if (data !== value)
      fail($sformatf("%s reads 0x%08h, expected 0x%08h", what, data, value));
  endtask

  task automatic reg_read_refused(int window, int offset, string what);
    logic [31:0] data;
    logic error;
    cfg_access(1'b0, window, offset, 0, data, error);
    if (error !== 1'b1 || data !== '0)
      fail($sformatf("%s: cfg_error %b and data 0x%08h, expected a refusal reading 0", what, error,
                     data));
  endtask

  task automatic wait_domain(logic [2:0] state, int max_polls);
    logic [31:0] data;
    int polls;
    polls = 0;
    do begin
      reg_read(0, GREG_DOMAIN_STATE, data);
      if (++polls > max_polls)
        abort($sformatf("DOMAIN_STATE stays at 0x%02h, waiting for state %0d", data, state));
    end while (data[2:0] !== state);
  endtask

  task automatic power_up();
    reg_write(0, GREG_DOMAIN_CMD, 1);
    wait_domain(STATE_ON, 50);
  endtask

  task automatic power_down();
    reg_write(0, GREG_DOMAIN_CMD, 2);
    wait_domain(STATE_OFF, 200);
  endtask

  // Vectors
  logic [31:0] vec_word [1];
  int vec_count;
  logic [31:0] vec_settings [32];
  logic [127:0] vec_grants [MAX_VECTORS];
  logic [31:0] vec_info [4*MAX_VECTORS];
  logic [127:0] vec_dmap [MAX_VECTORS*SYMBOLS*DMAP_BEATS];
  logic [47:0] vec_dscr [MAX_VECTORS*SYMBOLS*DSCR_BEATS];
  logic [63:0] vec_ldpc [MAX_VECTORS*SYMBOLS*LDPC_WORDS];
  logic [31:0] vec_ldpc_count [MAX_VECTORS*SYMBOLS];

  int tb_words;
  bit tb_header_words;

  task automatic load_vectors();
    string base;
    if (!$value$plusargs("vectors=%s", base))
      abort("no vector set given (+vectors=DIR)");
    base = {base, "/"};
    vec_word[0] = 'x;
    $readmemh({base, "count.memh"}, vec_word);
    if ($isunknown(vec_word[0]) || vec_word[0] == 0 || vec_word[0] > MAX_VECTORS)
      abort({"vector set not readable: ", base});
    vec_count = vec_word[0];
    $readmemh({base, "settings.memh"}, vec_settings);
    $readmemh({base, "grants.memh"}, vec_grants);
    $readmemh({base, "expect_info.memh"}, vec_info);
    $readmemh({base, "expect_dmap.memh"}, vec_dmap);
    $readmemh({base, "expect_dscr.memh"}, vec_dscr);
    $readmemh({base, "expect_ldpc.memh"}, vec_ldpc);
    $readmemh({base, "expect_ldpc_count.memh"}, vec_ldpc_count);

    // Vector sets from before the header-word change carry two TB descriptor
    // words at symbol 0, and later ones four TB header words. The set decides
    // which form the buses are held to, so a netlist of either form runs
    // against vectors of its own.
    tb_words = -1;
    for (int g = 0; g < vec_count; g++) begin
      int count;
      if ($isunknown(vec_grants[g]) || $isunknown(vec_info[4*g]))
        abort($sformatf("vector %0d not readable", g));
      if (vec_info[4*g][0])
        continue;
      count = 0;
      for (int k = 0; k < vec_ldpc_count[SYMBOLS*g]; k++)
        if (vec_ldpc[SYMBOLS*g*LDPC_WORDS + k][63:62] == LDPC_TB)
          count++;
      if (count != 2 && count != 4)
        abort($sformatf("vector %0d: %0d TB words at symbol 0, expected 2 or 4", g, count));
      if (tb_words >= 0 && count != tb_words)
        abort($sformatf("vector %0d: %0d TB words at symbol 0, earlier vectors %0d", g, count, tb_words));
      tb_words = count;
    end
    tb_header_words = tb_words == 4;
    $display("vectors: %0d grants, %s at symbol 0", vec_count,
             tb_header_words ? "TB header words 0 to 3 after one idle cycle" : "two TB descriptor words");

    // The benches rewrite the slot tag, so its place is confirmed on every vector
    for (int g = 0; g < vec_count; g++) begin
      grant_t record;
      int index;
      record = vec_grants[g];
      if (vec_info[4*g][0])
        continue;
      for (int l = 0; l < SYMBOLS; l++) begin
        logic [127:0] beat;
        beat = vec_dmap[(SYMBOLS*g + l)*DMAP_BEATS + DMAP_BEATS - 1];
        if (beat[87:84] !== record.slot)
          abort($sformatf("vector %0d symbol %0d: no slot tag in the trailer", g, l));
      end
      index = find_tag_word(g);
      if (index < 0 || slot_tag(vec_ldpc[index]) !== record.slot)
        abort($sformatf("vector %0d: no slot tag in %s", g,
                        tb_header_words ? "TB header word 3" : "the second TB word"));
    end
  endtask

  // Slot tag on the LDPC bus: bits 7:4 of TB header word 3, or bits 40:37 of
  // the second TB descriptor word in the older form
  function automatic bit is_tag_word(logic [63:0] word);
    if (word[63:62] != LDPC_TB)
      return 0;
    return tb_header_words ? word[61:60] == 2'd3 : word[61];
  endfunction

  function automatic logic [3:0] slot_tag(logic [63:0] word);
    return tb_header_words ? word[7:4] : word[40:37];
  endfunction

  function automatic int find_tag_word(int g);
    for (int k = 0; k < vec_ldpc_count[SYMBOLS*g]; k++)
      if (is_tag_word(vec_ldpc[SYMBOLS*g*LDPC_WORDS + k]))
        return SYMBOLS*g*LDPC_WORDS + k;
    return -1;
  endfunction

  // Cycles from the strobe to the edge that samples LDPC word k. The words
  // come one a cycle, but for the idle cycle before the TB header words.
  function automatic int ldpc_delay(int symbol, int k);
    if (tb_header_words && symbol == 0 && k > 0)
      return STROBE_LATENCY + 1 + k;
    return STROBE_LATENCY + k;
  endfunction

  function automatic logic [127:0] vector_record(int g, int lane, int tag);
    grant_t record;
    record = vec_grants[g];
    record.lane = lane[1:0];
    record.slot = tag[3:0];
    return record;
  endfunction

  function automatic logic [127:0] expect_dmap(int g, int symbol, int k, int tag);
    logic [127:0] beat;
    beat = vec_dmap[(SYMBOLS*g + symbol)*DMAP_BEATS + k];
    if (k == DMAP_BEATS - 1)
      beat[87:84] = tag[3:0];
    return beat;
  endfunction

  function automatic logic [63:0] expect_ldpc(int g, int symbol, int k, int tag);
    logic [63:0] word;
    word = vec_ldpc[(SYMBOLS*g + symbol)*LDPC_WORDS + k];
    if (is_tag_word(word)) begin
      if (tb_header_words)
        word[7:4] = tag[3:0];
      else
        word[40:37] = tag[3:0];
    end
    return word;
  endfunction

  task automatic program_lane(int lane, int vector_lane);
    for (int i = 0; i < 5; i++)
      reg_write(lane + 1, int'(LREG_PDSCH) + i, vec_settings[8*vector_lane + i]);
  endtask

  // Grants and strobes
  // slot_vector holds, for each lane and slot tag, the vector that the lane
  // should stream in that slot, or -1 for a quiet lane.
  int slot_vector [LANES][16];

  initial
    foreach (slot_vector[l, s])
      slot_vector[l][s] = -1;

  task automatic send_grant(int lane, int g, int tag);
    int waited;
    next_cycle();
    grant_valid = 1'b1;
    grant_data = vector_record(g, lane, tag);
    waited = 0;
    while (grant_ready !== 1'b1) begin
      next_cycle();
      if (++waited > 100)
        abort("grant_ready stays low");
    end
    next_cycle();
    grant_valid = 1'b0;
    if (!vec_info[4*g][0])
      slot_vector[lane][tag & 15] = g;
  endtask

  typedef struct {
    int vector;
    int symbol;
    int tag;
    int start;
  } burst_t;

  burst_t pending [LANES][$];
  burst_t current [LANES];
  int dmap_seen [LANES];
  int dscr_seen [LANES];
  int ldpc_seen [LANES];
  int bursts_checked [LANES];
  int words_checked [LANES];

  initial
    foreach (current[l])
      current[l] = '{vector: -1, symbol: 0, tag: 0, start: 0};

  // Drives one strobe, sampled at edge n, and books the burst that each lane owes for it
  task automatic strobe_at(int n, int slot, int symbol);
    next_cycle();
    while (cycle < n - 1)
      next_cycle();
    if (cycle != n - 1)
      fail($sformatf("bench: strobe planned for edge %0d, reached at %0d", n, cycle + 1));
    strobe_valid = 1'b1;
    strobe_slot = slot[3:0];
    strobe_symbol = symbol[3:0];
    for (int l = 0; l < LANES; l++) begin
      pending[l].push_back('{vector: slot_vector[l][slot & 15], symbol: symbol, tag: slot & 15,
                             start: cycle + 1});
      if (symbol == SYMBOLS - 1)
        slot_vector[l][slot & 15] = -1;
    end
    next_cycle();
    strobe_valid = 1'b0;
  endtask

  // Strobes every symbol of a slot at the shortest spacing, from edge n
  task automatic run_slot(int n, int slot);
    for (int l = 0; l < SYMBOLS; l++)
      strobe_at(n + STROBE_SPACING * l, slot, l);
  endtask

  function automatic void close_burst(int l);
    burst_t b;
    b = current[l];
    if (b.vector < 0)
      return;
    if (dmap_seen[l] != DMAP_BEATS || dscr_seen[l] != DSCR_BEATS ||
        ldpc_seen[l] != vec_ldpc_count[SYMBOLS*b.vector + b.symbol])
      fail($sformatf("lane %0d slot %0d symbol %0d: %0d/%0d/%0d beats, expected %0d/%0d/%0d",
                     l, b.tag, b.symbol, dmap_seen[l], dscr_seen[l], ldpc_seen[l], DMAP_BEATS,
                     DSCR_BEATS, vec_ldpc_count[SYMBOLS*b.vector + b.symbol]));
    bursts_checked[l]++;
  endfunction

  function automatic void take_beat(int l, string bus, int seen, int limit, logic [127:0] got,
                                    logic [127:0] want);
    burst_t b;
    b = current[l];
    if (b.vector < 0) begin
      fail($sformatf("lane %0d: %s beat while the lane should be quiet", l, bus));
      return;
    end
    if (seen >= limit) begin
      fail($sformatf("lane %0d slot %0d symbol %0d: extra %s beat", l, b.tag, b.symbol, bus));
      return;
    end
    if (seen == 0 && cycle != b.start + STROBE_LATENCY - 1)
      fail($sformatf("lane %0d slot %0d symbol %0d: first %s beat %0d cycles after the strobe",
                     l, b.tag, b.symbol, bus, cycle + 1 - b.start));
    if (got !== want)
      fail($sformatf("lane %0d slot %0d symbol %0d %s beat %0d: 0x%h, expected 0x%h",
                     l, b.tag, b.symbol, bus, seen, got, want));
    words_checked[l]++;
  endfunction

  bit check_streams = 0;

  always @(negedge clk_core) begin
    if (check_streams) begin
      for (int l = 0; l < LANES; l++) begin
        burst_t b;
        if (pending[l].size() > 0 && cycle >= pending[l][0].start + STROBE_LATENCY - 1) begin
          close_burst(l);
          current[l] = pending[l].pop_front();
          dmap_seen[l] = 0;
          dscr_seen[l] = 0;
          ldpc_seen[l] = 0;
        end
        b = current[l];
        if (dmap_valid[l] === 1'b1) begin
          take_beat(l, "dmap", dmap_seen[l], DMAP_BEATS, dmap_data[128*l +: 128],
                    b.vector < 0 ? '0 : expect_dmap(b.vector, b.symbol, dmap_seen[l], b.tag));
          dmap_seen[l]++;
        end
        if (dscr_valid[l] === 1'b1) begin
          take_beat(l, "dscr", dscr_seen[l], DSCR_BEATS, 128'(dscr_data[48*l +: 48]),
                    b.vector < 0 ? '0 :
                    128'(vec_dscr[(SYMBOLS*b.vector + b.symbol)*DSCR_BEATS + dscr_seen[l]]));
          dscr_seen[l]++;
        end
        if (ldpc_valid[l] === 1'b1) begin
          if (b.vector >= 0 && ldpc_seen[l] > 0 && cycle + 1 - b.start != ldpc_delay(b.symbol, ldpc_seen[l]))
            fail($sformatf("lane %0d slot %0d symbol %0d: LDPC word %0d %0d cycles after the strobe, expected %0d",
                           l, b.tag, b.symbol, ldpc_seen[l], cycle + 1 - b.start,
                           ldpc_delay(b.symbol, ldpc_seen[l])));
          take_beat(l, "ldpc", ldpc_seen[l],
                    b.vector < 0 ? 0 : int'(vec_ldpc_count[SYMBOLS*b.vector + b.symbol]),
                    128'(ldpc_data[64*l +: 64]),
                    b.vector < 0 ? '0 : 128'(expect_ldpc(b.vector, b.symbol, ldpc_seen[l], b.tag)));
          ldpc_seen[l]++;
        end
      end
    end
  end

  // Closes the bursts of the last strobe
  task automatic drain_streams();
    idle_cycles(STROBE_SPACING + STROBE_LATENCY);
    for (int l = 0; l < LANES; l++) begin
      if (pending[l].size() > 0)
        fail($sformatf("lane %0d: a booked burst never started", l));
      close_burst(l);
      current[l].vector = -1;
    end
  endtask

endmodule
