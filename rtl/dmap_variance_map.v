module dmap_variance_map (
  input  wire        clk,

  // demap item, stage 3
  input  wire        demap_var_access,
  input  wire        demap_var_write,
  input  wire        demap_acc_read,
  input  wire        demap_bank,
  input  wire [7:0]  demap_group,
  input  wire [31:0] demap_var_word,

  // demap read data, stage 4
  input  wire        demap_select_bank,
  output wire [31:0] demap_var_rdata,
  output wire [31:0] demap_acc_rdata,

  // feedback read, F12
  input  wire        feedback_acc_read,
  input  wire        feedback_read_bank,
  input  wire [7:0]  feedback_read_group,

  // feedback write words and read data of both banks, F13
  input  wire        feedback_acc_write,
  input  wire        feedback_write_bank,
  input  wire [7:0]  feedback_write_group,
  input  wire [63:0] feedback_write_word,
  output wire [63:0] feedback_acc_rdata
);

  wire [31:0] var_rdata [0:1];
  wire [31:0] acc_rdata [0:1];

  genvar bank;
  generate
    for (bank = 0; bank < 2; bank = bank + 1) begin : g_bank
      wire demap_hit          = demap_var_access & (demap_bank == bank);
      wire clear              = demap_hit & demap_var_write;
      wire demap_acc_hit      = clear | (demap_hit & demap_acc_read);
      wire feedback_write_hit = feedback_acc_write & (feedback_write_bank == bank);
      wire feedback_read_hit  = feedback_acc_read & (feedback_read_bank == bank);

      dmap_sram_256x32 u_var (
        .clk   (clk),
        .ce    (demap_hit),
        .we    (demap_var_write),
        .addr  (demap_group),
        .wdata (demap_var_word),
        .rdata (var_rdata[bank])
      );

      // demap item first, then the feedback write, then the feedback read
      dmap_sram_256x32 u_acc (
        .clk   (clk),
        .ce    (demap_acc_hit | feedback_write_hit | feedback_read_hit),
        .we    (clear | (~demap_acc_hit & feedback_write_hit)),
        .addr  (demap_acc_hit ? demap_group
                : feedback_write_hit ? feedback_write_group : feedback_read_group),
        .wdata (clear ? 32'd0 : feedback_write_word[32 * bank +: 32]),
        .rdata (acc_rdata[bank])
      );
    end
  endgenerate

  assign demap_var_rdata    = var_rdata[demap_select_bank];
  assign demap_acc_rdata    = acc_rdata[demap_select_bank];
  assign feedback_acc_rdata = {acc_rdata[1], acc_rdata[0]};

endmodule
