// Feedback ingress
module pcu_ingress (
  input  logic        clk,
  input  logic        rst,

  input  logic        fb_in_valid,
  input  logic [63:0] fb_in_data,
  output logic        fb_out_valid,
  output logic [63:0] fb_out_data,

  input  logic [1:0]  armed_segment,
  input  logic [3:0]  armed_mask,
  input  logic [7:0]  armed_last,
  input  logic        starting,
  input  logic [7:0]  next_group,
  input  logic        group_start,

  output logic        write_valid,
  output logic [1:0]  write_user,
  output logic [7:0]  write_group,
  output logic [51:0] write_record,
  output logic        stray_event
);

  logic       beat_idle;
  logic [63:0] beat_data;
  logic [1:0] beat_segment;
  logic [1:0] beat_user;
  logic [7:0] beat_group;
  logic       own_segment;
  logic       group_open;
  logic       store;

  // Forward every beat through one register. The port copy drives the pins
  // alone, and a second copy feeds the decode. That copy holds the valid
  // inverted and the data without reset, because synthesis merges registers
  // of equal next state, even when they are marked keep.
  always_ff @(posedge clk) begin
    if (rst) begin
      fb_out_valid <= 1'b0;
      fb_out_data <= '0;
      beat_idle <= 1'b1;
    end else begin
      fb_out_valid <= fb_in_valid;
      fb_out_data <= fb_in_data;
      beat_idle <= !fb_in_valid;
    end
  end

  always_ff @(posedge clk) begin
    beat_data <= fb_in_data;
  end


  // Decode the forwarded beat
  assign beat_segment = beat_data[63:62];
  assign beat_user = beat_data[61:60];
  assign beat_group = beat_data[59:52];
  assign own_segment = !beat_idle && (beat_segment == armed_segment);

  // A start in this cycle reads the memory before this record could be
  // written, so its tone group counts as started already.
  assign group_open = (beat_group > next_group) || ((beat_group == next_group) && !group_start);

  // Apply the window of the armed sounding
  assign store = own_segment && starting && armed_mask[beat_user] && (beat_group <= armed_last) && group_open;

  // Request the write for the next cycle
  always_ff @(posedge clk) begin
    if (rst) begin
      write_valid <= 1'b0;
      stray_event <= 1'b0;
    end else begin
      write_valid <= store;
      stray_event <= own_segment && !store;
    end
  end

  always_ff @(posedge clk) begin
    if (store) begin
      write_user <= beat_user;
      write_group <= beat_group;
      write_record <= beat_data[51:0];
    end
  end

  // Check that a write never meets a tone-group start
  assert property (@(posedge clk) disable iff (rst) !(write_valid && group_start));

endmodule
