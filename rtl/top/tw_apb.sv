module tw_apb #(
  parameter int LANES = 4
) (
  input  logic        pclk,
  input  logic        p_rst,
  input  logic        g_rst,
  input  logic        scan_en,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  // bits 1:0 are ignored
  // verilator lint_off UNUSEDSIGNAL
  input  logic [7:0]  apb_paddr,
  // verilator lint_on UNUSEDSIGNAL
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,
  output logic        hs_req,
  output logic        hs_ctrl,
  output logic        hs_write,
  output logic [1:0]  hs_select,
  output logic [31:0] hs_wdata,
  input  logic        hs_ack,
  input  logic [31:0] hs_rdata
);

  localparam logic [31:0] ID_VALUE = {24'h545701, 8'(LANES)};

  logic        g_rst_seen;
  logic        end_rst;
  logic        ack_seen;
  logic [1:0]  ctrl;
  logic        ctrl_pending;
  logic        ctrl_clk;
  logic        waiting;
  logic        started;
  logic        setup;
  logic        finish;
  logic [5:0]  offset;
  logic        sel_id;
  logic        sel_ctrl;
  logic        remote;
  logic        local_hit;
  logic        ctrl_write;
  logic        hs_idle;
  logic        start_ctrl;
  logic        start_access;
  logic        answered;
  logic        cut;
  logic        read_load;
  logic [31:0] read_next;
  logic        read_clk;
  logic        payload_clk;

  // the other domain's reset, and the handshake end
  tw_sync u_g_rst_sync (
    .clk      (pclk),
    .rst      (1'b0),
    .async_in (g_rst),
    .sync_out (g_rst_seen)
  );

  assign end_rst = p_rst | g_rst_seen;

  tw_sync u_ack_sync (
    .clk      (pclk),
    .rst      (end_rst),
    .async_in (hs_ack),
    .sync_out (ack_seen)
  );

  // decode
  // a transfer starts in its first cycle with psel outside reset, which is its access phase when
  // the setup phase fell inside a pclk reset, so that such a transfer is served and not hung
  assign setup = apb_psel & ~started & ~p_rst;
  assign finish = apb_psel & apb_penable & apb_pready;
  assign offset = apb_paddr[7:2];
  assign sel_id = offset == 6'd0;
  assign sel_ctrl = offset == 6'd1;
  assign remote = (offset == 6'd2) | (offset == 6'd3) | (offset == 6'd4);
  assign local_hit = sel_id | sel_ctrl;
  assign ctrl_write = finish & apb_pwrite & sel_ctrl;

  // handshake, the ctrl copy first
  assign hs_idle = ~hs_req & ~ack_seen;
  assign start_ctrl = ~end_rst & hs_idle & ctrl_pending;
  assign start_access = ~end_rst & hs_idle & ~ctrl_pending & waiting;
  assign answered = waiting & hs_req & ~hs_ctrl & ack_seen;
  assign cut = waiting & g_rst_seen;

  always_ff @(posedge pclk) begin
    if (end_rst) begin
      hs_req <= 1'b0;
    end else if (hs_req & ack_seen) begin
      hs_req <= 1'b0;
    end else if (start_ctrl | start_access) begin
      hs_req <= 1'b1;
    end
  end

  always_ff @(posedge pclk) begin
    if (end_rst | ctrl_write) begin
      ctrl_pending <= 1'b1;
    end else if (start_ctrl) begin
      ctrl_pending <= 1'b0;
    end
  end

  tw_clock_gate u_payload_gate (
    .clk         (pclk),
    .enable      (start_ctrl | start_access),
    .test_enable (scan_en),
    .gated_clk   (payload_clk)
  );

  always_ff @(posedge payload_clk) begin
    hs_ctrl <= start_ctrl;
    hs_write <= apb_pwrite;
    hs_select <= 2'(offset - 6'd2);
    hs_wdata <= start_ctrl ? {30'd0, ctrl} : apb_pwdata;
  end

  // ctrl
  tw_clock_gate u_ctrl_gate (
    .clk         (pclk),
    .enable      (p_rst | ctrl_write),
    .test_enable (scan_en),
    .gated_clk   (ctrl_clk)
  );

  always_ff @(posedge ctrl_clk) begin
    if (p_rst) begin
      ctrl <= 2'b11;
    end else begin
      ctrl <= apb_pwdata[1:0];
    end
  end

  // access state
  always_ff @(posedge pclk) begin
    if (p_rst | finish) begin
      started <= 1'b0;
    end else if (setup) begin
      started <= 1'b1;
    end
  end

  always_ff @(posedge pclk) begin
    if (p_rst) begin
      waiting <= 1'b0;
      apb_pready <= 1'b0;
      apb_pslverr <= 1'b0;
    end else if (finish) begin
      apb_pready <= 1'b0;
      apb_pslverr <= 1'b0;
    end else if (setup) begin
      apb_pready <= ~remote | g_rst_seen;
      apb_pslverr <= ~local_hit & (~remote | g_rst_seen);
      waiting <= remote & ~g_rst_seen;
    end else if (cut) begin
      waiting <= 1'b0;
      apb_pready <= 1'b1;
      apb_pslverr <= 1'b1;
    end else if (answered) begin
      waiting <= 1'b0;
      apb_pready <= 1'b1;
    end
  end

  // read data, zero outside the last cycle of a read
  assign read_load = p_rst | finish | setup | answered;

  always_comb begin
    read_next = 32'd0;
    if (setup & ~apb_pwrite & sel_id) begin
      read_next = ID_VALUE;
    end else if (setup & ~apb_pwrite & sel_ctrl) begin
      read_next = {30'd0, ctrl};
    end else if (answered & ~cut & ~apb_pwrite & ~p_rst) begin
      read_next = hs_rdata;
    end
  end

  tw_clock_gate u_read_gate (
    .clk         (pclk),
    .enable      (read_load),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk) begin
    apb_prdata <= read_next;
  end

endmodule
