// Four-state netlist simulation of fri_lane: no control output is unknown after reset
`timescale 1ps / 1ps

module fri_lane_reset_tb;

  localparam int CORE_HALF_LOW = 455;
  localparam int CORE_HALF_HIGH = 454;
  localparam int CORE_RESET_MIN = 16;
  localparam int IDLE_CYCLES = 48;
  localparam int TRAFFIC_CYCLES = 40;
  localparam int SETTLE = 100;

  logic clk_core = 1'b0;

  initial begin
    forever begin
      #CORE_HALF_LOW;
      clk_core = 1'b1;
      #CORE_HALF_HIGH;
      clk_core = 1'b0;
    end
  end

  // stimulus
  logic         rst_core_n = 1'b0;
  logic [2:0]   lane_id = 3'd5;
  logic         cmd_valid = 1'b0;
  logic [1:0]   cmd_op = 2'd0;
  logic [3:0]   cmd_round = 4'd0;
  logic [8:0]   cmd_pos = 9'd0;
  logic         rx_valid = 1'b0;
  logic [1:0]   rx_kind = 2'd0;
  logic [8:0]   rx_addr = 9'd0;
  logic [127:0] rx_data = '0;
  logic         scan_en = 1'b0;
  logic [3:0]   scan_in = 4'd0;

  // observed
  logic         tx_valid;
  logic [127:0] tx_data;
  logic         sts_done;
  logic         sts_read;
  logic         sts_write;
  logic         sts_basis_done;
  logic [3:0]   scan_out;

  fri_lane dut (
    .clk_core       (clk_core),
    .rst_core_n     (rst_core_n),
    .lane_id        (lane_id),
    .cmd_valid      (cmd_valid),
    .cmd_op         (cmd_op),
    .cmd_round      (cmd_round),
    .cmd_pos        (cmd_pos),
    .rx_valid       (rx_valid),
    .rx_kind        (rx_kind),
    .rx_addr        (rx_addr),
    .rx_data        (rx_data),
    .tx_valid       (tx_valid),
    .tx_data        (tx_data),
    .sts_done       (sts_done),
    .sts_read       (sts_read),
    .sts_write      (sts_write),
    .sts_basis_done (sts_basis_done),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // control outputs
  localparam int CONTROLS = 5;

  logic [CONTROLS-1:0] controls;
  string control_names [CONTROLS] = '{"sts_basis_done", "sts_write", "sts_read", "sts_done", "tx_valid"};

  assign controls = {tx_valid, sts_done, sts_read, sts_write, sts_basis_done};

  int unknown_count = 0;
  int checked_cycles = 0;
  int tx_count = 0;
  int read_count = 0;
  int write_count = 0;
  int done_count = 0;
  int basis_done_count = 0;
  bit checking = 1'b0;

  // Outputs change on the rising edge, so each cycle is judged at the falling edge.
  always @(negedge clk_core) begin
    if (checking) begin
      checked_cycles++;
      for (int index = 0; index < CONTROLS; index++) begin
        if (controls[index] !== 1'b0 && controls[index] !== 1'b1) begin
          unknown_count++;
          if (unknown_count <= 20) begin
            $display("%0t ps: %s is %b", $time, control_names[index], controls[index]);
          end
        end
      end
      tx_count += (tx_valid === 1'b1);
      read_count += (sts_read === 1'b1);
      write_count += (sts_write === 1'b1);
      done_count += (sts_done === 1'b1);
      basis_done_count += (sts_basis_done === 1'b1);
    end
  end

  task automatic next_cycle();
    @(posedge clk_core);
    #SETTLE;
  endtask

  task automatic command(input logic [1:0] op, input logic [3:0] round, input logic [8:0] position);
    cmd_valid = 1'b1;
    cmd_op = op;
    cmd_round = round;
    cmd_pos = position;
    next_cycle();
    cmd_valid = 1'b0;
  endtask

  task automatic receive(input logic [1:0] kind, input logic [8:0] address, input logic [127:0] data);
    rx_valid = 1'b1;
    rx_kind = kind;
    rx_addr = address;
    rx_data = data;
    next_cycle();
    rx_valid = 1'b0;
  endtask

  initial begin
    // reset at its minimum length from power-up
    repeat (CORE_RESET_MIN) begin
      next_cycle();
    end
    rst_core_n = 1'b1;
    checking = 1'b1;

    repeat (IDLE_CYCLES) begin
      next_cycle();
    end
    if (tx_count != 0 || read_count != 0 || write_count != 0 || done_count != 0 || basis_done_count != 0) begin
      $display("an idle lane raised a status output");
      unknown_count++;
    end

    // one command of each kind, so that every control output is seen to move
    receive(2'd3, 9'd0, {4{32'h1234_5678}});
    receive(2'd2, 9'd200, {4{32'h0F0F_0F0F}});
    receive(2'd0, 9'd0, {4{32'hA5A5_5A5A}});
    repeat (4) begin
      next_cycle();
    end
    command(2'd1, 4'd0, 9'd0);
    repeat (6) begin
      next_cycle();
    end
    command(2'd0, 4'd8, 9'd0);
    repeat (TRAFFIC_CYCLES) begin
      next_cycle();
    end
    checking = 1'b0;

    $display("checked %0d cycles: tx_valid %0d, sts_read %0d, sts_write %0d, sts_done %0d, sts_basis_done %0d pulses",
             checked_cycles, tx_count, read_count, write_count, done_count, basis_done_count);
    if (tx_count != 1 || read_count != 1 || write_count != 1 || done_count != 1 || basis_done_count != 1) begin
      $display("expected one pulse of each status output and of tx_valid");
      unknown_count++;
    end
    if (unknown_count == 0) begin
      $display("NETSIM PASS fri_lane");
      $finish;
    end
    $display("NETSIM FAIL fri_lane: %0d unknown or unexpected control values", unknown_count);
    $fatal(1);
  end

endmodule
