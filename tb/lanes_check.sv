// Lane count elaboration check

`timescale 1ns / 1ps

module kankan_corr_lanes #(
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

  import kankan_corr_tb_pkg::*;

  localparam int Channels = 6 * LANES;
  localparam int DumpWords = 512;
  localparam int ChannelFlagBits = 32 + 28;

  // Check the memory map and register figures that the testbench uses
  if (LANES < 6 || LANES > 10) begin : lanes_range
    $error("LANES %0d is outside the accepted 6 to 10", LANES);
  end
  if (2 * Channels > ConfigWords) begin : config_area
    $error("%0d channels need %0d configuration words, the area holds %0d", Channels, 2 * Channels, ConfigWords);
  end
  if (RingBase != ConfigWords || RingBase + 3 * RingRecords > DumpWords) begin : ring_area
    $error("ring of %0d records at word %0d does not fit %0d dump words", RingRecords, RingBase, DumpWords);
  end
  if (RingRecords <= 2 * Channels) begin : ring_depth
    $error("ring of %0d records holds no more than two blocks of %0d channels", RingRecords, Channels);
  end
  if (Channels > ChannelFlagBits || Channels > 255) begin : channel_fields
    $error("%0d channels do not fit CH_ERR_LO, CH_ERR_HI or the ID channel field", Channels);
  end

  corr_core #(.LANES(LANES)) core (.*);

endmodule
