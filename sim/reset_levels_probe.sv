`timescale 1ns / 1ps

// report output and SPI frame flags at time zero and at the end of the testbench's first rst_n
// pulse; the netlist keeps the RTL names as escaped flat names
module reset_levels_probe;

`ifdef RTL_NAMES
  wire started  = grodno_tb.dut.u_core.u_spi_slave.started;
  wire ignored  = grodno_tb.dut.u_core.u_spi_slave.ignored;
  wire tx_rst_q = grodno_tb.dut.u_core.u_report_tx.tx_rst_q;
`else
  wire started  = grodno_tb.dut.\u_core.u_spi_slave.started ;
  wire ignored  = grodno_tb.dut.\u_core.u_spi_slave.ignored ;
  wire tx_rst_q = grodno_tb.dut.\u_core.u_report_tx.tx_rst_q ;
`endif

`ifdef LEVEL_MODELS
`ifndef RTL_NAMES
  // only the level models have this name, so a run that fell back on the kit's model of the
  // output flop does not build
  wire level_model = grodno_tb.dut.\u_core.u_report_tx.rpt_valid$_DFF_PN0_ .state;
`endif
`endif

  function automatic string levels();
    return $sformatf("rpt_valid %b, started %b, ignored %b, tx_rst_q %b", grodno_tb.rpt_valid, started, ignored,
                     tx_rst_q);
  endfunction

  initial begin
    #1;
    $display("LEVELS start %s", levels());
    @(posedge grodno_tb.rst_n);
    $display("LEVELS end of rst_n at %0.3f ns: %s", $realtime, levels());
  end

endmodule
