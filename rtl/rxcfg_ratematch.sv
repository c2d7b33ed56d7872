// Rate matching and the descriptor macro
// We write the 14 symbol descriptors first and sum their data REs on the way,
// which gives G' without dividing G by v * Qm. The limited buffer, G' / C and
// k0 divisions then run on two shared dividers, with a shift-add multiplier for
// the products around them. Last comes one code-block descriptor a cycle.
module rxcfg_ratematch (
  input  logic clk,
  input  logic rst_n,
  input  logic start,
  input  rxcfg_pkg::grant_t grant,
  input  rxcfg_pkg::settings_t settings,
  input  rxcfg_pkg::plan_t plan,
  input  logic [13:0][11:0] symbol_res,
  input  logic [7:0] cb_count,
  input  logic [8:0] zc,
  input  logic bg2,
  input  logic [14:0] n_full,
  input  logic [13:0][20:0] symbol_offset,
  input  logic [13:0][20:0] symbol_bits,
  input  logic [30:0] c_init,
  output logic desc_we,
  output logic [7:0] desc_addr,
  output logic [63:0] desc_wdata,
  output logic done
);

  typedef enum logic [3:0] {
    IDLE,
    SYMBOLS,
    QUOTIENT,
    LIMIT,
    SCALE_LOAD,
    SCALE,
    OFFSET_START,
    OFFSET,
    ALIGN,
    SHARE,
    SIZE,
    BLOCKS,
    CLOSE
  } state_t;

  state_t state;
  logic [3:0] symbol;
  logic [15:0] g_prime;
  logic [5:0] bits_per_re;
  logic [14:0] n_cb;
  logic [14:0] n_cb_next;
  logic [14:0] k0;
  logic [20:0] e_short;
  logic [20:0] e_long;
  logic [7:0] long_from;
  logic [7:0] block;
  logic [20:0] llr_offset;
  logic [20:0] e_block;

  logic [15:0][11:0] closed_form;
  logic [15:0][20:0] bit_offset;
  logic [15:0][20:0] bit_count;
  logic [15:0] allocated;
  logic [15:0] dmrs;
  logic [15:0] ptrs;

  // Widened to 16 entries so that every symbol index reads a defined value
  assign closed_form = 192'(symbol_res);
  assign bit_offset = 336'(symbol_offset);
  assign bit_count = 336'(symbol_bits);
  assign allocated = 16'(plan.allocated);
  assign dmrs = 16'(plan.dmrs);
  assign ptrs = 16'(plan.ptrs);

  // k0 numerator, TS 38.212 table 5.4.2.1-2
  logic [5:0] k0_factor;

  always_comb begin
    case ({bg2, grant.rv})
      3'b001: k0_factor = 6'd17;
      3'b010: k0_factor = 6'd33;
      3'b011: k0_factor = 6'd56;
      3'b101: k0_factor = 6'd13;
      3'b110: k0_factor = 6'd25;
      3'b111: k0_factor = 6'd43;
      default: k0_factor = 6'd0;
    endcase
  end

  // Shift-add multiplier, one multiplier bit a cycle
  logic [20:0] multiplicand;
  logic [5:0] multiplier;
  logic [20:0] product;
  logic multiply_load;
  logic [20:0] multiply_a;
  logic [5:0] multiply_b;
  logic multiply_busy;

  assign multiply_busy = multiplier != '0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      multiplier <= '0;
    end else if (multiply_load) begin
      multiplier <= multiply_b;
    end else begin
      multiplier <= multiplier >> 1;
    end
  end

  always_ff @(posedge clk) begin
    if (multiply_load) begin
      multiplicand <= multiply_a;
      product <= '0;
    end else if (multiply_busy) begin
      multiplicand <= multiplicand << 1;
      if (multiplier[0]) begin
        product <= product + multiplicand;
      end
    end
  end

  // Divider for the limited buffer, then for k0
  logic limit_start;
  logic limit_busy;
  logic offset_start;
  logic lbrm_start;
  logic [22:0] lbrm_numerator;
  logic [14:0] lbrm_denominator;
  logic [22:0] limit_numerator;
  logic [14:0] limit_denominator;
  logic [22:0] limit_quotient;

  // Both divisions start from registers, the limited buffer a cycle after the
  // grant and k0 a cycle after its product, since the start loads every
  // register of the divider.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lbrm_start <= 1'b0;
      offset_start <= 1'b0;
    end else begin
      lbrm_start <= start && settings.lbrm_enable;
      offset_start <= !start && state == SCALE && !multiply_busy && k0_factor != '0;
    end
    if (start) begin
      lbrm_numerator <= 23'({settings.tbs_lbrm, 1'b0}) + 23'(settings.tbs_lbrm);
      lbrm_denominator <= 15'({cb_count, 1'b0});
    end
  end

  assign limit_start = lbrm_start || offset_start;
  assign limit_numerator = lbrm_start ? lbrm_numerator : 23'(product);
  assign limit_denominator = lbrm_start ? lbrm_denominator : n_full;

  rxcfg_divider #(
    .NUMERATOR_WIDTH(23),
    .DENOMINATOR_WIDTH(15)
  ) u_limit_divider (
    .clk(clk),
    .rst_n(rst_n),
    .start(limit_start),
    .numerator(limit_numerator),
    .denominator(limit_denominator),
    .busy(limit_busy),
    .done(),
    .quotient(limit_quotient),
    .remainder()
  );

  // Divider for G' / C
  logic share_busy;
  logic [15:0] share_quotient;
  logic [7:0] share_remainder;

  rxcfg_divider #(
    .NUMERATOR_WIDTH(16),
    .DENOMINATOR_WIDTH(8)
  ) u_share_divider (
    .clk(clk),
    .rst_n(rst_n),
    .start(state == QUOTIENT),
    .numerator(g_prime),
    .denominator(cb_count),
    .busy(share_busy),
    .done(),
    .quotient(share_quotient),
    .remainder(share_remainder)
  );

  // N_cb = min(N, floor(3 * tbs_lbrm / (2 * C)))
  always_comb begin
    n_cb_next = n_full;
    if (settings.lbrm_enable && limit_quotient < 23'(n_full)) begin
      n_cb_next = limit_quotient[14:0];
    end
  end

  // Sequence
  always_comb begin
    multiply_load = 1'b0;
    multiply_a = '0;
    multiply_b = '0;
    case (state)
      SCALE_LOAD: begin
        multiply_load = 1'b1;
        multiply_a = 21'(n_cb);
        multiply_b = k0_factor;
      end
      OFFSET: begin
        multiply_load = !limit_busy;
        multiply_a = 21'(zc);
        multiply_b = limit_quotient[5:0];
      end
      SHARE: begin
        multiply_load = !share_busy;
        multiply_a = 21'(share_quotient);
        multiply_b = bits_per_re;
      end
      default: begin
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      done <= 1'b0;
    end else if (start) begin
      state <= SYMBOLS;
      done <= 1'b0;
    end else begin
      case (state)
        SYMBOLS: begin
          if (symbol == 4'd13) begin
            state <= QUOTIENT;
          end
        end
        QUOTIENT: begin
          state <= LIMIT;
        end
        LIMIT: begin
          if (!settings.lbrm_enable || !limit_busy) begin
            state <= SCALE_LOAD;
          end
        end
        SCALE_LOAD: begin
          state <= SCALE;
        end
        SCALE: begin
          if (!multiply_busy) begin
            state <= k0_factor == '0 ? SHARE : OFFSET_START;
          end
        end
        OFFSET_START: begin
          state <= OFFSET;
        end
        OFFSET: begin
          if (!limit_busy) begin
            state <= ALIGN;
          end
        end
        ALIGN: begin
          if (!multiply_busy) begin
            state <= SHARE;
          end
        end
        SHARE: begin
          if (!share_busy) begin
            state <= SIZE;
          end
        end
        SIZE: begin
          if (!multiply_busy) begin
            state <= BLOCKS;
          end
        end
        BLOCKS: begin
          if (block == cb_count - 8'd1) begin
            state <= CLOSE;
          end
        end
        CLOSE: begin
          state <= IDLE;
          done <= 1'b1;
        end
        default: begin
        end
      endcase
    end
  end

  // Results of each step
  assign e_block = block < long_from ? e_short : e_long;

  always_ff @(posedge clk) begin
    if (start) begin
      symbol <= '0;
      g_prime <= '0;
      bits_per_re <= 6'(plan.qm * plan.layers);
    end
    if (state == SYMBOLS) begin
      symbol <= symbol + 4'd1;
      g_prime <= g_prime + 16'(closed_form[symbol]);
    end
    if (state == LIMIT) begin
      n_cb <= n_cb_next;
      k0 <= '0;
    end
    if (state == ALIGN) begin
      k0 <= product[14:0];
    end
    if (state == SHARE) begin
      long_from <= cb_count - share_remainder;
    end
    if (state == SIZE) begin
      e_short <= product;
      e_long <= product + 21'(bits_per_re);
      block <= '0;
      llr_offset <= '0;
    end
    if (state == BLOCKS) begin
      block <= block + 8'd1;
      llr_offset <= llr_offset + e_block;
    end
  end

  // Descriptor writes
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      desc_we <= 1'b0;
    end else begin
      desc_we <= !start && (state == SYMBOLS || state == BLOCKS);
    end
  end

  always_ff @(posedge clk) begin
    desc_wdata <= '0;
    case (state)
      SYMBOLS: begin
        desc_addr <= 8'(symbol);
        desc_wdata[11:0] <= closed_form[symbol];
        desc_wdata[12] <= dmrs[symbol];
        desc_wdata[13] <= ptrs[symbol];
        desc_wdata[14] <= allocated[symbol];
        desc_wdata[35:15] <= bit_offset[symbol];
        desc_wdata[56:36] <= bit_count[symbol];
        desc_wdata[61:58] <= symbol;
        desc_wdata[63:62] <= rxcfg_pkg::LDPC_SYMBOL;
      end
      default: begin
        desc_addr <= 8'(rxcfg_pkg::DESC_CB_BASE) + block;
        desc_wdata[20:0] <= e_block;
        desc_wdata[35:21] <= k0;
        desc_wdata[56:36] <= llr_offset;
        desc_wdata[57] <= block == cb_count - 8'd1;
        desc_wdata[63:62] <= rxcfg_pkg::LDPC_CB;
      end
    endcase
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

  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen)
    start |-> cb_count != '0 && cb_count <= 8'(rxcfg_pkg::MAX_CB))
    else $error("ratematch: %0d code blocks", cb_count);

endmodule
