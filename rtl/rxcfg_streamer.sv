// Streams one symbol of the active bank on the demapper, descrambler and LDPC
// buses for each strobe whose slot matches the bank's tag. Every bus goes
// through the same five stages (strobe, address, macro read, pairing, output),
// so the first beats of a burst leave together. At symbol 0 the header macro is
// read on past the descrambler's two words for TB header words 0 to 3, which
// the LDPC bus sends after one idle cycle. The LDPC bus prefetches code-block
// descriptors and drops those whose LLR offset lies past the end of the symbol,
// a check made in the pairing stage on registered read data. A pointer holds
// the next one to send for the rest of the slot.
module rxcfg_streamer (
  input  logic clk,
  input  logic rst_n,

  input  logic strobe_valid,
  input  logic [3:0] strobe_symbol,
  input  logic [3:0] strobe_slot,
  input  logic active_valid,
  input  logic [3:0] active_tag,

  output logic remap_re,
  output logic [7:0] remap_raddr,
  input  logic [63:0] remap_rdata,
  output logic desc_re,
  output logic [7:0] desc_raddr,
  input  logic [63:0] desc_rdata,
  output logic hdr_re,
  output logic [4:0] hdr_raddr,
  input  logic [45:0] hdr_rdata,

  output logic dmap_valid,
  output logic [127:0] dmap_data,
  output logic dscr_valid,
  output logic [47:0] dscr_data,
  output logic ldpc_valid,
  output logic [63:0] ldpc_data
);

  import rxcfg_pkg::*;

  localparam logic [7:0] LAST_CB_ADDR = 8'(DESC_CB_BASE + MAX_CB - 1);

  // Header read steps: seed, the symbol's offset word, TB header words 0 to 3
  localparam logic [2:0] HDR_STEP_OFFSET = 3'd1;
  localparam logic [2:0] HDR_STEP_TB0 = 3'd2;
  localparam logic [2:0] HDR_STEP_LAST = 3'd5;

  // LDPC read kinds
  localparam logic READ_SYMBOL = 1'b0;
  localparam logic READ_CB = 1'b1;

  logic strobe_q;
  logic [3:0] symbol_q;
  logic [3:0] slot_q;
  logic burst_start;

  // Lane strobe register
  always_ff @(posedge clk) begin
    if (!rst_n)
      strobe_q <= 1'b0;
    else
      strobe_q <= strobe_valid;
    if (strobe_valid) begin
      symbol_q <= strobe_symbol;
      slot_q <= strobe_slot;
    end
  end

  // A new strobe ends whatever burst is still running
  assign burst_start = strobe_q && !strobe_valid && active_valid && (active_tag == slot_q);

  // Demapper reads: 18 words of the symbol in a row
  logic [4:0] remap_index;
  logic remap_read_valid;
  logic remap_read_high;
  logic [63:0] remap_low;

  always_ff @(posedge clk) begin
    if (!rst_n || strobe_valid)
      remap_re <= 1'b0;
    else if (burst_start)
      remap_re <= 1'b1;
    else if (remap_re)
      remap_re <= remap_index != 5'(WORDS_PER_SYMBOL - 1);
  end

  always_ff @(posedge clk) begin
    if (burst_start) begin
      remap_raddr <= {symbol_q, 4'd0} + {3'd0, symbol_q, 1'b0};
      remap_index <= '0;
    end else if (remap_re) begin
      remap_raddr <= remap_raddr + 1'b1;
      remap_index <= remap_index + 1'b1;
    end
  end

  // Header reads: the seed and the symbol's offset word for the descrambler,
  // then at symbol 0 TB header words 0 to 3 for the LDPC bus
  logic [2:0] hdr_step;
  logic hdr_last;
  logic hdr_tb_last;
  logic hdr_read_valid;
  logic [2:0] hdr_read_step;
  logic hdr_read_offset;
  logic hdr_read_tb;
  logic [1:0] hdr_read_index;

  assign hdr_last = (hdr_step == HDR_STEP_LAST) || ((hdr_step == HDR_STEP_OFFSET) && (symbol_q != 4'd0));
  assign hdr_tb_last = hdr_re && (hdr_step == HDR_STEP_LAST);

  always_ff @(posedge clk) begin
    if (!rst_n || strobe_valid)
      hdr_re <= 1'b0;
    else if (burst_start)
      hdr_re <= 1'b1;
    else if (hdr_re)
      hdr_re <= !hdr_last;
  end

  always_ff @(posedge clk) begin
    if (burst_start) begin
      hdr_raddr <= 5'(HDR_SEED);
      hdr_step <= '0;
    end else if (hdr_re) begin
      hdr_raddr <= (hdr_step == '0) ? 5'(HDR_SYMBOL_BASE) + {1'b0, symbol_q} : {2'd0, hdr_step + 3'd1 - HDR_STEP_TB0};
      hdr_step <= hdr_step + 3'd1;
    end
  end

  // LDPC reads: the symbol descriptor, then code blocks, which wait at symbol 0
  // until the header macro has given TB header word 3
  logic desc_kind;
  logic desc_read_valid;
  logic desc_read_kind;
  logic [7:0] cb_pointer;
  logic cb_all_sent;
  logic cb_stop;
  logic cb_check;
  logic cb_accept;
  logic cb_reject;
  logic cb_more;
  logic cb_last_read;
  logic [20:0] symbol_end;

  assign cb_more = !cb_all_sent;

  always_ff @(posedge clk) begin
    if (!rst_n || strobe_valid) begin
      desc_re <= 1'b0;
    end else if (burst_start) begin
      desc_re <= 1'b1;
    end else if (hdr_tb_last) begin
      desc_re <= cb_more;
    end else if (desc_re) begin
      case (desc_kind)
        READ_SYMBOL: desc_re <= (symbol_q != 4'd0) && cb_more;
        default: desc_re <= !cb_stop && !cb_reject && !cb_last_read && (desc_raddr != LAST_CB_ADDR);
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (burst_start) begin
      desc_raddr <= {4'd0, symbol_q};
      desc_kind <= READ_SYMBOL;
    end else if (hdr_tb_last || (desc_re && (desc_kind == READ_SYMBOL))) begin
      desc_raddr <= cb_pointer;
      desc_kind <= READ_CB;
    end else if (desc_re) begin
      desc_raddr <= desc_raddr + 1'b1;
    end
  end

  // Read stage
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      remap_read_valid <= 1'b0;
      hdr_read_valid <= 1'b0;
      hdr_read_tb <= 1'b0;
      desc_read_valid <= 1'b0;
    end else begin
      remap_read_valid <= remap_re && !strobe_valid;
      hdr_read_valid <= hdr_re && !strobe_valid;
      hdr_read_tb <= hdr_re && (hdr_step >= HDR_STEP_TB0) && !strobe_valid;
      desc_read_valid <= desc_re && !strobe_valid;
    end
    remap_read_high <= remap_index[0];
    hdr_read_step <= hdr_step;
    desc_read_kind <= desc_kind;
  end

  assign hdr_read_offset = hdr_read_step == HDR_STEP_OFFSET;
  assign hdr_read_index = 2'(hdr_read_step - HDR_STEP_TB0);

  // The last code block of the list stops the reads as soon as it leaves the macro
  assign cb_last_read = desc_read_valid && (desc_read_kind == READ_CB) && desc_rdata[57];

  // Pairing stage: the even RE-map word waits here for the odd one, which goes
  // straight from the macro to the output register. TB header words take the
  // LDPC path, since the descriptor macro is never read in their cycles.
  logic dscr_pair_valid;
  logic dscr_pair_second;
  logic [41:0] dscr_pair_data;
  logic ldpc_pair_valid;
  logic ldpc_pair_cb;
  logic ldpc_pair_symbol;
  logic [63:0] ldpc_pair_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dscr_pair_valid <= 1'b0;
      ldpc_pair_valid <= 1'b0;
    end else begin
      dscr_pair_valid <= hdr_read_valid && !hdr_read_tb && !strobe_valid;
      ldpc_pair_valid <= (desc_read_valid || hdr_read_tb) && !strobe_valid;
    end
  end

  always_ff @(posedge clk) begin
    dscr_pair_second <= hdr_read_offset;
    ldpc_pair_cb <= !hdr_read_tb && (desc_read_kind == READ_CB);
    ldpc_pair_symbol <= !hdr_read_tb && (desc_read_kind == READ_SYMBOL);
    if (remap_read_valid && !remap_read_high)
      remap_low <= remap_rdata;
    dscr_pair_data[30:0] <= hdr_rdata[30:0];
    dscr_pair_data[41:31] <= hdr_read_offset ? hdr_rdata[41:31] : 11'd0;
    ldpc_pair_data <= hdr_read_tb ? {LDPC_TB, hdr_read_index, 14'd0, hdr_rdata} : desc_rdata;
  end

  // Code-block check on the paired descriptor. The symbol's end is summed from
  // the registered symbol word, one cycle before the first code block reaches
  // this stage. The reads run one descriptor past a rejected one, which is
  // dropped here behind cb_stop.
  assign cb_check = ldpc_pair_valid && ldpc_pair_cb && !cb_stop;
  assign cb_accept = cb_check && (ldpc_pair_data[56:36] < symbol_end);
  assign cb_reject = cb_check && !(ldpc_pair_data[56:36] < symbol_end);

  always_ff @(posedge clk) begin
    if (!rst_n || burst_start)
      cb_stop <= 1'b0;
    else if (cb_reject || (cb_accept && ldpc_pair_data[57]))
      cb_stop <= 1'b1;
    if (ldpc_pair_valid && ldpc_pair_symbol)
      symbol_end <= ldpc_pair_data[35:15] + ldpc_pair_data[56:36];
  end

  // Code blocks count as sent once they reach the output register. Every slot
  // start sets the pointer before a bank can stream, so it needs no reset.
  always_ff @(posedge clk) begin
    if (strobe_q && (symbol_q == 4'd0)) begin
      cb_pointer <= 8'(DESC_CB_BASE);
      cb_all_sent <= 1'b0;
    end else if (cb_accept && !strobe_valid) begin
      cb_pointer <= cb_pointer + 1'b1;
      cb_all_sent <= ldpc_pair_data[57] || (cb_pointer == LAST_CB_ADDR);
    end
  end

  // Output registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dmap_valid <= 1'b0;
      dmap_data <= '0;
      dscr_valid <= 1'b0;
      dscr_data <= '0;
      ldpc_valid <= 1'b0;
      ldpc_data <= '0;
    end else begin
      dmap_valid <= remap_read_valid && remap_read_high && !strobe_valid;
      dmap_data <= (remap_read_valid && remap_read_high && !strobe_valid) ? {remap_rdata, remap_low} : '0;
      dscr_valid <= dscr_pair_valid && !strobe_valid;
      dscr_data <= (dscr_pair_valid && !strobe_valid) ? {dscr_pair_second ? DSCR_OFFSET : DSCR_SEED, 4'd0, dscr_pair_data} : '0;
      ldpc_valid <= ldpc_pair_valid && (!ldpc_pair_cb || cb_accept) && !strobe_valid;
      ldpc_data <= (ldpc_pair_valid && (!ldpc_pair_cb || cb_accept) && !strobe_valid) ? ldpc_pair_data : '0;
    end
  end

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

  // The first beats of a burst leave LANE_LATENCY cycles after the strobe at the
  // input, which is one cycle before burst_start
  a_first_beats: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen)
    $past(burst_start, LANE_LATENCY - 1) |-> (dmap_valid && dscr_valid && ldpc_valid));
  a_dmap_first: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen)
    dmap_valid |-> $past(burst_start, LANE_LATENCY - 1) || $past(dmap_valid, 2));
  a_dscr_first: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen)
    (dscr_valid && !$past(dscr_valid)) |-> $past(burst_start, LANE_LATENCY - 1));

  // At symbol 0 the LDPC bus rises a second time, after its idle cycle, with TB
  // header word 0, and the four header words follow in order
  a_ldpc_first: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen)
    (ldpc_valid && !$past(ldpc_valid)) |-> $past(burst_start, LANE_LATENCY - 1) || ($past(burst_start, LANE_LATENCY + 1) && (ldpc_data[63:60] == {LDPC_TB, 2'd0})));
  a_ldpc_idle: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen)
    ($past(burst_start, LANE_LATENCY) && (symbol_q == 4'd0)) |-> !ldpc_valid);
  a_ldpc_header: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen)
    ($past(burst_start, LANE_LATENCY + 1) && (symbol_q == 4'd0)) |-> (ldpc_valid && (ldpc_data[63:60] == {LDPC_TB, 2'd0})));
  a_ldpc_header_order: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen)
    (ldpc_valid && (ldpc_data[63:62] == LDPC_TB) && (ldpc_data[61:60] != 2'd0)) |-> ($past(ldpc_valid) && ($past(ldpc_data[63:60]) == {LDPC_TB, ldpc_data[61:60] - 2'd1})));

  // The LDPC pairing stage takes one macro a cycle
  a_ldpc_one_source: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen)
    !(hdr_read_tb && desc_read_valid));

endmodule
