module dmap_block_tracker (
  input  wire        clk,
  input  wire        rst_n,

  input  wire        beat_take,
  output reg  [10:0] next_slot,

  input  wire        admit,
  input  wire [10:0] admit_length,
  input  wire        admit_parity,
  input  wire        admit_two_pass,
  input  wire        admit_span1,
  input  wire        block_done,
  input  wire [10:0] block_split,

  input  wire        free_head,

  output wire        tracker_full,
  output reg  [11:0] ring_free,
  output wire        ring_odd_head,
  output wire [1:0]  bank_hold,

  output wire        head_valid,
  output wire        head_issued,
  output wire [10:0] head_start,
  output wire [10:0] head_length,
  output wire [10:0] head_split,
  output wire        head_parity,
  output wire        head_two_pass
);

  reg [10:0] entry_start    [0:3];
  reg [10:0] entry_length   [0:3];
  reg [10:0] entry_split    [0:3];
  reg        entry_parity   [0:3];
  reg        entry_span1    [0:3];
  reg        entry_two_pass [0:3];
  reg [3:0]  entry_valid;
  reg [3:0]  entry_issued;

  reg [1:0]  head;
  reg [1:0]  tail;

  // the block on s_sym is the newest entry, or the one admitted in this cycle; a block of
  // one beat takes its split with the admission
  wire [1:0] newest = tail - 2'd1;

  always @(posedge clk) begin
    if (admit) begin
      entry_start[tail]    <= next_slot;
      entry_length[tail]   <= admit_length;
      entry_parity[tail]   <= admit_parity;
      entry_span1[tail]    <= admit_span1;
      entry_two_pass[tail] <= admit_two_pass;
      entry_split[tail]    <= block_split;
    end else if (block_done) begin
      entry_split[newest] <= block_split;
    end
  end

  // freed slots return a cycle late, which keeps the admission off this adder
  reg        freed;
  reg [10:0] freed_length;
  wire [11:0] ring_base = ring_free + (freed ? {1'b0, freed_length} : 12'd0);

  always @(posedge clk)
    freed_length <= entry_length[head];

  always @(posedge clk) begin
    if (!rst_n) begin
      entry_valid  <= 4'd0;
      entry_issued <= 4'd0;
      head         <= 2'd0;
      tail         <= 2'd0;
      next_slot    <= 11'd0;
      ring_free    <= 12'd2048;
      freed        <= 1'b0;
    end else begin
      if (beat_take)
        next_slot <= next_slot + 11'd1;
      if (admit) begin
        tail               <= tail + 2'd1;
        entry_valid[tail]  <= 1'b1;
        entry_issued[tail] <= 1'b0;
      end
      if (admit & block_done)
        entry_issued[tail] <= 1'b1;
      else if (block_done)
        entry_issued[newest] <= 1'b1;
      if (free_head) begin
        head              <= head + 2'd1;
        entry_valid[head] <= 1'b0;
      end
      freed     <= free_head;
      ring_free <= admit ? ring_base - {1'b0, admit_length} : ring_base;
    end
  end

  assign tracker_full = &entry_valid;

  // A block that ends on an even slot writes the odd half of that word from the
  // pair register, so the slot after the newest block stays free while the
  // oldest live block starts on an odd slot: that slot is the oldest block's
  // first element. While the head has just been freed its slots are not yet
  // counted in ring_free, which keeps the rule on the safe side.
  assign ring_odd_head = entry_valid[head] & entry_start[head][0];

  // banks held by two-pass blocks until their replay is issued or they are released
  genvar index;
  wire [3:0] hold_even;
  wire [3:0] hold_odd;

  generate
    for (index = 0; index < 4; index = index + 1) begin : g_hold
      wire live = entry_valid[index] & entry_two_pass[index];
      assign hold_even[index] = live & (~entry_parity[index] | entry_span1[index]);
      assign hold_odd[index]  = live & (entry_parity[index] | entry_span1[index]);
    end
  endgenerate

  assign bank_hold = {|hold_odd, |hold_even};

  assign head_valid    = entry_valid[head];
  assign head_issued   = entry_issued[head];
  assign head_start    = entry_start[head];
  assign head_length   = entry_length[head];
  assign head_split    = entry_split[head];
  assign head_parity   = entry_parity[head];
  assign head_two_pass = entry_two_pass[head];

endmodule
