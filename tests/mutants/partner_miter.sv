// Two copies of the exchange crossbar and the eight lanes' control. Copy b sees free tx_valid
// bits and, after the yosys script cuts it, a free g_lane[0].partner_valid in its crossbar.
module partner_miter (
  input  logic                clk_core,
  input  logic                xbar_rst_n,
  input  logic                scan_en,
  input  logic                beat_valid,
  input  logic                beat_row,
  input  logic [8:0]          beat_position,
  input  logic [511:0]        beat_data,
  input  logic                partner_enable,
  input  logic [1:0]          partner_level,
  input  logic                challenge_send,
  input  logic [127:0]        challenge_data,
  input  logic [7:0]          basis_send,
  input  logic [7:0]          basis_word,
  input  logic [127:0]        basis_data,
  input  logic [7:0]          tx_valid_free,

  input  logic [7:0]          lane_rst_n,
  input  logic [7:0]          cmd_valid,
  input  logic [1:0]          cmd_op,
  input  logic [3:0]          cmd_round,
  input  logic [8:0]          cmd_pos,
  input  logic [7:0]          sched_read_valid,
  input  logic [7:0][1:0]     sched_read_banks,
  input  logic [7:0][7:0]     sched_read_word0,
  input  logic [7:0][7:0]     sched_read_word1,
  input  logic [7:0]          sched_read_low_bank,
  input  logic [7:0]          sched_read_to_tx,
  input  logic [7:0][8:0]     sched_write_position,
  input  logic [7:0]          fold_valid,
  input  logic [7:0][127:0]   fold_result,
  input  logic [7:0]          read_event,
  input  logic [7:0]          write_event,
  input  logic [7:0]          finish,
  input  logic [7:0]          image_written,
  input  logic [7:0][127:0]   read_low
);

  logic [7:0]        tx_valid_a;
  logic [7:0]        tx_valid_b;
  logic [7:0][127:0] tx_data_a;
  logic [7:0][127:0] tx_data_b;
  logic [7:0]        rx_valid_a;
  logic [7:0]        rx_valid_b;
  logic [7:0][1:0]   rx_kind_a;
  logic [7:0][1:0]   rx_kind_b;
  logic [7:0][8:0]   rx_addr_a;
  logic [7:0][8:0]   rx_addr_b;
  logic [7:0][127:0] rx_data_a;
  logic [7:0][127:0] rx_data_b;

  exchange_xbar #(.LANES(8)) xbar_a (
    .clk_core (clk_core), .rst_n (xbar_rst_n), .scan_en (scan_en),
    .beat_valid (beat_valid), .beat_row (beat_row), .beat_position (beat_position), .beat_data (beat_data),
    .tx_valid (tx_valid_a), .tx_data (tx_data_a),
    .partner_enable (partner_enable), .partner_level (partner_level),
    .challenge_send (challenge_send), .challenge_data (challenge_data),
    .basis_send (basis_send), .basis_word (basis_word), .basis_data (basis_data),
    .rx_valid (rx_valid_a), .rx_kind (rx_kind_a), .rx_addr (rx_addr_a), .rx_data (rx_data_a)
  );

  exchange_xbar #(.LANES(8)) xbar_b (
    .clk_core (clk_core), .rst_n (xbar_rst_n), .scan_en (scan_en),
    .beat_valid (beat_valid), .beat_row (beat_row), .beat_position (beat_position), .beat_data (beat_data),
    .tx_valid (tx_valid_free), .tx_data (tx_data_b),
    .partner_enable (partner_enable), .partner_level (partner_level),
    .challenge_send (challenge_send), .challenge_data (challenge_data),
    .basis_send (basis_send), .basis_word (basis_word), .basis_data (basis_data),
    .rx_valid (rx_valid_b), .rx_kind (rx_kind_b), .rx_addr (rx_addr_b), .rx_data (rx_data_b)
  );

  for (genvar lane = 0; lane < 8; lane++) begin : g_lane
    typedef struct packed {
      logic         tx_valid;
      logic [127:0] tx_data;
      logic         sts_done;
      logic         sts_read;
      logic         sts_write;
      logic         sts_basis_done;
      logic [2:0]   lane_id_q;
      logic         fold_start;
      logic [3:0]   fold_round;
      logic [127:0] rx_data_q;
      logic         challenge_load;
      logic         image_valid;
      logic [7:0]   image_word;
      logic         read_valid;
      logic         read_buffer;
      logic [1:0]   read_banks;
      logic [7:0]   read_word0;
      logic [7:0]   read_word1;
      logic         read_low_bank;
      logic         write_valid;
      logic         write_buffer;
      logic [8:0]   write_position;
      logic [127:0] write_data;
    } lane_outputs_t;

    lane_outputs_t out_a;
    lane_outputs_t out_b;

    lane_ctrl control_a (
      .clk (clk_core), .rst_n (lane_rst_n[lane]), .scan_en (scan_en), .lane_id (3'(lane)),
      .cmd_valid (cmd_valid[lane]), .cmd_op (cmd_op), .cmd_round (cmd_round), .cmd_pos (cmd_pos),
      .rx_valid (rx_valid_a[lane]), .rx_kind (rx_kind_a[lane]), .rx_addr (rx_addr_a[lane]), .rx_data (rx_data_a[lane]),
      .tx_valid (out_a.tx_valid), .tx_data (out_a.tx_data),
      .sts_done (out_a.sts_done), .sts_read (out_a.sts_read), .sts_write (out_a.sts_write),
      .sts_basis_done (out_a.sts_basis_done), .lane_id_q (out_a.lane_id_q),
      .fold_start (out_a.fold_start), .fold_round (out_a.fold_round), .rx_data_q (out_a.rx_data_q),
      .challenge_load (out_a.challenge_load), .image_valid (out_a.image_valid), .image_word (out_a.image_word),
      .sched_read_valid (sched_read_valid[lane]), .sched_read_banks (sched_read_banks[lane]),
      .sched_read_word0 (sched_read_word0[lane]), .sched_read_word1 (sched_read_word1[lane]),
      .sched_read_low_bank (sched_read_low_bank[lane]), .sched_read_to_tx (sched_read_to_tx[lane]),
      .sched_write_position (sched_write_position[lane]), .fold_valid (fold_valid[lane]),
      .fold_result (fold_result[lane]), .read_event (read_event[lane]), .write_event (write_event[lane]),
      .finish (finish[lane]), .image_written (image_written[lane]),
      .read_valid (out_a.read_valid), .read_buffer (out_a.read_buffer), .read_banks (out_a.read_banks),
      .read_word0 (out_a.read_word0), .read_word1 (out_a.read_word1), .read_low_bank (out_a.read_low_bank),
      .write_valid (out_a.write_valid), .write_buffer (out_a.write_buffer),
      .write_position (out_a.write_position), .write_data (out_a.write_data),
      .read_low (read_low[lane])
    );

    lane_ctrl control_b (
      .clk (clk_core), .rst_n (lane_rst_n[lane]), .scan_en (scan_en), .lane_id (3'(lane)),
      .cmd_valid (cmd_valid[lane]), .cmd_op (cmd_op), .cmd_round (cmd_round), .cmd_pos (cmd_pos),
      .rx_valid (rx_valid_b[lane]), .rx_kind (rx_kind_b[lane]), .rx_addr (rx_addr_b[lane]), .rx_data (rx_data_b[lane]),
      .tx_valid (out_b.tx_valid), .tx_data (out_b.tx_data),
      .sts_done (out_b.sts_done), .sts_read (out_b.sts_read), .sts_write (out_b.sts_write),
      .sts_basis_done (out_b.sts_basis_done), .lane_id_q (out_b.lane_id_q),
      .fold_start (out_b.fold_start), .fold_round (out_b.fold_round), .rx_data_q (out_b.rx_data_q),
      .challenge_load (out_b.challenge_load), .image_valid (out_b.image_valid), .image_word (out_b.image_word),
      .sched_read_valid (sched_read_valid[lane]), .sched_read_banks (sched_read_banks[lane]),
      .sched_read_word0 (sched_read_word0[lane]), .sched_read_word1 (sched_read_word1[lane]),
      .sched_read_low_bank (sched_read_low_bank[lane]), .sched_read_to_tx (sched_read_to_tx[lane]),
      .sched_write_position (sched_write_position[lane]), .fold_valid (fold_valid[lane]),
      .fold_result (fold_result[lane]), .read_event (read_event[lane]), .write_event (write_event[lane]),
      .finish (finish[lane]), .image_written (image_written[lane]),
      .read_valid (out_b.read_valid), .read_buffer (out_b.read_buffer), .read_banks (out_b.read_banks),
      .read_word0 (out_b.read_word0), .read_word1 (out_b.read_word1), .read_low_bank (out_b.read_low_bank),
      .write_valid (out_b.write_valid), .write_buffer (out_b.write_buffer),
      .write_position (out_b.write_position), .write_data (out_b.write_data),
      .read_low (read_low[lane])
    );

    assign tx_valid_a[lane] = out_a.tx_valid;
    assign tx_data_a[lane] = out_a.tx_data;
    assign tx_data_b[lane] = out_b.tx_data;

    // every lane-side effect of the receive bus is identical in both copies
    always_comb begin
      assert (out_a == out_b);
    end
  end

endmodule
