`timescale 1ns/1ps

module clock_gating_tb;

  localparam int lanes = 6;
  localparam int units = lanes + 2;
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
  localparam bit [11:0] passes_address = 12'h010;
  localparam bit [11:0] bias_address = 12'h014;
  localparam bit [11:0] ink_address = 12'h100;
  localparam bit [11:0] mask_address = 12'h800;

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
  logic [11:0] s_axi_araddr = 12'd0;
  logic s_axi_arvalid = 1'b0;
  wire s_axi_arready;
  wire [31:0] s_axi_rdata;
  wire [1:0] s_axi_rresp;
  wire s_axi_rvalid;
  logic s_axi_rready = 1'b0;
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
    .s_axi_araddr(s_axi_araddr),
    .s_axi_arvalid(s_axi_arvalid),
    .s_axi_arready(s_axi_arready),
    .s_axi_rdata(s_axi_rdata),
    .s_axi_rresp(s_axi_rresp),
    .s_axi_rvalid(s_axi_rvalid),
    .s_axi_rready(s_axi_rready),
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

  // unit gate copies, every lane's first, then the unpacker's and the packer's; all copies
  // of a unit share its enable, so each is held to the unit's rule
  localparam int lane_groups = 5;
  localparam int quantizer_groups = 21;
  localparam int tracker_groups = 7;
  localparam int lane_copies = lane_groups + quantizer_groups + tracker_groups;
  localparam int unpacker_regions = 4;
  localparam int packer_sides = 2;
  localparam int unpacker_copy_at = lanes * lane_copies;
  localparam int packer_copy_at = unpacker_copy_at + unpacker_regions;
  localparam int gates = packer_copy_at + 1 + lanes * packer_sides;

  wire [gates-1:0] enable;
  string gate_path [gates];
  int gate_unit [gates];

  function automatic void name_gate(int gate, int unit, string path);
    gate_path[gate] = path;
    gate_unit[gate] = unit;
  endfunction

  for (genvar j = 0; j < lanes; j++) begin : g_lane_copies
    localparam int base = j * lane_copies;
    localparam string lane = $sformatf("g_lane[%0d].u_lane", j);

    for (genvar k = 0; k < lane_groups; k++) begin : g_lane_group
      assign enable[base + k] = dut.g_lane[j].u_lane.g_group[k].u_clock_gate.enable;
      initial name_gate(base + k, j, $sformatf("%s.g_group[%0d].u_clock_gate", lane, k));
    end

    for (genvar k = 0; k < quantizer_groups; k++) begin : g_quantizer_group
      localparam int at = base + lane_groups + k;
      assign enable[at] = dut.g_lane[j].u_lane.u_quantizer.g_group[k].u_clock_gate.enable;
      initial name_gate(at, j, $sformatf("%s.u_quantizer.g_group[%0d].u_clock_gate", lane, k));
    end

    for (genvar k = 0; k < tracker_groups; k++) begin : g_tracker_group
      localparam int at = base + lane_groups + quantizer_groups + k;
      assign enable[at] = dut.g_lane[j].u_lane.u_coverage_tracker.g_group[k].u_clock_gate.enable;
      initial name_gate(at, j, $sformatf("%s.u_coverage_tracker.g_group[%0d].u_clock_gate", lane, k));
    end
  end

  for (genvar r = 0; r < unpacker_regions; r++) begin : g_unpacker_copies
    assign enable[unpacker_copy_at + r] = dut.u_stream_unpacker.g_region[r].u_clock_gate.enable;
    initial name_gate(unpacker_copy_at + r, unpacker, $sformatf("u_stream_unpacker.g_region[%0d].u_clock_gate", r));
  end

  assign enable[packer_copy_at] = dut.u_plane_packer.u_clock_gate.enable;
  initial name_gate(packer_copy_at, packer, "u_plane_packer.u_clock_gate");

  for (genvar g = 0; g < lanes; g++) begin : g_packer_copies
    for (genvar s = 0; s < packer_sides; s++) begin : g_side
      localparam int at = packer_copy_at + 1 + g * packer_sides + s;
      assign enable[at] = dut.u_plane_packer.g_ink[g].g_side[s].u_clock_gate.enable;
      initial name_gate(at, packer, $sformatf("u_plane_packer.g_ink[%0d].g_side[%0d].u_clock_gate", g, s));
    end
  end

  function automatic string unit_name(int unit);
    if (unit == unpacker) return "unpacker";
    if (unit == packer) return "packer";
    return $sformatf("lane %0d", unit);
  endfunction

  function automatic string gate_name(int gate);
    return {unit_name(gate_unit[gate]), " gate ", gate_path[gate]};
  endfunction

  // bank gates, lanes first, then the coverage ports, mask reader, unpacker, packer and
  // register file; each slice of a bank has a gate of its own and the bank's load condition
  localparam int fifo_entries = 16;
  localparam int mask_words = 3;
  localparam int configuration_parts = 5;
  localparam int capture_slices = 4;
  localparam int word_slices = 3;
  localparam int write_slots = 6;
  localparam int coverage_slices = 2;
  localparam int mask_at = fifo_entries;
  localparam int configuration_at = mask_at + 2 * mask_words;
  localparam int capture_at = configuration_at + configuration_parts;
  localparam int word_at = capture_at + capture_slices;
  localparam int read_address_at = word_at + word_slices;
  localparam int slot_at = read_address_at + 1;
  localparam int coverage_at = slot_at + write_slots;
  localparam int group_at = coverage_at + coverage_slices;
  localparam int lane_banks = group_at + 1;

  localparam int pairs = 3;
  localparam int data_slices = 4;
  localparam int store_slices = 3;
  localparam int answer_slices = 3;
  localparam int command_gates = 1 + data_slices;
  localparam int store_at = 2 * command_gates;
  localparam int port_capture_at = store_at + 1 + store_slices;
  localparam int port_delayed_at = port_capture_at + answer_slices;
  localparam int port_banks = port_delayed_at + answer_slices;

  localparam int reader_slices = 4;
  localparam int reader_banks = 2 * reader_slices + 1;
  localparam int input_slices = 2;
  localparam int unpacker_banks = 2 * (input_slices + 1) + 2;
  localparam int group_entries = 3;
  localparam int beat_fields = 4;
  localparam int ink_banks = group_entries + beat_fields;
  localparam int packer_banks = lanes * ink_banks + 3;
  localparam int global_registers = 5;
  localparam int ink_registers = 3;
  localparam int ink_gates = ink_registers + 1;
  localparam int read_slices = 2;
  localparam int register_banks = global_registers + lanes * ink_gates + 2 + 1 + read_slices;

  localparam int pair_base = lanes * lane_banks;
  localparam int reader_base = pair_base + pairs * port_banks;
  localparam int unpacker_base = reader_base + reader_banks;
  localparam int packer_base = unpacker_base + unpacker_banks;
  localparam int register_base = packer_base + packer_banks;
  localparam int bank_gates = register_base + register_banks;

  typedef enum int {
    fifo_entry,
    mask_word,
    lane_configuration,
    error_capture,
    error_word,
    error_read_address,
    error_slot,
    coverage_capture,
    code_group,
    port_command,
    port_store,
    port_capture,
    port_delayed,
    reader_write_data,
    reader_capture,
    reader_read_data,
    unpacker_input,
    unpacker_work,
    unpacker_configuration,
    packer_entry,
    packer_field,
    packer_beat,
    register_global,
    register_ink,
    register_mask,
    register_read_data,
    bank_kinds
  } bank_kind_t;

  function automatic string kind_label(int kind);
    case (kind)
      fifo_entry: return "pixel fifo entry";
      mask_word: return "mask word";
      lane_configuration: return "lane configuration";
      error_capture: return "error-line capture";
      error_word: return "error word in use";
      error_read_address: return "error read address";
      error_slot: return "error write slot";
      coverage_capture: return "coverage capture";
      code_group: return "code group output";
      port_command: return "port command";
      port_store: return "port store";
      port_capture: return "port capture";
      port_delayed: return "port delayed answer";
      reader_write_data: return "mask reader write data";
      reader_capture: return "mask reader capture";
      reader_read_data: return "mask reader read data";
      unpacker_input: return "unpacker input";
      unpacker_work: return "unpacker work";
      unpacker_configuration: return "unpacker configuration";
      packer_entry: return "packer group entry";
      packer_field: return "packer beat field";
      packer_beat: return "packer output beat";
      register_global: return "page register";
      register_ink: return "ink register";
      register_mask: return "register mask request";
      register_read_data: return "register read data";
      default: return "unknown";
    endcase
  endfunction

  // the gated clock of each bank gate, and its bank's load condition from the signals around the bank;
  // a bank with a reset value also loads while its synchronized reset is low, behind a unit gate
  // copy only where that copy is open
  wire core_clearing = ~dut.rst_core_sync_n;
  wire axi_clearing = ~dut.rst_axi_sync_n;
  wire [bank_gates-1:0] bank_clock;
  wire [bank_gates-1:0] bank_load;
  string bank_path [bank_gates];
  int bank_kind [bank_gates];

  function automatic void name_bank(int gate, int kind, string path);
    bank_path[gate] = path;
    bank_kind[gate] = kind;
  endfunction

  function automatic bit axi_kind(int kind);
    return kind inside {register_global, register_ink, register_mask, register_read_data};
  endfunction

  // the lane's page configuration parts sit behind its copies 2 to 6, the read address behind the
  // quantizer's copy 2
`define LANE dut.g_lane[j].u_lane
`define QUANTIZER dut.g_lane[j].u_lane.u_quantizer
  for (genvar j = 0; j < lanes; j++) begin : g_lane_banks
    localparam int base = j * lane_banks;
    localparam string lane = $sformatf("g_lane[%0d].u_lane", j);

    for (genvar e = 0; e < fifo_entries; e++) begin : g_entry
      assign bank_clock[base + e] = `LANE.u_pixel_fifo.g_entry[e].u_entry_gate.gated_clk;
      assign bank_load[base + e] = `LANE.u_pixel_fifo.push & (`LANE.u_pixel_fifo.write_pointer[3:0] == e);
      initial name_bank(base + e, fifo_entry, $sformatf("%s.u_pixel_fifo.g_entry[%0d].u_entry_gate", lane, e));
    end

    for (genvar w = 0; w < mask_words; w++) begin : g_word
      for (genvar h = 0; h < 2; h++) begin : g_half
        localparam int at = base + mask_at + 2 * w + h;
        assign bank_clock[at] = `LANE.u_mask_buffer.g_word[w].g_half[h].u_word_gate.gated_clk;
        assign bank_load[at] = `LANE.u_mask_buffer.mask_valid & (`LANE.u_mask_buffer.write_pointer == w);
        initial name_bank(at, mask_word, $sformatf("%s.u_mask_buffer.g_word[%0d].g_half[%0d].u_word_gate", lane, w, h));
      end
    end

    for (genvar p = 0; p < configuration_parts; p++) begin : g_configuration
      localparam int at = base + configuration_at + p;
      assign bank_clock[at] = `LANE.g_configuration[p].u_configuration_gate.gated_clk;
      assign bank_load[at] = `LANE.page_start | (core_clearing & `LANE.g_group[2].u_clock_gate.enable);
      initial name_bank(at, lane_configuration, $sformatf("%s.g_configuration[%0d].u_configuration_gate", lane, p));
    end

    for (genvar s = 0; s < capture_slices; s++) begin : g_capture
      localparam int at = base + capture_at + s;
      assign bank_clock[at] = `QUANTIZER.g_capture[s].u_capture_gate.gated_clk;
      assign bank_load[at] = `QUANTIZER.read_done;
      initial name_bank(at, error_capture, $sformatf("%s.u_quantizer.g_capture[%0d].u_capture_gate", lane, s));
    end

    for (genvar s = 0; s < word_slices; s++) begin : g_current
      localparam int at = base + word_at + s;
      assign bank_clock[at] = `QUANTIZER.g_word[s].u_word_gate.gated_clk;
      assign bank_load[at] = `QUANTIZER.setup | `QUANTIZER.consume;
      initial name_bank(at, error_word, $sformatf("%s.u_quantizer.g_word[%0d].u_word_gate", lane, s));
    end

    assign bank_clock[base + read_address_at] = `QUANTIZER.u_read_address_gate.gated_clk;
    assign bank_load[base + read_address_at] = (`QUANTIZER.read_request & ~`QUANTIZER.page_start)
                                               | (core_clearing & `QUANTIZER.g_group[2].u_clock_gate.enable);
    initial name_bank(base + read_address_at, error_read_address, {lane, ".u_quantizer.u_read_address_gate"});

    for (genvar s = 0; s < write_slots; s++) begin : g_slot
      localparam int at = base + slot_at + s;
      assign bank_clock[at] = `QUANTIZER.g_write_slot[s].u_slot_gate.gated_clk;
      assign bank_load[at] = `QUANTIZER.emit & ((`QUANTIZER.previous_slot == s) | `QUANTIZER.word_fresh);
      initial name_bank(at, error_slot, $sformatf("%s.u_quantizer.g_write_slot[%0d].u_slot_gate", lane, s));
    end

    for (genvar s = 0; s < coverage_slices; s++) begin : g_coverage
      localparam int at = base + coverage_at + s;
      assign bank_clock[at] = `LANE.u_coverage_tracker.g_capture[s].u_capture_gate.gated_clk;
      assign bank_load[at] = `LANE.u_coverage_tracker.coverage_valid_read;
      initial name_bank(at, coverage_capture, $sformatf("%s.u_coverage_tracker.g_capture[%0d].u_capture_gate", lane, s));
    end

    assign bank_clock[base + group_at] = `LANE.u_code_grouper.u_group_gate.gated_clk;
    assign bank_load[base + group_at] = `LANE.u_code_grouper.move_new | `LANE.u_code_grouper.move_held;
    initial name_bank(base + group_at, code_group, {lane, ".u_code_grouper.u_group_gate"});
  end
