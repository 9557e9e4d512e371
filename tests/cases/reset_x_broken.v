// m_axis_tvalid comes from a register without reset, so it stays unknown after reset
module halftone_engine (
    input  wire         clk_core,
    input  wire         clk_axi,
    input  wire         rst_core_n,
    input  wire         rst_axi_n,
    input  wire [127:0] s_axis_tdata,
    input  wire         s_axis_tvalid,
    output reg          s_axis_tready,
    input  wire         s_axis_tlast,
    input  wire [0:0]   s_axis_tuser,
    output reg  [63:0]  m_axis_tdata,
    output reg          m_axis_tvalid,
    input  wire         m_axis_tready,
    output reg          m_axis_tlast,
    output reg  [2:0]   m_axis_tuser,
    input  wire [11:0]  s_axi_awaddr,
    input  wire         s_axi_awvalid,
    output reg          s_axi_awready,
    input  wire [31:0]  s_axi_wdata,
    input  wire [3:0]   s_axi_wstrb,
    input  wire         s_axi_wvalid,
    output reg          s_axi_wready,
    output reg  [1:0]   s_axi_bresp,
    output reg          s_axi_bvalid,
    input  wire         s_axi_bready,
    input  wire [11:0]  s_axi_araddr,
    input  wire         s_axi_arvalid,
    output reg          s_axi_arready,
    output reg  [31:0]  s_axi_rdata,
    output reg  [1:0]   s_axi_rresp,
    output reg          s_axi_rvalid,
    input  wire         s_axi_rready,
    input  wire         scan_en,
    input  wire         test_mode,
    input  wire [7:0]   scan_in,
    output wire [7:0]   scan_out
);

    assign scan_out = 8'd0;

    always @(posedge clk_core or negedge rst_core_n) begin
        if (!rst_core_n) begin
            s_axis_tready <= 1'b0;
            m_axis_tdata <= 64'd0;
            m_axis_tlast <= 1'b0;
            m_axis_tuser <= 3'd0;
        end else begin
            s_axis_tready <= 1'b1;
        end
    end

    always @(posedge clk_core) begin
        if (s_axis_tvalid && s_axis_tready)
            m_axis_tvalid <= 1'b1;
        else if (m_axis_tvalid && m_axis_tready)
            m_axis_tvalid <= 1'b0;
    end

    always @(posedge clk_axi or negedge rst_axi_n) begin
        if (!rst_axi_n) begin
            s_axi_awready <= 1'b0;
            s_axi_wready <= 1'b0;
            s_axi_bresp <= 2'd0;
            s_axi_bvalid <= 1'b0;
            s_axi_arready <= 1'b0;
            s_axi_rdata <= 32'd0;
            s_axi_rresp <= 2'd0;
            s_axi_rvalid <= 1'b0;
        end else begin
            s_axi_awready <= 1'b1;
            s_axi_wready <= 1'b1;
            s_axi_arready <= 1'b1;
        end
    end

endmodule
