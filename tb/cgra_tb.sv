// Top-level testbench of cgra_array
module cgra_tb;

  // The bench plays the generated cases of tests/cases through the two stream
  // ports and compares every output beat with the reference model's beat list.
  // Each run (+test=NAME, +seed=N) picks its cases, its stall pattern, its
  // resets and, for the shift run, a scan shift ahead of the case. Throughout,
  // it checks the port handshake rules around reset, and it prints BENCH PASS
  // as its last line only when every check has held.

  localparam int SCAN_CHAINS = 38;
  localparam int MAX_BEATS = 32768;
  localparam longint WATCHDOG_CYCLES = 4000;
  localparam longint RUN_LIMIT_CYCLES = 2_000_000;
  localparam int QUIET_CYCLES = 48;
  localparam int POWER_UP_RESET_CYCLES = 4;
  localparam int FORCED_STALL_CYCLES = 64;
  localparam int SLOW_SINK_GAP = 8;
  localparam real SCAN_PERIOD_NS = 5.0;
  localparam int SHIFT_CYCLES = 600;

  typedef enum {
    STALL_NONE,
    STALL_RANDOM,
    STALL_HEAVY,
    STALL_RESET,
    STALL_SLOW_SINK
  } stall_profile_t;

  typedef struct packed {
    int in_first;
    int in_last;
    int out_first;
    int out_last;
  } segment_range_t;

  // Ports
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
  /* verilator lint_off UNUSEDSIGNAL */
  logic [SCAN_CHAINS-1:0] scan_out;
  /* verilator lint_on UNUSEDSIGNAL */

  cgra_array dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tready (s_axis_tready),
    .s_axis_tlast  (s_axis_tlast),
    .s_axis_tuser  (s_axis_tuser),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tkeep  (m_axis_tkeep),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tready (m_axis_tready),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tuser  (m_axis_tuser),
    .scan_clk      (scan_clk),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // Run settings
  string          test_name;
  string          cases_dir;
  string          case_name;
  real            period_ns;
  int unsigned    seed;
  stall_profile_t profile;

  // Clocks
  bit clk_running;
  bit scan_clk_running;

  task automatic run_clock();
    forever begin
      /* verilator lint_off ZERODLY */
      #(period_ns / 2.0 * 1ns);
      /* verilator lint_on ZERODLY */
      if (clk_running || clk) clk = !clk;
    end
  endtask

  task automatic run_scan_clock();
    forever begin
      #(SCAN_PERIOD_NS / 2.0 * 1ns);
      if (scan_clk_running || scan_clk) scan_clk = !scan_clk;
    end
  endtask

  // Random numbers
  // We use our own xorshift generator, because gate-level runs reseed
  // $urandom and the stall pattern must follow +seed alone.
  int unsigned random_state;

  function automatic int unsigned next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int below(int limit);
    return int'(next_random() % limit);
  endfunction

  function automatic logic [127:0] random_data();
    return {next_random(), next_random(), next_random(), next_random()};
  endfunction

  // Verdict
  // The time step runs on after $finish, so the pass is printed only when
  // nothing has failed.
  longint unsigned cycle;
  bit              failed;

  function automatic void fail(string reason);
    $display("BENCH FAIL: %s (case %s, edge %0d)", reason, case_name, cycle);
    failed = 1'b1;
    $finish;
  endfunction

  // Vectors
  logic [139:0]   in_beats [MAX_BEATS];
  logic [147:0]   out_beats [MAX_BEATS];
  int             in_count;
  int             out_count;
  int             segment_start [$];
  bit             segment_complete [int];
  segment_range_t segment_ranges [int];
  real            info [string];

  function automatic real info_value(string key);
    if (!info.exists(key)) begin
      fail($sformatf("%s.info has no %s", case_name, key));
      return 0.0;
    end
    return info[key];
  endfunction

  function automatic int segment_end(int number);
    return number + 1 < segment_start.size() ? segment_start[number + 1] : out_count;
  endfunction

  // Packet headers
  function automatic bit is_header(int index, logic [3:0] packet_type);
    bit follows_packet_end;

    follows_packet_end = index == 0 || !in_beats[index - 1][128] || in_beats[index - 1][129];
    return in_beats[index][128] && follows_packet_end && in_beats[index][3:0] == packet_type;
  endfunction

  // A segment that the model marks complete has sent all its results
  // before its reset. Any other is cut by the reset, in mid-traffic.
  task automatic read_info(string path);
    int    file;
    int    number;
    int    in_first;
    int    in_last;
    int    out_first;
    int    out_last;
    real   value;
    string line;
    string key;
    string ending;

    info.delete();
    segment_complete.delete();
    segment_ranges.delete();
    file = $fopen(path, "r");
    if (file == 0) fail($sformatf("cannot open %s", path));
    while ($fgets(line, file) > 0) begin
      if ($sscanf(line, "segment%d in %d %d out %d %d %s", number, in_first, in_last, out_first, out_last, ending) == 6) begin
        segment_complete[number] = ending == "complete";
        segment_ranges[number] = '{in_first, in_last, out_first, out_last};
      end else if ($sscanf(line, "%s %f", key, value) == 2)
        info[key] = value;
    end
    $fclose(file);
  endtask

  task automatic load_case(string name);
    string path;
    int    resets;

    case_name = name;
    path = {cases_dir, "/", name};

    // Files
    foreach (in_beats[i]) in_beats[i] = '0;
    foreach (out_beats[i]) out_beats[i] = '0;
    $readmemh({path, ".in.hex"}, in_beats);
    $readmemh({path, ".out.hex"}, out_beats);
    read_info({path, ".info"});

    // Beat counts
    in_count = 0;
    while (in_count < MAX_BEATS && in_beats[in_count][131]) in_count++;
    out_count = 0;
    while (out_count < MAX_BEATS && out_beats[out_count][147]) out_count++;
    if (in_count == 0 || out_count == 0) fail($sformatf("%s has no input or no expected beats", path));
    if (in_count == MAX_BEATS || out_count == MAX_BEATS) fail($sformatf("%s is longer than %0d beats", path, MAX_BEATS));
    if (int'(info_value("beats_in")) != in_count) fail($sformatf("%s.in.hex has %0d beats, the .info says %0d", path, in_count, int'(info["beats_in"])));
    if (int'(info_value("beats_out")) != out_count) fail($sformatf("%s.out.hex has %0d beats, the .info says %0d", path, out_count, int'(info["beats_out"])));

    // Reset segments
    // A reset before the first beat coincides with the bench's own reset and
    // starts no segment. Every later one must be answered by one marked
    // expected beat, or the outputs cannot be lined up with the resets.
    segment_start = {0};
    for (int i = 1; i < out_count; i++)
      if (out_beats[i][146]) segment_start.push_back(i);
    resets = 0;
    for (int i = 1; i < in_count; i++)
      if (in_beats[i][130]) resets++;
    if (segment_start.size() - 1 != resets)
      fail($sformatf("%s has %0d resets after its first beat but %0d marked expected beats", path, resets, segment_start.size() - 1));

    // Segment table of the .info against the markers
    foreach (segment_ranges[number]) begin
      if (number >= segment_start.size()
          || segment_ranges[number].out_first != segment_start[number]
          || segment_ranges[number].out_last != segment_end(number) - 1
          || (number > 0 && !in_beats[segment_ranges[number].in_first][130])
          || (number == segment_start.size() - 1 && segment_ranges[number].in_last != in_count - 1))
        fail($sformatf("%s.info segment %0d does not match the reset markers", path, number));
    end
  endtask

  // Monitor state
  longint unsigned last_progress;
  bit              judging;
  bit              rst_strip_model;
  bit              rst_tiles_model;
  bit              held_in_reset;
  bit              output_pending;
  logic [145:0]    pending_beat;
  bit              case_loaded;
  int              in_index;
  int              expect_index;
  int              segment;
  int              window_first;
  int              window_last;
  longint          window_first_cycle;
  longint          window_last_cycle;
  realtime         window_first_time;
  realtime         window_last_time;
  int              data_beats_accepted;
  int              status_beats;
  longint          status_iterations;
  longint          status_dropped;
  longint          start_cycles [$];
  longint          status_cycles [$];

  wire [145:0] output_beat = {m_axis_tlast, m_axis_tuser, m_axis_tkeep, m_axis_tdata};

  task automatic accept_input();
    if (in_index >= in_count) begin
      fail("s_axis handshake with no beat offered");
      return;
    end
    if (!in_beats[in_index][128]) data_beats_accepted++;
    if (is_header(in_index, 3)) start_cycles.push_back(cycle);
    if (in_index == window_first) begin
      window_first_cycle = cycle;
      window_first_time = $realtime;
    end
    if (in_index == window_last) begin
      window_last_cycle = cycle;
      window_last_time = $realtime;
    end
    in_index++;
    if (in_index < in_count) idle_left = int'(in_beats[in_index][139:132]);
    last_progress = cycle;
  endtask

  task automatic check_output();
    logic [145:0] expected;

    last_progress = cycle;
    if (!case_loaded || expect_index >= segment_end(segment)) begin
      $display("unexpected beat: tlast %b tuser %b tkeep %h tdata %h", m_axis_tlast, m_axis_tuser, m_axis_tkeep, m_axis_tdata);
      fail($sformatf("output beat %0d is not expected", expect_index));
      return;
    end

    expected = out_beats[expect_index][145:0];
    if (output_beat !== expected) begin
      $display("expected: tlast %b tuser %b tkeep %h tdata %h", expected[145], expected[144], expected[143:128], expected[127:0]);
      $display("received: tlast %b tuser %b tkeep %h tdata %h", m_axis_tlast, m_axis_tuser, m_axis_tkeep, m_axis_tdata);
      fail($sformatf("output beat %0d mismatch", expect_index));
    end

    if (m_axis_tuser) begin
      status_beats++;
      status_cycles.push_back(cycle);
      status_iterations += longint'(m_axis_tdata[31:0]);
      status_dropped += longint'(m_axis_tdata[47:32]);
    end
    expect_index++;
  endtask

  // Monitor
  // After every edge that sees rst_n, rst_strip or rst_tiles low, the port
  // handshake registers must be low. A handshake on an edge that samples
  // rst_n low counts as discarded, on both ports.
  task automatic monitor();
    bit reset_now;

    forever begin
      @(posedge clk);
      cycle++;

      if (judging && held_in_reset && s_axis_tready) fail("s_axis_tready high while the array is in reset");
      if (judging && held_in_reset && m_axis_tvalid) fail("m_axis_tvalid high while the array is in reset");
      if (judging && output_pending && !(m_axis_tvalid && output_beat === pending_beat))
        fail("m_axis beat withdrawn or changed before it was accepted");

      if (!rst_n && rst_strip_model)
        $display("reset at edge %0d: s_axis_tvalid %b s_axis_tready %b, m_axis_tvalid %b m_axis_tready %b",
                 cycle, s_axis_tvalid, s_axis_tready, m_axis_tvalid, m_axis_tready);

      reset_now = !rst_n || !rst_strip_model || !rst_tiles_model;
      rst_tiles_model = rst_strip_model;
      rst_strip_model = rst_n;
      held_in_reset = reset_now;
      if (!rst_n) judging = 1'b1;

      output_pending = 1'b0;
      if (judging && !reset_now) begin
        if ($isunknown({s_axis_tready, m_axis_tvalid})) fail("s_axis_tready or m_axis_tvalid unknown after reset");
        if (s_axis_tvalid && s_axis_tready) accept_input();
        if (m_axis_tvalid && m_axis_tready) check_output();
        output_pending = m_axis_tvalid && !m_axis_tready;
        pending_beat = output_beat;
      end

      if (judging && cycle - last_progress > WATCHDOG_CYCLES)
        fail($sformatf("watchdog: no progress for %0d cycles at input beat %0d of %0d, output beat %0d of %0d",
                       WATCHDOG_CYCLES, in_index, in_count, expect_index, out_count));
      if (cycle > RUN_LIMIT_CYCLES) fail("watchdog: run limit reached");
    end
  endtask

  // Stream source and sink
  int source_hold;
  int sink_hold;
  int sink_stop_at;
  int offered_index;
  int reset_done_at;
  int idle_left;

  function automatic bit source_offers();
    if (source_hold > 0) begin
      source_hold--;
      return 1'b0;
    end
    case (profile)
      STALL_RANDOM: if (below(100) < 25) source_hold = below(6);
      STALL_HEAVY:  if (below(100) < 20) source_hold = below(48);
      default:      ;
    endcase
    return source_hold == 0;
  endfunction

  function automatic bit sink_accepts();
    if (sink_hold > 0) begin
      sink_hold--;
      return 1'b0;
    end
    // The slow sink holds m_axis_tready low for 8 to 11 cycles after each beat
    // it takes, which keeps the output FIFO nearly full. With a gap of at
    // least eight, no beat leaves between the last advances of a run and its
    // status beat.
    if (profile == STALL_SLOW_SINK) begin
      sink_hold = SLOW_SINK_GAP + below(4);
      return 1'b1;
    end
    case (profile)
      STALL_RANDOM, STALL_RESET: if (below(100) < 30) sink_hold = below(8);
      STALL_HEAVY:               if (below(100) < 25) sink_hold = below(48);
      default:                   ;
    endcase
    return sink_hold == 0;
  endfunction

  function automatic bit reset_due();
    return in_index > reset_done_at && in_index < in_count && in_beats[in_index][130];
  endfunction

  function automatic bit reset_marker_ahead(int distance);
    for (int i = in_index + 1; i <= in_index + distance && i < in_count; i++)
      if (in_beats[i][130]) return 1'b1;
    return 1'b0;
  endfunction

  task automatic drive_streams();
    // Source
    if (!(s_axis_tvalid && offered_index == in_index)) begin
      if (in_index < in_count && !reset_due() && idle_left == 0 && source_offers()) begin
        s_axis_tvalid = 1'b1;
        s_axis_tdata = in_beats[in_index][127:0];
        s_axis_tlast = in_beats[in_index][129];
        s_axis_tuser = in_beats[in_index][128];
        offered_index = in_index;
      end else begin
        s_axis_tvalid = 1'b0;
        s_axis_tdata = random_data();
        s_axis_tlast = 1'(below(2));
        s_axis_tuser = 1'(below(2));
      end
    end

    // Sink
    // Ahead of each reset marker the sink stops for 16 cycles, so that the
    // reset usually finds a beat waiting at m_axis. It must not stop until
    // the marker, since the input stalls once the output backs up.
    if (profile == STALL_RESET && in_index > sink_stop_at && reset_marker_ahead(4)) begin
      sink_hold = 16;
      sink_stop_at = in_index + 4;
    end
    m_axis_tready = sink_accepts();
  endtask

  // Forced stalls
  // Both streams stop for a long stretch early in the nest, in the middle of
  // the window and after the last input beat, so that the prologue, kernel
  // and epilogue each see one whatever the random pattern does.
  int stall_points [$];

  task automatic plan_forced_stalls();
    int first_data;

    stall_points = {};
    if (profile != STALL_HEAVY) return;
    first_data = 0;
    for (int i = in_count - 1; i >= 0; i--)
      if (is_header(i, 3)) first_data = i + 1;
    stall_points.push_back(first_data + 2);
    stall_points.push_back((window_first + window_last) / 2);
    stall_points.push_back(in_count);
  endtask

  task automatic apply_forced_stalls();
    if (stall_points.size() != 0 && in_index == stall_points[0]) begin
      source_hold = FORCED_STALL_CYCLES;
      sink_hold = FORCED_STALL_CYCLES;
      void'(stall_points.pop_front());
    end
  endtask

  // Case player
  // A marked input beat gets a one-cycle reset as soon as the beat before it
  // is taken, or once the segment has drained if it is complete. The
  // expected list then skips to the next segment. Idle cycles that the case
  // gives for a beat come first, with the input and that reset held.
  task automatic play_case(string name, int reset_cycles);
    int reset_left;
    bit segment_pending;

    load_case(name);

    // Counters
    window_first = info.exists("window_first_beat") ? int'(info["window_first_beat"]) : -1;
    window_last = info.exists("window_last_beat") ? int'(info["window_last_beat"]) : -1;
    window_first_cycle = -1;
    window_last_cycle = -1;
    in_index = 0;
    expect_index = 0;
    segment = 0;
    offered_index = -1;
    data_beats_accepted = 0;
    status_beats = 0;
    status_iterations = 0;
    status_dropped = 0;
    start_cycles = {};
    status_cycles = {};
    source_hold = 0;
    sink_hold = 0;
    sink_stop_at = -1;
    idle_left = int'(in_beats[0][139:132]);
    plan_forced_stalls();
    case_loaded = 1'b1;
    last_progress = cycle;

    // Opening reset, first beat already offered
    rst_n = 1'b0;
    reset_left = reset_cycles;
    reset_done_at = 0;
    segment_pending = 1'b0;
    forever begin
      apply_forced_stalls();
      drive_streams();
      @(negedge clk);
      if (idle_left > 0) idle_left--;

      if (!rst_n) begin
        reset_left--;
        if (reset_left == 0) begin
          rst_n = 1'b1;
          last_progress = cycle;
          if (segment_pending) begin
            segment++;
            expect_index = segment_start[segment];
            segment_pending = 1'b0;
          end
        end
      end else if (reset_due() && idle_left == 0
                   && (!segment_complete[segment] || expect_index == segment_end(segment))) begin
        rst_n = 1'b0;
        reset_left = 1;
        reset_done_at = in_index;
        segment_pending = 1'b1;
      end

      if (rst_n && in_index == in_count && expect_index == out_count) break;
    end

    idle(QUIET_CYCLES, 1'b1);
  endtask

  task automatic idle(int cycles, bit ready);
    repeat (cycles) begin
      s_axis_tvalid = 1'b0;
      s_axis_tdata = random_data();
      m_axis_tready = ready;
      @(negedge clk);
    end
  endtask

  task automatic reset_alone(int cycles);
    rst_n = 1'b0;
    repeat (cycles) @(negedge clk);
    rst_n = 1'b1;
    last_progress = cycle;
    idle(QUIET_CYCLES, 1'b1);
  endtask

  // Workload figures
  task automatic report_workload();
    int     beats;
    longint cycles;
    int     inner_bound;
    int     first_data;
    real    pixels_per_cycle;
    real    macs_per_cycle;

    // Window
    if (window_first < 0 || window_last <= window_first || window_last >= in_count)
      fail($sformatf("bad measurement window %0d to %0d", window_first, window_last));
    for (int i = window_first; i <= window_last; i++)
      if (in_beats[i][128]) fail($sformatf("configuration beat %0d inside the measurement window", i));
    if (window_first_cycle < 0 || window_last_cycle < window_first_cycle) fail("measurement window not seen");

    // Outer-loop span
    // The window must hold an inner-loop restart, so we take B0 from the
    // last loop packet ahead of it.
    inner_bound = 0;
    first_data = -1;
    for (int i = 0; i + 1 < window_first; i++) begin
      if (is_header(i, 2)) inner_bound = int'(in_beats[i + 1][15:0]);
      if (is_header(i, 3)) first_data = i + 1;
    end
    if (inner_bound == 0 || first_data < 0) fail("no loop or start packet ahead of the measurement window");
    if ((window_last - first_data) / inner_bound == (window_first - first_data) / inner_bound)
      fail($sformatf("measurement window stays within one outer-loop iteration (B0 = %0d)", inner_bound));

    // Iterations against the status beat
    if (status_beats == 0) fail("no status beat");
    if (status_iterations != longint'(info_value("iterations")))
      fail($sformatf("status beats report %0d iterations, the model %0d", status_iterations, longint'(info["iterations"])));
    if (longint'(data_beats_accepted) != status_iterations + status_dropped)
      fail($sformatf("%0d data beats taken, status beats report %0d iterations and %0d dropped",
                     data_beats_accepted, status_iterations, status_dropped));

    // Figures
    beats = window_last - window_first + 1;
    cycles = window_last_cycle - window_first_cycle + 1;
    pixels_per_cycle = 8.0 * beats / cycles;
    macs_per_cycle = info_value("macs_per_iteration") * beats / cycles;
    $display("measurement window: beats %0d to %0d, %0d beats in %0d cycles", window_first, window_last, beats, cycles);
    $display("FIGURE pixels_per_cycle %0.3f", pixels_per_cycle);
    $display("FIGURE macs_per_cycle %0.3f", macs_per_cycle);
    $display("FIGURE kernel_start_ns %0.3f", window_first_time);
    $display("FIGURE kernel_end_ns %0.3f", window_last_time);
    if (pixels_per_cycle < 8.0) fail($sformatf("pixels_per_cycle %0.3f is below 8", pixels_per_cycle));
    if (macs_per_cycle < 32.0) fail($sformatf("macs_per_cycle %0.3f is below 32", macs_per_cycle));
  endtask

  // Iteration rate
  // The rate case runs each program twice, the second time with a larger B0,
  // with both streams never stalling. Everything but the extra iterations is
  // the same in both runs, so the second must take exactly II cycles more per
  // extra iteration, start handshake to status handshake.
  task automatic report_rate();
    longint iterations [$];
    int     interval [$];
    longint loop_iterations;
    int     loop_interval;
    longint extra_iterations;
    longint extra_cycles;
    int     misses;

    // Loop settings of each start, from the last loop packet ahead of it
    loop_iterations = 0;
    loop_interval = 0;
    for (int i = 0; i + 1 < in_count; i++) begin
      if (is_header(i, 2)) begin
        loop_iterations = 1;
        for (int level = 0; level < 4; level++) loop_iterations *= longint'(in_beats[i + 1][16 * level+:16]);
        loop_interval = int'(in_beats[i + 1][67:64]) + 1;
      end
      if (is_header(i, 3)) begin
        iterations.push_back(loop_iterations);
        interval.push_back(loop_interval);
      end
    end
    if (iterations.size() == 0 || iterations.size() % 2 != 0) begin
      fail($sformatf("%0d starts do not make pairs of runs", iterations.size()));
      return;
    end
    if (start_cycles.size() != iterations.size() || status_cycles.size() != iterations.size()) begin
      fail($sformatf("%0d starts, %0d taken and %0d status beats", iterations.size(), start_cycles.size(), status_cycles.size()));
      return;
    end

    misses = 0;
    for (int run = 0; run < iterations.size(); run += 2) begin
      if (interval[run + 1] != interval[run] || iterations[run + 1] <= iterations[run])
        fail($sformatf("runs %0d and %0d differ in more than a longer nest", run, run + 1));
      extra_iterations = iterations[run + 1] - iterations[run];
      extra_cycles = (status_cycles[run + 1] - start_cycles[run + 1]) - (status_cycles[run] - start_cycles[run]);
      $display("rate at II = %0d: %0d more iterations took %0d more cycles, %0.2f cycles per iteration",
               interval[run], extra_iterations, extra_cycles, real'(extra_cycles) / real'(extra_iterations));
      if (extra_cycles != extra_iterations * interval[run]) misses++;
    end
    if (misses != 0) fail($sformatf("%0d of %0d programs miss one iteration per II", misses, iterations.size() / 2));
  endtask

  // Reset run
  task automatic run_reset_test();
    profile = STALL_RESET;

    // Power-up and idle resets
    rst_n = 1'b0;
    repeat (POWER_UP_RESET_CYCLES) @(negedge clk);
    rst_n = 1'b1;
    idle(QUIET_CYCLES, 1'b1);
    reset_alone(1);

    // Traffic across resets of one and three cycles
    play_case(case_name, 1);
    play_case(case_name, 3);
  endtask

  // Shift run
  task automatic run_shift_test();
    realtime shift_start;
    realtime shift_end;

    profile = STALL_RANDOM;

    // Enter test mode with both clocks stopped
    clk_running = 1'b0;
    judging = 1'b0;
    rst_n = 1'b1;
    #(SCAN_PERIOD_NS * 1ns);
    test_mode = 1'b1;
    scan_en = 1'b1;
    #(SCAN_PERIOD_NS * 1ns);

    // Random data on every chain, clocked away from both edges
    shift_start = $realtime;
    scan_clk_running = 1'b1;
    repeat (SHIFT_CYCLES) begin
      @(posedge scan_clk);
      #(SCAN_PERIOD_NS / 4.0 * 1ns);
      for (int chain = 0; chain < SCAN_CHAINS; chain++) scan_in[chain] = 1'(below(2));
    end
    @(negedge scan_clk);
    scan_clk_running = 1'b0;
    shift_end = $realtime;
    $display("FIGURE shift_start_ns %0.3f", shift_start);
    $display("FIGURE shift_end_ns %0.3f", shift_end);

    // Leave test mode, then reset and play a case
    #(SCAN_PERIOD_NS * 1ns);
    scan_in = '0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    #(SCAN_PERIOD_NS * 1ns);

    rst_n = 1'b0;
    clk_running = 1'b1;
    @(negedge clk);
    play_case(case_name, POWER_UP_RESET_CYCLES);
  endtask

  // Time limit
  // This backs up the cycle watchdog in case clk stops.
  task automatic time_limit();
    /* verilator lint_off ZERODLY */
    #(real'(RUN_LIMIT_CYCLES) * period_ns * 1ns);
    /* verilator lint_on ZERODLY */
    fail("time limit reached");
  endtask

  // Main sequence
  initial begin
    clk = 1'b0;
    scan_clk = 1'b0;
    rst_n = 1'b0;
    s_axis_tvalid = 1'b0;
    s_axis_tdata = '0;
    s_axis_tlast = 1'b0;
    s_axis_tuser = 1'b0;
    m_axis_tready = 1'b0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    clk_running = 1'b1;
    scan_clk_running = 1'b0;
    cycle = 0;
    failed = 1'b0;
    last_progress = 0;
    judging = 1'b0;
    rst_strip_model = 1'b0;
    rst_tiles_model = 1'b0;
    held_in_reset = 1'b0;
    output_pending = 1'b0;
    pending_beat = '0;
    case_loaded = 1'b0;
    in_index = 0;
    in_count = 0;
    out_count = 0;
    expect_index = 0;
    segment = 0;
    segment_start = {0};
    window_first = -1;
    window_last = -1;
    offered_index = -1;
    reset_done_at = 0;
    idle_left = 0;
    source_hold = 0;
    sink_hold = 0;
    sink_stop_at = -1;
    profile = STALL_NONE;

    // Plusargs
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 1.0;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("cases=%s", cases_dir)) cases_dir = "tests/cases";
    if (!$value$plusargs("test=%s", test_name)) test_name = "";
    random_state = 32'h9e37_79b9 ^ (seed * 32'h0101_0101);
    if (random_state == 0) random_state = 1;
    case (test_name)
      "backpressure": case_name = "workload";
      "shift":        case_name = "after_scan";
      default:        case_name = test_name;
    endcase
    void'($value$plusargs("case=%s", case_name));
    $display("cgra_tb: test %s, case %s, seed %0d, period %0.3f ns", test_name, case_name, seed, period_ns);

    fork
      monitor();
      run_clock();
      run_scan_clock();
      time_limit();
    join_none

    // Runs
    case (test_name)
      "workload": begin
        profile = STALL_NONE;
        play_case(case_name, POWER_UP_RESET_CYCLES);
        report_workload();
      end
      "ii3", "ii4", "partial_and_empty", "frames", "malformed", "back_to_back", "longest", "sweep": begin
        profile = STALL_RANDOM;
        play_case(case_name, POWER_UP_RESET_CYCLES);
      end
      "intervals": begin
        profile = STALL_RANDOM;
        play_case("ii3", POWER_UP_RESET_CYCLES);
        play_case("ii4", POWER_UP_RESET_CYCLES);
      end
      "backpressure": begin
        profile = STALL_HEAVY;
        play_case(case_name, POWER_UP_RESET_CYCLES);
        profile = STALL_SLOW_SINK;
        play_case("full_ring", POWER_UP_RESET_CYCLES);
      end
      "rate": begin
        profile = STALL_NONE;
        play_case(case_name, POWER_UP_RESET_CYCLES);
        report_rate();
      end
      "reset": run_reset_test();
      "shift": run_shift_test();
      default: fail($sformatf("unknown test '%s'", test_name));
    endcase

    if (!failed) $display("BENCH PASS");
    $finish;
  end

endmodule
