// Challenge buffer: four entries written on clk_fabric and read on clk_core.
// The entries are fabric registers that the core reads by index once the synchronized
// write pointer shows them, and the core frees them by moving its read pointer (base).
// Either reset clears both pointers. Each side clears its own pointer three cycles into
// its hold, after the other side has seen the hold and stopped trusting the pointer.
module chal_fifo (
  input  logic         clk_fabric,
  input  logic         fabric_rst_n,
  input  logic         chal_valid,
  output logic         chal_ready,
  input  logic [127:0] chal_data,

  input  logic         clk_core,
  input  logic         core_rst_n,
  input  logic         scan_en,
  input  logic         read_load,
  input  logic [1:0]   read_offset,
  output logic [127:0] read_data,
  input  logic         release_entry,
  output logic [2:0]   held,
  output logic         hold
);

  localparam int ENTRIES = 4;
  localparam int CLEAR_DELAY = 3;

  function automatic logic [2:0] to_gray(input logic [2:0] value);
    return value ^ (value >> 1);
  endfunction

  function automatic logic [2:0] from_gray(input logic [2:0] value);
    return {value[2], value[2] ^ value[1], value[2] ^ value[1] ^ value[0]};
  endfunction

  logic                   core_hold_sync;
  logic [2:0]             read_gray_sync;
  logic                   fabric_hold;
  logic [CLEAR_DELAY-1:0] fabric_hold_delay;
  logic                   fabric_clear;
  logic                   fabric_quiet;
  logic [2:0]             write_pointer;
  logic [2:0]             write_pointer_next;
  logic [2:0]             write_gray;
  logic [2:0]             fabric_used;
  logic                   push;
  logic                   fabric_rst_n_sync;
  logic [2:0]             write_gray_sync;
  logic                   core_hold;
  logic [CLEAR_DELAY-1:0] core_hold_delay;
  logic                   core_clear;
  logic                   core_quiet;
  logic                   core_hold_flag;
  logic [2:0]             read_pointer;
  logic [2:0]             read_gray;

  // fabric side
  sync_2ff #(.WIDTH(1)) u_core_hold_sync (
    .clk     (clk_fabric),
    .clear_n (1'b1),
    .d       (core_hold_flag),
    .q       (core_hold_sync)
  );

  sync_2ff #(.WIDTH(3)) u_read_gray_sync (
    .clk     (clk_fabric),
    .clear_n (1'b1),
    .d       (read_gray),
    .q       (read_gray_sync)
  );

  assign fabric_hold = !fabric_rst_n || core_hold_sync;
  assign fabric_clear = fabric_hold_delay[CLEAR_DELAY-1];
  assign fabric_quiet = fabric_hold || (|fabric_hold_delay);

  always_ff @(posedge clk_fabric) begin
    fabric_hold_delay <= {fabric_hold_delay[CLEAR_DELAY-2:0], fabric_hold};
  end

  assign push = chal_valid && chal_ready;
  assign write_pointer_next = fabric_clear ? 3'd0 : write_pointer + {2'd0, push};
  assign fabric_used = write_pointer_next - from_gray(read_gray_sync);

  always_ff @(posedge clk_fabric) begin
    write_pointer <= write_pointer_next;
    write_gray    <= to_gray(write_pointer_next);
    chal_ready    <= !fabric_quiet && (fabric_used != 3'd4);
  end

  logic [ENTRIES-1:0][127:0] entry;

  for (genvar index = 0; index < ENTRIES; index++) begin : g_entry
    logic         entry_clock;
    logic [127:0] stored;

    // The entry at the write pointer takes chal_data in every cycle that
    // chal_ready is high, and holds it once a push moves the pointer on. Its
    // gate thus follows registers alone, since chal_valid comes late in the
    // cycle and a gate's enable is checked against the gate's early clock.
    clk_gate u_gate (
      .clk     (clk_fabric),
      .en      (chal_ready && write_pointer[1:0] == 2'(index)),
      .test_en (scan_en),
      .gclk    (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      stored <= chal_data;
    end

    assign entry[index] = stored;
  end

  // core side
  sync_2ff #(.WIDTH(1)) u_fabric_reset_sync (
    .clk     (clk_core),
    .clear_n (1'b1),
    .d       (fabric_rst_n),
    .q       (fabric_rst_n_sync)
  );

  sync_2ff #(.WIDTH(3)) u_write_gray_sync (
    .clk     (clk_core),
    .clear_n (1'b1),
    .d       (write_gray),
    .q       (write_gray_sync)
  );

  assign core_hold = !core_rst_n || !fabric_rst_n_sync;
  assign core_clear = core_hold_delay[CLEAR_DELAY-1];
  assign core_quiet = core_hold || (|core_hold_delay);

  always_ff @(posedge clk_core) begin
    core_hold_delay <= {core_hold_delay[CLEAR_DELAY-2:0], core_hold};
    core_hold_flag  <= core_quiet;
  end

  // base moves by one entry a cycle, so the Gray pointer changes one bit at a time
  always_ff @(posedge clk_core) begin
    if (core_clear) begin
      read_pointer <= '0;
      read_gray    <= '0;
    end else if (release_entry && !core_quiet) begin
      read_pointer <= read_pointer + 3'd1;
      read_gray    <= to_gray(read_pointer + 3'd1);
    end
  end

  // The clear that follows a reset is not shown as a reset, so a START that arrives as the
  // core leaves reset is taken. Its rounds see no entries until the clear is done.
  assign held = core_quiet ? 3'd0 : from_gray(write_gray_sync) - read_pointer;
  assign hold = core_hold;

  // challenge of the current round, read from the held entry
  logic       read_clock;
  logic [1:0] read_index;

  assign read_index = read_pointer[1:0] + read_offset;

  clk_gate u_read_gate (
    .clk     (clk_core),
    .en      (read_load),
    .test_en (scan_en),
    .gclk    (read_clock)
  );

  always_ff @(posedge read_clock) begin
    read_data <= entry[read_index];
  end

endmodule
