// Correlator core

module corr_core #(
  parameter int LANES = 6
) (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       fe_clk,
  input  logic [1:0] fe_i,
  input  logic [1:0] fe_q,
  input  logic       spi_sck,
  input  logic       spi_cs_n,
  input  logic       spi_mosi,
  output logic       spi_miso,
  output logic       irq,
  output logic       pps_out,
  output logic       fault,
  input  logic       tcap,
  input  logic       scan_en,
  input  logic       scan_mode,
  input  logic [2:0] scan_in,
  output logic [2:0] scan_out,
  input  logic       bist_start,
  output logic       bist_done,
  output logic       bist_pass
);

  logic        fe_clock;
  logic        spi_clock;
  logic        clk_rst_n;
  logic        fe_rst_n;
  logic        datapath_hold_n;
  logic        engine_hold_n;
  logic        datapath_rst_n;
  logic        engine_rst_n;

  logic [63:0] fe_word;
  logic [2:0]  fe_word_toggle;

  logic        block_start;
  logic [15:0] block_number;
  logic [15:0] blocks_completed;
  logic [9:0]  fill_word_index;
  logic        replay_request;
  logic [9:0]  replay_word;
  logic [63:0] replay_data;

  logic        request_valid;
  logic        request_write;
  logic [15:0] request_address;
  logic [55:0] request_data;
  logic        request_first;
  logic        request_tag;
  logic        reply_valid;
  logic        reply_tag;
  logic [55:0] reply_data;

  logic        run;
  logic        soft_reset;
  logic        bist_start_request;
  logic [26:0] pps_period;
  logic [26:0] pps_width;
  logic        pps_restart;
  logic [26:0] time_value;
  logic [52:0] time_capture;
  logic        event_time_capture;

  logic        bist_enable;
  logic        bist_request;
  logic        bist_write;
  logic [8:0]  bist_address;
  logic [63:0] bist_data;
  logic        bist_compare;
  logic [63:0] bist_expect;
  logic        bist_clear;
  logic [3:0]  sample_bist_fail;
  logic [2:0]  engine_bist_fail;
  logic        bist_running;
  logic [6:0]  bist_pass_bits;
  logic [15:0] bist_cycles;
  logic        memory_clear;
  logic        event_bist_done;

  logic [40:0] inject_lane;
  logic        inject_lane_fired;
  logic [23:0] inject_mem;
  logic        inject_mem_fired;
  logic        upset_strobe;
  logic [4:0]  upset_register;
  logic [4:0]  upset_bit;
  logic [1:0]  upset_copy;

  logic        host_read_pointer_write;
  logic [7:0]  host_read_pointer;
  logic        host_dump_request;
  logic        host_dump_write;
  logic [8:0]  host_dump_address;
  logic [55:0] host_dump_data;
  logic        host_dump_done;
  logic [55:0] host_dump_read_data;
  logic        host_state_request;
  logic        host_state_first;
  logic [8:0]  host_state_address;
  logic        host_state_done;
  logic [55:0] host_state_read_data;

  logic [2:0]  status_pass;
  logic        status_replaying;
  logic [1:0]  status_mismatches;
  logic        status_state_bank;
  logic        status_memory_clearing;
  logic [7:0]  ring_write_pointer;
  logic [7:0]  ring_release_pointer;
  logic        ring_overflow;
  logic [7:0]  ring_read_pointer;
  logic [15:0] count_mismatches;
  logic [15:0] count_recomputations;
  logic [7:0]  count_dropped;
  logic [7:0]  count_overruns;
  logic [7:0]  count_faults;
  logic [15:0] ecc_corrected;
  logic [15:0] ecc_uncorrectable;
  logic [8:0]  ecc_last_address;
  logic        ecc_last_memory;
  logic [59:0] channel_error;
  logic [16:0] block_cycles_last;
  logic [16:0] block_cycles_worst;
  logic [15:0] state_block;
  logic        state_torn;
  logic        event_released;
  logic        event_overflow;
  logic        event_overrun;
  logic        event_mismatch;
  logic        event_fault;
  logic        event_uncorrectable;
  logic        fault_state;

  // Put every domain on clk in scan mode
  clock_mux fe_clock_mux (
    .clk_func(fe_clk),
    .clk_test(clk),
    .select_test(scan_mode),
    .clk_out(fe_clock)
  );

  clock_mux spi_clock_mux (
    .clk_func(spi_sck),
    .clk_test(clk),
    .select_test(scan_mode),
    .clk_out(spi_clock)
  );

  // Synchronize the chip reset
  reset_sync clk_reset_sync (
    .clk(clk),
    .rst_n(rst_n),
    .scan_mode(scan_mode),
    .rst_n_out(clk_rst_n)
  );

  reset_sync fe_reset_sync (
    .clk(fe_clock),
    .rst_n(rst_n),
    .scan_mode(scan_mode),
    .rst_n_out(fe_rst_n)
  );

  // Hold the datapath during soft reset and BIST
  always_ff @(posedge clk or negedge clk_rst_n) begin
    if (!clk_rst_n) begin
      datapath_hold_n <= 1'b0;
      engine_hold_n <= 1'b0;
    end else begin
      datapath_hold_n <= !soft_reset && !bist_running;
      engine_hold_n <= !bist_running;
    end
  end

  assign datapath_rst_n = scan_mode ? rst_n : datapath_hold_n;
  assign engine_rst_n = scan_mode ? rst_n : engine_hold_n;

  // Tie the scan outputs until the chains are stitched
  assign scan_out = 3'b000;

  // Front end
  fe_capture front_end (
    .fe_clk(fe_clock),
    .fe_rst_n(fe_rst_n),
    .fe_i(fe_i),
    .fe_q(fe_q),
    .word(fe_word),
    .word_toggle(fe_word_toggle)
  );

  sample_buffer samples (
    .clk(clk),
    .rst_n(clk_rst_n),
    .datapath_rst_n(datapath_rst_n),
    .scan_mode(scan_mode),
    .word(fe_word),
    .word_toggle(fe_word_toggle),
    .block_start(block_start),
    .block_number(block_number),
    .blocks_completed(blocks_completed),
    .fill_word_index(fill_word_index),
    .replay_request(replay_request),
    .replay_word(replay_word),
    .replay_data(replay_data),
    .upset_strobe(upset_strobe),
    .upset_register(upset_register),
    .upset_bit(upset_bit),
    .upset_copy(upset_copy),
    .bist_enable(bist_enable),
    .bist_request(bist_request),
    .bist_write(bist_write),
    .bist_address(bist_address),
    .bist_data(bist_data),
    .bist_compare(bist_compare),
    .bist_expect(bist_expect),
    .bist_clear(bist_clear),
    .bist_fail(sample_bist_fail)
  );

  // Host interface
  spi_target spi (
    .spi_clock(spi_clock),
    .spi_cs_n(spi_cs_n),
    .spi_mosi(spi_mosi),
    .spi_miso(spi_miso),
    .rst_n(rst_n),
    .scan_mode(scan_mode),
    .clk(clk),
    .clk_rst_n(clk_rst_n),
    .request_valid(request_valid),
    .request_write(request_write),
    .request_address(request_address),
    .request_data(request_data),
    .request_first(request_first),
    .request_tag(request_tag),
    .reply_valid(reply_valid),
    .reply_tag(reply_tag),
    .reply_data(reply_data)
  );

  host_regs #(.LANES(LANES)) registers (
    .clk(clk),
    .rst_n(clk_rst_n),
    .scan_mode(scan_mode),
    .request_valid(request_valid),
    .request_write(request_write),
    .request_address(request_address),
    .request_data(request_data),
    .request_first(request_first),
    .request_tag(request_tag),
    .reply_valid(reply_valid),
    .reply_tag(reply_tag),
    .reply_data(reply_data),
    .run(run),
    .soft_reset(soft_reset),
    .bist_start_request(bist_start_request),
    .bist_running(bist_running),
    .bist_done(bist_done),
    .bist_pass_bits(bist_pass_bits),
    .bist_cycles(bist_cycles),
    .event_bist_done(event_bist_done),
    .pps_period(pps_period),
    .pps_width(pps_width),
    .pps_restart(pps_restart),
    .time_value(time_value),
    .time_capture(time_capture),
    .event_time_capture(event_time_capture),
    .block_number(block_number),
    .status_pass(status_pass),
    .status_replaying(status_replaying),
    .status_mismatches(status_mismatches),
    .status_state_bank(status_state_bank),
    .status_memory_clearing(status_memory_clearing),
    .ring_write_pointer(ring_write_pointer),
    .ring_release_pointer(ring_release_pointer),
    .ring_overflow(ring_overflow),
    .ring_read_pointer(ring_read_pointer),
    .count_mismatches(count_mismatches),
    .count_recomputations(count_recomputations),
    .count_dropped(count_dropped),
    .count_overruns(count_overruns),
    .count_faults(count_faults),
    .ecc_corrected(ecc_corrected),
    .ecc_uncorrectable(ecc_uncorrectable),
    .ecc_last_address(ecc_last_address),
    .ecc_last_memory(ecc_last_memory),
    .channel_error(channel_error),
    .block_cycles_last(block_cycles_last),
    .block_cycles_worst(block_cycles_worst),
    .state_block(state_block),
    .state_torn(state_torn),
    .event_released(event_released),
    .event_overflow(event_overflow),
    .event_overrun(event_overrun),
    .event_mismatch(event_mismatch),
    .event_fault(event_fault),
    .event_uncorrectable(event_uncorrectable),
    .fault_state(fault_state),
    .host_read_pointer_write(host_read_pointer_write),
    .host_read_pointer(host_read_pointer),
    .host_dump_request(host_dump_request),
    .host_dump_write(host_dump_write),
    .host_dump_address(host_dump_address),
    .host_dump_data(host_dump_data),
    .host_dump_done(host_dump_done),
    .host_dump_read_data(host_dump_read_data),
    .host_state_request(host_state_request),
    .host_state_first(host_state_first),
    .host_state_address(host_state_address),
    .host_state_done(host_state_done),
    .host_state_read_data(host_state_read_data),
    .inject_lane(inject_lane),
    .inject_lane_fired(inject_lane_fired),
    .inject_mem(inject_mem),
    .inject_mem_fired(inject_mem_fired),
    .upset_strobe(upset_strobe),
    .upset_register(upset_register),
    .upset_bit(upset_bit),
    .upset_copy(upset_copy),
    .irq(irq),
    .fault(fault)
  );

  time_base timing (
    .clk(clk),
    .rst_n(clk_rst_n),
    .scan_mode(scan_mode),
    .soft_reset(soft_reset),
    .period(pps_period),
    .width(pps_width),
    .restart(pps_restart),
    .tcap(tcap),
    .block_number(blocks_completed),
    .fill_word_index(fill_word_index),
    .time_value(time_value),
    .capture(time_capture),
    .event_time_capture(event_time_capture),
    .pps_out(pps_out)
  );

  // Memory BIST
  mbist_ctrl bist (
    .clk(clk),
    .rst_n(clk_rst_n),
    .scan_mode(scan_mode),
    .bist_start(bist_start),
    .start_request(bist_start_request),
    .bist_enable(bist_enable),
    .bist_request(bist_request),
    .bist_write(bist_write),
    .bist_address(bist_address),
    .bist_data(bist_data),
    .bist_compare(bist_compare),
    .bist_expect(bist_expect),
    .bist_clear(bist_clear),
    .bist_fail({engine_bist_fail, sample_bist_fail}),
    .bist_running(bist_running),
    .bist_done(bist_done),
    .bist_pass(bist_pass),
    .pass_bits(bist_pass_bits),
    .cycles(bist_cycles),
    .memory_clear(memory_clear),
    .event_bist_done(event_bist_done)
  );

  // Correlation datapath
  replay_engine #(.LANES(LANES)) engine (
    .clk(clk),
    .rst_n(engine_rst_n),
    .datapath_rst_n(datapath_rst_n),
    .memory_rst_n(clk_rst_n),
    .scan_mode(scan_mode),
    .run(run),
    .memory_clear(memory_clear),
    .block_start(block_start),
    .block_number(block_number),
    .replay_request(replay_request),
    .replay_word(replay_word),
    .replay_data(replay_data),
    .inject_lane(inject_lane),
    .inject_lane_fired(inject_lane_fired),
    .inject_mem(inject_mem),
    .inject_mem_fired(inject_mem_fired),
    .upset_strobe(upset_strobe),
    .upset_register(upset_register),
    .upset_bit(upset_bit),
    .upset_copy(upset_copy),
    .host_read_pointer_write(host_read_pointer_write),
    .host_read_pointer(host_read_pointer),
    .host_dump_request(host_dump_request),
    .host_dump_write(host_dump_write),
    .host_dump_address(host_dump_address),
    .host_dump_data(host_dump_data),
    .host_dump_done(host_dump_done),
    .host_dump_read_data(host_dump_read_data),
    .host_state_request(host_state_request),
    .host_state_first(host_state_first),
    .host_state_address(host_state_address),
    .host_state_done(host_state_done),
    .host_state_read_data(host_state_read_data),
    .status_pass(status_pass),
    .status_replaying(status_replaying),
    .status_mismatches(status_mismatches),
    .status_state_bank(status_state_bank),
    .status_memory_clearing(status_memory_clearing),
    .ring_write_pointer(ring_write_pointer),
    .ring_release_pointer(ring_release_pointer),
    .ring_overflow(ring_overflow),
    .ring_read_pointer(ring_read_pointer),
    .count_mismatches(count_mismatches),
    .count_recomputations(count_recomputations),
    .count_dropped(count_dropped),
    .count_overruns(count_overruns),
    .count_faults(count_faults),
    .ecc_corrected(ecc_corrected),
    .ecc_uncorrectable(ecc_uncorrectable),
    .ecc_last_address(ecc_last_address),
    .ecc_last_memory(ecc_last_memory),
    .channel_error(channel_error),
    .block_cycles_last(block_cycles_last),
    .block_cycles_worst(block_cycles_worst),
    .state_block(state_block),
    .state_torn(state_torn),
    .event_released(event_released),
    .event_overflow(event_overflow),
    .event_overrun(event_overrun),
    .event_mismatch(event_mismatch),
    .event_fault(event_fault),
    .event_uncorrectable(event_uncorrectable),
    .fault(fault_state),
    .bist_enable(bist_enable),
    .bist_request(bist_request),
    .bist_write(bist_write),
    .bist_address(bist_address),
    .bist_data(bist_data),
    .bist_compare(bist_compare),
    .bist_expect(bist_expect),
    .bist_clear(bist_clear),
    .bist_fail(engine_bist_fail)
  );

endmodule