`undef QUANTIZER
`undef LANE

`define PORT dut.g_pair[a].u_coverage_port
  for (genvar a = 0; a < pairs; a++) begin : g_pair_banks
    localparam int base = pair_base + a * port_banks;
    localparam string port = $sformatf("g_pair[%0d].u_coverage_port", a);

    for (genvar side = 0; side < 2; side++) begin : g_command
      localparam int at = base + side * command_gates;
      assign bank_clock[at] = `PORT.g_command[side].u_command_gate.gated_clk;
      assign bank_load[at] = `PORT.command[side][57] | core_clearing;
      initial name_bank(at, port_command, $sformatf("%s.g_command[%0d].u_command_gate", port, side));

      for (genvar s = 0; s < data_slices; s++) begin : g_data
        assign bank_clock[at + 1 + s] = `PORT.g_command[side].g_data[s].u_command_gate.gated_clk;
        assign bank_load[at + 1 + s] = `PORT.command[side][57] | core_clearing;
        initial name_bank(at + 1 + s, port_command, $sformatf("%s.g_command[%0d].g_data[%0d].u_command_gate", port, side, s));
      end
    end

    assign bank_clock[base + store_at] = `PORT.u_address_gate.gated_clk;
    assign bank_load[base + store_at] = |`PORT.issue | core_clearing;
    initial name_bank(base + store_at, port_store, {port, ".u_address_gate"});

    for (genvar s = 0; s < store_slices; s++) begin : g_store
      localparam int at = base + store_at + 1 + s;
      assign bank_clock[at] = `PORT.g_store[s].u_store_gate.gated_clk;
      assign bank_load[at] = |`PORT.issue | core_clearing;
      initial name_bank(at, port_store, $sformatf("%s.g_store[%0d].u_store_gate", port, s));
    end

    for (genvar s = 0; s < answer_slices; s++) begin : g_answer
      localparam int capture = base + port_capture_at + s;
      localparam int delayed = base + port_delayed_at + s;
      assign bank_clock[capture] = `PORT.g_capture[s].u_capture_gate.gated_clk;
      assign bank_load[capture] = |`PORT.reading | core_clearing;
      assign bank_clock[delayed] = `PORT.g_delayed[s].u_delayed_gate.gated_clk;
      assign bank_load[delayed] = |(`PORT.captured & ~`PORT.captured_waited) | core_clearing;

      initial begin
        name_bank(capture, port_capture, $sformatf("%s.g_capture[%0d].u_capture_gate", port, s));
        name_bank(delayed, port_delayed, $sformatf("%s.g_delayed[%0d].u_delayed_gate", port, s));
      end
    end
  end
