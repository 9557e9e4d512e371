`timescale 1ns/1ps

// the register bit behind every scan flip-flop, every clock gate enable and the input
// ports, one line a clk_core cycle, taken a quarter period before its rising edge
module scan_states;

  `include "scan_state_bits.svh"

  wire [198:0] ports = {
    halftone_tb.dut.rst_core_n,
    halftone_tb.dut.rst_axi_n,
    halftone_tb.dut.s_axis_tdata,
    halftone_tb.dut.s_axis_tvalid,
    halftone_tb.dut.s_axis_tlast,
    halftone_tb.dut.s_axis_tuser,
    halftone_tb.dut.m_axis_tready,
    halftone_tb.dut.s_axi_awaddr,
    halftone_tb.dut.s_axi_awvalid,
    halftone_tb.dut.s_axi_wdata,
    halftone_tb.dut.s_axi_wstrb,
    halftone_tb.dut.s_axi_wvalid,
    halftone_tb.dut.s_axi_bready,
    halftone_tb.dut.s_axi_araddr,
    halftone_tb.dut.s_axi_arvalid,
    halftone_tb.dut.s_axi_rready
  };

  real period_ns = 8.333;
  string file_name = "states.txt";
  int file;

  initial begin
    string text;
    if ($value$plusargs("period_ns=%s", text))
      period_ns = text.atoreal();
    void'($value$plusargs("states=%s", file_name));
    file = $fopen(file_name, "w");
    if (file == 0)
      $fatal(1, "cannot write %s", file_name);
  end

  always @(negedge halftone_tb.clk_core) begin
    #(period_ns / 4.0);
    $fwrite(file, "%0d %b %h %h %h\n", halftone_tb.core_cycle, halftone_tb.clk_axi, ports, enable, state);
  end

  final
    $fclose(file);

endmodule
