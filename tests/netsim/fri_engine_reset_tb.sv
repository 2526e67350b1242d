// Four-state netlist simulation of fri_engine: no control output is unknown after reset
`timescale 1ps / 1ps

module fri_engine_reset_tb;

  localparam int CORE_HALF_LOW = 455;
  localparam int CORE_HALF_HIGH = 454;
  localparam int FABRIC_HALF = 500;
  localparam int FABRIC_OFFSET = 123;
  localparam int CORE_RESET_MIN = 16;
  localparam int AXI_RESET_MIN = 8;
  localparam int FABRIC_RESET_MIN = 8;
  localparam int IDLE_CYCLES = 64;
  localparam int WAIT_LIMIT = 200;
  localparam int SETTLE = 100;
  localparam int TIME_LIMIT = 2_000_000;

  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_CTRL = 12'h004;
  localparam logic [11:0] REG_IRQ_EN = 12'h010;
  localparam logic [11:0] REG_ERROR = 12'h018;
  localparam logic [31:0] ID_VALUE = 32'h4652_0108;
  localparam logic [511:0] HASH_BEAT = {16{32'hC3A5_0F96}};

  // clocks
  // clk_axi toggles at every rising edge of clk_core, so the two rise together.
  logic clk_core = 1'b0;
  logic clk_axi = 1'b0;
  logic clk_fabric = 1'b0;

  initial begin
    forever begin
      #CORE_HALF_LOW;
      clk_core = 1'b1;
      clk_axi = !clk_axi;
      #CORE_HALF_HIGH;
      clk_core = 1'b0;
    end
  end

  initial begin
    #FABRIC_OFFSET;
    forever begin
      #FABRIC_HALF;
      clk_fabric = !clk_fabric;
    end
  end

  // stimulus
  logic         rst_core_n = 1'b0;
  logic         rst_axi_n = 1'b0;
  logic         rst_fabric_n = 1'b0;
  logic         in_valid = 1'b0;
  logic [511:0] in_data = '0;
  logic         out_ready = 1'b0;
  logic         chal_valid = 1'b0;
  logic [127:0] chal_data = '0;
  logic         s_axi_awvalid = 1'b0;
  logic [11:0]  s_axi_awaddr = '0;
  logic         s_axi_wvalid = 1'b0;
  logic [31:0]  s_axi_wdata = '0;
  logic [3:0]   s_axi_wstrb = '0;
  logic         s_axi_bready = 1'b1;
  logic         s_axi_arvalid = 1'b0;
  logic [11:0]  s_axi_araddr = '0;
  logic         s_axi_rready = 1'b1;
  logic         hash_in_valid = 1'b0;
  logic [511:0] hash_in_data = '0;
  logic         scan_en = 1'b0;
  logic [42:0]  scan_in = '0;

  // observed
  logic         in_ready;
  logic         out_valid;
  logic [511:0] out_data;
  logic         chal_ready;
  logic         s_axi_awready;
  logic         s_axi_wready;
  logic         s_axi_bvalid;
  logic [1:0]   s_axi_bresp;
  logic         s_axi_arready;
  logic         s_axi_rvalid;
  logic [31:0]  s_axi_rdata;
  logic [1:0]   s_axi_rresp;
  logic         irq;
  logic         hash_out_valid;
  logic [511:0] hash_out_data;
  logic         sts_busy;
  logic         sts_round_start;
  logic [3:0]   sts_round;
  logic [7:0]   sts_read;
  logic [7:0]   sts_write;
  logic [42:0]  scan_out;

  fri_engine dut (
    .clk_core        (clk_core),
    .clk_axi         (clk_axi),
    .clk_fabric      (clk_fabric),
    .rst_core_n      (rst_core_n),
    .rst_axi_n       (rst_axi_n),
    .rst_fabric_n    (rst_fabric_n),
    .in_valid        (in_valid),
    .in_ready        (in_ready),
    .in_data         (in_data),
    .out_valid       (out_valid),
    .out_ready       (out_ready),
    .out_data        (out_data),
    .chal_valid      (chal_valid),
    .chal_ready      (chal_ready),
    .chal_data       (chal_data),
    .s_axi_awvalid   (s_axi_awvalid),
    .s_axi_awready   (s_axi_awready),
    .s_axi_awaddr    (s_axi_awaddr),
    .s_axi_wvalid    (s_axi_wvalid),
    .s_axi_wready    (s_axi_wready),
    .s_axi_wdata     (s_axi_wdata),
    .s_axi_wstrb     (s_axi_wstrb),
    .s_axi_bvalid    (s_axi_bvalid),
    .s_axi_bready    (s_axi_bready),
    .s_axi_bresp     (s_axi_bresp),
    .s_axi_arvalid   (s_axi_arvalid),
    .s_axi_arready   (s_axi_arready),
    .s_axi_araddr    (s_axi_araddr),
    .s_axi_rvalid    (s_axi_rvalid),
    .s_axi_rready    (s_axi_rready),
    .s_axi_rdata     (s_axi_rdata),
    .s_axi_rresp     (s_axi_rresp),
    .irq             (irq),
    .hash_in_valid   (hash_in_valid),
    .hash_in_data    (hash_in_data),
    .hash_out_valid  (hash_out_valid),
    .hash_out_data   (hash_out_data),
    .sts_busy        (sts_busy),
    .sts_round_start (sts_round_start),
    .sts_round       (sts_round),
    .sts_read        (sts_read),
    .sts_write       (sts_write),
    .scan_en         (scan_en),
    .scan_in         (scan_in),
    .scan_out        (scan_out)
  );

  // control outputs by clock domain
  localparam int CORE_CONTROLS = 24;
  localparam int AXI_CONTROLS = 10;
  localparam int FABRIC_CONTROLS = 2;

  logic [CORE_CONTROLS-1:0] core_controls;
  logic [AXI_CONTROLS-1:0] axi_controls;
  logic [FABRIC_CONTROLS-1:0] fabric_controls;

  assign core_controls = {in_ready, out_valid, sts_busy, sts_round_start, sts_round, sts_read, sts_write};
  assign axi_controls = {s_axi_awready, s_axi_wready, s_axi_bvalid, s_axi_bresp, s_axi_arready, s_axi_rvalid,
                         s_axi_rresp, irq};
  assign fabric_controls = {chal_ready, hash_out_valid};

  string core_names [CORE_CONTROLS];
  string axi_names [AXI_CONTROLS];
  string fabric_names [FABRIC_CONTROLS];

  initial begin
    for (int bit_index = 0; bit_index < 8; bit_index++) begin
      core_names[bit_index] = $sformatf("sts_write[%0d]", bit_index);
      core_names[8 + bit_index] = $sformatf("sts_read[%0d]", bit_index);
    end
    for (int bit_index = 0; bit_index < 4; bit_index++) begin
      core_names[16 + bit_index] = $sformatf("sts_round[%0d]", bit_index);
    end
    core_names[20] = "sts_round_start";
    core_names[21] = "sts_busy";
    core_names[22] = "out_valid";
    core_names[23] = "in_ready";
    axi_names = '{"irq", "s_axi_rresp[0]", "s_axi_rresp[1]", "s_axi_rvalid", "s_axi_arready", "s_axi_bresp[0]",
                  "s_axi_bresp[1]", "s_axi_bvalid", "s_axi_wready", "s_axi_awready"};
    fabric_names = '{"hash_out_valid", "chal_ready"};
  end

  int unknown_count = 0;
  int error_count = 0;
  bit core_checking = 1'b0;
  bit axi_checking = 1'b0;
  bit fabric_checking = 1'b0;
  int core_cycles = 0;
  int axi_cycles = 0;
  int fabric_cycles = 0;

  function automatic void report_unknown(string name, logic value);
    unknown_count++;
    if (unknown_count <= 30) begin
      $display("%0t ps: %s is %b", $time, name, value);
    end
  endfunction

  function automatic void fail(string message);
    error_count++;
    $display("%0t ps: %s", $time, message);
  endfunction

  // Outputs change on the rising edge of their own clock, so each cycle is
  // judged at that clock's falling edge.
  always @(negedge clk_core) begin
    if (core_checking) begin
      core_cycles++;
      for (int index = 0; index < CORE_CONTROLS; index++) begin
        if (core_controls[index] !== 1'b0 && core_controls[index] !== 1'b1) begin
          report_unknown(core_names[index], core_controls[index]);
        end
      end
    end
  end

  always @(negedge clk_axi) begin
    if (axi_checking) begin
      axi_cycles++;
      for (int index = 0; index < AXI_CONTROLS; index++) begin
        if (axi_controls[index] !== 1'b0 && axi_controls[index] !== 1'b1) begin
          report_unknown(axi_names[index], axi_controls[index]);
        end
      end
    end
  end

  // The beat presented in the first cycle after the fabric reset must come out two cycles later.
  int hash_beats = 0;

  always @(negedge clk_fabric) begin
    if (fabric_checking) begin
      fabric_cycles++;
      for (int index = 0; index < FABRIC_CONTROLS; index++) begin
        if (fabric_controls[index] !== 1'b0 && fabric_controls[index] !== 1'b1) begin
          report_unknown(fabric_names[index], fabric_controls[index]);
        end
      end
      if (hash_out_valid === 1'b1) begin
        hash_beats++;
        if (fabric_cycles != 3 || hash_out_data !== HASH_BEAT) begin
          fail($sformatf("hash_out_valid in fabric cycle %0d after reset, expected only in cycle 3", fabric_cycles));
        end
      end
    end
  end

  // Each reset is released just after the rising edge that ends its minimum length.
  initial begin
    repeat (CORE_RESET_MIN) begin
      @(posedge clk_core);
    end
    #SETTLE;
    rst_core_n = 1'b1;
    core_checking = 1'b1;
  end

  initial begin
    repeat (AXI_RESET_MIN) begin
      @(posedge clk_axi);
    end
    #SETTLE;
    rst_axi_n = 1'b1;
    axi_checking = 1'b1;
  end

  initial begin
    repeat (FABRIC_RESET_MIN) begin
      @(posedge clk_fabric);
    end
    #SETTLE;
    rst_fabric_n = 1'b1;
    fabric_checking = 1'b1;
    hash_in_valid = 1'b1;
    hash_in_data = HASH_BEAT;
    @(posedge clk_fabric);
    #SETTLE;
    hash_in_valid = 1'b0;
    hash_in_data = '0;
  end

  // AXI4-Lite accesses, with inputs changed just after a rising edge of clk_axi
  typedef enum int {
    AWREADY,
    BVALID,
    ARREADY,
    RVALID
  } handshake_t;

  function automatic logic handshake(handshake_t which);
    case (which)
      AWREADY: return s_axi_awready;
      BVALID: return s_axi_bvalid;
      ARREADY: return s_axi_arready;
      default: return s_axi_rvalid;
    endcase
  endfunction

  task automatic axi_wait(input handshake_t which);
    int cycles = 0;
    do begin
      @(negedge clk_axi);
      cycles++;
      if (cycles > WAIT_LIMIT) begin
        fail($sformatf("no %s within %0d cycles of clk_axi", which.name(), WAIT_LIMIT));
        return;
      end
    end while (handshake(which) !== 1'b1);
  endtask

  task automatic axi_write(input logic [11:0] address, input logic [31:0] data, output logic [1:0] response);
    s_axi_awvalid = 1'b1;
    s_axi_awaddr = address;
    s_axi_wvalid = 1'b1;
    s_axi_wdata = data;
    s_axi_wstrb = 4'hF;
    axi_wait(AWREADY);
    if (s_axi_wready !== 1'b1) begin
      fail("s_axi_wready did not rise with s_axi_awready");
    end
    @(posedge clk_axi);
    #SETTLE;
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    axi_wait(BVALID);
    response = s_axi_bresp;
    @(posedge clk_axi);
    #SETTLE;
  endtask

  task automatic axi_read(input logic [11:0] address, output logic [31:0] data, output logic [1:0] response);
    s_axi_arvalid = 1'b1;
    s_axi_araddr = address;
    axi_wait(ARREADY);
    @(posedge clk_axi);
    #SETTLE;
    s_axi_arvalid = 1'b0;
    axi_wait(RVALID);
    data = s_axi_rdata;
    response = s_axi_rresp;
    @(posedge clk_axi);
    #SETTLE;
  endtask

  initial begin
    #TIME_LIMIT;
    $display("NETSIM FAIL fri_engine: time-out");
    $fatal(1);
  end

  logic [31:0] read_data;
  logic [1:0] response;

  initial begin
    wait (core_checking && axi_checking && fabric_checking);
    repeat (IDLE_CYCLES) begin
      @(posedge clk_core);
    end
    if (chal_ready !== 1'b1) begin
      fail("chal_ready is not high with every domain out of reset");
    end

    // a read of ID, then a START of an empty job, which is refused with code 1 and the error interrupt
    @(posedge clk_axi);
    #SETTLE;
    axi_read(REG_ID, read_data, response);
    if (read_data !== ID_VALUE || response !== 2'b00) begin
      fail($sformatf("ID read gave %h, response %b", read_data, response));
    end
    axi_write(REG_IRQ_EN, 32'h2, response);
    if (response !== 2'b00) begin
      fail($sformatf("IRQ_EN write gave response %b", response));
    end
    axi_write(REG_CTRL, 32'h1, response);
    if (response !== 2'b00) begin
      fail($sformatf("START gave response %b", response));
    end
    axi_read(REG_ERROR, read_data, response);
    if (read_data !== 32'd1 || response !== 2'b00) begin
      fail($sformatf("ERROR read gave %h, response %b, expected code 1", read_data, response));
    end
    repeat (8) begin
      @(posedge clk_axi);
    end
    if (irq !== 1'b1) begin
      fail("irq is not high after a refused job");
    end
    if (hash_beats != 1) begin
      fail($sformatf("%0d pass-through beats came out, expected 1", hash_beats));
    end
    #SETTLE;
    core_checking = 1'b0;
    axi_checking = 1'b0;
    fabric_checking = 1'b0;

    $display("checked %0d clk_core, %0d clk_axi and %0d clk_fabric cycles", core_cycles, axi_cycles, fabric_cycles);
    if (unknown_count == 0 && error_count == 0) begin
      $display("NETSIM PASS fri_engine");
      $finish;
    end
    $display("NETSIM FAIL fri_engine: %0d unknown control values, %0d other errors", unknown_count, error_count);
    $fatal(1);
  end

endmodule
