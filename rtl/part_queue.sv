module part_queue (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        enq_valid,
  input  logic [4:0]  enq_index,
  input  logic [63:0] enq_desc,
  input  logic        read_valid,
  input  logic [4:0]  read_index,
  output logic [31:0] queue_nonempty,
  output logic [63:0] read_data
);

  // queue pointers, one wrap bit above the slot
  logic [5:0]  head [32];
  logic [5:0]  tail [32];

  logic        write_valid;
  logic [4:0]  write_index;
  logic [7:0]  write_enable;
  logic [6:0]  write_address;
  logic [63:0] write_data;

  logic [7:0]  read_enable;
  logic [6:0]  read_address;
  logic [7:0]  read_returned;
  logic [3:0]  pair_select;
  logic [63:0] macro_data [8];
  logic [63:0] pair_word [4];

  // write address
  // the tail of a queue moves when its word is written, one cycle after the
  // enqueue, so a second enqueue to the same queue right behind the first one
  // takes the next slot
  logic        tail_pending;
  logic [4:0]  tail_slot;

  assign tail_pending = write_valid && write_index == enq_index;
  assign tail_slot    = tail[enq_index][4:0] + 5'(tail_pending);

  always_ff @(posedge clk) begin
    if (!rst_n) write_enable <= '0;
    else        write_enable <= enq_valid ? 8'(1) << enq_index[2:0] : '0;
  end

  assign write_valid = |write_enable;

  always_ff @(posedge clk) begin
    write_index   <= enq_index;
    write_address <= {enq_index[4:3], tail_slot};
    write_data    <= enq_desc;
  end

  // read address
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_enable   <= '0;
      read_returned <= '0;
      pair_select   <= '0;
    end else begin
      read_enable   <= read_valid ? 8'(1) << read_index[2:0] : '0;
      read_returned <= read_enable;
      for (int p = 0; p < 4; p++) begin
        pair_select[p] <= read_returned[2 * p] | read_returned[2 * p + 1];
      end
    end
  end

  always_ff @(posedge clk) begin
    read_address <= {read_index[4:3], head[read_index][4:0]};
  end

  // pointers and occupancy
  // a queue counts as not empty only once its word is in the macro
  logic [5:0] head_advanced;
  logic [5:0] tail_advanced;

  assign head_advanced = head[read_index] + 6'd1;
  assign tail_advanced = tail[write_index] + 6'd1;

  always_ff @(posedge clk) begin
    for (int q = 0; q < 32; q++) begin
      logic [5:0] head_next;
      logic [5:0] tail_next;
      head_next = read_valid && read_index == 5'(q) ? head_advanced : head[q];
      tail_next = write_valid && write_index == 5'(q) ? tail_advanced : tail[q];
      if (!rst_n) begin
        head[q]           <= '0;
        tail[q]           <= '0;
        queue_nonempty[q] <= 1'b0;
      end else begin
        head[q]           <= head_next;
        tail[q]           <= tail_next;
        queue_nonempty[q] <= head_next != tail_next;
      end
    end
  end

  // memories, one per priority
  for (genvar e = 0; e < 8; e++) begin : g_sram
    part_sram_128x64 u_sram (
      .clk           (clk),
      .scan_en       (scan_en),
      .read_enable   (read_enable[e]),
      .read_address  (read_address),
      .write_enable  (write_enable[e]),
      .write_address (write_address),
      .write_data    (write_data),
      .read_data     (macro_data[e])
    );
  end

  // read data select
  // neighbouring macros share a register, loaded from the one that was read; with a register
  // for each macro, the words of macros across the row met in one multiplexer under its middle
  for (genvar p = 0; p < 4; p++) begin : g_pair
    always_ff @(posedge clk) begin
      pair_word[p] <= read_returned[2 * p + 1] ? macro_data[2 * p + 1] : macro_data[2 * p];
    end
  end

  always_comb begin
    read_data = '0;
    for (int p = 0; p < 4; p++) begin
      read_data |= pair_word[p] & {64{pair_select[p]}};
    end
  end

  // invariants
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(read_valid && !queue_nonempty[read_index]));
      assert (!(write_valid && tail[write_index] - head[write_index] == 6'd32));
    end
  end

endmodule
