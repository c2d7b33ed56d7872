// Register-port bridge against a core reset that ends while a write is on its way
`timescale 1ns/100fs

module rxcfg_bridge_window_tb;

  localparam real CFG_PERIOD = 2.5;
  localparam int ACK_TIMEOUT = 80;
  localparam logic [11:0] WRITE_ADDR = 12'h010;

  // Settings
  real period_ns = 0.833;
  real link_ns;
  real first_ns = -2.0;
  real last_ns = 1.0;
  real step_ns = 0.25;
  real req_lag_ns = 0.010;

  // Ports
  logic clk_core = 1'b0;
  logic clk_cfg = 1'b0;
  logic rst_core_n = 1'b0;
  logic rst_cfg_n = 1'b0;
  logic cfg_req = 1'b0;
  logic cfg_write = 1'b0;
  logic [11:0] cfg_addr = '0;
  logic [31:0] cfg_wdata = '0;
  logic cfg_ack;
  logic cfg_error;
  logic [31:0] cfg_rdata;

  // Resets
  logic core_port_rst_n;
  logic core_rst_n;
  logic cfg_port_rst_n;
  logic cfg_rst_n;

  rxcfg_reset_sync u_core_reset (
    .clk(clk_core),
    .rst_in_n(rst_core_n),
    .port_rst_n(core_port_rst_n),
    .logic_rst_n(core_rst_n)
  );

  rxcfg_reset_sync u_cfg_reset (
    .clk(clk_cfg),
    .rst_in_n(rst_cfg_n),
    .port_rst_n(cfg_port_rst_n),
    .logic_rst_n(cfg_rst_n)
  );

  // Link, as each half drives it
  logic cfg_link_req;
  logic cfg_link_write;
  logic [11:0] cfg_link_addr;
  logic [31:0] cfg_link_wdata;
  logic core_link_ack;
  logic core_link_error;
  logic [31:0] core_link_rdata;

  // Link, as each half sees it
  logic link_req;
  logic bus_write;
  logic [11:0] bus_addr;
  logic [31:0] bus_wdata;
  logic link_ack;
  logic link_error;
  logic [31:0] link_rdata;

  // Core register bus
  logic bus_valid;
  logic bus_ack;
  logic bus_error = 1'b0;
  logic [31:0] bus_rdata = '0;

  // Bridge halves
  // The core reset reaches the port half without delay, its earliest arrival.
  // The port then sees the core awake as soon as it can, which is the hardest
  // case for the core half's window.
  rxcfg_bridge_cfg u_cfg (
    .clk(clk_cfg),
    .rst_n(cfg_rst_n),
    .port_rst_n(cfg_port_rst_n),
    .cfg_req(cfg_req),
    .cfg_write(cfg_write),
    .cfg_addr(cfg_addr),
    .cfg_wdata(cfg_wdata),
    .cfg_ack(cfg_ack),
    .cfg_error(cfg_error),
    .cfg_rdata(cfg_rdata),
    .core_rst_n(core_rst_n),
    .link_req(cfg_link_req),
    .link_write(cfg_link_write),
    .link_addr(cfg_link_addr),
    .link_wdata(cfg_link_wdata),
    .link_ack(link_ack),
    .link_error(link_error),
    .link_rdata(link_rdata)
  );

  rxcfg_bridge_core u_core (
    .clk(clk_core),
    .rst_n(core_rst_n),
    .port_rst_n(core_port_rst_n),
    .link_req(link_req),
    .link_ack(core_link_ack),
    .link_error(core_link_error),
    .link_rdata(core_link_rdata),
    .bus_valid(bus_valid),
    .bus_ack(bus_ack),
    .bus_error(bus_error),
    .bus_rdata(bus_rdata)
  );

  // Link delay
  // Transport delay, so that every change arrives however close the next one
  // follows. The crossing constraints allow up to link_ns on each signal.
  always @(cfg_link_req) link_req <= #(link_ns) cfg_link_req;
  always @(cfg_link_write) bus_write <= #(link_ns) cfg_link_write;
  always @(cfg_link_addr) bus_addr <= #(link_ns) cfg_link_addr;
  always @(cfg_link_wdata) bus_wdata <= #(link_ns) cfg_link_wdata;
  always @(core_link_ack) link_ack <= #(link_ns) core_link_ack;
  always @(core_link_error) link_error <= #(link_ns) core_link_error;
  always @(core_link_rdata) link_rdata <= #(link_ns) core_link_rdata;

  // Register bus model
  // It answers bus_latency cycles after bus_valid. A latency above three
  // breaks the core half's answer assertion, which makes a bad input for the
  // rules that read the log.
  int bus_latency = 1;
  logic [7:0] valid_history = '0;
  int writes;
  int wrong_writes;
  logic [31:0] expected_wdata;

  assign bus_ack = valid_history[bus_latency - 1];

  always @(posedge clk_core) begin
    valid_history <= core_rst_n ? {valid_history[6:0], bus_valid} : '0;
    if (core_rst_n && bus_valid && bus_write) begin
      writes++;
      if (bus_addr !== WRITE_ADDR || bus_wdata !== expected_wdata) begin
        wrong_writes++;
      end
    end
  end

  // Requests passed on by the port half
  bit link_raised;

  always @(posedge cfg_link_req) link_raised = 1'b1;

  // Clocks
  // clk_core rises at core_origin + k * period_ns. A case moves the origin
  // while the core is in reset, and the edge already pending keeps its time.
  realtime core_origin = 0.0;

  initial forever #(CFG_PERIOD / 2) clk_cfg = !clk_cfg;

  initial begin
    realtime next;
    forever begin
      next = core_origin + period_ns * ($floor(($realtime - core_origin) / period_ns) + 1.0);
      #(next - $realtime) clk_core = 1'b1;
      #(period_ns / 2) clk_core = 1'b0;
    end
  end

  // One case
  // The request rises lag ns after a clk_cfg edge, so the port passes it on
  // at its third edge, 7.5 ns less lag later. It rises offset ns after
  // rst_core_n (before it where negative), and clk_core's first edge follows
  // rst_core_n by core_edge ns.
  int cases;
  int failures;
  bit any_written;
  real earliest_written;
  real earliest_edge;

  // Times are kept on the simulator's 100 fs grid
  function automatic real on_grid(input real value);
    return $floor(value * 10000.0 + 0.5) / 10000.0;
  endfunction

  task automatic run_case(input string name, input real offset, input real core_edge, input real lag);
    realtime request_time;
    realtime release_time;
    bit acked;
    bit refused;
    bit written;
    bit good;
    string outcome;
    string label;

    rst_core_n = 1'b0;
    #10;
    @(posedge clk_cfg);
    request_time = $realtime + CFG_PERIOD * (2 + $ceil((offset > 0.0 ? offset : 0.0) / CFG_PERIOD)) + lag;
    release_time = request_time - offset;
    core_origin = release_time + core_edge;
    writes = 0;
    wrong_writes = 0;
    link_raised = 1'b0;
    expected_wdata = 32'hC0DE_0000 + cases;

    fork
      begin
        #(request_time - $realtime);
        cfg_write = 1'b1;
        cfg_addr = WRITE_ADDR;
        cfg_wdata = expected_wdata;
        cfg_req = 1'b1;
      end
      begin
        #(release_time - $realtime);
        rst_core_n = 1'b1;
      end
    join

    // Answer
    acked = 1'b0;
    for (int cycle = 0; cycle < ACK_TIMEOUT && !acked; cycle++) begin
      @(negedge clk_cfg);
      acked = cfg_ack === 1'b1;
    end
    refused = cfg_error === 1'b1;
    cfg_req = 1'b0;
    for (int cycle = 0; cycle < 8 && cfg_ack !== 1'b0; cycle++) begin
      @(negedge clk_cfg);
    end
    #30;
    written = writes > 0;

    // Verdict
    // A request that rose while rst_core_n was low must be refused with no
    // effect. A later one may be written or refused, but never both.
    if (!acked) begin
      outcome = "no answer";
    end else if (refused && written) begin
      outcome = "written and refused";
    end else if (refused) begin
      outcome = link_raised ? "refused by core" : "refused at port";
    end else if (written) begin
      outcome = "written";
    end else begin
      outcome = "lost";
    end
    if (writes > 1) begin
      outcome = $sformatf("%s %0d times", outcome, writes);
    end else if (wrong_writes > 0) begin
      outcome = {outcome, " with wrong data"};
    end

    if (offset < 0.0) begin
      good = acked && refused && !written;
    end else begin
      good = acked && (refused != written) && writes <= 1;
    end
    good = good && wrong_writes == 0;

    if (written && (!any_written || offset < earliest_written)) begin
      any_written = 1'b1;
      earliest_written = offset;
      earliest_edge = core_edge;
    end

    cases++;
    if (!good) begin
      failures++;
    end
    label = name;
    while (label.len() < 6) begin
      label = {label, " "};
    end
    $display("%s %s req %7.4f ns  edge %6.4f ns  %s", good ? "PASS" : "FAIL", label, offset, core_edge, outcome);
  endtask

  // Cases
  initial begin
    real core_edges [$];
    real edge_ns;
    int steps;

    void'($value$plusargs("period_ns=%f", period_ns));
    if (!$value$plusargs("link_ns=%f", link_ns)) begin
      link_ns = period_ns;
    end
    void'($value$plusargs("first_ns=%f", first_ns));
    void'($value$plusargs("last_ns=%f", last_ns));
    void'($value$plusargs("step_ns=%f", step_ns));
    void'($value$plusargs("req_lag_ns=%f", req_lag_ns));
    void'($value$plusargs("bus_latency=%d", bus_latency));
    if ($value$plusargs("edge_ns=%f", edge_ns)) begin
      core_edges = '{edge_ns};
    end else begin
      core_edges = '{0.010, on_grid(period_ns / 4), on_grid(period_ns / 2),
                on_grid(3 * period_ns / 4), on_grid(period_ns - 0.010)};
    end
    $display("bridge window: clk_core %.3f ns, link %.3f ns, sweep requests %.4f ns after a clk_cfg edge",
             period_ns, link_ns, req_lag_ns);

    // Port settled
    #(4 * CFG_PERIOD);
    rst_cfg_n = 1'b1;
    #(10 * CFG_PERIOD);

    // Corner of the reset table's first row: the request rises 0.01 ns before
    // rst_core_n and is passed on 7.49 ns after it rose
    run_case("corner", -0.010, 0.010, 0.010);

    // The same within a picosecond. A window that is short by a few
    // picoseconds passes the corner case and fails here. The times are below
    // the picosecond so that no edge of one clock meets an edge of the other.
    run_case("limit", -0.0002, 0.0002, 0.0002);

    // Sweep
    steps = $rtoi((last_ns - first_ns) / step_ns + 0.5);
    for (int step = 0; step <= steps; step++) begin
      foreach (core_edges[index]) begin
        run_case("sweep", on_grid(first_ns + step * step_ns), core_edges[index], req_lag_ns);
      end
    end

    if (any_written) begin
      $display("earliest write: req %.4f ns  edge %.4f ns", earliest_written, earliest_edge);
    end else begin
      $display("earliest write: none");
    end
    if (failures == 0) begin
      $display("BRIDGE PASS (%0d cases)", cases);
      $finish;
    end else begin
      $display("BRIDGE FAIL (%0d of %0d cases)", failures, cases);
      $fatal(1, "bridge window: %0d cases failed", failures);
    end
  end

endmodule
