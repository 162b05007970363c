// Input stream unit. Every beat is captured in a register straight from the
// pins and then queued in a four-entry FIFO whose head is shared by the loop
// controller and the configuration decoder. A data beat popped by the
// controller follows the controller word down the strip's copy of the control
// pipeline, and each of the 12 entries takes its lane through its own delay
// line, so the PEs see beat k - delay during iteration k.

module stream_input
  import cgra_pkg::*;
#(
  parameter int ENTRY_COUNT = 12
) (
  input  logic                                    clk,
  input  logic                                    rst_n,
  input  logic                                    port_rst_n,
  input  logic                                    scan_en,
  // Input stream
  input  logic [8*DATA_WIDTH-1:0]                 s_axis_tdata,
  input  logic                                    s_axis_tvalid,
  output logic                                    s_axis_tready,
  input  logic                                    s_axis_tlast,
  input  logic                                    s_axis_tuser,
  // FIFO head
  input  logic                                    pop,
  output logic                                    head_valid,
  output logic                                    head_user,
  output logic                                    head_last,
  output logic [8*DATA_WIDTH-1:0]                 head_data,
  // Entries
  input  logic [ENTRY_COUNT-1:0][5:0]             lane_map,
  input  logic                                    entry_shift,
  input  logic                                    entry_beat,
  input  logic                                    entry_clear,
  output logic [ENTRY_COUNT-1:0][DATA_WIDTH:0]    entries
);

  localparam int BEAT_WIDTH = 8 * DATA_WIDTH;
  localparam int FIFO_INDEX_WIDTH = 2;
  localparam int FIFO_DEPTH = 1 << FIFO_INDEX_WIDTH;

  // Capture registers
  logic [BEAT_WIDTH-1:0] capture_data;
  logic capture_last;
  logic capture_user;
  logic capture_valid;
  logic capture_ready;
  logic push;

  always_ff @(posedge clk) begin
    capture_data <= s_axis_tdata;
    capture_last <= s_axis_tlast;
    capture_user <= s_axis_tuser;
  end

  always_ff @(posedge clk) begin
    if (!port_rst_n) begin
      capture_valid <= 1'b0;
      capture_ready <= 1'b0;
    end else begin
      capture_valid <= s_axis_tvalid;
      capture_ready <= s_axis_tready;
    end
  end

  assign push = capture_valid && capture_ready;

  // FIFO
  logic [FIFO_INDEX_WIDTH:0] count;
  logic [BEAT_WIDTH+1:0] head;

  sync_fifo #(
    .WIDTH(BEAT_WIDTH + 2),
    .INDEX_WIDTH(FIFO_INDEX_WIDTH)
  ) u_fifo (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .push(push),
    .push_data({capture_user, capture_last, capture_data}),
    .pop(pop),
    .head_valid(head_valid),
    .head_data(head),
    .count(count)
  );

  assign head_user = head[BEAT_WIDTH+1];
  assign head_last = head[BEAT_WIDTH];
  assign head_data = head[BEAT_WIDTH-1:0];

  // Ready. Pops are not counted, and up to three beats can still arrive
  // after this decision: the captured one, the one handshaken on this edge
  // and the one of the cycle that this ready opens.
  logic [FIFO_INDEX_WIDTH+1:0] claimed;
  logic ready_next;

  assign claimed = (FIFO_INDEX_WIDTH + 2)'(count) + (FIFO_INDEX_WIDTH + 2)'(push) + (FIFO_INDEX_WIDTH + 2)'(s_axis_tready) + 1'b1;
  assign ready_next = claimed <= (FIFO_INDEX_WIDTH + 2)'(FIFO_DEPTH);

  always_ff @(posedge clk) begin
    if (!port_rst_n)
      s_axis_tready <= 1'b0;
    else
      s_axis_tready <= ready_next;
  end

  // Popped beat, stage 1 and stage 2 of the strip pipeline
  logic [BEAT_WIDTH-1:0] beat_stage1;
  logic [BEAT_WIDTH-1:0] beat_stage2;

  always_ff @(posedge clk) begin
    beat_stage1 <= head_data;
    beat_stage2 <= beat_stage1;
  end

  // Write pointer, slot enables and beat valid bits, shared by all entries
  localparam int LINE_LENGTH = 8;

  logic line_clear;
  logic [2:0] write_slot;
  logic [LINE_LENGTH-1:0] slot_valid;
  logic [LINE_LENGTH-1:0] slot_enable;
  logic entry_enable;

  assign line_clear = entry_clear || !rst_n;

  always_ff @(posedge clk) begin
    if (line_clear) begin
      write_slot <= '0;
      slot_valid <= '0;
    end else if (entry_shift) begin
      write_slot <= write_slot + 1'b1;
      slot_valid[write_slot] <= entry_beat;
    end
  end

  for (genvar slot = 0; slot < LINE_LENGTH; slot++) begin : g_slot_enable
    assign slot_enable[slot] = entry_shift && write_slot == 3'(slot);
  end

  assign entry_enable = entry_shift || line_clear;

  // Entry delay lines, each fed with its own lane. Every line has its own
  // clock gates, so that each gate drives 16 or 17 neighbouring registers
  // and not one register in every line across the strip.
  for (genvar entry = 0; entry < ENTRY_COUNT; entry++) begin : g_entry
    logic [DATA_WIDTH-1:0] lane_data;
    logic [LINE_LENGTH-1:0] slot_clk;
    logic entry_clk;

    assign lane_data = beat_stage2[DATA_WIDTH*lane_map[entry][2:0]+:DATA_WIDTH];

    for (genvar slot = 0; slot < LINE_LENGTH; slot++) begin : g_slot_gate
      clock_gate u_gate (
        .clk(clk),
        .enable(slot_enable[slot]),
        .test_enable(scan_en),
        .gated_clk(slot_clk[slot])
      );
    end

    clock_gate u_entry_gate (
      .clk(clk),
      .enable(entry_enable),
      .test_enable(scan_en),
      .gated_clk(entry_clk)
    );

    entry_delay_line #(
      .LENGTH(LINE_LENGTH)
    ) u_line (
      .slot_clk(slot_clk),
      .entry_clk(entry_clk),
      .clear(line_clear),
      .write_slot(write_slot),
      .slot_valid(slot_valid),
      .delay(lane_map[entry][5:3]),
      .insert_valid(entry_beat),
      .insert_data(lane_data),
      .entry(entries[entry])
    );
  end

endmodule
