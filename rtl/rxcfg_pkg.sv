// Shared sizes, record layouts and register offsets
package rxcfg_pkg;

  // PRBs classified per cycle by the RE-map generator (accepted 4 to 16)
  localparam int W = 16;

  localparam int LANES = 4;
  localparam int SC_LANES = 3;
  localparam int MAX_PRB = 275;
  localparam int SYMBOLS = 14;

  // RE-map layout: 16 PRBs of 4 bits a word, 18 words a symbol
  localparam int PRB_PER_WORD = 16;
  localparam int WORDS_PER_SYMBOL = 18;
  localparam int REMAP_WORDS = SYMBOLS * WORDS_PER_SYMBOL;

  // Descriptor macro layout
  localparam int DESC_CB_BASE = 14;
  localparam int MAX_CB = 240;

  // Header macro layout
  localparam int HDR_SEED = 4;
  localparam int HDR_SYMBOL_BASE = 8;

  // Strobe to first east word, in cycles
  localparam int STROBE_LATENCY = 8;

  // Strobe at the lane's input to first word at the lane's outputs
  localparam int LANE_LATENCY = 5;

  // Link acceptance to lane acceptance, with an empty queue and a free bank
  localparam int INGRESS_LATENCY = 3;

  // Scan chains per power domain
  localparam int SC_CHAINS = 10;
  localparam int AO_CHAINS = 8;
  localparam int SCAN_CHAINS = SC_CHAINS + AO_CHAINS;

  // Shortest accepted strobe spacing, in cycles
  localparam int STROBE_SPACING = 32;

  // RE classes in the RE map
  localparam logic [1:0] RE_UNALLOCATED = 2'd0;
  localparam logic [1:0] RE_DATA = 2'd1;
  localparam logic [1:0] RE_DMRS = 2'd2;
  localparam logic [1:0] RE_PTRS = 2'd3;

  // Kinds of LDPC decoder bus words
  localparam logic [1:0] LDPC_SYMBOL = 2'd0;
  localparam logic [1:0] LDPC_TB = 2'd1;
  localparam logic [1:0] LDPC_CB = 2'd2;

  // Kinds of descrambler bus words
  localparam logic [1:0] DSCR_SEED = 2'd1;
  localparam logic [1:0] DSCR_OFFSET = 2'd2;

  // Grant record on the link (128 bits, bits 127:59 reserved)
  localparam int GRANT_BITS = 59;

  typedef struct packed {
    logic [68:0] reserved;
    logic [15:0] rnti;
    logic [1:0] cdm_groups;
    logic [1:0] rv;
    logic [1:0] layers_m1;
    logic [4:0] mcs;
    logic [3:0] sym_count;
    logic [3:0] sym_start;
    logic [8:0] prb_count;
    logic [8:0] prb_start;
    logic [3:0] slot;
    logic [1:0] lane;
  } grant_t;

  // RRC settings of a lane, taken as a snapshot at dispatch
  typedef struct packed {
    logic [1:0] mcs_table;
    logic dmrs_type2;
    logic dmrs_typea_pos3;
    logic [1:0] dmrs_add_pos;
    logic [1:0] xoverhead;
    logic ptrs_enable;
    logic [4:0] ptrs_mcs1;
    logic [4:0] ptrs_mcs2;
    logic [4:0] ptrs_mcs3;
    logic [8:0] ptrs_nrb0;
    logic [8:0] ptrs_nrb1;
    logic lbrm_enable;
    logic [20:0] tbs_lbrm;
    logic [9:0] n_id;
  } settings_t;

  // Symbol plan: the closed form that the units share, ready a few cycles after dispatch
  typedef struct packed {
    logic [13:0] allocated;
    logic [13:0] dmrs;
    logic [13:0] ptrs;
    logic [2:0] ptrs_k;
    logic [1:0] ptrs_k_ref;
    logic [3:0] dmrs_re;
    logic [3:0] qm;
    logic [2:0] layers;
  } plan_t;

  // Lane register offsets (word addresses inside a lane's window)
  localparam logic [7:0] LREG_CTRL = 8'h00;
  localparam logic [7:0] LREG_PDSCH = 8'h01;
  localparam logic [7:0] LREG_PTRS = 8'h02;
  localparam logic [7:0] LREG_PTRS_NRB = 8'h03;
  localparam logic [7:0] LREG_LBRM = 8'h04;
  localparam logic [7:0] LREG_SCRAMBLING = 8'h05;
  localparam logic [7:0] LREG_STATUS = 8'h08;
  localparam logic [7:0] LREG_LATE_COUNT = 8'h09;
  localparam logic [7:0] LREG_MALFORMED_COUNT = 8'h0A;
  localparam logic [7:0] LREG_COMMIT_COUNT = 8'h0B;
  localparam logic [7:0] LREG_MAX_COMMIT_CYCLES = 8'h0C;
  localparam logic [7:0] LREG_BIST_CTRL = 8'h10;
  localparam logic [7:0] LREG_BIST_RESULT = 8'h11;

  // Global register offsets (cfg_addr[11:8] = 0)
  localparam logic [7:0] GREG_ID = 8'h00;
  localparam logic [7:0] GREG_DOMAIN_CMD = 8'h01;
  localparam logic [7:0] GREG_DOMAIN_STATE = 8'h02;
  localparam logic [7:0] GREG_DRAIN_TIMEOUT = 8'h03;
  localparam logic [7:0] GREG_STROBE_EARLY_COUNT = 8'h04;
  localparam logic [7:0] GREG_LANE_STATUS = 8'h05;
  localparam logic [7:0] GREG_DROP_COUNT0 = 8'h08;

  localparam logic [31:0] BLOCK_ID = 32'h5258_4346;

endpackage
