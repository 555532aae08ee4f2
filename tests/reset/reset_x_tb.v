`timescale 1ns/1ps

module reset_x_tb;

  parameter RESET_PCLK_CYCLES = 5;
  parameter READY_TIMEOUT = 200;
  parameter IDLE_CYCLES = 400;
  parameter TAIL_CYCLES = 100;
  parameter TRANSFER_TIMEOUT = 400;
  parameter WATCHDOG = 20000.0;

  localparam PORTS = 8;
  localparam PER_PARTITION = 9;
  localparam CONTROLS = PORTS + 4 * PER_PARTITION;

  // clocks, with offsets so that no two domains share an edge
  reg gclk = 1'b0;
  reg fclk = 1'b0;
  reg pclk = 1'b0;

  initial forever #0.625 gclk = ~gclk;
  initial begin
    #0.21;
    forever #0.5 fclk = ~fclk;
  end
  initial begin
    #1.37;
    forever #5.0 pclk = ~pclk;
  end

  // inputs at their idle values
  reg          grst_n = 1'b0;
  reg          frst_n = 1'b0;
  reg          prst_n = 1'b0;
  reg          mi_valid = 1'b0;
  reg  [1:0]   mi_opcode = 2'd0;
  reg  [7:0]   mi_tag = 8'd0;
  reg          mi_tile = 1'b0;
  reg          mi_accumulate = 1'b0;
  reg  [10:0]  mi_addr = 11'd0;
  reg  [6:0]   mi_row = 7'd0;
  reg  [9:0]   mi_count = 10'd0;
  reg          lsu_req_valid = 1'b0;
  reg          lsu_req_write = 1'b0;
  reg  [10:0]  lsu_req_addr = 11'd0;
  reg  [127:0] lsu_req_wdata = 128'd0;
  reg          apb_psel = 1'b0;
  reg          apb_penable = 1'b0;
  reg          apb_pwrite = 1'b0;
  reg  [7:0]   apb_paddr = 8'd0;
  reg  [31:0]  apb_pwdata = 32'd0;
  reg          tfb_in_valid = 1'b0;
  reg  [255:0] tfb_in_data = 256'd0;
  reg          scan_en = 1'b0;
  reg  [21:0]  scan_in = 22'd0;

  wire         mi_ready;
  wire         mc_valid;
  wire [7:0]   mc_tag;
  wire         mc_error;
  wire         lsu_req_ready;
  wire         lsu_rsp_valid;
  wire [127:0] lsu_rsp_rdata;
  wire [31:0]  apb_prdata;
  wire         apb_pready;
  wire         apb_pslverr;
  wire         tfb_out_valid;
  wire [255:0] tfb_out_data;
  wire [21:0]  scan_out;

  tubeworm_mma dut (
    .gclk          (gclk),
    .grst_n        (grst_n),
    .fclk          (fclk),
    .frst_n        (frst_n),
    .pclk          (pclk),
    .prst_n        (prst_n),
    .mi_valid      (mi_valid),
    .mi_ready      (mi_ready),
    .mi_opcode     (mi_opcode),
    .mi_tag        (mi_tag),
    .mi_tile       (mi_tile),
    .mi_accumulate (mi_accumulate),
    .mi_addr       (mi_addr),
    .mi_row        (mi_row),
    .mi_count      (mi_count),
    .mc_valid      (mc_valid),
    .mc_tag        (mc_tag),
    .mc_error      (mc_error),
    .lsu_req_valid (lsu_req_valid),
    .lsu_req_ready (lsu_req_ready),
    .lsu_req_write (lsu_req_write),
    .lsu_req_addr  (lsu_req_addr),
    .lsu_req_wdata (lsu_req_wdata),
    .lsu_rsp_valid (lsu_rsp_valid),
    .lsu_rsp_rdata (lsu_rsp_rdata),
    .apb_psel      (apb_psel),
    .apb_penable   (apb_penable),
    .apb_pwrite    (apb_pwrite),
    .apb_paddr     (apb_paddr),
    .apb_pwdata    (apb_pwdata),
    .apb_prdata    (apb_prdata),
    .apb_pready    (apb_pready),
    .apb_pslverr   (apb_pslverr),
    .tfb_in_valid  (tfb_in_valid),
    .tfb_in_data   (tfb_in_data),
    .tfb_out_valid (tfb_out_valid),
    .tfb_out_data  (tfb_out_data),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // control signals
  // The partition has no control output of its own (res_data is data and scan_out is tied
  // off before stitching), so its control pins and its command register valids are taken
  // instead. These names are those of the flattened netlist that Yosys writes.
  wire [CONTROLS-1:0] control;

  assign control[7:0] = {mi_ready, mc_valid, mc_error, lsu_req_ready, lsu_rsp_valid,
                         apb_pready, apb_pslverr, tfb_out_valid};

  assign control[16:8] = {dut.part_rst_n[0], dut.part_load[0], dut.part_mma[0], dut.part_fetch[0],
                          dut.part_read[0], dut.\u_part0.u_command.load , dut.\u_part0.u_command.step ,
                          dut.\u_part0.u_command.fetch , dut.\u_part0.u_command.read };
  assign control[25:17] = {dut.part_rst_n[1], dut.part_load[1], dut.part_mma[1], dut.part_fetch[1],
                           dut.part_read[1], dut.\u_part1.u_command.load , dut.\u_part1.u_command.step ,
                           dut.\u_part1.u_command.fetch , dut.\u_part1.u_command.read };
  assign control[34:26] = {dut.part_rst_n[2], dut.part_load[2], dut.part_mma[2], dut.part_fetch[2],
                           dut.part_read[2], dut.\u_part2.u_command.load , dut.\u_part2.u_command.step ,
                           dut.\u_part2.u_command.fetch , dut.\u_part2.u_command.read };
  assign control[43:35] = {dut.part_rst_n[3], dut.part_load[3], dut.part_mma[3], dut.part_fetch[3],
                           dut.part_read[3], dut.\u_part3.u_command.load , dut.\u_part3.u_command.step ,
                           dut.\u_part3.u_command.fetch , dut.\u_part3.u_command.read };

  localparam MI_READY = 7;
  localparam MC_VALID = 6;
  localparam LSU_REQ_READY = 4;
  localparam LSU_RSP_VALID = 3;

  function [8*16-1:0] name_of;
    input integer index;
    begin
      if (index < PORTS) begin
        case (index)
          7: name_of = "mi_ready";
          6: name_of = "mc_valid";
          5: name_of = "mc_error";
          4: name_of = "lsu_req_ready";
          3: name_of = "lsu_rsp_valid";
          2: name_of = "apb_pready";
          1: name_of = "apb_pslverr";
          default: name_of = "tfb_out_valid";
        endcase
      end else begin
        case ((index - PORTS) % PER_PARTITION)
          8: name_of = "rst_n";
          7: name_of = "cmd_load";
          6: name_of = "cmd_mma";
          5: name_of = "cmd_fetch";
          4: name_of = "cmd_read";
          3: name_of = "u_command.load";
          2: name_of = "u_command.step";
          1: name_of = "u_command.fetch";
          default: name_of = "u_command.read";
        endcase
      end
    end
  endfunction

  // sampling at every edge of every clock
  reg     checking = 1'b0;
  real    window_start = 0.0;
  real    window_end = 0.0;
  integer samples [0:CONTROLS-1];
  integer unknown [0:CONTROLS-1];
  real    first_unknown [0:CONTROLS-1];
  integer errors = 0;
  integer cycles = 0;
  reg     seen = 1'b0;

  initial begin : clear
    integer k;
    for (k = 0; k < CONTROLS; k = k + 1) begin
      samples[k] = 0;
      unknown[k] = 0;
      first_unknown[k] = 0.0;
    end
  end

  always @(posedge gclk or negedge gclk or posedge fclk or negedge fclk or posedge pclk or negedge pclk) begin : sample
    integer k;
    if (checking) begin
      for (k = 0; k < CONTROLS; k = k + 1) begin
        samples[k] = samples[k] + 1;
        if (control[k] !== 1'b0 && control[k] !== 1'b1) begin
          if (unknown[k] == 0)
            first_unknown[k] = $realtime;
          unknown[k] = unknown[k] + 1;
        end
      end
    end
  end

  // a registered output is sampled at the rising edge, as the design samples it
  task wait_for;
    input integer index;
    input integer limit;
    begin
      cycles = 0;
      @(posedge gclk);
      while (control[index] !== 1'b1 && cycles < limit) begin
        @(posedge gclk);
        cycles = cycles + 1;
      end
      seen = control[index] === 1'b1;
      if (!seen) begin
        $display("error: %0s not 1 within %0d gclk cycles, at %.3f ns", name_of(index), limit, $realtime);
        errors = errors + 1;
      end
    end
  endtask

  reg [8*24-1:0] label;
  reg            bad;

  task report;
    input integer index;
    begin
      if (index < PORTS)
        $sformat(label, "%0s", name_of(index));
      else
        $sformat(label, "u_part%0d %0s", (index - PORTS) / PER_PARTITION, name_of(index));
      bad = unknown[index] != 0 || samples[index] == 0;
      if (bad)
        $display("FAIL %0s: unknown at %0d of %0d samples, first at %.3f ns", label, unknown[index], samples[index],
                 first_unknown[index]);
      else
        $display("ok   %0s: known at all %0d samples", label, samples[index]);
    end
  endtask

  initial begin : run
    integer k;
    integer p;
    integer failed;

    fork
      begin : watchdog
        #(WATCHDOG);
        $display("error: watchdog at %.3f ns", $realtime);
        errors = errors + 1;
        disable traffic;
      end

      begin : traffic
        // reset, released away from every edge
        repeat (RESET_PCLK_CYCLES) @(posedge pclk);
        #2.33;
        grst_n = 1'b1;
        frst_n = 1'b1;
        prst_n = 1'b1;
        // checks start while the internal resets still hold, and run through the gclk stretch
        window_start = $realtime;
        checking = 1'b1;
        $display("resets released at %.3f ns after %0d pclk cycles", window_start, RESET_PCLK_CYCLES);

        // ready rises only after the gclk reset, its stretch and the copy of CTRL
        wait_for(MI_READY, READY_TIMEOUT);
        wait_for(LSU_REQ_READY, READY_TIMEOUT);
        if (mi_ready === 1'b1 && lsu_req_ready === 1'b1)
          $display("mi_ready and lsu_req_ready are 1 at %.3f ns", $realtime);
        repeat (IDLE_CYCLES) @(posedge gclk);

        // one lsu write
        @(negedge gclk);
        lsu_req_valid = 1'b1;
        lsu_req_write = 1'b1;
        lsu_req_wdata = {8{16'h3f80}};
        wait_for(LSU_REQ_READY, TRANSFER_TIMEOUT);
        @(negedge gclk);
        lsu_req_valid = 1'b0;
        lsu_req_write = 1'b0;
        lsu_req_wdata = 128'd0;
        wait_for(LSU_RSP_VALID, TRANSFER_TIMEOUT);
        if (seen)
          $display("lsu write to word 0 answered at %.3f ns", $realtime);

        // one mma with k_blocks 1, from word 0 and bank row 0 into tile 0
        @(negedge gclk);
        mi_valid = 1'b1;
        mi_opcode = 2'd1;
        mi_tag = 8'h5a;
        mi_count = 10'd1;
        wait_for(MI_READY, TRANSFER_TIMEOUT);
        @(negedge gclk);
        mi_valid = 1'b0;
        mi_opcode = 2'd0;
        mi_tag = 8'd0;
        mi_count = 10'd0;
        wait_for(MC_VALID, TRANSFER_TIMEOUT);
        if (seen)
          $display("mma completed at %.3f ns with mc_tag 0x%h and mc_error %b", $realtime, mc_tag, mc_error);

        // one apb read of OPCOUNT, which crosses to gclk
        @(posedge pclk);
        #1.0;
        apb_psel = 1'b1;
        apb_paddr = 8'h0c;
        @(posedge pclk);
        #1.0;
        apb_penable = 1'b1;
        cycles = 0;
        @(posedge pclk);
        while (apb_pready !== 1'b1 && cycles < TRANSFER_TIMEOUT) begin
          @(posedge pclk);
          cycles = cycles + 1;
        end
        if (apb_pready !== 1'b1) begin
          $display("error: apb_pready not 1 within %0d pclk cycles, at %.3f ns", TRANSFER_TIMEOUT, $realtime);
          errors = errors + 1;
        end else begin
          $display("apb read of OPCOUNT returned 0x%h with apb_pslverr %b at %.3f ns", apb_prdata, apb_pslverr,
                   $realtime);
        end
        #1.0;
        apb_psel = 1'b0;
        apb_penable = 1'b0;
        apb_paddr = 8'd0;

        repeat (TAIL_CYCLES) @(posedge gclk);
        disable watchdog;
      end
    join

    checking = 1'b0;
    window_end = $realtime;
    $display("checked at every edge of gclk, fclk and pclk from %.3f ns to %.3f ns", window_start, window_end);

    failed = 0;
    for (k = PORTS - 1; k >= 0; k = k - 1) begin
      report(k);
      failed = failed + bad;
    end
    for (p = 0; p < 4; p = p + 1) begin
      for (k = PER_PARTITION - 1; k >= 0; k = k - 1) begin
        report(PORTS + p * PER_PARTITION + k);
        failed = failed + bad;
      end
    end

    if (failed == 0 && errors == 0)
      $display("PASS reset_x: %0d control signals known after reset", CONTROLS);
    else
      $display("FAIL reset_x: %0d of %0d control signals unknown, %0d other errors", failed, CONTROLS, errors);
    $finish;
  end

endmodule
