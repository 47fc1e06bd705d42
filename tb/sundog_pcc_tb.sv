`timescale 1ns/1ps

module sundog_pcc_tb;

  // BENCH SETTINGS
  localparam int SCRIPT_DEPTH = 65536;
  localparam longint STALL_LIMIT = 200000;   // core_clk cycles without progress
  localparam int QUIET_CYCLES = 2000;
  localparam longint POWER_UP_CYCLES = 24;   // of each clock, with both resets low
  localparam int RELEASE_SPACING = 6;        // dsp_clk cycles between the two releases
  localparam int DSP_RESET_EDGES = 1;        // dsp_clk edges at power-up until the outputs are low; after a later fall, none
  localparam int CORE_RESET_EDGES = 3;       // dsp_clk edges after core_rst_n falls until then, through a two-stage synchronizer
  localparam real DSP_PERIOD = 1.6667;
  localparam real DSP_PHASE = 0.4142;
  localparam real SCAN_PERIOD = 10.0;
  localparam real SAMPLE_LEAD = 0.02;
  localparam real DRIVE_LAG = 0.05;

  // script word kinds
  localparam logic [3:0] KIND_INPUT = 4'd0;
  localparam logic [3:0] KIND_EXPECT = 4'd1;
  localparam logic [3:0] KIND_REPORT = 4'd2;
  localparam logic [3:0] KIND_CORE_RESET = 4'd3;
  localparam logic [3:0] KIND_DSP_RESET = 4'd4;
  localparam logic [3:0] KIND_BOTH_RESET = 4'd5;
  localparam logic [3:0] KIND_OPTIONAL = 4'd6;
  localparam logic [3:0] KIND_MEASURE = 4'd7;
  localparam logic [3:0] KIND_PRESSURE = 4'd8;
  localparam logic [3:0] KIND_END = 4'd15;
  localparam logic [3:0] KIND_UNLOADED = 4'd14;  // fill value, never written by the case generator

  // DESIGN UNDER TEST
  logic         core_clk;
  logic         dsp_clk;
  logic         scan_clk;
  logic         core_rst_n;
  logic         dsp_rst_n;
  logic [63:0]  det_data;
  logic [1:0]   det_type;
  logic         det_valid;
  logic         det_ready;
  logic [127:0] clu_data;
  logic [1:0]   clu_type;
  logic         clu_valid;
  logic         clu_ready;
  logic         test_mode;
  logic         scan_en;
  logic [7:0]   scan_in;
  logic [7:0]   scan_out;

  sundog_pcc dut (
    .det_data   (det_data),
    .det_type   (det_type),
    .det_valid  (det_valid),
    .det_ready  (det_ready),
    .clu_data   (clu_data),
    .clu_type   (clu_type),
    .clu_valid  (clu_valid),
    .clu_ready  (clu_ready),
    .core_clk   (core_clk),
    .dsp_clk    (dsp_clk),
    .scan_clk   (scan_clk),
    .core_rst_n (core_rst_n),
    .dsp_rst_n  (dsp_rst_n),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // SCRIPT
  logic [159:0] script [SCRIPT_DEPTH];
  string        test_name;
  string        case_path;
  int           end_line;
  int           figure_wanted;
  longint       run_bound;

  // TIME BASE
  longint       core_cycles;
  longint       dsp_edges;
  longint       last_progress;
  int           dsp_reset_edges;
  int           core_reset_edges;

  // PLAYER
  typedef enum int {
    POWER_UP, POWER_RELEASE, NEXT_LINE, DRAIN, GAP, READY, OFFER,
    RESET_WAIT, RESET_DELAY, RESET_LOW, END_WAIT, QUIET
  } player_state_t;

  player_state_t state;
  int           input_line;
  int           gap_left;
  longint       delay_left;
  longint       low_left;
  int           quiet_left;
  int           spacing_left;
  bit           dsp_released_first;
  bit           force_offer;
  bit           live;
  int           applied_reset_line;
  int           ready_percent;
  int           idle_percent;
  logic [31:0]  ready_seed;
  logic [31:0]  idle_seed;

  // next-cycle drive
  logic [63:0]  next_det_data;
  logic [1:0]   next_det_type;
  logic         next_det_valid;
  logic         next_clu_ready;
  logic         next_core_rst_n;
  logic         next_dsp_rst_n;

  // OUTPUT CHECKER
  int           expect_line;
  longint       words_received;
  int           optional_dropped;
  bit           hold_pending;
  logic [1:0]   hold_type;
  logic [127:0] hold_data;
  bit           failed;

  // FRAME MEASUREMENT
  int           measures_armed;
  int           measures_seen;
  int           frames_measured;
  bit           measuring;
  longint       measure_start;
  longint       frame_cycles_max;

  // FAILURE
  task automatic fail_now(input string reason);
    if (!failed) begin
      failed = 1;
      $display("%s", reason);
      $display("at %0t ps, dsp_clk edge %0d, input at script word %0d, checker at script word %0d, %0d words received",
               $time, dsp_edges, input_line, expect_line, words_received);
      $display("BENCH FAIL");
      $error("%s", reason);
      $finish;
    end
  endtask

  function automatic logic [3:0] kind_of(input int line);
    return script[line][159:156];
  endfunction

  function automatic string kind_name(input logic [3:0] kind);
    case (kind)
      KIND_EXPECT: return "expected word";
      KIND_REPORT: return "cycle report";
      KIND_OPTIONAL: return "optional word";
      KIND_CORE_RESET, KIND_DSP_RESET, KIND_BOTH_RESET: return "reset marker not yet applied";
      KIND_END: return "end of script";
      default: return "other";
    endcase
  endfunction

  function automatic int roll_percent(inout logic [31:0] seed);
    seed = seed ^ (seed << 13);
    seed = seed ^ (seed >> 17);
    seed = seed ^ (seed << 5);
    return int'(seed % 32'd100);
  endfunction

  function automatic logic [31:0] name_hash(input string name);
    logic [31:0] hash;
    hash = 32'h811c9dc5;
    for (int i = 0; i < name.len(); i++) begin
      hash = (hash ^ {24'd0, name[i]}) * 32'h01000193;
    end
    return hash;
  endfunction

  // SCRIPT LOADING
  task automatic load_script();
    int handle;
    int max_percent;
    logic [159:0] line;

    for (int i = 0; i < SCRIPT_DEPTH; i++) begin
      script[i] = {KIND_UNLOADED, 156'd0};
    end

    handle = $fopen(case_path, "r");
    if (handle == 0) begin
      fail_now($sformatf("cannot open case file %s", case_path));
    end
    $fclose(handle);
    $readmemh(case_path, script);

    // Sum a generous cycle budget over the script, so that a run that creeps
    // forward without ever stalling still ends.
    end_line = -1;
    max_percent = 0;
    run_bound = 100000;
    for (int i = 0; i < SCRIPT_DEPTH && end_line < 0; i++) begin
      line = script[i];
      case (line[159:156])
        KIND_INPUT: begin
          run_bound += 40 + 2 * longint'(line[151:136]);
          if (line[129:128] == 2'd1) begin
            run_bound += 120000;
          end
        end
        KIND_EXPECT, KIND_REPORT, KIND_OPTIONAL: run_bound += 100;
        KIND_CORE_RESET, KIND_DSP_RESET, KIND_BOTH_RESET:
          run_bound += 10000 + 2 * (longint'(line[31:0]) + longint'(line[95:64]));
        KIND_MEASURE: ;
        KIND_PRESSURE: begin
          if (int'(line[7:0]) > max_percent) max_percent = int'(line[7:0]);
          if (int'(line[15:8]) > max_percent) max_percent = int'(line[15:8]);
        end
        KIND_END: end_line = i;
        KIND_UNLOADED: fail_now($sformatf("case file %s has no end-of-script word", case_path));
        default: fail_now($sformatf("script word %0d has unknown kind %0d", i, line[159:156]));
      endcase
    end
    if (end_line < 0) begin
      fail_now($sformatf("case file %s has no end-of-script word", case_path));
    end
    run_bound += 2 * QUIET_CYCLES;
    if (max_percent >= 100) begin
      run_bound = run_bound * 100;
    end else if (max_percent > 0) begin
      run_bound = run_bound * 100 / (100 - longint'(max_percent)) + 1;
    end
  endtask

  // OUTPUT CHECKING
  // Reset markers that the player has already applied are passed over, so are
  // lines that expect nothing on the output stream.
  function automatic void skip_to_expected();
    logic [3:0] kind;
    forever begin
      kind = kind_of(expect_line);
      if (kind == KIND_INPUT || kind == KIND_MEASURE || kind == KIND_PRESSURE) begin
        expect_line++;
      end else if ((kind == KIND_CORE_RESET || kind == KIND_DSP_RESET || kind == KIND_BOTH_RESET)
                   && expect_line <= applied_reset_line) begin
        expect_line++;
      end else begin
        break;
      end
    end
  endfunction

  task automatic report_mismatch(input string what, input logic [1:0] got_type, input logic [127:0] got_data);
    logic [159:0] line;
    line = script[expect_line];
    $display("MISMATCH on output word %0d against script word %0d (%s)",
             words_received, expect_line, kind_name(line[159:156]));
    if (line[159:156] == KIND_REPORT) begin
      $display("  expected clu_type 2 clu_data[127:112] %04h", line[127:112]);
    end else begin
      $display("  expected clu_type %0d clu_data %032h", line[129:128], line[127:0]);
    end
    $display("  received clu_type %0d clu_data %032h", got_type, got_data);
    fail_now(what);
  endtask

  task automatic receive_word(input logic [1:0] got_type, input logic [127:0] got_data);
    logic [159:0] line;
    skip_to_expected();
    line = script[expect_line];
    case (line[159:156])
      KIND_EXPECT, KIND_OPTIONAL: begin
        if (got_type !== line[129:128] || got_data !== line[127:0]) begin
          report_mismatch("output word differs from the expected word", got_type, got_data);
        end
      end
      KIND_REPORT: begin
        if (got_type !== 2'd2 || got_data[127:112] !== line[127:112]) begin
          report_mismatch("cycle report differs from the expected word", got_type, got_data);
        end
        $display("PHASE count %0d prefix %0d scatter %0d mark %0d merge %0d label %0d emit %0d",
                 got_data[15:0], got_data[31:16], got_data[47:32], got_data[63:48],
                 got_data[79:64], got_data[95:80], got_data[111:96]);
      end
      default: report_mismatch("output word where none is expected", got_type, got_data);
    endcase
    expect_line++;
    words_received++;

    if (got_type == 2'd1 && measuring) begin
      measuring = 0;
      frames_measured++;
      $display("FRAME_CYCLES %0d", core_cycles - measure_start);
      if (core_cycles - measure_start > frame_cycles_max) begin
        frame_cycles_max = core_cycles - measure_start;
      end
    end
  endtask

  // Optional words still pending at a reset were cut off by it. A required
  // word still pending means the reset came too early for this script, which
  // the count in the marker should have prevented.
  task automatic discard_optional(input int marker_line);
    skip_to_expected();
    while (expect_line < marker_line) begin
      if (kind_of(expect_line) == KIND_OPTIONAL) begin
        optional_dropped++;
        expect_line++;
      end else begin
        $display("MISSING script word %0d (%s) when the reset of script word %0d is applied",
                 expect_line, kind_name(kind_of(expect_line)), marker_line);
        $display("  expected clu_type %0d clu_data %032h", script[expect_line][129:128],
                 script[expect_line][127:0]);
        fail_now("expected output word did not come before the reset");
        break;
      end
      skip_to_expected();
    end
    applied_reset_line = marker_line;
  endtask

  function automatic bit outputs_drained(input int line);
    skip_to_expected();
    return expect_line >= line;
  endfunction

  // PORT PROTOCOL
  // dsp_rst_n asserts at once in the stream domain, so once the run is live both ports are closed in every sample
  // while it is low, the first one after its fall included. At power-up it has been low from the start, and the
  // outputs are judged from the first edge, after the reset has acted.
  task automatic check_protocol();
    if ((live && !dsp_rst_n) || dsp_reset_edges >= DSP_RESET_EDGES || core_reset_edges >= CORE_RESET_EDGES) begin
      assert (!clu_valid && !det_ready)
      else fail_now($sformatf("clu_valid %0b det_ready %0b in reset (core_rst_n %0b for %0d edges, dsp_rst_n %0b for %0d edges)",
                              clu_valid, det_ready, core_rst_n, core_reset_edges, dsp_rst_n, dsp_reset_edges));
    end
    if (hold_pending) begin
      assert (clu_valid && clu_type == hold_type && clu_data == hold_data)
      else fail_now($sformatf("output word changed before it was taken: clu_valid %0b, clu_type %0d -> %0d, clu_data %032h -> %032h",
                              clu_valid, hold_type, clu_type, hold_data, clu_data));
    end
    if (live && clu_valid) begin
      assert (clu_type != 2'd3)
      else fail_now("clu_type 3 offered on the output stream");
    end
  endtask

  // PLAYER
  // A stream reset falls with a status request offered and the output stream ready, so that a port still open at
  // its fall moves a word on either stream. The request is withdrawn as the reset is released.
  task automatic apply_reset(input logic [159:0] line);
    if (line[159:156] != KIND_DSP_RESET) next_core_rst_n = 1'b0;
    if (line[159:156] != KIND_CORE_RESET) begin
      next_dsp_rst_n = 1'b0;
      next_det_valid = 1'b1;
      next_det_type = 2'd3;
      next_det_data = 64'd0;
      next_clu_ready = 1'b1;
    end
    discard_optional(input_line);
    hold_pending = 0;
    measuring = 0;
  endtask

  task automatic finish_pass();
    if (measures_seen != frames_measured) begin
      fail_now($sformatf("%0d measure markers but %0d frames measured", measures_seen, frames_measured));
    end
    if (figure_wanted != 0) begin
      if (frames_measured == 0) begin
        fail_now("+figure=1 but no frame was measured");
      end
      $display("FIGURE frame_cycles %0d", frame_cycles_max);
    end
    $display("script words %0d, output words %0d, optional words cut by resets %0d",
             end_line + 1, words_received, optional_dropped);
    $display("BENCH PASS");
    $finish;
  endtask

  task automatic step_player(input bit input_taken);
    bit again;
    logic [159:0] line;

    next_clu_ready = 1'b1;
    if (ready_percent != 0 && state != QUIET) begin
      next_clu_ready = roll_percent(ready_seed) >= ready_percent;
    end

    do begin
      again = 0;
      line = script[input_line];
      case (state)
        POWER_UP: begin
          if (dsp_edges >= POWER_UP_CYCLES && core_cycles >= POWER_UP_CYCLES) begin
            if (dsp_released_first) next_dsp_rst_n = 1'b1;
            else next_core_rst_n = 1'b1;
            spacing_left = RELEASE_SPACING;
            state = POWER_RELEASE;
          end
        end

        POWER_RELEASE: begin
          if (spacing_left > 0) begin
            spacing_left--;
          end else begin
            next_core_rst_n = 1'b1;
            next_dsp_rst_n = 1'b1;
            live = 1;
            force_offer = 1;
            last_progress = core_cycles;
            state = NEXT_LINE;
          end
        end

        NEXT_LINE: begin
          case (line[159:156])
            KIND_INPUT: begin
              gap_left = int'(line[151:136]);
              state = line[152] ? DRAIN : GAP;
            end
            KIND_EXPECT, KIND_REPORT, KIND_OPTIONAL: input_line++;
            KIND_MEASURE: begin
              measures_armed++;
              measures_seen++;
              input_line++;
            end
            KIND_PRESSURE: begin
              ready_percent = int'(line[7:0]);
              idle_percent = int'(line[15:8]);
              input_line++;
            end
            KIND_CORE_RESET, KIND_DSP_RESET, KIND_BOTH_RESET: state = RESET_WAIT;
            default: state = END_WAIT;
          endcase
          again = 1;
        end

        DRAIN: begin
          if (outputs_drained(input_line)) begin
            state = GAP;
            again = 1;
          end
        end

        GAP: begin
          if (gap_left > 0) begin
            gap_left--;
            last_progress = core_cycles;
          end else begin
            state = READY;
            again = 1;
          end
        end

        READY: begin
          if (force_offer || idle_percent == 0 || roll_percent(idle_seed) >= idle_percent) begin
            next_det_valid = 1'b1;
            next_det_type = line[129:128];
            next_det_data = line[63:0];
            force_offer = 0;
            state = OFFER;
          end
        end

        OFFER: begin
          if (input_taken) begin
            next_det_valid = 1'b0;
            input_line++;
            state = NEXT_LINE;
            again = 1;
          end
        end

        RESET_WAIT: begin
          if (words_received >= longint'(line[63:32])) begin
            delay_left = longint'(line[31:0]);
            state = RESET_DELAY;
            again = 1;
          end
        end

        RESET_DELAY: begin
          last_progress = core_cycles;
          if (delay_left > 0) begin
            delay_left--;
          end else begin
            apply_reset(line);
            low_left = longint'(line[95:64]) - 1;
            state = RESET_LOW;
          end
        end

        RESET_LOW: begin
          last_progress = core_cycles;
          if (low_left > 0) begin
            low_left--;
          end else begin
            next_core_rst_n = 1'b1;
            next_dsp_rst_n = 1'b1;
            next_det_valid = 1'b0;
            force_offer = 1;
            input_line++;
            state = NEXT_LINE;
          end
        end

        END_WAIT: begin
          if (outputs_drained(end_line)) begin
            quiet_left = QUIET_CYCLES;
            last_progress = core_cycles;
            state = QUIET;
          end
        end

        QUIET: begin
          last_progress = core_cycles;
          if (quiet_left > 0) begin
            quiet_left--;
          end else begin
            finish_pass();
          end
        end

        default: fail_now("player in an unknown state");
      endcase
    end while (again && !failed);
  endtask

  // ONE DSP_CLK CYCLE
  // Everything is sampled just before the dsp_clk edge, so the values are those
  // that the design sees at that edge.
  task automatic sample_cycle();
    bit in_reset;
    bit input_taken;
    bit output_taken;

    check_protocol();

    in_reset = !core_rst_n || !dsp_rst_n;
    input_taken = det_valid && det_ready && !in_reset;
    output_taken = live && !in_reset && clu_valid && clu_ready;
    hold_pending = live && !in_reset && clu_valid && !clu_ready;
    hold_type = clu_type;
    hold_data = clu_data;

    if (output_taken) begin
      receive_word(clu_type, clu_data);
      last_progress = core_cycles;
    end

    if (input_taken) begin
      last_progress = core_cycles;
      if (det_type == 2'd0 && measures_armed > 0 && !measuring) begin
        measures_armed--;
        measuring = 1;
        measure_start = core_cycles;
      end
    end

    step_player(input_taken);
  endtask

  // CLOCKS AND STIMULUS
  initial begin
    failed = 0;
    core_clk = 1'b0;
    dsp_clk = 1'b0;
    scan_clk = 1'b0;
    core_rst_n = 1'b0;
    dsp_rst_n = 1'b0;
    det_valid = 1'b0;
    det_type = 2'd0;
    det_data = 64'd0;
    clu_ready = 1'b0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = 8'd0;

    next_det_valid = 1'b0;
    next_det_type = 2'd0;
    next_det_data = 64'd0;
    next_clu_ready = 1'b0;
    next_core_rst_n = 1'b0;
    next_dsp_rst_n = 1'b0;

    core_cycles = 0;
    dsp_edges = 0;
    last_progress = 0;
    dsp_reset_edges = 0;
    core_reset_edges = 0;
    state = POWER_UP;
    input_line = 0;
    gap_left = 0;
    delay_left = 0;
    low_left = 0;
    quiet_left = 0;
    spacing_left = 0;
    force_offer = 0;
    live = 0;
    applied_reset_line = -1;
    ready_percent = 0;
    idle_percent = 0;
    expect_line = 0;
    words_received = 0;
    optional_dropped = 0;
    hold_pending = 0;
    hold_type = 2'd0;
    hold_data = 128'd0;
    measures_armed = 0;
    measures_seen = 0;
    frames_measured = 0;
    measuring = 0;
    measure_start = 0;
    frame_cycles_max = 0;

    // plusargs
    if (!$value$plusargs("test=%s", test_name)) begin
      fail_now("no +test=<name> given");
    end
    if (!$value$plusargs("figure=%d", figure_wanted)) figure_wanted = 0;
    begin
      int seed;
      string order;
      if (!$value$plusargs("seed=%d", seed)) seed = 0;
      ready_seed = 32'h6d2b79f5 ^ (32'(seed) * 32'h9e3779b9);
      idle_seed = 32'h2545f491 ^ (32'(seed) * 32'h85ebca6b);
      if (ready_seed == 0) ready_seed = 32'h1;
      if (idle_seed == 0) idle_seed = 32'h1;

      // Release order comes from the case name unless asked for, so that some
      // runs release dsp_rst_n first and others core_rst_n first.
      if ($value$plusargs("release=%s", order)) begin
        dsp_released_first = (order == "dsp");
      end else begin
        dsp_released_first = name_hash(test_name) % 2 == 1;
      end
    end

    case_path = {"tests/cases/", test_name, ".hex"};
    load_script();
    $display("case %s: %0d script words, cycle budget %0d core_clk cycles, %0s released first",
             case_path, end_line + 1, run_bound, dsp_released_first ? "dsp_rst_n" : "core_rst_n");
  end

  // CORE_CLK AND WATCHDOG
  // The set-up above takes no time, so it is complete before the first edge
  // of any clock.
  initial begin
    real period;
    period = 1.25;
    if (!$value$plusargs("period_ns=%f", period)) period = 1.25;
    forever begin
      #(period / 2.0);
      core_clk = 1'b1;
      core_cycles++;
      if (core_cycles - last_progress > STALL_LIMIT) begin
        fail_now($sformatf("watchdog: no progress for %0d core_clk cycles", STALL_LIMIT));
      end
      if (core_cycles > run_bound) begin
        fail_now($sformatf("watchdog: run exceeds its budget of %0d core_clk cycles", run_bound));
      end
      #(period / 2.0);
      core_clk = 1'b0;
    end
  end

  // DSP_CLK AND STREAM PORTS
  initial begin
    real edge_time;
    edge_time = DSP_PHASE;
    forever begin
      #(edge_time - SAMPLE_LEAD - $realtime);
      sample_cycle();

      #(edge_time - $realtime);
      dsp_clk = 1'b1;
      dsp_edges++;
      if (!dsp_rst_n) dsp_reset_edges++;
      else dsp_reset_edges = 0;

      // A core_rst_n pulse shorter than the synchronizer still has to reach
      // the stream ports, so its count runs on past the release.
      if (!core_rst_n || (core_reset_edges > 0 && core_reset_edges < CORE_RESET_EDGES)) core_reset_edges++;
      else core_reset_edges = 0;

      #(edge_time + DRIVE_LAG - $realtime);
      det_valid = next_det_valid;
      det_type = next_det_type;
      det_data = next_det_data;
      clu_ready = next_clu_ready;
      core_rst_n = next_core_rst_n;
      dsp_rst_n = next_dsp_rst_n;

      #(edge_time + DSP_PERIOD / 2.0 - $realtime);
      dsp_clk = 1'b0;
      edge_time += DSP_PERIOD;
    end
  end

  // SCAN_CLK
  initial begin
    forever begin
      #(SCAN_PERIOD / 2.0);
      scan_clk = ~scan_clk;
    end
  end

endmodule
