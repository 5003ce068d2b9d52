// Scan shift bench

`timescale 1ns/1ps

module scan_shift_tb;

  localparam real PERIOD_NS = 50.0;
  localparam real RESET_NS = 200.0;
  localparam int PATTERN_BITS = 32;
  localparam int CHAINS = 3;

  logic       clk = 1'b0;
  logic       rst_n = 1'b0;
  logic       fe_clk = 1'b0;
  logic [1:0] fe_i = 2'b00;
  logic [1:0] fe_q = 2'b00;
  logic       spi_sck = 1'b0;
  logic       spi_cs_n = 1'b1;
  logic       spi_mosi = 1'b0;
  logic       tcap = 1'b0;
  logic       scan_en = 1'b1;
  logic       scan_mode = 1'b1;
  logic [2:0] scan_in = 3'b000;
  logic       bist_start = 1'b0;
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

  int length [CHAINS];
  int longest;
  int edges;
  int compared [CHAINS];
  int mismatches [CHAINS];
  int first_one [CHAINS];
  int failures;
  int wrong;
  string first_wrong;
  int reset_failures;

  // Check the clear of every flip-flop
  // The chain trace writes this task from the netlist.
  `include "scan_resets.svh"

  // Give the bit that enters a chain before shift edge index
  // A block of 0011 is followed by a block of 0101, each started one bit
  // later on the next chain so that chains that swap or short show.
  function automatic logic stream_bit(input int chain, input int index);
    if (index < 0 || index >= 2 * PATTERN_BITS) begin
      return 1'b0;
    end
    if (index < PATTERN_BITS) begin
      return ((index + chain) % 4) >= 2;
    end
    return ((index + chain) % 2) == 1;
  endfunction

  initial begin
    // Read the chain lengths traced from the netlist
    // Icarus takes no array element as the target of $value$plusargs.
    for (int chain = 0; chain < CHAINS; chain++) begin
      int value;
      value = 0;
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), value) || value <= 0) begin
        $display("SCAN SHIFT FAIL no length for chain %0d", chain);
        $finish;
      end
      length[chain] = value;
    end
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      longest = (length[chain] > longest) ? length[chain] : longest;
      compared[chain] = 0;
      mismatches[chain] = 0;
      first_one[chain] = -1;
    end
    edges = longest + 2 * PATTERN_BITS + 8;
    $display("scan shift: chains of %0d, %0d and %0d flip-flops, %0d shift edges at %0.1f ns",
             length[0], length[1], length[2], edges, PERIOD_NS);

    // Reset in test mode
    // scan_mode replaces every internal reset by rst_n, and spi_cs_n stays
    // high, which would hold the SPI frame logic in reset outside test mode.
    #(RESET_NS);
    check_resets(1'b0, wrong, first_wrong);
    reset_failures = (wrong != 0);
    $display("scan shift: %0d flip-flop clears not low while rst_n is low", wrong);
    if (wrong != 0) begin
      $display("scan shift: first %s", first_wrong);
    end
    rst_n = 1'b1;
    #(PERIOD_NS);
    $display("scan shift: rst_n released at %0t, shifting", $time);

    // Shift and compare every bit before each edge
    for (int edge_index = 0; edge_index < edges; edge_index++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[chain] = stream_bit(chain, edge_index);
      end
      #(PERIOD_NS / 2.0 - 1.0);
      check_resets(1'b1, wrong, first_wrong);
      if (wrong != 0) begin
        reset_failures++;
        if (reset_failures <= 5) begin
          $display("scan shift: %0d flip-flop clears not high before edge %0d, first %s", wrong, edge_index, first_wrong);
        end
      end
      for (int chain = 0; chain < CHAINS; chain++) begin
        logic expected;
        expected = (edge_index < length[chain]) ? 1'b0 : stream_bit(chain, edge_index - length[chain]);
        compared[chain]++;
        if (scan_out[chain] === 1'b1 && first_one[chain] < 0) begin
          first_one[chain] = edge_index;
        end
        if (scan_out[chain] !== expected) begin
          mismatches[chain]++;
          if (mismatches[chain] <= 5) begin
            $display("scan shift: chain %0d before edge %0d reads %b, expected %b", chain, edge_index, scan_out[chain], expected);
          end
        end
      end
      #1.0;
      clk = 1'b1;
      #(PERIOD_NS / 2.0);
      clk = 1'b0;
      if (edge_index % 1000 == 999) begin
        $display("scan shift: %0d of %0d edges", edge_index + 1, edges);
      end
    end

    // Report each chain
    failures = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("scan shift: chain %0d, length %0d, first 1 after %0d edges (expected %0d), %0d bits compared, %0d mismatches",
               chain, length[chain], first_one[chain], length[chain] + 2 - chain, compared[chain], mismatches[chain]);
      if (mismatches[chain] != 0 || first_one[chain] != length[chain] + 2 - chain) begin
        failures++;
      end
    end
    $display("scan shift: %0d checks found a flip-flop clear away from rst_n", reset_failures);
    if (reset_failures != 0) begin
      failures++;
    end
    if (failures == 0) begin
      $display("SCAN SHIFT PASS");
    end else begin
      $display("SCAN SHIFT FAIL %0d", failures);
    end
    $finish;
  end

endmodule
