// Configuration decoder. It takes packets from the head of the input FIFO
// while no nest runs, checks every beat against the header, and turns
// context packets into writes on the tile configuration bus, one word per
// cycle, and loop packets into the loop registers. A malformed packet is
// discarded up to the next tlast and blocks every start until a good loop
// packet has been taken. A well-formed start packet ends a discard and is
// taken as a refused start, so that every start gets its status beat. Data
// beats that no nest expects are dropped and counted.

module config_decoder
  import cgra_pkg::*;
#(
  parameter int ENTRY_COUNT = 12
) (
  input  logic                                     clk,
  input  logic                                     rst_n,
  input  logic                                     scan_en,
  // FIFO head
  input  logic                                     head_valid,
  input  logic                                     head_user,
  input  logic                                     head_last,
  input  logic [8*DATA_WIDTH-1:0]                  head_data,
  output logic                                     pop,
  // Controller
  input  logic                                     nest_busy,
  input  logic                                     nest_expecting,
  output logic                                     start,
  output logic                                     start_refused,
  // Loop registers
  output logic [LOOP_LEVELS-1:0][DATA_WIDTH-1:0]   bound_minus_two,
  output logic [LOOP_LEVELS-1:0]                   bound_is_one,
  output logic [LOOP_LEVELS-1:0]                   bound_is_zero,
  output logic [SLOT_WIDTH-1:0]                    interval_minus_one,
  output logic [STAGE_WIDTH-1:0]                   stages_minus_one,
  output logic [ENTRY_COUNT-1:0]                   exit_mask,
  output logic [3:0]                               results_per_advance,
  output logic [ENTRY_COUNT-1:0][5:0]              lane_map,
  // Tile configuration bus
  output logic [TILE_COUNT-1:0]                    cfg_valid,
  output logic [CFG_ADDR_WIDTH-1:0]                cfg_addr,
  output logic [CONTEXT_WIDTH-1:0]                 cfg_data,
  // Status
  input  logic                                     status_taken,
  output logic [15:0]                              dropped_beats,
  output logic                                     malformed_seen
);

  localparam logic [3:0] PACKET_CONTEXT = 4'd1;
  localparam logic [3:0] PACKET_LOOP = 4'd2;
  localparam logic [3:0] PACKET_START = 4'd3;

  localparam int HEADER_LENGTH_LSB = 8;
  localparam int HEADER_ADDRESS_LSB = 16;
  localparam int LOOP_INTERVAL_LSB = 64;
  localparam int LOOP_STAGES_LSB = 68;
  localparam int LOOP_EXIT_MASK_LSB = 72;
  localparam int SECOND_WORD_LSB = 64;

  typedef enum logic [2:0] {
    HEADER,
    CONTEXT,
    LOOP_BOUNDS,
    LOOP_LANES,
    DISCARD
  } packet_state_t;

  packet_state_t state;
  logic [7:0] remaining;
  logic [8:0] word_address;
  logic second_word;
  logic refuse;

  // Header fields
  logic [3:0] header_type;
  logic [7:0] header_length;
  logic header_fits;
  logic header_good;

  assign header_type = head_data[3:0];
  assign header_length = head_data[HEADER_LENGTH_LSB+:8];
  assign header_fits = (header_type == PACKET_CONTEXT && header_length >= 8'd2)
                    || (header_type == PACKET_LOOP && header_length == 8'd3)
                    || (header_type == PACKET_START && header_length == 8'd1);
  assign header_good = header_fits && (head_last == (header_length == 8'd1));

  // Payload checks
  logic payload_final;
  logic payload_good;
  logic interval_fits;
  logic beat_good;

  assign payload_final = remaining == 8'd1;
  assign payload_good = head_user && (head_last == payload_final);
  assign interval_fits = head_data[LOOP_INTERVAL_LSB+:SLOT_WIDTH] < SLOT_WIDTH'(CONTEXT_DEPTH);

  always_comb begin
    case (state)
      HEADER:      beat_good = header_good;
      LOOP_BOUNDS: beat_good = payload_good && interval_fits;
      default:     beat_good = payload_good;
    endcase
  end

  // Beats taken and dropped. A data beat between packets is not ours to take:
  // it waits for a running nest, or is dropped when none expects it.
  logic take;
  logic drop;
  logic malformed;
  logic start_packet;
  logic first_word_write;

  assign take = head_valid && !nest_busy && !start && !(state == HEADER && !head_user);
  assign drop = head_valid && !head_user && state == HEADER && !nest_expecting && !start;
  assign malformed = take && state != DISCARD && !beat_good;
  assign start_packet = take && (state == HEADER || state == DISCARD) && head_user && header_good
                     && header_type == PACKET_START;
  assign first_word_write = take && state == CONTEXT && beat_good && !second_word;

  // A context beat stays at the head while its first word is written
  assign pop = drop || (take && !first_word_write);

  // Packet state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= HEADER;
      second_word <= 1'b0;
    end else if (take) begin
      if (state == DISCARD) begin
        if (head_last)
          state <= HEADER;
      end else if (!beat_good) begin
        if (head_last)
          state <= HEADER;
        else
          state <= DISCARD;
      end else begin
        case (state)
          HEADER: begin
            if (header_type == PACKET_CONTEXT)
              state <= CONTEXT;
            else if (header_type == PACKET_LOOP)
              state <= LOOP_BOUNDS;
          end
          CONTEXT: begin
            second_word <= !second_word;
            if (second_word && payload_final)
              state <= HEADER;
          end
          LOOP_BOUNDS: state <= LOOP_LANES;
          default:     state <= HEADER;
        endcase
      end
    end
  end

  always_ff @(posedge clk) begin
    if (take && beat_good) begin
      if (state == HEADER) begin
        remaining <= header_length - 8'd1;
        word_address <= head_data[HEADER_ADDRESS_LSB+:9];
      end else if (state == CONTEXT) begin
        word_address <= word_address + 9'd1;
        if (second_word)
          remaining <= remaining - 8'd1;
      end else begin
        remaining <= remaining - 8'd1;
      end
    end
  end

  // Start command and error flags
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      start <= 1'b0;
      start_refused <= 1'b0;
      refuse <= 1'b0;
      malformed_seen <= 1'b0;
    end else begin
      start <= start_packet;
      start_refused <= refuse;
      if (malformed)
        refuse <= 1'b1;
      else if (take && state == LOOP_LANES && beat_good)
        refuse <= 1'b0;
      if (malformed)
        malformed_seen <= 1'b1;
      else if (status_taken)
        malformed_seen <= 1'b0;
    end
  end

  // Dropped beats. A nest is closed once its last iteration has issued, so
  // a beat dropped while it drains belongs to the next status beat, and the
  // count never depends on how long the drain takes.
  logic status_sent;
  logic drop_later;
  logic [15:0] dropped_later;
  logic [15:0] dropped_next;
  logic [15:0] later_next;

  assign drop_later = nest_busy && !status_sent;

  always_comb begin
    dropped_next = dropped_beats;
    later_next = dropped_later;
    if (drop && drop_later && later_next != '1)
      later_next = later_next + 16'd1;
    else if (drop && !drop_later && dropped_next != '1)
      dropped_next = dropped_next + 16'd1;
    if (status_taken) begin
      dropped_next = later_next;
      later_next = '0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      status_sent <= 1'b0;
      dropped_beats <= '0;
      dropped_later <= '0;
    end else begin
      if (status_taken)
        status_sent <= 1'b1;
      else if (!nest_busy)
        status_sent <= 1'b0;
      dropped_beats <= dropped_next;
      dropped_later <= later_next;
    end
  end

  // Tile configuration bus. Words with a slot beyond the context depth are
  // not written.
  logic [CONTEXT_WIDTH-1:0] word;
  logic [2:0] word_tile;
  logic [SLOT_WIDTH-1:0] word_slot;
  logic word_write;

  assign word = second_word ? head_data[SECOND_WORD_LSB+:CONTEXT_WIDTH] : head_data[CONTEXT_WIDTH-1:0];
  assign word_tile = word_address[8:6];
  assign word_slot = word_address[SLOT_WIDTH-1:0];
  assign word_write = take && state == CONTEXT && beat_good && word_slot < SLOT_WIDTH'(CONTEXT_DEPTH);

  always_ff @(posedge clk) begin
    cfg_addr <= word_address[CFG_ADDR_WIDTH-1:0];
    cfg_data <= word;
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      cfg_valid <= '0;
    else
      for (int tile = 0; tile < TILE_COUNT; tile++)
        cfg_valid[tile] <= word_write && word_tile == 3'(tile);
  end

  // Loop registers, which keep their contents through a reset. Beat 1 of a
  // loop packet is held, and every loop register is written from it and
  // beat 2 on the good beat 2, so a packet cut by a fault or a reset changes
  // nothing.
  logic hold_write;
  logic loop_write;
  logic hold_clk;
  logic loop_clk;
  logic [LOOP_LEVELS-1:0][DATA_WIDTH-1:0] held_bounds;
  logic [SLOT_WIDTH-1:0] held_interval;
  logic [STAGE_WIDTH-1:0] held_stages;
  logic [ENTRY_COUNT-1:0] held_mask;
  logic [3:0] mask_count;

  assign hold_write = take && state == LOOP_BOUNDS && beat_good;
  assign loop_write = take && state == LOOP_LANES && beat_good;

  always_comb begin
    mask_count = '0;
    for (int position = 0; position < ENTRY_COUNT; position++)
      mask_count = mask_count + 4'(held_mask[position]);
  end

  clock_gate u_hold_gate (
    .clk(clk),
    .enable(hold_write),
    .test_enable(scan_en),
    .gated_clk(hold_clk)
  );

  clock_gate u_loop_gate (
    .clk(clk),
    .enable(loop_write),
    .test_enable(scan_en),
    .gated_clk(loop_clk)
  );

  always_ff @(posedge hold_clk) begin
    held_bounds <= head_data[DATA_WIDTH*LOOP_LEVELS-1:0];
    held_interval <= head_data[LOOP_INTERVAL_LSB+:SLOT_WIDTH];
    held_stages <= head_data[LOOP_STAGES_LSB+:STAGE_WIDTH];
    held_mask <= head_data[LOOP_EXIT_MASK_LSB+:ENTRY_COUNT];
  end

  always_ff @(posedge loop_clk) begin
    for (int level = 0; level < LOOP_LEVELS; level++) begin
      bound_minus_two[level] <= held_bounds[level] - 16'd2;
      bound_is_one[level] <= held_bounds[level] == 16'd1;
      bound_is_zero[level] <= held_bounds[level] == 16'd0;
    end
    interval_minus_one <= held_interval;
    stages_minus_one <= held_stages;
    exit_mask <= held_mask;
    results_per_advance <= mask_count;
    lane_map <= head_data[6*ENTRY_COUNT-1:0];
  end

endmodule
