// Block phase measurement

`timescale 1ns / 1ps

module block_phases_tb;

  localparam int Blocks = 16;
  localparam int Passes = 7;

  // Sequencer phases and store steps, as coded in block_sequencer
  localparam int PhaseIdle = 0;
  localparam int PhaseLoading = 1;
  localparam int PhasePriming = 2;
  localparam int PhaseStreaming = 3;
  localparam int PhaseBoundary = 4;
  localparam int StoreIdle = 0;
  localparam int StoreWaitWriter = 2;
  localparam int StoreRead = 4;

  kankan_corr_tb bench ();

  // Sequencer and writer signals
  wire clk = bench.clk;
  wire [2:0] phase = bench.dut.core.engine.sequencer.phase;
  wire [2:0] store_phase = bench.dut.core.engine.sequencer.store_phase;
  wire [2:0] pass = bench.dut.core.engine.sequencer.pass;
  wire block_start = bench.dut.core.engine.sequencer.block_start;
  wire request_last = bench.dut.core.engine.sequencer.request_last;
  wire pass_end = bench.dut.core.engine.sequencer.pass_end;
  wire judge_done = bench.dut.core.engine.sequencer.judge_pending && bench.dut.core.engine.sequencer.checker_done;
  wire [15:0] replay_block = bench.dut.core.engine.sequencer.replay_block;
  wire [16:0] block_cycles_last = bench.dut.core.engine.sequencer.block_cycles_last;
  wire load_target = bench.dut.core.engine.sequencer.load_target;
  wire load_lane_cleared = bench.dut.core.engine.sequencer.load_lane_cleared;
  wire load_initialize = bench.dut.core.engine.sequencer.load_initialize;
  wire [2:0] load_slot = bench.dut.core.engine.sequencer.load_slot;
  wire config_b_returned = bench.dut.core.engine.sequencer.config_b_returned;
  wire config_request = bench.dut.core.engine.sequencer.config_request;
  wire config_grant = bench.dut.core.engine.sequencer.config_grant;
  wire state_load_request = bench.dut.core.engine.sequencer.state_load_request;
  wire state_load_grant = bench.dut.core.engine.sequencer.state_load_grant;
  wire initialize_confirm = bench.dut.core.engine.sequencer.initialize_confirm;
  wire issue = bench.dut.core.engine.sequencer.issue;
  wire [5:0] collect = bench.dut.core.engine.writer.collect;
  wire writer_busy = bench.dut.core.engine.writer.busy;

  // Event cycles of each pass, zero where not seen
  longint unsigned start_cycle [Blocks];
  longint unsigned end_cycle [Blocks];
  int unsigned cycles [Blocks];
  int pass_count [Blocks];
  longint unsigned load_at [Blocks][Passes];
  longint unsigned prime_at [Blocks][Passes];
  longint unsigned stream_at [Blocks][Passes];
  longint unsigned last_at [Blocks][Passes];
  longint unsigned pass_end_at [Blocks][Passes];
  longint unsigned writer_at [Blocks][Passes];
  longint unsigned store_at [Blocks][Passes];
  longint unsigned judge_at [Blocks][Passes];
  longint unsigned leave_at [Blocks][Passes];
  longint unsigned last_issue_at [Blocks][Passes];

  // Cycle counts of each pass
  int unsigned waiting_store [Blocks][Passes];
  int unsigned waiting_config [Blocks][Passes];
  int unsigned waiting_host [Blocks][Passes];
  int unsigned initialized [Blocks][Passes];
  int unsigned records [Blocks][Passes];

  int block = -1;
  int block_seen = 0;
  int current_pass = 0;
  logic [2:0] phase_before = 3'd0;
  logic [2:0] store_before = 3'd0;
  longint unsigned start_pulse = 0;

  // Log the sequencer's events in clk cycles
  always @(posedge clk) begin
    longint unsigned now;
    now = bench.cycle;
    if (block_start) begin
      start_pulse = now;
    end
    if (phase_before == PhaseIdle && phase == PhaseLoading && block_seen < Blocks) begin
      block = block_seen;
      block_seen++;
      start_cycle[block] = start_pulse;
      pass_count[block] = 0;
    end
    if (block >= 0) begin
      current_pass = int'(pass);
      if (phase == PhaseLoading && phase_before != PhaseLoading) begin
        load_at[block][current_pass] = now;
        pass_count[block] = current_pass + 1;
      end
      if (phase == PhasePriming && phase_before != PhasePriming) begin
        prime_at[block][current_pass] = now;
      end
      if (phase == PhaseStreaming && phase_before != PhaseStreaming) begin
        stream_at[block][current_pass] = now;
      end
      if (request_last) begin
        last_at[block][current_pass] = now;
      end
      if (phase == PhaseBoundary && pass_end) begin
        pass_end_at[block][current_pass] = now;
      end
      if (judge_done) begin
        judge_at[block][current_pass] = now;
      end
      if (phase == PhaseBoundary && phase_before == PhaseBoundary && store_before == StoreWaitWriter
          && store_phase != StoreWaitWriter) begin
        writer_at[block][current_pass] = now;
      end
      if (store_before == StoreRead && store_phase == StoreIdle) begin
        store_at[block][int'(bench.dut.core.engine.sequencer.store_pass)] = now;
      end
      if (phase_before == PhaseBoundary && phase != PhaseBoundary) begin
        leave_at[block][current_pass] = now;
      end
      if (phase_before == PhaseBoundary && phase == PhaseIdle) begin
        end_cycle[block] = now;
      end
      if (phase == PhaseLoading) begin
        if (load_target && !load_lane_cleared) begin
          waiting_store[block][current_pass]++;
        end
        if (load_lane_cleared && load_initialize && load_slot >= 3'd2 && !config_b_returned) begin
          waiting_config[block][current_pass]++;
        end
        if ((config_request && !config_grant) || (state_load_request && !state_load_grant)) begin
          waiting_host[block][current_pass]++;
        end
        if (initialize_confirm) begin
          initialized[block][current_pass]++;
        end
      end
      if (issue) begin
        last_issue_at[block][current_pass] = now;
      end
      if (phase == PhaseBoundary && collect != '0) begin
        records[block][current_pass]++;
      end
    end
    phase_before = phase;
    store_before = store_phase;
  end

  // Take the block's cycle count from its register once the block completes
  always @(posedge clk) begin
    if (block >= 0 && end_cycle[block] != 0 && cycles[block] == 0 && phase == PhaseIdle) begin
      cycles[block] = block_cycles_last;
      $display("PHASES block %0d (number %0d): %0d cycles, %0d passes", block, replay_block, block_cycles_last,
               pass_count[block]);
    end
  end

  // Print one pass of a block
  function automatic void print_pass(input int b, input int p);
    longint unsigned next;
    next = (p + 1 < pass_count[b]) ? load_at[b][p + 1] : end_cycle[b];
    $display("PHASES %0d %0d | %5d %5d %4d %4d %4d %4d %4d | %5d %5d | %3d %3d %3d %3d %3d %3d | %5d",
             b, p,
             int'(prime_at[b][p] - load_at[b][p]),
             int'(stream_at[b][p] - prime_at[b][p]),
             int'(last_at[b][p] - stream_at[b][p] + 1),
             int'(pass_end_at[b][p] - last_at[b][p]),
             int'(writer_at[b][p] - pass_end_at[b][p]),
             int'(store_at[b][p] - writer_at[b][p]),
             int'(judge_at[b][p] - pass_end_at[b][p]),
             int'(next - last_at[b][p]),
             int'(next - load_at[b][p]),
             records[b][p], initialized[b][p], waiting_store[b][p], waiting_config[b][p], waiting_host[b][p],
             int'(last_issue_at[b][p] - load_at[b][p] + 1),
             int'(next - load_at[b][p]) - 16368);
  endfunction

  // Print every completed block and the phases of the longest
  final begin
    int worst;
    worst = -1;
    for (int b = 0; b < block_seen; b++) begin
      if (cycles[b] != 0 && (worst < 0 || cycles[b] > cycles[worst])) begin
        worst = b;
      end
    end
    if (worst < 0) begin
      $display("PHASES FAIL: no block completed");
    end else begin
      $display("PHASES columns: block pass | load prime stream drain writer store judge | boundary pass |");
      $display("PHASES   records initialized, load cycles waiting for the store, for word B, for the host,");
      $display("PHASES   load issue span | overhead (pass less 16,368)");
      for (int b = 0; b < block_seen; b++) begin
        if (cycles[b] != 0) begin
          for (int p = 0; p < pass_count[b]; p++) begin
            print_pass(b, p);
          end
          $display("PHASES %0d total %0d cycles, %0d from block start to the first load", b, cycles[b],
                   int'(load_at[b][0] - start_cycle[b]));
        end
      end
      $display("PHASES worst block %0d: %0d cycles in %0d passes", worst, cycles[worst], pass_count[worst]);
    end
  end

endmodule
