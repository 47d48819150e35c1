// Control and status registers
module pcu_csr #(
  parameter int LANES = 4
) (
  input  logic        clk_ctrl,
  input  logic        rst_ctrl,
  input  logic        rst_ctrl_next,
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

  input  logic [3:0]  orth_contexts,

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

  localparam logic [31:0] READ_BITS = 32'h5043_FFFF;

  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;


  logic        write_ready;
  logic        address_take;
  logic        data_take;
  logic        address_held;
  logic [9:0]  held_address;
  logic        data_held;
  logic [15:0] held_data;
  logic [1:0]  held_strobes;
  logic [9:0]  write_address;
  logic [15:0] write_data;
  logic [1:0]  write_strobes;
  logic [9:0]  read_address;
  logic        write_take;
  logic        read_take;
  logic        write_wait;
  logic        wait_command;
  logic        code_valid;

  logic        response_idle;
  logic        response_okay;
  logic        response_valid;
  logic        response_error;
  logic        response_valid_next;
  logic        response_error_next;
  logic        write_wait_next;
  logic        address_held_next;
  logic        data_held_next;

  logic        read_idle;
  logic        read_okay;
  logic [31:0] read_data_inverse;
  logic        read_valid;
  logic        read_valid_next;
  logic        read_error_next;
  logic [31:0] read_data_next;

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

  // Port registers drive the csr_ pins alone and take the next value of the
  // port state. The internal copies hold the complement, because synthesis
  // merges registers of equal next state, even when they are marked keep.
  assign response_valid = !response_idle;
  assign response_error = !response_okay;
  assign read_valid = !read_idle;

  // Take the address and the data, together or one after the other. A half
  // that arrives alone is held until the other half arrives.
  assign write_ready = !response_valid && !write_wait && !rst_ctrl;
  assign address_take = csr_awvalid && write_ready && !address_held;
  assign data_take = csr_wvalid && write_ready && !data_held;
  assign write_take = (address_held || address_take) && (data_held || data_take);
  assign write_address = address_held ? held_address : csr_awaddr[11:2];
  assign write_data = data_held ? held_data : csr_wdata[15:0];
  assign write_strobes = data_held ? held_strobes : csr_wstrb[1:0];
  assign code_valid = (write_data[2:0] >= 3'd1) && (write_data[2:0] <= 3'd4);

  assign address_held_next = !rst_ctrl && !write_take && (address_held || address_take);
  assign data_held_next = !rst_ctrl && !write_take && (data_held || data_take);

  always_ff @(posedge clk_ctrl) begin
    if (address_take) begin
      held_address <= csr_awaddr[11:2];
    end
    if (data_take) begin
      held_data <= csr_wdata[15:0];
      held_strobes <= csr_wstrb[1:0];
    end
  end

  // Write response
  always_comb begin
    response_valid_next = response_valid;
    response_error_next = response_error;
    write_wait_next = write_wait;
    if (rst_ctrl) begin
      response_valid_next = 1'b0;
      response_error_next = 1'b0;
      write_wait_next = 1'b0;
    end else if (write_take) begin
      case (write_address)
        ADDRESS_CONFIG, ADDRESS_LOADING, ADDRESS_IRQ_ENABLE: begin
          response_valid_next = 1'b1;
          response_error_next = 1'b0;
        end
        ADDRESS_COMMAND: begin
          write_wait_next = 1'b1;
          response_error_next = !code_valid;
        end
        ADDRESS_EVENT: begin
          write_wait_next = 1'b1;
          response_error_next = 1'b0;
        end
        default: begin
          response_valid_next = 1'b1;
          response_error_next = 1'b1;
        end
      endcase
    end else if (write_wait) begin
      // The core took the request on the core edge between two control edges.
      write_wait_next = 1'b0;
      response_valid_next = 1'b1;
      if (wait_command && !request_accepted) begin
        response_error_next = 1'b1;
      end
    end else if (csr_bready) begin
      response_valid_next = 1'b0;
    end
  end

  always_ff @(posedge clk_ctrl) begin
    csr_awready <= !rst_ctrl_next && !response_valid_next && !write_wait_next && !address_held_next;
    csr_wready <= !rst_ctrl_next && !response_valid_next && !write_wait_next && !data_held_next;
    csr_bvalid <= response_valid_next;
    csr_bresp <= {response_error_next, 1'b0};
    response_idle <= !response_valid_next;
    response_okay <= !response_error_next;
    write_wait <= write_wait_next;
    address_held <= address_held_next;
    data_held <= data_held_next;
  end

  // Registers and requests, control domain
  always_ff @(posedge clk_ctrl) begin
    if (rst_ctrl) begin
      config_segment <= 2'd0;
      config_mask <= 4'hF;
      config_last <= 8'hFF;
      config_loading <= 16'h0400;
      irq_enable <= 4'h0;
      request_toggle <= 1'b0;
      request_clear <= 1'b0;
      request_code <= 3'd0;
      request_mask <= 4'h0;
      wait_command <= 1'b0;
    end else if (write_take) begin
      case (write_address)
        ADDRESS_CONFIG: begin
          if (write_strobes[0]) begin
            config_segment <= write_data[1:0];
            config_mask <= write_data[7:4];
          end
          if (write_strobes[1]) begin
            config_last <= write_data[15:8];
          end
        end
        ADDRESS_LOADING: begin
          if (write_strobes[0]) begin
            config_loading[7:0] <= write_data[7:0];
          end
          if (write_strobes[1]) begin
            config_loading[15:8] <= write_data[15:8];
          end
        end
        ADDRESS_IRQ_ENABLE: begin
          if (write_strobes[0]) begin
            irq_enable <= write_data[3:0];
          end
        end
        ADDRESS_COMMAND: begin
          if (code_valid) begin
            request_toggle <= !request_toggle;
            request_clear <= 1'b0;
            request_code <= write_data[2:0];
          end
          wait_command <= 1'b1;
        end
        ADDRESS_EVENT: begin
          request_toggle <= !request_toggle;
          request_clear <= 1'b1;
          request_mask <= write_data[3:0];
          wait_command <= 1'b0;
        end
      endcase
    end
  end

  // Read side, control domain
  assign read_address = csr_araddr[11:2];
  assign read_take = csr_arvalid && !read_valid && !rst_ctrl;
  assign status_word = {16'd0, status_next_group, 3'd0, rst_core, status_init_busy, 2'(status_alive[0]) + 2'(status_alive[1]), status_starting};

  always_comb begin
    read_mapped = 1'b1;
    case (read_address)
      ADDRESS_CAP: read_word = {16'h5043, 8'h00, orth_contexts, 4'(LANES)};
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

  always_comb begin
    read_valid_next = read_valid;
    read_error_next = !read_okay;
    read_data_next = ~read_data_inverse;
    if (rst_ctrl) begin
      read_valid_next = 1'b0;
      read_error_next = 1'b0;
      read_data_next = '0;
    end else if (read_take) begin
      read_valid_next = 1'b1;
      read_error_next = !read_mapped;
      read_data_next = read_word;
    end else if (csr_rready) begin
      read_valid_next = 1'b0;
    end

    // Keep the bits that no register returns at 0, so that synthesis ties
    // them off
    read_data_next = read_data_next & READ_BITS;
  end

  always_ff @(posedge clk_ctrl) begin
    csr_arready <= !rst_ctrl_next && !read_valid_next;
    csr_rvalid <= read_valid_next;
    csr_rresp <= {read_error_next, 1'b0};
    csr_rdata <= read_data_next;
    read_idle <= !read_valid_next;
    read_okay <= !read_error_next;
    read_data_inverse <= ~read_data_next;
  end

  always_ff @(posedge clk_ctrl) begin
    if (rst_ctrl) begin
      irq <= 1'b0;
    end else begin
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