`undef PORT

  // mask reader
`define READER dut.u_mask_reader
  for (genvar s = 0; s < reader_slices; s++) begin : g_reader_banks
    localparam int write_data = reader_base + s;
    localparam int capture = reader_base + reader_slices + s;
    assign bank_clock[write_data] = `READER.g_write_data[s].u_write_data_gate.gated_clk;
    assign bank_load[write_data] = (`READER.host_access & `READER.mask_write) | core_clearing;
    assign bank_clock[capture] = `READER.g_capture[s].u_capture_gate.gated_clk;
    assign bank_load[capture] = `READER.read_issued_store | core_clearing;

    initial begin
      name_bank(write_data, reader_write_data, $sformatf("u_mask_reader.g_write_data[%0d].u_write_data_gate", s));
      name_bank(capture, reader_capture, $sformatf("u_mask_reader.g_capture[%0d].u_capture_gate", s));
    end
  end

  localparam int reader_read_gate = reader_base + 2 * reader_slices;
  assign bank_clock[reader_read_gate] = `READER.u_read_data_gate.gated_clk;
  assign bank_load[reader_read_gate] = (`READER.host_answer & `READER.host_reading) | core_clearing;
  initial name_bank(reader_read_gate, reader_read_data, "u_mask_reader.u_read_data_gate");
