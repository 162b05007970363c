// Four-state reset check of cgra_array, which fails when a control output is X or Z after reset
`timescale 1ns/1ps

module reset_xcheck_tb;

  localparam int SCAN_CHAINS = 38;
  localparam real CLK_PERIOD = 1.0;
  localparam real SCAN_PERIOD = 5.0;

  // Every register starts at X. The port handshake registers take reset on
  // the first edge that samples rst_n low, the strip on the second and the
  // tiles on the third, so the check starts after the third edge.
  localparam int SETTLE_EDGES = 3;
  localparam int HANDSHAKE_LIMIT = 64;

  int reset_cycles = 4;
  int check_cycles = 400;

  logic                   clk;
  logic                   rst_n;
  logic [127:0]           s_axis_tdata;
  logic                   s_axis_tvalid;
  logic                   s_axis_tready;
  logic                   s_axis_tlast;
  logic                   s_axis_tuser;
  logic [127:0]           m_axis_tdata;
  logic [15:0]            m_axis_tkeep;
  logic                   m_axis_tvalid;
  logic                   m_axis_tready;
  logic                   m_axis_tlast;
  logic                   m_axis_tuser;
  logic                   scan_clk;
  logic                   test_mode;
  logic                   scan_en;
  logic [SCAN_CHAINS-1:0] scan_in;
  logic [SCAN_CHAINS-1:0] scan_out;

  cgra_array dut (
    .clk(clk),
    .rst_n(rst_n),
    .s_axis_tdata(s_axis_tdata),
    .s_axis_tvalid(s_axis_tvalid),
    .s_axis_tready(s_axis_tready),
    .s_axis_tlast(s_axis_tlast),
    .s_axis_tuser(s_axis_tuser),
    .m_axis_tdata(m_axis_tdata),
    .m_axis_tkeep(m_axis_tkeep),
    .m_axis_tvalid(m_axis_tvalid),
    .m_axis_tready(m_axis_tready),
    .m_axis_tlast(m_axis_tlast),
    .m_axis_tuser(m_axis_tuser),
    .scan_clk(scan_clk),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Clocks
  initial begin
    clk = 1'b0;
    forever #(CLK_PERIOD / 2) clk = ~clk;
  end

  initial begin
    scan_clk = 1'b0;
    forever #(SCAN_PERIOD / 2) scan_clk = ~scan_clk;
  end

  // Control outputs, as one vector for the check
  logic [20+SCAN_CHAINS-1:0] control;

  assign control = {s_axis_tready, m_axis_tvalid, m_axis_tlast, m_axis_tuser, m_axis_tkeep, scan_out};

  function automatic string unknown_outputs();
    string names;
    names = "";
    if ($isunknown(s_axis_tready))
      names = {names, " s_axis_tready"};
    if ($isunknown(m_axis_tvalid))
      names = {names, " m_axis_tvalid"};
    if ($isunknown(m_axis_tlast))
      names = {names, " m_axis_tlast"};
    if ($isunknown(m_axis_tuser))
      names = {names, " m_axis_tuser"};
    if ($isunknown(m_axis_tkeep))
      names = {names, " m_axis_tkeep"};
    if ($isunknown(scan_out))
      names = {names, " scan_out"};
    return names;
  endfunction

  int edges = 0;
  int checks = 0;
  int failures = 0;
  int accepted = 0;
  int returned = 0;

  always @(posedge clk)
    edges <= edges + 1;

  // Sample between edges, once the outputs have settled
  always @(negedge clk) begin
    if (edges >= SETTLE_EDGES && checks < check_cycles) begin
      checks++;
      if ($isunknown(control)) begin
        failures++;
        if (failures <= 10)
          $display("X/Z after edge %0d (rst_n %b):%s", edges, rst_n, unknown_outputs());
      end
      if (s_axis_tvalid && s_axis_tready === 1'b1)
        accepted++;
      if (m_axis_tvalid === 1'b1 && m_axis_tready)
        returned++;
    end
  end

  int status_beats = 0;

  always @(posedge clk)
    if (m_axis_tvalid === 1'b1 && m_axis_tready && m_axis_tuser === 1'b1)
      status_beats <= status_beats + 1;

  // Stimulus, in functional mode
  task automatic random_beats(input int cycles);
    repeat (cycles) begin
      @(posedge clk);
      #(CLK_PERIOD / 4);
      s_axis_tdata = {$urandom, $urandom, $urandom, $urandom};
      s_axis_tvalid = $urandom_range(0, 1);
      s_axis_tlast = $urandom_range(0, 1);
      s_axis_tuser = 1'b0;
      m_axis_tready = $urandom_range(0, 3) != 0;
    end
  endtask

  task automatic send_beat(input logic [127:0] data, input logic last, input logic user);
    @(posedge clk);
    #(CLK_PERIOD / 4);
    s_axis_tdata = data;
    s_axis_tvalid = 1'b1;
    s_axis_tlast = last;
    s_axis_tuser = user;
    m_axis_tready = $urandom_range(0, 3) != 0;
    for (int wait_cycles = 0; wait_cycles < HANDSHAKE_LIMIT; wait_cycles++) begin
      @(posedge clk);
      if (s_axis_tready === 1'b1)
        break;
      if (wait_cycles == HANDSHAKE_LIMIT - 1) begin
        failures++;
        $display("configuration beat not taken in %0d cycles", HANDSHAKE_LIMIT);
      end
    end
    #(CLK_PERIOD / 4);
    s_axis_tvalid = 1'b0;
    s_axis_tuser = 1'b0;
  endtask

  initial begin
    int seed;

    if ($value$plusargs("reset_cycles=%d", reset_cycles))
      $display("reset held for %0d edges", reset_cycles);
    void'($value$plusargs("check_cycles=%d", check_cycles));
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    void'($urandom(seed));

    rst_n = 1'b0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    s_axis_tdata = '0;
    s_axis_tvalid = 1'b0;
    s_axis_tlast = 1'b0;
    s_axis_tuser = 1'b0;
    m_axis_tready = 1'b0;

    repeat (reset_cycles)
      @(posedge clk);
    #(CLK_PERIOD / 4) rst_n = 1'b1;

    // Random data beats, which are dropped with no nest running
    random_beats(check_cycles / 4);

    // An empty nest: a loop packet with zero bounds, then a start, which
    // sends its status beat through the output unit. A start without a loop
    // packet would run on bounds that reset leaves X.
    send_beat(128'h0302, 1'b0, 1'b1);
    send_beat(128'h0, 1'b0, 1'b1);
    send_beat(128'h0, 1'b1, 1'b1);
    send_beat(128'h0103, 1'b1, 1'b1);

    while (checks < check_cycles)
      random_beats(1);

    @(negedge clk);
    $display("%0d cycles checked from edge %0d, %0d beats accepted, %0d beats returned, %0d status beats",
             checks, SETTLE_EDGES, accepted, returned, status_beats);
    if (status_beats != 1) begin
      failures++;
      $display("expected one status beat from the empty nest");
    end
    if (checks == check_cycles && failures == 0) begin
      $display("RESET XCHECK PASS");
      $finish;
    end
    $display("RESET XCHECK FAIL: %0d failed checks", failures);
    $fatal(1);
  end

endmodule
