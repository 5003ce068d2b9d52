// SPI target

module spi_target (
  input  logic        spi_clock,
  input  logic        spi_cs_n,
  input  logic        spi_mosi,
  output logic        spi_miso,
  input  logic        rst_n,
  input  logic        scan_mode,

  input  logic        clk,
  input  logic        clk_rst_n,

  // Host requests in clk
  output logic        request_valid,
  output logic        request_write,
  output logic [15:0] request_address,
  output logic [55:0] request_data,
  output logic        request_first,
  output logic        request_tag,
  input  logic        reply_valid,
  input  logic        reply_tag,
  input  logic [55:0] reply_data
);

  localparam logic [1:0] HEADER = 2'd0;
  localparam logic [1:0] TURNAROUND = 2'd1;
  localparam logic [1:0] DATA = 2'd2;
  localparam logic [1:0] IGNORE = 2'd3;

  logic        select_high;
  logic        armed;
  logic        frame_rst_n;

  logic [1:0]  phase;
  logic [5:0]  count;
  logic        writing;
  logic        reading;
  logic [54:0] shift_in;
  logic [55:0] shift_out;
  logic [15:0] word_address;
  logic [7:0]  command_next;
  logic [15:0] address_next;
  logic [55:0] data_next;
  logic        issue_first;
  logic        issue_next;
  logic        issue_write;
  logic        load_word;
  logic [55:0] load_data;

  logic        spi_request_toggle;
  logic        spi_request_write;
  logic        spi_request_first;
  logic [15:0] spi_request_address;
  logic [55:0] spi_request_data;
  logic        reply_synced;

  logic        request_synced;
  logic        request_seen;
  logic        request_strobe;
  logic        reply_accept;
  logic        reply_level;
  logic [55:0] reply_held;
  logic        request_clk;
  logic        reply_clk;

  // Arm the frame logic once chip select has been high after reset
  // A frame that runs while rst_n rises is ignored to its end.
  sync_2ff #(.WIDTH(1)) select_sync (
    .clk(clk),
    .rst_n(clk_rst_n),
    .d(spi_cs_n),
    .q(select_high)
  );

  always_ff @(posedge clk or negedge clk_rst_n) begin
    if (!clk_rst_n) begin
      armed <= 1'b0;
    end else if (select_high) begin
      armed <= 1'b1;
    end
  end

  // Release the frame logic at the fall of chip select
  // armed only changes while spi_cs_n is high and holds this reset, so the
  // release is always timed by spi_cs_n against spi_sck.
  assign frame_rst_n = scan_mode ? rst_n : (rst_n && armed && !spi_cs_n);

  // Decode the incoming bits
  assign command_next = {shift_in[6:0], spi_mosi};
  assign address_next = {shift_in[14:0], spi_mosi};
  assign data_next = {shift_in, spi_mosi};

  assign issue_first = reading && (phase == HEADER) && (count == 6'd23);
  assign issue_next = reading && (((phase == TURNAROUND) && (count == 6'd15)) || ((phase == DATA) && (count == 6'd55)));
  assign issue_write = writing && (phase == DATA) && (count == 6'd55);
  assign load_word = issue_next;
  assign load_data = (reply_synced == spi_request_toggle) ? reply_held : 56'd0;

  // Run the frame
  always_ff @(posedge spi_clock or negedge frame_rst_n) begin
    if (!frame_rst_n) begin
      phase <= HEADER;
      count <= '0;
      writing <= 1'b0;
      reading <= 1'b0;
      shift_in <= '0;
      word_address <= '0;
    end else begin
      shift_in <= data_next[54:0];
      case (phase)
        HEADER: begin
          count <= count + 6'd1;
          if (count == 6'd7) begin
            writing <= command_next == 8'h02;
            reading <= command_next == 8'h03;
            if ((command_next != 8'h02) && (command_next != 8'h03)) begin
              phase <= IGNORE;
            end
          end
          if (count == 6'd23) begin
            count <= '0;
            word_address <= writing ? address_next : address_next + 16'd1;
            phase <= writing ? DATA : TURNAROUND;
          end
        end
        TURNAROUND: begin
          count <= count + 6'd1;
          if (count == 6'd15) begin
            count <= '0;
            word_address <= word_address + 16'd1;
            phase <= DATA;
          end
        end
        DATA: begin
          count <= count + 6'd1;
          if (count == 6'd55) begin
            count <= '0;
            word_address <= word_address + 16'd1;
          end
        end
        default: begin
          count <= count;
        end
      endcase
    end
  end

  // Shift the read words out
  always_ff @(posedge spi_clock or negedge frame_rst_n) begin
    if (!frame_rst_n) begin
      shift_out <= '0;
      spi_miso <= 1'b0;
    end else if (load_word) begin
      shift_out <= {load_data[54:0], 1'b0};
      spi_miso <= load_data[55];
    end else if (reading && (phase == DATA)) begin
      shift_out <= {shift_out[54:0], 1'b0};
      spi_miso <= shift_out[55];
    end else begin
      spi_miso <= 1'b0;
    end
  end

  // Hold each request for the crossing
  always_ff @(posedge spi_clock or negedge rst_n) begin
    if (!rst_n) begin
      spi_request_toggle <= 1'b0;
      spi_request_write <= 1'b0;
      spi_request_first <= 1'b0;
      spi_request_address <= '0;
      spi_request_data <= '0;
    end else if (issue_first || issue_next || issue_write) begin
      spi_request_toggle <= !spi_request_toggle;
      spi_request_write <= issue_write;
      spi_request_first <= issue_first;
      spi_request_address <= issue_first ? address_next : word_address;
      if (issue_write) begin
        spi_request_data <= data_next;
      end
    end
  end

  // Synchronize the reply toggle
  sync_2ff #(.WIDTH(1)) reply_sync (
    .clk(spi_clock),
    .rst_n(rst_n),
    .d(reply_level),
    .q(reply_synced)
  );

  // Synchronize the request toggle
  sync_2ff #(.WIDTH(1)) request_sync (
    .clk(clk),
    .rst_n(clk_rst_n),
    .d(spi_request_toggle),
    .q(request_synced)
  );

  assign request_strobe = request_synced != request_seen;

  // Follow the synchronized request toggle
  always_ff @(posedge clk or negedge clk_rst_n) begin
    if (!clk_rst_n) begin
      request_seen <= 1'b0;
      request_valid <= 1'b0;
    end else begin
      request_seen <= request_synced;
      request_valid <= request_strobe;
    end
  end

  // Gate the request bank
  clock_gate request_gate (
    .clk(clk),
    .enable(request_strobe),
    .test_enable(scan_mode),
    .gated_clk(request_clk)
  );

  // Capture the held request on the synchronized strobe
  // request_tag is the request toggle's level after this request, so that
  // a reply names the request that it answers.
  always_ff @(posedge request_clk or negedge clk_rst_n) begin
    if (!clk_rst_n) begin
      request_write <= 1'b0;
      request_first <= 1'b0;
      request_address <= '0;
      request_data <= '0;
      request_tag <= 1'b0;
    end else begin
      request_write <= spi_request_write;
      request_first <= spi_request_first;
      request_address <= spi_request_address;
      request_data <= spi_request_data;
      request_tag <= request_synced;
    end
  end

  // Take a reply only for the latest request
  // A reply that names an earlier request, or that meets a newer request's
  // strobe, is dropped.
  assign reply_accept = reply_valid && (reply_tag == request_seen) && !request_strobe;

  // Mark the held reply with the level of the request that it answers
  // Every request moves the mark to the level of the request before it, so
  // that the held reply no longer matches the request toggle whether or not
  // the earlier request was answered (writes and overtaken requests get no
  // reply). An accepted reply moves the mark to the latest request's level.
  // The SPI target loads the held reply only while the synchronized mark
  // equals its request toggle, and zero otherwise.
  always_ff @(posedge clk or negedge clk_rst_n) begin
    if (!clk_rst_n) begin
      reply_level <= 1'b0;
    end else if (request_strobe || reply_accept) begin
      reply_level <= request_seen;
    end
  end

  // Gate the reply bank
  clock_gate reply_gate (
    .clk(clk),
    .enable(reply_accept),
    .test_enable(scan_mode),
    .gated_clk(reply_clk)
  );

  // Hold the reply of the latest request
  always_ff @(posedge reply_clk or negedge clk_rst_n) begin
    if (!clk_rst_n) begin
      reply_held <= '0;
    end else begin
      reply_held <= reply_data;
    end
  end

endmodule
