// AXI4-Lite register file on clk_axi.
// clk_axi is clk_core divided by two with aligned edges, so core signals are read here
// directly and no synchronizer is needed. START and BASIS_CMD become level requests that
// stay up until the core acknowledges them or the core domain is seen in reset, and only
// then is the write answered. A request that the core's reset answers records no error.
// The core stretches its event pulses to two core cycles, which this side samples exactly
// once. The first cycle in which the core is seen in reset clears ERROR, after any event
// that the core raised before its reset (Umangite-FRI interface, Resets).
module axil_regs (
  input  logic         clk_axi,
  input  logic         rst_n,

  input  logic         s_axi_awvalid,
  output logic         s_axi_awready,
  input  logic [11:0]  s_axi_awaddr,
  input  logic         s_axi_wvalid,
  output logic         s_axi_wready,
  input  logic [31:0]  s_axi_wdata,
  input  logic [3:0]   s_axi_wstrb,
  output logic         s_axi_bvalid,
  input  logic         s_axi_bready,
  output logic [1:0]   s_axi_bresp,
  input  logic         s_axi_arvalid,
  output logic         s_axi_arready,
  input  logic [11:0]  s_axi_araddr,
  output logic         s_axi_rvalid,
  input  logic         s_axi_rready,
  output logic [31:0]  s_axi_rdata,
  output logic [1:0]   s_axi_rresp,
  output logic         irq,

  input  logic         core_rst_n,
  output logic         start_request,
  input  logic         start_ack,
  output logic [3:0]   job_first,
  output logic [2:0]   job_rounds,
  output logic         job_resident,
  output logic [7:0]   job_tiles,
  output logic         basis_request,
  input  logic         basis_ack,
  output logic [127:0] basis_data,
  output logic [7:0]   basis_word,
  output logic [2:0]   basis_lane,
  output logic         basis_all,

  input  logic         event_done,
  input  logic         event_error,
  input  logic [3:0]   error_code,
  input  logic         status_busy,
  input  logic         status_resident,
  input  logic [3:0]   status_next_round,
  input  logic [2:0]   status_challenges,
  input  logic         status_chal_reset,
  input  logic [3:0]   status_round
);

  localparam logic [31:0] IDENTITY = 32'h4652_0108;
  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;
  localparam logic [3:0] ERROR_CHALLENGE_RESET = 4'd6;

  // word addresses
  localparam logic [9:0] ADDR_ID = 10'h000;
  localparam logic [9:0] ADDR_CTRL = 10'h001;
  localparam logic [9:0] ADDR_STATUS = 10'h002;
  localparam logic [9:0] ADDR_JOB_CFG = 10'h003;
  localparam logic [9:0] ADDR_IRQ_EN = 10'h004;
  localparam logic [9:0] ADDR_IRQ_STATUS = 10'h005;
  localparam logic [9:0] ADDR_ERROR = 10'h006;
  localparam logic [9:0] ADDR_BASIS_DATA0 = 10'h010;
  localparam logic [9:0] ADDR_BASIS_DATA1 = 10'h011;
  localparam logic [9:0] ADDR_BASIS_DATA2 = 10'h012;
  localparam logic [9:0] ADDR_BASIS_DATA3 = 10'h013;
  localparam logic [9:0] ADDR_BASIS_CMD = 10'h014;

  logic         write_ready;
  logic [1:0]   irq_enable;
  logic [1:0]   irq_status;
  logic [3:0]   error;
  logic [31:0]  job_config;
  logic         core_in_reset;
  logic         core_was_in_reset;
  logic         core_reset_seen;

  assign s_axi_awready = write_ready;
  assign s_axi_wready = write_ready;
  assign core_in_reset = !core_rst_n;
  // first cycle of a core reset
  assign core_reset_seen = core_in_reset && !core_was_in_reset;

  // write decode
  logic       write_take;
  logic [9:0] write_address;
  logic [3:0] write_mask;
  logic       write_start;
  logic       write_basis;
  logic       write_refused;
  logic       write_ignored;

  // registers are whole words, so the byte offset is not decoded
  logic unused_byte_offset;

  assign unused_byte_offset = ^{s_axi_awaddr[1:0], s_axi_araddr[1:0]};

  assign write_take = write_ready && s_axi_awvalid && s_axi_wvalid;
  assign write_address = s_axi_awaddr[11:2];
  assign write_mask = write_take ? s_axi_wstrb : 4'd0;
  assign write_start = write_take && write_address == ADDR_CTRL && s_axi_wstrb[0] && s_axi_wdata[0];
  assign write_basis = write_take && write_address == ADDR_BASIS_CMD && (|s_axi_wstrb);

  always_comb begin
    case (write_address)
      ADDR_CTRL, ADDR_JOB_CFG, ADDR_IRQ_EN, ADDR_IRQ_STATUS: write_refused = 1'b0;
      ADDR_BASIS_DATA0, ADDR_BASIS_DATA1, ADDR_BASIS_DATA2, ADDR_BASIS_DATA3: write_refused = 1'b0;
      ADDR_BASIS_CMD: write_refused = 1'b0;
      default: write_refused = 1'b1;
    endcase
  end

  assign write_ignored = write_refused && write_take;

  // requests to the core and the write response
  logic start_done;
  logic start_failed;
  logic basis_done;
  logic basis_failed;
  logic start_refused_now;

  assign start_done = start_request && start_ack;
  assign start_failed = start_request && !start_ack && core_in_reset;
  assign basis_done = basis_request && basis_ack;
  assign basis_failed = basis_request && !basis_ack && core_in_reset;
  assign start_refused_now = write_start && core_in_reset;

  always_ff @(posedge clk_axi) begin
    if (!rst_n) begin
      write_ready   <= 1'b0;
      start_request <= 1'b0;
      basis_request <= 1'b0;
      s_axi_bvalid  <= 1'b0;
      s_axi_bresp   <= OKAY;
    end else begin
      write_ready <= s_axi_awvalid && s_axi_wvalid && !write_ready && !s_axi_bvalid
                     && !start_request && !basis_request;

      if (write_start && !core_in_reset) begin
        start_request <= 1'b1;
      end else if (start_done || start_failed) begin
        start_request <= 1'b0;
      end

      if (write_basis && !core_in_reset) begin
        basis_request <= 1'b1;
      end else if (basis_done || basis_failed) begin
        basis_request <= 1'b0;
      end

      if (write_take && !((write_start || write_basis) && !core_in_reset)) begin
        s_axi_bvalid <= 1'b1;
        s_axi_bresp  <= (write_ignored || (write_start || write_basis)) ? SLVERR : OKAY;
      end else if (start_done || basis_done) begin
        s_axi_bvalid <= 1'b1;
        s_axi_bresp  <= OKAY;
      end else if (start_failed || basis_failed) begin
        s_axi_bvalid <= 1'b1;
        s_axi_bresp  <= SLVERR;
      end else if (s_axi_bready) begin
        s_axi_bvalid <= 1'b0;
      end
    end
  end

  // basis command fields, bytes without a strobe read as 0
  always_ff @(posedge clk_axi) begin
    if (!rst_n) begin
      basis_word <= '0;
      basis_lane <= '0;
      basis_all  <= 1'b0;
    end else if (write_basis) begin
      basis_word <= s_axi_wstrb[0] ? s_axi_wdata[7:0] : 8'd0;
      basis_lane <= s_axi_wstrb[1] ? s_axi_wdata[10:8] : 3'd0;
      basis_all  <= s_axi_wstrb[2] && s_axi_wdata[16];
    end
  end

  // byte-wise register writes
  function automatic logic [31:0] merge(input logic [31:0] old, input logic [31:0] data, input logic [3:0] mask);
    for (int byte_index = 0; byte_index < 4; byte_index++) begin
      if (mask[byte_index]) begin
        old[8*byte_index +: 8] = data[8*byte_index +: 8];
      end
    end
    return old;
  endfunction

  logic [31:0] job_config_mask;

  assign job_config_mask = 32'h00FF_017F;

  always_ff @(posedge clk_axi) begin
    if (!rst_n) begin
      job_config <= '0;
    end else if (write_address == ADDR_JOB_CFG) begin
      job_config <= merge(job_config, s_axi_wdata & job_config_mask, write_mask);
    end
  end

  assign job_first = job_config[3:0];
  assign job_rounds = job_config[6:4];
  assign job_resident = job_config[8];
  assign job_tiles = job_config[23:16];

  for (genvar word = 0; word < 4; word++) begin : g_basis_data
    always_ff @(posedge clk_axi) begin
      if (!rst_n) begin
        basis_data[32*word +: 32] <= '0;
      end else if (write_address == ADDR_BASIS_DATA0 + 10'(word)) begin
        basis_data[32*word +: 32] <= merge(basis_data[32*word +: 32], s_axi_wdata, write_mask);
      end
    end
  end

  // interrupt and error
  logic [1:0] irq_enable_next;
  logic [1:0] irq_status_next;
  logic [1:0] irq_clear;
  logic       error_set;

  assign error_set = event_error || start_refused_now;

  always_comb begin
    irq_enable_next = irq_enable;
    if (write_address == ADDR_IRQ_EN && write_mask[0]) begin
      irq_enable_next = s_axi_wdata[1:0];
    end

    irq_clear = '0;
    if (write_address == ADDR_IRQ_STATUS && write_mask[0]) begin
      irq_clear = s_axi_wdata[1:0];
    end

    irq_status_next = (irq_status & ~irq_clear) | {error_set, event_done};
  end

  // An event_error seen in the reset's first cycle was raised before the reset, so the
  // clear comes after it. A START written while the core is in reset is refused with
  // code 6, in that first cycle too.
  always_ff @(posedge clk_axi) begin
    if (!rst_n) begin
      irq_enable        <= '0;
      irq_status        <= '0;
      irq               <= 1'b0;
      error             <= '0;
      core_was_in_reset <= 1'b0;
    end else begin
      irq_enable        <= irq_enable_next;
      irq_status        <= irq_status_next;
      irq               <= |(irq_status_next & irq_enable_next);
      core_was_in_reset <= core_in_reset;
      if (start_refused_now) begin
        error <= ERROR_CHALLENGE_RESET;
      end else if (core_reset_seen) begin
        error <= '0;
      end else if (event_error) begin
        error <= error_code;
      end
    end
  end

  // reads
  logic        read_take;
  logic [9:0]  read_address;
  logic [31:0] read_value;
  logic        read_refused;
  logic        read_valid_next;

  assign read_take = s_axi_arvalid && s_axi_arready;
  assign read_address = s_axi_araddr[11:2];
  assign read_valid_next = read_take || (s_axi_rvalid && !s_axi_rready);

  always_comb begin
    read_value   = '0;
    read_refused = 1'b0;
    case (read_address)
      ADDR_ID: read_value = IDENTITY;
      ADDR_CTRL: read_value = '0;
      ADDR_STATUS: begin
        read_value[0]     = status_busy;
        read_value[1]     = status_resident;
        read_value[7:4]   = status_next_round;
        read_value[10:8]  = status_challenges;
        read_value[11]    = status_chal_reset;
        read_value[15:12] = status_round;
      end
      ADDR_JOB_CFG: read_value = job_config;
      ADDR_IRQ_EN: read_value[1:0] = irq_enable;
      ADDR_IRQ_STATUS: read_value[1:0] = irq_status;
      ADDR_ERROR: read_value[3:0] = error;
      ADDR_BASIS_DATA0: read_value = basis_data[31:0];
      ADDR_BASIS_DATA1: read_value = basis_data[63:32];
      ADDR_BASIS_DATA2: read_value = basis_data[95:64];
      ADDR_BASIS_DATA3: read_value = basis_data[127:96];
      ADDR_BASIS_CMD: read_value = '0;
      default: read_refused = 1'b1;
    endcase
  end

  always_ff @(posedge clk_axi) begin
    if (!rst_n) begin
      s_axi_arready <= 1'b0;
      s_axi_rvalid  <= 1'b0;
      s_axi_rresp   <= OKAY;
    end else begin
      s_axi_arready <= !read_valid_next;
      s_axi_rvalid  <= read_valid_next;
      if (read_take) begin
        s_axi_rresp <= read_refused ? SLVERR : OKAY;
      end
    end
  end

  always_ff @(posedge clk_axi) begin
    if (read_take) begin
      s_axi_rdata <= read_value;
    end
  end

endmodule
