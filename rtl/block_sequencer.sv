// Block and pass sequencer

module block_sequencer #(
  parameter int LANES = 6
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_mode,
  input  logic                   chip_rst_n,

  // Register upsets
  input  logic                   upset_strobe,
  input  logic [4:0]             upset_register,
  input  logic [4:0]             upset_bit,
  input  logic [1:0]             upset_copy,

  // Blocks
  input  logic                   run,
  input  logic                   memory_clearing,
  input  logic                   block_start,
  input  logic [15:0]            block_number,

  // Replay stream
  output logic                   replay_request,
  output logic [9:0]             replay_word,
  output logic                   sample_valid,
  output logic [3:0]             sample_index,
  output logic                   sample_last,
  input  logic                   pass_end,

  // Lane control
  output logic [LANES-1:0]       lane_clear,
  output logic                   lane_finish,
  output logic                   checksum_clear,
  output logic [LANES-1:0]       load_enable,
  output logic [2:0]             load_index,
  output logic [55:0]            load_data,
  output logic [LANES-1:0]       read_enable,
  output logic [2:0]             read_index,
  input  logic [55:0]            read_data,

  // Checker
  input  logic                   checker_done,
  input  logic [1:0]             checker_outcome,
  input  logic [3:0]             checker_failed_lane,

  // Dump writer
  input  logic                   writer_busy,
  input  logic                   writer_collecting,
  output logic                   writer_hold,
  output logic                   writer_pass_begin,
  output logic                   writer_mark_capture,
  output logic [3:0]             writer_mark_lane,
  output logic                   writer_release,
  output logic                   writer_discard,
  output logic [5:0]             mark_channel,

  // Configuration loads from the dump memory
  output logic                   config_request,
  output logic [8:0]             config_address,
  input  logic                   config_grant,
  input  logic                   config_initialize,
  output logic                   initialize_confirm,
  output logic                   initialize_abandon,
  input  logic [55:0]            config_read_data,
  input  logic                   config_read_uncorrectable,
  input  logic [59:0]            channel_error,
  output logic                   error_set,
  output logic [5:0]             error_channel,

  // State memories
  output logic                   state_bank,
  output logic [15:0]            state_bank_block,
  output logic                   state_load_request,
  output logic                   state_load_write,
  output logic [8:0]             state_load_address,
  output logic [55:0]            state_load_write_data,
  input  logic                   state_load_grant,
  input  logic [55:0]            state_read_data,
  input  logic                   state_read_uncorrectable,
  output logic                   state_store_request,
  output logic [8:0]             state_store_address,
  output logic [55:0]            state_store_write_data,

  // Lane injection
  input  logic [40:0]            inject_lane,
  output logic                   inject_lane_fired,
  output logic                   inject_strobe,

  // Status and events
  output logic [2:0]             status_pass,
  output logic                   status_replaying,
  output logic [1:0]             status_mismatches,
  output logic [15:0]            replay_block,
  output logic                   fault,
  output logic [15:0]            count_mismatches,
  output logic [15:0]            count_recomputations,
  output logic [7:0]             count_overruns,
  output logic [7:0]             count_faults,
  output logic [16:0]            block_cycles_last,
  output logic [16:0]            block_cycles_worst,
  output logic                   event_overrun,
  output logic                   event_mismatch,
  output logic                   event_fault
);

  localparam int LANE_BITS = $clog2(LANES);
  localparam int RETURN_DELAY = 5;
  localparam int INJECT_DELAY = 8;
  localparam int ABORT_CYCLES = 24;

  // Load word sources
  localparam logic [2:0] SOURCE_DUMP = 3'd0;
  localparam logic [2:0] SOURCE_STATE = 3'd1;
  localparam logic [2:0] SOURCE_ZERO = 3'd2;
  localparam logic [2:0] SOURCE_BUILT = 3'd3;
  localparam logic [2:0] SOURCE_MARK = 3'd4;
  localparam logic [2:0] SOURCE_ENABLE = 3'd5;

  typedef enum logic [2:0] {
    IDLE,
    LOADING,
    PRIMING,
    STREAMING,
    BOUNDARY,
    ABORTING
  } phase_type;

  typedef enum logic [2:0] {
    STORE_IDLE,
    STORE_SETTLE,
    STORE_WAIT_WRITER,
    STORE_FOLD,
    STORE_READ
  } store_type;

  phase_type phase;
  store_type store_phase;

  // Triplicated control state
  logic [2:0]            pass;
  logic [2:0]            pass_next;
  logic                  pass_enable;
  logic [9:0]            word_address;
  logic [9:0]            word_address_next;
  logic                  word_address_enable;
  logic [3:0]            load_lane;
  logic [3:0]            load_lane_next;
  logic                  load_lane_enable;
  logic                  bank;
  logic                  bank_enable;
  logic                  fault_state;
  logic                  fault_enable;
  logic [1:0]            block_mismatches;
  logic [1:0]            block_mismatches_next;
  logic                  block_mismatches_enable;

  // Block bookkeeping
  logic                  start_pending;
  logic [15:0]           start_number;
  logic [16:0]           block_cycles;
  logic [4:0]            abort_count;
  logic                  abort_finish;
  logic                  pass_settled;
  logic                  abort_start;
  logic                  burst_started;
  logic                  finishing_burst;
  logic                  load_running;
  logic                  block_accept;
  logic                  start_number_clk;
  logic                  replay_block_clk;
  logic                  state_bank_block_load;
  logic                  state_bank_block_clk;
  logic                  block_cycles_last_clk;
  logic                  block_cycles_worst_load;
  logic                  block_cycles_worst_clk;
  logic                  count_overruns_load;
  logic                  count_overruns_clk;
  logic                  count_recomputations_load;
  logic                  count_recomputations_clk;

  // Stream
  logic [3:0]            stream_phase;
  logic                  request_valid;
  logic                  request_last;
  logic [2:0]            delayed_valid;
  logic [2:0]            delayed_last;
  logic [2:0][3:0]       delayed_index;

  // Judgement and mark
  logic                  judge_pending;
  logic                  checker_ready;
  logic                  judge;
  logic                  judged;
  logic                  mark_valid;
  logic [3:0]            mark_lane;
  logic [55:0]           mark_word;
  logic                  mark_read_pending;
  logic                  mark_read_capture;
  logic                  mark_slots_pending;
  logic                  mismatch;
  logic                  fault_raised;
  logic                  mark_set;
  logic                  mark_clk;
  logic                  mark_word_clk;
  logic                  count_mismatches_load;
  logic                  count_mismatches_clk;
  logic                  count_faults_load;
  logic                  count_faults_clk;
  logic [LANES-1:0]      lane_loaded;

  // Store machine
  logic [2:0]            store_pass;
  logic [3:0]            store_lane;
  logic [2:0]            store_word;
  logic [1:0]            store_wait;
  logic                  store_done;
  logic                  store_finished;
  logic                  store_read;
  logic                  store_read_valid;
  logic [8:0]            store_read_address;
  logic [5:0]            store_channel;

  // Load machine
  logic [2:0]            load_slot;
  logic                  load_initialize;
  logic [LANES-1:0]      lanes_cleared;
  logic                  load_lane_cleared;
  logic                  load_target;
  logic [5:0]            load_channel;
  logic                  load_last_lane;
  logic                  issue;
  logic                  issue_config;
  logic                  issue_state;
  logic                  issue_write;
  logic [2:0]            issue_word;
  logic [2:0]            issue_source;
  logic [2:0]            issue_index;
  logic [55:0]           built_word;
  logic                  config_b_returned;
  logic [55:0]           config_b;
  logic                  config_b_bad;
  logic                  config_b_skip;
  logic                  config_a_bad;

  // Return pipe of load words
  logic [RETURN_DELAY-1:0]                 pipe_valid;
  logic [RETURN_DELAY-1:0][2:0]            pipe_source;
  logic [RETURN_DELAY-1:0][2:0]            pipe_index;
  logic [RETURN_DELAY-1:0][3:0]            pipe_lane;
  logic [RETURN_DELAY-1:0][5:0]            pipe_channel;
  logic                  return_valid;
  logic [2:0]            return_source;
  logic [2:0]            return_index;
  logic [3:0]            return_lane;
  logic [5:0]            return_channel;
  logic [55:0]           return_data;
  logic                  return_enable_bit;
  logic                  return_failed;
  logic                  return_config_b;
  logic                  load_word_clk;
  logic                  config_b_load;
  logic                  config_b_clk;

  // Lane injection
  logic                  inject_spent;
  logic                  inject_match;
  logic [INJECT_DELAY-1:0] inject_delay;

  // Map a lane of a pass to its channel
  function automatic logic [5:0] channel_of(input logic [2:0] pass_number, input logic [3:0] lane_number,
                                            input logic [5:0] marked_channel);
    if (pass_number == 3'd6) begin
      return marked_channel;
    end
    return 6'(LANES * 32'(pass_number) + 32'(lane_number));
  endfunction

  // Triplicated registers

  tmr_reg #(.WIDTH(3), .ID(5)) pass_register (
    .clk(clk), .rst_n(rst_n), .enable(pass_enable), .next(pass_next), .value(pass),
    .upset_strobe(upset_strobe), .upset_register(upset_register), .upset_bit(upset_bit), .upset_copy(upset_copy)
  );

  tmr_reg #(.WIDTH(10), .ID(6)) word_address_register (
    .clk(clk), .rst_n(rst_n), .enable(word_address_enable), .next(word_address_next), .value(word_address),
    .upset_strobe(upset_strobe), .upset_register(upset_register), .upset_bit(upset_bit), .upset_copy(upset_copy)
  );

  tmr_reg #(.WIDTH(4), .ID(7)) load_lane_register (
    .clk(clk), .rst_n(rst_n), .enable(load_lane_enable), .next(load_lane_next), .value(load_lane),
    .upset_strobe(upset_strobe), .upset_register(upset_register), .upset_bit(upset_bit), .upset_copy(upset_copy)
  );

  tmr_reg #(.WIDTH(1), .ID(13)) bank_register (
    .clk(clk), .rst_n(chip_rst_n), .enable(bank_enable), .next(!bank), .value(bank),
    .upset_strobe(upset_strobe), .upset_register(upset_register), .upset_bit(upset_bit), .upset_copy(upset_copy)
  );

  tmr_reg #(.WIDTH(1), .ID(2)) fault_register (
    .clk(clk), .rst_n(rst_n), .enable(fault_enable), .next(1'b1), .value(fault_state),
    .upset_strobe(upset_strobe), .upset_register(upset_register), .upset_bit(upset_bit), .upset_copy(upset_copy)
  );

  tmr_reg #(.WIDTH(2), .ID(14)) block_mismatch_register (
    .clk(clk), .rst_n(rst_n), .enable(block_mismatches_enable), .next(block_mismatches_next),
    .value(block_mismatches),
    .upset_strobe(upset_strobe), .upset_register(upset_register), .upset_bit(upset_bit), .upset_copy(upset_copy)
  );

  // Block start and overrun

  // Latch a block that swaps in, and abandon the block being replayed
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      start_pending <= 1'b0;
    end else begin
      if (block_start) begin
        start_pending <= run && !memory_clearing;
      end else if (phase == IDLE && start_pending) begin
        start_pending <= 1'b0;
      end
    end
  end

  // Gate the start number bank
  clock_gate start_number_gate (
    .clk(clk),
    .enable(block_start),
    .test_enable(scan_mode),
    .gated_clk(start_number_clk)
  );

  always_ff @(posedge start_number_clk or negedge rst_n) begin
    if (!rst_n) begin
      start_number <= '0;
    end else begin
      start_number <= block_number;
    end
  end

  // Sequence the passes of a block
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= IDLE;
      abort_count <= '0;
      block_cycles <= '0;
      event_overrun <= 1'b0;
    end else begin
      event_overrun <= 1'b0;
      if (block_cycles != '1) begin
        block_cycles <= block_cycles + 17'd1;
      end
      if (abort_start) begin
        phase <= ABORTING;
        abort_count <= '0;
        event_overrun <= 1'b1;
      end else begin
        case (phase)
          IDLE: begin
            if (start_pending) begin
              phase <= LOADING;
              block_cycles <= 17'd2;
            end
          end
          LOADING: begin
            if (issue && load_last_lane && load_slot == 3'd6) begin
              phase <= PRIMING;
            end else if (!load_target && load_last_lane) begin
              phase <= PRIMING;
            end
          end
          PRIMING: begin
            // Start the stream while the last load words are still on their way.
            // The first sample reaches a lane's NCO stage seven cycles after its replay
            // request, and a word issued three cycles before that request is in its lane
            // six cycles after issue, so every word is in place before it is used.
            if (pipe_valid[1:0] == '0 && lanes_cleared == '1) begin
              phase <= STREAMING;
            end
          end
          STREAMING: begin
            if (request_last) begin
              phase <= BOUNDARY;
            end
          end
          BOUNDARY: begin
            if (pass_settled) begin
              if (pass < 3'd5 || (pass == 3'd5 && mark_valid)) begin
                phase <= LOADING;
              end else if (store_done) begin
                phase <= IDLE;
              end
            end
          end
          ABORTING: begin
            if (abort_count != 5'(ABORT_CYCLES)) begin
              abort_count <= abort_count + 5'd1;
            end
            if (abort_finish) begin
              phase <= IDLE;
            end
          end
          default: phase <= IDLE;
        endcase
      end
    end
  end

  // Gate the replay block bank
  assign block_accept = phase == IDLE && start_pending;

  clock_gate replay_block_gate (
    .clk(clk),
    .enable(block_accept),
    .test_enable(scan_mode),
    .gated_clk(replay_block_clk)
  );

  always_ff @(posedge replay_block_clk or negedge rst_n) begin
    if (!rst_n) begin
      replay_block <= '0;
    end else begin
      replay_block <= start_number;
    end
  end

  // Gate the state bank block
  assign state_bank_block_load = block_accept || bank_enable;

  clock_gate state_bank_block_gate (
    .clk(clk),
    .enable(state_bank_block_load),
    .test_enable(scan_mode),
    .gated_clk(state_bank_block_clk)
  );

  always_ff @(posedge state_bank_block_clk or negedge rst_n) begin
    if (!rst_n) begin
      state_bank_block <= '0;
    end else if (block_accept) begin
      state_bank_block <= start_number;
    end else begin
      state_bank_block <= replay_block + 16'd1;
    end
  end

  // Gate the block cycle records
  clock_gate block_cycles_last_gate (
    .clk(clk),
    .enable(bank_enable),
    .test_enable(scan_mode),
    .gated_clk(block_cycles_last_clk)
  );

  always_ff @(posedge block_cycles_last_clk or negedge rst_n) begin
    if (!rst_n) begin
      block_cycles_last <= '0;
    end else begin
      block_cycles_last <= block_cycles;
    end
  end

  assign block_cycles_worst_load = bank_enable && block_cycles > block_cycles_worst;

  clock_gate block_cycles_worst_gate (
    .clk(clk),
    .enable(block_cycles_worst_load),
    .test_enable(scan_mode),
    .gated_clk(block_cycles_worst_clk)
  );

  always_ff @(posedge block_cycles_worst_clk or negedge rst_n) begin
    if (!rst_n) begin
      block_cycles_worst <= '0;
    end else begin
      block_cycles_worst <= block_cycles;
    end
  end

  // Gate the overrun counter
  assign count_overruns_load = abort_start && count_overruns != 8'hFF;

  clock_gate count_overruns_gate (
    .clk(clk),
    .enable(count_overruns_load),
    .test_enable(scan_mode),
    .gated_clk(count_overruns_clk)
  );

  always_ff @(posedge count_overruns_clk or negedge rst_n) begin
    if (!rst_n) begin
      count_overruns <= '0;
    end else begin
      count_overruns <= count_overruns + 8'd1;
    end
  end

  // Gate the recomputation counter
  assign count_recomputations_load = !abort_start && phase == BOUNDARY && pass_settled && pass == 3'd5 && mark_valid
                                     && count_recomputations != 16'hFFFF;

  clock_gate count_recomputations_gate (
    .clk(clk),
    .enable(count_recomputations_load),
    .test_enable(scan_mode),
    .gated_clk(count_recomputations_clk)
  );

  always_ff @(posedge count_recomputations_clk or negedge rst_n) begin
    if (!rst_n) begin
      count_recomputations <= '0;
    end else begin
      count_recomputations <= count_recomputations + 16'd1;
    end
  end

  // Leave a pass once it is judged, its dumps are written and its mark is read
  assign pass_settled = judged && store_finished && !mark_read_pending && !mark_read_capture;

  // Move the block to the next pass
  always_comb begin
    pass_enable = 1'b0;
    pass_next = pass;
    if (phase == IDLE && start_pending) begin
      pass_enable = 1'b1;
      pass_next = 3'd0;
    end else if (phase == BOUNDARY && pass_settled
                 && (pass < 3'd5 || (pass == 3'd5 && mark_valid))) begin
      pass_enable = 1'b1;
      pass_next = pass + 3'd1;
    end
  end

  // Complete the block after its last store
  assign bank_enable = phase == BOUNDARY && pass_settled
                       && !(pass < 3'd5 || (pass == 3'd5 && mark_valid)) && store_done
                       && !block_start;
  assign writer_release = bank_enable;
  assign writer_pass_begin = pass_enable;
  assign writer_hold = phase == ABORTING;
  // Abandon the block once the record and the state burst under way are written
  assign abort_start = block_start && phase != IDLE && phase != ABORTING;
  assign abort_finish = phase == ABORTING && abort_count == 5'(ABORT_CYCLES) && !writer_collecting
                        && !finishing_burst && store_phase == STORE_IDLE;
  assign writer_discard = abort_finish;

  // Load

  // Load every lane of passes 0 to 5, and the neighbour of the failed lane in pass 6
  assign load_target = pass != 3'd6 || load_lane == (mark_lane == 4'(LANES - 1) ? 4'd0 : mark_lane + 4'd1);
  assign load_channel = channel_of(pass, load_lane, mark_channel);
  assign load_last_lane = load_lane == 4'(LANES - 1);
  assign load_lane_cleared = lanes_cleared[load_lane[LANE_BITS-1:0]] && load_target;

  // Build the initialized state from configuration word B
  always_comb begin
    built_word = '0;
    if (issue_word == 3'd0) begin
      built_word[27:0] = {config_b[36:21], 12'd0};
      built_word[55:28] = {config_b[52:37], 12'd0};
    end else if (issue_word == 3'd1) begin
      built_word[20:0] = config_b[20:0];
      built_word[30:29] = config_b[54:53];
    end
  end

  // Choose this cycle's load slot
  always_comb begin
    issue_config = 1'b0;
    issue_state = 1'b0;
    issue_write = 1'b0;
    issue_word = (load_slot < 3'd5) ? load_slot : load_slot - 3'd5;
    issue_source = SOURCE_STATE;
    issue_index = issue_word;
    if (pass == 3'd6) begin
      case (load_slot)
        3'd0: begin
          issue_source = SOURCE_MARK;
          issue_index = 3'd5;
        end
        3'd1: begin
          issue_source = SOURCE_ENABLE;
          issue_index = 3'd6;
        end
        default: issue_state = 1'b1;
      endcase
    end else begin
      case (load_slot)
        3'd0: begin
          issue_config = 1'b1;
          issue_source = SOURCE_DUMP;
          issue_index = 3'd5;
        end
        3'd1: begin
          issue_config = 1'b1;
          issue_source = SOURCE_DUMP;
          issue_index = 3'd6;
        end
        3'd2, 3'd3, 3'd4: begin
          issue_state = !load_initialize || !config_b_skip;
          issue_write = load_initialize;
          issue_source = load_initialize ? SOURCE_ZERO : SOURCE_STATE;
        end
        default: begin
          issue_state = !load_initialize || !config_b_skip;
          issue_write = load_initialize;
          issue_source = load_initialize ? (config_b_bad ? SOURCE_ZERO : SOURCE_BUILT) : SOURCE_STATE;
        end
      endcase
    end
  end

  // Skip the write-back of a disabled or unreadable word B
  // A channel that is not loaded is not initialized, so bank b keeps its state.
  assign config_b_skip = config_b_bad || !config_b[55];

  // Confirm a consumed initialization once its last write-back is issued, or give it back on abandon
  assign initialize_confirm = issue && load_slot == 3'd6 && load_initialize;
  assign burst_started = phase == LOADING && load_initialize && load_lane_cleared && load_slot >= 3'd3;
  assign initialize_abandon = abort_start && !burst_started;

  // Finish an initialization write-back that an overrun meets, so bank b never holds a mixed state
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      finishing_burst <= 1'b0;
    end else if (abort_start) begin
      finishing_burst <= burst_started;
    end else if (issue && load_slot == 3'd6) begin
      finishing_burst <= 1'b0;
    end
  end

  assign load_running = phase == LOADING || finishing_burst;

  // Request the memories for the slot
  assign config_request = load_running && load_lane_cleared && issue_config;
  assign config_address = {2'b00, load_channel, load_slot[0]};
  assign state_load_request = load_running && load_lane_cleared && issue_state
                              && !(load_initialize && load_slot >= 3'd2 && !config_b_returned);
  assign state_load_write = issue_write;
  assign state_load_address = {load_channel, issue_word};
  assign state_load_write_data = issue_source == SOURCE_BUILT ? built_word : '0;

  // Advance when the slot is served
  always_comb begin
    issue = 1'b0;
    if (load_running && load_lane_cleared) begin
      if (issue_config) begin
        issue = config_grant;
      end else if (issue_state) begin
        issue = state_load_grant && state_load_request;
      end else begin
        issue = !(load_initialize && load_slot >= 3'd2 && !config_b_returned);
      end
    end
  end

  // Clear each lane of the new pass once the old pass has stored it
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lanes_cleared <= '0;
      lane_clear <= '0;
      checksum_clear <= 1'b0;
    end else begin
      lane_clear <= '0;
      checksum_clear <= 1'b0;
      if (abort_finish) begin
        lane_clear <= '1;
        checksum_clear <= 1'b1;
      end
      if (pass_enable) begin
        lanes_cleared <= '0;
      end else if (phase == LOADING || phase == PRIMING) begin
        for (int i = 0; i < LANES; i++) begin
          if (!lanes_cleared[i] && (store_done || store_lane > 4'(i))) begin
            lanes_cleared[i] <= 1'b1;
            lane_clear[i] <= 1'b1;
            if (i == 0) begin
              checksum_clear <= 1'b1;
            end
          end
        end
      end
    end
  end

  // Issue the seven slots of each loaded lane
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      load_slot <= '0;
      load_initialize <= 1'b0;
    end else if (!load_running) begin
      load_slot <= '0;
    end else if (issue) begin
      if (load_slot == 3'd1) begin
        load_initialize <= pass != 3'd6 && config_initialize;
      end
      if (load_slot == 3'd6) begin
        load_slot <= '0;
      end else begin
        load_slot <= load_slot + 3'd1;
      end
    end
  end

  // Step the lane-load counter
  always_comb begin
    load_lane_enable = 1'b0;
    load_lane_next = load_lane;
    if (phase == IDLE || phase == BOUNDARY) begin
      load_lane_enable = 1'b1;
      load_lane_next = '0;
    end else if (phase == LOADING && !load_last_lane
                 && (!load_target || (issue && load_slot == 3'd6))) begin
      load_lane_enable = 1'b1;
      load_lane_next = load_lane + 4'd1;
    end
  end

  // Carry each slot to the cycle its word returns
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pipe_valid <= '0;
      pipe_source <= '0;
      pipe_index <= '0;
      pipe_lane <= '0;
      pipe_channel <= '0;
    end else begin
      pipe_valid <= {pipe_valid[RETURN_DELAY-2:0], issue};
      pipe_source <= {pipe_source[RETURN_DELAY-2:0], issue_source};
      pipe_index <= {pipe_index[RETURN_DELAY-2:0], issue_index};
      pipe_lane <= {pipe_lane[RETURN_DELAY-2:0], load_lane};
      pipe_channel <= {pipe_channel[RETURN_DELAY-2:0], load_channel};
    end
  end

  assign return_valid = pipe_valid[RETURN_DELAY-1];
  assign return_source = pipe_source[RETURN_DELAY-1];
  assign return_index = pipe_index[RETURN_DELAY-1];
  assign return_lane = pipe_lane[RETURN_DELAY-1];
  assign return_channel = pipe_channel[RETURN_DELAY-1];

  // Rebuild the initialized words at their return
  always_comb begin
    return_data = '0;
    return_failed = 1'b0;
    case (return_source)
      SOURCE_DUMP: begin
        return_data = config_read_data;
        return_failed = config_read_uncorrectable;
      end
      SOURCE_STATE: begin
        return_data = state_read_data;
        return_failed = state_read_uncorrectable;
      end
      SOURCE_BUILT: begin
        if (return_index == 3'd0) begin
          return_data[27:0] = {config_b[36:21], 12'd0};
          return_data[55:28] = {config_b[52:37], 12'd0};
        end else begin
          return_data[20:0] = config_b[20:0];
          return_data[30:29] = config_b[54:53];
        end
      end
      SOURCE_MARK: return_data = mark_word;
      SOURCE_ENABLE: return_data[55] = 1'b1;
      default: return_data = '0;
    endcase
  end

  // Enable the lane only with a clean configuration and a clear flag
  assign return_enable_bit = return_data[55] && !return_failed
                             && !(return_source == SOURCE_DUMP && config_a_bad)
                             && !channel_error[return_channel];

  // Write the returned word into its lane
  assign return_config_b = (return_source == SOURCE_DUMP && return_index == 3'd6) || return_source == SOURCE_ENABLE;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      load_enable <= '0;
      lane_loaded <= '0;
      config_a_bad <= 1'b0;
      config_b_returned <= 1'b0;
      error_set <= 1'b0;
    end else begin
      load_enable <= '0;
      error_set <= 1'b0;
      for (int i = 0; i < LANES; i++) begin
        if (lane_clear[i]) begin
          lane_loaded[i] <= 1'b0;
        end
      end
      if (issue && load_slot == 3'd0) begin
        config_b_returned <= 1'b0;
      end
      if (return_valid) begin
        load_enable[return_lane[LANE_BITS-1:0]] <= 1'b1;
        error_set <= return_failed;
        if (return_source == SOURCE_DUMP && return_index == 3'd5) begin
          config_a_bad <= return_failed;
        end
        if (return_config_b) begin
          config_b_returned <= 1'b1;
          lane_loaded[return_lane[LANE_BITS-1:0]] <= return_enable_bit;
        end
        if (return_source == SOURCE_STATE && return_failed) begin
          lane_loaded[return_lane[LANE_BITS-1:0]] <= 1'b0;
        end
      end
    end
  end

  // Gate the load word bank
  clock_gate load_word_gate (
    .clk(clk),
    .enable(return_valid),
    .test_enable(scan_mode),
    .gated_clk(load_word_clk)
  );

  always_ff @(posedge load_word_clk or negedge rst_n) begin
    if (!rst_n) begin
      load_index <= '0;
      load_data <= '0;
      error_channel <= '0;
    end else begin
      load_index <= return_index;
      load_data <= return_data;
      error_channel <= return_channel;
      if (return_config_b) begin
        load_data[55] <= return_enable_bit;
      end
      if (return_source == SOURCE_STATE && return_failed) begin
        load_index <= 3'd6;
        load_data <= '0;
      end
    end
  end

  // Gate the configuration word B bank
  assign config_b_load = return_valid && return_config_b;

  clock_gate config_b_gate (
    .clk(clk),
    .enable(config_b_load),
    .test_enable(scan_mode),
    .gated_clk(config_b_clk)
  );

  always_ff @(posedge config_b_clk or negedge rst_n) begin
    if (!rst_n) begin
      config_b <= '0;
      config_b_bad <= 1'b0;
    end else begin
      config_b <= return_data;
      config_b_bad <= return_failed;
    end
  end

  // Stream

  // Request a word every 16 cycles
  assign replay_request = phase == STREAMING && stream_phase == 4'd0;
  assign replay_word = word_address;
  assign request_valid = phase == STREAMING;
  assign request_last = phase == STREAMING && word_address == 10'd1022 && stream_phase == 4'd15;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stream_phase <= '0;
    end else if (phase == STREAMING) begin
      stream_phase <= stream_phase + 4'd1;
    end else begin
      stream_phase <= '0;
    end
  end

  always_comb begin
    word_address_enable = 1'b0;
    word_address_next = word_address;
    if (phase != STREAMING) begin
      word_address_enable = 1'b1;
      word_address_next = '0;
    end else if (stream_phase == 4'd15 && word_address != 10'd1022) begin
      word_address_enable = 1'b1;
      word_address_next = word_address + 10'd1;
    end
  end

  // Align the sample control with the word from the replay pair
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      delayed_valid <= '0;
      delayed_last <= '0;
      delayed_index <= '0;
    end else begin
      delayed_valid <= {delayed_valid[1:0], request_valid};
      delayed_last <= {delayed_last[1:0], request_last};
      delayed_index <= {delayed_index[1:0], stream_phase};
    end
  end

  assign sample_valid = delayed_valid[2];
  assign sample_last = delayed_last[2];
  assign sample_index = delayed_index[2];

  // Store

  assign store_channel = channel_of(store_pass, store_lane, mark_channel);
  assign store_read = store_phase == STORE_READ && store_lane != 4'(LANES)
                      && lane_loaded[store_lane[LANE_BITS-1:0]] && !mark_read_pending;

  // Fold and store every loaded lane after its pending dumps
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      store_phase <= STORE_IDLE;
      store_pass <= '0;
      store_lane <= '0;
      store_word <= '0;
      store_wait <= '0;
      store_done <= 1'b1;
      store_finished <= 1'b0;
      lane_finish <= 1'b0;
    end else begin
      lane_finish <= 1'b0;
      if ((phase == ABORTING && !(store_phase == STORE_READ && store_word != 3'd0))
          || (phase == IDLE && start_pending)) begin
        store_phase <= STORE_IDLE;
        store_done <= 1'b1;
        store_finished <= 1'b0;
        store_lane <= '0;
      end else begin
        case (store_phase)
          STORE_IDLE: begin
            if (request_last) begin
              store_done <= 1'b0;
            end
            if (pass_end && phase == BOUNDARY) begin
              store_phase <= STORE_SETTLE;
              store_pass <= pass;
              store_done <= 1'b0;
              store_finished <= 1'b0;
              store_lane <= '0;
              store_word <= '0;
              store_wait <= '0;
            end
          end
          STORE_SETTLE: begin
            store_wait <= store_wait + 2'd1;
            if (store_wait == 2'd2) begin
              store_phase <= STORE_WAIT_WRITER;
            end
          end
          STORE_WAIT_WRITER: begin
            if (!writer_busy) begin
              lane_finish <= 1'b1;
              store_finished <= 1'b1;
              store_wait <= '0;
              store_phase <= STORE_FOLD;
            end
          end
          STORE_FOLD: begin
            store_wait <= store_wait + 2'd1;
            if (store_wait == 2'd2) begin
              store_phase <= STORE_READ;
            end
          end
          STORE_READ: begin
            if (store_lane == 4'(LANES)) begin
              store_phase <= STORE_IDLE;
              store_done <= 1'b1;
            end else if (!lane_loaded[store_lane[LANE_BITS-1:0]]) begin
              store_lane <= store_lane + 4'd1;
            end else if (store_read) begin
              if (store_word == 3'd4) begin
                store_word <= '0;
                store_lane <= store_lane + 4'd1;
              end else begin
                store_word <= store_word + 3'd1;
              end
            end
          end
          default: store_phase <= STORE_IDLE;
        endcase
      end
    end
  end

  // Write the read-out word to the other bank one cycle later
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      store_read_valid <= 1'b0;
      store_read_address <= '0;
      state_store_request <= 1'b0;
      state_store_address <= '0;
      state_store_write_data <= '0;
    end else begin
      store_read_valid <= store_read;
      store_read_address <= {store_channel, store_word};
      state_store_request <= store_read_valid;
      state_store_address <= store_read_address;
      state_store_write_data <= read_data;
    end
  end

  // Share the lane read-out between the store and the mark
  always_comb begin
    read_enable = '0;
    read_index = store_word;
    if (mark_read_pending && store_finished) begin
      read_enable[mark_lane[LANE_BITS-1:0]] = 1'b1;
      read_index = 3'd5;
    end else if (store_read) begin
      read_enable[store_lane[LANE_BITS-1:0]] = 1'b1;
    end
  end

  // Judgement
  // A pass is judged once the checker is done and the dump writer has
  // written every record of the pass, so that no record of the pass carries
  // the fault that its judgement raises. checker_ready keeps the checker's
  // done pulse while the writer is still busy; the checker's outcome holds
  // until the next pass ends.

  assign judge = judge_pending && (checker_done || checker_ready) && !writer_busy;
  assign mismatch = judge && checker_outcome != 2'd0;
  assign fault_raised = mismatch && (pass == 3'd6 || checker_outcome == 2'd3 || block_mismatches != 2'd0);

  // Judge the pass and mark a failed lane's channel
  assign mark_set = !(phase == ABORTING || (phase == IDLE && start_pending)) && !(phase == BOUNDARY && pass_end)
                    && judge && mismatch && !fault_raised && checker_outcome == 2'd1
                    && lane_loaded[checker_failed_lane[LANE_BITS-1:0]];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      judge_pending <= 1'b0;
      checker_ready <= 1'b0;
      judged <= 1'b0;
      mark_valid <= 1'b0;
      mark_read_pending <= 1'b0;
      mark_read_capture <= 1'b0;
      mark_slots_pending <= 1'b0;
      event_mismatch <= 1'b0;
      event_fault <= 1'b0;
    end else begin
      event_mismatch <= mismatch;
      if (pass_enable) begin
        mark_slots_pending <= 1'b0;
      end
      event_fault <= fault_raised;
      mark_read_capture <= mark_read_pending && store_finished;
      if (mark_read_pending && store_finished) begin
        mark_read_pending <= 1'b0;
      end
      if (judge_pending && checker_done) begin
        checker_ready <= 1'b1;
      end
      if (phase == ABORTING || (phase == IDLE && start_pending)) begin
        judge_pending <= 1'b0;
        checker_ready <= 1'b0;
        judged <= 1'b1;
        mark_valid <= 1'b0;
        mark_read_pending <= 1'b0;
        mark_slots_pending <= 1'b0;
      end else if (phase == BOUNDARY && pass_end) begin
        judge_pending <= 1'b1;
        checker_ready <= 1'b0;
        judged <= 1'b0;
      end else if (judge) begin
        judge_pending <= 1'b0;
        checker_ready <= 1'b0;
        judged <= 1'b1;
        if (mark_set) begin
          mark_valid <= 1'b1;
          mark_read_pending <= 1'b1;
          mark_slots_pending <= 1'b1;
        end
      end else if (request_last) begin
        judged <= 1'b0;
      end
    end
  end

  // Gate the mark bank
  clock_gate mark_gate (
    .clk(clk),
    .enable(mark_set),
    .test_enable(scan_mode),
    .gated_clk(mark_clk)
  );

  always_ff @(posedge mark_clk or negedge rst_n) begin
    if (!rst_n) begin
      mark_lane <= '0;
      mark_channel <= '0;
    end else begin
      mark_lane <= checker_failed_lane;
      mark_channel <= channel_of(pass, checker_failed_lane, mark_channel);
    end
  end

  // Gate the mark word bank
  clock_gate mark_word_gate (
    .clk(clk),
    .enable(mark_read_capture),
    .test_enable(scan_mode),
    .gated_clk(mark_word_clk)
  );

  always_ff @(posedge mark_word_clk or negedge rst_n) begin
    if (!rst_n) begin
      mark_word <= '0;
    end else begin
      mark_word <= read_data;
    end
  end

  // Gate the mismatch and fault counters
  assign count_mismatches_load = mismatch && count_mismatches != 16'hFFFF;

  clock_gate count_mismatches_gate (
    .clk(clk),
    .enable(count_mismatches_load),
    .test_enable(scan_mode),
    .gated_clk(count_mismatches_clk)
  );

  always_ff @(posedge count_mismatches_clk or negedge rst_n) begin
    if (!rst_n) begin
      count_mismatches <= '0;
    end else begin
      count_mismatches <= count_mismatches + 16'd1;
    end
  end

  assign count_faults_load = fault_raised && count_faults != 8'hFF;

  clock_gate count_faults_gate (
    .clk(clk),
    .enable(count_faults_load),
    .test_enable(scan_mode),
    .gated_clk(count_faults_clk)
  );

  always_ff @(posedge count_faults_clk or negedge rst_n) begin
    if (!rst_n) begin
      count_faults <= '0;
    end else begin
      count_faults <= count_faults + 8'd1;
    end
  end

  // Hand the failed lane's ring slots to the writer as the pass is left, after its last dump
  assign writer_mark_capture = pass_enable && mark_slots_pending;
  assign writer_mark_lane = mark_lane;

  // Count the mismatches of the block and raise the fault state
  always_comb begin
    block_mismatches_enable = 1'b0;
    block_mismatches_next = block_mismatches;
    if (phase == IDLE && start_pending) begin
      block_mismatches_enable = 1'b1;
      block_mismatches_next = '0;
    end else if (mismatch && block_mismatches != 2'd3) begin
      block_mismatches_enable = 1'b1;
      block_mismatches_next = block_mismatches + 2'd1;
    end
  end

  assign fault_enable = fault_raised;

  // Lane injection

  // Fire at the block, pass and sample that INJ_LANE names
  assign inject_match = inject_lane[0] && !inject_spent && phase == STREAMING
                        && replay_block[7:0] == inject_lane[40:33]
                        && pass == inject_lane[18:16]
                        && {word_address, stream_phase} == inject_lane[32:19];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      inject_spent <= 1'b0;
      inject_lane_fired <= 1'b0;
      inject_delay <= '0;
    end else begin
      inject_lane_fired <= inject_match;
      if (inject_match) begin
        inject_spent <= 1'b1;
      end else if (!inject_lane[0]) begin
        inject_spent <= 1'b0;
      end
      inject_delay <= {inject_delay[INJECT_DELAY-2:0], inject_match};
    end
  end

  // Flip in the cycle that the sample's products are registered
  assign inject_strobe = inject_delay[INJECT_DELAY-1];

  // Status

  assign status_pass = pass;
  assign status_replaying = phase != IDLE || start_pending;
  assign status_mismatches = block_mismatches;
  assign state_bank = bank;
  assign fault = fault_state;

endmodule
