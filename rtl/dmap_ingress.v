module dmap_ingress (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         scan_en,

  input  wire         s_sym_tvalid,
  output reg          s_sym_tready,
  input  wire [127:0] s_sym_tdata,
  input  wire [4:0]   s_sym_tuser,
  input  wire         s_sym_tlast,

  output wire         beat_valid,
  input  wire         beat_take,
  output wire [127:0] beat_data,
  output wire [3:0]   beat_lane_valid,
  output wire         beat_bank,
  output wire         beat_mod,
  output wire [7:0]   beat_scale,
  output wire [4:0]   beat_clip,
  output wire [2:0]   beat_tag,

  output wire         noise_valid,
  output wire [107:0] noise_word,
  output wire         noise_bank,
  output wire [7:0]   noise_ici_factor,
  input  wire         noise_done,
  input  wire         variance_pending,

  input  wire         ptrs_complete,
  output wire         header_take,
  output wire         header_ptrs,
  output wire         data_beat_take,

  input  wire         tracker_full,
  input  wire [11:0]  ring_free,
  input  wire         ring_odd_head,
  input  wire [1:0]   bank_hold,
  output wire         admit,
  output wire [10:0]  admit_length,
  output wire         admit_parity,
  output wire         admit_two_pass,
  output wire         admit_span1,
  output wire         block_done,
  output wire [10:0]  block_split,

  output reg  [1:0]   bank_mod,
  output reg  [15:0]  bank_scale,
  output reg  [9:0]   bank_clip
);

  localparam TYPE_HEADER     = 4'd1;
  localparam TYPE_DESCRIPTOR = 4'd2;
  localparam TYPE_NOISE      = 4'd3;
  localparam TYPE_PARAMS     = 4'd4;

  // port register and skid register
  reg         port_valid;
  reg [127:0] port_data;
  reg [4:0]   port_user;
  reg         port_last;

  reg         skid_valid;
  reg [127:0] skid_data;
  reg [4:0]   skid_user;
  reg         skid_last;

  wire port_take;
  wire input_transfer = s_sym_tvalid & s_sym_tready;
  wire port_free      = ~port_valid | port_take;
  wire port_load      = port_free & (skid_valid | input_transfer);
  wire skid_load      = input_transfer & ~port_free;
  wire skid_valid_next = skid_valid ? ~port_free : skid_load;

  wire port_clk;
  wire skid_clk;

  dmap_clock_gate u_port_gate (
    .clk     (clk),
    .enable  (port_load),
    .scan_en (scan_en),
    .gclk    (port_clk)
  );

  dmap_clock_gate u_skid_gate (
    .clk     (clk),
    .enable  (skid_load),
    .scan_en (scan_en),
    .gclk    (skid_clk)
  );

  always @(posedge port_clk) begin
    port_data <= skid_valid ? skid_data : s_sym_tdata;
    port_user <= skid_valid ? skid_user : s_sym_tuser;
    port_last <= skid_valid ? skid_last : s_sym_tlast;
  end

  always @(posedge skid_clk) begin
    skid_data <= s_sym_tdata;
    skid_user <= s_sym_tuser;
    skid_last <= s_sym_tlast;
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      port_valid   <= 1'b0;
      skid_valid   <= 1'b0;
      s_sym_tready <= 1'b0;
    end else begin
      port_valid   <= port_load | (port_valid & ~port_take);
      skid_valid   <= skid_valid_next;
      s_sym_tready <= ~skid_valid_next;
    end
  end

  // word decode
  wire       is_config   = port_valid & port_user[0];
  wire       is_data     = port_valid & ~port_user[0];
  wire [3:0] config_type = port_data[127:124];

  wire is_header     = is_config & (config_type == TYPE_HEADER);
  wire is_descriptor = is_config & (config_type == TYPE_DESCRIPTOR);
  wire is_noise      = is_config & (config_type == TYPE_NOISE);
  wire is_params     = is_config & (config_type == TYPE_PARAMS);
  wire is_unknown    = is_config & ~is_header & ~is_descriptor & ~is_noise & ~is_params;

  // symbol state
  reg        header_seen;
  reg        current_parity;
  reg [8:0]  group_count;
  reg [7:0]  ici_factor;
  reg [4:0]  clip;

  // block state
  reg        in_block;
  reg [10:0] block_length;
  reg [10:0] beat_index;
  reg        block_two_pass;
  reg        split_seen;
  reg [10:0] split_value;

  // header
  wire       header_parity  = port_data[0];
  wire [8:0] header_groups  = port_data[18:10];
  wire       header_legal   = (header_groups != 9'd0) & (header_groups <= 9'd256) &
                              (~header_seen | (header_parity != current_parity));
  wire       header_waits   = (~in_block & bank_hold[header_parity]) |
                              (port_data[19] & ~ptrs_complete);

  assign header_take = is_header & header_legal & ~header_waits;
  assign header_ptrs = port_data[19];

  // descriptor queue
  reg [12:0] descriptor_entry [0:3];
  reg [1:0]  descriptor_write;
  reg [1:0]  descriptor_read;
  reg [2:0]  descriptor_count;

  wire        descriptor_empty = (descriptor_count == 3'd0);
  wire        descriptor_full  = descriptor_count[2];
  wire [10:0] descriptor_length = descriptor_entry[descriptor_read][10:0];
  wire [1:0]  descriptor_span   = descriptor_entry[descriptor_read][12:11];
  wire        descriptor_push  = is_descriptor & (port_data[10:0] != 11'd0) & ~descriptor_full;

  always @(posedge clk)
    if (descriptor_push)
      descriptor_entry[descriptor_write] <= port_data[12:0];

  // noise word
  wire noise_legal = header_seen & (port_data[1:0] == 2'b00) & ({1'b0, port_data[7:0]} < group_count);

  assign noise_valid      = is_noise & noise_legal;
  assign noise_word       = port_data[107:0];
  assign noise_bank       = current_parity;
  assign noise_ici_factor = ici_factor;

  // admission of a block at its first beat
  wire block_start = ~in_block;
  wire beat_drop   = is_data & block_start & descriptor_empty;

  // a block over two or more symbol ends clears both banks, so it waits for both to drain
  wire banks_ready = descriptor_span[1] ? ~(bank_hold[0] | bank_hold[1]) :
                     descriptor_span[0] ? ~bank_hold[~current_parity] : 1'b1;
  // the ring takes the block whole, and while the oldest live block starts on an
  // odd slot it keeps the slot after the block free (see dmap_block_tracker)
  wire ring_room   = ({1'b0, descriptor_length} <= ring_free) &
                     ~(ring_odd_head & ({1'b0, descriptor_length} == ring_free));
  wire admit_ready = ring_room & ~tracker_full & banks_ready;

  assign beat_valid = is_data & ~variance_pending & ~beat_drop & (in_block | admit_ready);

  // port consumption
  assign port_take = (is_header & (~header_legal | ~header_waits)) |
                     is_descriptor | is_params | is_unknown |
                     (is_noise & (~noise_legal | noise_done)) |
                     beat_drop | beat_take;

  assign data_beat_take = beat_drop | beat_take;

  // first-pass beat
  wire [10:0] length_now = block_start ? descriptor_length : block_length;
  wire [10:0] index_now  = block_start ? 11'd0 : beat_index;
  wire        two_pass_now = block_start ? ~descriptor_span[1] : block_two_pass;
  wire        last_beat  = (index_now == length_now - 11'd1);
  wire        split_now  = ~block_start & split_seen;

  assign beat_data       = port_data;
  assign beat_lane_valid = port_user[4:1];
  assign beat_bank       = current_parity;
  assign beat_mod        = bank_mod[current_parity];
  assign beat_scale      = current_parity ? bank_scale[15:8] : bank_scale[7:0];
  assign beat_clip       = current_parity ? bank_clip[9:5] : bank_clip[4:0];
  assign beat_tag        = {1'b0, last_beat, ~two_pass_now};

  assign admit          = beat_take & block_start;
  assign admit_length   = descriptor_length;
  assign admit_parity   = current_parity;
  assign admit_two_pass = two_pass_now;
  assign admit_span1    = (descriptor_span == 2'd1);

  assign block_done  = beat_take & last_beat;
  assign block_split = split_now ? split_value : index_now + 11'd1;

  always @(posedge clk) begin
    if (beat_take) begin
      block_length <= length_now;
      beat_index   <= index_now + 11'd1;
      if (block_start)
        block_two_pass <= two_pass_now;
      if (port_last & ~split_now)
        split_value <= index_now + 11'd1;
    end
  end

  // control registers
  always @(posedge clk) begin
    if (!rst_n) begin
      header_seen      <= 1'b0;
      current_parity   <= 1'b0;
      group_count      <= 9'd0;
      ici_factor       <= 8'd0;
      clip             <= 5'd31;
      bank_mod         <= 2'b00;
      bank_scale       <= 16'd0;
      bank_clip        <= {5'd31, 5'd31};
      in_block         <= 1'b0;
      split_seen       <= 1'b0;
      descriptor_write <= 2'd0;
      descriptor_read  <= 2'd0;
      descriptor_count <= 3'd0;
    end else begin
      if (header_take) begin
        header_seen    <= 1'b1;
        current_parity <= header_parity;
        group_count    <= header_groups;
        if (header_parity) begin
          bank_mod[1]       <= port_data[1];
          bank_scale[15:8]  <= port_data[9:2];
          bank_clip[9:5]    <= clip;
        end else begin
          bank_mod[0]       <= port_data[1];
          bank_scale[7:0]   <= port_data[9:2];
          bank_clip[4:0]    <= clip;
        end
      end

      if (is_params & (port_data[12:8] != 5'd0)) begin
        ici_factor <= port_data[7:0];
        clip       <= port_data[12:8];
      end

      if (beat_take) begin
        in_block   <= ~last_beat;
        split_seen <= ~last_beat & (split_now | port_last);
      end

      if (descriptor_push)
        descriptor_write <= descriptor_write + 2'd1;
      if (admit)
        descriptor_read <= descriptor_read + 2'd1;
      descriptor_count <= descriptor_count + {2'b00, descriptor_push} - {2'b00, admit};
    end
  end

endmodule
