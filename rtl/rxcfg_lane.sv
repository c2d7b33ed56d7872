// One carrier lane. A grant is accepted into a free bank with a snapshot of the
// settings, checked, and handed to the three units, which fill the bank in
// parallel. The bank is committed with the grant's slot tag once all three are
// done. The bank logic swaps banks on slot starts and the streamer sends the
// active bank on every matching strobe. BIST takes over the macros on request.
module rxcfg_lane (
  input  logic clk,
  input  logic rst_n,

  input  logic grant_valid,
  input  logic [127:0] grant_data,
  output logic grant_ready,

  input  logic strobe_valid,
  input  logic [3:0] strobe_symbol,
  input  logic [3:0] strobe_slot,

  output logic dmap_valid,
  output logic [127:0] dmap_data,
  output logic dscr_valid,
  output logic [47:0] dscr_data,
  output logic ldpc_valid,
  output logic [63:0] ldpc_data,

  input  logic reg_valid,
  input  logic reg_write,
  input  logic [7:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic reg_ack,
  output logic reg_error,
  output logic [31:0] reg_rdata,

  output logic lane_available,
  output logic lane_idle
);

  import rxcfg_pkg::*;

  typedef enum logic [1:0] {
    IDLE,
    CHECK,
    RUN,
    DRAIN
  } state_t;

  state_t state;
  grant_t grant;
  settings_t settings;
  settings_t settings_live;
  logic enable;
  logic take;
  logic malformed;
  logic tb_start;
  logic remap_start;
  logic ratematch_start;
  logic remap_started;
  logic ratematch_started;
  logic plan_refused;
  logic bus_valid;
  logic bus_write;
  logic [7:0] bus_addr;
  logic [31:0] bus_wdata;
  logic plan_no_data;
  logic commit;
  logic fill_abort;
  logic idle_now;
  logic [15:0] commit_cycles;

  logic plan_valid;
  plan_t plan;
  logic [13:0][11:0] symbol_res;
  logic tb_valid;
  logic [7:0] cb_count;
  logic [8:0] zc;
  logic bg2;
  logic [14:0] n_full;
  logic [13:0][20:0] symbol_offset;
  logic [13:0][20:0] symbol_bits;
  logic [30:0] c_init;
  logic tb_done;
  logic ratematch_done;
  logic remap_done;
  logic remap_mismatch;

  logic hdr_we;
  logic [4:0] hdr_addr;
  logic [45:0] hdr_wdata;
  logic desc_we;
  logic [7:0] desc_addr;
  logic [63:0] desc_wdata;
  logic remap_we;
  logic [7:0] remap_addr;
  logic [63:0] remap_wdata;

  logic [1:0] late_events;
  logic [1:0][1:0] bank_state;
  logic bank_free;
  logic all_free;
  logic active_valid;
  logic [3:0] active_tag;
  logic strobe_taken;

  logic remap_re;
  logic [7:0] remap_raddr;
  logic [63:0] remap_rdata;
  logic desc_re;
  logic [7:0] desc_raddr;
  logic [63:0] desc_rdata;
  logic hdr_re;
  logic [4:0] hdr_raddr;
  logic [45:0] hdr_rdata;

  logic bist_start;
  logic bist_running;
  logic bist_done;
  logic [5:0] bist_fail;
  logic bist_ce;
  logic bist_header_ce;
  logic bist_we;
  logic [7:0] bist_addr;
  logic bist_data;
  logic [3:0][63:0] wide_rdata;
  logic [1:0][45:0] header_rdata;

  // Acceptance
  assign take = grant_valid && grant_ready;
  assign idle_now = (state == IDLE) && !take && all_free && !bist_running;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      grant_ready <= 1'b0;
      lane_available <= 1'b0;
      lane_idle <= 1'b0;
    end else begin
      grant_ready <= enable && !bist_running && !bist_start && bank_free && (state == IDLE) && !take;
      lane_available <= enable && !bist_running && !bist_start;
      lane_idle <= idle_now && !bist_start;
    end
  end

  always_ff @(posedge clk) begin
    if (take) begin
      grant <= grant_t'(grant_data);
      settings <= settings_live;
    end
  end

  // Malformed grants. An allocation without DMRS is found once the plan is known.
  always_comb begin
    malformed = 1'b0;
    if (grant.prb_count == 9'd0 || ({1'b0, grant.prb_start} + {1'b0, grant.prb_count}) > 10'(MAX_PRB))
      malformed = 1'b1;
    if (grant.sym_count == 4'd0 || ({1'b0, grant.sym_start} + {1'b0, grant.sym_count}) > 5'(SYMBOLS))
      malformed = 1'b1;
    if (grant.cdm_groups == 2'd0 || (grant.cdm_groups == 2'd3 && !settings.dmrs_type2))
      malformed = 1'b1;
    // Table 2 (256QAM) has no rate from MCS 28, tables 1 and 3 none from MCS 29.
    // The table value 3 is reserved.
    case (settings.mcs_table)
      2'd1: if (grant.mcs >= 5'd28) malformed = 1'b1;
      2'd3: malformed = 1'b1;
      default: if (grant.mcs >= 5'd29) malformed = 1'b1;
    endcase
  end

  assign plan_refused = (plan.dmrs == 14'd0) || plan_no_data;
  assign tb_start = (state == CHECK) && !malformed;
  assign remap_start = (state == RUN) && plan_valid && !plan_refused && !remap_started;
  assign ratematch_start = (state == RUN) && tb_valid && plan_valid && !plan_refused && !ratematch_started;
  assign fill_abort = (state == RUN) && plan_valid && plan_refused;
  assign commit = (state == RUN) && tb_done && remap_started && remap_done && ratematch_started && ratematch_done;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
    end else begin
      case (state)
        IDLE: begin
          if (take)
            state <= CHECK;
        end
        CHECK: begin
          state <= malformed ? IDLE : RUN;
          remap_started <= 1'b0;
          ratematch_started <= 1'b0;
        end
        RUN: begin
          if (remap_start)
            remap_started <= 1'b1;
          if (ratematch_start)
            ratematch_started <= 1'b1;
          if (commit)
            state <= IDLE;
          else if (fill_abort)
            state <= DRAIN;
        end
        default: begin
          // The header unit has no abort, so it finishes before the next grant starts
          if (tb_done)
            state <= IDLE;
        end
      endcase
    end
  end

  // Commit time, counted from the link
  always_ff @(posedge clk) begin
    if (take)
      commit_cycles <= 16'(INGRESS_LATENCY + 1);
    else if (state != IDLE && commit_cycles != 16'hFFFF)
      commit_cycles <= commit_cycles + 1'b1;
  end

  // Units
  rxcfg_tb_pipe u_tb_pipe (
    .clk(clk),
    .rst_n(rst_n),
    .start(tb_start),
    .grant(grant),
    .settings(settings),
    .plan_valid(plan_valid),
    .plan(plan),
    .no_data(plan_no_data),
    .symbol_res(symbol_res),
    .tb_valid(tb_valid),
    .tbs(),
    .cb_count(cb_count),
    .cb_size(),
    .zc(zc),
    .bg2(bg2),
    .n_full(n_full),
    .g_bits(),
    .symbol_offset(symbol_offset),
    .symbol_bits(symbol_bits),
    .c_init(c_init),
    .hdr_we(hdr_we),
    .hdr_addr(hdr_addr),
    .hdr_wdata(hdr_wdata),
    .done(tb_done)
  );

  rxcfg_ratematch u_ratematch (
    .clk(clk),
    .rst_n(rst_n),
    .start(ratematch_start),
    .grant(grant),
    .settings(settings),
    .plan(plan),
    .symbol_res(symbol_res),
    .cb_count(cb_count),
    .zc(zc),
    .bg2(bg2),
    .n_full(n_full),
    .symbol_offset(symbol_offset),
    .symbol_bits(symbol_bits),
    .c_init(c_init),
    .desc_we(desc_we),
    .desc_addr(desc_addr),
    .desc_wdata(desc_wdata),
    .done(ratematch_done)
  );

  rxcfg_remap u_remap (
    .clk(clk),
    .rst_n(rst_n),
    .start(remap_start),
    .grant(grant),
    .plan(plan),
    .symbol_res(symbol_res),
    .remap_we(remap_we),
    .remap_addr(remap_addr),
    .remap_wdata(remap_wdata),
    .done(remap_done),
    .mismatch(remap_mismatch)
  );

  // Banks
  assign strobe_taken = strobe_valid && !bist_running;

  rxcfg_bank u_bank (
    .clk(clk),
    .rst_n(rst_n),
    .fill_start(tb_start),
    .fill_abort(fill_abort),
    .commit(commit),
    .commit_tag(grant.slot),
    .slot_start(strobe_taken && (strobe_symbol == 4'd0)),
    .slot(strobe_slot),
    .late_events(late_events),
    .bank_state(bank_state),
    .bank_free(bank_free),
    .all_free(all_free),
    .active_valid(active_valid),
    .active_tag(active_tag),
    .remap_we(remap_we),
    .remap_addr(remap_addr),
    .remap_wdata(remap_wdata),
    .desc_we(desc_we),
    .desc_addr(desc_addr),
    .desc_wdata(desc_wdata),
    .hdr_we(hdr_we),
    .hdr_addr(hdr_addr),
    .hdr_wdata(hdr_wdata),
    .remap_re(remap_re),
    .remap_raddr(remap_raddr),
    .remap_rdata(remap_rdata),
    .desc_re(desc_re),
    .desc_raddr(desc_raddr),
    .desc_rdata(desc_rdata),
    .hdr_re(hdr_re),
    .hdr_raddr(hdr_raddr),
    .hdr_rdata(hdr_rdata),
    .bist_select(bist_running),
    .bist_ce(bist_ce),
    .bist_header_ce(bist_header_ce),
    .bist_we(bist_we),
    .bist_addr(bist_addr),
    .bist_data(bist_data),
    .wide_rdata(wide_rdata),
    .header_rdata(header_rdata)
  );

  rxcfg_streamer u_streamer (
    .clk(clk),
    .rst_n(rst_n),
    .strobe_valid(strobe_taken),
    .strobe_symbol(strobe_symbol),
    .strobe_slot(strobe_slot),
    .active_valid(active_valid),
    .active_tag(active_tag),
    .remap_re(remap_re),
    .remap_raddr(remap_raddr),
    .remap_rdata(remap_rdata),
    .desc_re(desc_re),
    .desc_raddr(desc_raddr),
    .desc_rdata(desc_rdata),
    .hdr_re(hdr_re),
    .hdr_raddr(hdr_raddr),
    .hdr_rdata(hdr_rdata),
    .dmap_valid(dmap_valid),
    .dmap_data(dmap_data),
    .dscr_valid(dscr_valid),
    .dscr_data(dscr_data),
    .ldpc_valid(ldpc_valid),
    .ldpc_data(ldpc_data)
  );

  rxcfg_mbist u_mbist (
    .clk(clk),
    .rst_n(rst_n),
    .start(bist_start),
    .running(bist_running),
    .done(bist_done),
    .fail(bist_fail),
    .mem_ce(bist_ce),
    .header_ce(bist_header_ce),
    .mem_we(bist_we),
    .mem_addr(bist_addr),
    .mem_data(bist_data),
    .wide_rdata(wide_rdata),
    .header_rdata(header_rdata)
  );

  // Register bus input stage
  // The bus arrives from the top's register across the partition edge, so it is
  // registered here before the decode, and the lane answers two cycles after it.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bus_valid <= 1'b0;
    end else begin
      bus_valid <= reg_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (reg_valid) begin
      bus_write <= reg_write;
      bus_addr <= reg_addr;
      bus_wdata <= reg_wdata;
    end
  end

  // Registers
  rxcfg_lane_regs u_regs (
    .clk(clk),
    .rst_n(rst_n),
    .reg_valid(bus_valid),
    .reg_write(bus_write),
    .reg_addr(bus_addr),
    .reg_wdata(bus_wdata),
    .reg_ack(reg_ack),
    .reg_error(reg_error),
    .reg_rdata(reg_rdata),
    .enable(enable),
    .settings(settings_live),
    .late_events(late_events),
    .malformed_event((state == CHECK && malformed) || fill_abort),
    .commit_event(commit),
    .commit_cycles(commit_cycles),
    .mismatch_event(commit && remap_mismatch),
    .bank_state(bank_state),
    .idle(idle_now),
    .bist_running(bist_running),
    .bist_done(bist_done),
    .bist_fail(bist_fail),
    .bist_start(bist_start)
  );

  // Assertions wait until the reset has been held for four cycles, since the
  // reset synchronizers start unknown and can pulse before the reset arrives
  logic [3:0] reset_history = '0;
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    reset_history <= {reset_history[2:0], !rst_n};
    if (reset_history == 4'b1111) begin
      reset_seen <= 1'b1;
    end
  end

  a_take_when_idle: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen) take |-> (state == IDLE) && bank_free);

endmodule