`undef READER

  // unpacker; the work register sits behind copy 3, the limits behind copy 1 and the
  // lane enables behind copy 2
`define UNPACKER dut.u_stream_unpacker
  wire input_load = `UNPACKER.s_axis_tready | core_clearing;
  wire work_load = `UNPACKER.opening | `UNPACKER.in_page | (core_clearing & `UNPACKER.g_region[3].u_clock_gate.enable);
  localparam int flags_gate = unpacker_base + input_slices;
  localparam int work_last_gate = flags_gate + input_slices + 1;
  localparam int limit_gate = work_last_gate + 1;
  localparam int unpacker_configuration_gate = limit_gate + 1;

  for (genvar s = 0; s < input_slices; s++) begin : g_unpacker_banks
    assign bank_clock[unpacker_base + s] = `UNPACKER.g_input[s].u_input_gate.gated_clk;
    assign bank_load[unpacker_base + s] = input_load;
    assign bank_clock[flags_gate + 1 + s] = `UNPACKER.g_work[s].u_work_gate.gated_clk;
    assign bank_load[flags_gate + 1 + s] = work_load;

    initial begin
      name_bank(unpacker_base + s, unpacker_input, $sformatf("u_stream_unpacker.g_input[%0d].u_input_gate", s));
      name_bank(flags_gate + 1 + s, unpacker_work, $sformatf("u_stream_unpacker.g_work[%0d].u_work_gate", s));
    end
  end

  assign bank_clock[flags_gate] = `UNPACKER.u_input_flags_gate.gated_clk;
  assign bank_load[flags_gate] = input_load;
  assign bank_clock[work_last_gate] = `UNPACKER.u_work_last_gate.gated_clk;
  assign bank_load[work_last_gate] = work_load;
  assign bank_clock[limit_gate] = `UNPACKER.u_limit_gate.gated_clk;
  assign bank_load[limit_gate] = `UNPACKER.page_start | (core_clearing & `UNPACKER.g_region[1].u_clock_gate.enable);
  assign bank_clock[unpacker_configuration_gate] = `UNPACKER.u_configuration_gate.gated_clk;
  assign bank_load[unpacker_configuration_gate] = `UNPACKER.page_start
                                                  | (core_clearing & `UNPACKER.g_region[2].u_clock_gate.enable);

  initial begin
    name_bank(flags_gate, unpacker_input, "u_stream_unpacker.u_input_flags_gate");
    name_bank(work_last_gate, unpacker_work, "u_stream_unpacker.u_work_last_gate");
    name_bank(limit_gate, unpacker_configuration, "u_stream_unpacker.u_limit_gate");
    name_bank(unpacker_configuration_gate, unpacker_configuration, "u_stream_unpacker.u_configuration_gate");
  end
