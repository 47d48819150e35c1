// Tone-group scheduler
module pcu_sched (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  input  logic         command_valid,
  input  logic [2:0]   command_code,
  output logic         command_accept,
  input  logic [1:0]   config_segment,
  input  logic [3:0]   config_mask,
  input  logic [7:0]   config_last,
  input  logic [15:0]  config_loading,

  output logic [1:0]   armed_segment,
  output logic [3:0]   armed_mask,
  output logic [7:0]   armed_last,
  output logic         starting,
  output logic [7:0]   next_group,
  output logic         group_start,

  input  logic         write_valid,
  input  logic [1:0]   write_user,
  input  logic [7:0]   write_group,
  input  logic [51:0]  write_record,

  output logic [3:0]   fb_mem_enable,
  output logic [3:0]   fb_mem_write_enable,
  output logic [7:0]   fb_mem_address,
  output logic [63:0]  fb_mem_write_data,
  input  logic [255:0] fb_mem_read_data,

  output logic         rec_valid,
  input  logic         rec_ready,
  output logic [207:0] rec_data,
  output logic [28:0]  rec_tag,

  output logic         seed_read_request,
  output logic [7:0]   seed_read_address,
  input  logic         seed_read_grant,
  input  logic [383:0] basis_read_data,

  output logic         seed_valid,
  input  logic         seed_ready,
  output logic [383:0] seed_data,
  output logic [8:0]   seed_tag,

  input  logic         writeback_valid,
  input  logic         writeback_sounding,
  input  logic [1:0]   sounding_end,
  input  logic         init_busy,

  output logic         current_sounding,
  output logic [1:0]   alive,
  output logic [1:0]   inflight_empty,
  output logic         arm_take,
  output logic         arm_sounding,
  output logic         init_take,
  output logic         flush,

  output logic         skipped_valid,
  output logic [8:0]   skipped_count,
  output logic         dropped_valid,
  output logic [9:0]   dropped_count,
  output logic         ended_event
);

  localparam int SEED_DEPTH = 4;

  localparam logic [2:0] CODE_ARM = 3'd1;
  localparam logic [2:0] CODE_CLOSE = 3'd2;
  localparam logic [2:0] CODE_ABORT = 3'd3;
  localparam logic [2:0] CODE_INIT = 3'd4;

  logic         is_close;
  logic         is_abort;
  logic         end_request;

  logic [15:0]  armed_loading;
  logic [255:0] received [4];
  logic [3:0]   group_flags;
  logic         groups_ready;
  logic         start_ready;
  logic         rec_free;
  logic         last_start;
  logic         still_starting;
  logic [8:0]   remaining;
  logic         end_starting;

  logic [8:0]   started_count [2];
  logic [8:0]   retired_count [2];
  logic [8:0]   pending [2];
  logic [9:0]   dropped;

  logic         rec_capture;
  logic         rec_clk;

  logic [8:0]   seed_queue [SEED_DEPTH];
  logic [1:0]   seed_head;
  logic [1:0]   seed_tail;
  logic [2:0]   seed_count;
  logic [8:0]   seed_next;
  logic         seed_room;
  logic         older;
  logic         seed_hazard;
  logic         seed_capture;
  logic         seed_clk;

  // Decode the command taken this cycle
  assign is_close = command_valid && (command_code == CODE_CLOSE);
  assign is_abort = command_valid && (command_code == CODE_ABORT);
  assign end_request = is_close || is_abort;

  // An arm needs no starting sounding, at most one alive and no initialization
  assign arm_take = command_valid && (command_code == CODE_ARM) && !init_busy && !starting && !(alive[0] && alive[1]);
  assign init_take = command_valid && (command_code == CODE_INIT) && !init_busy && (alive == 2'b00);
  assign command_accept = arm_take || init_take || end_request;

  // When the newest sounding ended before the older one, its identifier is
  // free again and is reused, so that two alive soundings never share one.
  assign older = !current_sounding;
  assign arm_sounding = alive[older] ? current_sounding : older;

  // Check the received flags of the next tone group
  always_comb begin
    for (int user = 0; user < 4; user++) begin
      group_flags[user] = received[user][next_group];
    end
  end

  assign groups_ready = &(group_flags | ~armed_mask);

  // Register the flag check to keep the flag multiplexer off the memory
  // enables. The check is one cycle old, which is safe because the record
  // capture after a start blocks the next cycle's start.
  always_ff @(posedge clk) begin
    if (rst) begin
      start_ready <= 1'b0;
    end else begin
      start_ready <= starting && groups_ready;
    end
  end

  assign rec_free = !rec_valid && !rec_capture;
  assign seed_room = seed_count != 3'(SEED_DEPTH);

  // Start only in a cycle with no user-memory write
  assign group_start = start_ready && starting && !write_valid && rec_free && seed_room;
  assign last_start = group_start && (next_group == armed_last);

  // Count the tone groups left when a close or abort ends the starting phase
  assign still_starting = starting && !last_start;
  assign remaining = {1'b0, armed_last} - {1'b0, next_group} - {8'd0, group_start} + 9'd1;
  assign end_starting = end_request && still_starting;

  // Count tone groups in flight. The abort drops them in the flush cycle that
  // follows, when no start and no write-back can change the counts.
  always_comb begin
    for (int sounding = 0; sounding < 2; sounding++) begin
      pending[sounding] = started_count[sounding] - retired_count[sounding];
      inflight_empty[sounding] = started_count[sounding] == retired_count[sounding];
    end
  end

  assign dropped = {1'b0, pending[0]} + {1'b0, pending[1]};

  // Sounding state
  always_ff @(posedge clk) begin
    if (rst) begin
      current_sounding <= 1'b0;
      alive <= 2'b00;
      starting <= 1'b0;
      next_group <= '0;
      armed_segment <= '0;
      armed_mask <= '0;
      armed_last <= '0;
      armed_loading <= '0;
    end else begin
      for (int sounding = 0; sounding < 2; sounding++) begin
        if (sounding_end[sounding]) begin
          alive[sounding] <= 1'b0;
        end
      end

      if (arm_take) begin
        current_sounding <= arm_sounding;
        alive[arm_sounding] <= 1'b1;
        starting <= 1'b1;
        next_group <= '0;
        armed_segment <= config_segment;
        armed_mask <= config_mask;
        armed_last <= config_last;
        armed_loading <= config_loading;
      end else begin
        if (group_start) begin
          next_group <= next_group + 8'd1;
        end
        if (last_start || end_request) begin
          starting <= 1'b0;
        end
      end
    end
  end

  // In-flight bookkeeping per sounding
  always_ff @(posedge clk) begin
    if (rst) begin
      for (int sounding = 0; sounding < 2; sounding++) begin
        started_count[sounding] <= '0;
        retired_count[sounding] <= '0;
      end
    end else begin
      for (int sounding = 0; sounding < 2; sounding++) begin
        if (arm_take && (arm_sounding == sounding[0])) begin
          started_count[sounding] <= '0;
          retired_count[sounding] <= '0;
        end else if (flush) begin
          retired_count[sounding] <= started_count[sounding];
        end else begin
          if (group_start && (current_sounding == sounding[0])) begin
            started_count[sounding] <= started_count[sounding] + 9'd1;
          end
          if (writeback_valid && (writeback_sounding == sounding[0])) begin
            retired_count[sounding] <= retired_count[sounding] + 9'd1;
          end
        end
      end
    end
  end

  // Received flags
  always_ff @(posedge clk) begin
    if (rst || arm_take) begin
      for (int user = 0; user < 4; user++) begin
        received[user] <= '0;
      end
    end else if (write_valid) begin
      received[write_user][write_group] <= 1'b1;
    end
  end

  // User memory ports
  always_comb begin
    fb_mem_address = write_valid ? write_group : next_group;
    fb_mem_write_data = {12'd0, write_record};
    for (int user = 0; user < 4; user++) begin
      fb_mem_write_enable[user] = write_valid && (write_user == user[1:0]);
      fb_mem_enable[user] = fb_mem_write_enable[user] || group_start;
    end
  end

  // Record register towards the Givens unit
  always_ff @(posedge clk) begin
    if (rst) begin
      rec_capture <= 1'b0;
      rec_valid <= 1'b0;
    end else begin
      rec_capture <= group_start && !is_abort;
      if (is_abort) begin
        rec_valid <= 1'b0;
      end else if (rec_capture) begin
        rec_valid <= 1'b1;
      end else if (rec_ready) begin
        rec_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (group_start) begin
      rec_tag <= {armed_loading, armed_mask, current_sounding, next_group};
    end
  end

  pcu_clock_gate u_rec_gate (
    .clk         (clk),
    .enable      (rec_capture),
    .test_enable (scan_en),
    .gated_clk   (rec_clk)
  );

  always_ff @(posedge rec_clk) begin
    for (int user = 0; user < 4; user++) begin
      rec_data[52*user +: 52] <= fb_mem_read_data[64*user +: 52];
    end
  end

  // Seed read: the queue holds started tone groups whose seed is not read yet
  assign seed_next = seed_queue[seed_head];
  assign seed_read_address = seed_next[7:0];

  // The seed of tone group g waits while the older sounding has its own g in
  // flight, so that it reads the basis that the older sounding writes back.
  assign seed_hazard = (seed_next[8] == current_sounding) &&
                       ({1'b0, seed_next[7:0]} >= retired_count[older]) &&
                       ({1'b0, seed_next[7:0]} < started_count[older]);

  assign seed_read_request = (seed_count != 3'd0) && !seed_valid && !seed_capture && !seed_hazard;

  always_ff @(posedge clk) begin
    if (rst || is_abort) begin
      seed_head <= '0;
      seed_tail <= '0;
      seed_count <= '0;
    end else begin
      if (group_start) begin
        seed_tail <= seed_tail + 2'd1;
      end
      if (seed_read_grant) begin
        seed_head <= seed_head + 2'd1;
      end
      seed_count <= seed_count + {2'd0, group_start} - {2'd0, seed_read_grant};
    end
  end

  always_ff @(posedge clk) begin
    if (group_start) begin
      seed_queue[seed_tail] <= {current_sounding, next_group};
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      seed_capture <= 1'b0;
      seed_valid <= 1'b0;
    end else begin
      seed_capture <= seed_read_grant && !is_abort;
      if (is_abort) begin
        seed_valid <= 1'b0;
      end else if (seed_capture) begin
        seed_valid <= 1'b1;
      end else if (seed_ready) begin
        seed_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (seed_read_grant) begin
      seed_tag <= seed_next;
    end
  end

  pcu_clock_gate u_seed_gate (
    .clk         (clk),
    .enable      (seed_capture),
    .test_enable (scan_en),
    .gated_clk   (seed_clk)
  );

  always_ff @(posedge seed_clk) begin
    seed_data <= basis_read_data;
  end

  // Counts and events for the registers
  always_ff @(posedge clk) begin
    if (rst) begin
      flush <= 1'b0;
      skipped_valid <= 1'b0;
      dropped_valid <= 1'b0;
      ended_event <= 1'b0;
      skipped_count <= '0;
      dropped_count <= '0;
    end else begin
      flush <= is_abort;
      skipped_valid <= end_starting;
      dropped_valid <= flush && (dropped != 10'd0);
      ended_event <= end_starting || (flush && (dropped != 10'd0));
      skipped_count <= remaining;
      dropped_count <= dropped;
    end
  end

  // Check the ordering rules
  assert property (@(posedge clk) disable iff (rst) !(seed_read_grant && seed_hazard));
  assert property (@(posedge clk) disable iff (rst) !(seed_read_grant && !seed_read_request));
  assert property (@(posedge clk) disable iff (rst) !(group_start && write_valid));
  assert property (@(posedge clk) disable iff (rst) !(flush && (group_start || writeback_valid || arm_take)));
  assert property (@(posedge clk) disable iff (rst) !(write_valid && starting && (write_group < next_group)));
  assert property (@(posedge clk) disable iff (rst) !(arm_take && alive[arm_sounding]));
  assert property (@(posedge clk) disable iff (rst) !$past(rec_valid && !rec_ready && !is_abort) || rec_valid);
  assert property (@(posedge clk) disable iff (rst) !$past(seed_valid && !seed_ready && !is_abort) || seed_valid);

endmodule
