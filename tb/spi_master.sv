`timescale 1ns / 1ps

module spi_master (
  output logic spi_sclk,
  output logic spi_cs_n,
  output logic spi_mosi,
  input  logic spi_miso
);

  real   half_ns    = 20.0;
  real   cs_high_ns = 40.0;
  bit    busy       = 0;
  bit    check_miso = 1;
  int    errors     = 0;
  string first_error = "";
  int    frames     = 0;
  int    edges      = 0;
  int    hold_edge  = 0;
  bit    in_frame   = 0;
  bit    holding    = 0;
  bit    keep_select = 0;
  event  rising;

  // The random start run holds spi_cs_n low from time zero, as a board may through power-up.
  // The choice is made in the process that drives the pin, since a second one would race it.
  initial begin
    spi_sclk = 1'b0;
    spi_cs_n = $test$plusargs("test=reset_random") ? 1'b0 : 1'b1;
    spi_mosi = 1'b0;
  end

  task automatic error(input string message);
    errors++;
    if (errors == 1)
      first_error = message;
    $display("ERROR %0.3f ns spi: %s", $realtime, message);
  endtask

  task automatic acquire();
    while (busy)
      #5;
    busy = 1;
  endtask

  task automatic release_bus();
    busy = 0;
  endtask

  // frame engine
  // spi_miso is sampled just before each rising edge, where the slave's output delay budget ends.
  task automatic shift(input logic [63:0] out, input int bits, input int stop,
                       input int data_first, input int data_last,
                       output logic [63:0] in);
    in = '0;
    edges = 0;
    in_frame = 1;
    spi_cs_n = 1'b0;
    for (int i = 0; i < bits && i < stop; i++) begin
      spi_mosi = out[63 - i];
      #(half_ns);

      // a test can stretch the low phase to place this edge
      while (hold_edge == i + 1) begin
        holding = 1;
        #1;
      end
      holding = 0;

      in[63 - i] = spi_miso;
      if (check_miso && (i < data_first || i > data_last) && spi_miso !== 1'b0)
        error($sformatf("spi_miso is %b at bit %0d outside the read data", spi_miso, i));
      spi_sclk = 1'b1;
      edges = i + 1;
      -> rising;
      #(half_ns);
      spi_sclk = 1'b0;
    end
    #(half_ns);
    if (!keep_select)
      spi_cs_n = 1'b1;
    spi_mosi = 1'b0;
    in_frame = 0;
    frames++;
    #(cs_high_ns / 2);
    if (check_miso && spi_miso !== 1'b0)
      error($sformatf("spi_miso is %b after the frame", spi_miso));
    #(cs_high_ns / 2);
  endtask

  // test mode takes spi_mosi on clk, without spi_cs_n or spi_sclk
  task automatic drive_mosi(input logic value);
    spi_mosi = value;
  endtask

  // spi_cs_n alone, between frames
  task automatic drive_select(input logic value);
    spi_cs_n = value;
  endtask

  // register frames
  task automatic read(input logic [6:0] address, output logic [31:0] data);
    logic [63:0] in;
    acquire();
    shift({1'b1, address, 56'h0}, 48, 48, 16, 47, in);
    data = in[47:16];
    release_bus();
  endtask

  task automatic write(input logic [6:0] address, input logic [31:0] data);
    logic [63:0] in;
    acquire();
    shift({1'b0, address, data, 24'h0}, 40, 40, 64, 64, in);
    release_bus();
  endtask

  // write frame with trailing bits after the data
  task automatic write_long(input logic [6:0] address, input logic [31:0] data,
                            input logic [23:0] extra, input int extra_bits);
    logic [63:0] in;
    acquire();
    shift({1'b0, address, data, extra}, 40 + extra_bits, 40 + extra_bits, 64, 64, in);
    release_bus();
  endtask

  task automatic read_long(input logic [6:0] address, input int extra_bits, output logic [31:0] data);
    logic [63:0] in;
    acquire();
    shift({1'b1, address, 56'h0}, 48 + extra_bits, 48 + extra_bits, 16, 47, in);
    data = in[47:16];
    release_bus();
  endtask

  // read frame of free bits, so that a slave that starts counting at a later edge sees a command
  task automatic read_bits(input logic [47:0] bits, input int stop, output logic [31:0] data);
    logic [63:0] in;
    acquire();
    shift({bits, 16'h0}, 48, stop, 16, 47, in);
    data = in[47:16];
    release_bus();
  endtask

  // frames after free bits, for a slave that counts from a later edge of the frame
  task automatic write_late(input int late, input logic [63:0] early, input logic [6:0] address,
                            input logic [31:0] data);
    logic [63:0] out;
    logic [63:0] in;
    out = early;
    out[63 - late -: 40] = {1'b0, address, data};
    acquire();
    shift(out, late + 40, late + 40, 64, 64, in);
    release_bus();
  endtask

  task automatic read_late(input int late, input logic [63:0] early, input logic [6:0] address,
                           output logic [31:0] data);
    logic [63:0] out;
    logic [63:0] in;
    out = early;
    out[63 - late -: 48] = {1'b1, address, 40'h0};
    acquire();
    shift(out, late + 48, late + 48, late + 16, late + 47, in);
    in = in << late;
    data = in[47:16];
    release_bus();
  endtask

  // frames cut short by spi_cs_n after a given number of rising edges
  task automatic write_cut(input logic [6:0] address, input logic [31:0] data, input int stop);
    logic [63:0] in;
    acquire();
    shift({1'b0, address, data, 24'h0}, 40, stop, 64, 64, in);
    release_bus();
  endtask

  task automatic read_cut(input logic [6:0] address, input int stop, output logic [31:0] data);
    logic [63:0] in;
    acquire();
    shift({1'b1, address, 56'h0}, 48, stop, 16, 47, in);
    data = in[47:16];
    release_bus();
  endtask

endmodule
