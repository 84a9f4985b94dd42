module dmap_top (
  input  wire         clk,
  input  wire         scan_clk,
  input  wire         rst_n,
  input  wire         test_mode,
  input  wire         scan_en,
  input  wire [19:0]  scan_in,
  output wire [19:0]  scan_out,

  input  wire         s_sym_tvalid,
  output wire         s_sym_tready,
  input  wire [127:0] s_sym_tdata,
  input  wire [4:0]   s_sym_tuser,
  input  wire         s_sym_tlast,

  input  wire         s_ptrs_valid,
  output wire         s_ptrs_ready,
  input  wire [63:0]  s_ptrs_data,
  input  wire         s_ptrs_last,

  input  wire         s_fb_tvalid,
  output wire         s_fb_tready,
  input  wire [191:0] s_fb_tdata,
  input  wire [4:0]   s_fb_tuser,
  input  wire         s_fb_tlast,

  output wire         m_llr_tvalid,
  input  wire         m_llr_tready,
  output wire [191:0] m_llr_tdata,
  output wire [5:0]   m_llr_tuser,
  output wire         m_llr_tlast
);

  // clock root and reset
  wire core_clk;
  wire rst_sync_n;

  dmap_clock_mux u_clock_mux (
    .clk       (clk),
    .scan_clk  (scan_clk),
    .test_mode (test_mode),
    .clk_out   (core_clk)
  );

  dmap_reset_sync u_reset_sync (
    .clk         (core_clk),
    .rst_n_async (rst_n),
    .rst_n_sync  (rst_sync_n)
  );

  reg [3:0] slice_rst_n;

  always @(posedge core_clk)
    slice_rst_n <= {4{rst_sync_n}};

  // ingress
  wire         beat_valid;
  wire         beat_take;
  wire [127:0] beat_data;
  wire [3:0]   beat_lane_valid;
  wire         beat_bank;
  wire         beat_mod;
  wire [7:0]   beat_scale;
  wire [4:0]   beat_clip;
  wire [2:0]   beat_tag;

  wire         noise_valid;
  wire [107:0] noise_word;
  wire         noise_bank;
  wire [7:0]   noise_ici_factor;
  wire         noise_done;
  wire         variance_pending;

  wire         ptrs_complete;
  wire         header_take;
  wire         header_ptrs;
  wire         data_beat_take;

  wire         tracker_full;
  wire [11:0]  ring_free;
  wire         ring_odd_head;
  wire [1:0]   bank_hold;
  wire         admit;
  wire [10:0]  admit_length;
  wire         admit_parity;
  wire         admit_two_pass;
  wire         admit_span1;
  wire         block_done;
  wire [10:0]  block_split;

  wire [1:0]   bank_mod;
  wire [15:0]  bank_scale;
  wire [9:0]   bank_clip;

  dmap_ingress u_ingress (
    .clk              (core_clk),
    .rst_n            (rst_sync_n),
    .scan_en          (scan_en),
    .s_sym_tvalid     (s_sym_tvalid),
    .s_sym_tready     (s_sym_tready),
    .s_sym_tdata      (s_sym_tdata),
    .s_sym_tuser      (s_sym_tuser),
    .s_sym_tlast      (s_sym_tlast),
    .beat_valid       (beat_valid),
    .beat_take        (beat_take),
    .beat_data        (beat_data),
    .beat_lane_valid  (beat_lane_valid),
    .beat_bank        (beat_bank),
    .beat_mod         (beat_mod),
    .beat_scale       (beat_scale),
    .beat_clip        (beat_clip),
    .beat_tag         (beat_tag),
    .noise_valid      (noise_valid),
    .noise_word       (noise_word),
    .noise_bank       (noise_bank),
    .noise_ici_factor (noise_ici_factor),
    .noise_done       (noise_done),
    .variance_pending (variance_pending),
    .ptrs_complete    (ptrs_complete),
    .header_take      (header_take),
    .header_ptrs      (header_ptrs),
    .data_beat_take   (data_beat_take),
    .tracker_full     (tracker_full),
    .ring_free        (ring_free),
    .ring_odd_head    (ring_odd_head),
    .bank_hold        (bank_hold),
    .admit            (admit),
    .admit_length     (admit_length),
    .admit_parity     (admit_parity),
    .admit_two_pass   (admit_two_pass),
    .admit_span1      (admit_span1),
    .block_done       (block_done),
    .block_split      (block_split),
    .bank_mod         (bank_mod),
    .bank_scale       (bank_scale),
    .bank_clip        (bank_clip)
  );

  // pt-rs store
  wire       phase_read;
  wire [6:0] phase_chunk;
  wire [9:0] phase_data;

  dmap_ptrs u_ptrs (
    .clk            (core_clk),
    .rst_n          (rst_sync_n),
    .s_ptrs_valid   (s_ptrs_valid),
    .s_ptrs_ready   (s_ptrs_ready),
    .s_ptrs_data    (s_ptrs_data),
    .s_ptrs_last    (s_ptrs_last),
    .header_take    (header_take),
    .header_ptrs    (header_ptrs),
    .data_beat_take (data_beat_take),
    .ptrs_complete  (ptrs_complete),
    .phase_read     (phase_read),
    .phase_chunk    (phase_chunk),
    .phase_data     (phase_data)
  );

  // variance writer
  wire        write_valid;
  wire        write_take;
  wire        write_bank;
  wire [7:0]  write_group;
  wire [31:0] write_word0;
  wire [31:0] write_word1;

  dmap_variance_writer u_variance_writer (
    .clk              (core_clk),
    .rst_n            (rst_sync_n),
    .scan_en          (scan_en),
    .noise_valid      (noise_valid),
    .noise_word       (noise_word),
    .noise_bank       (noise_bank),
    .noise_ici_factor (noise_ici_factor),
    .noise_done       (noise_done),
    .phase_read       (phase_read),
    .phase_chunk      (phase_chunk),
    .phase_data       (phase_data),
    .write_valid      (write_valid),
    .write_take       (write_take),
    .write_bank       (write_bank),
    .write_group      (write_group),
    .write_word0      (write_word0),
    .write_word1      (write_word1),
    .pending          (variance_pending)
  );

  // code-block tracker and ring
  wire        free_head;
  wire [10:0] next_slot;
  wire        head_valid;
  wire        head_issued;
  wire [10:0] head_start;
  wire [10:0] head_length;
  wire [10:0] head_split;
  wire        head_parity;
  wire        head_two_pass;

  dmap_block_tracker u_block_tracker (
    .clk            (core_clk),
    .rst_n          (rst_sync_n),
    .beat_take      (beat_take),
    .next_slot      (next_slot),
    .admit          (admit),
    .admit_length   (admit_length),
    .admit_parity   (admit_parity),
    .admit_two_pass (admit_two_pass),
    .admit_span1    (admit_span1),
    .block_done     (block_done),
    .block_split    (block_split),
    .free_head      (free_head),
    .tracker_full   (tracker_full),
    .ring_free      (ring_free),
    .ring_odd_head  (ring_odd_head),
    .bank_hold      (bank_hold),
    .head_valid     (head_valid),
    .head_issued    (head_issued),
    .head_start     (head_start),
    .head_length    (head_length),
    .head_split     (head_split),
    .head_parity    (head_parity),
    .head_two_pass  (head_two_pass)
  );

  // feedback ingress
  wire         any_fb_busy;
  wire         item_valid;
  wire         item_take;
  wire [10:0]  item_slot;
  wire         item_bank;
  wire         item_mod;
  wire [3:0]   item_lane_valid;
  wire [191:0] item_llr;

  wire         replay_valid;
  wire         replay_take;
  wire [10:0]  replay_slot;
  wire         replay_bank;
  wire         replay_mod;
  wire [7:0]   replay_scale;
  wire [4:0]   replay_clip;
  wire [2:0]   replay_tag;

  dmap_fb_ingress u_fb_ingress (
    .clk               (core_clk),
    .rst_n             (rst_sync_n),
    .scan_en           (scan_en),
    .s_fb_tvalid       (s_fb_tvalid),
    .s_fb_tready       (s_fb_tready),
    .s_fb_tdata        (s_fb_tdata),
    .s_fb_tuser        (s_fb_tuser),
    .s_fb_tlast        (s_fb_tlast),
    .head_valid        (head_valid),
    .head_issued       (head_issued),
    .head_start        (head_start),
    .head_length       (head_length),
    .head_split        (head_split),
    .head_parity       (head_parity),
    .head_two_pass     (head_two_pass),
    .free_head         (free_head),
    .bank_mod          (bank_mod),
    .bank_scale        (bank_scale),
    .bank_clip         (bank_clip),
    .fb_busy           (any_fb_busy),
    .item_valid        (item_valid),
    .item_take         (item_take),
    .item_slot         (item_slot),
    .item_bank         (item_bank),
    .item_mod          (item_mod),
    .item_lane_valid   (item_lane_valid),
    .item_llr          (item_llr),
    .replay_valid      (replay_valid),
    .replay_take       (replay_take),
    .replay_slot       (replay_slot),
    .replay_bank       (replay_bank),
    .replay_mod        (replay_mod),
    .replay_scale      (replay_scale),
    .replay_clip       (replay_clip),
    .replay_tag        (replay_tag)
  );

  // work arbiter and issue register
  wire         output_pass;
  wire         output_stored;
  wire         sent;
  wire         sent_pass;
  wire         issue;
  wire         issue_pass;

  wire         work_valid;
  wire [1:0]   work_kind;
  wire [3:0]   work_lane_valid;
  wire [10:0]  work_slot;
  wire         work_bank;
  wire [7:0]   work_group;
  wire         work_mod;
  wire [7:0]   work_scale;
  wire [4:0]   work_clip;
  wire [127:0] work_data;
  wire [2:0]   work_tag;

  wire         fb_valid;
  wire [3:0]   fb_lane_valid;
  wire [10:0]  fb_slot;
  wire         fb_bank;
  wire         fb_mod;
  wire [191:0] fb_llr;

  dmap_work_arbiter u_work_arbiter (
    .clk               (core_clk),
    .rst_n             (rst_sync_n),
    .scan_en           (scan_en),
    .write_valid       (write_valid),
    .write_take        (write_take),
    .write_bank        (write_bank),
    .write_group       (write_group),
    .write_word0       (write_word0),
    .write_word1       (write_word1),
    .beat_valid        (beat_valid),
    .beat_take         (beat_take),
    .beat_data         (beat_data),
    .beat_lane_valid   (beat_lane_valid),
    .beat_slot         (next_slot),
    .beat_bank         (beat_bank),
    .beat_mod          (beat_mod),
    .beat_scale        (beat_scale),
    .beat_clip         (beat_clip),
    .beat_tag          (beat_tag),
    .replay_valid      (replay_valid),
    .replay_take       (replay_take),
    .replay_slot       (replay_slot),
    .replay_bank       (replay_bank),
    .replay_mod        (replay_mod),
    .replay_scale      (replay_scale),
    .replay_clip       (replay_clip),
    .replay_tag        (replay_tag),
    .item_valid        (item_valid),
    .item_take         (item_take),
    .item_lane_valid   (item_lane_valid),
    .item_slot         (item_slot),
    .item_bank         (item_bank),
    .item_mod          (item_mod),
    .item_llr          (item_llr),
    .output_pass       (output_pass),
    .output_stored     (output_stored),
    .sent              (sent),
    .sent_pass         (sent_pass),
    .issue             (issue),
    .issue_pass        (issue_pass),
    .work_valid        (work_valid),
    .work_kind         (work_kind),
    .work_lane_valid   (work_lane_valid),
    .work_slot         (work_slot),
    .work_bank         (work_bank),
    .work_group        (work_group),
    .work_mod          (work_mod),
    .work_scale        (work_scale),
    .work_clip         (work_clip),
    .work_data         (work_data),
    .work_tag          (work_tag),
    .fb_valid          (fb_valid),
    .fb_lane_valid     (fb_lane_valid),
    .fb_slot           (fb_slot),
    .fb_bank           (fb_bank),
    .fb_mod            (fb_mod),
    .fb_llr            (fb_llr)
  );

  // spine and slices
  wire [3:0]   slice_work_valid;
  wire [7:0]   slice_work_kind;
  wire [3:0]   slice_work_lane_valid;
  wire [43:0]  slice_work_slot;
  wire [3:0]   slice_work_bank;
  wire [31:0]  slice_work_group;
  wire [3:0]   slice_work_mod;
  wire [31:0]  slice_work_scale;
  wire [19:0]  slice_work_clip;
  wire [127:0] slice_work_data;
  wire [11:0]  slice_work_tag;
  wire [3:0]   slice_fb_valid;
  wire [3:0]   slice_fb_lane_valid;
  wire [43:0]  slice_fb_slot;
  wire [3:0]   slice_fb_bank;
  wire [3:0]   slice_fb_mod;
  wire [191:0] slice_fb_llr;
  wire [3:0]   slice_llr_valid;
  wire [3:0]   slice_llr_lane_valid;
  wire [191:0] slice_llr_data;
  wire [11:0]  slice_llr_tag;
  wire [3:0]   slice_fb_busy;

  wire [3:0]   arrive_valid;
  wire [3:0]   arrive_lane_valid;
  wire [191:0] arrive_data;
  wire [11:0]  arrive_tag;
  wire [3:0]   spine_fb_busy;

  genvar slice;
  generate
    for (slice = 0; slice < 4; slice = slice + 1) begin : g_spine
      dmap_spine u_spine (
        .clk                (core_clk),
        .rst_n              (rst_sync_n),
        .scan_en            (scan_en),
        .in_work_valid      (work_valid),
        .in_work_kind       (work_kind),
        .in_work_lane_valid (work_lane_valid[slice]),
        .in_work_slot       (work_slot),
        .in_work_bank       (work_bank),
        .in_work_group      (work_group),
        .in_work_mod        (work_mod),
        .in_work_scale      (work_scale),
        .in_work_clip       (work_clip),
        .in_work_data       (work_data[32*slice +: 32]),
        .in_work_tag        (work_tag),
        .in_fb_valid        (fb_valid),
        .in_fb_lane_valid   (fb_lane_valid[slice]),
        .in_fb_slot         (fb_slot),
        .in_fb_bank         (fb_bank),
        .in_fb_mod          (fb_mod),
        .in_fb_llr          (fb_llr[48*slice +: 48]),
        .work_valid         (slice_work_valid[slice]),
        .work_kind          (slice_work_kind[2*slice +: 2]),
        .work_lane_valid    (slice_work_lane_valid[slice]),
        .work_slot          (slice_work_slot[11*slice +: 11]),
        .work_bank          (slice_work_bank[slice]),
        .work_group         (slice_work_group[8*slice +: 8]),
        .work_mod           (slice_work_mod[slice]),
        .work_scale         (slice_work_scale[8*slice +: 8]),
        .work_clip          (slice_work_clip[5*slice +: 5]),
        .work_data          (slice_work_data[32*slice +: 32]),
        .work_tag           (slice_work_tag[3*slice +: 3]),
        .fb_valid           (slice_fb_valid[slice]),
        .fb_lane_valid      (slice_fb_lane_valid[slice]),
        .fb_slot            (slice_fb_slot[11*slice +: 11]),
        .fb_bank            (slice_fb_bank[slice]),
        .fb_mod             (slice_fb_mod[slice]),
        .fb_llr             (slice_fb_llr[48*slice +: 48]),
        .llr_valid          (slice_llr_valid[slice]),
        .llr_lane_valid     (slice_llr_lane_valid[slice]),
        .llr_data           (slice_llr_data[48*slice +: 48]),
        .llr_tag            (slice_llr_tag[3*slice +: 3]),
        .fb_busy            (slice_fb_busy[slice]),
        .out_llr_valid      (arrive_valid[slice]),
        .out_llr_lane_valid (arrive_lane_valid[slice]),
        .out_llr_data       (arrive_data[48*slice +: 48]),
        .out_llr_tag        (arrive_tag[3*slice +: 3]),
        .out_fb_busy        (spine_fb_busy[slice])
      );
    end
  endgenerate

  dmap_slice u_slice_0 (
    .clk             (core_clk),
    .rst_n           (slice_rst_n[0]),
    .scan_en         (scan_en),
    .scan_in         (scan_in[7:4]),
    .scan_out        (scan_out[7:4]),
    .work_valid      (slice_work_valid[0]),
    .work_kind       (slice_work_kind[1:0]),
    .work_lane_valid (slice_work_lane_valid[0]),
    .work_slot       (slice_work_slot[10:0]),
    .work_bank       (slice_work_bank[0]),
    .work_group      (slice_work_group[7:0]),
    .work_mod        (slice_work_mod[0]),
    .work_scale      (slice_work_scale[7:0]),
    .work_clip       (slice_work_clip[4:0]),
    .work_data       (slice_work_data[31:0]),
    .work_tag        (slice_work_tag[2:0]),
    .fb_valid        (slice_fb_valid[0]),
    .fb_lane_valid   (slice_fb_lane_valid[0]),
    .fb_slot         (slice_fb_slot[10:0]),
    .fb_bank         (slice_fb_bank[0]),
    .fb_mod          (slice_fb_mod[0]),
    .fb_llr          (slice_fb_llr[47:0]),
    .llr_valid       (slice_llr_valid[0]),
    .llr_lane_valid  (slice_llr_lane_valid[0]),
    .llr_data        (slice_llr_data[47:0]),
    .llr_tag         (slice_llr_tag[2:0]),
    .fb_busy         (slice_fb_busy[0])
  );

  dmap_slice u_slice_1 (
    .clk             (core_clk),
    .rst_n           (slice_rst_n[1]),
    .scan_en         (scan_en),
    .scan_in         (scan_in[11:8]),
    .scan_out        (scan_out[11:8]),
    .work_valid      (slice_work_valid[1]),
    .work_kind       (slice_work_kind[3:2]),
    .work_lane_valid (slice_work_lane_valid[1]),
    .work_slot       (slice_work_slot[21:11]),
    .work_bank       (slice_work_bank[1]),
    .work_group      (slice_work_group[15:8]),
    .work_mod        (slice_work_mod[1]),
    .work_scale      (slice_work_scale[15:8]),
    .work_clip       (slice_work_clip[9:5]),
    .work_data       (slice_work_data[63:32]),
    .work_tag        (slice_work_tag[5:3]),
    .fb_valid        (slice_fb_valid[1]),
    .fb_lane_valid   (slice_fb_lane_valid[1]),
    .fb_slot         (slice_fb_slot[21:11]),
    .fb_bank         (slice_fb_bank[1]),
    .fb_mod          (slice_fb_mod[1]),
    .fb_llr          (slice_fb_llr[95:48]),
    .llr_valid       (slice_llr_valid[1]),
    .llr_lane_valid  (slice_llr_lane_valid[1]),
    .llr_data        (slice_llr_data[95:48]),
    .llr_tag         (slice_llr_tag[5:3]),
    .fb_busy         (slice_fb_busy[1])
  );

  dmap_slice u_slice_2 (
    .clk             (core_clk),
    .rst_n           (slice_rst_n[2]),
    .scan_en         (scan_en),
    .scan_in         (scan_in[15:12]),
    .scan_out        (scan_out[15:12]),
    .work_valid      (slice_work_valid[2]),
    .work_kind       (slice_work_kind[5:4]),
    .work_lane_valid (slice_work_lane_valid[2]),
    .work_slot       (slice_work_slot[32:22]),
    .work_bank       (slice_work_bank[2]),
    .work_group      (slice_work_group[23:16]),
    .work_mod        (slice_work_mod[2]),
    .work_scale      (slice_work_scale[23:16]),
    .work_clip       (slice_work_clip[14:10]),
    .work_data       (slice_work_data[95:64]),
    .work_tag        (slice_work_tag[8:6]),
    .fb_valid        (slice_fb_valid[2]),
    .fb_lane_valid   (slice_fb_lane_valid[2]),
    .fb_slot         (slice_fb_slot[32:22]),
    .fb_bank         (slice_fb_bank[2]),
    .fb_mod          (slice_fb_mod[2]),
    .fb_llr          (slice_fb_llr[143:96]),
    .llr_valid       (slice_llr_valid[2]),
    .llr_lane_valid  (slice_llr_lane_valid[2]),
    .llr_data        (slice_llr_data[143:96]),
    .llr_tag         (slice_llr_tag[8:6]),
    .fb_busy         (slice_fb_busy[2])
  );

  dmap_slice u_slice_3 (
    .clk             (core_clk),
    .rst_n           (slice_rst_n[3]),
    .scan_en         (scan_en),
    .scan_in         (scan_in[19:16]),
    .scan_out        (scan_out[19:16]),
    .work_valid      (slice_work_valid[3]),
    .work_kind       (slice_work_kind[7:6]),
    .work_lane_valid (slice_work_lane_valid[3]),
    .work_slot       (slice_work_slot[43:33]),
    .work_bank       (slice_work_bank[3]),
    .work_group      (slice_work_group[31:24]),
    .work_mod        (slice_work_mod[3]),
    .work_scale      (slice_work_scale[31:24]),
    .work_clip       (slice_work_clip[19:15]),
    .work_data       (slice_work_data[127:96]),
    .work_tag        (slice_work_tag[11:9]),
    .fb_valid        (slice_fb_valid[3]),
    .fb_lane_valid   (slice_fb_lane_valid[3]),
    .fb_slot         (slice_fb_slot[43:33]),
    .fb_bank         (slice_fb_bank[3]),
    .fb_mod          (slice_fb_mod[3]),
    .fb_llr          (slice_fb_llr[191:144]),
    .llr_valid       (slice_llr_valid[3]),
    .llr_lane_valid  (slice_llr_lane_valid[3]),
    .llr_data        (slice_llr_data[191:144]),
    .llr_tag         (slice_llr_tag[11:9]),
    .fb_busy         (slice_fb_busy[3])
  );

  // the top's own chains are stitched in the layout
  assign scan_out[3:0] = 4'd0;

  assign any_fb_busy = |spine_fb_busy;

  // reorder and egress; the slices work in lockstep, so one slice's valid and tag serve all
  // four, and slice 1's are taken because its return stage stands next to the reorder
  dmap_reorder u_reorder (
    .clk               (core_clk),
    .rst_n             (rst_sync_n),
    .scan_en           (scan_en),
    .arrive_valid      (arrive_valid[1]),
    .arrive_lane_valid (arrive_lane_valid),
    .arrive_data       (arrive_data),
    .arrive_tag        (arrive_tag[5:3]),
    .issue             (issue),
    .issue_pass        (issue_pass),
    .output_pass       (output_pass),
    .output_stored     (output_stored),
    .sent              (sent),
    .sent_pass         (sent_pass),
    .m_llr_tvalid      (m_llr_tvalid),
    .m_llr_tready      (m_llr_tready),
    .m_llr_tdata       (m_llr_tdata),
    .m_llr_tuser       (m_llr_tuser),
    .m_llr_tlast       (m_llr_tlast)
  );

endmodule
