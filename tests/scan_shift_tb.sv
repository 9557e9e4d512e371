`timescale 1ns/1ps

module scan_shift_tb;

  localparam int chains = 8;
  localparam real half_period = 20.0;
  localparam int window = 64;

  logic clk_core = 1'b0;
  logic clk_axi = 1'b0;
  logic rst_core_n = 1'b1;
  logic rst_axi_n = 1'b1;
  logic scan_en = 1'b1;
  logic test_mode = 1'b1;
  logic [chains-1:0] scan_in = '0;
  wire [chains-1:0] scan_out;

  logic [127:0] s_axis_tdata = '0;
  logic s_axis_tvalid = 1'b0;
  logic s_axis_tlast = 1'b0;
  logic [0:0] s_axis_tuser = '0;
  wire s_axis_tready;
  wire [63:0] m_axis_tdata;
  wire m_axis_tvalid;
  wire m_axis_tlast;
  wire [2:0] m_axis_tuser;
  logic m_axis_tready = 1'b0;
  logic [11:0] s_axi_awaddr = '0;
  logic s_axi_awvalid = 1'b0;
  wire s_axi_awready;
  logic [31:0] s_axi_wdata = '0;
  logic [3:0] s_axi_wstrb = '0;
  logic s_axi_wvalid = 1'b0;
  wire s_axi_wready;
  wire [1:0] s_axi_bresp;
  wire s_axi_bvalid;
  logic s_axi_bready = 1'b0;
  logic [11:0] s_axi_araddr = '0;
  logic s_axi_arvalid = 1'b0;
  wire s_axi_arready;
  wire [31:0] s_axi_rdata;
  wire [1:0] s_axi_rresp;
  wire s_axi_rvalid;
  logic s_axi_rready = 1'b0;

  halftone_engine dut (
    .clk_core(clk_core),
    .clk_axi(clk_axi),
    .rst_core_n(rst_core_n),
    .rst_axi_n(rst_axi_n),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .s_axis_tdata(s_axis_tdata),
    .s_axis_tvalid(s_axis_tvalid),
    .s_axis_tready(s_axis_tready),
    .s_axis_tlast(s_axis_tlast),
    .s_axis_tuser(s_axis_tuser),
    .m_axis_tdata(m_axis_tdata),
    .m_axis_tvalid(m_axis_tvalid),
    .m_axis_tready(m_axis_tready),
    .m_axis_tlast(m_axis_tlast),
    .m_axis_tuser(m_axis_tuser),
    .s_axi_awaddr(s_axi_awaddr),
    .s_axi_awvalid(s_axi_awvalid),
    .s_axi_awready(s_axi_awready),
    .s_axi_wdata(s_axi_wdata),
    .s_axi_wstrb(s_axi_wstrb),
    .s_axi_wvalid(s_axi_wvalid),
    .s_axi_wready(s_axi_wready),
    .s_axi_bresp(s_axi_bresp),
    .s_axi_bvalid(s_axi_bvalid),
    .s_axi_bready(s_axi_bready),
    .s_axi_araddr(s_axi_araddr),
    .s_axi_arvalid(s_axi_arvalid),
    .s_axi_arready(s_axi_arready),
    .s_axi_rdata(s_axi_rdata),
    .s_axi_rresp(s_axi_rresp),
    .s_axi_rvalid(s_axi_rvalid),
    .s_axi_rready(s_axi_rready)
  );

  scan_capture_probe probe ();

  // both shift clocks at 25 MHz, rising together; a capture may hold clk_axi low
  logic axi_held = 1'b0;
  always #(half_period) begin
    clk_core = ~clk_core;
    clk_axi = clk_core & ~axi_held;
  end

  int length [chains];
  int longest = 0;
  int flush;

  // 0011 over the whole chain, then a walking one and a walking zero placed by chain
  function automatic logic pattern(int chain, int index);
    if (index < flush) return index % 4 >= 2;
    index -= flush;
    if (index < window) return index == 7 * chain + 3;
    index -= window;
    if (index < window) return index != 7 * chain + 3;
    return 1'b0;
  endfunction

  int checked [chains];
  int wrong [chains];
  int walked [chains];
  int zeros [chains];
  string first_wrong [chains];

  initial begin
    automatic int failures = 0;

    foreach (length[k]) begin
      if (!$value$plusargs($sformatf("length_%0d=%%d", k), length[k]) || length[k] < 1) begin
        $display("FAIL no length for chain %0d", k);
        $error("scan shift fails");
        $finish;
      end
      longest = length[k] > longest ? length[k] : longest;
      walked[k] = -1;
      first_wrong[k] = "";
    end
    flush = (longest + 7) / 4 * 4;

    for (int k = 0; k < chains; k++) scan_in[k] = pattern(k, 0);

    // look just before driving, half a period after each rising edge
    for (int shift = 1; shift <= flush + 2 * window + longest; shift++) begin
      @(negedge clk_core);
      for (int k = 0; k < chains; k++) begin
        automatic int index = shift - length[k];
        if (index >= 0) begin
          checked[k]++;
          if (scan_out[k] !== pattern(k, index)) begin
            wrong[k]++;
            if (first_wrong[k] == "")
              first_wrong[k] = $sformatf(", first at shift %0d: %b for %b", shift, scan_out[k], pattern(k, index));
          end
        end
        // the 0011 flush never holds three zeros in a row, so the first one after three is the walking one
        if (scan_out[k] === 1'b1 && zeros[k] >= 3 && walked[k] < 0)
          walked[k] = shift - (flush + 7 * k + 3);
        zeros[k] = scan_out[k] === 1'b0 ? zeros[k] + 1 : 0;
        scan_in[k] = pattern(k, shift);
      end
    end

    for (int k = 0; k < chains; k++) begin
      $display("%s chain %0d: %0d cells, %0d bits checked, %0d wrong, walking one %s%s",
        wrong[k] == 0 && checked[k] > 0 ? "PASS" : "FAIL", k, length[k], checked[k], wrong[k],
        walked[k] < 0 ? "never out" : $sformatf("out after %0d shifts", walked[k]), first_wrong[k]);
      if (wrong[k] != 0 || checked[k] == 0) failures++;
    end
    if (failures == 0) begin
      $display("scan shift passes");
    end else begin
      $display("scan shift fails in %0d chains", failures);
    end

    capture(failures);
    if (failures != 0)
      $error("scan check fails");
    $finish;
  end

  // the ports in the order of the state records
  task automatic apply_ports(logic [198:0] ports);
    {rst_core_n, rst_axi_n, s_axis_tdata, s_axis_tvalid, s_axis_tlast, s_axis_tuser, m_axis_tready,
     s_axi_awaddr, s_axi_awvalid, s_axi_wdata, s_axi_wstrb, s_axi_wvalid, s_axi_bready,
     s_axi_araddr, s_axi_arvalid, s_axi_rready} = ports;
  endtask

  // a capture's header and its eight chains, one character a position from scan_in
  function automatic bit read_capture(int file, ref int rises, ref logic [198:0] ports, ref string load [chains]);
    int number;
    int cycle;
    if ($fscanf(file, "%d %d %d %h", number, cycle, rises, ports) != 4) return 1'b0;
    foreach (load[k])
      if ($fscanf(file, "%s", load[k]) != 1 || load[k].len() != length[k]) return 1'b0;
    return 1'b1;
  endfunction

  // each state shifted in, one clk_core edge in functional mode with its cycle's ports, and the
  // result shifted out while the next state goes in; the bits are judged outside
  task automatic capture(ref int failures);
    string patterns_name;
    string observed_name;
    string load [chains];
    string next_load [chains];
    byte result [chains][];
    int patterns;
    int observed;
    int count;
    int rises;
    int next_rises;
    logic [198:0] ports;
    logic [198:0] next_ports;

    if (!$value$plusargs("patterns=%s", patterns_name) || !$value$plusargs("observed=%s", observed_name)) begin
      $display("FAIL capture: no states to capture");
      failures++;
      return;
    end
    patterns = $fopen(patterns_name, "r");
    observed = $fopen(observed_name, "w");
    if (patterns == 0 || observed == 0 || $fscanf(patterns, "%d", count) != 1 || count < 1
        || !read_capture(patterns, rises, ports, load)) begin
      $display("FAIL capture: %s unread", patterns_name);
      failures++;
      return;
    end
    foreach (result[k])
      result[k] = new[length[k]];

    // the first state goes in alone
    for (int shift = 1; shift <= longest; shift++) begin
      @(negedge clk_core);
      for (int k = 0; k < chains; k++) begin
        automatic int index = longest - shift + 1;
        scan_in[k] = index <= length[k] ? load[k][index - 1] == "1" : 1'b0;
      end
    end

    for (int number = 0; number < count; number++) begin
      // capture with the bank and unit gates on their own enables and the resets from their synchronizers
      @(negedge clk_core);
      apply_ports(ports);
      scan_en = 1'b0;
      test_mode = 1'b0;
      axi_held = rises == 0;
      #(half_period / 2);
      probe.write_pins(observed);
      @(negedge clk_core);
      scan_en = 1'b1;
      test_mode = 1'b1;
      axi_held = 1'b0;

      if (number + 1 < count && !read_capture(patterns, next_rises, next_ports, next_load)) begin
        $display("FAIL capture: state %0d of %s unread", number + 1, patterns_name);
        failures++;
        count = number + 1;
      end

      // position p is at scan_out after length - p shifts
      for (int shift = 0; shift < longest; shift++) begin
        if (shift > 0) @(negedge clk_core);
        for (int k = 0; k < chains; k++) begin
          automatic int out_index = length[k] - shift;
          automatic int in_index = longest - shift;
          if (out_index >= 1)
            result[k][out_index - 1] = scan_out[k] === 1'b1 ? "1" : scan_out[k] === 1'b0 ? "0" : "x";
          scan_in[k] = number + 1 < count && in_index <= length[k] ? next_load[k][in_index - 1] == "1" : 1'b0;
        end
      end
      for (int k = 0; k < chains; k++) begin
        $fwrite(observed, "chain %0d ", k);
        foreach (result[k][index])
          $fwrite(observed, "%c", result[k][index]);
        $fwrite(observed, "\n");
      end

      rises = next_rises;
      ports = next_ports;
    end
    $fclose(patterns);
    $fclose(observed);
    $display("scan capture: %0d states captured", count);
  endtask

endmodule
