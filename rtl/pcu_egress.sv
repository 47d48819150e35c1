// Basis write-back and result stream
module pcu_egress (
  input  logic         clk,
  input  logic         rst,
  input  logic         flush,
  input  logic         scan_en,

  input  logic         q_valid,
  output logic         q_ready,
  input  logic [383:0] q_data,
  input  logic [8:0]   q_tag,

  output logic         basis_enable,
  output logic         basis_write_enable,
  output logic [7:0]   basis_address,
  output logic [383:0] basis_write_data,
  input  logic [383:0] basis_read_data,

  input  logic         seed_read_request,
  input  logic [7:0]   seed_read_address,
  output logic         seed_read_grant,

  output logic [127:0] res_tdata,
  output logic         res_tvalid,
  output logic         res_tlast,
  output logic [9:0]   res_tuser,
  input  logic         res_tready,

  input  logic         current_sounding,
  input  logic [1:0]   alive,
  input  logic         starting,
  input  logic [1:0]   inflight_empty,
  input  logic         arm_take,
  input  logic         arm_sounding,
  input  logic         init_take,

  output logic         writeback_valid,
  output logic         writeback_sounding,
  output logic [1:0]   sounding_end,
  output logic         init_busy,
  output logic         sent_event,
  output logic         done_event,
  output logic         init_done_event
);

  // Identity basis: (2047, 0) on the diagonal, element index 5j
  function automatic logic [383:0] identity_basis();
    logic [383:0] word;
    word = '0;
    for (int column = 0; column < 4; column++) begin
      word[120*column +: 12] = 12'd2047;
    end
    return word;
  endfunction

  localparam logic [383:0] IDENTITY = identity_basis();

  logic         older;
  logic [7:0]   writeback_group;
  logic         writeback_blocked;

  logic [8:0]   written_count [2];
  logic [8:0]   read_count [2];
  logic [8:0]   sent_count [2];
  logic         send_sounding;
  logic [8:0]   send_read;
  logic         read_request;
  logic         read_go;

  logic [7:0]   init_address;

  logic         line_capture;
  logic         line_valid;
  logic [383:0] line_data;
  logic [7:0]   line_group;
  logic         line_sounding;
  logic [1:0]   line_beat;
  logic         line_clk;
  logic         push;
  logic [127:0] push_data;

  logic         out_sounding;
  logic         out_idle;
  logic         out_valid;
  logic         out_last;
  logic [9:0]   out_user_inverse;
  logic [9:0]   out_user;
  logic [127:0] out_data_inverse;
  logic [127:0] out_data;
  logic         out_valid_next;
  logic [9:0]   out_user_next;
  logic         out_last_next;
  logic [127:0] out_data_next;
  logic         skid_valid;
  logic [127:0] skid_data;
  logic [9:0]   skid_user;
  logic         skid_sounding;
  logic         out_move;
  logic         stream_busy;
  logic         stream_clk;
  logic         last_accept;

  // Write-back waits until the older sounding has sent the same tone group
  assign older = !current_sounding;
  assign writeback_sounding = q_tag[8];
  assign writeback_group = q_tag[7:0];
  assign writeback_blocked = (writeback_sounding == current_sounding) && alive[older] &&
                             (sent_count[older] <= {1'b0, writeback_group});

  assign q_ready = !flush && !init_busy && !writeback_blocked;
  assign writeback_valid = q_valid && q_ready;

  // Send the oldest alive sounding first
  assign send_sounding = alive[older] ? older : current_sounding;
  assign send_read = read_count[send_sounding];
  assign read_request = (send_read != written_count[send_sounding]) && !line_valid && !line_capture;

  // Arbitrate the basis memories
  assign read_go = read_request && !writeback_valid && !init_busy;
  assign seed_read_grant = seed_read_request && !writeback_valid && !init_busy && !read_request;

  always_comb begin
    basis_write_enable = init_busy || writeback_valid;
    basis_enable = basis_write_enable || read_request || seed_read_request;
    basis_write_data = init_busy ? IDENTITY : q_data;
    if (init_busy) begin
      basis_address = init_address;
    end else if (writeback_valid) begin
      basis_address = writeback_group;
    end else if (read_request) begin
      basis_address = send_read[7:0];
    end else begin
      basis_address = seed_read_address;
    end
  end

  // Per-sounding counts of tone groups written back, read back and sent
  always_ff @(posedge clk) begin
    if (rst) begin
      for (int sounding = 0; sounding < 2; sounding++) begin
        written_count[sounding] <= '0;
        read_count[sounding] <= '0;
        sent_count[sounding] <= '0;
      end
    end else begin
      for (int sounding = 0; sounding < 2; sounding++) begin
        if (arm_take && (arm_sounding == sounding[0])) begin
          written_count[sounding] <= '0;
          read_count[sounding] <= '0;
          sent_count[sounding] <= '0;
        end else begin
          if (writeback_valid && (writeback_sounding == sounding[0])) begin
            written_count[sounding] <= written_count[sounding] + 9'd1;
          end
          if (read_go && (send_sounding == sounding[0])) begin
            read_count[sounding] <= read_count[sounding] + 9'd1;
          end
          if (last_accept && (out_sounding == sounding[0])) begin
            sent_count[sounding] <= sent_count[sounding] + 9'd1;
          end
        end
      end
    end
  end

  // A sounding ends when every tone group it kept in flight has been sent
  always_comb begin
    for (int sounding = 0; sounding < 2; sounding++) begin
      sounding_end[sounding] = alive[sounding] &&
                               !(starting && (current_sounding == sounding[0])) &&
                               inflight_empty[sounding] &&
                               (written_count[sounding] == sent_count[sounding]);
    end
  end

  // Basis initialization
  always_ff @(posedge clk) begin
    if (rst) begin
      init_busy <= 1'b0;
      init_address <= '0;
      init_done_event <= 1'b0;
    end else begin
      init_done_event <= init_busy && (init_address == 8'd255);
      if (init_take) begin
        init_busy <= 1'b1;
        init_address <= '0;
      end else if (init_busy) begin
        init_address <= init_address + 8'd1;
        if (init_address == 8'd255) begin
          init_busy <= 1'b0;
        end
      end
    end
  end

  // Read-back into the line register
  always_ff @(posedge clk) begin
    if (rst) begin
      line_capture <= 1'b0;
      line_valid <= 1'b0;
      line_beat <= '0;
    end else begin
      line_capture <= read_go;
      if (line_capture) begin
        line_valid <= 1'b1;
        line_beat <= '0;
      end else if (push) begin
        line_beat <= line_beat + 2'd1;
        if (line_beat == 2'd2) begin
          line_valid <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (read_go) begin
      line_group <= send_read[7:0];
      line_sounding <= send_sounding;
    end
  end

  pcu_clock_gate u_line_gate (
    .clk         (clk),
    .enable      (line_capture),
    .test_enable (scan_en),
    .gated_clk   (line_clk)
  );

  always_ff @(posedge line_clk) begin
    line_data <= basis_read_data;
  end

  // Split the line into beats
  assign push = line_valid && !skid_valid;

  always_comb begin
    case (line_beat)
      2'd0: push_data = line_data[127:0];
      2'd1: push_data = line_data[255:128];
      default: push_data = line_data[383:256];
    endcase
  end

  // Next beat on offer
  assign out_move = out_idle || res_tready;
  assign last_accept = out_valid && res_tready && out_last;
  assign out_valid_next = out_move ? (skid_valid || push) : out_valid;

  always_comb begin
    out_user_next = out_user;
    out_data_next = out_data;
    if (out_move && skid_valid) begin
      out_user_next = skid_user;
      out_data_next = skid_data;
    end else if (out_move && push) begin
      out_user_next = {line_group, line_beat};
      out_data_next = push_data;
    end
  end

  assign out_last_next = out_user_next[1:0] == 2'd2;

  // Port registers drive the res_ pins alone. The internal copies hold the
  // complement, because synthesis merges registers of equal next state,
  // even when they are marked keep.
  assign out_valid = !out_idle;
  assign out_user = ~out_user_inverse;
  assign out_last = out_user[1:0] == 2'd2;
  assign out_data = ~out_data_inverse;

  always_ff @(posedge clk) begin
    if (rst) begin
      res_tvalid <= 1'b0;
      out_idle <= 1'b1;
      skid_valid <= 1'b0;
      stream_busy <= 1'b0;
      sent_event <= 1'b0;
      done_event <= 1'b0;
    end else begin
      res_tvalid <= out_valid_next;
      out_idle <= !out_valid_next;
      if (out_move) begin
        skid_valid <= 1'b0;
      end else if (push) begin
        skid_valid <= 1'b1;
      end
      stream_busy <= line_capture || line_valid || skid_valid;
      sent_event <= last_accept;
      done_event <= |sounding_end;
    end
  end

  // Gate the beat data while no line or skid entry waits
  pcu_clock_gate u_stream_gate (
    .clk         (clk),
    .enable      (stream_busy),
    .test_enable (scan_en),
    .gated_clk   (stream_clk)
  );

  always_ff @(posedge stream_clk) begin
    res_tdata <= out_data_next;
    out_data_inverse <= ~out_data_next;
    if (!out_move && push) begin
      skid_data <= push_data;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      res_tuser <= '0;
      res_tlast <= 1'b0;
      out_user_inverse <= '1;
      out_sounding <= 1'b0;
      skid_user <= '0;
      skid_sounding <= 1'b0;
    end else begin
      res_tuser <= out_user_next;
      res_tlast <= out_last_next;
      out_user_inverse <= ~out_user_next;
      if (out_move && skid_valid) begin
        out_sounding <= skid_sounding;
      end else if (out_move && push) begin
        out_sounding <= line_sounding;
      end else if (!out_move && push) begin
        skid_user <= {line_group, line_beat};
        skid_sounding <= line_sounding;
      end
    end
  end

  // Check the stream rules
  assert property (@(posedge clk) disable iff (rst) !$past(res_tvalid && !res_tready) || res_tvalid);
  assert property (@(posedge clk) disable iff (rst) !$past(res_tvalid && !res_tready) || (res_tdata == $past(res_tdata)));
  assert property (@(posedge clk) disable iff (rst) !$past(res_tvalid && !res_tready) || (res_tuser == $past(res_tuser)));
  assert property (@(posedge clk) disable iff (rst) !(line_capture && line_valid));
  assert property (@(posedge clk) disable iff (rst) !(writeback_valid && init_busy));

endmodule
