// Loop controller. It flattens four nested loops into one iteration stream
// and issues an iteration at the start of every initiation interval, as long
// as its data beat is at the head of the input FIFO and the output unit has
// room for all results still to come. Loop counters step with one increment
// and one select each, using last-value flags kept one iteration ahead.
// After the last issue it keeps advancing until the last operation has left
// E3 and its result has been sampled, and then closes the run.

module loop_controller
  import cgra_pkg::*;
(
  input  logic                                     clk,
  input  logic                                     rst_n,
  input  logic                                     scan_en,
  // Loop registers
  input  logic [LOOP_LEVELS-1:0][DATA_WIDTH-1:0]   bound_minus_two,
  input  logic [LOOP_LEVELS-1:0]                   bound_is_one,
  input  logic [LOOP_LEVELS-1:0]                   bound_is_zero,
  input  logic [SLOT_WIDTH-1:0]                    interval_minus_one,
  input  logic [STAGE_WIDTH-1:0]                   stages_minus_one,
  // Start command
  input  logic                                     start,
  input  logic                                     start_refused,
  // Input FIFO head
  input  logic                                     head_valid,
  input  logic                                     head_user,
  output logic                                     pop,
  // Output unit
  input  logic                                     room_advance,
  input  logic                                     room_end,
  input  logic                                     status_queued,
  output logic                                     nest_clear,
  output logic                                     run_end,
  output logic [31:0]                              iterations,
  output logic                                     short_count,
  output logic                                     refused,
  // Nest state
  output logic                                     busy,
  output logic                                     expecting_data,
  output logic [CTRL_WIDTH-1:0]                    ctrl_word
);

  typedef enum logic [2:0] {
    IDLE,
    RUN,
    DRAIN,
    CLOSE,
    REPORT
  } state_t;

  state_t state;
  logic [SLOT_WIDTH-1:0] slot;
  logic due;
  logic [MAX_STAGES-1:0] stage_valid;
  logic [4:0] drain_intervals;
  logic [1:0] tail_cycles;

  // Counters of the next iteration to issue, with its flags
  logic [LOOP_LEVELS-1:0][DATA_WIDTH-1:0] index;
  logic [LOOP_LEVELS-1:0] first;
  logic [LOOP_LEVELS-1:0] last;

  // Flags of the newest iteration issued
  logic [LOOP_LEVELS-1:0] newest_first;
  logic [LOOP_LEVELS-1:0] newest_last;

  // Advance and issue
  logic running;
  logic draining;
  logic beat_ready;
  logic cut_short;
  logic advance;
  logic issue;
  logic issue_iteration;
  logic final_iteration;

  assign running = state == RUN;
  assign draining = state == DRAIN;
  assign beat_ready = head_valid && !head_user;
  assign cut_short = running && due && head_valid && head_user;
  assign advance = room_advance && (draining || (running && (!due || beat_ready)));
  assign issue = advance && due;
  assign issue_iteration = issue && running;
  assign final_iteration = &last;
  assign pop = issue_iteration;

  // Controller word. A stage at or past the configured count never becomes
  // valid, since the drain does not wait for it. The mask comes from a loop
  // register, so it stays off the issue path.
  logic [MAX_STAGES-1:0] stage_valid_next;
  logic [MAX_STAGES-1:1] stage_kept;

  for (genvar stage = 1; stage < MAX_STAGES; stage++) begin : g_stage_kept
    assign stage_kept[stage] = STAGE_WIDTH'(stage) <= stages_minus_one;
  end

  assign stage_valid_next = {stage_valid[MAX_STAGES-2:0] & stage_kept, issue_iteration};

  always_comb begin
    ctrl_word = '0;
    ctrl_word[CTRL_ADVANCE] = advance;
    ctrl_word[CTRL_ISSUE] = issue;
    ctrl_word[CTRL_SLOT_LSB+:SLOT_WIDTH] = slot;
    ctrl_word[CTRL_STAGE_VALID_LSB+:MAX_STAGES] = issue ? stage_valid_next : stage_valid;
    ctrl_word[CTRL_FIRST_LSB+:LOOP_LEVELS] = issue_iteration ? first : newest_first;
    ctrl_word[CTRL_LAST_LSB+:LOOP_LEVELS] = issue_iteration ? last : newest_last;
  end

  // Loop counters. Loop L steps when every inner loop is at its last value,
  // and its next last flag compares the current index with B - 2, so no
  // incremented value is compared. The next values are ready before the
  // issue decision, which only opens the clock gate, so that decision never
  // runs through an incrementer.
  logic [LOOP_LEVELS-1:0] step;
  logic inner_last;
  logic load;
  logic counter_clk;
  logic [LOOP_LEVELS-1:0][DATA_WIDTH-1:0] index_next;
  logic [LOOP_LEVELS-1:0] last_next;

  always_comb begin
    inner_last = 1'b1;
    for (int level = 0; level < LOOP_LEVELS; level++) begin
      step[level] = inner_last;
      inner_last = inner_last && last[level];
    end
  end

  for (genvar level = 0; level < LOOP_LEVELS; level++) begin : g_next
    assign index_next[level] = last[level] ? '0 : index[level] + 1'b1;
    assign last_next[level] = last[level] ? bound_is_one[level] : index[level] == bound_minus_two[level];
  end

  assign load = state == IDLE && start;

  clock_gate u_counter_gate (
    .clk(clk),
    .enable(load || issue_iteration || !rst_n),
    .test_enable(scan_en),
    .gated_clk(counter_clk)
  );

  always_ff @(posedge counter_clk) begin
    if (!rst_n) begin
      newest_first <= '0;
      newest_last <= '0;
    end else if (!load) begin
      newest_first <= first;
      newest_last <= last;
    end
  end

  // Iteration count. The upper half takes the carry of the lower half one
  // cycle later, which keeps a 32-bit carry out of the issue cycle. The
  // count is read only after the drain, long after the last carry.
  logic [15:0] iterations_low;
  logic [15:0] iterations_high;
  logic low_carry;
  logic issued_any;

  always_ff @(posedge counter_clk) begin
    if (!rst_n || load) begin
      iterations_low <= '0;
      issued_any <= 1'b0;
    end else begin
      iterations_low <= iterations_low + 16'd1;
      issued_any <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || load) begin
      low_carry <= 1'b0;
      iterations_high <= '0;
    end else begin
      low_carry <= issue_iteration && (&iterations_low);
      if (low_carry)
        iterations_high <= iterations_high + 16'd1;
    end
  end

  assign iterations = {iterations_high, iterations_low};

  always_ff @(posedge counter_clk) begin
    if (load) begin
      index <= '0;
      first <= '1;
      last <= bound_is_one;
    end else begin
      for (int level = 0; level < LOOP_LEVELS; level++) begin
        if (step[level]) begin
          index[level] <= index_next[level];
          first[level] <= last[level];
          last[level] <= last_next[level];
        end
      end
    end
  end

  // Interval timing and run state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      slot <= '0;
      due <= 1'b1;
      stage_valid <= '0;
      drain_intervals <= '0;
      tail_cycles <= '0;
      short_count <= 1'b0;
      refused <= 1'b0;
    end else begin
      if (advance) begin
        slot <= (slot == interval_minus_one) ? '0 : slot + 1'b1;
        due <= slot == interval_minus_one;
      end
      if (issue)
        stage_valid <= stage_valid_next;

      case (state)
        IDLE: begin
          if (start) begin
            slot <= '0;
            due <= 1'b1;
            stage_valid <= '0;
            short_count <= 1'b0;
            refused <= start_refused;
            if (start_refused || |bound_is_zero)
              state <= CLOSE;
            else
              state <= RUN;
          end
        end
        RUN: begin
          // Every stage of the last iteration still has to pass, then
          // E1 to E3 of its last operation and the sampling of its result.
          drain_intervals <= 5'(stages_minus_one) + 5'd1;
          tail_cycles <= 2'd3;
          if (issue_iteration && final_iteration) begin
            state <= DRAIN;
          end else if (cut_short) begin
            short_count <= 1'b1;
            if (!issued_any)
              state <= CLOSE;
            else
              state <= DRAIN;
          end
        end
        DRAIN: begin
          if (advance) begin
            if (drain_intervals != '0) begin
              if (due)
                drain_intervals <= drain_intervals - 5'd1;
            end else begin
              tail_cycles <= tail_cycles - 2'd1;
              if (tail_cycles == 2'd1)
                state <= CLOSE;
            end
          end
        end
        CLOSE: begin
          if (room_end)
            state <= REPORT;
        end
        default: begin
          if (status_queued)
            state <= IDLE;
        end
      endcase
    end
  end

  assign nest_clear = state == IDLE && start;
  assign run_end = state == CLOSE && room_end;
  assign busy = state != IDLE;
  assign expecting_data = running;

endmodule
