// ----------------------------------------------------------------
// otaru.sv  Otaru-VLS value store and garbage collector
// ----------------------------------------------------------------

module otaru
  import otaru_pkg::*;
#(
  parameter int NUM_HEADS = 3
) (
  // Clocks, resets and test
  input  logic         clk_core,
  input  logic         clk_fab,
  input  logic         core_rst_n,
  input  logic         fab_rst_n,
  input  logic         scan_en,
  input  logic         scan_mode,
  input  logic [31:0]  scan_in,
  output logic [31:0]  scan_out,

  // Put stream
  input  logic [255:0] put_tdata,
  input  logic [31:0]  put_tkeep,
  input  logic         put_tlast,
  input  logic         put_tvalid,
  output logic         put_tready,

  // Index update stream
  output logic [127:0] idx_tdata,
  output logic [1:0]   idx_tuser,
  output logic         idx_tvalid,
  input  logic         idx_tready,

  // Page stream
  output logic [255:0] page_tdata,
  output logic [36:0]  page_tuser,
  output logic         page_tlast,
  output logic         page_tvalid,
  input  logic         page_tready,

  // Victim page stream
  input  logic [255:0] vic_tdata,
  input  logic [36:0]  vic_tuser,
  input  logic         vic_tlast,
  input  logic         vic_tvalid,
  output logic         vic_tready,

  // AXI4 master, write address
  output logic [3:0]   axi_awid,
  output logic [39:0]  axi_awaddr,
  output logic [7:0]   axi_awlen,
  output logic [2:0]   axi_awsize,
  output logic [1:0]   axi_awburst,
  output logic         axi_awvalid,
  input  logic         axi_awready,

  // AXI4 master, write data
  output logic [255:0] axi_wdata,
  output logic [31:0]  axi_wstrb,
  output logic         axi_wlast,
  output logic         axi_wvalid,
  input  logic         axi_wready,

  // AXI4 master, write response
  input  logic [3:0]   axi_bid,
  input  logic [1:0]   axi_bresp,
  input  logic         axi_bvalid,
  output logic         axi_bready,

  // AXI4 master, read address
  output logic [3:0]   axi_arid,
  output logic [39:0]  axi_araddr,
  output logic [7:0]   axi_arlen,
  output logic [2:0]   axi_arsize,
  output logic [1:0]   axi_arburst,
  output logic         axi_arvalid,
  input  logic         axi_arready,

  // AXI4 master, read data
  input  logic [3:0]   axi_rid,
  input  logic [255:0] axi_rdata,
  input  logic [1:0]   axi_rresp,
  input  logic         axi_rlast,
  input  logic         axi_rvalid,
  output logic         axi_rready
);

  localparam int HEAD_W = (NUM_HEADS > 4) ? 3 : 2;

  // Scan chains are stitched in the layout
  assign scan_out = '0;

  // ================================================================
  // Resets
  // ================================================================

  logic core_rst;
  logic fab_rst;
  logic core_rst_now;
  logic fab_rst_now;

  reset_sync u_core_reset (
    .clk       (clk_core),
    .rst_n     (core_rst_n),
    .scan_mode (scan_mode),
    .rst       (core_rst),
    .rst_now   (core_rst_now)
  );

  reset_sync u_fab_reset (
    .clk       (clk_fab),
    .rst_n     (fab_rst_n),
    .scan_mode (scan_mode),
    .rst       (fab_rst),
    .rst_now   (fab_rst_now)
  );

  // ================================================================
  // Port handshakes in reset
  // ================================================================

  // Each handshake falls with its reset pin, so no transfer completes in
  // reset even before the next clock edge
  logic put_tready_unit;
  logic idx_tvalid_unit;
  logic page_tvalid_unit;
  logic vic_tready_unit;
  logic axi_awvalid_unit;
  logic axi_wvalid_unit;
  logic axi_arvalid_unit;
  logic axi_bready_unit;
  logic axi_rready_unit;

  assign put_tready  = put_tready_unit & ~core_rst_now;
  assign idx_tvalid  = idx_tvalid_unit & ~core_rst_now;
  assign page_tvalid = page_tvalid_unit & ~core_rst_now;
  assign vic_tready  = vic_tready_unit & ~core_rst_now;
  assign axi_awvalid = axi_awvalid_unit & ~fab_rst_now;
  assign axi_wvalid  = axi_wvalid_unit & ~fab_rst_now;
  assign axi_arvalid = axi_arvalid_unit & ~fab_rst_now;
  assign axi_bready  = axi_bready_unit & ~fab_rst_now;
  assign axi_rready  = axi_rready_unit & ~fab_rst_now;

  // ================================================================
  // Ingress, configuration, hazard table, index egress
  // ================================================================

  // Host record stream to the heads
  logic                 host_valid;
  logic [2:0]           host_head;
  logic [NUM_HEADS-1:0] host_ready;
  logic [255:0]         host_data;
  logic                 host_first;
  logic                 host_last;
  logic [LEN_W-1:0]     host_len;
  logic [KEY_W-1:0]     host_key;
  logic [TAG_W-1:0]     host_tag;

  // Control packets
  logic         ctl_valid;
  logic         ctl_ready;
  logic [255:0] ctl_beat;
  logic         count_unknown;
  logic         count_malformed;
  logic         seq_load;
  logic [31:0]  seq_value;
  logic         ingress_hold;

  // Hazard table
  logic             hz_wr_valid;
  logic [KEY_W-1:0] hz_wr_key;
  logic [TAG_W-1:0] hz_wr_tag;
  logic             hz_room;
  logic             hz_match_valid;
  logic [KEY_W-1:0] hz_match_key;
  logic             hz_match_hit;
  logic             hz_rel_valid;
  logic [TAG_W-1:0] hz_rel_tag;
  logic [HAZARD_ENTRIES-1:0] hz_valid_mask;

  // Registers
  logic        gc_enable;
  logic        rebuild_req;
  logic [15:0] rebuild_period;
  logic [19:0] idle_seal_cycles;
  logic [39:0] map_base;
  logic [15:0] now;
  logic        flush_req;

  // Segment grants
  logic [NUM_HEADS-1:0] seg_req;
  logic [NUM_HEADS-1:0] seg_gnt;
  logic [SEG_W-1:0]     seg_gnt_seg;

  // Victim answers and ends
  logic             vans_valid;
  logic             vans_abort;
  logic             vend_valid;
  logic [SEG_W-1:0] vend_seg;
  logic [14:0]      vend_pages;

  // Segment table operations from control packets
  logic               cst_valid;
  logic               cst_ready;
  logic [2:0]         cst_kind;
  logic [SEG_W-1:0]   cst_seg;
  logic [UNITS_W-1:0] cst_units;
  logic [TIME_W-1:0]  cst_time;

  // Notices from configuration
  logic         cnot_valid;
  logic         cnot_ready;
  logic [127:0] cnot_data;

  // Index updates from the heads
  logic             hupd_valid;
  logic [KEY_W-1:0] hupd_key;
  logic [LOC_W-1:0] hupd_loc;
  logic [TAG_W-1:0] hupd_tag;
  logic             rupd_valid;
  logic [KEY_W-1:0] rupd_key;
  logic [LOC_W-1:0] rupd_loc;
  logic [LOC_W-1:0] rupd_old;
  logic             upd_room;

  // Notices from the relocator
  logic         rnot_valid;
  logic         rnot_ready;
  logic [1:0]   rnot_type;
  logic [127:0] rnot_data;

  // Drains of the index stream
  logic idx_drain_req;
  logic idx_drain_done;

  // Status for readback
  logic [7:0]       stat_heap_count;
  logic             stat_victim_busy;
  logic [SEG_W-1:0] stat_victim_seg;
  logic [14:0]      stat_victim_pages;
  logic [15:0]      stat_victim_errors;

  put_ingress #(
    .NUM_HEADS (NUM_HEADS)
  ) u_put_ingress (
    .clk             (clk_core),
    .rst             (core_rst),
    .scan_en         (scan_en),
    .put_tdata       (put_tdata),
    .put_tkeep       (put_tkeep),
    .put_tlast       (put_tlast),
    .put_tvalid      (put_tvalid),
    .put_tready      (put_tready_unit),
    .hz_wr_valid     (hz_wr_valid),
    .hz_wr_key       (hz_wr_key),
    .hz_wr_tag       (hz_wr_tag),
    .hz_room         (hz_room),
    .host_valid      (host_valid),
    .host_head       (host_head),
    .host_ready      (host_ready),
    .host_data       (host_data),
    .host_first      (host_first),
    .host_last       (host_last),
    .host_len        (host_len),
    .host_key        (host_key),
    .host_tag        (host_tag),
    .ctl_valid       (ctl_valid),
    .ctl_ready       (ctl_ready),
    .ctl_beat        (ctl_beat),
    .count_unknown   (count_unknown),
    .count_malformed (count_malformed),
    .seq_load        (seq_load),
    .seq_value       (seq_value),
    .ingress_hold    (ingress_hold)
  );

  cfg_regs #(
    .NUM_HEADS (NUM_HEADS)
  ) u_cfg_regs (
    .clk               (clk_core),
    .rst               (core_rst),
    .scan_en           (scan_en),
    .ctl_valid         (ctl_valid),
    .ctl_ready         (ctl_ready),
    .ctl_beat          (ctl_beat),
    .count_unknown     (count_unknown),
    .count_malformed   (count_malformed),
    .seq_load          (seq_load),
    .seq_value         (seq_value),
    .gc_enable         (gc_enable),
    .rebuild_req       (rebuild_req),
    .rebuild_period    (rebuild_period),
    .idle_seal_cycles  (idle_seal_cycles),
    .map_base          (map_base),
    .now               (now),
    .flush_req         (flush_req),
    .seg_req           (seg_req),
    .seg_gnt           (seg_gnt),
    .seg_gnt_seg       (seg_gnt_seg),
    .vans_valid        (vans_valid),
    .vans_abort        (vans_abort),
    .vend_valid        (vend_valid),
    .vend_seg          (vend_seg),
    .vend_pages        (vend_pages),
    .cst_valid         (cst_valid),
    .cst_ready         (cst_ready),
    .cst_kind          (cst_kind),
    .cst_seg           (cst_seg),
    .cst_units         (cst_units),
    .cst_time          (cst_time),
    .cnot_valid        (cnot_valid),
    .cnot_ready        (cnot_ready),
    .cnot_data         (cnot_data),
    .stat_heap_count   (stat_heap_count),
    .stat_victim_busy  (stat_victim_busy),
    .stat_victim_seg   (stat_victim_seg),
    .stat_victim_pages (stat_victim_pages),
    .stat_victim_errors (stat_victim_errors)
  );

  hazard_table u_hazard_table (
    .clk         (clk_core),
    .rst         (core_rst),
    .scan_en     (scan_en),
    .wr_valid    (hz_wr_valid),
    .wr_key      (hz_wr_key),
    .wr_tag      (hz_wr_tag),
    .room        (hz_room),
    .match_valid (hz_match_valid),
    .match_key   (hz_match_key),
    .match_hit   (hz_match_hit),
    .rel_valid   (hz_rel_valid),
    .rel_tag     (hz_rel_tag),
    .valid_mask  (hz_valid_mask)
  );

  index_egress u_index_egress (
    .clk        (clk_core),
    .rst        (core_rst),
    .scan_en    (scan_en),
    .idx_tdata  (idx_tdata),
    .idx_tuser  (idx_tuser),
    .idx_tvalid (idx_tvalid_unit),
    .idx_tready (idx_tready),
    .hupd_valid (hupd_valid),
    .hupd_key   (hupd_key),
    .hupd_loc   (hupd_loc),
    .hupd_tag   (hupd_tag),
    .rupd_valid (rupd_valid),
    .rupd_key   (rupd_key),
    .rupd_loc   (rupd_loc),
    .rupd_old   (rupd_old),
    .upd_room   (upd_room),
    .rel_valid  (hz_rel_valid),
    .rel_tag    (hz_rel_tag),
    .rnot_valid (rnot_valid),
    .rnot_ready (rnot_ready),
    .rnot_type  (rnot_type),
    .rnot_data  (rnot_data),
    .cnot_valid (cnot_valid),
    .cnot_ready (cnot_ready),
    .cnot_data  (cnot_data),
    .drain_req  (idx_drain_req),
    .drain_done (idx_drain_done)
  );

  // ================================================================
  // Log heads, frame pool, page egress
  // ================================================================

  // Relocated record stream to the heads
  logic                 rloc_valid;
  logic [2:0]           rloc_head;
  logic [NUM_HEADS-1:0] rloc_ready;
  logic [255:0]         rloc_data;
  logic                 rloc_first;
  logic                 rloc_last;
  logic [LEN_W-1:0]     rloc_len;
  logic [1:0]           rloc_src_word;
  logic [KEY_W-1:0]     rloc_key;
  logic [LOC_W-1:0]     rloc_old;
  logic                 rloc_crc_ok;

  // Per-head buses
  logic [NUM_HEADS-1:0]             head_hupd_valid;
  logic [NUM_HEADS-1:0][KEY_W-1:0]  head_hupd_key;
  logic [NUM_HEADS-1:0][LOC_W-1:0]  head_hupd_loc;
  logic [NUM_HEADS-1:0][TAG_W-1:0]  head_hupd_tag;
  logic [NUM_HEADS-1:0]             head_rupd_valid;
  logic [NUM_HEADS-1:0][KEY_W-1:0]  head_rupd_key;
  logic [NUM_HEADS-1:0][LOC_W-1:0]  head_rupd_loc;
  logic [NUM_HEADS-1:0][LOC_W-1:0]  head_rupd_old;
  logic [NUM_HEADS-1:0]             head_upd_held;
  logic [NUM_HEADS-1:0]             head_upd_held_host;
  logic [NUM_HEADS-1:0]             head_upd_rloc_due;

  logic [NUM_HEADS-1:0]             frm_req;
  logic [NUM_HEADS-1:0]             frm_gnt;
  logic [NUM_HEADS-1:0]             frm_req_high;
  logic [NUM_HEADS-1:0]             frm_wr_en;
  logic [NUM_HEADS-1:0][8:0]        frm_wr_beat;
  logic [NUM_HEADS-1:0][2:0]        frm_wr_sel;
  logic [NUM_HEADS-1:0][255:0]      frm_wr_data;
  logic [NUM_HEADS-1:0]             frm_wr_ok_low;
  logic [NUM_HEADS-1:0]             frm_wr_ok_high;
  logic [NUM_HEADS-1:0]             frm_seal;
  logic [NUM_HEADS-1:0][PUSER_W-1:0] frm_seal_paddr;
  logic [NUM_HEADS-1:0]             frm_nonempty;

  logic [NUM_HEADS-1:0]               st_valid;
  logic [NUM_HEADS-1:0]               st_ready;
  logic [NUM_HEADS-1:0][2:0]          st_kind;
  logic [NUM_HEADS-1:0][SEG_W-1:0]    st_seg;
  logic [NUM_HEADS-1:0][UNITS_W-1:0]  st_units;
  logic [NUM_HEADS-1:0][TIME_W-1:0]   st_time;

  // Frame pool to page egress
  logic               egr_valid;
  logic               egr_ready;
  logic [PUSER_W-1:0] egr_paddr;
  logic               egr_rd_en;
  logic [8:0]         egr_rd_beat;
  logic [255:0]       egr_rd_data;
  logic               egr_low_done;
  logic               egr_frame_done;

  // Drains of the frames
  logic frame_drain_req;
  logic frame_drain_done;

  // Updates: at most one host and one relocation update per cycle
  always_comb begin
    hupd_valid = 1'b0;
    hupd_key   = '0;
    hupd_loc   = '0;
    hupd_tag   = '0;
    rupd_valid = 1'b0;
    rupd_key   = '0;
    rupd_loc   = '0;
    rupd_old   = '0;
    for (int head = 0; head < NUM_HEADS; head++) begin
      if (head_hupd_valid[head]) begin
        hupd_valid = 1'b1;
        hupd_key   = head_hupd_key[head];
        hupd_loc   = head_hupd_loc[head];
        hupd_tag   = head_hupd_tag[head];
      end
      if (head_rupd_valid[head]) begin
        rupd_valid = 1'b1;
        rupd_key   = head_rupd_key[head];
        rupd_loc   = head_rupd_loc[head];
        rupd_old   = head_rupd_old[head];
      end
    end
  end

  for (genvar head = 0; head < NUM_HEADS; head++) begin : g_head
    log_head #(
      .HEAD      (head),
      .NUM_HEADS (NUM_HEADS)
    ) u_log_head (
      .clk              (clk_core),
      .rst              (core_rst),
      .scan_en          (scan_en),
      .host_valid       (host_valid),
      .host_head        (host_head),
      .host_ready       (host_ready[head]),
      .host_data        (host_data),
      .host_first       (host_first),
      .host_last        (host_last),
      .host_len         (host_len),
      .host_key         (host_key),
      .host_tag         (host_tag),
      .rloc_valid       (rloc_valid),
      .rloc_head        (rloc_head),
      .rloc_ready       (rloc_ready[head]),
      .rloc_data        (rloc_data),
      .rloc_first       (rloc_first),
      .rloc_last        (rloc_last),
      .rloc_len         (rloc_len),
      .rloc_src_word    (rloc_src_word),
      .rloc_key         (rloc_key),
      .rloc_old         (rloc_old),
      .rloc_crc_ok      (rloc_crc_ok),
      .hupd_valid       (head_hupd_valid[head]),
      .hupd_key         (head_hupd_key[head]),
      .hupd_loc         (head_hupd_loc[head]),
      .hupd_tag         (head_hupd_tag[head]),
      .rupd_valid       (head_rupd_valid[head]),
      .rupd_key         (head_rupd_key[head]),
      .rupd_loc         (head_rupd_loc[head]),
      .rupd_old         (head_rupd_old[head]),
      .upd_room         (upd_room),
      .upd_held         (head_upd_held[head]),
      .upd_held_host    (head_upd_held_host[head]),
      .upd_rloc_due     (head_upd_rloc_due[head]),
      .held_heads       (head_upd_held),
      .held_host_heads  (head_upd_held_host),
      .rloc_due_any     (|head_upd_rloc_due),
      .frm_req          (frm_req[head]),
      .frm_gnt          (frm_gnt[head]),
      .frm_req_high     (frm_req_high[head]),
      .frm_wr_en        (frm_wr_en[head]),
      .frm_wr_beat      (frm_wr_beat[head]),
      .frm_wr_sel       (frm_wr_sel[head]),
      .frm_wr_data      (frm_wr_data[head]),
      .frm_wr_ok_low    (frm_wr_ok_low[head]),
      .frm_wr_ok_high   (frm_wr_ok_high[head]),
      .frm_seal         (frm_seal[head]),
      .frm_seal_paddr   (frm_seal_paddr[head]),
      .frm_nonempty     (frm_nonempty[head]),
      .seg_req          (seg_req[head]),
      .seg_gnt          (seg_gnt[head]),
      .seg_gnt_seg      (seg_gnt_seg),
      .st_valid         (st_valid[head]),
      .st_ready         (st_ready[head]),
      .st_kind          (st_kind[head]),
      .st_seg           (st_seg[head]),
      .st_units         (st_units[head]),
      .st_time          (st_time[head]),
      .flush_req        (flush_req),
      .drain_req        (frame_drain_req),
      .idle_seal_cycles (idle_seal_cycles),
      .now              (now)
    );
  end

  frame_pool #(
    .NUM_HEADS (NUM_HEADS)
  ) u_frame_pool (
    .clk            (clk_core),
    .rst            (core_rst),
    .scan_en        (scan_en),
    .frm_req        (frm_req),
    .frm_gnt        (frm_gnt),
    .frm_req_high   (frm_req_high),
    .frm_wr_en      (frm_wr_en),
    .frm_wr_beat    (frm_wr_beat),
    .frm_wr_sel     (frm_wr_sel),
    .frm_wr_data    (frm_wr_data),
    .frm_wr_ok_low  (frm_wr_ok_low),
    .frm_wr_ok_high (frm_wr_ok_high),
    .frm_seal       (frm_seal),
    .frm_seal_paddr (frm_seal_paddr),
    .frm_nonempty   (frm_nonempty),
    .egr_valid      (egr_valid),
    .egr_ready      (egr_ready),
    .egr_paddr      (egr_paddr),
    .egr_rd_en      (egr_rd_en),
    .egr_rd_beat    (egr_rd_beat),
    .egr_rd_data    (egr_rd_data),
    .egr_low_done   (egr_low_done),
    .egr_frame_done (egr_frame_done),
    .drain_req      (frame_drain_req),
    .drain_done     (frame_drain_done)
  );

  page_egress u_page_egress (
    .clk            (clk_core),
    .rst            (core_rst),
    .scan_en        (scan_en),
    .page_tdata     (page_tdata),
    .page_tuser     (page_tuser),
    .page_tlast     (page_tlast),
    .page_tvalid    (page_tvalid_unit),
    .page_tready    (page_tready),
    .egr_valid      (egr_valid),
    .egr_ready      (egr_ready),
    .egr_paddr      (egr_paddr),
    .egr_rd_en      (egr_rd_en),
    .egr_rd_beat    (egr_rd_beat),
    .egr_rd_data    (egr_rd_data),
    .egr_low_done   (egr_low_done),
    .egr_frame_done (egr_frame_done)
  );

  // ================================================================
  // Relocator, validity bitmap, AXI4 master
  // ================================================================

  // Victim hand-over from the GC scheduler
  logic             victim_valid;
  logic             victim_ready;
  logic [SEG_W-1:0] victim_seg;
  logic [SCORE_W-1:0] victim_score;
  logic             victim_done;
  logic             victim_abort;

  // Bitmap lookups and window loads
  logic        bm_lookup_valid;
  logic [16:0] bm_lookup_granule;
  logic        bm_lookup_bit;
  logic        bm_load_valid;
  logic [8:0]  bm_load_line;
  logic [255:0] bm_load_data;

  // Window exchange requests to the AXI4 master
  logic        win_req;
  logic        win_write;
  logic [39:0] win_addr;
  logic        win_done;
  logic        win_error;
  logic        win_restart;

  relocator #(
    .NUM_HEADS (NUM_HEADS)
  ) u_relocator (
    .clk               (clk_core),
    .rst               (core_rst),
    .scan_en           (scan_en),
    .vic_tdata         (vic_tdata),
    .vic_tuser         (vic_tuser),
    .vic_tlast         (vic_tlast),
    .vic_tvalid        (vic_tvalid),
    .vic_tready        (vic_tready_unit),
    .rloc_valid        (rloc_valid),
    .rloc_head         (rloc_head),
    .rloc_ready        (rloc_ready),
    .rloc_data         (rloc_data),
    .rloc_first        (rloc_first),
    .rloc_last         (rloc_last),
    .rloc_len          (rloc_len),
    .rloc_src_word     (rloc_src_word),
    .rloc_key          (rloc_key),
    .rloc_old          (rloc_old),
    .rloc_crc_ok       (rloc_crc_ok),
    .hz_match_valid    (hz_match_valid),
    .hz_match_key      (hz_match_key),
    .hz_match_hit      (hz_match_hit),
    .hz_valid_mask     (hz_valid_mask),
    .hz_rel_valid      (hz_rel_valid),
    .hz_rel_tag        (hz_rel_tag),
    .bm_lookup_valid   (bm_lookup_valid),
    .bm_lookup_granule (bm_lookup_granule),
    .bm_lookup_bit     (bm_lookup_bit),
    .win_req           (win_req),
    .win_write         (win_write),
    .win_addr          (win_addr),
    .win_done          (win_done),
    .win_error         (win_error),
    .win_restart       (win_restart),
    .map_base          (map_base),
    .victim_valid      (victim_valid),
    .victim_ready      (victim_ready),
    .victim_seg        (victim_seg),
    .victim_score      (victim_score),
    .victim_done       (victim_done),
    .victim_abort      (victim_abort),
    .vans_valid        (vans_valid),
    .vans_abort        (vans_abort),
    .vend_valid        (vend_valid),
    .vend_seg          (vend_seg),
    .vend_pages        (vend_pages),
    .frame_drain_req   (frame_drain_req),
    .frame_drain_done  (frame_drain_done),
    .idx_drain_req     (idx_drain_req),
    .idx_drain_done    (idx_drain_done),
    .rnot_valid        (rnot_valid),
    .rnot_ready        (rnot_ready),
    .rnot_type         (rnot_type),
    .rnot_data         (rnot_data),
    .stat_victim_busy  (stat_victim_busy),
    .stat_victim_seg   (stat_victim_seg),
    .stat_victim_pages (stat_victim_pages),
    .stat_victim_errors (stat_victim_errors)
  );

  validity_bitmap u_validity_bitmap (
    .clk            (clk_core),
    .rst            (core_rst),
    .scan_en        (scan_en),
    .lookup_valid   (bm_lookup_valid),
    .lookup_granule (bm_lookup_granule),
    .lookup_bit     (bm_lookup_bit),
    .load_valid     (bm_load_valid),
    .load_line      (bm_load_line),
    .load_data      (bm_load_data)
  );

  axi_master u_axi_master (
    .clk_core    (clk_core),
    .core_rst    (core_rst),
    .clk_fab     (clk_fab),
    .fab_rst     (fab_rst),
    .scan_en     (scan_en),
    .win_req     (win_req),
    .win_write   (win_write),
    .win_addr    (win_addr),
    .win_done    (win_done),
    .win_error   (win_error),
    .win_restart (win_restart),
    .load_valid  (bm_load_valid),
    .load_line   (bm_load_line),
    .load_data   (bm_load_data),
    .axi_awid    (axi_awid),
    .axi_awaddr  (axi_awaddr),
    .axi_awlen   (axi_awlen),
    .axi_awsize  (axi_awsize),
    .axi_awburst (axi_awburst),
    .axi_awvalid (axi_awvalid_unit),
    .axi_awready (axi_awready),
    .axi_wdata   (axi_wdata),
    .axi_wstrb   (axi_wstrb),
    .axi_wlast   (axi_wlast),
    .axi_wvalid  (axi_wvalid_unit),
    .axi_wready  (axi_wready),
    .axi_bid     (axi_bid),
    .axi_bresp   (axi_bresp),
    .axi_bvalid  (axi_bvalid),
    .axi_bready  (axi_bready_unit),
    .axi_arid    (axi_arid),
    .axi_araddr  (axi_araddr),
    .axi_arlen   (axi_arlen),
    .axi_arsize  (axi_arsize),
    .axi_arburst (axi_arburst),
    .axi_arvalid (axi_arvalid_unit),
    .axi_arready (axi_arready),
    .axi_rid     (axi_rid),
    .axi_rdata   (axi_rdata),
    .axi_rresp   (axi_rresp),
    .axi_rlast   (axi_rlast),
    .axi_rvalid  (axi_rvalid),
    .axi_rready  (axi_rready_unit)
  );

  // ================================================================
  // Segment table, victim heap, GC scheduler
  // ================================================================

  // Rebuild scan and victim check reads
  logic               sc_rd_valid;
  logic               sc_rd_ready;
  logic [SEG_W-1:0]   sc_rd_seg;
  logic               sc_rd_resp;
  logic [UNITS_W-1:0] sc_rd_units;
  logic [TIME_W-1:0]  sc_rd_time;
  logic               sc_free_valid;
  logic [SEG_W-1:0]   sc_free_seg;

  // Heap operations
  logic               heap_op_valid;
  logic               heap_op_ready;
  logic [1:0]         heap_op_kind;
  logic [SCORE_W-1:0] heap_op_score;
  logic [SEG_W-1:0]   heap_op_seg;
  logic               heap_top_valid;
  logic [SCORE_W-1:0] heap_top_score;
  logic [SEG_W-1:0]   heap_top_seg;
  logic [7:0]         heap_count;

  segment_table #(
    .NUM_HEADS (NUM_HEADS)
  ) u_segment_table (
    .clk        (clk_core),
    .rst        (core_rst),
    .scan_en    (scan_en),
    .st_valid   (st_valid),
    .st_ready   (st_ready),
    .st_kind    (st_kind),
    .st_seg     (st_seg),
    .st_units   (st_units),
    .st_time    (st_time),
    .cst_valid  (cst_valid),
    .cst_ready  (cst_ready),
    .cst_kind   (cst_kind),
    .cst_seg    (cst_seg),
    .cst_units  (cst_units),
    .cst_time   (cst_time),
    .free_valid (sc_free_valid),
    .free_seg   (sc_free_seg),
    .rd_valid   (sc_rd_valid),
    .rd_ready   (sc_rd_ready),
    .rd_seg     (sc_rd_seg),
    .rd_resp    (sc_rd_resp),
    .rd_units   (sc_rd_units),
    .rd_time    (sc_rd_time),
    .init_busy  (ingress_hold)
  );

  victim_heap u_victim_heap (
    .clk       (clk_core),
    .rst       (core_rst),
    .scan_en   (scan_en),
    .op_valid  (heap_op_valid),
    .op_ready  (heap_op_ready),
    .op_kind   (heap_op_kind),
    .op_score  (heap_op_score),
    .op_seg    (heap_op_seg),
    .top_valid (heap_top_valid),
    .top_score (heap_top_score),
    .top_seg   (heap_top_seg),
    .count     (heap_count)
  );

  gc_scheduler u_gc_scheduler (
    .clk            (clk_core),
    .rst            (core_rst),
    .scan_en        (scan_en),
    .gc_enable      (gc_enable),
    .rebuild_req    (rebuild_req),
    .rebuild_period (rebuild_period),
    .now            (now),
    .rd_valid       (sc_rd_valid),
    .rd_ready       (sc_rd_ready),
    .rd_seg         (sc_rd_seg),
    .rd_resp        (sc_rd_resp),
    .rd_units       (sc_rd_units),
    .rd_time        (sc_rd_time),
    .free_valid     (sc_free_valid),
    .free_seg       (sc_free_seg),
    .heap_op_valid  (heap_op_valid),
    .heap_op_ready  (heap_op_ready),
    .heap_op_kind   (heap_op_kind),
    .heap_op_score  (heap_op_score),
    .heap_op_seg    (heap_op_seg),
    .heap_top_valid (heap_top_valid),
    .heap_top_score (heap_top_score),
    .heap_top_seg   (heap_top_seg),
    .victim_valid   (victim_valid),
    .victim_ready   (victim_ready),
    .victim_seg     (victim_seg),
    .victim_score   (victim_score),
    .victim_done    (victim_done),
    .victim_abort   (victim_abort)
  );

  assign stat_heap_count = heap_count;

endmodule
