`timescale 1ns/1ps

module tubeworm_tb;

  localparam int PROGRAM_DEPTH = 8192;
  localparam int WAIT_LIMIT = 20000;

  localparam logic [7:0] ITEM_END = 8'h00;
  localparam logic [7:0] ITEM_OP = 8'h01;
  localparam logic [7:0] ITEM_LSU_WRITE = 8'h02;
  localparam logic [7:0] ITEM_LSU_READ = 8'h03;
  localparam logic [7:0] ITEM_WAIT_DONE = 8'h04;
  localparam logic [7:0] ITEM_WAIT_LSU = 8'h05;
  localparam logic [7:0] ITEM_IDLE = 8'h06;
  localparam logic [7:0] ITEM_MARK = 8'h07;
  localparam logic [7:0] ITEM_APB_READ = 8'h08;
  localparam logic [7:0] ITEM_APB_WRITE = 8'h09;
  localparam logic [7:0] ITEM_LSU_READ_ANY = 8'h0A;

  localparam logic [7:0] REG_ID = 8'h00;
  localparam logic [7:0] REG_CTRL = 8'h04;
  localparam logic [7:0] REG_STATUS = 8'h08;
  localparam logic [7:0] REG_OPCOUNT = 8'h0C;
  localparam logic [7:0] REG_ERRCOUNT = 8'h10;
  localparam logic [31:0] ID_VALUE = 32'h5457_0104;

  localparam realtime SAMPLE_LEAD = 0.1;
  localparam realtime FCLK_PERIOD = 1.0;
  localparam realtime PCLK_PERIOD = 10.0;
  localparam realtime WATCHDOG = 150000.0;

  // clocks, resets and sample strobes
  realtime gclk_period = 1.25;
  realtime gclk_slip = 0.0;
  logic gclk = 1'b0;
  logic fclk = 1'b0;
  logic pclk = 1'b0;
  logic gsample = 1'b0;
  logic fsample = 1'b0;
  logic psample = 1'b0;
  logic grst_n = 1'b0;
  logic frst_n = 1'b0;
  logic prst_n = 1'b0;

  // matrix issue and completion
  logic mi_valid = 1'b0;
  wire mi_ready;
  logic [1:0] mi_opcode = 2'd0;
  logic [7:0] mi_tag = 8'd0;
  logic mi_tile = 1'b0;
  logic mi_accumulate = 1'b0;
  logic [10:0] mi_addr = 11'd0;
  logic [6:0] mi_row = 7'd0;
  logic [9:0] mi_count = 10'd0;
  wire mc_valid;
  wire [7:0] mc_tag;
  wire mc_error;

  // LSU
  logic lsu_req_valid = 1'b0;
  wire lsu_req_ready;
  logic lsu_req_write = 1'b0;
  logic [10:0] lsu_req_addr = 11'd0;
  logic [127:0] lsu_req_wdata = 128'd0;
  wire lsu_rsp_valid;
  wire [127:0] lsu_rsp_rdata;

  // APB
  logic apb_psel = 1'b0;
  logic apb_penable = 1'b0;
  logic apb_pwrite = 1'b0;
  logic [7:0] apb_paddr = 8'd0;
  logic [31:0] apb_pwdata = 32'd0;
  wire [31:0] apb_prdata;
  wire apb_pready;
  wire apb_pslverr;

  // pass-through and scan
  wire tfb_in_valid;
  wire [255:0] tfb_in_data;
  wire tfb_out_valid;
  wire [255:0] tfb_out_data;
  logic scan_en = 1'b0;
  logic [21:0] scan_in = 22'd0;
  wire [21:0] scan_out;

  tubeworm_mma dut (
    .gclk(gclk),
    .grst_n(grst_n),
    .fclk(fclk),
    .frst_n(frst_n),
    .pclk(pclk),
    .prst_n(prst_n),
    .mi_valid(mi_valid),
    .mi_ready(mi_ready),
    .mi_opcode(mi_opcode),
    .mi_tag(mi_tag),
    .mi_tile(mi_tile),
    .mi_accumulate(mi_accumulate),
    .mi_addr(mi_addr),
    .mi_row(mi_row),
    .mi_count(mi_count),
    .mc_valid(mc_valid),
    .mc_tag(mc_tag),
    .mc_error(mc_error),
    .lsu_req_valid(lsu_req_valid),
    .lsu_req_ready(lsu_req_ready),
    .lsu_req_write(lsu_req_write),
    .lsu_req_addr(lsu_req_addr),
    .lsu_req_wdata(lsu_req_wdata),
    .lsu_rsp_valid(lsu_rsp_valid),
    .lsu_rsp_rdata(lsu_rsp_rdata),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_paddr(apb_paddr),
    .apb_pwdata(apb_pwdata),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .tfb_in_valid(tfb_in_valid),
    .tfb_in_data(tfb_in_data),
    .tfb_out_valid(tfb_out_valid),
    .tfb_out_data(tfb_out_data),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // pass-through stimulus and checker
  int tfb_density = 20;
  bit tfb_force = 1'b0;
  bit tfb_hold = 1'b0;
  int tfb_errors;
  int tfb_transfers;

  tubeworm_tb_tfb tfb (
    .fclk(fclk),
    .fsample(fsample),
    .frst_n(frst_n),
    .density(tfb_density),
    .force_valid(tfb_force),
    .hold_data(tfb_hold),
    .tfb_in_valid(tfb_in_valid),
    .tfb_in_data(tfb_in_data),
    .tfb_out_valid(tfb_out_valid),
    .tfb_out_data(tfb_out_data),
    .errors(tfb_errors),
    .transfers(tfb_transfers)
  );

  // outputs are sampled SAMPLE_LEAD before each rising edge and inputs change on the
  // falling edge. A handshake seen at a sample point is taken at the next edge.
  initial begin
    real period_argument;
    realtime slip;
    if ($value$plusargs("period_ns=%f", period_argument))
      gclk_period = period_argument;
    #0.37;
    forever begin
      gclk = 1'b1;
      #(gclk_period / 2.0);
      gclk = 1'b0;
      slip = gclk_slip;
      gclk_slip = 0.0;
      #(gclk_period / 2.0 - SAMPLE_LEAD + slip);
      gsample = 1'b1;
      #(SAMPLE_LEAD);
      gsample = 1'b0;
    end
  end

  initial begin
    #0.13;
    forever begin
      fclk = 1'b1;
      #(FCLK_PERIOD / 2.0);
      fclk = 1'b0;
      #(FCLK_PERIOD / 2.0 - SAMPLE_LEAD);
      fsample = 1'b1;
      #(SAMPLE_LEAD);
      fsample = 1'b0;
    end
  end

  initial begin
    #2.9;
    forever begin
      pclk = 1'b1;
      #(PCLK_PERIOD / 2.0);
      pclk = 1'b0;
      #(PCLK_PERIOD / 2.0 - SAMPLE_LEAD);
      psample = 1'b1;
      #(SAMPLE_LEAD);
      psample = 1'b0;
    end
  end

  // verdict
  int errors = 0;

  function automatic void fail(input string what);
    errors = errors + 1;
    $display("BENCH FAIL %s (%0.3f ns)", what, $realtime);
    if (errors >= 12) begin
      $display("BENCH FAIL stopped after %0d mismatches", errors);
      $finish;
    end
  endfunction

  initial begin
    #(WATCHDOG);
    $display("BENCH FAIL watchdog: the run did not end within %0.0f ns", WATCHDOG);
    $finish;
  end

  // operations and LSU requests
  typedef struct {
    logic [1:0] opcode;
    logic [7:0] tag;
    logic tile;
    logic accumulate;
    logic [10:0] addr;
    logic [6:0] row;
    logic [9:0] count;
    bit error;
    int index;
  } op_t;

  typedef struct {
    bit write;
    logic [10:0] addr;
    logic [127:0] data;
    bit check;
    longint accepted;
  } request_t;

  op_t issue_queue[$];
  op_t pending_ops[$];
  request_t lsu_queue[$];
  request_t lsu_pending[$];

  function automatic string direction(input bit write);
    if (write)
      return "write";
    return "read";
  endfunction

  function automatic string describe(input op_t op);
    string name;
    case (op.opcode)
      2'd0: name = "LOADA";
      2'd1: name = "MMA";
      2'd2: name = "STORED";
      default: name = "opcode 3";
    endcase
    return $sformatf("%s tag %02h tile %0d acc %0d addr %0d row %0d count %0d", name, op.tag, op.tile,
                     op.accumulate, op.addr, op.row, op.count);
  endfunction

  // gclk-side state of the bench
  longint gcycle = 0;
  bit g_check = 1'b0;
  bit g_quiet = 1'b0;
  longint quiet_from = 0;
  longint quiet_until = -1;
  bit no_completion = 1'b0;
  bit ready_check = 1'b0;
  bit issue_blocked = 1'b0;
  bit lsu_blocked = 1'b0;
  bit idle_junk = 1'b1;
  int program_pushed = 0;
  int program_done = 0;
  int bench_tag = 128;
  logic [31:0] opcount_model = 32'd0;
  logic [31:0] errcount_model = 32'd0;
  longint ops_idle_run = 0;
  longint lsu_idle_run = 0;
  longint last_idle_cycle = 0;
  longint last_busy_cycle = 0;
  int mma_completions = 0;
  longint mma_first_cycle = 0;
  longint mma_last_cycle = 0;
  longint mma_macs_after_first = 0;

  function automatic void judge_completion();
    op_t op;
    if (mc_valid === 1'b1) begin
      if (no_completion) begin
        fail($sformatf("completion with tag %02h while none may come", mc_tag));
      end else if (pending_ops.size() == 0) begin
        fail($sformatf("completion with tag %02h and no operation outstanding", mc_tag));
      end else begin
        op = pending_ops.pop_front();
        if (mc_tag !== op.tag || mc_error !== op.error)
          fail($sformatf("completion tag %02h error %b, expected tag %02h error %b for %s", mc_tag, mc_error,
                         op.tag, op.error, describe(op)));
        opcount_model = opcount_model + 32'd1;
        if (op.error)
          errcount_model = errcount_model + 32'd1;
        if (op.index >= 0)
          program_done = op.index + 1;
        if (op.opcode == 2'd1 && !op.error) begin
          if (mma_completions == 0)
            mma_first_cycle = gcycle;
          else
            mma_macs_after_first = mma_macs_after_first + 1024 * longint'(op.count);
          mma_last_cycle = gcycle;
          mma_completions = mma_completions + 1;
        end
      end
    end else if (mc_valid !== 1'b0 || mc_tag !== 8'h00 || mc_error !== 1'b0) begin
      fail($sformatf("mc_tag %02h mc_error %b with mc_valid %b; both must be 0 between completions", mc_tag,
                     mc_error, mc_valid));
    end
  endfunction

  function automatic void judge_response();
    request_t request;
    if (lsu_rsp_valid === 1'b1) begin
      if (lsu_pending.size() == 0) begin
        fail("LSU response with no request outstanding");
      end else begin
        request = lsu_pending.pop_front();
        // a request taken at the edge after sample A may respond at the earliest in sample A + 4
        if (gcycle < request.accepted + 4)
          fail($sformatf("LSU response %0d cycles after acceptance of the %s of word %0d; at least three are required",
                         gcycle - request.accepted - 1, direction(request.write), request.addr));
        if (request.write) begin
          if (lsu_rsp_rdata !== 128'd0)
            fail($sformatf("lsu_rsp_rdata %032h in the response to a write of word %0d", lsu_rsp_rdata, request.addr));
        end else if (request.check && lsu_rsp_rdata !== request.data) begin
          fail($sformatf("LSU read of word %0d gave %032h, expected %032h", request.addr, lsu_rsp_rdata, request.data));
        end
      end
    end else if (lsu_rsp_valid !== 1'b0 || lsu_rsp_rdata !== 128'd0) begin
      fail($sformatf("lsu_rsp_rdata %032h with lsu_rsp_valid %b", lsu_rsp_rdata, lsu_rsp_valid));
    end
  endfunction

  function automatic void judge_readies();
    if (g_quiet || (gcycle >= quiet_from && gcycle <= quiet_until)) begin
      if (mi_ready !== 1'b0 || lsu_req_ready !== 1'b0 || mc_valid !== 1'b0 || lsu_rsp_valid !== 1'b0)
        fail($sformatf("mi_ready %b lsu_req_ready %b mc_valid %b lsu_rsp_valid %b while the gclk domain is in reset",
                       mi_ready, lsu_req_ready, mc_valid, lsu_rsp_valid));
    end
    if (issue_blocked && mi_ready !== 1'b0)
      fail("mi_ready is 1 while CTRL.ISSUE_EN is 0");
    if (lsu_blocked && lsu_req_ready !== 1'b0)
      fail("lsu_req_ready is 1 while CTRL.LSU_EN is 0");
    if (ready_check && ops_idle_run > 8 && mi_ready !== 1'b1)
      fail("mi_ready is 0 with no operation outstanding");
    if (ready_check && lsu_idle_run > 8 && lsu_req_ready !== 1'b1)
      fail("lsu_req_ready is 0 with no LSU request outstanding");
  endfunction

  function automatic void take_offers();
    op_t op;
    request_t request;
    if (mi_valid === 1'b1 && mi_ready === 1'b1) begin
      if (issue_queue.size() == 0) begin
        fail("bench: an operation was offered with nothing to offer");
      end else begin
        op = issue_queue.pop_front();
        pending_ops.push_back(op);
      end
    end
    if (lsu_req_valid === 1'b1 && lsu_req_ready === 1'b1) begin
      if (lsu_queue.size() == 0) begin
        fail("bench: an LSU request was offered with nothing to offer");
      end else begin
        request = lsu_queue.pop_front();
        request.accepted = gcycle;
        lsu_pending.push_back(request);
      end
    end
  endfunction

  always @(posedge gsample) begin
    gcycle = gcycle + 1;
    if (g_check) begin
      judge_completion();
      judge_response();
      judge_readies();
    end
    ops_idle_run = pending_ops.size() == 0 ? ops_idle_run + 1 : 0;
    lsu_idle_run = lsu_pending.size() == 0 ? lsu_idle_run + 1 : 0;
    if (pending_ops.size() == 0)
      last_idle_cycle = gcycle;
    else
      last_busy_cycle = gcycle;
    take_offers();
  end

  // drive the head of each queue, with noise in unused fields outside the workload
  always @(negedge gclk) begin
    if (issue_queue.size() != 0) begin
      mi_valid = 1'b1;
      mi_opcode = issue_queue[0].opcode;
      mi_tag = issue_queue[0].tag;
      mi_tile = issue_queue[0].tile;
      mi_accumulate = issue_queue[0].accumulate;
      mi_addr = issue_queue[0].addr;
      mi_row = issue_queue[0].row;
      mi_count = issue_queue[0].count;
    end else begin
      mi_valid = 1'b0;
      if (idle_junk) begin
        {mi_opcode, mi_tag, mi_tile, mi_accumulate} = 12'($urandom());
        {mi_addr, mi_row, mi_count} = 28'($urandom());
      end
    end

    if (lsu_queue.size() != 0) begin
      lsu_req_valid = 1'b1;
      lsu_req_write = lsu_queue[0].write;
      lsu_req_addr = lsu_queue[0].addr;
      if (lsu_queue[0].write)
        lsu_req_wdata = lsu_queue[0].data;
      else if (idle_junk)
        lsu_req_wdata = {$urandom(), $urandom(), $urandom(), $urandom()};
    end else begin
      lsu_req_valid = 1'b0;
      if (idle_junk) begin
        lsu_req_write = 1'($urandom());
        lsu_req_addr = 11'($urandom());
        lsu_req_wdata = {$urandom(), $urandom(), $urandom(), $urandom()};
      end
    end
  end

  task automatic push_op(input logic [1:0] opcode, input logic [7:0] tag, input logic tile,
                         input logic accumulate, input logic [10:0] addr, input logic [6:0] row,
                         input logic [9:0] count, input bit error, input int index);
    op_t op;
    op.opcode = opcode;
    op.tag = tag;
    op.tile = tile;
    op.accumulate = accumulate;
    op.addr = addr;
    op.row = row;
    op.count = count;
    op.error = error;
    op.index = index;
    issue_queue.push_back(op);
  endtask

  task automatic push_bench_op(input logic [1:0] opcode, input logic tile, input logic accumulate,
                               input logic [10:0] addr, input logic [6:0] row, input logic [9:0] count,
                               input bit error);
    push_op(opcode, 8'(bench_tag), tile, accumulate, addr, row, count, error, -1);
    bench_tag = bench_tag + 1;
  endtask

  task automatic push_lsu(input bit write, input logic [10:0] addr, input logic [127:0] data, input bit check);
    request_t request;
    request.write = write;
    request.addr = addr;
    request.data = data;
    request.check = check;
    request.accepted = 0;
    lsu_queue.push_back(request);
  endtask

  task automatic flush_gclk_side();
    issue_queue.delete();
    pending_ops.delete();
    lsu_queue.delete();
    lsu_pending.delete();
    mi_valid = 1'b0;
    lsu_req_valid = 1'b0;
    program_done = program_pushed;
    opcount_model = 32'd0;
    errcount_model = 32'd0;
  endtask

  // waits
  task automatic wait_program_done(input int count);
    int cycles = 0;
    while (program_done < count) begin
      @(posedge gsample);
      cycles = cycles + 1;
      if (cycles > WAIT_LIMIT) begin
        fail($sformatf("program operation %0d did not complete; %0d accepted operations outstanding", count - 1,
                       pending_ops.size()));
        return;
      end
    end
  endtask

  task automatic wait_ops_idle();
    int cycles = 0;
    while (issue_queue.size() != 0 || pending_ops.size() != 0) begin
      @(posedge gsample);
      cycles = cycles + 1;
      if (cycles > WAIT_LIMIT) begin
        fail($sformatf("%0d operations not accepted and %0d not completed", issue_queue.size(), pending_ops.size()));
        return;
      end
    end
  endtask

  task automatic wait_lsu_idle();
    int cycles = 0;
    while (lsu_queue.size() != 0 || lsu_pending.size() != 0) begin
      @(posedge gsample);
      cycles = cycles + 1;
      if (cycles > WAIT_LIMIT) begin
        fail($sformatf("%0d LSU requests not accepted and %0d without response", lsu_queue.size(), lsu_pending.size()));
        return;
      end
    end
  endtask

  task automatic wait_ready_level(input bit lsu, input bit level, input int limit, input string what);
    int cycles = 0;
    string name;
    if (lsu)
      name = "lsu_req_ready";
    else
      name = "mi_ready";
    while ((lsu ? lsu_req_ready : mi_ready) !== level) begin
      @(posedge gsample);
      cycles = cycles + 1;
      if (cycles > limit) begin
        fail($sformatf("%s: %s stayed %b for %0d cycles", what, name, !level, limit));
        return;
      end
    end
  endtask

  task automatic wait_readies(input int limit, input string what);
    int cycles = 0;
    while (mi_ready !== 1'b1 || lsu_req_ready !== 1'b1) begin
      @(posedge gsample);
      cycles = cycles + 1;
      if (cycles > limit) begin
        fail($sformatf("%s: mi_ready %b and lsu_req_ready %b after %0d cycles", what, mi_ready, lsu_req_ready, limit));
        return;
      end
    end
  endtask

  // APB
  bit p_check = 1'b0;

  always @(posedge psample) begin
    if (p_check && !(apb_psel && apb_penable && !apb_pwrite && apb_pready === 1'b1) && apb_prdata !== 32'd0)
      fail($sformatf("apb_prdata %08h outside the last cycle of a read", apb_prdata));
  end

  task automatic apb_access(input bit write, input logic [7:0] addr, input logic [31:0] wdata,
                            output logic [31:0] rdata, output logic error, output int waits);
    @(negedge pclk);
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = addr;
    apb_pwdata = write ? wdata : (idle_junk ? $urandom() : apb_pwdata);
    @(negedge pclk);
    apb_penable = 1'b1;
    waits = 0;
    forever begin
      @(posedge psample);
      if (apb_pready === 1'b1)
        break;
      waits = waits + 1;
      if (waits > 400) begin
        fail($sformatf("APB %s of offset %02h not complete after %0d cycles", direction(write), addr, waits));
        break;
      end
    end
    rdata = apb_prdata;
    error = apb_pslverr;
    @(negedge pclk);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    if (idle_junk) begin
      apb_pwrite = 1'($urandom());
      apb_paddr = 8'($urandom());
      apb_pwdata = $urandom();
    end
  endtask

  // first_cycle asks for completion in the first access cycle, and check_error 0 leaves pslverr unjudged
  task automatic apb_check(input bit write, input logic [7:0] addr, input logic [31:0] wdata,
                           input logic [31:0] expected, input bit check_data, input bit expect_error,
                           input bit check_error, input bit first_cycle, input string what);
    logic [31:0] data;
    logic error;
    int waits;
    apb_access(write, addr, wdata, data, error, waits);
    if (check_error && error !== expect_error)
      fail($sformatf("%s: APB %s of offset %02h ended with pslverr %b, expected %b", what, direction(write),
                     addr, error, expect_error));
    if (!write && check_data && data !== expected)
      fail($sformatf("%s: APB read of offset %02h gave %08h, expected %08h", what, addr, data, expected));
    if (first_cycle && waits != 0)
      fail($sformatf("%s: APB access to offset %02h took %0d wait cycles, expected none", what, addr, waits));
  endtask

  task automatic apb_read(input logic [7:0] addr, input logic [31:0] expected, input string what);
    apb_check(1'b0, addr, 32'd0, expected, 1'b1, 1'b0, 1'b1, addr[7:3] == 5'd0, what);
  endtask

  task automatic apb_write(input logic [7:0] addr, input logic [31:0] value, input string what);
    apb_check(1'b1, addr, value, 32'd0, 1'b0, 1'b0, 1'b1, addr[7:3] == 5'd0, what);
  endtask

  task automatic poll_status(input logic [31:0] expected, input string what);
    logic [31:0] data;
    logic error;
    int waits;
    for (int attempt = 0; attempt < 30; attempt++) begin
      apb_access(1'b0, REG_STATUS, 32'd0, data, error, waits);
      if (error === 1'b0 && data === expected)
        return;
    end
    fail($sformatf("%s: STATUS %08h (pslverr %b), expected %08h", what, data, error, expected));
  endtask

  // under traffic, busy and the queue count are judged only where the bench knows them
  task automatic judge_status(input logic [31:0] data, input longint start_cycle, input string what);
    if (data[31:10] !== 22'd0 || data[7] !== 1'b0 || data[3:1] !== 3'd0)
      fail($sformatf("%s: STATUS %08h has reserved bits set", what, data));
    if (data[9:8] !== 2'b11)
      fail($sformatf("%s: STATUS %08h, ISSUE_EN and LSU_EN copies should be 1", what, data));
    if (data[6:4] > 3'd4)
      fail($sformatf("%s: STATUS %08h counts more than four queued operations", what, data));
    if (data[6:4] !== 3'd0 && data[0] !== 1'b1)
      fail($sformatf("%s: STATUS %08h counts queued operations but is not busy", what, data));
    if (last_idle_cycle < start_cycle - 4 && data[0] !== 1'b1)
      fail($sformatf("%s: STATUS %08h not busy with operations outstanding throughout", what, data));
    if (last_busy_cycle < start_cycle - 4 && (data[0] !== 1'b0 || data[6:4] !== 3'd0))
      fail($sformatf("%s: STATUS %08h busy with nothing outstanding", what, data));
  endtask

  task automatic read_status_under_traffic(input string what);
    logic [31:0] data;
    logic error;
    int waits;
    longint start_cycle;
    start_cycle = gcycle;
    apb_access(1'b0, REG_STATUS, 32'd0, data, error, waits);
    if (error !== 1'b0)
      fail($sformatf("%s: STATUS read ended with pslverr", what));
    else
      judge_status(data, start_cycle, what);
  endtask

  task automatic read_opcount_under_traffic(input string what);
    logic [31:0] data;
    logic error;
    int waits;
    logic [31:0] low;
    low = opcount_model;
    apb_access(1'b0, REG_OPCOUNT, 32'd0, data, error, waits);
    if (error !== 1'b0 || data < low || data > opcount_model)
      fail($sformatf("%s: OPCOUNT %0d (pslverr %b), expected %0d to %0d", what, data, error, low, opcount_model));
  endtask

  // program interpreter
  logic [175:0] program_items [0:PROGRAM_DEPTH-1];
  int pc = 0;

  task automatic run_program(output int mark);
    logic [175:0] item;
    logic [7:0] kind;
    logic [31:0] arg;
    logic [127:0] data;
    forever begin
      if (pc >= PROGRAM_DEPTH) begin
        fail("the program has no end item");
        mark = -1;
        return;
      end
      item = program_items[pc];
      pc = pc + 1;
      kind = item[175:168];
      arg = item[159:128];
      data = item[127:0];
      case (kind)
        ITEM_END: begin
          mark = -1;
          return;
        end
        ITEM_OP: begin
          push_op(arg[31:30], item[167:160], arg[29], arg[28], arg[27:17], arg[16:10], arg[9:0], data[0],
                  program_pushed);
          program_pushed = program_pushed + 1;
        end
        ITEM_LSU_WRITE: push_lsu(1'b1, arg[10:0], data, 1'b1);
        ITEM_LSU_READ: push_lsu(1'b0, arg[10:0], data, 1'b1);
        ITEM_LSU_READ_ANY: push_lsu(1'b0, arg[10:0], 128'd0, 1'b0);
        ITEM_WAIT_DONE: wait_program_done(int'(arg));
        ITEM_WAIT_LSU: wait_lsu_idle();
        ITEM_IDLE: repeat (int'(arg)) @(posedge gsample);
        ITEM_MARK: begin
          mark = int'(arg);
          return;
        end
        ITEM_APB_READ: apb_check(1'b0, arg[7:0], 32'd0, data[31:0], !data[33], data[32], 1'b1,
                                 arg[7:3] == 5'd0, $sformatf("program item %0d", pc - 1));
        ITEM_APB_WRITE: begin
          apb_check(1'b1, arg[7:0], data[31:0], 32'd0, 1'b0, data[32], 1'b1, arg[7:3] == 5'd0,
                    $sformatf("program item %0d", pc - 1));
          if (arg[7:2] == REG_ERRCOUNT[7:2] && !data[32])
            errcount_model = data[31:0];
        end
        default: begin
          fail($sformatf("program item %0d has unknown kind %02h", pc - 1, kind));
          mark = -1;
          return;
        end
      endcase
    end
  endtask

  task automatic expect_mark(input int mark, input int expected);
    if (mark != expected)
      fail($sformatf("the program stopped at mark %0d, expected %0d", mark, expected));
  endtask

  task automatic run_to_end();
    int mark;
    run_program(mark);
    expect_mark(mark, -1);
  endtask

  // resets
  task automatic initial_reset();
    repeat (12) @(posedge gsample);
    g_check = 1'b1;
    g_quiet = 1'b1;
    repeat (4) @(posedge psample);
    p_check = 1'b1;
    @(negedge pclk);
    prst_n = 1'b1;
    @(negedge fclk);
    frst_n = 1'b1;
    repeat (8) @(posedge gsample);
    @(negedge gclk);
    grst_n = 1'b1;
    g_quiet = 1'b0;
    quiet_from = gcycle + 1;
    quiet_until = gcycle + 32;
    wait_readies(2000, "after the first reset");
    ready_check = 1'b1;
  endtask

  // workload
  bit background_stop = 1'b0;
  int backgrounds_done = 0;

  task automatic apb_background();
    int step = 0;
    logic [31:0] value;
    while (!background_stop) begin
      case (step % 8)
        0: apb_read(REG_ID, ID_VALUE, "ID under traffic");
        1: apb_read(REG_CTRL, 32'h3, "CTRL under traffic");
        2: apb_write(REG_CTRL, step % 16 < 8 ? 32'hFFFF_FFFF : 32'h0000_0003, "CTRL write under traffic");
        3: read_status_under_traffic("STATUS under traffic");
        4: read_opcount_under_traffic("OPCOUNT under traffic");
        5: begin
          value = step % 16 < 8 ? 32'hA5A5_A5A5 : 32'h5A5A_5A5A;
          apb_write(REG_ERRCOUNT, value, "ERRCOUNT write under traffic");
          errcount_model = value;
        end
        6: apb_read(REG_ERRCOUNT, errcount_model, "ERRCOUNT under traffic");
        default: apb_check(1'b0, 8'h40 + 8'(4 * (step % 29)), 32'd0, 32'd0, 1'b1, 1'b1, 1'b1, 1'b0,
                           "unmapped offset under traffic");
      endcase
      step = step + 1;
    end
    backgrounds_done = backgrounds_done + 1;
  endtask

  // scan_in toggles for activity only, with scan_en held at 0
  task automatic scan_background();
    while (!background_stop) begin
      @(negedge pclk);
      scan_in = 22'($urandom());
    end
    scan_in = 22'd0;
    backgrounds_done = backgrounds_done + 1;
  endtask

  task automatic test_workload();
    int mark;
    real rate;
    idle_junk = 1'b0;
    tfb_hold = 1'b1;
    tfb_density = 50;
    run_program(mark);
    expect_mark(mark, 1);

    background_stop = 1'b0;
    fork
      apb_background();
      scan_background();
    join_none
    run_program(mark);
    expect_mark(mark, 2);
    background_stop = 1'b1;
    wait (backgrounds_done == 2);

    // the figure covers the stream alone
    if (mma_completions < 2) begin
      fail("fewer than two MMA completions, no throughput figure");
    end else begin
      rate = real'(mma_macs_after_first) / real'(mma_last_cycle - mma_first_cycle);
      $display("FIGURE macs_per_cycle %0.2f", rate);
      $display("INFO %0d MMAs, last completion %0d cycles after the first", mma_completions,
               mma_last_cycle - mma_first_cycle);
      if (rate < 32.0)
        fail($sformatf("%0.2f MACs per cycle, 32 required", rate));
    end

    // marks from 100 on ask for a gclk reset that many cycles, less 100, after the last issue
    forever begin
      run_program(mark);
      if (mark < 100)
        break;
      reset_after_issue(mark - 100);
    end
    expect_mark(mark, -1);
  endtask

  task automatic reset_after_issue(input int delay);
    int dropped;
    while (issue_queue.size() != 0)
      @(posedge gsample);
    repeat (delay) @(posedge gsample);
    ready_check = 1'b0;
    @(negedge gclk);
    grst_n = 1'b0;

    // completions may still come while grst_n passes the synchronizer
    repeat (6) @(posedge gsample);
    @(negedge gclk);
    dropped = pending_ops.size();
    if (lsu_queue.size() != 0 || lsu_pending.size() != 0)
      fail("bench: LSU requests outstanding at a workload gclk reset");
    flush_gclk_side();
    g_quiet = 1'b1;
    repeat (4) @(posedge gsample);
    @(negedge gclk);
    grst_n = 1'b1;
    g_quiet = 1'b0;
    quiet_from = gcycle + 1;
    quiet_until = gcycle + 32;
    wait_readies(2000, "after a gclk reset in the workload");
    ready_check = 1'b1;
    $display("INFO gclk reset %0d cycles after the last issue dropped %0d operations", delay, dropped);
  endtask

  // rejected operations, with STATUS read under a sparse stream of them
  int status_reads = 0;

  task automatic status_background();
    while (!background_stop) begin
      read_status_under_traffic("STATUS under a stream of short operations");
      status_reads = status_reads + 1;
    end
    backgrounds_done = backgrounds_done + 1;
  endtask

  task automatic test_errors();
    int mark;
    run_program(mark);
    expect_mark(mark, 1);
    background_stop = 1'b0;
    backgrounds_done = 0;
    fork
      status_background();
    join_none
    run_program(mark);
    expect_mark(mark, 2);
    background_stop = 1'b1;
    wait (backgrounds_done == 1);
    $display("INFO %0d STATUS reads under the stream", status_reads);
    if (status_reads < 20)
      fail($sformatf("only %0d STATUS reads under the stream", status_reads));
    run_to_end();
  endtask

  // gclk reset
  task automatic test_greset();
    int mark;
    int full_run;
    int dropped_ops;
    int dropped_requests;
    logic [31:0] data;
    logic error;
    int waits;
    bit saw_error;
    bit served;

    run_program(mark);
    expect_mark(mark, 10);

    // queue full behind the long MMA, LSU reads streaming
    full_run = 0;
    for (int cycle = 0; cycle < 400 && full_run < 4; cycle++) begin
      @(posedge gsample);
      full_run = issue_queue.size() != 0 && mi_ready === 1'b0 ? full_run + 1 : 0;
    end
    if (full_run < 4)
      fail("the issue queue never filled behind the long MMA");
    if (lsu_queue.size() == 0)
      fail("bench: the LSU stream ended before the reset");
    ready_check = 1'b0;
    no_completion = 1'b1;
    @(negedge gclk);
    grst_n = 1'b0;

    // responses may still come while grst_n passes the synchronizer
    repeat (6) @(posedge gsample);
    @(negedge gclk);
    dropped_ops = pending_ops.size();
    dropped_requests = lsu_pending.size();
    flush_gclk_side();
    g_quiet = 1'b1;
    $display("INFO gclk reset dropped %0d accepted operations and %0d accepted LSU requests", dropped_ops,
             dropped_requests);
    if (dropped_ops < 2)
      fail($sformatf("only %0d operations were outstanding at the gclk reset", dropped_ops));
    if (dropped_requests < 1)
      fail("no LSU request was buffered at the gclk reset");
    repeat (10) @(posedge gsample);
    @(negedge gclk);
    grst_n = 1'b1;
    g_quiet = 1'b0;
    no_completion = 1'b0;
    quiet_from = gcycle + 1;
    quiet_until = gcycle + 32;

    // the next operation is offered from here on and must be taken in the first cycle mi_ready is 1
    fork
      begin
        wait_readies(4000, "after the gclk reset");
        ready_check = 1'b1;
      end
    join_none
    run_program(mark);
    expect_mark(mark, 20);

    // short pulse with CTRL at a value other than its reset value
    ready_check = 1'b0;
    apb_write(REG_CTRL, 32'h1, "CTRL write before the short reset");
    poll_status(32'h0000_0100, "STATUS before the short reset");
    wait_ready_level(1'b1, 1'b0, 200, "LSU_EN cleared");
    lsu_blocked = 1'b1;
    @(negedge gclk);
    grst_n = 1'b0;
    repeat (4) @(negedge gclk);
    grst_n = 1'b1;
    quiet_from = gcycle + 3;
    quiet_until = gcycle + 32;
    flush_gclk_side();

    saw_error = 1'b0;
    served = 1'b0;
    for (int attempt = 0; attempt < 60 && !served; attempt++) begin
      apb_access(1'b0, REG_STATUS, 32'd0, data, error, waits);
      if (error === 1'b1) begin
        saw_error = 1'b1;
      end else begin
        served = 1'b1;
        if (!saw_error)
          fail("the first STATUS read after a short gclk reset did not end with pslverr");
        if (data !== 32'h0000_0100)
          fail($sformatf("STATUS %08h after the short gclk reset, expected 00000100 (gclk copy equal to CTRL = 1)", data));
      end
    end
    if (!served)
      fail("STATUS reads kept ending with pslverr after the short gclk reset");
    wait_ready_level(1'b0, 1'b1, 2000, "after the short gclk reset");
    repeat (100) @(posedge gsample);
    lsu_blocked = 1'b0;
    apb_write(REG_CTRL, 32'h3, "CTRL restored");
    wait_readies(400, "CTRL restored");
    ready_check = 1'b1;
    apb_read(REG_OPCOUNT, 32'd0, "OPCOUNT after the short gclk reset");
    run_to_end();
  endtask

  // APB registers and the resets of one domain
  task automatic test_apb();
    int mark;
    logic [31:0] data;
    logic error;
    int waits;
    logic [7:0] offset;
    logic [31:0] opcount_at_reset;
    bit served;

    run_program(mark);
    expect_mark(mark, 1);

    // reset values, and address bits 1:0 ignored
    apb_read(REG_ID, ID_VALUE, "ID reset value");
    apb_read(REG_CTRL, 32'h3, "CTRL reset value");
    apb_read(REG_STATUS, 32'h300, "STATUS after the first copy");
    apb_read(REG_OPCOUNT, 32'd0, "OPCOUNT reset value");
    apb_read(REG_ERRCOUNT, 32'd0, "ERRCOUNT reset value");
    for (int low = 1; low < 4; low++) begin
      apb_read(REG_ID | 8'(low), ID_VALUE, "ID with address bits 1:0 set");
      apb_read(REG_CTRL | 8'(low), 32'h3, "CTRL with address bits 1:0 set");
      apb_read(REG_STATUS | 8'(low), 32'h300, "STATUS with address bits 1:0 set");
      apb_read(REG_OPCOUNT | 8'(low), 32'd0, "OPCOUNT with address bits 1:0 set");
      apb_read(REG_ERRCOUNT | 8'(low), 32'd0, "ERRCOUNT with address bits 1:0 set");
    end

    // unmapped offsets
    for (int word = 5; word < 64; word++) begin
      offset = 8'(4 * word + word % 4);
      apb_check(1'b0, offset, 32'd0, 32'd0, 1'b1, 1'b1, 1'b1, 1'b0, "unmapped read");
      apb_check(1'b1, offset, $urandom(), 32'd0, 1'b0, 1'b1, 1'b1, 1'b0, "unmapped write");
    end
    apb_read(REG_CTRL, 32'h3, "CTRL after unmapped writes");
    apb_read(REG_ERRCOUNT, 32'd0, "ERRCOUNT after unmapped writes");
    apb_read(REG_OPCOUNT, 32'd0, "OPCOUNT after unmapped writes");

    // read-only registers keep their values
    apb_check(1'b1, REG_ID, 32'h0, 32'd0, 1'b0, 1'b0, 1'b0, 1'b0, "ID write");
    apb_check(1'b1, REG_OPCOUNT, 32'h0000_1234, 32'd0, 1'b0, 1'b0, 1'b0, 1'b0, "OPCOUNT write");
    apb_check(1'b1, REG_STATUS, 32'hFFFF_FFFF, 32'd0, 1'b0, 1'b0, 1'b0, 1'b0, "STATUS write");
    apb_read(REG_ID, ID_VALUE, "ID after a write");
    apb_read(REG_OPCOUNT, 32'd0, "OPCOUNT after a write");
    apb_read(REG_STATUS, 32'h300, "STATUS after a write");

    // CTRL holds two bits, and each gates one ready
    apb_write(REG_CTRL, 32'hFFFF_FFFF, "CTRL all ones");
    apb_read(REG_CTRL, 32'h3, "CTRL other bits");
    ready_check = 1'b0;
    apb_write(REG_CTRL, 32'hFFFF_FFFC, "CTRL both enables 0");
    apb_read(REG_CTRL, 32'h0, "CTRL both enables 0");
    wait_ready_level(1'b0, 1'b0, 200, "ISSUE_EN cleared");
    wait_ready_level(1'b1, 1'b0, 200, "LSU_EN cleared");
    issue_blocked = 1'b1;
    lsu_blocked = 1'b1;
    push_bench_op(2'd3, 1'b0, 1'b0, 11'd0, 7'd0, 10'd1, 1'b1);
    push_lsu(1'b0, 11'd5, 128'd0, 1'b0);
    poll_status(32'h0000_0000, "STATUS with both enables 0");
    repeat (100) @(posedge gsample);

    issue_blocked = 1'b0;
    apb_write(REG_CTRL, 32'h1, "CTRL ISSUE_EN alone");
    wait_ops_idle();
    poll_status(32'h0000_0100, "STATUS with ISSUE_EN alone");
    repeat (50) @(posedge gsample);

    lsu_blocked = 1'b0;
    apb_write(REG_CTRL, 32'h2, "CTRL LSU_EN alone");
    wait_ready_level(1'b0, 1'b0, 200, "ISSUE_EN cleared again");
    issue_blocked = 1'b1;
    wait_lsu_idle();
    push_bench_op(2'd3, 1'b1, 1'b1, 11'h7FF, 7'h7F, 10'h3FF, 1'b1);
    poll_status(32'h0000_0200, "STATUS with LSU_EN alone");
    repeat (100) @(posedge gsample);

    issue_blocked = 1'b0;
    apb_write(REG_CTRL, 32'h3, "CTRL both enables 1");
    wait_ops_idle();
    poll_status(32'h0000_0300, "STATUS with both enables 1");
    wait_readies(200, "both enables 1");
    ready_check = 1'b1;

    // ERRCOUNT loads a written value, both counters count completions
    apb_write(REG_ERRCOUNT, 32'h1234_5678, "ERRCOUNT write");
    errcount_model = 32'h1234_5678;
    apb_read(REG_ERRCOUNT, errcount_model, "ERRCOUNT after a write");
    push_bench_op(2'd3, 1'b0, 1'b1, 11'd3, 7'd3, 10'd3, 1'b1);
    wait_ops_idle();
    apb_read(REG_ERRCOUNT, errcount_model, "ERRCOUNT after an error");
    apb_read(REG_OPCOUNT, opcount_model, "OPCOUNT");
    apb_write(REG_ERRCOUNT, 32'hFFFF_FFFF, "ERRCOUNT write");
    errcount_model = 32'hFFFF_FFFF;
    push_bench_op(2'd3, 1'b0, 1'b0, 11'd0, 7'd0, 10'd0, 1'b1);
    wait_ops_idle();
    apb_read(REG_ERRCOUNT, 32'd0, "ERRCOUNT wrapping");

    // STATUS while one long MMA runs alone, then with three more waiting for the broadcast
    push_bench_op(2'd1, 1'b1, 1'b0, 11'd0, 7'd0, 10'd16, 1'b0);
    repeat (40) @(posedge gsample);
    apb_access(1'b0, REG_STATUS, 32'd0, data, error, waits);
    if (error !== 1'b0 || data[0] !== 1'b1 || data[6:4] > 3'd1 || data[9:8] !== 2'b11 || data[31:10] !== 22'd0 ||
        data[7] !== 1'b0 || data[3:1] !== 3'd0)
      fail($sformatf("STATUS %08h (pslverr %b) with one MMA running", data, error));
    wait_ops_idle();
    push_bench_op(2'd1, 1'b0, 1'b0, 11'd0, 7'd0, 10'd16, 1'b0);
    push_bench_op(2'd1, 1'b0, 1'b0, 11'd0, 7'd0, 10'd1, 1'b0);
    push_bench_op(2'd1, 1'b1, 1'b0, 11'd0, 7'd1, 10'd1, 1'b0);
    push_bench_op(2'd1, 1'b0, 1'b1, 11'd32, 7'd2, 10'd1, 1'b0);
    for (int cycle = 0; cycle < 100 && issue_queue.size() != 0; cycle++)
      @(posedge gsample);
    apb_access(1'b0, REG_STATUS, 32'd0, data, error, waits);
    if (error !== 1'b0 || data[0] !== 1'b1 || data[6:4] < 3'd2 || data[6:4] > 3'd4 || data[9:8] !== 2'b11 ||
        data[31:10] !== 22'd0 || data[7] !== 1'b0 || data[3:1] !== 3'd0)
      fail($sformatf("STATUS %08h (pslverr %b) with an MMA running and three queued behind it", data, error));
    read_opcount_under_traffic("OPCOUNT with an MMA running");
    wait_ops_idle();
    apb_read(REG_STATUS, 32'h300, "STATUS idle");
    apb_read(REG_OPCOUNT, opcount_model, "OPCOUNT idle");
    apb_read(REG_ERRCOUNT, errcount_model, "ERRCOUNT idle");

    // gclk registers while grst_n alone is low
    ready_check = 1'b0;
    @(negedge gclk);
    grst_n = 1'b0;
    quiet_from = gcycle + 6;
    quiet_until = 64'h7FFF_FFFF_FFFF_FFFF;
    repeat (8) @(posedge psample);
    apb_read(REG_ID, ID_VALUE, "ID during the gclk reset");
    apb_read(REG_CTRL, 32'h3, "CTRL during the gclk reset");
    apb_check(1'b1, REG_ERRCOUNT, 32'hDEAD_BEEF, 32'd0, 1'b0, 1'b1, 1'b1, 1'b1, "ERRCOUNT write during the gclk reset");
    apb_check(1'b0, REG_ERRCOUNT, 32'd0, 32'd0, 1'b0, 1'b1, 1'b1, 1'b1, "ERRCOUNT read during the gclk reset");
    apb_check(1'b0, REG_STATUS, 32'd0, 32'd0, 1'b0, 1'b1, 1'b1, 1'b1, "STATUS read during the gclk reset");
    apb_check(1'b0, REG_OPCOUNT, 32'd0, 32'd0, 1'b0, 1'b1, 1'b1, 1'b1, "OPCOUNT read during the gclk reset");
    flush_gclk_side();
    @(negedge gclk);
    grst_n = 1'b1;
    quiet_from = gcycle + 1;
    quiet_until = gcycle + 32;

    // accesses from the first pclk cycle after grst_n rises, the first one still inside the stretched reset
    apb_access(1'b0, REG_ERRCOUNT, 32'd0, data, error, waits);
    if (error !== 1'b1)
      fail($sformatf("ERRCOUNT read in the first pclk cycle after grst_n rose gave %08h without pslverr", data));
    served = 1'b0;
    for (int attempt = 0; attempt < 60 && !served; attempt++) begin
      apb_access(1'b0, REG_ERRCOUNT, 32'd0, data, error, waits);
      if (error === 1'b0) begin
        served = 1'b1;
        if (data !== 32'd0)
          fail($sformatf("ERRCOUNT %08h after the gclk reset; the write during the reset must have no effect", data));
      end
    end
    if (!served)
      fail("ERRCOUNT reads kept ending with pslverr after the gclk reset");
    apb_read(REG_STATUS, 32'h300, "STATUS after the gclk reset");
    wait_readies(2000, "after the gclk reset");
    ready_check = 1'b1;
    apb_write(REG_ERRCOUNT, 32'h0000_00A5, "ERRCOUNT write after the gclk reset");
    errcount_model = 32'h0000_00A5;
    apb_read(REG_ERRCOUNT, errcount_model, "ERRCOUNT after the gclk reset");

    run_program(mark);
    expect_mark(mark, 2);

    // prst_n alone during matrix traffic, with LSU_EN 0 in the gclk copy
    ready_check = 1'b0;
    apb_write(REG_CTRL, 32'h1, "CTRL ISSUE_EN alone before the pclk reset");
    wait_ready_level(1'b1, 1'b0, 200, "LSU_EN cleared before the pclk reset");
    lsu_blocked = 1'b1;
    poll_status(32'h0000_0100, "STATUS before the pclk reset");
    run_program(mark);
    expect_mark(mark, 3);
    repeat (40) @(posedge gsample);
    @(negedge pclk);
    prst_n = 1'b0;
    opcount_at_reset = opcount_model;
    for (int cycle = 0; cycle < 4 || (cycle < 200 && opcount_model < opcount_at_reset + 2); cycle++)
      @(negedge pclk);
    if (opcount_model < opcount_at_reset + 2)
      fail("matrix traffic stalled while prst_n was low");
    fork
      begin
        @(negedge pclk);
        prst_n = 1'b1;
        lsu_blocked = 1'b0;
      end
      begin
        apb_access(1'b0, REG_STATUS, 32'd0, data, error, waits);
      end
    join
    if (error !== 1'b0)
      fail("STATUS read in the first cycle after prst_n rose ended with pslverr");
    else if (data[9:8] !== 2'b11)
      fail($sformatf("STATUS %08h in the first cycle after prst_n rose; CTRL (reset value 3) must be copied first", data));
    apb_read(REG_CTRL, 32'h3, "CTRL after the pclk reset");
    wait_ready_level(1'b1, 1'b1, 400, "LSU_EN copied after the pclk reset");
    read_opcount_under_traffic("OPCOUNT kept through the pclk reset");
    ready_check = 1'b1;
    run_program(mark);
    expect_mark(mark, 4);

    // a second pclk reset, CTRL read in the first cycle after it
    ready_check = 1'b0;
    apb_write(REG_CTRL, 32'h2, "CTRL LSU_EN alone before the pclk reset");
    wait_ready_level(1'b0, 1'b0, 200, "ISSUE_EN cleared before the pclk reset");
    issue_blocked = 1'b1;
    push_bench_op(2'd3, 1'b0, 1'b0, 11'd0, 7'd0, 10'd0, 1'b1);
    @(negedge pclk);
    prst_n = 1'b0;
    repeat (4) @(negedge pclk);
    fork
      begin
        @(negedge pclk);
        prst_n = 1'b1;
        issue_blocked = 1'b0;
      end
      begin
        apb_check(1'b0, REG_CTRL, 32'd0, 32'h3, 1'b1, 1'b0, 1'b1, 1'b0, "CTRL in the first cycle after prst_n rose");
      end
    join
    wait_ops_idle();
    poll_status(32'h0000_0300, "STATUS after the second pclk reset");
    wait_readies(400, "after the second pclk reset");
    ready_check = 1'b1;
    run_to_end();
  endtask

  // pclk reset across gclk register reads
  localparam int PHASES = 24;

  // prst_n falls after access-phase edge fall, the edge that ends the setup phase being edge 0, and
  // is sampled low at the next three edges. Without keep the master drops the transfer as prst_n
  // falls, with keep it holds psel and penable until pready.
  task automatic cut_read(input logic [7:0] addr, input int fall, input bit keep, output logic [31:0] rdata,
                          output logic error, output int waits);
    @(negedge pclk);
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_paddr = addr;
    apb_pwdata = idle_junk ? $urandom() : apb_pwdata;
    @(negedge pclk);
    apb_penable = 1'b1;
    rdata = 32'd0;
    error = 1'b0;
    waits = -1;
    fork
      begin
        repeat (fall) @(negedge pclk);
        prst_n = 1'b0;
        if (!keep) begin
          apb_psel = 1'b0;
          apb_penable = 1'b0;
        end
        repeat (3) @(negedge pclk);
        prst_n = 1'b1;
      end
      begin
        for (int count = 0; waits < 0; count++) begin
          @(posedge psample);
          if (apb_psel !== 1'b1)
            break;
          if (apb_pready === 1'b1) begin
            waits = count;
            rdata = apb_prdata;
            error = apb_pslverr;
          end else if (count >= 400) begin
            fail($sformatf("APB read of offset %02h held through a pclk reset not complete after %0d cycles", addr,
                           count));
            break;
          end
        end
        if (waits >= 0) begin
          @(negedge pclk);
          apb_psel = 1'b0;
          apb_penable = 1'b0;
        end
      end
    join
    if (idle_junk) begin
      apb_pwrite = 1'($urandom());
      apb_paddr = 8'($urandom());
      apb_pwdata = $urandom();
    end
  endtask

  task automatic test_preset();
    logic [7:0] offset;
    logic [31:0] expected;
    logic [31:0] data;
    logic error;
    int answer;
    int waits;
    int fall;
    bit keep;
    string name;
    string what;
    int pulses = 0;

    // counters away from 0, so that a stale read shows
    for (int count = 0; count < 3; count++)
      push_bench_op(2'd3, 1'b0, 1'b0, 11'd0, 7'd0, 10'd1, 1'b1);
    wait_ops_idle();
    apb_write(REG_ERRCOUNT, 32'h5A5A_0F0F, "ERRCOUNT write before the pclk resets");
    errcount_model = 32'h5A5A_0F0F;

    for (int phase = 0; phase < PHASES; phase++) begin
      // one longer gclk low phase moves gclk against pclk
      if (phase != 0)
        gclk_slip = gclk_period / PHASES;
      repeat (2) @(negedge pclk);

      for (int index = 0; index < 3; index++) begin
        case (index)
          0: begin
            offset = REG_STATUS;
            expected = 32'h0000_0300;
            name = "STATUS";
          end
          1: begin
            offset = REG_OPCOUNT;
            expected = opcount_model;
            name = "OPCOUNT";
          end
          default: begin
            offset = REG_ERRCOUNT;
            expected = errcount_model;
            name = "ERRCOUNT";
          end
        endcase

        // an uncut read ends after answer wait cycles, so access-phase edge answer takes the acknowledge
        apb_access(1'b0, offset, 32'd0, data, error, answer);
        if (error !== 1'b0 || data !== expected)
          fail($sformatf("%s at gclk phase %0d: %08h (pslverr %b), expected %08h", name, phase, data, error,
                         expected));
        if (answer < 4) begin
          fail($sformatf("bench: %s read took %0d wait cycles, too few to place the pclk reset", name, answer));
          continue;
        end

        // the reset acts first one edge before and at that edge with the transfer dropped, and at and
        // one edge after it with the transfer held. A later drop is left out, because the block, not
        // yet in reset, then serves a transfer that the master has already abandoned.
        for (int trial = 0; trial < 4; trial++) begin
          keep = trial >= 2;
          fall = answer - 4 + trial % 2 + trial / 2;
          what = $sformatf("%s at gclk phase %0d, prst_n falling after access edge %0d, transfer %s", name, phase,
                           fall, keep ? "held" : "dropped");
          cut_read(offset, fall, keep, data, error, waits);
          pulses = pulses + 1;
          if (trial == 2 && waits >= 0 && waits <= answer)
            fail($sformatf("bench: %s: the read ended after %0d wait cycles, before the reset acted", what, waits));
          if (trial == 3 && waits != answer)
            fail($sformatf("bench: %s: the read ended after %0d wait cycles, expected %0d", what, waits, answer));
          if (keep && waits >= 0 && error === 1'b0 && data !== expected)
            fail($sformatf("%s: read gave %08h, expected %08h", what, data, expected));
          repeat (2) @(negedge pclk);
          apb_read(offset, expected, $sformatf("%s, next read", what));
        end
      end
    end
    $display("INFO %0d reads with a prst_n pulse over %0d gclk phases", pulses, PHASES);
    run_to_end();
  endtask

  // pass-through
  task automatic test_passthrough();
    int mark;
    run_program(mark);
    expect_mark(mark, 1);
    tfb_density = 70;
    run_program(mark);
    expect_mark(mark, 2);
    repeat (60) @(posedge fsample);

    // frst_n alone in mid traffic, transfers offered through its release
    @(negedge fclk);
    frst_n = 1'b0;
    repeat (6) @(posedge fsample);
    tfb_force = 1'b1;
    repeat (2) @(posedge fsample);
    @(negedge fclk);
    frst_n = 1'b1;
    repeat (10) @(posedge fsample);
    tfb_force = 1'b0;
    repeat (100) @(posedge fsample);

    // the shortest reset, every cycle valid
    tfb_density = 100;
    @(negedge fclk);
    frst_n = 1'b0;
    repeat (3) @(negedge fclk);
    frst_n = 1'b1;
    repeat (40) @(posedge fsample);
    tfb_density = 30;
    tfb_hold = 1'b1;
    repeat (200) @(posedge fsample);
    tfb_hold = 1'b0;
    run_to_end();
    $display("INFO %0d pass-through transfers seen", tfb_transfers);
    if (tfb_transfers < 200)
      fail($sformatf("only %0d pass-through transfers reached tfb_out", tfb_transfers));
  endtask

  // run
  initial begin : main
    string test;
    string path;
    int cycles;
    if (!$value$plusargs("test=%s", test)) begin
      $display("BENCH FAIL no +test=NAME given");
      $finish;
    end
    path = {"tests/cases/", test, ".hex"};
    $readmemh(path, program_items);
    $display("INFO test %s, gclk period %0.3f ns, cases from %s", test, gclk_period, path);

    initial_reset();
    case (test)
      "workload": test_workload();
      "greset": test_greset();
      "apb": test_apb();
      "preset": test_preset();
      "passthrough": test_passthrough();
      "errors": test_errors();
      "loada_mma", "drain_phases", "ordering", "numerics", "lsu", "random": run_to_end();
      default: fail($sformatf("unknown test %s", test));
    endcase

    // nothing may remain outstanding, and nothing may arrive late
    cycles = 0;
    while (issue_queue.size() != 0 || pending_ops.size() != 0 || lsu_queue.size() != 0 || lsu_pending.size() != 0) begin
      @(posedge gsample);
      cycles = cycles + 1;
      if (cycles > WAIT_LIMIT) begin
        fail("operations or LSU requests still outstanding at the end of the run");
        break;
      end
    end
    repeat (40) @(posedge gsample);
    if (errors == 0 && tfb_errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d mismatches", errors + tfb_errors);
    $finish;
  end

endmodule
