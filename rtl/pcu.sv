// Possumhaw-PCU top
module pcu #(
  parameter int LANES = 3
) (
  input  logic         clk_core,
  input  logic         clk_ctrl,
  input  logic         rst_core_n,
  input  logic         rst_ctrl_n,

  input  logic         fb_in_valid,
  input  logic [63:0]  fb_in_data,
  output logic         fb_out_valid,
  output logic [63:0]  fb_out_data,

  output logic [127:0] res_tdata,
  output logic         res_tvalid,
  output logic         res_tlast,
  output logic [9:0]   res_tuser,
  input  logic         res_tready,

  input  logic         csr_awvalid,
  output logic         csr_awready,
  input  logic [11:0]  csr_awaddr,
  input  logic         csr_wvalid,
  output logic         csr_wready,
  input  logic [31:0]  csr_wdata,
  input  logic [3:0]   csr_wstrb,
  output logic         csr_bvalid,
  input  logic         csr_bready,
  output logic [1:0]   csr_bresp,
  input  logic         csr_arvalid,
  output logic         csr_arready,
  input  logic [11:0]  csr_araddr,
  output logic         csr_rvalid,
  input  logic         csr_rready,
  output logic [31:0]  csr_rdata,
  output logic [1:0]   csr_rresp,
  output logic         irq,

  input  logic         scan_en,
  input  logic         scan_mode,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out
);

  logic         core_rst;
  logic         ctrl_rst;
  logic         ctrl_rst_next;

  logic [1:0]   config_segment;
  logic [3:0]   config_mask;
  logic [7:0]   config_last;
  logic [15:0]  config_loading;
  logic         command_valid;
  logic [2:0]   command_code;
  logic         command_accept;

  logic [1:0]   armed_segment;
  logic [3:0]   armed_mask;
  logic [7:0]   armed_last;
  logic         starting;
  logic [7:0]   next_group;
  logic         group_start;
  logic         write_valid;
  logic [1:0]   write_user;
  logic [7:0]   write_group;
  logic [51:0]  write_record;
  logic         stray_event;

  logic [3:0]   fb_mem_enable;
  logic [3:0]   fb_mem_write_enable;
  logic [7:0]   fb_mem_address;
  logic [63:0]  fb_mem_write_data;
  logic [255:0] fb_mem_read_data;

  logic         basis_enable;
  logic         basis_write_enable;
  logic [7:0]   basis_address;
  logic [383:0] basis_write_data;
  logic [383:0] basis_read_data;

  logic         seed_read_request;
  logic [7:0]   seed_read_address;
  logic         seed_read_grant;

  logic         rec_valid;
  logic         rec_ready;
  logic [207:0] rec_data;
  logic [28:0]  rec_tag;
  logic         vec_valid;
  logic         vec_ready;
  logic [95:0]  vec_data;
  logic [3:0]   vec_snr;
  logic [1:0]   vec_user;
  logic         vec_last;
  logic [28:0]  vec_tag;
  logic         r_valid;
  logic         r_ready;
  logic [255:0] r_data;
  logic [8:0]   r_tag;
  logic         seed_valid;
  logic         seed_ready;
  logic [383:0] seed_data;
  logic [8:0]   seed_tag;
  logic         y_valid;
  logic         y_ready;
  logic [511:0] y_data;
  logic [8:0]   y_tag;
  logic         q_valid;
  logic         q_ready;
  logic [383:0] q_data;
  logic [8:0]   q_tag;
  logic [3:0]   orth_contexts;

  logic         flush;
  logic         current_sounding;
  logic [1:0]   alive;
  logic [1:0]   inflight_empty;
  logic         arm_take;
  logic         arm_sounding;
  logic         init_take;
  logic         init_busy;
  logic         writeback_valid;
  logic         writeback_sounding;
  logic [1:0]   sounding_end;

  logic         sent_event;
  logic         skipped_valid;
  logic [8:0]   skipped_count;
  logic         dropped_valid;
  logic [9:0]   dropped_count;
  logic         ended_event;
  logic         done_event;
  logic         init_done_event;

  // Scan chains are stitched after synthesis
  assign scan_out = '0;

  // Resets
  pcu_reset_sync u_core_reset_sync (
    .clk       (clk_core),
    .rst_n     (rst_core_n),
    .test_mode (scan_mode),
    .rst       (core_rst),
    .rst_next  ()
  );

  pcu_reset_sync u_ctrl_reset_sync (
    .clk       (clk_ctrl),
    .rst_n     (rst_ctrl_n),
    .test_mode (scan_mode),
    .rst       (ctrl_rst),
    .rst_next  (ctrl_rst_next)
  );

  // Registers
  pcu_csr #(
    .LANES (LANES)
  ) u_csr (
    .clk_ctrl          (clk_ctrl),
    .rst_ctrl          (ctrl_rst),
    .rst_ctrl_next     (ctrl_rst_next),
    .clk_core          (clk_core),
    .rst_core          (core_rst),
    .csr_awvalid       (csr_awvalid),
    .csr_awready       (csr_awready),
    .csr_awaddr        (csr_awaddr),
    .csr_wvalid        (csr_wvalid),
    .csr_wready        (csr_wready),
    .csr_wdata         (csr_wdata),
    .csr_wstrb         (csr_wstrb),
    .csr_bvalid        (csr_bvalid),
    .csr_bready        (csr_bready),
    .csr_bresp         (csr_bresp),
    .csr_arvalid       (csr_arvalid),
    .csr_arready       (csr_arready),
    .csr_araddr        (csr_araddr),
    .csr_rvalid        (csr_rvalid),
    .csr_rready        (csr_rready),
    .csr_rdata         (csr_rdata),
    .csr_rresp         (csr_rresp),
    .irq               (irq),
    .orth_contexts     (orth_contexts),
    .config_segment    (config_segment),
    .config_mask       (config_mask),
    .config_last       (config_last),
    .config_loading    (config_loading),
    .command_valid     (command_valid),
    .command_code      (command_code),
    .command_accept    (command_accept),
    .status_starting   (starting),
    .status_alive      (alive),
    .status_init_busy  (init_busy),
    .status_next_group (next_group),
    .sent_event        (sent_event),
    .skipped_valid     (skipped_valid),
    .skipped_count     (skipped_count),
    .dropped_valid     (dropped_valid),
    .dropped_count     (dropped_count),
    .stray_event       (stray_event),
    .stored_event      (write_valid),
    .done_event        (done_event),
    .ended_event       (ended_event),
    .init_done_event   (init_done_event)
  );

  // Feedback ingress
  pcu_ingress u_ingress (
    .clk           (clk_core),
    .rst           (core_rst),
    .fb_in_valid   (fb_in_valid),
    .fb_in_data    (fb_in_data),
    .fb_out_valid  (fb_out_valid),
    .fb_out_data   (fb_out_data),
    .armed_segment (armed_segment),
    .armed_mask    (armed_mask),
    .armed_last    (armed_last),
    .starting      (starting),
    .next_group    (next_group),
    .group_start   (group_start),
    .write_valid   (write_valid),
    .write_user    (write_user),
    .write_group   (write_group),
    .write_record  (write_record),
    .stray_event   (stray_event)
  );

  // User memories
  pcu_sram_256x64 u_fb_mem0 (
    .clk          (clk_core),
    .enable       (fb_mem_enable[0]),
    .write_enable (fb_mem_write_enable[0]),
    .address      (fb_mem_address),
    .write_data   (fb_mem_write_data),
    .read_data    (fb_mem_read_data[63:0])
  );

  pcu_sram_256x64 u_fb_mem1 (
    .clk          (clk_core),
    .enable       (fb_mem_enable[1]),
    .write_enable (fb_mem_write_enable[1]),
    .address      (fb_mem_address),
    .write_data   (fb_mem_write_data),
    .read_data    (fb_mem_read_data[127:64])
  );

  pcu_sram_256x64 u_fb_mem2 (
    .clk          (clk_core),
    .enable       (fb_mem_enable[2]),
    .write_enable (fb_mem_write_enable[2]),
    .address      (fb_mem_address),
    .write_data   (fb_mem_write_data),
    .read_data    (fb_mem_read_data[191:128])
  );

  pcu_sram_256x64 u_fb_mem3 (
    .clk          (clk_core),
    .enable       (fb_mem_enable[3]),
    .write_enable (fb_mem_write_enable[3]),
    .address      (fb_mem_address),
    .write_data   (fb_mem_write_data),
    .read_data    (fb_mem_read_data[255:192])
  );

  // Scheduler
  pcu_sched u_sched (
    .clk                 (clk_core),
    .rst                 (core_rst),
    .scan_en             (scan_en),
    .command_valid       (command_valid),
    .command_code        (command_code),
    .command_accept      (command_accept),
    .config_segment      (config_segment),
    .config_mask         (config_mask),
    .config_last         (config_last),
    .config_loading      (config_loading),
    .armed_segment       (armed_segment),
    .armed_mask          (armed_mask),
    .armed_last          (armed_last),
    .starting            (starting),
    .next_group          (next_group),
    .group_start         (group_start),
    .write_valid         (write_valid),
    .write_user          (write_user),
    .write_group         (write_group),
    .write_record        (write_record),
    .fb_mem_enable       (fb_mem_enable),
    .fb_mem_write_enable (fb_mem_write_enable),
    .fb_mem_address      (fb_mem_address),
    .fb_mem_write_data   (fb_mem_write_data),
    .fb_mem_read_data    (fb_mem_read_data),
    .rec_valid           (rec_valid),
    .rec_ready           (rec_ready),
    .rec_data            (rec_data),
    .rec_tag             (rec_tag),
    .seed_read_request   (seed_read_request),
    .seed_read_address   (seed_read_address),
    .seed_read_grant     (seed_read_grant),
    .basis_read_data     (basis_read_data),
    .seed_valid          (seed_valid),
    .seed_ready          (seed_ready),
    .seed_data           (seed_data),
    .seed_tag            (seed_tag),
    .writeback_valid     (writeback_valid),
    .writeback_sounding  (writeback_sounding),
    .sounding_end        (sounding_end),
    .init_busy           (init_busy),
    .current_sounding    (current_sounding),
    .alive               (alive),
    .inflight_empty      (inflight_empty),
    .arm_take            (arm_take),
    .arm_sounding        (arm_sounding),
    .init_take           (init_take),
    .flush               (flush),
    .skipped_valid       (skipped_valid),
    .skipped_count       (skipped_count),
    .dropped_valid       (dropped_valid),
    .dropped_count       (dropped_count),
    .ended_event         (ended_event)
  );

  // Datapath
  pcu_givens #(
    .LANES (LANES)
  ) u_givens (
    .clk       (clk_core),
    .rst       (core_rst),
    .flush     (flush),
    .scan_en   (scan_en),
    .rec_valid (rec_valid),
    .rec_ready (rec_ready),
    .rec_data  (rec_data),
    .rec_tag   (rec_tag),
    .vec_valid (vec_valid),
    .vec_ready (vec_ready),
    .vec_data  (vec_data),
    .vec_snr   (vec_snr),
    .vec_user  (vec_user),
    .vec_last  (vec_last),
    .vec_tag   (vec_tag)
  );

  pcu_covar #(
    .LANES (LANES)
  ) u_covar (
    .clk       (clk_core),
    .rst       (core_rst),
    .flush     (flush),
    .scan_en   (scan_en),
    .vec_valid (vec_valid),
    .vec_ready (vec_ready),
    .vec_data  (vec_data),
    .vec_snr   (vec_snr),
    .vec_user  (vec_user),
    .vec_last  (vec_last),
    .vec_tag   (vec_tag),
    .r_valid   (r_valid),
    .r_ready   (r_ready),
    .r_data    (r_data),
    .r_tag     (r_tag)
  );

  pcu_mac_array #(
    .LANES (LANES)
  ) u_mac_array (
    .clk        (clk_core),
    .rst        (core_rst),
    .flush      (flush),
    .scan_en    (scan_en),
    .r_valid    (r_valid),
    .r_ready    (r_ready),
    .r_data     (r_data),
    .r_tag      (r_tag),
    .seed_valid (seed_valid),
    .seed_ready (seed_ready),
    .seed_data  (seed_data),
    .seed_tag   (seed_tag),
    .y_valid    (y_valid),
    .y_ready    (y_ready),
    .y_data     (y_data),
    .y_tag      (y_tag)
  );

  pcu_orth #(
    .LANES (LANES)
  ) u_orth (
    .clk     (clk_core),
    .rst     (core_rst),
    .flush   (flush),
    .scan_en (scan_en),
    .y_valid (y_valid),
    .y_ready (y_ready),
    .y_data  (y_data),
    .y_tag   (y_tag),
    .q_valid (q_valid),
    .q_ready (q_ready),
    .q_data  (q_data),
    .q_tag   (q_tag),
    .contexts (orth_contexts)
  );

  // Egress
  pcu_egress u_egress (
    .clk                (clk_core),
    .rst                (core_rst),
    .flush              (flush),
    .scan_en            (scan_en),
    .q_valid            (q_valid),
    .q_ready            (q_ready),
    .q_data             (q_data),
    .q_tag              (q_tag),
    .basis_enable       (basis_enable),
    .basis_write_enable (basis_write_enable),
    .basis_address      (basis_address),
    .basis_write_data   (basis_write_data),
    .basis_read_data    (basis_read_data),
    .seed_read_request  (seed_read_request),
    .seed_read_address  (seed_read_address),
    .seed_read_grant    (seed_read_grant),
    .res_tdata          (res_tdata),
    .res_tvalid         (res_tvalid),
    .res_tlast          (res_tlast),
    .res_tuser          (res_tuser),
    .res_tready         (res_tready),
    .current_sounding   (current_sounding),
    .alive              (alive),
    .starting           (starting),
    .inflight_empty     (inflight_empty),
    .arm_take           (arm_take),
    .arm_sounding       (arm_sounding),
    .init_take          (init_take),
    .writeback_valid    (writeback_valid),
    .writeback_sounding (writeback_sounding),
    .sounding_end       (sounding_end),
    .init_busy          (init_busy),
    .sent_event         (sent_event),
    .done_event         (done_event),
    .init_done_event    (init_done_event)
  );

  // Basis memories
  pcu_sram_256x128 u_basis_mem0 (
    .clk          (clk_core),
    .enable       (basis_enable),
    .write_enable (basis_write_enable),
    .address      (basis_address),
    .write_data   (basis_write_data[127:0]),
    .read_data    (basis_read_data[127:0])
  );

  pcu_sram_256x128 u_basis_mem1 (
    .clk          (clk_core),
    .enable       (basis_enable),
    .write_enable (basis_write_enable),
    .address      (basis_address),
    .write_data   (basis_write_data[255:128]),
    .read_data    (basis_read_data[255:128])
  );

  pcu_sram_256x128 u_basis_mem2 (
    .clk          (clk_core),
    .enable       (basis_enable),
    .write_enable (basis_write_enable),
    .address      (basis_address),
    .write_data   (basis_write_data[383:256]),
    .read_data    (basis_read_data[383:256])
  );

endmodule
