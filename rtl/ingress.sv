// Ingress port stage: takes a tile's 1,024 beats and hands each to the crossbar
module ingress (
  input  logic         clk_core,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         in_valid,
  output logic         in_ready,
  input  logic [511:0] in_data,

  input  logic         load_start,
  input  logic         load_stop,
  output logic         load_done,

  output logic         beat_valid,
  output logic         beat_row,
  output logic [8:0]   beat_position,
  output logic [511:0] beat_data
);

  localparam int SLOTS = 4;
  // last beat taken to last load write in the lanes, plus one
  localparam int DRAIN_CYCLES = 5;

  logic [9:0]              beat_count;
  logic                    take;
  logic                    last_beat;
  logic [DRAIN_CYCLES-1:0] drain;

  assign take = in_valid & in_ready;
  assign last_beat = beat_count == 10'd1023;

  // beat counter and ready
  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      in_ready   <= 1'b0;
      beat_count <= '0;
      beat_valid <= 1'b0;
      drain      <= '0;
    end else begin
      if (load_start) begin
        in_ready <= 1'b1;
      end else if (load_stop || (take && last_beat)) begin
        in_ready <= 1'b0;
      end

      if (load_start) begin
        beat_count <= '0;
      end else if (take) begin
        beat_count <= beat_count + 10'd1;
      end

      beat_valid <= take;
      drain      <= {drain[DRAIN_CYCLES-2:0], take & last_beat};
    end
  end

  assign load_done = drain[DRAIN_CYCLES-1];

  // beat b goes to row b mod 2 at position b div 2
  always_ff @(posedge clk_core) begin
    if (take) begin
      beat_row      <= beat_count[0];
      beat_position <= beat_count[9:1];
    end
  end

  for (genvar slot = 0; slot < SLOTS; slot++) begin : g_slot
    logic         slot_clock;
    logic [127:0] slot_data;

    // The gate follows in_ready, a register, and beat_valid marks the beats
    // taken. in_valid comes late in the cycle, and a gate's enable is checked
    // against the gate's own clock, which runs ahead of the registers' clock.
    clk_gate u_gate (
      .clk     (clk_core),
      .en      (in_ready),
      .test_en (scan_en),
      .gclk    (slot_clock)
    );

    always_ff @(posedge slot_clock) begin
      slot_data <= in_data[128*slot +: 128];
    end

    assign beat_data[128*slot +: 128] = slot_data;
  end

endmodule
