// Adaptive double-device-correction lockstep controller for one DDR5 channel.
module unakite_lsc #(
  parameter int QUEUE_DEPTH = 24
) (
  input  logic         clk,
  input  logic         axi_clk,
  input  logic         rst_n,
  input  logic         axi_rst_n,
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out,
  output logic         irq,

  // MESH RING
  input  logic         ring_in_valid,
  input  logic [575:0] ring_in_data,
  output logic         ring_out_valid,
  output logic [575:0] ring_out_data,

  // AXI4-LITE
  input  logic         axi_awvalid,
  output logic         axi_awready,
  input  logic [11:0]  axi_awaddr,
  input  logic         axi_wvalid,
  output logic         axi_wready,
  input  logic [31:0]  axi_wdata,
  input  logic [3:0]   axi_wstrb,
  output logic         axi_bvalid,
  input  logic         axi_bready,
  output logic [1:0]   axi_bresp,
  input  logic         axi_arvalid,
  output logic         axi_arready,
  input  logic [11:0]  axi_araddr,
  output logic         axi_rvalid,
  input  logic         axi_rready,
  output logic [31:0]  axi_rdata,
  output logic [1:0]   axi_rresp,

  // REQUESTS
  input  logic         req_valid,
  output logic         req_ready,
  input  logic         req_write,
  input  logic [7:0]   req_tag,
  input  logic [2:0]   req_rank,
  input  logic [4:0]   req_bank,
  input  logic [16:0]  req_row,
  input  logic [6:0]   req_col,
  input  logic         req_half,

  // WRITE DATA PULL
  output logic         wd_req_valid,
  output logic [7:0]   wd_req_tag,
  input  logic         wd_rsp_valid,
  input  logic [511:0] wd_rsp_data,

  // COMPLETIONS
  output logic         cpl_valid,
  input  logic         cpl_ready,
  output logic [7:0]   cpl_tag,
  output logic         cpl_write,
  output logic         cpl_error,
  output logic [511:0] cpl_data,

  // SCHEDULER LINK, SUBCHANNEL 0
  output logic         sch0_cmd_valid,
  output logic         sch0_cmd_write,
  output logic [2:0]   sch0_cmd_rank,
  output logic [4:0]   sch0_cmd_bank,
  output logic [16:0]  sch0_cmd_row,
  output logic [6:0]   sch0_cmd_col,
  output logic         sch0_cmd_bc8,
  output logic         sch0_cmd_half,
  output logic         sch0_cmd_paired,
  output logic [5:0]   sch0_cmd_id,
  input  logic         sch0_credit,
  input  logic         sch0_rd_issue,
  input  logic [5:0]   sch0_rd_id,
  input  logic         sch0_wr_issue,
  input  logic [5:0]   sch0_wr_id,

  // SCHEDULER LINK, SUBCHANNEL 1
  output logic         sch1_cmd_valid,
  output logic         sch1_cmd_write,
  output logic [2:0]   sch1_cmd_rank,
  output logic [4:0]   sch1_cmd_bank,
  output logic [16:0]  sch1_cmd_row,
  output logic [6:0]   sch1_cmd_col,
  output logic         sch1_cmd_bc8,
  output logic         sch1_cmd_half,
  output logic         sch1_cmd_paired,
  output logic [5:0]   sch1_cmd_id,
  input  logic         sch1_credit,
  input  logic         sch1_rd_issue,
  input  logic [5:0]   sch1_rd_id,
  input  logic         sch1_wr_issue,
  input  logic [5:0]   sch1_wr_id,

  // DFI DATA
  output logic [319:0] dfi0_wrdata,
  output logic         dfi0_wrdata_en,
  input  logic [319:0] dfi0_rddata,
  input  logic         dfi0_rddata_valid,
  output logic [319:0] dfi1_wrdata,
  output logic         dfi1_wrdata_en,
  input  logic [319:0] dfi1_rddata,
  input  logic         dfi1_rddata_valid
);

  // RESETS
  logic core_rst_n;
  logic axi_side_rst_n;

  lsc_reset_sync u_core_reset (
    .clk       (clk),
    .test_mode (test_mode),
    .rst_n_in  (rst_n),
    .rst_n_out (core_rst_n)
  );

  // An AXI reset takes the AXI side down at once, so that BVALID and RVALID
  // are low from the assertion, and lets it out two axi_clk edges after the
  // release.
  lsc_reset_sync #(
    .ASYNC_ASSERT (1'b1)
  ) u_axi_reset (
    .clk       (axi_clk),
    .test_mode (test_mode),
    .rst_n_in  (axi_rst_n),
    .rst_n_out (axi_side_rst_n)
  );

  // Scan chains are stitched in the layout, so the RTL ties the outputs low.
  assign scan_out = '0;

  // MESH RING STAGES
  logic         ring_mid_valid;
  logic [575:0] ring_mid_data;

  lsc_ring_stage u_ring_north (
    .clk       (clk),
    .scan_en   (scan_en),
    .in_valid  (ring_in_valid),
    .in_data   (ring_in_data),
    .out_valid (ring_mid_valid),
    .out_data  (ring_mid_data)
  );

  lsc_ring_stage u_ring_south (
    .clk       (clk),
    .scan_en   (scan_en),
    .in_valid  (ring_mid_valid),
    .in_data   (ring_mid_data),
    .out_valid (ring_out_valid),
    .out_data  (ring_out_data)
  );

  // CONFIGURATION AND STATUS
  logic [31:0] cfg_threshold;
  logic [3:0]  cfg_wr_lead;
  logic [17:0] cfg_copy_rows;
  logic [7:0]  cfg_copy_columns;
  logic [15:0] cfg_copy_interval;

  logic        sw_request_valid;
  logic [2:0]  sw_request_rank;
  logic [4:0]  sw_request_device;

  logic        map_req_valid;
  logic        map_req_write;
  logic [7:0]  map_req_address;
  logic [31:0] map_req_wdata;
  logic        map_rsp_valid;
  logic        map_rsp_error;
  logic [31:0] map_rsp_rdata;

  logic        cnt_req_valid;
  logic        cnt_req_write;
  logic [7:0]  cnt_req_address;
  logic [31:0] cnt_req_wdata;
  logic        cnt_rsp_valid;
  logic        cnt_rsp_error;
  logic [31:0] cnt_rsp_rdata;

  logic [31:0] switch_status;
  logic [31:0] copy_position;
  logic [31:0] poison_address;
  logic [63:0] second_device;
  logic        event_copy_done;
  logic        event_second_device;
  logic        event_poison;
  logic        event_crossing;
  logic        event_lost;
  logic [15:0] lost_count;
  logic        map_clear_busy;
  logic        counter_clear_busy;

  // QUEUE TO SCHEDULER INTERFACE
  logic        pick_valid;
  logic [1:0]  pick_subchannels;
  logic        pick_write;
  logic [2:0]  pick_rank;
  logic [4:0]  pick_bank;
  logic [16:0] pick_row;
  logic [6:0]  pick_col;
  logic        pick_half;
  logic        pick_bc8;
  logic        pick_paired;
  logic        pick_merged;
  logic [5:0]  pick_id;
  logic [5:0]  pick_buddy_id;
  logic [4:0]  pick_device;
  logic        pick_copy;
  logic [1:0]  credit_return;

  // COMPLETION SLOT ALLOCATION
  logic        alloc_valid;
  logic [7:0]  alloc_tag;
  logic        alloc_write;
  logic [5:0]  alloc_slot;
  logic [6:0]  request_slots_used;
  logic        copy_line_valid;
  logic        copy_line_slot;
  logic        copy_line_error;

  // READ RETURN
  logic         rd0_valid;
  logic         rd0_second;
  logic [5:0]   rd0_slot;
  logic [2:0]   rd0_rank;
  logic [319:0] rd0_data;
  logic         rd1_valid;
  logic         rd1_second;
  logic [5:0]   rd1_slot;
  logic [2:0]   rd1_rank;
  logic [319:0] rd1_data;
  logic         rdp_valid;
  logic [5:0]   rdp_slot;
  logic [2:0]   rdp_rank;
  logic [4:0]   rdp_device;
  logic [639:0] rdp_data;

  // DECODED LINES
  logic         line0_valid;
  logic [5:0]   line0_slot;
  logic [2:0]   line0_rank;
  logic         line0_error;
  logic [511:0] line0_data;
  logic [19:0]  line0_devices;
  logic         line1_valid;
  logic [5:0]   line1_slot;
  logic [2:0]   line1_rank;
  logic         line1_error;
  logic [511:0] line1_data;
  logic [19:0]  line1_devices;
  logic         line2_valid;
  logic [5:0]   line2_slot;
  logic [2:0]   line2_rank;
  logic         line2_error;
  logic [511:0] line2_data;
  logic [19:0]  line2_devices;

  // WRITE NOTICES AND WRITE PATH
  logic        wn0_valid;
  logic [5:0]  wn0_id;
  logic        wn0_paired;
  logic        wn0_merged;
  logic [5:0]  wn0_buddy_id;
  logic [4:0]  wn0_device;
  logic [2:0]  wn0_rank;
  logic        wn0_copy;
  logic        wn1_valid;
  logic [5:0]  wn1_id;
  logic [2:0]  wn1_rank;
  logic        wn1_copy;
  logic [511:0] slot_tags;
  logic        copy_read_valid;
  logic [5:0]  copy_read_slot;
  logic [511:0] copy_read_data;
  logic        copy_read_error;
  logic        write_done0_valid;
  logic [5:0]  write_done0_slot;
  logic [2:0]  write_done0_rank;
  logic        write_done1_valid;
  logic [5:0]  write_done1_slot;
  logic [2:0]  write_done1_rank;

  // CROSSINGS
  logic        crossing_valid;
  logic [2:0]  crossing_rank;
  logic [4:0]  crossing_device;

  // REGISTERS
  lsc_regs u_regs (
    .clk                 (clk),
    .rst_n               (core_rst_n),
    .axi_clk             (axi_clk),
    .axi_rst_n           (axi_side_rst_n),
    .scan_en             (scan_en),
    .axi_awvalid         (axi_awvalid),
    .axi_awready         (axi_awready),
    .axi_awaddr          (axi_awaddr),
    .axi_wvalid          (axi_wvalid),
    .axi_wready          (axi_wready),
    .axi_wdata           (axi_wdata),
    .axi_wstrb           (axi_wstrb),
    .axi_bvalid          (axi_bvalid),
    .axi_bready          (axi_bready),
    .axi_bresp           (axi_bresp),
    .axi_arvalid         (axi_arvalid),
    .axi_arready         (axi_arready),
    .axi_araddr          (axi_araddr),
    .axi_rvalid          (axi_rvalid),
    .axi_rready          (axi_rready),
    .axi_rdata           (axi_rdata),
    .axi_rresp           (axi_rresp),
    .cfg_threshold       (cfg_threshold),
    .cfg_wr_lead         (cfg_wr_lead),
    .cfg_copy_rows       (cfg_copy_rows),
    .cfg_copy_columns    (cfg_copy_columns),
    .cfg_copy_interval   (cfg_copy_interval),
    .sw_request_valid    (sw_request_valid),
    .sw_request_rank     (sw_request_rank),
    .sw_request_device   (sw_request_device),
    .map_req_valid       (map_req_valid),
    .map_req_write       (map_req_write),
    .map_req_address     (map_req_address),
    .map_req_wdata       (map_req_wdata),
    .map_rsp_valid       (map_rsp_valid),
    .map_rsp_error       (map_rsp_error),
    .map_rsp_rdata       (map_rsp_rdata),
    .cnt_req_valid       (cnt_req_valid),
    .cnt_req_write       (cnt_req_write),
    .cnt_req_address     (cnt_req_address),
    .cnt_req_wdata       (cnt_req_wdata),
    .cnt_rsp_valid       (cnt_rsp_valid),
    .cnt_rsp_error       (cnt_rsp_error),
    .cnt_rsp_rdata       (cnt_rsp_rdata),
    .switch_status       (switch_status),
    .copy_position       (copy_position),
    .poison_address      (poison_address),
    .second_device       (second_device),
    .lost_count          (lost_count),
    .event_copy_done     (event_copy_done),
    .event_second_device (event_second_device),
    .event_poison        (event_poison),
    .event_crossing      (event_crossing),
    .event_lost          (event_lost),
    .map_clear_busy      (map_clear_busy),
    .counter_clear_busy  (counter_clear_busy),
    .irq                 (irq)
  );

  // CONVERSION QUEUE, MAP AND SWITCH
  logic        lookup_request;
  logic [7:0]  lookup_address;
  logic        lookup_grant;
  logic [24:0] map_read_data;
  logic        map_write_valid;
  logic [7:0]  map_write_address;
  logic [7:0]  stop_ranks;
  logic        copy_active;
  logic        copy_start;
  logic [2:0]  copy_rank;
  logic [4:0]  copy_bank;
  logic [16:0] copy_row;
  logic [6:0]  copy_column;
  logic        copy_next_valid;
  logic [4:0]  copy_next_bank;
  logic [16:0] copy_next_row;
  logic [6:0]  copy_next_column;
  logic [4:0]  copy_device;
  logic        copy_insert_valid;
  logic        copy_insert_half;
  logic        copy_insert_write;

  lsc_req_queue #(
    .QUEUE_DEPTH (QUEUE_DEPTH)
  ) u_queue (
    .clk                 (clk),
    .rst_n               (core_rst_n),
    .scan_en             (scan_en),
    .req_valid           (req_valid),
    .req_ready           (req_ready),
    .req_write           (req_write),
    .req_tag             (req_tag),
    .req_rank            (req_rank),
    .req_bank            (req_bank),
    .req_row             (req_row),
    .req_col             (req_col),
    .req_half            (req_half),
    .alloc_valid         (alloc_valid),
    .alloc_tag           (alloc_tag),
    .alloc_write         (alloc_write),
    .alloc_slot          (alloc_slot),
    .request_slots_used  (request_slots_used),
    .map_clear_busy      (map_clear_busy),
    .counter_clear_busy  (counter_clear_busy),
    .credit_return       (credit_return),
    .pick_valid          (pick_valid),
    .pick_subchannels    (pick_subchannels),
    .pick_write          (pick_write),
    .pick_rank           (pick_rank),
    .pick_bank           (pick_bank),
    .pick_row            (pick_row),
    .pick_col            (pick_col),
    .pick_half           (pick_half),
    .pick_bc8            (pick_bc8),
    .pick_paired         (pick_paired),
    .pick_merged         (pick_merged),
    .pick_id             (pick_id),
    .pick_buddy_id       (pick_buddy_id),
    .pick_device         (pick_device),
    .pick_copy           (pick_copy),
    .lookup_request      (lookup_request),
    .lookup_address      (lookup_address),
    .lookup_grant        (lookup_grant),
    .map_read_data       (map_read_data),
    .map_write_valid     (map_write_valid),
    .map_write_address   (map_write_address),
    .stop_ranks          (stop_ranks),
    .copy_active         (copy_active),
    .copy_start          (copy_start),
    .copy_rank           (copy_rank),
    .copy_bank           (copy_bank),
    .copy_row            (copy_row),
    .copy_column         (copy_column),
    .copy_next_valid     (copy_next_valid),
    .copy_next_bank      (copy_next_bank),
    .copy_next_row       (copy_next_row),
    .copy_next_column    (copy_next_column),
    .copy_device         (copy_device),
    .copy_insert_valid   (copy_insert_valid),
    .copy_insert_half    (copy_insert_half),
    .copy_insert_write   (copy_insert_write)
  );

  lsc_switch_seq u_switch (
    .clk                 (clk),
    .rst_n               (core_rst_n),
    .scan_en             (scan_en),
    .cfg_copy_rows       (cfg_copy_rows),
    .cfg_copy_columns    (cfg_copy_columns),
    .cfg_copy_interval   (cfg_copy_interval),
    .sw_request_valid    (sw_request_valid),
    .sw_request_rank     (sw_request_rank),
    .sw_request_device   (sw_request_device),
    .crossing_valid      (crossing_valid),
    .crossing_rank       (crossing_rank),
    .crossing_device     (crossing_device),
    .map_req_valid       (map_req_valid),
    .map_req_write       (map_req_write),
    .map_req_address     (map_req_address),
    .map_req_wdata       (map_req_wdata),
    .map_rsp_valid       (map_rsp_valid),
    .map_rsp_error       (map_rsp_error),
    .map_rsp_rdata       (map_rsp_rdata),
    .map_clear_busy      (map_clear_busy),
    .lookup_request      (lookup_request),
    .lookup_address      (lookup_address),
    .lookup_grant        (lookup_grant),
    .map_read_data       (map_read_data),
    .map_write_valid     (map_write_valid),
    .map_write_address   (map_write_address),
    .pick_valid          (pick_valid),
    .pick_rank           (pick_rank),
    .pick_merged         (pick_merged),
    .pick_write          (pick_write),
    .pick_copy           (pick_copy),
    .line0_valid         (line0_valid),
    .line0_rank          (line0_rank),
    .line1_valid         (line1_valid),
    .line1_rank          (line1_rank),
    .line2_valid         (line2_valid),
    .line2_rank          (line2_rank),
    .write_done0_valid   (write_done0_valid),
    .write_done0_rank    (write_done0_rank),
    .write_done1_valid   (write_done1_valid),
    .write_done1_rank    (write_done1_rank),
    .copy_line_valid     (copy_line_valid),
    .copy_line_slot      (copy_line_slot),
    .copy_line_error     (copy_line_error),
    .copy_read_valid     (copy_read_valid),
    .copy_read_slot      (copy_read_slot),
    .stop_ranks          (stop_ranks),
    .copy_active         (copy_active),
    .copy_start          (copy_start),
    .copy_rank           (copy_rank),
    .copy_bank           (copy_bank),
    .copy_row            (copy_row),
    .copy_column         (copy_column),
    .copy_next_valid     (copy_next_valid),
    .copy_next_bank      (copy_next_bank),
    .copy_next_row       (copy_next_row),
    .copy_next_column    (copy_next_column),
    .copy_device         (copy_device),
    .copy_insert_valid   (copy_insert_valid),
    .copy_insert_half    (copy_insert_half),
    .copy_insert_write   (copy_insert_write),
    .switch_status       (switch_status),
    .copy_position       (copy_position),
    .poison_address      (poison_address),
    .second_device       (second_device),
    .event_crossing      (event_crossing),
    .event_copy_done     (event_copy_done),
    .event_second_device (event_second_device),
    .event_poison        (event_poison)
  );

  // SCHEDULER INTERFACE AND READ RETURN
  lsc_sched_if u_sched (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .scan_en           (scan_en),
    .pick_valid        (pick_valid),
    .pick_subchannels  (pick_subchannels),
    .pick_write        (pick_write),
    .pick_rank         (pick_rank),
    .pick_bank         (pick_bank),
    .pick_row          (pick_row),
    .pick_col          (pick_col),
    .pick_half         (pick_half),
    .pick_bc8          (pick_bc8),
    .pick_paired       (pick_paired),
    .pick_merged       (pick_merged),
    .pick_id           (pick_id),
    .pick_buddy_id     (pick_buddy_id),
    .pick_device       (pick_device),
    .pick_copy         (pick_copy),
    .credit_return     (credit_return),
    .sch0_cmd_valid    (sch0_cmd_valid),
    .sch0_cmd_write    (sch0_cmd_write),
    .sch0_cmd_rank     (sch0_cmd_rank),
    .sch0_cmd_bank     (sch0_cmd_bank),
    .sch0_cmd_row      (sch0_cmd_row),
    .sch0_cmd_col      (sch0_cmd_col),
    .sch0_cmd_bc8      (sch0_cmd_bc8),
    .sch0_cmd_half     (sch0_cmd_half),
    .sch0_cmd_paired   (sch0_cmd_paired),
    .sch0_cmd_id       (sch0_cmd_id),
    .sch0_credit       (sch0_credit),
    .sch0_rd_issue     (sch0_rd_issue),
    .sch0_rd_id        (sch0_rd_id),
    .sch0_wr_issue     (sch0_wr_issue),
    .sch0_wr_id        (sch0_wr_id),
    .sch1_cmd_valid    (sch1_cmd_valid),
    .sch1_cmd_write    (sch1_cmd_write),
    .sch1_cmd_rank     (sch1_cmd_rank),
    .sch1_cmd_bank     (sch1_cmd_bank),
    .sch1_cmd_row      (sch1_cmd_row),
    .sch1_cmd_col      (sch1_cmd_col),
    .sch1_cmd_bc8      (sch1_cmd_bc8),
    .sch1_cmd_half     (sch1_cmd_half),
    .sch1_cmd_paired   (sch1_cmd_paired),
    .sch1_cmd_id       (sch1_cmd_id),
    .sch1_credit       (sch1_credit),
    .sch1_rd_issue     (sch1_rd_issue),
    .sch1_rd_id        (sch1_rd_id),
    .sch1_wr_issue     (sch1_wr_issue),
    .sch1_wr_id        (sch1_wr_id),
    .dfi0_rddata       (dfi0_rddata),
    .dfi0_rddata_valid (dfi0_rddata_valid),
    .dfi1_rddata       (dfi1_rddata),
    .dfi1_rddata_valid (dfi1_rddata_valid),
    .rd0_valid         (rd0_valid),
    .rd0_second        (rd0_second),
    .rd0_slot          (rd0_slot),
    .rd0_rank          (rd0_rank),
    .rd0_data          (rd0_data),
    .rd1_valid         (rd1_valid),
    .rd1_second        (rd1_second),
    .rd1_slot          (rd1_slot),
    .rd1_rank          (rd1_rank),
    .rd1_data          (rd1_data),
    .rdp_valid         (rdp_valid),
    .rdp_slot          (rdp_slot),
    .rdp_rank          (rdp_rank),
    .rdp_device        (rdp_device),
    .rdp_data          (rdp_data),
    .wn0_valid         (wn0_valid),
    .wn0_id            (wn0_id),
    .wn0_paired        (wn0_paired),
    .wn0_merged        (wn0_merged),
    .wn0_buddy_id      (wn0_buddy_id),
    .wn0_device        (wn0_device),
    .wn0_rank          (wn0_rank),
    .wn0_copy          (wn0_copy),
    .wn1_valid         (wn1_valid),
    .wn1_id            (wn1_id),
    .wn1_rank          (wn1_rank),
    .wn1_copy          (wn1_copy)
  );

  // DECODERS
  lsc_dec_ind u_dec0 (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .in_valid     (rd0_valid),
    .in_second    (rd0_second),
    .in_slot      (rd0_slot),
    .in_rank      (rd0_rank),
    .in_data      (rd0_data),
    .out_valid    (line0_valid),
    .out_slot     (line0_slot),
    .out_rank     (line0_rank),
    .out_error    (line0_error),
    .out_data     (line0_data),
    .out_devices  (line0_devices)
  );

  lsc_dec_ind u_dec1 (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .in_valid     (rd1_valid),
    .in_second    (rd1_second),
    .in_slot      (rd1_slot),
    .in_rank      (rd1_rank),
    .in_data      (rd1_data),
    .out_valid    (line1_valid),
    .out_slot     (line1_slot),
    .out_rank     (line1_rank),
    .out_error    (line1_error),
    .out_data     (line1_data),
    .out_devices  (line1_devices)
  );

  lsc_dec_pair u_decp (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .in_valid     (rdp_valid),
    .in_slot      (rdp_slot),
    .in_rank      (rdp_rank),
    .in_device    (rdp_device),
    .in_data      (rdp_data),
    .out_valid    (line2_valid),
    .out_slot     (line2_slot),
    .out_rank     (line2_rank),
    .out_error    (line2_error),
    .out_data     (line2_data),
    .out_devices  (line2_devices)
  );

  // ERROR COUNTERS
  lsc_err_count u_errors (
    .clk                (clk),
    .rst_n              (core_rst_n),
    .scan_en            (scan_en),
    .ev0_valid          (line0_valid),
    .ev0_rank           (line0_rank),
    .ev0_devices        (line0_devices),
    .ev1_valid          (line1_valid),
    .ev1_rank           (line1_rank),
    .ev1_devices        (line1_devices),
    .ev2_valid          (line2_valid),
    .ev2_rank           (line2_rank),
    .ev2_devices        (line2_devices),
    .cfg_threshold      (cfg_threshold),
    .crossing_valid     (crossing_valid),
    .crossing_rank      (crossing_rank),
    .crossing_device    (crossing_device),
    .cnt_req_valid      (cnt_req_valid),
    .cnt_req_write      (cnt_req_write),
    .cnt_req_address    (cnt_req_address),
    .cnt_req_wdata      (cnt_req_wdata),
    .cnt_rsp_valid      (cnt_rsp_valid),
    .cnt_rsp_error      (cnt_rsp_error),
    .cnt_rsp_rdata      (cnt_rsp_rdata),
    .clear_busy         (counter_clear_busy),
    .event_lost         (event_lost),
    .lost_count         (lost_count)
  );

  // WRITE PATH
  lsc_wr_path u_write (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .scan_en           (scan_en),
    .cfg_wr_lead       (cfg_wr_lead),
    .wn0_valid         (wn0_valid),
    .wn0_id            (wn0_id),
    .wn0_paired        (wn0_paired),
    .wn0_merged        (wn0_merged),
    .wn0_buddy_id      (wn0_buddy_id),
    .wn0_device        (wn0_device),
    .wn0_rank          (wn0_rank),
    .wn0_copy          (wn0_copy),
    .wn1_valid         (wn1_valid),
    .wn1_id            (wn1_id),
    .wn1_rank          (wn1_rank),
    .wn1_copy          (wn1_copy),
    .slot_tags         (slot_tags),
    .wd_req_valid      (wd_req_valid),
    .wd_req_tag        (wd_req_tag),
    .wd_rsp_valid      (wd_rsp_valid),
    .wd_rsp_data       (wd_rsp_data),
    .copy_read_valid   (copy_read_valid),
    .copy_read_slot    (copy_read_slot),
    .copy_read_data    (copy_read_data),
    .copy_read_error   (copy_read_error),
    .dfi0_wrdata       (dfi0_wrdata),
    .dfi0_wrdata_en    (dfi0_wrdata_en),
    .dfi1_wrdata       (dfi1_wrdata),
    .dfi1_wrdata_en    (dfi1_wrdata_en),
    .write_done0_valid (write_done0_valid),
    .write_done0_slot  (write_done0_slot),
    .write_done0_rank  (write_done0_rank),
    .write_done1_valid (write_done1_valid),
    .write_done1_slot  (write_done1_slot),
    .write_done1_rank  (write_done1_rank)
  );

  // COMPLETION BUFFER
  lsc_cpl_buf u_completion (
    .clk                (clk),
    .rst_n              (core_rst_n),
    .scan_en            (scan_en),
    .alloc_valid        (alloc_valid),
    .alloc_tag          (alloc_tag),
    .alloc_write        (alloc_write),
    .alloc_slot         (alloc_slot),
    .request_slots_used (request_slots_used),
    .line0_valid        (line0_valid),
    .line0_slot         (line0_slot),
    .line0_error        (line0_error),
    .line0_data         (line0_data),
    .line1_valid        (line1_valid),
    .line1_slot         (line1_slot),
    .line1_error        (line1_error),
    .line1_data         (line1_data),
    .line2_valid        (line2_valid),
    .line2_slot         (line2_slot),
    .line2_error        (line2_error),
    .line2_data         (line2_data),
    .write_done0_valid  (write_done0_valid),
    .write_done0_slot   (write_done0_slot),
    .write_done1_valid  (write_done1_valid),
    .write_done1_slot   (write_done1_slot),
    .slot_tags          (slot_tags),
    .copy_read_valid    (copy_read_valid),
    .copy_read_slot     (copy_read_slot),
    .copy_read_data     (copy_read_data),
    .copy_read_error    (copy_read_error),
    .copy_line_valid    (copy_line_valid),
    .copy_line_slot     (copy_line_slot),
    .copy_line_error    (copy_line_error),
    .cpl_valid          (cpl_valid),
    .cpl_ready          (cpl_ready),
    .cpl_tag            (cpl_tag),
    .cpl_write          (cpl_write),
    .cpl_error          (cpl_error),
    .cpl_data           (cpl_data)
  );

endmodule