`undef UNPACKER

  // packer, per ink; the entries sit behind the ink's copy 0 and the fields behind its copy 1
`define INK dut.u_plane_packer.g_ink[g]
  for (genvar g = 0; g < lanes; g++) begin : g_ink_banks
    localparam int base = packer_base + g * ink_banks;

    for (genvar e = 0; e < group_entries; e++) begin : g_entry
      assign bank_clock[base + e] = `INK.g_entry[e].u_entry_gate.gated_clk;
      assign bank_load[base + e] = (dut.u_plane_packer.group_valid[g] & (`INK.write_pointer == e))
                                   | (core_clearing & `INK.g_side[0].u_clock_gate.enable);
      initial name_bank(base + e, packer_entry, $sformatf("u_plane_packer.g_ink[%0d].g_entry[%0d].u_entry_gate", g, e));
    end

    for (genvar f = 0; f < beat_fields; f++) begin : g_field
      localparam int at = base + group_entries + f;
      assign bank_clock[at] = `INK.g_field[f].u_field_gate.gated_clk;
      assign bank_load[at] = (`INK.pop & ((`INK.position == f) | (`INK.position == 0)))
                             | (core_clearing & `INK.g_side[1].u_clock_gate.enable);
      initial name_bank(at, packer_field, $sformatf("u_plane_packer.g_ink[%0d].g_field[%0d].u_field_gate", g, f));
    end
  end
`undef INK

  localparam int beat_gate = register_base - 3;
  localparam int turn_gate = register_base - 1;
  wire beat_load = (dut.u_plane_packer.load & dut.u_plane_packer.chosen) | (core_clearing & dut.u_plane_packer.u_clock_gate.enable);
  for (genvar h = 0; h < 2; h++) begin : g_beat
    assign bank_clock[beat_gate + h] = dut.u_plane_packer.g_beat[h].u_beat_gate.gated_clk;
    assign bank_load[beat_gate + h] = beat_load;
    initial name_bank(beat_gate + h, packer_beat, $sformatf("u_plane_packer.g_beat[%0d].u_beat_gate", h));
  end
  assign bank_clock[turn_gate] = dut.u_plane_packer.u_turn_gate.gated_clk;
  assign bank_load[turn_gate] = beat_load;

  initial name_bank(turn_gate, packer_beat, "u_plane_packer.u_turn_gate");

  // register file, on clk_axi
`define REGISTERS dut.u_register_file
  wire register_write = `REGISTERS.write_allowed;
  wire [9:0] register_word = `REGISTERS.word;

  for (genvar r = 0; r < global_registers; r++) begin : g_global_banks
    assign bank_clock[register_base + r] = `REGISTERS.g_global[r].u_register_gate.gated_clk;
    assign bank_load[register_base + r] = (register_write & (register_word == r + 2)) | axi_clearing;
    initial name_bank(register_base + r, register_global, $sformatf("u_register_file.g_global[%0d].u_register_gate", r));
  end

  // the y offset has its own copy of the gate of kind 2
  for (genvar i = 0; i < lanes; i++) begin : g_ink_register_banks
    localparam int base = register_base + global_registers + i * ink_gates;

    for (genvar k = 0; k < ink_registers; k++) begin : g_kind
      assign bank_clock[base + k] = `REGISTERS.g_ink[i].g_kind[k].u_register_gate.gated_clk;
      assign bank_load[base + k] = (register_write & `REGISTERS.ink_register
                                    & (register_word[1:0] == k) & (`REGISTERS.ink == i))
                                   | axi_clearing;
      initial name_bank(base + k, register_ink, $sformatf("u_register_file.g_ink[%0d].g_kind[%0d].u_register_gate", i, k));
    end

    assign bank_clock[base + ink_registers] = `REGISTERS.g_ink[i].u_offset_y_gate.gated_clk;
    assign bank_load[base + ink_registers] = bank_load[base + 2];
    initial name_bank(base + ink_registers, register_ink, $sformatf("u_register_file.g_ink[%0d].u_offset_y_gate", i));
  end

  localparam int register_mask_gate = register_base + global_registers + lanes * ink_gates;
  localparam int register_read_gate = register_mask_gate + 2;
  wire mask_load = `REGISTERS.mask_start_write | `REGISTERS.mask_start_read | axi_clearing;
  wire read_load = `REGISTERS.answer_here | `REGISTERS.answer_mask | axi_clearing;
  assign bank_clock[register_mask_gate] = `REGISTERS.u_mask_address_gate.gated_clk;
  assign bank_load[register_mask_gate] = mask_load;
  assign bank_clock[register_mask_gate + 1] = `REGISTERS.u_mask_data_gate.gated_clk;
  assign bank_load[register_mask_gate + 1] = mask_load;
  assign bank_clock[register_read_gate] = `REGISTERS.u_read_response_gate.gated_clk;
  assign bank_load[register_read_gate] = read_load;

  for (genvar s = 0; s < read_slices; s++) begin : g_read_banks
    assign bank_clock[register_read_gate + 1 + s] = `REGISTERS.g_read_data[s].u_read_data_gate.gated_clk;
    assign bank_load[register_read_gate + 1 + s] = read_load;
    initial name_bank(register_read_gate + 1 + s, register_read_data, $sformatf("u_register_file.g_read_data[%0d].u_read_data_gate", s));
  end

  initial begin
    name_bank(register_mask_gate, register_mask, "u_register_file.u_mask_address_gate");
    name_bank(register_mask_gate + 1, register_mask, "u_register_file.u_mask_data_gate");
    name_bank(register_read_gate, register_read_data, "u_register_file.u_read_response_gate");
  end
`undef REGISTERS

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

  // bank gates, sampled 1 ns either side of each rising edge of clk_core; a gate
  // passes the edge when its output is low before it and high after it
  localparam real sample_ns = 1.0;

  int bank_cycles [bank_gates];
  int bank_loads [bank_gates];
  int bank_open [bank_gates];
  int bank_unknown [bank_gates];
  int bank_high [bank_gates];
  int bank_extra [bank_gates];
  int bank_missed [bank_gates];
  longint first_extra [bank_gates];
  longint first_missed [bank_gates];
  longint first_unknown [bank_gates];
  longint core_edges = 0;
  longint axi_edges = 0;

  always @(negedge clk_core) begin
    logic [bank_gates-1:0] load;
    logic [bank_gates-1:0] leading;
    bit axi_edge;
    longint at;
    #(period_ns - high_ns - sample_ns);
    load = bank_load;
    leading = bank_clock;
    axi_edge = clk_axi === 1'b0;
    at = cycle;
    @(posedge clk_core);
    #(sample_ns);
    if (watching && at >= watch_cycle)
      count_banks(load, leading, bank_clock, axi_edge, at);
  end

  function automatic void count_banks(logic [bank_gates-1:0] load, logic [bank_gates-1:0] leading,
                                      logic [bank_gates-1:0] trailing, bit axi_edge, longint at);
    core_edges++;
    axi_edges += axi_edge;
    for (int gate = 0; gate < bank_gates; gate++) begin
      if (axi_kind(bank_kind[gate]) && !axi_edge)
        continue;
      bank_cycles[gate]++;
      if ($isunknown({load[gate], leading[gate], trailing[gate]})) begin
        if (bank_unknown[gate] == 0)
          first_unknown[gate] = at;
        bank_unknown[gate]++;
        continue;
      end
      if (leading[gate]) begin
        bank_high[gate]++;
        continue;
      end
      bank_loads[gate] += load[gate];
      bank_open[gate] += trailing[gate];
      if (trailing[gate] && !load[gate]) begin
        if (bank_extra[gate] == 0)
          first_extra[gate] = at;
        bank_extra[gate]++;
      end
      if (!trailing[gate] && load[gate]) begin
        if (bank_missed[gate] == 0)
          first_missed[gate] = at;
        bank_missed[gate]++;
      end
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

  task automatic read_register(bit [11:0] address, bit [31:0] expected);
    bit address_taken;
    bit data_taken;
    logic [1:0] response;
    logic [31:0] data;
    before_axi_edge();
    s_axi_araddr = address;
    s_axi_arvalid = 1'b1;
    s_axi_rready = 1'b1;
    for (int edge_count = 0; edge_count < 64; edge_count++) begin
      address_taken = s_axi_arvalid && s_axi_arready === 1'b1;
      data_taken = s_axi_rvalid === 1'b1;
      response = s_axi_rresp;
      data = s_axi_rdata;
      before_axi_edge();
      if (address_taken)
        s_axi_arvalid = 1'b0;
      if (data_taken)
        break;
    end
    s_axi_arvalid = 1'b0;
    s_axi_rready = 1'b0;
    if (!data_taken || response !== 2'b00 || data !== expected)
      fail($sformatf("read of %03h: %08h, response %b%s, expected %08h", address, data, response, data_taken ? "" : ", none", expected));
  endtask

  // every register-file gate and the mask reader's host gates, before the first page; with
  // one pass the mask tile's contents change no code
  localparam bit [31:0] thresholds_value = 32'h00C08040;
  localparam bit [31:0] levels_value = 32'h00FFAA55;
  // with no tile offset the coverage reads of lanes 0, 1, 4 and 5 always wait for their
  // port cycle, so the delayed-answer banks of ports 0 and 2 would never load; at an
  // offset of 15 columns the lanes wait for mask words, which moves some reads a cycle
  localparam bit [31:0] offset_value = 32'h0000000F;
  localparam bit [31:0] mask_low = 32'h76543210;
  localparam bit [31:0] mask_high = 32'hFEDCBA98;

  task automatic access_registers();
    write_register(passes_address, 32'd0);
    write_register(bias_address, 32'd0);
    for (int ink = 0; ink < lanes; ink++) begin
      write_register(ink_address + 16 * ink, thresholds_value);
      write_register(ink_address + 16 * ink + 4, levels_value);
      write_register(ink_address + 16 * ink + 8, offset_value);
    end
    write_register(mask_address, mask_low);
    write_register(mask_address + 4, mask_high);
    read_register(mask_address, mask_low);
    read_register(mask_address + 4, mask_high);
    read_register(ink_address + 16 * (lanes - 1), thresholds_value);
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
        fail($sformatf("%s open in %0d of %0d idle cycles %s", gate_name(gate), count, to - from + 1, stretch));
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
    int unit;

    for (int gate = 0; gate < gates; gate++) begin
      if (gate_path[gate] == "")
        fail($sformatf("unit gate %0d has no instance in the table", gate));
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
        fail($sformatf("%s enable unknown in %0d cycles", gate_name(gate), count));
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
        unit = gate_unit[gate];
        count = 0;
        for (longint at = first_cycle[p]; at < closing[p]; at++)
          count += open_at(gate, at);
        page_open_cycles[gate][p] = count;
        if (unit < lanes && !open_at(gate, start_cycle))
          fail($sformatf("%s closed at the start of page %0d", gate_name(gate), p));
        if (unit < lanes && !page_inks[p][unit]) begin
          if (count != 1 || !open_at(gate, start_cycle))
            fail($sformatf("%s open in %0d cycles of page %0d, in which the lane is disabled, %0s the page start",
                           gate_name(gate), count, p, open_at(gate, start_cycle) ? "with" : "without"));
        end else if (unit < lanes) begin
          if (count < page_width[p] * page_height[p])
            fail($sformatf("%s open in %0d cycles of page %0d, fewer than its %0d pixels",
                           gate_name(gate), count, p, page_width[p] * page_height[p]));
        end else begin
          opened = first_cycle[p] + (unit == unpacker ? 1 : 2);
          gaps = 0;
          for (longint at = opened; at < closing[p]; at++)
            gaps += !open_at(gate, at);
          if (open_at(gate, opened - 1) || gaps > 0)
            fail($sformatf("%s open in %0d cycles of page %0d, expected in exactly cycles %0d to %0d",
                           gate_name(gate), count, p, opened, closing[p] - 1));
        end
      end
      check_idle(closing[p], window_end, $sformatf("after page %0d", p));
    end
  endfunction

  // every bank gate open exactly in the cycles in which its bank loads, and open at least once
  function automatic void judge_banks();
    string gate_path;
    for (int gate = 0; gate < bank_gates; gate++) begin
      gate_path = {"bank gate ", bank_path[gate]};
      if (bank_path[gate] == "")
        fail($sformatf("bank gate %0d has no instance in the table", gate));
      if (bank_unknown[gate] > 0)
        fail($sformatf("%s or its load unknown in %0d cycles, first in cycle %0d", gate_path, bank_unknown[gate], first_unknown[gate]));
      if (bank_high[gate] > 0)
        fail($sformatf("%s output high before %0d rising edges", gate_path, bank_high[gate]));
      if (bank_extra[gate] > 0)
        fail($sformatf("%s open in %0d cycles without a load, first in cycle %0d", gate_path, bank_extra[gate], first_extra[gate]));
      if (bank_missed[gate] > 0)
        fail($sformatf("%s closed in %0d of %0d cycles with a load, first in cycle %0d",
                       gate_path, bank_missed[gate], bank_loads[gate], first_missed[gate]));
      if (bank_loads[gate] == 0)
        fail($sformatf("%s never sees its bank load, so the pages miss it", gate_path));
      if (bank_open[gate] == 0)
        fail($sformatf("%s never opens", gate_path));
    end
  endfunction

  // one line a unit; where its copies differ, the fewest and the most cycles
  function automatic string span(int fewest, int most);
    return fewest == most ? $sformatf("%0d", fewest) : $sformatf("%0d to %0d", fewest, most);
  endfunction

  function automatic void report_units();
    int copies;
    int figure [6];
    int fewest [6];
    int most [6];
    for (int unit = 0; unit < units; unit++) begin
      copies = 0;
      for (int gate = 0; gate < gates; gate++) begin
        if (gate_unit[gate] != unit)
          continue;
        figure = '{open_cycles[gate], closed_cycles[gate], page_open_cycles[gate][1], page_open_cycles[gate][2],
                   page_open_cycles[gate][3], page_open_cycles[gate][5]};
        for (int k = 0; k < 6; k++) begin
          if (copies == 0 || figure[k] < fewest[k])
            fewest[k] = figure[k];
          if (copies == 0 || figure[k] > most[k])
            most[k] = figure[k];
        end
        copies++;
      end
      $display("%-8s gates: %2d copies, %s cycles open, %s closed; open %s, %s, %s and %s in pages 1, 2, 3 and 5",
               unit_name(unit), copies, span(fewest[0], most[0]), span(fewest[1], most[1]), span(fewest[2], most[2]),
               span(fewest[3], most[3]), span(fewest[4], most[4]), span(fewest[5], most[5]));
    end
  endfunction

  function automatic void report_banks();
    int count;
    int fewest;
    int most;
    longint opened;
    longint closed;
    for (int kind = 0; kind < bank_kinds; kind++) begin
      count = 0;
      fewest = 0;
      most = 0;
      opened = 0;
      closed = 0;
      for (int gate = 0; gate < bank_gates; gate++) begin
        if (bank_kind[gate] != kind)
          continue;
        if (count == 0 || bank_open[gate] < fewest)
          fewest = bank_open[gate];
        if (bank_open[gate] > most)
          most = bank_open[gate];
        count++;
        opened += bank_open[gate];
        closed += bank_cycles[gate] - bank_open[gate] - bank_unknown[gate] - bank_high[gate];
      end
      $display("bank %-23s %3d gates: %6d cycles open, %6d closed, %0d to %0d open a gate",
               kind_label(kind), count, opened, closed, fewest, most);
    end
    $display("bank gates: %0d, at %0d rising edges of clk_core, %0d of them of clk_axi", bank_gates, core_edges, axi_edges);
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
    access_registers();

    for (int p = 1; p <= pages; p++)
      run_page(p);
    watching = 1'b0;
    judge();
    judge_banks();

    report_units();
    for (int p = 1; p <= pages; p++)
      if (page_cut[p])
        $display("page %0d: inks %06b, %0d x %0d pixels, cut by a core reset in cycle %0d after %0d beats out, first beat in cycle %0d",
                 p, page_inks[p], page_width[p], page_height[p], reset_cycle, beats[p], first_cycle[p]);
      else
        $display("page %0d: inks %06b, %0d x %0d pixels%s, %0d beats out, first beat in cycle %0d, last beat out in %0d, every gate closed from %0d",
                 p, page_inks[p], page_width[p], page_height[p], page_stalled[p] ? " with the sink stalling" : "", beats[p],
                 first_cycle[p], last_beat_cycle[p], closing[p]);
    report_banks();
    $display("clock gating check covers %0d gates: %0d unit gate copies and %0d bank gates", gates + bank_gates, gates, bank_gates);
    if (failures == 0) begin
      $display("clock gating check passes");
    end else begin
      $display("clock gating check fails");
      $error("clock gating check fails");
    end
    $finish;
  end

endmodule
