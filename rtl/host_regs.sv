// Host register file

module host_regs #(
  parameter int LANES = 6
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_mode,

  // Requests from the SPI target
  input  logic        request_valid,
  input  logic        request_write,
  input  logic [15:0] request_address,
  input  logic [55:0] request_data,
  input  logic        request_first,
  input  logic        request_tag,
  output logic        reply_valid,
  output logic        reply_tag,
  output logic [55:0] reply_data,

  // Control
  output logic        run,
  output logic        soft_reset,
  output logic        bist_start_request,

  // Memory BIST results
  input  logic        bist_running,
  input  logic        bist_done,
  input  logic [6:0]  bist_pass_bits,
  input  logic [15:0] bist_cycles,
  input  logic        event_bist_done,

  // Time base
  output logic [26:0] pps_period,
  output logic [26:0] pps_width,
  output logic        pps_restart,
  input  logic [26:0] time_value,
  input  logic [52:0] time_capture,
  input  logic        event_time_capture,

  // Sample buffer
  input  logic [15:0] block_number,

  // Replay engine status
  input  logic [2:0]  status_pass,
  input  logic        status_replaying,
  input  logic [1:0]  status_mismatches,
  input  logic        status_state_bank,
  input  logic        status_memory_clearing,
  input  logic [7:0]  ring_write_pointer,
  input  logic [7:0]  ring_release_pointer,
  input  logic        ring_overflow,
  input  logic [7:0]  ring_read_pointer,
  input  logic [15:0] count_mismatches,
  input  logic [15:0] count_recomputations,
  input  logic [7:0]  count_dropped,
  input  logic [7:0]  count_overruns,
  input  logic [7:0]  count_faults,
  input  logic [15:0] ecc_corrected,
  input  logic [15:0] ecc_uncorrectable,
  input  logic [8:0]  ecc_last_address,
  input  logic        ecc_last_memory,
  input  logic [59:0] channel_error,
  input  logic [16:0] block_cycles_last,
  input  logic [16:0] block_cycles_worst,
  input  logic [15:0] state_block,
  input  logic        state_torn,
  input  logic        event_released,
  input  logic        event_overflow,
  input  logic        event_overrun,
  input  logic        event_mismatch,
  input  logic        event_fault,
  input  logic        event_uncorrectable,
  input  logic        fault_state,

  // Replay engine host ports
  output logic        host_read_pointer_write,
  output logic [7:0]  host_read_pointer,
  output logic        host_dump_request,
  output logic        host_dump_write,
  output logic [8:0]  host_dump_address,
  output logic [55:0] host_dump_data,
  input  logic        host_dump_done,
  input  logic [55:0] host_dump_read_data,
  output logic        host_state_request,
  output logic        host_state_first,
  output logic [8:0]  host_state_address,
  input  logic        host_state_done,
  input  logic [55:0] host_state_read_data,

  // Error injection
  output logic [40:0] inject_lane,
  input  logic        inject_lane_fired,
  output logic [23:0] inject_mem,
  input  logic        inject_mem_fired,
  output logic        upset_strobe,
  output logic [4:0]  upset_register,
  output logic [4:0]  upset_bit,
  output logic [1:0]  upset_copy,

  // Pad outputs
  output logic        irq,
  output logic        fault
);

  localparam logic [15:0] ADDRESS_ID = 16'h0000;
  localparam logic [15:0] ADDRESS_CTRL = 16'h0001;
  localparam logic [15:0] ADDRESS_STATUS = 16'h0002;
  localparam logic [15:0] ADDRESS_IRQ_STATUS = 16'h0003;
  localparam logic [15:0] ADDRESS_IRQ_ENABLE = 16'h0004;
  localparam logic [15:0] ADDRESS_RING = 16'h0005;
  localparam logic [15:0] ADDRESS_RD_PTR = 16'h0006;
  localparam logic [15:0] ADDRESS_COUNTS = 16'h0007;
  localparam logic [15:0] ADDRESS_ECC = 16'h0008;
  localparam logic [15:0] ADDRESS_CH_ERR_LO = 16'h0009;
  localparam logic [15:0] ADDRESS_CH_ERR_HI = 16'h000A;
  localparam logic [15:0] ADDRESS_BLOCK_CYCLES = 16'h000B;
  localparam logic [15:0] ADDRESS_PPS_PERIOD = 16'h000C;
  localparam logic [15:0] ADDRESS_PPS_WIDTH = 16'h000D;
  localparam logic [15:0] ADDRESS_TIME = 16'h000E;
  localparam logic [15:0] ADDRESS_TCAP = 16'h000F;
  localparam logic [15:0] ADDRESS_BIST_STATUS = 16'h0010;
  localparam logic [15:0] ADDRESS_INJ_LANE = 16'h0011;
  localparam logic [15:0] ADDRESS_INJ_MEM = 16'h0012;
  localparam logic [15:0] ADDRESS_INJ_TMR = 16'h0013;
  localparam logic [15:0] ADDRESS_STATE_BLOCK = 16'h0014;
  localparam logic [6:0] WINDOW_DUMP = 7'h08;
  localparam logic [6:0] WINDOW_STATE = 7'h10;
  localparam int CONFIGURATION_WORDS = 120;

  logic        pending;
  logic        superseded;
  logic        memory_busy;
  logic        access_tag;
  logic        soft_reset_tail;
  logic        serve;
  logic        dump_window;
  logic        state_window;
  logic        memory_access;
  logic        register_write;
  logic        write_ctrl;
  logic        write_pps_period;
  logic        write_pps_width;
  logic        write_irq_status;
  logic        write_irq_enable;
  logic        write_read_pointer;
  logic        write_inject_lane;
  logic        write_inject_mem;
  logic        write_inject_tmr;
  logic        access_load;
  logic        access_clk;
  logic        irq_enable_clk;
  logic        read_pointer_clk;
  logic        upset_select_clk;
  logic        inject_lane_load;
  logic        inject_lane_clk;
  logic        inject_mem_load;
  logic        inject_mem_clk;
  logic        reply_register;
  logic        reply_dump;
  logic        reply_state;
  logic        reply_load;
  logic        reply_clk;
  logic [4:0]  soft_reset_count;
  logic [4:0]  soft_reset_next;
  logic [26:0] pps_period_next;
  logic [7:0]  irq_status;
  logic [7:0]  irq_enable;
  logic [7:0]  irq_events;
  logic        irq_level;
  logic [6:0]  irq_hold;
  logic [6:0]  fault_hold;
  logic [55:0] register_read_data;

  // Decode the request
  assign dump_window = request_address[15:9] == WINDOW_DUMP;
  assign state_window = request_address[15:9] == WINDOW_STATE;
  assign memory_access = (dump_window && (!request_write || (request_address[8:0] < 9'(CONFIGURATION_WORDS)))) || (state_window && !request_write);

  // Serve a request once the soft reset and its release cycle are over
  // A register access is served at once. A memory access waits until the
  // memory access before it has been answered. A request is served from
  // the cycle after its arrival, so that a newer request arriving in the
  // same cycle is never taken for the older one.
  assign serve = pending && !request_valid && (!memory_access || !memory_busy) && !soft_reset && !soft_reset_tail;
  assign register_write = serve && request_write && !memory_access;
  assign write_ctrl = register_write && (request_address == ADDRESS_CTRL);
  assign write_pps_period = register_write && (request_address == ADDRESS_PPS_PERIOD);
  assign write_pps_width = register_write && (request_address == ADDRESS_PPS_WIDTH);
  assign write_irq_status = register_write && (request_address == ADDRESS_IRQ_STATUS);
  assign write_irq_enable = register_write && (request_address == ADDRESS_IRQ_ENABLE);
  assign write_read_pointer = register_write && (request_address == ADDRESS_RD_PTR);
  assign write_inject_lane = register_write && (request_address == ADDRESS_INJ_LANE);
  assign write_inject_mem = register_write && (request_address == ADDRESS_INJ_MEM);
  assign write_inject_tmr = register_write && (request_address == ADDRESS_INJ_TMR);

  // Track the pending request
  // A request that arrives while a memory access is out marks that access
  // superseded, so its reply is dropped. A request that arrives while an
  // earlier one still waits replaces it in the crossing (it is overtaken).
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending <= 1'b0;
      superseded <= 1'b0;
      soft_reset_tail <= 1'b0;
    end else begin
      soft_reset_tail <= soft_reset;
      if (request_valid) begin
        pending <= 1'b1;
      end else if (serve) begin
        pending <= 1'b0;
      end
      if (access_load) begin
        superseded <= 1'b0;
      end else if (request_valid && memory_busy) begin
        superseded <= 1'b1;
      end
    end
  end

  // Issue memory accesses to the replay engine
  assign access_load = serve && memory_access;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      memory_busy <= 1'b0;
      host_dump_request <= 1'b0;
      host_state_request <= 1'b0;
    end else if (access_load) begin
      memory_busy <= 1'b1;
      host_dump_request <= dump_window;
      host_state_request <= state_window;
    end else if (host_dump_done || host_state_done) begin
      memory_busy <= 1'b0;
      host_dump_request <= 1'b0;
      host_state_request <= 1'b0;
    end
  end

  // Gate the access bank
  clock_gate access_gate (
    .clk(clk),
    .enable(access_load),
    .test_enable(scan_mode),
    .gated_clk(access_clk)
  );

  always_ff @(posedge access_clk or negedge rst_n) begin
    if (!rst_n) begin
      host_dump_write <= 1'b0;
      host_dump_address <= '0;
      host_dump_data <= '0;
      host_state_first <= 1'b0;
      host_state_address <= '0;
      access_tag <= 1'b0;
    end else begin
      host_dump_write <= request_write;
      host_dump_address <= request_address[8:0];
      host_dump_data <= request_data;
      host_state_first <= request_first;
      host_state_address <= request_address[8:0];
      access_tag <= request_tag;
    end
  end

  // Time the soft reset
  always_comb begin
    if (write_ctrl && request_data[1]) begin
      soft_reset_next = 5'd16;
    end else if (soft_reset_count != 5'd0) begin
      soft_reset_next = soft_reset_count - 5'd1;
    end else begin
      soft_reset_next = 5'd0;
    end
  end

  tmr_reg #(.WIDTH(5), .ID(1), .RESET_VALUE(5'd0)) soft_reset_counter (
    .clk(clk),
    .rst_n(rst_n),
    .enable(1'b1),
    .next(soft_reset_next),
    .value(soft_reset_count),
    .upset_strobe(upset_strobe),
    .upset_register(upset_register),
    .upset_bit(upset_bit),
    .upset_copy(upset_copy)
  );

  assign soft_reset = soft_reset_count != 5'd0;

  // Keep CTRL.run
  tmr_reg #(.WIDTH(1), .ID(0), .RESET_VALUE(1'b0)) run_register (
    .clk(clk),
    .rst_n(rst_n),
    .enable(write_ctrl),
    .next(request_data[0]),
    .value(run),
    .upset_strobe(upset_strobe),
    .upset_register(upset_register),
    .upset_bit(upset_bit),
    .upset_copy(upset_copy)
  );

  // Keep PPS_PERIOD
  assign pps_period_next = request_data[26:0];

  tmr_reg #(.WIDTH(27), .ID(3), .RESET_VALUE(27'd119_999_999)) pps_period_register (
    .clk(clk),
    .rst_n(rst_n),
    .enable(write_pps_period),
    .next(pps_period_next),
    .value(pps_period),
    .upset_strobe(upset_strobe),
    .upset_register(upset_register),
    .upset_bit(upset_bit),
    .upset_copy(upset_copy)
  );

  // Write the plain registers
  // PPS_WIDTH stays on clk, because its reset value is not zero and a
  // two-state simulation that starts with the reset low applies it only on a
  // clock edge.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pps_width <= 27'd12_000_000;
      pps_restart <= 1'b0;
      bist_start_request <= 1'b0;
      host_read_pointer_write <= 1'b0;
      upset_strobe <= 1'b0;
    end else begin
      pps_restart <= write_pps_period;
      bist_start_request <= write_ctrl && request_data[2];
      host_read_pointer_write <= write_read_pointer;
      upset_strobe <= write_inject_tmr;
      if (write_pps_width) begin
        pps_width <= request_data[26:0];
      end
    end
  end

  // Gate the IRQ_ENABLE bank
  clock_gate irq_enable_gate (
    .clk(clk),
    .enable(write_irq_enable),
    .test_enable(scan_mode),
    .gated_clk(irq_enable_clk)
  );

  always_ff @(posedge irq_enable_clk or negedge rst_n) begin
    if (!rst_n) begin
      irq_enable <= '0;
    end else begin
      irq_enable <= request_data[7:0];
    end
  end

  // Gate the RD_PTR bank
  clock_gate read_pointer_gate (
    .clk(clk),
    .enable(write_read_pointer),
    .test_enable(scan_mode),
    .gated_clk(read_pointer_clk)
  );

  always_ff @(posedge read_pointer_clk or negedge rst_n) begin
    if (!rst_n) begin
      host_read_pointer <= '0;
    end else begin
      host_read_pointer <= request_data[7:0];
    end
  end

  // Gate the INJ_TMR bank
  clock_gate upset_select_gate (
    .clk(clk),
    .enable(write_inject_tmr),
    .test_enable(scan_mode),
    .gated_clk(upset_select_clk)
  );

  always_ff @(posedge upset_select_clk or negedge rst_n) begin
    if (!rst_n) begin
      upset_register <= '0;
      upset_bit <= '0;
      upset_copy <= '0;
    end else begin
      upset_register <= request_data[4:0];
      upset_bit <= request_data[9:5];
      upset_copy <= request_data[11:10];
    end
  end

  // Keep the injection requests until they fire
  // Bit 0 arms the request and is cleared alone when it fires, so it keeps
  // its own flip-flop on clk and the other bits take the gate.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      inject_lane[0] <= 1'b0;
      inject_mem[0] <= 1'b0;
    end else if (soft_reset) begin
      inject_lane[0] <= 1'b0;
      inject_mem[0] <= 1'b0;
    end else begin
      if (write_inject_lane) begin
        inject_lane[0] <= request_data[0];
      end else if (inject_lane_fired) begin
        inject_lane[0] <= 1'b0;
      end
      if (write_inject_mem) begin
        inject_mem[0] <= request_data[0];
      end else if (inject_mem_fired) begin
        inject_mem[0] <= 1'b0;
      end
    end
  end

  // Gate the INJ_LANE bank
  assign inject_lane_load = soft_reset || write_inject_lane;

  clock_gate inject_lane_gate (
    .clk(clk),
    .enable(inject_lane_load),
    .test_enable(scan_mode),
    .gated_clk(inject_lane_clk)
  );

  always_ff @(posedge inject_lane_clk or negedge rst_n) begin
    if (!rst_n) begin
      inject_lane[40:1] <= '0;
    end else if (soft_reset) begin
      inject_lane[40:1] <= '0;
    end else begin
      inject_lane[40:1] <= request_data[40:1];
    end
  end

  // Gate the INJ_MEM bank
  assign inject_mem_load = soft_reset || write_inject_mem;

  clock_gate inject_mem_gate (
    .clk(clk),
    .enable(inject_mem_load),
    .test_enable(scan_mode),
    .gated_clk(inject_mem_clk)
  );

  always_ff @(posedge inject_mem_clk or negedge rst_n) begin
    if (!rst_n) begin
      inject_mem[23:1] <= '0;
    end else if (soft_reset) begin
      inject_mem[23:1] <= '0;
    end else begin
      inject_mem[23:1] <= request_data[23:1];
    end
  end

  // Collect interrupt events, clearing written ones
  assign irq_events = {event_bist_done, event_time_capture, event_uncorrectable, event_fault, event_mismatch, event_overrun, event_overflow, event_released};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      irq_status <= '0;
    end else if (soft_reset) begin
      irq_status <= '0;
    end else if (write_irq_status) begin
      irq_status <= (irq_status & ~request_data[7:0]) | irq_events;
    end else begin
      irq_status <= irq_status | irq_events;
    end
  end

  // Hold irq and fault high for at least 128 cycles
  assign irq_level = (irq_status & irq_enable) != 8'd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      irq <= 1'b0;
      irq_hold <= '0;
      fault <= 1'b0;
      fault_hold <= '0;
    end else begin
      irq <= irq_level || (irq_hold != 7'd0);
      if (!irq && irq_level) begin
        irq_hold <= 7'd127;
      end else if (irq_hold != 7'd0) begin
        irq_hold <= irq_hold - 7'd1;
      end
      fault <= fault_state || (fault_hold != 7'd0);
      if (!fault && fault_state) begin
        fault_hold <= 7'd127;
      end else if (fault_hold != 7'd0) begin
        fault_hold <= fault_hold - 7'd1;
      end
    end
  end

  // Select the register to read
  always_comb begin
    case (request_address)
      ADDRESS_ID: register_read_data = {16'd0, 8'd1, 8'(6 * LANES), 8'(LANES), 16'h4B43};
      ADDRESS_CTRL: register_read_data = {55'd0, run};
      ADDRESS_STATUS: register_read_data = {30'd0, bist_running, status_memory_clearing, status_state_bank, status_mismatches, fault_state, status_replaying, status_pass, block_number};
      ADDRESS_IRQ_STATUS: register_read_data = {48'd0, irq_status};
      ADDRESS_IRQ_ENABLE: register_read_data = {48'd0, irq_enable};
      ADDRESS_RING: register_read_data = {39'd0, ring_overflow, ring_release_pointer, ring_write_pointer};
      ADDRESS_RD_PTR: register_read_data = {48'd0, ring_read_pointer};
      ADDRESS_COUNTS: register_read_data = {count_faults, count_overruns, count_dropped, count_recomputations, count_mismatches};
      ADDRESS_ECC: register_read_data = {14'd0, ecc_last_memory, ecc_last_address, ecc_uncorrectable, ecc_corrected};
      ADDRESS_CH_ERR_LO: register_read_data = {24'd0, channel_error[31:0]};
      ADDRESS_CH_ERR_HI: register_read_data = {28'd0, channel_error[59:32]};
      ADDRESS_BLOCK_CYCLES: register_read_data = {22'd0, block_cycles_worst, block_cycles_last};
      ADDRESS_PPS_PERIOD: register_read_data = {29'd0, pps_period};
      ADDRESS_PPS_WIDTH: register_read_data = {29'd0, pps_width};
      ADDRESS_TIME: register_read_data = {29'd0, time_value};
      ADDRESS_TCAP: register_read_data = {3'd0, time_capture};
      ADDRESS_BIST_STATUS: register_read_data = {31'd0, bist_cycles, bist_running, bist_done, bist_pass_bits};
      ADDRESS_INJ_LANE: register_read_data = {15'd0, inject_lane};
      ADDRESS_INJ_MEM: register_read_data = {32'd0, inject_mem};
      ADDRESS_STATE_BLOCK: register_read_data = {39'd0, state_torn, state_block};
      default: register_read_data = '0;
    endcase
  end

  // Reply to reads
  assign reply_register = serve && !request_write && !memory_access;
  assign reply_dump = host_dump_done && !host_dump_write && !superseded;
  assign reply_state = host_state_done && !superseded;
  assign reply_load = reply_register || reply_dump || reply_state;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reply_valid <= 1'b0;
    end else begin
      reply_valid <= reply_load;
    end
  end

  // Gate the reply bank
  clock_gate reply_gate (
    .clk(clk),
    .enable(reply_load),
    .test_enable(scan_mode),
    .gated_clk(reply_clk)
  );

  // The reply names the request that it answers by that request's tag
  always_ff @(posedge reply_clk or negedge rst_n) begin
    if (!rst_n) begin
      reply_data <= '0;
      reply_tag <= 1'b0;
    end else if (reply_register) begin
      reply_data <= register_read_data;
      reply_tag <= request_tag;
    end else if (reply_dump) begin
      reply_data <= host_dump_read_data;
      reply_tag <= access_tag;
    end else begin
      reply_data <= host_state_read_data;
      reply_tag <= access_tag;
    end
  end

endmodule
