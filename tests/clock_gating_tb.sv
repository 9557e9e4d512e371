`timescale 1ns/1ps

module clock_gating_tb;

  localparam int lanes = 6;
  localparam int gates = lanes + 2;
  localparam int unpacker = lanes;
  localparam int packer = lanes + 1;
  localparam int pages = 5;
  localparam int reset_cycles = 8;
  // beats of the cut page that leave before its core reset
  localparam int beats_before_reset = 5;

  // from the first cycle that sees every idle flag set to the first closed cycle
  localparam int drain_cycles = 17;
  localparam int idle_cycles = 40;
  localparam int page_timeout = 5000;

  localparam bit [11:0] width_address = 12'h008;
  localparam bit [11:0] height_address = 12'h00C;
  localparam bit [11:0] ink_enable_address = 12'h018;

  localparam real period_ns = 8.333;
  localparam real high_ns = 4.166;

  logic clk_core = 1'b0;
  logic clk_axi = 1'b0;
  logic rst_core_n = 1'b0;
  logic rst_axi_n = 1'b0;

  logic [127:0] s_axis_tdata = 128'd0;
  logic s_axis_tvalid = 1'b0;
  wire s_axis_tready;
  logic s_axis_tlast = 1'b0;
  logic [0:0] s_axis_tuser = 1'b0;
  wire [63:0] m_axis_tdata;
  wire m_axis_tvalid;
  logic m_axis_tready = 1'b1;
  wire m_axis_tlast;
  wire [2:0] m_axis_tuser;
  logic [11:0] s_axi_awaddr = 12'd0;
  logic s_axi_awvalid = 1'b0;
  wire s_axi_awready;
  logic [31:0] s_axi_wdata = 32'd0;
  logic [3:0] s_axi_wstrb = 4'd0;
  logic s_axi_wvalid = 1'b0;
  wire s_axi_wready;
  wire [1:0] s_axi_bresp;
  wire s_axi_bvalid;
  logic s_axi_bready = 1'b0;
  wire s_axi_arready;
  wire [31:0] s_axi_rdata;
  wire [1:0] s_axi_rresp;
  wire s_axi_rvalid;
  wire [7:0] scan_out;

  halftone_engine dut (
    .clk_core(clk_core),
    .clk_axi(clk_axi),
    .rst_core_n(rst_core_n),
    .rst_axi_n(rst_axi_n),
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
    .s_axi_araddr(12'd0),
    .s_axi_arvalid(1'b0),
    .s_axi_arready(s_axi_arready),
    .s_axi_rdata(s_axi_rdata),
    .s_axi_rresp(s_axi_rresp),
    .s_axi_rvalid(s_axi_rvalid),
    .s_axi_rready(1'b0),
    .scan_en(1'b0),
    .test_mode(1'b0),
    .scan_in(8'd0),
    .scan_out(scan_out)
  );

  // clk_axi rises with every other rising edge of clk_core
  initial forever begin
    #(period_ns - high_ns);
    clk_core = 1'b1;
    clk_axi = ~clk_axi;
    #(high_ns);
    clk_core = 1'b0;
  end

  // gate enables
  wire [gates-1:0] enable;

  for (genvar j = 0; j < lanes; j++) begin : g_probe
    assign enable[j] = dut.g_lane[j].u_lane.u_clock_gate.enable;
  end
  assign enable[unpacker] = dut.u_stream_unpacker.u_clock_gate.enable;
  assign enable[packer] = dut.u_plane_packer.u_clock_gate.enable;

  function automatic string gate_name(int gate);
    if (gate == unpacker) return "unpacker";
    if (gate == packer) return "packer";
    return $sformatf("lane %0d", gate);
  endfunction

  // pages
  int page_width [1:pages] = '{64, 32, 96, 256, 32};
  int page_height [1:pages] = '{2, 2, 2, 2, 2};
  bit [5:0] page_inks [1:pages] = '{6'h3F, 6'h16, 6'h2D, 6'h3F, 6'h09};

  // page 3 meets a sink that stalls 7 cycles in every 16, and a core reset cuts page 4
  bit [1:pages] page_stalled = '{1'b0, 1'b0, 1'b1, 1'b0, 1'b0};
  bit [1:pages] page_cut = '{1'b0, 1'b0, 1'b0, 1'b1, 1'b0};
  longint reset_cycle = 0;

  function automatic int expected_beats(int page);
    return $countones(page_inks[page]) * page_height[page] * ((page_width[page] + 31) / 32);
  endfunction

  // contone source
  typedef struct {
    logic [127:0] data;
    logic last;
    logic user;
  } beat_t;

  beat_t source[$];
  bit source_taken = 1'b0;
  bit output_taken = 1'b0;
  int random_state = 1;

  function automatic logic [7:0] next_byte();
    random_state = random_state * 1103515245 + 12345;
    return random_state[23:16];
  endfunction

  task automatic queue_page(int page);
    beat_t beat;
    for (int line = 0; line < page_height[page]; line++) begin
      for (int column = 0; column < page_width[page]; column += 2) begin
        beat.data = '0;
        for (int b = 0; b < 12; b++)
          beat.data[8*b +: 8] = next_byte();
        beat.last = column + 2 == page_width[page];
        beat.user = line == 0 && column == 0;
        source.push_back(beat);
      end
    end
  endtask

  // one entry a cycle, as sampled half a cycle before the rising edge
  wire [lanes-1:0] lane_idle;

  for (genvar j = 0; j < lanes; j++) begin : g_idle
    assign lane_idle[j] = dut.g_lane[j].lane_idle;
  end

  logic [gates-1:0] history[$];
  bit idle_history[$];
  bit start_history[$];
  longint cycle = 0;
  longint watch_cycle = 0;
  bit watching = 1'b0;
  int page = 0;
  bit page_open = 1'b0;
  longint first_cycle [1:pages+1];
  longint last_beat_cycle [1:pages];
  int beats [1:pages];
  int wrong_inks [1:pages];

  // each falling edge drives and samples for the rising edge that follows it
  always @(negedge clk_core) begin
    cycle++;
    m_axis_tready = !(page > 0 && page_stalled[page] && cycle % 16 < 7);
    if (source_taken)
      void'(source.pop_front());
    s_axis_tvalid = page_open && source.size() > 0;
    if (s_axis_tvalid) begin
      s_axis_tdata = source[0].data;
      s_axis_tlast = source[0].last;
      s_axis_tuser = source[0].user;
    end
    source_taken = s_axis_tvalid && s_axis_tready === 1'b1;
    output_taken = m_axis_tvalid === 1'b1 && m_axis_tready;
    if (watching)
      observe();
  end

  function automatic void observe();
    history.push_back(enable);
    idle_history.push_back(&lane_idle && dut.packer_idle === 1'b1);
    start_history.push_back(dut.page_start === 1'b1);
    if (source_taken && source[0].user) begin
      page++;
      first_cycle[page] = cycle;
    end
    if (page > 0 && output_taken) begin
      beats[page]++;
      if (!page_inks[page][m_axis_tuser])
        wrong_inks[page]++;
      if (beats[page] == expected_beats(page))
        last_beat_cycle[page] = cycle;
    end
  endfunction

  // register writes, acting at falling edges of clk_core before a rising edge of clk_axi
  task automatic before_axi_edge();
    do
      @(negedge clk_core);
    while (clk_axi !== 1'b0);
  endtask

  int failures = 0;

  function automatic void fail(string message);
    failures++;
    $display("FAIL %s", message);
  endfunction

  task automatic write_register(bit [11:0] address, bit [31:0] data);
    bit address_taken;
    bit data_taken;
    bit response_taken;
    logic [1:0] response;
    before_axi_edge();
    s_axi_awaddr = address;
    s_axi_wdata = data;
    s_axi_wstrb = 4'hF;
    s_axi_awvalid = 1'b1;
    s_axi_wvalid = 1'b1;
    s_axi_bready = 1'b1;
    for (int edge_count = 0; edge_count < 32; edge_count++) begin
      address_taken = s_axi_awvalid && s_axi_awready === 1'b1;
      data_taken = s_axi_wvalid && s_axi_wready === 1'b1;
      response_taken = s_axi_bvalid === 1'b1;
      response = s_axi_bresp;
      before_axi_edge();
      if (address_taken)
        s_axi_awvalid = 1'b0;
      if (data_taken)
        s_axi_wvalid = 1'b0;
      if (response_taken)
        break;
    end
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    s_axi_bready = 1'b0;
    if (!response_taken || response !== 2'b00)
      fail($sformatf("write of %08h to %03h: response %b%s", data, address, response, response_taken ? "" : ", none"));
  endtask

  // one page: configure, stream, wait for its beats and an idle stretch
  task automatic run_page(int next);
    longint waited = 0;
    write_register(width_address, page_width[next]);
    write_register(height_address, page_height[next]);
    write_register(ink_enable_address, page_inks[next]);
    queue_page(next);
    page_open = 1'b1;
    if (page_cut[next]) begin
      while (beats[next] < beats_before_reset && waited < page_timeout) begin
        @(negedge clk_core);
        waited++;
      end
      rst_core_n = 1'b0;
      reset_cycle = cycle;
      page_open = 1'b0;
      source.delete();
      repeat (reset_cycles)
        @(negedge clk_core);
      rst_core_n = 1'b1;
      if (beats[next] < beats_before_reset)
        fail($sformatf("page %0d delivered %0d beats before its reset, expected %0d", next, beats[next], beats_before_reset));
      repeat (idle_cycles)
        @(negedge clk_core);
      return;
    end
    while (last_beat_cycle[next] == 0 && waited < page_timeout) begin
      @(negedge clk_core);
      waited++;
    end
    page_open = 1'b0;
    if (last_beat_cycle[next] == 0)
      fail($sformatf("page %0d delivered %0d of %0d beats in %0d cycles", next, beats[next], expected_beats(next), page_timeout));
    repeat (drain_cycles + idle_cycles)
      @(negedge clk_core);
  endtask

  // rules, page by page
  int open_cycles [gates];
  int closed_cycles [gates];
  int page_open_cycles [gates][1:pages];
  longint closing [1:pages];

  function automatic bit open_at(int gate, longint at);
    return history[at - watch_cycle][gate] === 1'b1;
  endfunction

  // every gate closed over a stretch of idle cycles
  function automatic void check_idle(longint from, longint to, string stretch);
    int count;
    for (int gate = 0; gate < gates; gate++) begin
      count = 0;
      for (longint at = from; at <= to; at++)
        count += open_at(gate, at);
      if (count > 0)
        fail($sformatf("%s gate open in %0d of %0d idle cycles %s", gate_name(gate), count, to - from + 1, stretch));
    end
  endfunction

  function automatic void judge();
    longint last = watch_cycle + history.size() - 1;
    longint window_end;
    longint idle_since;
    longint start_cycle;
    int starts;
    int count;
    int gaps;
    longint opened;

    for (int gate = 0; gate < gates; gate++) begin
      count = 0;
      for (longint at = watch_cycle; at <= last; at++) begin
        if ($isunknown(history[at - watch_cycle][gate]))
          count++;
        else if (open_at(gate, at))
          open_cycles[gate]++;
        else
          closed_cycles[gate]++;
      end
      if (count > 0)
        fail($sformatf("%s gate enable unknown in %0d cycles", gate_name(gate), count));
    end

    for (int p = 1; p <= pages + 1; p++)
      if (first_cycle[p] == 0)
        first_cycle[p] = last + 1;
    check_idle(watch_cycle, first_cycle[1] - 1, "after reset");

    for (int p = 1; p <= pages; p++) begin
      // the synchronized reset acts within three edges, and every gate stays closed from then to the next page
      if (page_cut[p]) begin
        if (reset_cycle == 0 || first_cycle[p] > reset_cycle)
          fail($sformatf("page %0d was not cut by a core reset", p));
        else
          check_idle(reset_cycle + 3, first_cycle[p + 1] - 1, $sformatf("after the core reset in page %0d", p));
        continue;
      end
      if (first_cycle[p] > last || last_beat_cycle[p] == 0)
        continue;
      window_end = first_cycle[p + 1] - 1;
      if (wrong_inks[p] > 0)
        fail($sformatf("page %0d gave %0d beats of disabled inks", p, wrong_inks[p]));

      // the page start, the one cycle in which a disabled lane's gate opens
      starts = 0;
      start_cycle = 0;
      for (longint at = first_cycle[p]; at <= window_end; at++)
        if (start_history[at - watch_cycle]) begin
          starts++;
          start_cycle = at;
        end
      if (starts != 1)
        fail($sformatf("page %0d has %0d page starts", p, starts));

      // the last rise of the idle flags after the last beat
      idle_since = last_beat_cycle[p] + 1;
      for (longint at = last_beat_cycle[p] + 1; at <= window_end; at++)
        if (!idle_history[at - watch_cycle])
          idle_since = at + 1;
      closing[p] = idle_since + drain_cycles;
      if (closing[p] + idle_cycles / 2 > window_end) begin
        fail($sformatf("page %0d: the lanes and the packer are not idle for %0d cycles after it", p, drain_cycles + idle_cycles / 2));
        closing[p] = window_end + 1;
      end

      for (int gate = 0; gate < gates; gate++) begin
        count = 0;
        for (longint at = first_cycle[p]; at < closing[p]; at++)
          count += open_at(gate, at);
        page_open_cycles[gate][p] = count;
        if (gate < lanes && !open_at(gate, start_cycle))
          fail($sformatf("lane %0d gate closed at the start of page %0d", gate, p));
        if (gate < lanes && !page_inks[p][gate]) begin
          if (count != 1 || !open_at(gate, start_cycle))
            fail($sformatf("lane %0d gate open in %0d cycles of page %0d, in which the lane is disabled, %0s the page start",
                           gate, count, p, open_at(gate, start_cycle) ? "with" : "without"));
        end else if (gate < lanes) begin
          if (count < page_width[p] * page_height[p])
            fail($sformatf("lane %0d gate open in %0d cycles of page %0d, fewer than its %0d pixels",
                           gate, count, p, page_width[p] * page_height[p]));
        end else begin
          opened = first_cycle[p] + (gate == unpacker ? 1 : 2);
          gaps = 0;
          for (longint at = opened; at < closing[p]; at++)
            gaps += !open_at(gate, at);
          if (open_at(gate, opened - 1) || gaps > 0)
            fail($sformatf("%s gate open in %0d cycles of page %0d, expected in exactly cycles %0d to %0d",
                           gate_name(gate), count, p, opened, closing[p] - 1));
        end
      end
      check_idle(closing[p], window_end, $sformatf("after page %0d", p));
    end
  endfunction

  initial begin
    repeat (10)
      @(negedge clk_core);
    rst_core_n = 1'b1;
    rst_axi_n = 1'b1;
    watching = 1'b1;
    watch_cycle = cycle + 1;
    repeat (idle_cycles)
      @(negedge clk_core);

    for (int p = 1; p <= pages; p++)
      run_page(p);
    watching = 1'b0;
    judge();

    for (int gate = 0; gate < gates; gate++)
      $display("%-8s gate: %4d cycles open, %4d closed; open %0d, %0d, %0d and %0d in pages 1, 2, 3 and 5",
               gate_name(gate), open_cycles[gate], closed_cycles[gate], page_open_cycles[gate][1], page_open_cycles[gate][2],
               page_open_cycles[gate][3], page_open_cycles[gate][5]);
    for (int p = 1; p <= pages; p++)
      if (page_cut[p])
        $display("page %0d: inks %06b, %0d x %0d pixels, cut by a core reset in cycle %0d after %0d beats out, first beat in cycle %0d",
                 p, page_inks[p], page_width[p], page_height[p], reset_cycle, beats[p], first_cycle[p]);
      else
        $display("page %0d: inks %06b, %0d x %0d pixels%s, %0d beats out, first beat in cycle %0d, last beat out in %0d, every gate closed from %0d",
                 p, page_inks[p], page_width[p], page_height[p], page_stalled[p] ? " with the sink stalling" : "", beats[p],
                 first_cycle[p], last_beat_cycle[p], closing[p]);
    if (failures == 0) begin
      $display("clock gating check passes");
    end else begin
      $display("clock gating check fails");
      $error("clock gating check fails");
    end
    $finish;
  end

endmodule
