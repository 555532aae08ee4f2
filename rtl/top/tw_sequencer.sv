module tw_sequencer #(
  parameter int LANES = 4
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        head_valid,
  input  logic        head_error,
  input  logic        head_load,
  input  logic        head_mma,
  input  logic        head_store,
  input  logic        head_tile,
  input  logic        head_accumulate,
  input  logic [10:0] head_addr,
  input  logic [6:0]  head_row,
  input  logic [10:0] head_last_step,
  input  logic [10:0] head_last_addr,
  output logic        head_pop,
  input  logic        table_full,
  input  logic [2:0]  table_index,
  output logic        finish_valid,
  output logic        finish_mma,
  output logic [2:0]  finish_index,
  output logic        store_done,
  output logic [2:0]  store_index,
  input  logic        drain_credit,
  input  logic        drain_written_last,
  output logic        read_issue,
  output logic [10:0] read_addr,
  output logic        read_last,
  output logic [7:0]  bank_select,
  output logic [7:0]  bank_row,
  output logic        cmd_load,
  output logic [1:0]  cmd_load_partition,
  output logic [6:0]  cmd_load_row,
  output logic        cmd_mma,
  output logic        cmd_entry,
  output logic [1:0]  cmd_pair,
  output logic [2:0]  cmd_group,
  output logic        cmd_tile,
  output logic        cmd_first,
  output logic        cmd_fetch,
  output logic [6:0]  cmd_fetch_row,
  output logic        cmd_fetch_entry,
  output logic        cmd_read,
  output logic        cmd_read_tile,
  output logic [2:0]  cmd_read_group,
  output logic [1:0]  cmd_read_lane
);

  localparam logic [4:0] LAST_COLUMN = 5'(8 * LANES - 1);
  localparam logic [1:0] LAST_LANE = 2'(LANES - 1);

  function automatic logic overlaps(input logic [10:0] first_a, input logic [10:0] last_a,
                                    input logic [10:0] first_b, input logic [10:0] last_b);
    return (first_a <= last_b) && (first_b <= last_a);
  endfunction

  // pending broadcast op
  logic        pend_valid;
  logic        pend_mma;
  logic        pend_tile;
  logic        pend_accumulate;
  logic [10:0] pend_addr;
  logic [6:0]  pend_row;
  logic [10:0] pend_last_step;
  logic [10:0] pend_last_addr;
  logic [2:0]  pend_index;
  logic        pend_clk;

  // current broadcast op
  logic        cur_valid;
  logic        cur_mma;
  logic        cur_tile;
  logic        cur_accumulate;
  logic [10:0] cur_last_addr;
  logic [2:0]  cur_index;
  logic [10:0] cur_addr;
  logic [10:0] cur_remaining;
  logic [6:0]  cur_row;
  logic [4:0]  cur_step;
  logic        cur_first_pair;
  logic        cur_last;
  logic        cur_holding;
  logic        cur_static_clk;
  logic        cur_count_clk;

  // generator state
  logic        entry;
  logic [1:0]  load_gap;
  logic [1:0][2:0] release_timer;
  logic [1:0]  tile_hold;
  logic        block_start;
  logic        step_wait;
  logic        step_go;
  logic        cur_done;
  logic        transfer;
  logic        row_advance;

  // step pipeline
  logic        gen_valid;
  logic        gen_load;
  logic [2:0]  gen_bank;
  logic [7:0]  gen_row;
  logic [1:0]  gen_load_partition;
  logic [6:0]  gen_load_row;
  logic        gen_entry;
  logic [1:0]  gen_pair;
  logic [2:0]  gen_group;
  logic        gen_tile;
  logic        gen_first;
  logic        pipe_valid;
  logic        pipe_load;
  logic [2:0]  pipe_bank;
  logic [7:0]  pipe_row;
  logic [1:0]  pipe_load_partition;
  logic [6:0]  pipe_load_row;
  logic        pipe_entry;
  logic [1:0]  pipe_pair;
  logic [2:0]  pipe_group;
  logic        pipe_tile;
  logic        pipe_first;

  // drain slots, and the column groups each tile still owes to an earlier stored
  logic [1:0]  slot_valid;
  logic [1:0]  slot_issued;
  logic [1:0]  slot_started;
  logic [1:0]  slot_tile;
  logic [1:0][10:0] slot_addr;
  logic [1:0][10:0] slot_last_addr;
  logic [1:0][2:0]  slot_index;
  logic [1:0]  slot_clk;
  logic        slot_head;
  logic        slot_tail;
  logic        issue_slot;
  logic [1:0][7:0] owed;
  logic [4:0]  read_count;
  logic [2:0]  read_group;
  logic [1:0]  read_lane;
  logic        read_tile;
  logic        read_go;

  // dispatch
  logic        source_blocked;
  logic        dest_blocked;
  logic [1:0]  slot_same_tile;
  logic        tile_store_unstarted;
  logic        tile_store_unissued;
  logic        tile_mma_first;
  logic        bc_dispatch;
  logic        drain_dispatch;

  for (genvar s = 0; s < 2; s++) begin : g_slot_match
    assign slot_same_tile[s] = slot_valid[s] & (slot_tile[s] == head_tile);
    assign slot_started[s] = slot_issued[s] | ((issue_slot == 1'(s)) & (read_count != 5'd0));
  end

  // an mma or loada waits for every unwritten stored destination it reads
  assign source_blocked = (slot_valid[0] & overlaps(head_addr, head_last_addr, slot_addr[0], slot_last_addr[0]))
                        | (slot_valid[1] & overlaps(head_addr, head_last_addr, slot_addr[1], slot_last_addr[1]));

  // a stored waits for the broadcast's remaining source
  assign dest_blocked = (cur_valid & overlaps(head_addr, head_last_addr, cur_addr, cur_last_addr))
                      | (pend_valid & overlaps(head_addr, head_last_addr, pend_addr, pend_last_addr));

  // the tile interlocks must only ever wait on earlier ops, or an mma and a stored of one tile
  // could wait on each other. An mma does not enter beside a stored of its tile that has not
  // started reading, and a stored does not raise the owed flags of its tile while an earlier
  // mma on that tile still sends its first pair.
  assign tile_store_unstarted = |(slot_same_tile & ~slot_started);
  assign tile_store_unissued = |(slot_same_tile & ~slot_issued);
  assign tile_mma_first = (pend_valid & pend_mma & (pend_tile == head_tile))
                        | (cur_valid & cur_mma & cur_first_pair & (cur_tile == head_tile));

  assign bc_dispatch = head_valid & ~table_full & (head_load | head_mma) & ~pend_valid & ~source_blocked
                     & ~(head_mma & tile_store_unstarted);
  assign drain_dispatch = head_valid & ~table_full & head_store & ~slot_valid[slot_tail] & ~dest_blocked
                        & ~tile_store_unissued & ~tile_mma_first;
  assign head_pop = (head_valid & ~table_full & head_error) | bc_dispatch | drain_dispatch;

  // pending op
  tw_clock_gate u_pend_gate (
    .clk         (clk),
    .enable      (bc_dispatch),
    .test_enable (scan_en),
    .gated_clk   (pend_clk)
  );

  always_ff @(posedge pend_clk) begin
    pend_mma <= head_mma;
    pend_tile <= head_tile;
    pend_accumulate <= head_accumulate;
    pend_addr <= head_addr;
    pend_row <= head_row;
    pend_last_step <= head_last_step;
    pend_last_addr <= head_last_addr;
    pend_index <= table_index;
  end

  // step generation
  assign block_start = cur_mma & (cur_step == 5'd0);
  assign step_wait = cur_mma & cur_first_pair
                   & ((((cur_step[2:0] == 3'd0) & (load_gap != 2'd0))) | owed[cur_tile][cur_step[2:0]]);
  assign step_go = cur_valid & ~step_wait;
  assign cur_done = step_go & cur_last;
  assign transfer = pend_valid & (~cur_valid | cur_done);
  assign row_advance = cur_mma ? block_start : (cur_step[1:0] == 2'd3);

  tw_clock_gate u_cur_static_gate (
    .clk         (clk),
    .enable      (transfer),
    .test_enable (scan_en),
    .gated_clk   (cur_static_clk)
  );

  always_ff @(posedge cur_static_clk) begin
    cur_mma <= pend_mma;
    cur_tile <= pend_tile;
    cur_accumulate <= pend_accumulate;
    cur_last_addr <= pend_last_addr;
    cur_index <= pend_index;
  end

  tw_clock_gate u_cur_count_gate (
    .clk         (clk),
    .enable      (transfer | step_go),
    .test_enable (scan_en),
    .gated_clk   (cur_count_clk)
  );

  always_ff @(posedge cur_count_clk) begin
    if (transfer) begin
      cur_addr <= pend_addr;
      cur_remaining <= pend_last_step;
      cur_row <= pend_row;
      cur_step <= 5'd0;
      cur_first_pair <= 1'b1;
      cur_last <= pend_last_step == 11'd0;
      cur_holding <= pend_last_step >= 11'd7;
    end else begin
      cur_addr <= cur_addr + 11'd1;
      cur_remaining <= cur_remaining - 11'd1;
      cur_step <= cur_step + 5'd1;
      cur_last <= cur_remaining == 11'd1;
      cur_holding <= cur_remaining >= 11'd8;
      if (cur_step[2:0] == 3'd7) begin
        cur_first_pair <= 1'b0;
      end
      if (row_advance) begin
        cur_row <= cur_row + 7'd1;
      end
    end
  end

  // the drain reads a tile no earlier than five cycles after the last pair of its last mma
  // reaches the b-address register. Only group 0 is timed, because the drain then spends a
  // read per lane on each group while the last pair moves on by one group a cycle.
  for (genvar t = 0; t < 2; t++) begin : g_tile_hold
    assign tile_hold[t] = (pend_valid & pend_mma & (pend_tile == 1'(t)))
                        | (cur_valid & cur_mma & (cur_tile == 1'(t)) & cur_holding)
                        | (release_timer[t] != 3'd0);
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      pend_valid <= 1'b0;
      cur_valid <= 1'b0;
      entry <= 1'b0;
      load_gap <= 2'd0;
      release_timer <= '0;
    end else begin
      pend_valid <= bc_dispatch | (pend_valid & ~transfer);
      cur_valid <= transfer | (cur_valid & ~cur_done);
      if (step_go & block_start) begin
        entry <= ~entry;
      end
      if (step_go & ~cur_mma) begin
        load_gap <= 2'd2;
      end else if (load_gap != 2'd0) begin
        load_gap <= load_gap - 2'd1;
      end
      for (int t = 0; t < 2; t++) begin
        if (step_go & cur_mma & (cur_tile == 1'(t)) & (cur_remaining == 11'd7)) begin
          release_timer[t] <= 3'd6;
        end else if (release_timer[t] != 3'd0) begin
          release_timer[t] <= release_timer[t] - 3'd1;
        end
      end
    end
  end

  assign finish_valid = cur_done;
  assign finish_mma = cur_mma;
  assign finish_index = cur_index;

  // step pipeline to the b-address register
  always_ff @(posedge clk) begin
    if (rst) begin
      gen_valid <= 1'b0;
      pipe_valid <= 1'b0;
    end else begin
      gen_valid <= step_go;
      pipe_valid <= gen_valid;
    end
  end

  always_ff @(posedge clk) begin
    gen_load <= ~cur_mma;
    gen_bank <= cur_addr[2:0];
    gen_row <= cur_addr[10:3];
    gen_load_partition <= cur_step[1:0];
    gen_load_row <= cur_row;
    gen_entry <= block_start ? ~entry : entry;
    gen_pair <= cur_step[4:3];
    gen_group <= cur_step[2:0];
    gen_tile <= cur_tile;
    gen_first <= cur_first_pair & ~cur_accumulate;
    pipe_load <= gen_load;
    pipe_bank <= gen_bank;
    pipe_row <= gen_row;
    pipe_load_partition <= gen_load_partition;
    pipe_load_row <= gen_load_row;
    pipe_entry <= gen_entry;
    pipe_pair <= gen_pair;
    pipe_group <= gen_group;
    pipe_tile <= gen_tile;
    pipe_first <= gen_first;
  end

  // b-address and command register
  always_ff @(posedge clk) begin
    if (rst) begin
      bank_select <= 8'd0;
      cmd_load <= 1'b0;
      cmd_mma <= 1'b0;
      cmd_fetch <= 1'b0;
      cmd_read <= 1'b0;
    end else begin
      // decoded only when valid: pipe_bank has no reset, and a shift by an unknown amount
      // would leave the select unknown in simulation until the first operation
      bank_select <= pipe_valid ? 8'd1 << pipe_bank : 8'd0;
      cmd_load <= pipe_valid & pipe_load;
      cmd_mma <= pipe_valid & ~pipe_load;
      cmd_fetch <= step_go & block_start;
      cmd_read <= read_go;
    end
  end

  // the fetch of a block rides on the command word sent as its first step is generated
  always_ff @(posedge clk) begin
    bank_row <= pipe_row;
    cmd_load_partition <= pipe_load_partition;
    cmd_load_row <= pipe_load_row;
    cmd_entry <= pipe_entry;
    cmd_pair <= pipe_pair;
    cmd_group <= pipe_group;
    cmd_tile <= pipe_tile;
    cmd_first <= pipe_first;
    cmd_fetch_row <= cur_row;
    cmd_fetch_entry <= ~entry;
    cmd_read_tile <= read_tile;
    cmd_read_group <= read_group;
    cmd_read_lane <= read_lane;
  end

  // drain slots
  for (genvar s = 0; s < 2; s++) begin : g_slot
    tw_clock_gate u_gate (
      .clk         (clk),
      .enable      (drain_dispatch & (slot_tail == 1'(s))),
      .test_enable (scan_en),
      .gated_clk   (slot_clk[s])
    );

    logic        tile_value;
    logic [10:0] addr_value;
    logic [10:0] last_addr_value;
    logic [2:0]  index_value;

    always_ff @(posedge slot_clk[s]) begin
      tile_value <= head_tile;
      addr_value <= head_addr;
      last_addr_value <= head_last_addr;
      index_value <= table_index;
    end

    assign slot_tile[s] = tile_value;
    assign slot_addr[s] = addr_value;
    assign slot_last_addr[s] = last_addr_value;
    assign slot_index[s] = index_value;
  end

  // result reads
  assign read_tile = slot_tile[issue_slot];
  assign read_go = slot_valid[issue_slot] & ~slot_issued[issue_slot] & drain_credit
                 & ((read_count != 5'd0) | ~tile_hold[read_tile]);
  assign read_issue = read_go;
  assign read_addr = slot_addr[issue_slot] + {6'd0, read_count};
  assign read_last = read_count == LAST_COLUMN;

  always_ff @(posedge clk) begin
    if (rst) begin
      slot_valid <= 2'd0;
      slot_issued <= 2'd0;
      slot_head <= 1'b0;
      slot_tail <= 1'b0;
      issue_slot <= 1'b0;
      owed <= '0;
      read_count <= 5'd0;
      read_group <= 3'd0;
      read_lane <= 2'd0;
    end else begin
      if (drain_dispatch) begin
        slot_valid[slot_tail] <= 1'b1;
        slot_issued[slot_tail] <= 1'b0;
        slot_tail <= ~slot_tail;
        owed[head_tile] <= 8'hff;
      end
      if (drain_written_last) begin
        slot_valid[slot_head] <= 1'b0;
        slot_head <= ~slot_head;
      end
      if (read_go) begin
        if (read_lane == LAST_LANE) begin
          owed[read_tile][read_group] <= 1'b0;
          read_lane <= 2'd0;
          read_group <= read_group + 3'd1;
        end else begin
          read_lane <= read_lane + 2'd1;
        end
        if (read_last) begin
          read_count <= 5'd0;
          slot_issued[issue_slot] <= 1'b1;
          issue_slot <= ~issue_slot;
        end else begin
          read_count <= read_count + 5'd1;
        end
      end
    end
  end

  assign store_done = drain_written_last;
  assign store_index = slot_index[slot_head];

endmodule
