// Four-state reset bench

`timescale 1ns/1ps

module xprop_tb;

  localparam real CLK_NS = 8.333;
  localparam real FE_CLK_NS = 61.095;
  localparam real SCK_NS = 50.0;
  localparam real POWER_UP_NS = 20.0;
  localparam real RESET_NS = 200.0;
  localparam int OUTPUTS = 9;
  localparam real BLOCK_RUN_NS = 2_300_000.0;

  logic       clk = 1'bx;
  logic       rst_n = 1'bx;
  logic       fe_clk = 1'bx;
  logic [1:0] fe_i = 2'bxx;
  logic [1:0] fe_q = 2'bxx;
  logic       spi_sck = 1'bx;
  logic       spi_cs_n = 1'bx;
  logic       spi_mosi = 1'bx;
  logic       tcap = 1'bx;
  logic       scan_en = 1'bx;
  logic       scan_mode = 1'bx;
  logic [2:0] scan_in = 3'bxxx;
  logic       bist_start = 1'bx;
  wire        spi_miso;
  wire        irq;
  wire        pps_out;
  wire        fault;
  wire  [2:0] scan_out;
  wire        bist_done;
  wire        bist_pass;

  kankan_corr dut (
    .clk(clk),
    .rst_n(rst_n),
    .fe_clk(fe_clk),
    .fe_i(fe_i),
    .fe_q(fe_q),
    .spi_sck(spi_sck),
    .spi_cs_n(spi_cs_n),
    .spi_mosi(spi_mosi),
    .spi_miso(spi_miso),
    .irq(irq),
    .pps_out(pps_out),
    .fault(fault),
    .tcap(tcap),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .bist_start(bist_start),
    .bist_done(bist_done),
    .bist_pass(bist_pass)
  );

  // Outputs in the order of the pad table
  wire [OUTPUTS-1:0] outputs = {spi_miso, irq, pps_out, fault, scan_out, bist_done, bist_pass};
  string names [OUTPUTS] = '{"bist_pass", "bist_done", "scan_out[0]", "scan_out[1]", "scan_out[2]",
                             "fault", "pps_out", "irq", "spi_miso"};

  bit    checking = 1'b0;
  int    unknown [OUTPUTS];
  real   first_unknown [OUTPUTS];
  real   known_from [OUTPUTS];
  int    samples = 0;
  int    failures = 0;
  logic [55:0] word;
  real   run_ns;

  // Take the run length, by default to the release of the first block
  initial begin
    if (!$value$plusargs("run_ns=%f", run_ns)) begin
      run_ns = BLOCK_RUN_NS;
    end
  end

  // Run the clocks from the end of power-up
  initial begin
    #(POWER_UP_NS);
    clk = 1'b0;
    forever #(CLK_NS / 2.0) clk = ~clk;
  end

  initial begin
    #(POWER_UP_NS);
    fe_clk = 1'b0;
    forever #(FE_CLK_NS / 2.0) fe_clk = ~fe_clk;
  end

  // Drive a sample pattern on the falling edge of fe_clk
  initial begin
    int count;
    count = 0;
    wait (fe_clk === 1'b0);
    forever begin
      @(negedge fe_clk);
      {fe_i, fe_q} = 4'(count * 7 + 3);
      count++;
    end
  end

  // Check every output before each rising clk edge
  // The check starts when rst_n rises, and a change that follows the edge
  // by delta cycles only is seen at the next sample.
  initial begin
    for (int i = 0; i < OUTPUTS; i++) begin
      unknown[i] = 0;
      first_unknown[i] = -1.0;
      known_from[i] = -1.0;
    end
  end

  always @(negedge clk) begin
    for (int i = 0; i < OUTPUTS; i++) begin
      if ($isunknown(outputs[i])) begin
        known_from[i] = -1.0;
        if (checking) begin
          unknown[i]++;
          if (first_unknown[i] < 0.0) begin
            first_unknown[i] = $realtime;
            $display("xprop: %s is %b at %0.1f ns", names[i], outputs[i], $realtime);
          end
        end
      end else if (known_from[i] < 0.0) begin
        known_from[i] = $realtime;
      end
    end
    if (checking) begin
      samples++;
    end
  end

  // Transfer one SPI frame in mode 0, most significant bit first
  // The host samples spi_miso just before each rising edge, so the value it
  // reads is the one launched at the edge before.
  task automatic spi_frame(input logic [7:0] command, input logic [15:0] address, input logic [55:0] data,
                           output logic [55:0] read_word);
    logic [23:0] header;
    header = {command, address};
    read_word = 'x;
    spi_cs_n = 1'b0;
    #(SCK_NS / 2.0);
    for (int edge_index = 1; edge_index <= 24 + 16 + 56; edge_index++) begin
      if (edge_index <= 24) begin
        spi_mosi = header[24 - edge_index];
      end else if (command == 8'h02 && edge_index <= 24 + 56) begin
        spi_mosi = data[24 + 56 - edge_index];
      end else begin
        spi_mosi = 1'b0;
      end
      #(SCK_NS / 2.0);
      if (command == 8'h03 && edge_index > 24 + 16) begin
        read_word[24 + 16 + 56 - edge_index] = spi_miso;
      end
      if (command == 8'h03 && $isunknown(spi_miso)) begin
        unknown[8]++;
        if (first_unknown[8] < 0.0) begin
          first_unknown[8] = $realtime;
          $display("xprop: spi_miso is %b at rising edge %0d of a read frame, %0.1f ns", spi_miso, edge_index, $realtime);
        end
      end
      spi_sck = 1'b1;
      #(SCK_NS / 2.0);
      spi_sck = 1'b0;
      if (command == 8'h02 && edge_index == 24 + 56) begin
        break;
      end
    end
    #(SCK_NS / 2.0);
    spi_cs_n = 1'b1;
    #(SCK_NS * 2.0);
  endtask

  initial begin
    $display("xprop: every input unknown for %0.1f ns from power-up", POWER_UP_NS);
    #(POWER_UP_NS);

    // Assert rst_n and park the inputs as in function mode
    rst_n = 1'b0;
    scan_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = 3'b000;
    spi_cs_n = 1'b1;
    spi_sck = 1'b0;
    spi_mosi = 1'b0;
    tcap = 1'b0;
    bist_start = 1'b0;

    // Hold rst_n low for its minimum length, then release it
    // The release comes 13.8 ns before a rising fe_clk edge and 47.3 ns after
    // the one before.
    #(RESET_NS);
    for (int i = 0; i < OUTPUTS; i++) begin
      if (known_from[i] < 0.0) begin
        $display("xprop: %s still unknown at the end of reset", names[i]);
      end else begin
        $display("xprop: %s known from %0.1f ns, during reset", names[i], known_from[i]);
      end
    end
    rst_n = 1'b1;
    checking = 1'b1;
    $display("xprop: rst_n released at %0.1f ns, checking every output", $realtime);

    // Wait for the memory clearing and read ID
    #(5000.0);
    spi_frame(8'h03, 16'h0000, '0, word);
    $display("xprop: ID reads %h", word);
    if (word[15:0] !== 16'h4B43) begin
      $display("xprop: ID should read 4b43 in bits 15:0");
      failures++;
    end

    // Run the memory BIST from its pad
    bist_start = 1'b1;
    #(100.0);
    bist_start = 1'b0;
    #(1000.0);
    $display("xprop: bist_done is %b while the BIST runs", bist_done);
    wait (bist_done === 1'b1);
    $display("xprop: bist_done rose at %0.1f ns, bist_pass %b", $realtime, bist_pass);
    #(6000.0);

    // Enable channels 0 and 5 at one chip in 16 samples, every interrupt, and the replay
    spi_frame(8'h02, 16'h1000, {4'h1, 25'h1000000, 27'h0}, word);
    spi_frame(8'h02, 16'h1001, {1'b1, 35'h0, 10'h2A5, 10'h3FF}, word);
    spi_frame(8'h02, 16'h100A, {4'h2, 25'h1000000, 27'h0}, word);
    spi_frame(8'h02, 16'h100B, {1'b1, 35'h0, 10'h15A, 10'h3FF}, word);
    spi_frame(8'h02, 16'h0004, 56'hFF, word);
    spi_frame(8'h02, 16'h0001, 56'h1, word);

    // Capture the time, which raises irq
    tcap = 1'b1;
    #(100.0);
    tcap = 1'b0;
    #(1000.0);
    $display("xprop: irq is %b after the time capture", irq);
    if (irq !== 1'b1) begin
      failures++;
    end

    // Let the first block fill and replay
    if (run_ns > $realtime) begin
      #(run_ns - $realtime);
    end
    spi_frame(8'h03, 16'h0002, '0, word);
    $display("xprop: STATUS reads %h at %0.1f ns", word, $realtime);
    spi_frame(8'h03, 16'h0005, '0, word);
    $display("xprop: RING reads %h", word);
    if (run_ns >= BLOCK_RUN_NS && (word[15:8] === 8'd0 || $isunknown(word))) begin
      $display("xprop: the first block released no record, so the replay went unchecked");
      failures++;
    end

    // Report each output
    checking = 1'b0;
    for (int i = 0; i < OUTPUTS; i++) begin
      $display("xprop: %-12s %0d unknown of %0d samples%s", names[i], unknown[i], samples,
               unknown[i] ? $sformatf(", first at %0.1f ns", first_unknown[i]) : "");
      if (unknown[i] != 0) begin
        failures++;
      end
    end
    if (failures == 0) begin
      $display("XPROP PASS");
    end else begin
      $display("XPROP FAIL %0d", failures);
    end
    $finish;
  end

  // Stop a run that hangs
  initial begin
    #1.0;
    #(run_ns + 1_000_000.0);
    $display("XPROP FAIL watchdog at %0.1f ns", $realtime);
    $finish;
  end

endmodule
