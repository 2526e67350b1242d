// Egress gather: issues egress reads to the lanes and sends the live elements out in beats.
// Reads already issued cannot stall on their way back through the lanes' tx registers, so
// every read is issued against a free entry of a beat-wide buffer. The buffer is as deep
// as the loop from a buffer pop through the next read to its tx data, so a steady
// out_ready gives one beat per cycle and no pattern of out_ready loses an element.
module egress #(
  parameter int DEPTH = 7
) (
  input  logic               clk_core,
  input  logic               rst_n,
  input  logic               scan_en,

  input  logic               start,
  input  logic               stop,
  input  logic [3:0]         layout,
  output logic               issuing,
  output logic               idle,

  output logic               issue_valid,
  output logic [7:0]         issue_lanes,
  output logic [8:0]         issue_position,

  input  logic [7:0][127:0]  tx_data,

  output logic               out_valid,
  input  logic               out_ready,
  output logic [511:0]       out_data
);

  localparam int SLOTS = 4;
  localparam int COUNT_BITS = $clog2(DEPTH + 1);
  // one cycle to the command register, then four in the lane
  localparam int RETURN_CYCLES = 5;

  // tile layout, from the last codeword round plus one
  logic       straddled;
  logic       four_lanes;
  logic       two_lanes;
  logic [8:0] position_step;
  logic [9:0] beat_total;

  always_ff @(posedge clk_core) begin
    if (start) begin
      straddled     <= layout >= 4'd10;
      four_lanes    <= layout == 4'd10;
      two_lanes     <= layout == 4'd11;
      position_step <= 9'd1 << layout;
    end
  end

  assign beat_total = (layout >= 4'd10) ? 10'd1 : 10'(11'd1024 >> layout);

  // read issue
  logic [9:0]            beats_left;
  logic                  row;
  logic [8:0]            position;
  logic [COUNT_BITS-1:0] reserved;
  logic                  pop;

  assign issue_valid = issuing && !stop && (reserved < COUNT_BITS'(DEPTH));
  assign issue_position = position;

  always_comb begin
    if (!straddled) begin
      issue_lanes = row ? 8'hF0 : 8'h0F;
    end else if (four_lanes) begin
      issue_lanes = 8'b0101_0101;
    end else if (two_lanes) begin
      issue_lanes = 8'b0001_0001;
    end else begin
      issue_lanes = 8'b0000_0001;
    end
  end

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      issuing    <= 1'b0;
      beats_left <= '0;
      row        <= 1'b0;
      position   <= '0;
    end else if (start) begin
      issuing    <= 1'b1;
      beats_left <= beat_total - 10'd1;
      row        <= 1'b0;
      position   <= '0;
    end else if (stop) begin
      issuing <= 1'b0;
    end else if (issue_valid) begin
      if (beats_left == '0) begin
        issuing <= 1'b0;
      end
      beats_left <= beats_left - 10'd1;
      row        <= !row;
      if (row) begin
        position <= position + position_step;
      end
    end
  end

  // entries issued and not yet popped from the buffer
  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      reserved <= '0;
    end else if (issue_valid && !pop) begin
      reserved <= reserved + 1'b1;
    end else if (pop && !issue_valid) begin
      reserved <= reserved - 1'b1;
    end
  end

  // return timing of each read
  logic [RETURN_CYCLES-1:0] return_valid;
  logic [RETURN_CYCLES-1:0] return_row;

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      return_valid <= '0;
    end else begin
      return_valid <= {return_valid[RETURN_CYCLES-2:0], issue_valid};
    end
  end

  always_ff @(posedge clk_core) begin
    return_row <= {return_row[RETURN_CYCLES-2:0], row};
  end

  logic write;
  logic write_row;

  assign write = return_valid[RETURN_CYCLES-1];
  assign write_row = return_row[RETURN_CYCLES-1];

  // slot sources: lanes s and s+4 by row, or the straddled layouts
  logic [SLOTS-1:0][127:0] slot_data;

  always_comb begin
    slot_data[0] = write_row ? tx_data[4] : tx_data[0];
    if (!straddled) begin
      slot_data[1] = write_row ? tx_data[5] : tx_data[1];
      slot_data[2] = write_row ? tx_data[6] : tx_data[2];
      slot_data[3] = write_row ? tx_data[7] : tx_data[3];
    end else if (four_lanes) begin
      slot_data[1] = tx_data[2];
      slot_data[2] = tx_data[4];
      slot_data[3] = tx_data[6];
    end else if (two_lanes) begin
      slot_data[1] = tx_data[4];
      slot_data[2] = '0;
      slot_data[3] = '0;
    end else begin
      slot_data[1] = '0;
      slot_data[2] = '0;
      slot_data[3] = '0;
    end
  end

  // beat buffer, ring pointers
  logic [DEPTH-1:0] write_select;
  logic [DEPTH-1:0] read_select;
  logic [DEPTH-1:0] entry_full;
  logic             head_full;

  assign head_full = |(entry_full & read_select);
  assign pop = head_full && (!out_valid || out_ready);

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      write_select <= DEPTH'(1);
      read_select  <= DEPTH'(1);
      entry_full   <= '0;
    end else begin
      if (write) begin
        write_select <= {write_select[DEPTH-2:0], write_select[DEPTH-1]};
      end
      if (pop) begin
        read_select <= {read_select[DEPTH-2:0], read_select[DEPTH-1]};
      end
      entry_full <= (entry_full | ({DEPTH{write}} & write_select)) & ~({DEPTH{pop}} & read_select);
    end
  end

  logic [DEPTH-1:0][SLOTS-1:0][127:0] entry_data;

  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_entry
    for (genvar slot = 0; slot < SLOTS; slot++) begin : g_slot
      logic         entry_clock;
      logic [127:0] stored;

      clk_gate u_gate (
        .clk     (clk_core),
        .en      (write && write_select[entry]),
        .test_en (scan_en),
        .gclk    (entry_clock)
      );

      always_ff @(posedge entry_clock) begin
        stored <= slot_data[slot];
      end

      assign entry_data[entry][slot] = stored;
    end
  end

  // output register
  logic [SLOTS-1:0][127:0] head_data;

  always_comb begin
    head_data = '0;
    for (int entry = 0; entry < DEPTH; entry++) begin
      head_data = head_data | (entry_data[entry] & {(SLOTS*128){read_select[entry]}});
    end
  end

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= head_full || (out_valid && !out_ready);
    end
  end

  for (genvar slot = 0; slot < SLOTS; slot++) begin : g_out
    logic         out_clock;
    logic [127:0] stored;

    // The gate follows head_full, a register, and pop selects the new beat.
    // out_ready comes late in the cycle, and a gate's enable is checked
    // against the gate's own clock, which runs ahead of the registers' clock.
    clk_gate u_gate (
      .clk     (clk_core),
      .en      (head_full),
      .test_en (scan_en),
      .gclk    (out_clock)
    );

    always_ff @(posedge out_clock) begin
      if (pop) begin
        stored <= head_data[slot];
      end
    end

    assign out_data[128*slot +: 128] = stored;
  end

  assign idle = (reserved == '0) && !out_valid;

endmodule
