module dmap_feedback_unit (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        scan_en,

  input  wire        fb_valid,
  input  wire        fb_lane_valid,
  input  wire [10:0] fb_slot,
  input  wire        fb_bank,
  input  wire        fb_mod,
  input  wire [47:0] fb_llr,
  output reg         fb_busy,

  // symbol buffer
  output wire        buffer_read,
  output wire [10:0] buffer_slot,
  output wire [2:0]  buffer_select,
  input  wire [31:0] buffer_element,

  // variance write seen at stage 3
  input  wire        var_write,
  input  wire        var_bank,

  // accumulator port
  output wire        acc_read,
  output wire        acc_read_bank,
  output wire [7:0]  acc_read_group,
  output wire        acc_write,
  output wire        acc_write_bank,
  output wire [7:0]  acc_write_group,
  output wire [63:0] acc_write_word,
  input  wire [63:0] acc_rdata
);

  // stage occupancy
  reg [11:1] item_valid;
  reg [12:1] item_live;

  always @(posedge clk) begin
    if (!rst_n) begin
      item_valid <= 11'd0;
      item_live  <= 12'd0;
      fb_busy    <= 1'b0;
    end else begin
      item_valid <= {item_valid[10:1], fb_valid};
      item_live  <= {item_live[11:1], fb_valid & fb_lane_valid};
      fb_busy    <= fb_valid | (|item_valid[11:1]);
    end
  end

  // stage clocks, each enabled by the item in the stage before
  wire [13:2] stage_clk;

  genvar stage;
  generate
    for (stage = 2; stage <= 13; stage = stage + 1) begin : g_gate
      dmap_clock_gate u_gate (
        .clk     (clk),
        .enable  (item_live[stage - 1]),
        .scan_en (scan_en),
        .gclk    (stage_clk[stage])
      );
    end
  endgenerate

  // F1 input register
  reg [10:0] slot_f1;
  reg        bank_f1;
  reg        mod_f1;
  reg [47:0] llr_f1;

  always @(posedge clk) begin
    slot_f1 <= fb_slot;
    bank_f1 <= fb_bank;
    mod_f1  <= fb_mod;
    llr_f1  <= fb_llr;
  end

  // F2 buffer read
  reg [2:0]  select_f2;
  reg        bank_f2;
  reg        mod_f2;
  reg [47:0] llr_f2;

  assign buffer_read = item_live[1];
  assign buffer_slot = slot_f1;

  always @(posedge stage_clk[2]) begin
    select_f2 <= slot_f1[2:0];
    bank_f2   <= bank_f1;
    mod_f2    <= mod_f1;
    llr_f2    <= llr_f1;
  end

  assign buffer_select = select_f2;

  // F3 element select and soft bits
  function [6:0] soft_level;
    input [5:0] llr;
    reg   [5:0] magnitude;
    begin
      magnitude = llr[5] ? 6'd0 - llr : llr;
      case (magnitude)
        6'd0:          soft_level = 7'd0;
        6'd1:          soft_level = 7'd31;
        6'd2:          soft_level = 7'd59;
        6'd3:          soft_level = 7'd81;
        6'd4:          soft_level = 7'd97;
        6'd5:          soft_level = 7'd108;
        6'd6:          soft_level = 7'd115;
        6'd7:          soft_level = 7'd120;
        6'd8:          soft_level = 7'd122;
        6'd9:          soft_level = 7'd124;
        6'd10:         soft_level = 7'd125;
        6'd11, 6'd12:  soft_level = 7'd126;
        default:       soft_level = 7'd127;
      endcase
    end
  endfunction

  // T(l)
  function [7:0] soft_value;
    input [5:0] llr;
    begin
      soft_value = llr[5] ? 8'd0 - {1'b0, soft_level(llr)} : {1'b0, soft_level(llr)};
    end
  endfunction

  // 256 - T(l)
  function [8:0] soft_complement;
    input [5:0] llr;
    begin
      soft_complement = llr[5] ? 9'd256 + {2'b0, soft_level(llr)} : 9'd256 - {2'b0, soft_level(llr)};
    end
  endfunction

  // y >> 3 clamped to -255 .. 255
  function [8:0] quantize;
    input [11:0] value;
    begin
      quantize = (value[11:3] == 9'h100) ? 9'h101 : value[11:3];
    end
  endfunction

  reg       mod_f3;
  reg [8:0] location_f3;
  reg [8:0] yq_f3           [0:1];
  reg [7:0] soft_bit0_f3    [0:1];
  reg [7:0] soft_bit2_f3    [0:1];
  reg [7:0] soft_bit4_f3    [0:1];
  reg [8:0] first_factor_f3 [0:1];
  reg [8:0] low_factor_f3   [0:1];

  integer axis;

  always @(posedge stage_clk[3]) begin
    mod_f3      <= mod_f2;
    location_f3 <= {bank_f2, buffer_element[31:24]};
    yq_f3[0]    <= quantize(buffer_element[11:0]);
    yq_f3[1]    <= quantize(buffer_element[23:12]);
    for (axis = 0; axis < 2; axis = axis + 1) begin
      soft_bit0_f3[axis]    <= soft_value(llr_f2[6*axis +: 6]);
      soft_bit2_f3[axis]    <= soft_value(llr_f2[6*axis + 12 +: 6]);
      soft_bit4_f3[axis]    <= soft_value(llr_f2[6*axis + 24 +: 6]);
      first_factor_f3[axis] <= soft_complement(llr_f2[6*axis + 36 +: 6]);
      low_factor_f3[axis]   <= soft_complement(llr_f2[6*axis + 24 +: 6]);
    end
  end

  // F4 to F11 soft symbol, error and square halves
  wire [11:0] square_low  [0:1];
  wire [11:0] square_high [0:1];

  genvar axis_index;
  generate
    for (axis_index = 0; axis_index < 2; axis_index = axis_index + 1) begin : g_axis
      dmap_soft_axis u_axis (
        .stage_clk    (stage_clk[11:4]),
        .mod          (mod_f3),
        .yq           (yq_f3[axis_index]),
        .soft_bit0    (soft_bit0_f3[axis_index]),
        .soft_bit2    (soft_bit2_f3[axis_index]),
        .soft_bit4    (soft_bit4_f3[axis_index]),
        .first_factor (first_factor_f3[axis_index]),
        .low_factor   (low_factor_f3[axis_index]),
        .square_low   (square_low[axis_index]),
        .square_high  (square_high[axis_index])
      );
    end
  endgenerate

  // bank and group follow the item
  wire [8:0] location [3:12];

  assign location[3] = location_f3;

  generate
    for (stage = 4; stage <= 12; stage = stage + 1) begin : g_location
      reg [8:0] value;

      always @(posedge stage_clk[stage])
        value <= location[stage - 1];

      assign location[stage] = value;
    end
  endgenerate

  // F12 error power, and the accumulator read unless the running sum serves
  reg        running_valid;
  reg [8:0]  running_location;
  reg [31:0] running_word;
  reg [16:0] power_f12;
  reg        forward_f12;

  wire forward = running_valid & (running_location == location[11]);

  assign acc_read       = item_live[11] & ~forward;
  assign acc_read_bank  = location[11][8];
  assign acc_read_group = location[11][7:0];

  always @(posedge stage_clk[12]) begin
    power_f12   <= {5'd0, square_low[0]} + {1'b0, square_high[0], 4'd0}
                 + {5'd0, square_low[1]} + {1'b0, square_high[1], 4'd0};
    forward_f12 <= forward;
  end

  // F13 saturating add and write back
  function [31:0] accumulate;
    input [31:0] word;
    input [16:0] power;
    reg   [20:0] sum;
    begin
      sum = {1'b0, word[19:0]} + {4'd0, power};
      accumulate = (word[31:20] < 12'd31) ? {word[31:20] + 12'd1, sum[19:0] | {20{sum[20]}}} : word;
    end
  endfunction

  // one adder for each source keeps the muxes behind the macro's late output
  wire [31:0] running_sum = accumulate(running_word, power_f12);
  wire [31:0] bank0_sum   = accumulate(acc_rdata[31:0], power_f12);
  wire [31:0] bank1_sum   = accumulate(acc_rdata[63:32], power_f12);
  wire [31:0] new_word    = forward_f12 ? running_sum : location[12][8] ? bank1_sum : bank0_sum;

  // Each bank gets a write word of its own, taken from its own sum or the
  // running sum, so that no path leads from one bank's read data to the other
  // bank's write data. A bank is only written when the item's bank bit names it.
  wire [31:0] bank0_word  = forward_f12 ? running_sum : bank0_sum;
  wire [31:0] bank1_word  = forward_f12 ? running_sum : bank1_sum;

  // a full word is written back unchanged
  assign acc_write       = item_live[12];
  assign acc_write_bank  = location[12][8];
  assign acc_write_group = location[12][7:0];
  assign acc_write_word  = {bank1_word, bank0_word};

  always @(posedge stage_clk[13]) begin
    running_word     <= new_word;
    running_location <= location[12];
  end

  // a variance write may clear the word behind the running sum
  always @(posedge clk) begin
    if (!rst_n)
      running_valid <= 1'b0;
    else if (var_write & (var_bank == running_location[8]))
      running_valid <= 1'b0;
    else if (item_live[12])
      running_valid <= 1'b1;
  end

endmodule
