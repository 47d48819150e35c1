// Control and status registers
module pcu_csr #(
  parameter int LANES = 4
) (
  input  logic        clk_ctrl,
  input  logic        rst_ctrl,
  input  logic        clk_core,
  input  logic        rst_core,

  input  logic        csr_awvalid,
  output logic        csr_awready,
  input  logic [11:0] csr_awaddr,
  input  logic        csr_wvalid,
  output logic        csr_wready,
  input  logic [31:0] csr_wdata,
  input  logic [3:0]  csr_wstrb,
  output logic        csr_bvalid,
  input  logic        csr_bready,
  output logic [1:0]  csr_bresp,
  input  logic        csr_arvalid,
  output logic        csr_arready,
  input  logic [11:0] csr_araddr,
  output logic        csr_rvalid,
  input  logic        csr_rready,
  output logic [31:0] csr_rdata,
  output logic [1:0]  csr_rresp,
  output logic        irq,

  output logic [1:0]  config_segment,
  output logic [3:0]  config_mask,
  output logic [7:0]  config_last,
  output logic [15:0] config_loading,

  output logic        command_valid,
  output logic [2:0]  command_code,
  input  logic        command_accept,

  input  logic        status_starting,
  input  logic [1:0]  status_alive,
  input  logic        status_init_busy,
  input  logic [7:0]  status_next_group,

  input  logic        sent_event,
  input  logic        skipped_valid,
  input  logic [8:0]  skipped_count,
  input  logic        dropped_valid,
  input  logic [9:0]  dropped_count,
  input  logic        stray_event,
  input  logic        stored_event,
  input  logic        done_event,
  input  logic        ended_event,
  input  logic        init_done_event
);

  localparam logic [9:0] ADDRESS_CAP = 10'h000;
  localparam logic [9:0] ADDRESS_CONFIG = 10'h001;
  localparam logic [9:0] ADDRESS_LOADING = 10'h002;
  localparam logic [9:0] ADDRESS_COMMAND = 10'h003;
  localparam logic [9:0] ADDRESS_STATUS = 10'h004;
  localparam logic [9:0] ADDRESS_EVENT = 10'h005;
  localparam logic [9:0] ADDRESS_IRQ_ENABLE = 10'h006;
  localparam logic [9:0] ADDRESS_SENT = 10'h008;
  localparam logic [9:0] ADDRESS_SKIPPED = 10'h009;
  localparam logic [9:0] ADDRESS_DROPPED = 10'h00A;
  localparam logic [9:0] ADDRESS_STRAY = 10'h00B;
  localparam logic [9:0] ADDRESS_STORED = 10'h00C;

  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  localparam logic [3:0] CONTEXTS = (LANES <= 4) ? 4'd2 : 4'd3;
  localparam logic [31:0] CAPABILITY = {16'h5043, 8'h00, CONTEXTS, 4'(LANES)};

  logic [9:0]  write_address;
  logic [9:0]  read_address;
  logic        write_take;
  logic        read_take;
  logic        write_wait;
  logic        wait_command;
  logic        code_valid;

  logic [3:0]  irq_enable;
  logic        request_toggle;
  logic        request_clear;
  logic [2:0]  request_code;
  logic [3:0]  request_mask;

  logic        request_copy;
  logic        request_new;
  logic        request_accepted;
  logic        clear_take;
  logic [3:0]  event_bits;
  logic [3:0]  event_set;
  logic [15:0] sent_total;
  logic [15:0] skipped_total;
  logic [15:0] dropped_total;
  logic [15:0] stray_total;
  logic [15:0] stored_total;
  logic [31:0] status_word;

  logic [31:0] read_word;
  logic        read_mapped;

  // Take a write only with both address and data present
  assign write_address = csr_awaddr[11:2];
  assign write_take = csr_awvalid && csr_wvalid && !csr_bvalid && !write_wait && !rst_ctrl;
  assign csr_awready = write_take;
  assign csr_wready = write_take;
  assign code_valid = (csr_wdata[2:0] >= 3'd1) && (csr_wdata[2:0] <= 3'd4);

  // Write side, control domain
  always_ff @(posedge clk_ctrl) begin
    if (rst_ctrl) begin
      config_segment <= 2'd0;
      config_mask <= 4'hF;
      config_last <= 8'hFF;
      config_loading <= 16'h0004;
      irq_enable <= 4'h0;
      request_toggle <= 1'b0;
      request_clear <= 1'b0;
      request_code <= 3'd0;
      request_mask <= 4'h0;
      write_wait <= 1'b0;
      wait_command <= 1'b0;
      csr_bvalid <= 1'b0;
      csr_bresp <= OKAY;
    end else if (write_take) begin
      case (write_address)
        ADDRESS_CONFIG: begin
          if (csr_wstrb[0]) begin
            config_segment <= csr_wdata[1:0];
            config_mask <= csr_wdata[7:4];
          end
          if (csr_wstrb[1]) begin
            config_last <= csr_wdata[15:8];
          end
          csr_bvalid <= 1'b1;
          csr_bresp <= OKAY;
        end
        ADDRESS_LOADING: begin
          if (csr_wstrb[0]) begin
            config_loading[7:0] <= csr_wdata[7:0];
          end
          if (csr_wstrb[1]) begin
            config_loading[15:8] <= csr_wdata[15:8];
          end
          csr_bvalid <= 1'b1;
          csr_bresp <= OKAY;
        end
        ADDRESS_IRQ_ENABLE: begin
          if (csr_wstrb[0]) begin
            irq_enable <= csr_wdata[3:0];
          end
          csr_bvalid <= 1'b1;
          csr_bresp <= OKAY;
        end
        ADDRESS_COMMAND: begin
          if (code_valid) begin
            request_toggle <= !request_toggle;
            request_clear <= 1'b0;
            request_code <= csr_wdata[2:0];
          end
          write_wait <= 1'b1;
          wait_command <= 1'b1;
          csr_bresp <= code_valid ? OKAY : SLVERR;
        end
        ADDRESS_EVENT: begin
          request_toggle <= !request_toggle;
          request_clear <= 1'b1;
          request_mask <= csr_wdata[3:0];
          write_wait <= 1'b1;
          wait_command <= 1'b0;
          csr_bresp <= OKAY;
        end
        default: begin
          csr_bvalid <= 1'b1;
          csr_bresp <= SLVERR;
        end
      endcase
    end else if (write_wait) begin
      // The core took the request on the core edge between two control edges.
      write_wait <= 1'b0;
      csr_bvalid <= 1'b1;
      if (wait_command && !request_accepted) begin
        csr_bresp <= SLVERR;
      end
    end else if (csr_bready) begin
      csr_bvalid <= 1'b0;
    end
  end

  // Read side, control domain
  assign read_address = csr_araddr[11:2];
  assign csr_arready = !csr_rvalid && !rst_ctrl;
  assign read_take = csr_arvalid && csr_arready;
  assign status_word = {16'd0, status_next_group, 3'd0, rst_core, status_init_busy, 2'(status_alive[0]) + 2'(status_alive[1]), status_starting};

  always_comb begin
    read_mapped = 1'b1;
    case (read_address)
      ADDRESS_CAP: read_word = CAPABILITY;
      ADDRESS_CONFIG: read_word = {16'd0, config_last, config_mask, 2'd0, config_segment};
      ADDRESS_LOADING: read_word = {16'd0, config_loading};
      ADDRESS_COMMAND: read_word = '0;
      ADDRESS_STATUS: read_word = status_word;
      ADDRESS_EVENT: read_word = {28'd0, event_bits};
      ADDRESS_IRQ_ENABLE: read_word = {28'd0, irq_enable};
      ADDRESS_SENT: read_word = {16'd0, sent_total};
      ADDRESS_SKIPPED: read_word = {16'd0, skipped_total};
      ADDRESS_DROPPED: read_word = {16'd0, dropped_total};
      ADDRESS_STRAY: read_word = {16'd0, stray_total};
      ADDRESS_STORED: read_word = {16'd0, stored_total};
      default: begin
        read_word = '0;
        read_mapped = 1'b0;
      end
    endcase
  end

  always_ff @(posedge clk_ctrl) begin
    if (rst_ctrl) begin
      csr_rvalid <= 1'b0;
      csr_rdata <= '0;
      csr_rresp <= OKAY;
      irq <= 1'b0;
    end else begin
      if (read_take) begin
        csr_rvalid <= 1'b1;
        csr_rdata <= read_word;
        csr_rresp <= read_mapped ? OKAY : SLVERR;
      end else if (csr_rready) begin
        csr_rvalid <= 1'b0;
      end
      irq <= |(event_bits & irq_enable);
    end
  end

  // Detect a request in the core cycle after the control edge that wrote it.
  // The copy follows the toggle in every cycle, so a reset of either domain
  // leaves them equal and creates no request.
  always_ff @(posedge clk_core) begin
    request_copy <= request_toggle;
  end

  assign request_new = (request_toggle != request_copy) && !rst_core && !rst_ctrl;
  assign command_valid = request_new && !request_clear;
  assign command_code = request_code;
  assign clear_take = request_new && request_clear;

  // Return the acceptance for the write response
  always_ff @(posedge clk_core) begin
    if (rst_core) begin
      request_accepted <= 1'b0;
    end else if (request_new) begin
      request_accepted <= request_clear || command_accept;
    end
  end

  // Sticky events, a new event wins over its clear
  assign event_set = {init_done_event, stray_event, ended_event, done_event};

  always_ff @(posedge clk_core) begin
    if (rst_core) begin
      event_bits <= 4'h0;
    end else if (clear_take) begin
      event_bits <= (event_bits & ~request_mask) | event_set;
    end else begin
      event_bits <= event_bits | event_set;
    end
  end

  // Event counters
  always_ff @(posedge clk_core) begin
    if (rst_core) begin
      sent_total <= '0;
      skipped_total <= '0;
      dropped_total <= '0;
      stray_total <= '0;
      stored_total <= '0;
    end else begin
      if (sent_event) begin
        sent_total <= sent_total + 16'd1;
      end
      if (skipped_valid) begin
        skipped_total <= skipped_total + {7'd0, skipped_count};
      end
      if (dropped_valid) begin
        dropped_total <= dropped_total + {6'd0, dropped_count};
      end
      if (stray_event) begin
        stray_total <= stray_total + 16'd1;
      end
      if (stored_event) begin
        stored_total <= stored_total + 16'd1;
      end
    end
  end

  // Check the response handshakes
  assert property (@(posedge clk_ctrl) disable iff (rst_ctrl) !$past(csr_bvalid && !csr_bready) || csr_bvalid);
  assert property (@(posedge clk_ctrl) disable iff (rst_ctrl) !$past(csr_rvalid && !csr_rready) || csr_rvalid);

endmodule
