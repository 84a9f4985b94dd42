module dmap_slice #(
  parameter WINDOW = 20
) (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        scan_en,
  input  wire [3:0]  scan_in,
  output wire [3:0]  scan_out,

  input  wire        work_valid,
  input  wire [1:0]  work_kind,
  input  wire        work_lane_valid,
  input  wire [10:0] work_slot,
  input  wire        work_bank,
  input  wire [7:0]  work_group,
  input  wire        work_mod,
  input  wire [7:0]  work_scale,
  input  wire [4:0]  work_clip,
  input  wire [31:0] work_data,
  input  wire [2:0]  work_tag,

  input  wire        fb_valid,
  input  wire        fb_lane_valid,
  input  wire [10:0] fb_slot,
  input  wire        fb_bank,
  input  wire        fb_mod,
  input  wire [47:0] fb_llr,

  output wire        llr_valid,
  output wire        llr_lane_valid,
  output wire [47:0] llr_data,
  output wire [2:0]  llr_tag,
  output wire        fb_busy
);

  localparam KIND_FIRST    = 2'd0;
  localparam KIND_SECOND   = 2'd1;
  localparam KIND_VARIANCE = 2'd2;

  // chains are stitched in the layout
  assign scan_out = 4'd0;

  // stage 1 input register
  reg        valid_s1;
  reg [1:0]  kind_s1;
  reg        lane_valid_s1;
  reg [10:0] slot_s1;
  reg        bank_s1;
  reg [7:0]  group_s1;
  reg        mod_s1;
  reg [7:0]  scale_s1;
  reg [4:0]  clip_s1;
  reg [31:0] data_s1;
  reg [2:0]  tag_s1;

  always @(posedge clk) begin
    if (!rst_n)
      valid_s1 <= 1'b0;
    else
      valid_s1 <= work_valid;
  end

  always @(posedge clk) begin
    kind_s1       <= work_kind;
    lane_valid_s1 <= work_lane_valid;
    slot_s1       <= work_slot;
    bank_s1       <= work_bank;
    group_s1      <= work_group;
    mod_s1        <= work_mod;
    scale_s1      <= work_scale;
    clip_s1       <= work_clip;
    data_s1       <= work_data;
    tag_s1        <= work_tag;
  end

  // stage 2 symbol buffer access
  wire       clk_s2;
  reg        valid_s2;
  reg [1:0]  kind_s2;
  reg        lane_valid_s2;
  reg [2:0]  select_s2;
  reg        bank_s2;
  reg [7:0]  group_s2;
  reg        mod_s2;
  reg [7:0]  scale_s2;
  reg [4:0]  clip_s2;
  reg [31:0] data_s2;
  reg [2:0]  tag_s2;

  dmap_clock_gate u_gate_s2 (
    .clk     (clk),
    .enable  (valid_s1),
    .scan_en (scan_en),
    .gclk    (clk_s2)
  );

  always @(posedge clk) begin
    if (!rst_n)
      valid_s2 <= 1'b0;
    else
      valid_s2 <= valid_s1;
  end

  always @(posedge clk_s2) begin
    kind_s2       <= kind_s1;
    lane_valid_s2 <= lane_valid_s1;
    select_s2     <= slot_s1[2:0];
    bank_s2       <= bank_s1;
    group_s2      <= group_s1;
    mod_s2        <= mod_s1;
    scale_s2      <= scale_s1;
    clip_s2       <= clip_s1;
    data_s2       <= data_s1;
    tag_s2        <= tag_s1;
  end

  wire [31:0] buffer_demap_word;
  wire        buffer_demap_lane_valid;
  wire        buffer_feedback_read;
  wire [10:0] buffer_feedback_slot;
  wire [2:0]  buffer_feedback_select;
  wire [31:0] buffer_feedback_element;

  dmap_symbol_buffer u_symbol_buffer (
    .clk                   (clk),
    .rst_n                 (rst_n),
    .scan_en               (scan_en),
    .demap_write           (valid_s1 & (kind_s1 == KIND_FIRST)),
    .demap_read            (valid_s1 & (kind_s1 == KIND_SECOND)),
    .demap_slot            (slot_s1),
    .demap_lane_valid      (lane_valid_s1),
    .demap_element         (data_s1),
    .demap_select          (select_s2),
    .demap_read_element    (buffer_demap_word),
    .demap_read_lane_valid (buffer_demap_lane_valid),
    .feedback_read         (buffer_feedback_read),
    .feedback_slot         (buffer_feedback_slot),
    .feedback_select       (buffer_feedback_select),
    .feedback_read_element (buffer_feedback_element)
  );

  // stage 3 element select and variance-map access
  wire        first_s2    = kind_s2 == KIND_FIRST;
  wire        second_s2   = kind_s2 == KIND_SECOND;
  wire        variance_s2 = valid_s2 & (kind_s2 == KIND_VARIANCE);
  wire        demap_s2    = valid_s2 & (first_s2 | second_s2);
  wire [31:0] element_s3  = second_s2 ? buffer_demap_word : data_s2;

  // a replay takes its lane from the stored element, whatever work_lane_valid says
  wire        lane_valid_s3 = second_s2 ? buffer_demap_lane_valid : lane_valid_s2;

  wire       clk_s3;
  reg        bank_s3;

  dmap_clock_gate u_gate_s3 (
    .clk     (clk),
    .enable  (valid_s2),
    .scan_en (scan_en),
    .gclk    (clk_s3)
  );

  always @(posedge clk_s3)
    bank_s3 <= bank_s2;

  wire        feedback_acc_read;
  wire        feedback_acc_read_bank;
  wire [7:0]  feedback_acc_read_group;
  wire        feedback_acc_write;
  wire        feedback_acc_write_bank;
  wire [7:0]  feedback_acc_write_group;
  wire [63:0] feedback_acc_write_word;
  wire [63:0] feedback_acc_rdata;
  wire [31:0] var_s4;
  wire [31:0] acc_s4;

  dmap_variance_map u_variance_map (
    .clk                  (clk),
    .demap_var_access     (demap_s2 | variance_s2),
    .demap_var_write      (variance_s2),
    .demap_acc_read       (valid_s2 & second_s2),
    .demap_bank           (bank_s2),
    .demap_group          (variance_s2 ? group_s2 : element_s3[31:24]),
    .demap_var_word       (data_s2),
    .demap_select_bank    (bank_s3),
    .demap_var_rdata      (var_s4),
    .demap_acc_rdata      (acc_s4),
    .feedback_acc_read    (feedback_acc_read),
    .feedback_read_bank   (feedback_acc_read_bank),
    .feedback_read_group  (feedback_acc_read_group),
    .feedback_acc_write   (feedback_acc_write),
    .feedback_write_bank  (feedback_acc_write_bank),
    .feedback_write_group (feedback_acc_write_group),
    .feedback_write_word  (feedback_acc_write_word),
    .feedback_acc_rdata   (feedback_acc_rdata)
  );

  // stages 3 to 18
  dmap_demap_datapath #(.WINDOW(WINDOW)) u_datapath (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .s3_valid       (demap_s2),
    .s3_lane_valid  (lane_valid_s3),
    .s3_second_pass (second_s2),
    .s3_mod         (mod_s2),
    .s3_scale       (scale_s2),
    .s3_clip        (clip_s2),
    .s3_tag         (tag_s2),
    .s3_i           (element_s3[11:0]),
    .s3_q           (element_s3[23:12]),
    .s4_var         (var_s4),
    .s4_acc         (acc_s4),
    .llr_valid      (llr_valid),
    .llr_lane_valid (llr_lane_valid),
    .llr_data       (llr_data),
    .llr_tag        (llr_tag)
  );

  // feedback pipeline, F1 to F13
  dmap_feedback_unit u_feedback (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .fb_valid        (fb_valid),
    .fb_lane_valid   (fb_lane_valid),
    .fb_slot         (fb_slot),
    .fb_bank         (fb_bank),
    .fb_mod          (fb_mod),
    .fb_llr          (fb_llr),
    .fb_busy         (fb_busy),
    .buffer_read     (buffer_feedback_read),
    .buffer_slot     (buffer_feedback_slot),
    .buffer_select   (buffer_feedback_select),
    .buffer_element  (buffer_feedback_element),
    .var_write       (variance_s2),
    .var_bank        (bank_s2),
    .acc_read        (feedback_acc_read),
    .acc_read_bank   (feedback_acc_read_bank),
    .acc_read_group  (feedback_acc_read_group),
    .acc_write       (feedback_acc_write),
    .acc_write_bank  (feedback_acc_write_bank),
    .acc_write_group (feedback_acc_write_group),
    .acc_write_word  (feedback_acc_write_word),
    .acc_rdata       (feedback_acc_rdata)
  );

endmodule
