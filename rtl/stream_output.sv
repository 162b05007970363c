// Output stream unit. The exits are registered as they arrive from the tiles,
// and in every advancing cycle the enabled results with their valid bit set
// are packed in exit order and appended, lane by lane, to a ring of sixteen
// beats, which a run closes with its partial beat and the status beat. The
// loop controller advances only while the ring has credit for every result
// that can still arrive, and an advance reserves credit only for the exits
// whose PE writes in the slot of the advance four before it, as the
// configuration bus set them, so no result is lost under backpressure.

module stream_output
  import cgra_pkg::*;
#(
  localparam int EXIT_COUNT = 12
) (
  input  logic                                    clk,
  input  logic                                    rst_n,
  input  logic                                    port_rst_n,
  input  logic                                    scan_en,
  // Exits, straight from the PE result registers
  input  logic [EXIT_COUNT-1:0][DATA_WIDTH:0]     exits,
  // Loop registers
  input  logic [EXIT_COUNT-1:0]                   exit_mask,
  input  logic [3:0]                              results_per_advance,
  // Tile configuration bus, opcode and out fields
  input  logic [TILE_COUNT-1:0]                   cfg_valid,
  input  logic [CFG_ADDR_WIDTH-1:0]               cfg_addr,
  input  logic [CTX_OPCODE_WIDTH-1:0]             cfg_opcode,
  input  logic                                    cfg_out,
  // Strip pipeline
  input  logic                                    stage1_advance,
  input  logic [SLOT_WIDTH-1:0]                   stage1_slot,
  input  logic                                    stage1_end,
  input  logic                                    stage4_advance,
  input  logic                                    stage4_end,
  // Status fields
  input  logic [31:0]                             iterations,
  input  logic [15:0]                             dropped_beats,
  input  logic                                    short_count,
  input  logic                                    malformed_seen,
  input  logic                                    refused,
  output logic                                    status_taken,
  output logic                                    status_queued,
  // Credit for the controller
  output logic                                    room_advance,
  output logic                                    room_end,
  // Output stream
  output logic [8*DATA_WIDTH-1:0]                 m_axis_tdata,
  output logic [2*8-1:0]                          m_axis_tkeep,
  output logic                                    m_axis_tvalid,
  input  logic                                    m_axis_tready,
  output logic                                    m_axis_tlast,
  output logic                                    m_axis_tuser
);

  localparam int LANES = 8;
  // Sixteen rows: an advance's results hold credit from stage 1 until their
  // row is read, some six cycles at the port's full rate, on top of the two
  // advances that the room looks ahead and a partly filled row. Four
  // advances of twelve results and one of eight at an II of 7 (56 results,
  // what the port carries in seven cycles) need about 90, and eight rows
  // stop the controller whenever advances carry more than eight results.
  localparam int ROW_INDEX_WIDTH = 4;
  localparam int ROWS = 1 << ROW_INDEX_WIDTH;
  localparam int CAPACITY = ROWS * LANES;
  localparam int CREDIT_WIDTH = 8;
  localparam int STATUS_LANES = 4;

  // Exit registers, stage 4
  logic [EXIT_COUNT-1:0][DATA_WIDTH:0] exit_q;

  always_ff @(posedge clk) begin
    exit_q <= exits;
  end

  // Packing in exit order, in two steps to keep the logic shallow. Each
  // group of four exits is packed on its own, and the three groups are then
  // placed one after the other at offsets given by the counts before them.
  // A packed slot with nothing in it is zero, so the groups can be ORed.
  localparam int GROUP = 4;

  function automatic logic [2:0] ones(input logic [GROUP-1:0] bits);
    return 3'(bits[0]) + 3'(bits[1]) + 3'(bits[2]) + 3'(bits[3]);
  endfunction

  logic [EXIT_COUNT-1:0] selected;
  logic [2:0][2:0] group_count;
  logic [2:0][GROUP-1:0][DATA_WIDTH-1:0] group_results;
  logic [3:0] selected_count;
  logic [EXIT_COUNT-1:0][DATA_WIDTH-1:0] packed_results;

  for (genvar source = 0; source < EXIT_COUNT; source++) begin : g_select
    assign selected[source] = exit_mask[source] && exit_q[source][DATA_WIDTH];
  end

  for (genvar group = 0; group < 3; group++) begin : g_group
    logic [GROUP-1:0] group_selected;
    logic [GROUP-1:0][1:0] local_rank;

    assign group_selected = selected[GROUP*group+:GROUP];
    assign group_count[group] = ones(group_selected);

    for (genvar member = 0; member < GROUP; member++) begin : g_rank
      assign local_rank[member] = 2'(ones(group_selected & GROUP'((1 << member) - 1)));
    end

    for (genvar slot = 0; slot < GROUP; slot++) begin : g_slot
      logic [GROUP:slot][DATA_WIDTH-1:0] merged;

      assign merged[slot] = '0;

      for (genvar member = slot; member < GROUP; member++) begin : g_member
        assign merged[member+1] = merged[member] | ((group_selected[member] && local_rank[member] == 2'(slot)) ? exit_q[GROUP*group+member][DATA_WIDTH-1:0] : '0);
      end

      assign group_results[group][slot] = merged[GROUP];
    end
  end

  // Offsets of the second and third group, one-hot
  logic [3:0] third_base;
  logic [GROUP:0] second_offset;
  logic [2*GROUP:0] third_offset;

  assign third_base = 4'(group_count[0]) + 4'(group_count[1]);

  for (genvar offset = 0; offset <= 2 * GROUP; offset++) begin : g_offset
    if (offset <= GROUP) begin : g_second
      assign second_offset[offset] = group_count[0] == 3'(offset);
    end
    assign third_offset[offset] = third_base == 4'(offset);
  end

  for (genvar result = 0; result < EXIT_COUNT; result++) begin : g_pack
    logic [DATA_WIDTH-1:0] from_first;
    logic [GROUP-1:0][DATA_WIDTH-1:0] from_second;
    logic [GROUP-1:0][DATA_WIDTH-1:0] from_third;

    if (result < GROUP) begin : g_first
      assign from_first = group_results[0][result];
    end else begin : g_no_first
      assign from_first = '0;
    end

    for (genvar slot = 0; slot < GROUP; slot++) begin : g_slot
      if (result - slot >= 0 && result - slot <= GROUP) begin : g_second
        assign from_second[slot] = second_offset[result-slot] ? group_results[1][slot] : '0;
      end else begin : g_no_second
        assign from_second[slot] = '0;
      end

      if (result - slot >= 0 && result - slot <= 2 * GROUP) begin : g_third
        assign from_third[slot] = third_offset[result-slot] ? group_results[2][slot] : '0;
      end else begin : g_no_third
        assign from_third[slot] = '0;
      end
    end

    assign packed_results[result] = from_first | from_second[0] | from_second[1] | from_second[2] | from_second[3]
                                  | from_third[0] | from_third[1] | from_third[2] | from_third[3];
  end

  assign selected_count = stage4_advance ? third_base + 4'(group_count[2]) : '0;

  // Status beat, bits 63:0
  logic [STATUS_LANES*DATA_WIDTH-1:0] status_word;

  assign status_word = {13'd0, refused, malformed_seen, short_count, dropped_beats, iterations};
  assign status_taken = stage4_end;

  // Packed results, stage 5
  logic [EXIT_COUNT-1:0][DATA_WIDTH-1:0] stage5_results;
  logic [3:0] stage5_count;
  logic stage5_end;

  always_ff @(posedge clk) begin
    if (stage4_end)
      stage5_results <= (EXIT_COUNT * DATA_WIDTH)'(status_word);
    else
      stage5_results <= packed_results;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage5_count <= '0;
      stage5_end <= 1'b0;
    end else begin
      stage5_count <= stage4_end ? 4'(STATUS_LANES) : selected_count;
      stage5_end <= stage4_end;
    end
  end

  assign status_queued = stage5_end;

  // Ring write position. At the end of a run the partial beat is closed and
  // the status beat starts on a fresh row.
  logic [ROW_INDEX_WIDTH:0] write_row;
  logic [ROW_INDEX_WIDTH:0] read_row;
  logic [2:0] fill;
  logic [ROW_INDEX_WIDTH:0] base_row;
  logic [2:0] base_fill;
  logic [4:0] filled;

  assign base_row = (stage5_end && fill != '0) ? write_row + 1'b1 : write_row;
  assign base_fill = stage5_end ? '0 : fill;
  assign filled = 5'(base_fill) + 5'(stage5_count);

  // Lane writes. Result base_fill + k goes to lane (base_fill + k) mod 8, so
  // each lane takes at most two results, and those land on rows of opposite
  // parity: even and odd rows get a data bus each.
  logic [LANES-1:0][2:0] first_index;
  logic [LANES-1:0] first_enable;
  logic [LANES-1:0] second_enable;
  logic [LANES-1:0][ROW_INDEX_WIDTH:0] first_row;
  logic [LANES-1:0][ROW_INDEX_WIDTH:0] second_row;
  logic [LANES-1:0][DATA_WIDTH-1:0] first_data;
  logic [LANES-1:0][DATA_WIDTH-1:0] second_data;
  logic [LANES-1:0][DATA_WIDTH-1:0] even_data;
  logic [LANES-1:0][DATA_WIDTH-1:0] odd_data;
  logic [ROWS-1:0][LANES-1:0] cell_write;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_write
    logic [3:0] distance;

    // A borrow means the lane lies below the fill, so it starts a row later
    assign distance = 4'(lane) - 4'(base_fill);
    assign first_index[lane] = distance[2:0];
    assign first_enable[lane] = 4'(first_index[lane]) < stage5_count;
    assign second_enable[lane] = !first_index[lane][2] && ({1'b1, first_index[lane]} < stage5_count);
    assign first_row[lane] = base_row + (ROW_INDEX_WIDTH + 1)'(distance[3]);
    assign second_row[lane] = first_row[lane] + 1'b1;
    assign first_data[lane] = stage5_results[first_index[lane]];
    assign second_data[lane] = stage5_results[{2'b10, first_index[lane][1:0]}];
    assign even_data[lane] = first_row[lane][0] ? second_data[lane] : first_data[lane];
    assign odd_data[lane] = first_row[lane][0] ? first_data[lane] : second_data[lane];

    for (genvar row = 0; row < ROWS; row++) begin : g_row
      assign cell_write[row][lane] = (first_enable[lane] && first_row[lane][ROW_INDEX_WIDTH-1:0] == ROW_INDEX_WIDTH'(row))
                                  || (second_enable[lane] && second_row[lane][ROW_INDEX_WIDTH-1:0] == ROW_INDEX_WIDTH'(row));
    end
  end

  // Ring cells, one clock gate per lane of a row
  logic [ROWS-1:0][LANES*DATA_WIDTH-1:0] ring;

  for (genvar row = 0; row < ROWS; row++) begin : g_row
    for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
      logic cell_clk;
      logic [DATA_WIDTH-1:0] cell_data;
      logic [DATA_WIDTH-1:0] cell_q;

      clock_gate u_gate (
        .clk(clk),
        .enable(cell_write[row][lane]),
        .test_enable(scan_en),
        .gated_clk(cell_clk)
      );

      if (row % 2 == 0) begin : g_even
        assign cell_data = even_data[lane];
      end else begin : g_odd
        assign cell_data = odd_data[lane];
      end

      always_ff @(posedge cell_clk) begin
        cell_q <= cell_data;
      end

      assign ring[row][DATA_WIDTH*lane+:DATA_WIDTH] = cell_q;
    end
  end

  // Row kinds. A row is a full beat unless it was closed short or holds the
  // status. The kind is cleared when the row is next written rather than
  // when it is read, to keep m_axis_tready off these flags. Credit never
  // lets a row be written before it is read.
  logic [ROWS-1:0] row_partial;
  logic [ROWS-1:0] row_status;
  logic [ROWS-1:0][2:0] row_lanes;
  logic [ROWS-1:0] row_written;
  logic take_row;

  for (genvar row = 0; row < ROWS; row++) begin : g_written
    assign row_written[row] = |cell_write[row];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_row <= '0;
      fill <= '0;
      row_partial <= '0;
      row_status <= '0;
    end else begin
      row_partial <= row_partial & ~row_written;
      row_status <= row_status & ~row_written;
      if (stage5_end) begin
        if (fill != '0)
          row_partial[write_row[ROW_INDEX_WIDTH-1:0]] <= 1'b1;
        row_partial[base_row[ROW_INDEX_WIDTH-1:0]] <= 1'b1;
        row_status[base_row[ROW_INDEX_WIDTH-1:0]] <= 1'b1;
        write_row <= base_row + 1'b1;
        fill <= '0;
      end else begin
        write_row <= base_row + (ROW_INDEX_WIDTH + 1)'(filled[4:3]);
        fill <= filled[2:0];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (stage5_end) begin
      row_lanes[write_row[ROW_INDEX_WIDTH-1:0]] <= fill;
      row_lanes[base_row[ROW_INDEX_WIDTH-1:0]] <= 3'(STATUS_LANES);
    end
  end

  // Output register
  logic readable;
  logic [ROW_INDEX_WIDTH-1:0] read_index;
  logic [LANES-1:0] lane_kept;
  logic [LANES*DATA_WIDTH-1:0] row_stored;
  logic [8*DATA_WIDTH-1:0] row_data;
  logic [2*LANES-1:0] row_keep;

  assign read_index = read_row[ROW_INDEX_WIDTH-1:0];
  assign readable = read_row != write_row;
  assign take_row = readable && (!m_axis_tvalid || m_axis_tready);
  assign row_stored = ring[read_index];

  logic [LANES-1:0] partial_lanes;

  assign partial_lanes = (LANES'(1) << row_lanes[read_index]) - 1'b1;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_read
    assign lane_kept[lane] = !row_partial[read_index] || partial_lanes[lane];
    assign row_data[DATA_WIDTH*lane+:DATA_WIDTH] = lane_kept[lane] ? row_stored[DATA_WIDTH*lane+:DATA_WIDTH] : '0;
    assign row_keep[2*lane+:2] = {2{lane_kept[lane]}};
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      read_row <= '0;
    else if (take_row)
      read_row <= read_row + 1'b1;
  end

  // The beat registers sit behind a clock gate, so m_axis_tready, which
  // arrives late, drives one gate enable rather than 147 load selects.
  logic beat_clk;

  clock_gate u_beat_gate (
    .clk(clk),
    .enable(take_row || !port_rst_n),
    .test_enable(scan_en),
    .gated_clk(beat_clk)
  );

  always_ff @(posedge beat_clk) begin
    m_axis_tdata <= row_data;
  end

  always_ff @(posedge beat_clk) begin
    if (!port_rst_n) begin
      m_axis_tkeep <= '0;
      m_axis_tlast <= 1'b0;
      m_axis_tuser <= 1'b0;
    end else begin
      m_axis_tkeep <= row_keep;
      m_axis_tlast <= row_status[read_index];
      m_axis_tuser <= row_status[read_index];
    end
  end

  always_ff @(posedge clk) begin
    if (!port_rst_n)
      m_axis_tvalid <= 1'b0;
    else if (take_row)
      m_axis_tvalid <= 1'b1;
    else if (m_axis_tready)
      m_axis_tvalid <= 1'b0;
  end

  // Exit writers. For each slot we keep whether the exit's PE has out set and
  // an opcode other than NOP there, as the configuration bus writes it. A
  // reset clears them, as it turns every opcode into NOP. The same bits
  // are then read for the slot of the advance in stage 1.
  logic word_writes;
  logic [EXIT_COUNT-1:0] slot_writers;
  logic [EXIT_COUNT-1:0] slot_enabled;
  logic [3:0] slot_results;

  assign word_writes = cfg_out && cfg_opcode != OP_NOP;

  for (genvar source = 0; source < EXIT_COUNT; source++) begin : g_writer
    // W0 to W5 leave PE (0, y) and S0 to S5 leave PE (x, 0)
    localparam int X = source < 6 ? 0 : source - 6;
    localparam int Y = source < 6 ? source : 0;
    localparam int TILE = 3 * (Y / 2) + X / 2;
    localparam int PE = 2 * (Y % 2) + X % 2;

    logic [CONTEXT_DEPTH-1:0] writes;
    logic writes_now;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        writes <= '0;
      end else begin
        for (int slot = 0; slot < CONTEXT_DEPTH; slot++) begin
          if (cfg_valid[TILE] && cfg_addr == {CFG_PE_WIDTH'(PE), SLOT_WIDTH'(slot)})
            writes[slot] <= word_writes;
        end
      end
    end

    always_comb begin
      writes_now = 1'b0;
      for (int slot = 0; slot < CONTEXT_DEPTH; slot++) begin
        if (stage1_slot == SLOT_WIDTH'(slot))
          writes_now = writes[slot];
      end
    end

    assign slot_writers[source] = writes_now;
  end

  assign slot_enabled = slot_writers & exit_mask;
  assign slot_results = 4'(ones(slot_enabled[3:0])) + 4'(ones(slot_enabled[7:4])) + 4'(ones(slot_enabled[11:8]));

  // Results of the last four advances, newest first. The exits of an advance
  // carry the results of the operations that the advance four before it
  // issued, so entry 3 is what the advance in stage 1 reserves. Entries from
  // before a run stand for operations that the drain has already emptied.
  logic history_clk;
  logic [3:0][3:0] results_history;

  clock_gate u_history_gate (
    .clk(clk),
    .enable(stage1_advance || !rst_n),
    .test_enable(scan_en),
    .gated_clk(history_clk)
  );

  always_ff @(posedge history_clk) begin
    if (!rst_n)
      results_history <= '0;
    else
      results_history <= {results_history[2:0], slot_results};
  end

  // An advance is reserved one cycle after the controller decides it, so the
  // room must cover the advance before as well. After an advance in stage 1
  // those are the next two entries down.
  logic [4:0] threshold_held;
  logic [4:0] threshold_moved;

  assign threshold_held = 5'(results_history[3]) + 5'(results_history[2]);
  assign threshold_moved = 5'(results_history[2]) + 5'(results_history[1]);

  // Reservations to stage 4, where the unused part is found
  logic [3:0] stage1_results;
  logic [3:0] stage2_results;
  logic [3:0] stage3_results;
  logic [3:0] stage4_results;
  logic [3:0] stage5_unused;

  assign stage1_results = stage1_advance ? results_history[3] : '0;

  always_ff @(posedge clk) begin
    stage2_results <= stage1_results;
    stage3_results <= stage2_results;
    stage4_results <= stage3_results;
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      stage5_unused <= '0;
    else
      stage5_unused <= stage4_advance ? stage4_results - selected_count : '0;
  end

  // Credit, counted in results. Each advance reserves its results when it
  // leaves stage 1, and the unused part comes back in stage 5. A run end
  // reserves two rows, for its closed partial beat and its status beat, and
  // gets back what the partial beat did not waste. Its room also covers an
  // advance not yet reserved, at one result per enabled exit. Every row read
  // returns eight. The rooms are registered, and take the read of this cycle
  // as a late select.
  logic [CREDIT_WIDTH-1:0] credits;
  logic [CREDIT_WIDTH-1:0] reserved;
  logic [CREDIT_WIDTH-1:0] returned;
  logic [CREDIT_WIDTH-1:0] credits_kept;
  logic [CREDIT_WIDTH-1:0] credits_read;
  logic [4:0] advance_threshold;
  logic [4:0] advance_threshold_read;
  logic [CREDIT_WIDTH-1:0] end_threshold;
  logic [CREDIT_WIDTH-1:0] end_threshold_read;

  assign reserved = CREDIT_WIDTH'(stage1_results) + (stage1_end ? CREDIT_WIDTH'(2 * LANES) : '0);
  assign returned = CREDIT_WIDTH'(stage5_unused)
                  + (stage5_end ? ((fill != '0) ? CREDIT_WIDTH'(fill) : CREDIT_WIDTH'(LANES)) : '0);
  assign credits_kept = credits + returned - reserved;
  assign credits_read = credits_kept + CREDIT_WIDTH'(LANES);

  // A row read adds eight, so the rooms compare the kept credit with
  // thresholds eight lower in that case. m_axis_tready then only makes the
  // final select.
  assign advance_threshold = stage1_advance ? threshold_moved : threshold_held;
  assign advance_threshold_read = (advance_threshold > 5'(LANES)) ? advance_threshold - 5'(LANES) : '0;
  assign end_threshold = CREDIT_WIDTH'(2 * LANES) + CREDIT_WIDTH'(results_per_advance);
  assign end_threshold_read = CREDIT_WIDTH'(LANES) + CREDIT_WIDTH'(results_per_advance);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credits <= CREDIT_WIDTH'(CAPACITY);
      room_advance <= 1'b0;
      room_end <= 1'b0;
    end else if (take_row) begin
      credits <= credits_read;
      room_advance <= credits_kept >= CREDIT_WIDTH'(advance_threshold_read);
      room_end <= credits_kept >= end_threshold_read;
    end else begin
      credits <= credits_kept;
      room_advance <= credits_kept >= CREDIT_WIDTH'(advance_threshold);
      room_end <= credits_kept >= end_threshold;
    end
  end

endmodule
