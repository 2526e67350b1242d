// Self-checking top-level testbench of fri_engine

`timescale 1ns / 1ps

module fri_engine_tb;
  import fri_ref_pkg::*;

  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_CTRL = 12'h004;
  localparam logic [11:0] REG_STATUS = 12'h008;
  localparam logic [11:0] REG_JOB_CFG = 12'h00C;
  localparam logic [11:0] REG_IRQ_EN = 12'h010;
  localparam logic [11:0] REG_IRQ_STATUS = 12'h014;
  localparam logic [11:0] REG_ERROR = 12'h018;
  localparam logic [11:0] REG_BASIS_DATA0 = 12'h040;
  localparam logic [11:0] REG_BASIS_CMD = 12'h050;
  localparam logic [31:0] ID_VALUE = 32'h4652_0108;
  localparam logic [1:0] RESP_OKAY = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;
  localparam logic [31:0] STATUS_BUSY = 32'h1;
  localparam logic [31:0] STATUS_RESIDENT = 32'h2;
  localparam logic [31:0] STATUS_NEXT_ROUND = 32'hF0;
  localparam logic [31:0] STATUS_CHALLENGES = 32'h700;
  localparam logic [31:0] STATUS_CHAL_RESET = 32'h800;

  localparam int ROUND_CYCLES_GOAL = 268;
  localparam int FOLD_LATENCY_GOAL = 9;
  localparam int IN_LANE_LATENCY = 7;
  localparam int STRADDLE_LATENCY = 9;
  localparam int CORE_RESET_MIN = 16;
  localparam int AXI_RESET_MIN = 8;
  localparam int FABRIC_RESET_MIN = 8;
  localparam int RESET_EFFECT = 4;
  localparam int RESET_CROSS = 8;
  localparam int CHALLENGE_VISIBLE = 6;

  // run control
  string test_name = "workload";
  real period_ns = 0.909;
  real fabric_offset_ns = 0.137;
  int error_count = 0;
  int watchdog_cycles = 200000;
  bit bench_started = 1'b0;

  // ports
  logic clk_core = 1'b0;
  logic clk_axi = 1'b0;
  logic clk_fabric = 1'b0;
  logic rst_core_n = 1'b0;
  logic rst_axi_n = 1'b0;
  logic rst_fabric_n = 1'b0;
  logic in_valid = 1'b0;
  logic in_ready;
  beat_t in_data = '0;
  logic out_valid;
  logic out_ready = 1'b0;
  beat_t out_data;
  logic chal_valid = 1'b0;
  logic chal_ready;
  element_t chal_data = '0;
  logic s_axi_awvalid = 1'b0;
  logic s_axi_awready;
  logic [11:0] s_axi_awaddr = '0;
  logic s_axi_wvalid = 1'b0;
  logic s_axi_wready;
  logic [31:0] s_axi_wdata = '0;
  logic [3:0] s_axi_wstrb = '0;
  logic s_axi_bvalid;
  logic s_axi_bready = 1'b1;
  logic [1:0] s_axi_bresp;
  logic s_axi_arvalid = 1'b0;
  logic s_axi_arready;
  logic [11:0] s_axi_araddr = '0;
  logic s_axi_rvalid;
  logic s_axi_rready = 1'b1;
  logic [31:0] s_axi_rdata;
  logic [1:0] s_axi_rresp;
  logic irq;
  logic hash_in_valid = 1'b0;
  beat_t hash_in_data = '0;
  logic hash_out_valid;
  beat_t hash_out_data;
  logic sts_busy;
  logic sts_round_start;
  logic [3:0] sts_round;
  logic [7:0] sts_read;
  logic [7:0] sts_write;
  logic scan_en = 1'b0;
  logic [42:0] scan_in = '0;
  logic [42:0] scan_out;

  fri_engine dut (.*);

  // Port values set by the scenario class. Verilator schedules no logic on
  // variables written only from class methods, so these are copied onto the
  // ports by module processes, a quarter cycle after the falling edge at
  // which the scenario sets them.
  logic drive_awvalid = 1'b0;
  logic [11:0] drive_awaddr = '0;
  logic drive_wvalid = 1'b0;
  logic [31:0] drive_wdata = '0;
  logic [3:0] drive_wstrb = '0;
  logic drive_bready = 1'b1;
  logic drive_arvalid = 1'b0;
  logic [11:0] drive_araddr = '0;
  logic drive_rready = 1'b1;
  logic drive_rst_core_n = 1'b0;
  logic drive_rst_axi_n = 1'b0;
  logic drive_rst_fabric_n = 1'b0;

  always @(negedge clk_core) begin
    #(period_ns / 4.0);
    s_axi_awvalid = drive_awvalid;
    s_axi_awaddr = drive_awaddr;
    s_axi_wvalid = drive_wvalid;
    s_axi_wdata = drive_wdata;
    s_axi_wstrb = drive_wstrb;
    s_axi_bready = drive_bready;
    s_axi_arvalid = drive_arvalid;
    s_axi_araddr = drive_araddr;
    s_axi_rready = drive_rready;
    rst_core_n = drive_rst_core_n;
    rst_axi_n = drive_rst_axi_n;
  end

  always @(negedge clk_fabric) begin
    #0.25;
    rst_fabric_n = drive_rst_fabric_n;
  end

  function automatic void fail(string message);
    error_count++;
    $display("BENCH FAIL [%0t] %s", $realtime, message);
    if (error_count >= 25) begin
      $display("BENCH FAIL: %0d errors, run stopped", error_count);
      $finish;
    end
  endfunction

  function automatic void note(string message);
    $display("[%0t] %s", $realtime, message);
  endfunction

  function automatic beat_t random_beat();
    beat_t value;
    for (int i = 0; i < 16; i++)
      value[32 * i +: 32] = $urandom;
    return value;
  endfunction

  function automatic element_t random_element();
    return {$urandom, $urandom, $urandom, $urandom};
  endfunction

  // clocks
  // clk_axi toggles on every clk_core rising edge in the same process, so its
  // rising edges coincide with every other clk_core rising edge.
  task automatic run_core_clock();
    forever begin
      #(period_ns / 2.0);
      clk_core = 1'b1;
      clk_axi = ~clk_axi;
      #(period_ns / 2.0);
      clk_core = 1'b0;
    end
  endtask

  task automatic run_fabric_clock();
    #(fabric_offset_ns);
    forever begin
      #0.5;
      clk_fabric = 1'b1;
      #0.5;
      clk_fabric = 1'b0;
    end
  endtask

  // Stimulus changes at falling edges and every monitor samples at rising
  // edges, so the bench sees exactly what the design's flops see.
  task automatic core_step(int count = 1);
    repeat (count) @(negedge clk_core);
  endtask

  // ends at the falling clk_core edge just before a rising clk_axi edge
  task automatic axi_step(int count = 1);
    repeat (count) begin
      do
        @(negedge clk_core);
      while (clk_axi);
    end
  endtask

  task automatic fabric_step(int count = 1);
    repeat (count) @(negedge clk_fabric);
  endtask

  // reference data
  element_t mul_vectors [192];
  element_t basis_vectors [2048];
  element_t tile_vectors [16384];
  element_t chal_vectors [16];
  element_t expect_workload [1024];
  element_t expect_passes [276];
  localparam element_t UNREAD = {32{4'hD}};

  task automatic read_vectors();
    foreach (mul_vectors[i]) mul_vectors[i] = UNREAD;
    foreach (basis_vectors[i]) basis_vectors[i] = UNREAD;
    foreach (tile_vectors[i]) tile_vectors[i] = UNREAD;
    foreach (chal_vectors[i]) chal_vectors[i] = UNREAD;
    foreach (expect_workload[i]) expect_workload[i] = UNREAD;
    foreach (expect_passes[i]) expect_passes[i] = UNREAD;
    $readmemh("tb/vectors/mul.hex", mul_vectors);
    $readmemh("tb/vectors/basis.hex", basis_vectors);
    $readmemh("tb/vectors/tiles.hex", tile_vectors);
    $readmemh("tb/vectors/chal.hex", chal_vectors);
    $readmemh("tb/vectors/expect_workload.hex", expect_workload);
    $readmemh("tb/vectors/expect_passes.hex", expect_passes);
    if (mul_vectors[191] === UNREAD || basis_vectors[2047] === UNREAD || tile_vectors[16383] === UNREAD
        || chal_vectors[15] === UNREAD || expect_workload[1023] === UNREAD || expect_passes[275] === UNREAD)
      fail("a vector file in tb/vectors is missing or short");
  endtask

  // The reference multiply must agree with the model before it judges the design.
  task automatic check_reference();
    element_t one = 128'h1;
    for (int i = 0; i < 64; i++) begin
      element_t product = gf_mul(mul_vectors[3 * i], mul_vectors[3 * i + 1]);
      if (product !== mul_vectors[3 * i + 2])
        fail($sformatf("reference multiply disagrees with mul.hex vector %0d: %h", i, product));
    end
    for (int level = 1; level < 7; level++) begin
      element_t generator = one << (1 << level);
      element_t expected = (one << ((1 << level) + (1 << (level - 1)))) ^ one;
      if (gf_mul(generator, generator) !== expected)
        fail($sformatf("reference multiply: X%0d squared is wrong", level));
    end
  endtask

  // bench model of the engine
  element_t basis_model [LANES][BASIS_WORDS];
  bit basis_written [LANES][BASIS_WORDS];
  element_t resident_state [LANES][LANE_ELEMENTS];
  bit resident_valid = 1'b0;
  int resident_next = 0;
  logic [31:0] basis_data_model [4];
  int next_tile_index = 0;

  function automatic void make_tile(output element_t stream [TILE_ELEMENTS], input int index);
    for (int q = 0; q < TILE_ELEMENTS; q++)
      stream[q] = (index < 4) ? tile_vectors[TILE_ELEMENTS * index + q] : random_element();
  endfunction

  // challenge buffer, counted since its pointers were last cleared
  element_t chal_sequence [$];
  real chal_taken_time [$];
  int chal_accepted = 0;
  int chal_released = 0;
  bit chal_enable = 1'b1;

  // expected traffic
  typedef struct {
    beat_t beat;
    int job;
    int beat_index;
    int release_count;
  } egress_entry_t;

  typedef struct {
    int round;
    int chal_index;
    int load_count;
  } round_entry_t;

  beat_t ingress_queue [$];
  egress_entry_t egress_expected [$];
  round_entry_t round_expected [$];
  int ingress_queued = 0;
  int ingress_taken = 0;
  int tile_beats_taken = 0;
  int ingress_gap_percent = 0;
  bit ingress_junk = 1'b0;
  bit ingress_showing_junk = 1'b0;
  int job_serial = 0;
  bit job_running = 1'b0;
  bit job_abort_possible = 1'b0;
  int job_falls_at_start = 0;

  // A fabric reset aborts a running job once the core has seen it, so no
  // round may start after the reset has crossed.
  int rounds_allowed = 1 << 30;

  int egress_beats_taken = 0;
  int last_egress_job = -1;

  // monitor counters, written only by the monitors
  int core_cycle = 0;
  int axi_aw_count = 0;
  int axi_b_count = 0;
  int axi_ar_count = 0;
  int axi_r_count = 0;
  logic [1:0] last_bresp;
  logic [1:0] last_rresp;
  logic [31:0] last_rdata;
  int axi_reset_count = 0;
  int busy_rises = 0;
  int busy_falls = 0;
  int rounds_started = 0;
  int last_ingress_cycle = -1;
  int round0_cycles_max = 0;
  int fold_latency_max = 0;

  // beats that will never be taken no longer count towards a tile's load
  function automatic void flush_ingress();
    ingress_queued -= ingress_queue.size();
    ingress_queue.delete();
    tile_beats_taken = 0;
  endfunction

  function automatic void clear_challenge_model();
    chal_sequence.delete();
    chal_taken_time.delete();
    chal_accepted = 0;
    chal_released = 0;
  endfunction

  task automatic queue_challenges(int count, bit from_vectors = 1'b0, int first_vector = 0);
    for (int i = 0; i < count; i++)
      chal_sequence.push_back(from_vectors ? chal_vectors[first_vector + i] : random_element());
  endtask

  // out_ready patterns: 0 always ready, 1 random, 2 single-cycle drops, 3 long stalls
  int egress_mode = 0;

  // With egress_hold_beat set, the beat after that many taken beats waits
  // until the end of core cycle egress_hold_until.
  int egress_hold_beat = -1;
  int egress_hold_until = 0;

  // drivers
  always @(negedge clk_core) begin
    if (ingress_queue.size() != 0 && $urandom_range(99) >= ingress_gap_percent) begin
      in_valid <= 1'b1;
      in_data <= ingress_queue[0];
      ingress_showing_junk <= 1'b0;
    end else if (ingress_junk) begin
      in_valid <= 1'b1;
      in_data <= random_beat();
      ingress_showing_junk <= 1'b1;
    end else begin
      in_valid <= 1'b0;
      ingress_showing_junk <= 1'b0;
    end

    case (egress_mode)
      0: out_ready <= 1'b1;
      1: out_ready <= ($urandom_range(99) < 60);
      2: out_ready <= ($urandom_range(99) >= 8);
      default: out_ready <= ($urandom_range(99) < 3) ? ~out_ready : out_ready;
    endcase
    if (egress_beats_taken == egress_hold_beat && core_cycle < egress_hold_until)
      out_ready <= 1'b0;
  end

  always @(negedge clk_fabric) begin
    if (chal_enable && chal_accepted < chal_sequence.size()) begin
      chal_valid <= 1'b1;
      chal_data <= chal_sequence[chal_accepted];
    end else begin
      chal_valid <= 1'b0;
      chal_data <= random_element();
    end
  end

  // pass-through traffic, with a beat forced in the first cycle after a reset
  int hash_valid_percent = 50;
  bit hash_force_valid = 1'b0;

  always @(negedge clk_fabric) begin
    hash_in_data <= random_beat();
    if (hash_force_valid) begin
      hash_in_valid <= 1'b1;
      hash_force_valid = 1'b0;
    end else
      hash_in_valid <= ($urandom_range(99) < hash_valid_percent);
  end

  // core monitor: resets, ingress, egress
  int core_reset_age = 0;
  bit egress_waiting = 1'b0;
  beat_t egress_held;
  int egress_errors_shown = 0;

  function automatic void check_core_ports();
    if (!rst_core_n) begin
      core_reset_age++;
      egress_waiting = 1'b0;
      if (core_reset_age > RESET_EFFECT) begin
        if (in_ready)
          fail("in_ready high while the core domain is in reset");
        if (out_valid)
          fail("out_valid high while the core domain is in reset");
      end
    end else if (bench_started) begin
      core_reset_age = 0;

      // in_ready stays high through a tile's load and falls right after its last beat
      if (!job_abort_possible) begin
        if (tile_beats_taken > 0 && tile_beats_taken < TILE_BEATS && !in_ready)
          fail($sformatf("in_ready low in the middle of a load, after %0d beats", tile_beats_taken));
        if (tile_beats_taken == TILE_BEATS && in_ready)
          fail("in_ready still high after a tile's last beat");
      end
      if (tile_beats_taken == TILE_BEATS)
        tile_beats_taken = 0;

      if (in_valid && in_ready) begin
        if (ingress_showing_junk || ingress_queue.size() == 0)
          fail("ingress beat taken outside a load");
        else begin
          void'(ingress_queue.pop_front());
          ingress_taken++;
          tile_beats_taken++;
          last_ingress_cycle = core_cycle;
        end
      end

      if (egress_waiting && (!out_valid || out_data !== egress_held))
        fail("out_valid fell or out_data changed while a beat waited for out_ready");
      if (out_valid && out_ready) begin
        egress_beats_taken++;
        if (egress_expected.size() == 0)
          fail($sformatf("unexpected egress beat %h", out_data));
        else begin
          egress_entry_t entry = egress_expected.pop_front();
          if (out_data !== entry.beat) begin
            egress_errors_shown++;
            if (egress_errors_shown <= 4) begin
              for (int slot = 0; slot < 4; slot++)
                if (out_data[128 * slot +: 128] !== entry.beat[128 * slot +: 128])
                  note($sformatf("job %0d beat %0d slot %0d: expected %h got %h", entry.job, entry.beat_index, slot,
                                 entry.beat[128 * slot +: 128], out_data[128 * slot +: 128]));
            end
            fail($sformatf("egress beat %0d of job %0d differs from the reference", entry.beat_index, entry.job));
          end
          if (entry.release_count > 0) begin
            chal_released += entry.release_count;
            last_egress_job = entry.job;
          end
        end
      end
      egress_waiting = out_valid && !out_ready;
      egress_held = out_data;
    end
  endfunction

  // status monitor: rounds, reads and writes at the sts_ ports
  int round_current = -1;
  int round_start_cycle = 0;
  int round_reads [LANES];
  int round_writes [LANES];
  int round_last_write = 0;
  int round_last_read = 0;
  int previous_last_write = -1;
  int previous_last_read = -1;
  int last_busy_fall_cycle = 0;
  int last_busy_rise_cycle = 0;
  int read_cycles [LANES][$];
  int partner_cycles [LANES][$];
  logic [3:0] round_shown = '0;
  bit busy_previous = 1'b0;

  function automatic int lane_role(int round, int lane);
    int step = 1 << (round - 9);
    if (lane % (2 * step) == 0)
      return 1;
    if (lane % (2 * step) == step)
      return 2;
    return 0;
  endfunction

  function automatic void finish_round();
    int cycles;
    if (round_current < 0)
      return;
    for (int lane = 0; lane < LANES; lane++) begin
      int reads = (round_current < 9) ? (256 >> round_current) : int'(lane_role(round_current, lane) != 0);
      int writes = (round_current < 9) ? (256 >> round_current) : int'(lane_role(round_current, lane) == 1);
      if (round_reads[lane] != reads || round_writes[lane] != writes)
        fail($sformatf("round %0d lane %0d: %0d reads and %0d writes, expected %0d and %0d", round_current, lane,
                       round_reads[lane], round_writes[lane], reads, writes));
      read_cycles[lane].delete();
      partner_cycles[lane].delete();
    end
    cycles = round_last_write - round_start_cycle + 1;
    if (round_current == 0) begin
      if (cycles > round0_cycles_max)
        round0_cycles_max = cycles;
      if (cycles > ROUND_CYCLES_GOAL)
        fail($sformatf("round 0 took %0d cycles, over %0d", cycles, ROUND_CYCLES_GOAL));
    end
    previous_last_write = round_last_write;
    previous_last_read = round_last_read;
    round_current = -1;
  endfunction

  // A round that waited for its challenge must start within the challenge's
  // crossing time. It waited for the challenge when the challenge came well
  // after the round's other conditions: its tile loaded, the previous round's
  // last write, and the START.
  real previous_write_time = 0.0;
  real last_ingress_time = 0.0;
  real job_start_time = 0.0;

  function automatic real last_round_blocker(round_entry_t entry);
    real blocker = (entry.load_count >= 0) ? last_ingress_time : previous_write_time;
    if (job_start_time > blocker)
      blocker = job_start_time;
    return blocker + 12.0 * period_ns;
  endfunction

  function automatic void start_round();
    round_entry_t entry;
    real start_time = $realtime - 2.0 * period_ns;
    finish_round();
    rounds_started++;
    if (rounds_started > rounds_allowed)
      fail("a round started after a fabric reset aborted the job");
    if (round_expected.size() == 0) begin
      fail($sformatf("unexpected start of round %0d", sts_round));
      entry.round = int'(sts_round);
      entry.chal_index = -1;
      entry.load_count = -1;
    end else
      entry = round_expected.pop_front();
    if (int'(sts_round) != entry.round)
      fail($sformatf("round %0d started where round %0d was due", sts_round, entry.round));

    if (entry.load_count >= 0) begin
      if (ingress_taken < entry.load_count || core_cycle <= last_ingress_cycle)
        fail($sformatf("round %0d started before its tile was loaded", entry.round));
    end else if (previous_last_write >= 0 && core_cycle <= previous_last_write)
      fail($sformatf("round %0d started before the previous round's last write", entry.round));

    if (entry.chal_index >= 0) begin
      if (entry.chal_index >= chal_taken_time.size())
        fail($sformatf("round %0d started before its challenge was taken", entry.round));
      else if (start_time <= chal_taken_time[entry.chal_index])
        fail($sformatf("round %0d started before its challenge was taken", entry.round));
      else if (start_time - chal_taken_time[entry.chal_index] > (CHALLENGE_VISIBLE + 1.5) * period_ns
               && last_round_blocker(entry) < chal_taken_time[entry.chal_index])
        fail($sformatf("round %0d started %0.1f ns after the challenge that it waited for", entry.round,
                       start_time - chal_taken_time[entry.chal_index]));
    end
    round_current = entry.round;
    round_start_cycle = core_cycle;
    round_last_write = core_cycle;
    foreach (round_reads[lane]) begin
      round_reads[lane] = 0;
      round_writes[lane] = 0;
    end
  endfunction

  function automatic void check_status_ports();
    if (!rst_core_n) begin
      round_current = -1;
      previous_last_write = -1;
      foreach (read_cycles[lane]) begin
        read_cycles[lane].delete();
        partner_cycles[lane].delete();
      end
      busy_previous = 1'b0;
      round_shown = sts_round;
    end else if (bench_started) begin
      if (in_valid && in_ready)
        last_ingress_time = $realtime;

      if (sts_round_start)
        start_round();
      else if (sts_round != round_shown)
        fail($sformatf("sts_round changed from %0d to %0d without a round start", round_shown, sts_round));
      round_shown = sts_round;

      for (int lane = 0; lane < LANES; lane++) begin
        if (sts_read[lane]) begin
          if (round_current < 0)
            fail($sformatf("lane %0d read outside a round", lane));
          else if (round_current < 9)
            read_cycles[lane].push_back(core_cycle);
          else begin
            int role = lane_role(round_current, lane);
            int lower = lane - (1 << (round_current - 9));
            if (role == 2)
              partner_cycles[lower].push_back(core_cycle);
            else if (role == 1) begin
              if (partner_cycles[lane].size() == 0 || partner_cycles[lane][0] != core_cycle - 2)
                fail($sformatf("round %0d: lower lane %0d read not two cycles after its partner", round_current, lane));
            end else
              fail($sformatf("round %0d: idle lane %0d read", round_current, lane));
          end
          round_reads[lane]++;
          round_last_read = core_cycle;
        end
        if (sts_write[lane]) begin
          int latency = -1;
          if (round_current < 0)
            fail($sformatf("lane %0d wrote outside a round", lane));
          else if (round_current < 9) begin
            if (read_cycles[lane].size() == 0)
              fail($sformatf("lane %0d wrote with no read pending", lane));
            else
              latency = core_cycle - read_cycles[lane].pop_front();
            if (latency >= 0 && latency != IN_LANE_LATENCY)
              fail($sformatf("round %0d lane %0d: fold latency %0d, expected %0d", round_current, lane, latency,
                             IN_LANE_LATENCY));
          end else begin
            if (lane_role(round_current, lane) != 1 || partner_cycles[lane].size() == 0)
              fail($sformatf("round %0d: lane %0d wrote without a partner read", round_current, lane));
            else
              latency = core_cycle - partner_cycles[lane].pop_front();
            if (latency >= 0 && latency != STRADDLE_LATENCY)
              fail($sformatf("round %0d lane %0d: fold latency %0d, expected %0d", round_current, lane, latency,
                             STRADDLE_LATENCY));
          end
          if (latency > fold_latency_max)
            fold_latency_max = latency;
          round_writes[lane]++;
          round_last_write = core_cycle;
          previous_write_time = $realtime;
        end
      end

      if (sts_busy && !busy_previous) begin
        busy_rises++;
        last_busy_rise_cycle = core_cycle;
      end
      if (!sts_busy && busy_previous) begin
        finish_round();
        busy_falls++;
        last_busy_fall_cycle = core_cycle;
      end
      busy_previous = sts_busy;

      if (out_valid && !sts_busy)
        fail("out_valid high while sts_busy is low");
    end
  endfunction

  always @(posedge clk_core) begin
    core_cycle++;
    check_status_ports();
    check_core_ports();
    if (core_cycle > watchdog_cycles) begin
      $display("BENCH FAIL: watchdog after %0d core cycles in test %s", core_cycle, test_name);
      $finish;
    end
  end

  // register-clock monitor: AXI4-Lite rules, resets and irq
  int axi_reset_age = 0;
  bit write_outstanding = 1'b0;
  bit read_outstanding = 1'b0;
  bit read_data_due = 1'b0;
  bit response_waiting = 1'b0;
  bit read_waiting = 1'b0;
  logic [1:0] held_bresp;
  logic [31:0] held_rdata;
  logic [1:0] held_rresp;

  always @(posedge clk_axi) begin
    if (!rst_axi_n) begin
      axi_reset_age++;
      write_outstanding = 1'b0;
      read_outstanding = 1'b0;
      read_data_due = 1'b0;
      response_waiting = 1'b0;
      read_waiting = 1'b0;
      if (axi_reset_age > RESET_EFFECT) begin
        if (s_axi_awready || s_axi_wready || s_axi_arready || s_axi_bvalid || s_axi_rvalid)
          fail("an AXI ready or response valid is high while the register domain is in reset");
        if (irq)
          fail("irq high while the register domain is in reset");
      end
    end else if (bench_started) begin
      axi_reset_age = 0;

      if (s_axi_awready !== s_axi_wready)
        fail("AWREADY and WREADY differ");
      if (s_axi_awready && !(s_axi_awvalid && s_axi_wvalid))
        fail("AWREADY high without both AWVALID and WVALID");
      if (s_axi_awready && write_outstanding)
        fail("write taken while a response was outstanding");
      if (s_axi_bvalid && !write_outstanding)
        fail("BVALID with no write outstanding");
      if (response_waiting && (!s_axi_bvalid || s_axi_bresp !== held_bresp))
        fail("BVALID fell or BRESP changed before BREADY");
      if (s_axi_arvalid && s_axi_arready && read_outstanding)
        fail("read taken while read data was outstanding");
      if (s_axi_rvalid && !read_outstanding)
        fail("RVALID with no read outstanding");
      if (read_data_due && !s_axi_rvalid)
        fail("read data did not follow in the cycle after the address");
      if (read_waiting && (!s_axi_rvalid || s_axi_rdata !== held_rdata || s_axi_rresp !== held_rresp))
        fail("RVALID fell or RDATA changed before RREADY");

      read_data_due = 1'b0;
      if (s_axi_bvalid && s_axi_bready) begin
        write_outstanding = 1'b0;
        axi_b_count++;
        last_bresp = s_axi_bresp;
      end
      if (s_axi_awvalid && s_axi_awready) begin
        write_outstanding = 1'b1;
        axi_aw_count++;
      end
      if (s_axi_rvalid && s_axi_rready) begin
        read_outstanding = 1'b0;
        axi_r_count++;
        last_rdata = s_axi_rdata;
        last_rresp = s_axi_rresp;
      end
      if (s_axi_arvalid && s_axi_arready) begin
        read_outstanding = 1'b1;
        read_data_due = 1'b1;
        axi_ar_count++;
      end
      response_waiting = s_axi_bvalid && !s_axi_bready;
      held_bresp = s_axi_bresp;
      read_waiting = s_axi_rvalid && !s_axi_rready;
      held_rdata = s_axi_rdata;
      held_rresp = s_axi_rresp;
    end
  end

  // fabric monitor: challenges, pass-through, resets
  int fabric_reset_age = 0;
  int core_reset_fabric_age = 0;
  logic history_valid [2];
  beat_t history_data [2];
  logic history_reset_n [2];
  bit hash_data_known = 1'b0;
  beat_t hash_last_data;
  int hash_beats = 0;

  always @(posedge clk_fabric) begin
    fabric_reset_age = rst_fabric_n ? 0 : fabric_reset_age + 1;
    core_reset_fabric_age = rst_core_n ? 0 : core_reset_fabric_age + 1;

    if (bench_started) begin
      if ((fabric_reset_age > RESET_EFFECT || core_reset_fabric_age > RESET_CROSS) && chal_ready)
        fail("chal_ready high while the challenge buffer is held in reset");
      if (fabric_reset_age > RESET_EFFECT && hash_out_valid)
        fail("hash_out_valid high while the fabric domain is in reset");
      if (chal_ready && rst_fabric_n && rst_core_n && chal_accepted - chal_released >= 4)
        fail("chal_ready high with four challenges held");

      if (chal_valid && chal_ready && rst_fabric_n && rst_core_n) begin
        if (chal_accepted >= chal_sequence.size() || chal_data !== chal_sequence[chal_accepted])
          fail("challenge taken that the bench did not offer");
        chal_accepted++;
        chal_taken_time.push_back($realtime);
      end

      // A beat at hash_in shows at hash_out two edges later. The only cycle
      // left unjudged is the one in which a reset reaches the second stage.
      if (!(history_reset_n[1] && !history_reset_n[0])) begin
        logic expected_valid;
        expected_valid = history_valid[1] && history_reset_n[1];
        if (hash_out_valid !== expected_valid)
          fail($sformatf("hash_out_valid is %b, expected %b", hash_out_valid, expected_valid));
        else if (expected_valid && hash_out_data !== history_data[1])
          fail("hash_out_data differs from the beat that entered two cycles before");
        else if (!expected_valid && hash_data_known && hash_out_data !== hash_last_data)
          fail("hash_out_data changed while hash_out_valid was low");
      end
      if (!rst_fabric_n || !history_reset_n[0])
        hash_data_known = 1'b0;
      else if (hash_out_valid) begin
        hash_data_known = 1'b1;
        hash_last_data = hash_out_data;
        hash_beats++;
      end
    end
    history_valid[1] = history_valid[0];
    history_data[1] = history_data[0];
    history_reset_n[1] = history_reset_n[0];
    history_valid[0] = hash_in_valid;
    history_data[0] = hash_in_data;
    history_reset_n[0] = rst_fabric_n;
  end

  // IRQ_EN as last written
  logic [1:0] irq_enable_model = 2'b00;

  // job being run
  int job_first = 0;
  int job_rounds = 0;
  int job_code = 0;
  int job_rises_at_start = 0;

  // Scenario steps live in a class: Verilator inlines module tasks at every
  // call, and the bench would then take many minutes to build.
  class bench;

    // AXI4-Lite master
    // With aligned set, the caller stands at a falling edge before a rising
    // clk_axi edge and the request goes out in that cycle.
    static task axi_write(input logic [11:0] address, input logic [31:0] data, output logic [1:0] response,
                          input logic [3:0] strobe = 4'hF, input bit wait_response = 1'b1, input bit aligned = 1'b0);
      int waited = 0;
      int count;
      int epoch;
      response = 2'bxx;
      if (!aligned)
        axi_step();
      drive_awaddr = address;
      drive_wdata = data;
      drive_wstrb = strobe;
      drive_awvalid = 1'b1;
      drive_wvalid = 1'b1;
      count = axi_aw_count;
      while (axi_aw_count == count) begin
        axi_step();
        if (++waited > 5000) begin
          fail($sformatf("write to 0x%03h never taken", address));
          break;
        end
      end
      drive_awvalid = 1'b0;
      drive_wvalid = 1'b0;
      if (!wait_response)
        return;
      count = axi_b_count;
      epoch = axi_reset_count;
      waited = 0;
      while (axi_b_count == count && axi_reset_count == epoch) begin
        axi_step();
        if (++waited > 5000) begin
          fail($sformatf("no response to the write of 0x%03h", address));
          return;
        end
      end
      if (axi_reset_count == epoch)
        response = last_bresp;
    endtask

    static task axi_read(input logic [11:0] address, output logic [31:0] data, output logic [1:0] response,
                         input bit aligned = 1'b0);
      int waited = 0;
      int count;
      data = 'x;
      response = 2'bxx;
      if (!aligned)
        axi_step();
      drive_araddr = address;
      drive_arvalid = 1'b1;
      count = axi_ar_count;
      while (axi_ar_count == count) begin
        axi_step();
        if (++waited > 5000) begin
          fail($sformatf("read of 0x%03h never taken", address));
          break;
        end
      end
      drive_arvalid = 1'b0;
      count = axi_r_count;
      waited = 0;
      while (axi_r_count == count) begin
        axi_step();
        if (++waited > 5000) begin
          fail($sformatf("no data for the read of 0x%03h", address));
          return;
        end
      end
      data = last_rdata;
      response = last_rresp;
    endtask

    static task write_register(logic [11:0] address, logic [31:0] data, logic [1:0] expected = RESP_OKAY,
                               logic [3:0] strobe = 4'hF);
      logic [1:0] response;
      axi_write(address, data, response, strobe);
      if (address == REG_IRQ_EN && response === RESP_OKAY && strobe[0])
        irq_enable_model = data[1:0];
      if (response !== expected)
        fail($sformatf("write of 0x%03h answered %b, expected %b", address, response, expected));
    endtask

    static task read_register(logic [11:0] address, output logic [31:0] data, input logic [1:0] expected = RESP_OKAY);
      logic [1:0] response;
      axi_read(address, data, response);
      if (response !== expected)
        fail($sformatf("read of 0x%03h answered %b, expected %b", address, response, expected));
    endtask

    static task expect_register(logic [11:0] address, logic [31:0] expected, logic [31:0] mask = 32'hFFFF_FFFF,
                                string what = "");
      logic [31:0] data;
      read_register(address, data);
      if ((data & mask) !== (expected & mask))
        fail($sformatf("%sregister 0x%03h reads 0x%08h, expected 0x%08h under mask 0x%08h", what, address, data,
                       expected, mask));
    endtask

    // STATUS of an idle engine
    static task expect_idle_status(int challenges, string what = "");
      logic [31:0] mask = STATUS_BUSY | STATUS_RESIDENT | STATUS_CHALLENGES | STATUS_CHAL_RESET;
      logic [31:0] expected = {21'h0, 3'(challenges), 4'(resident_next), 2'b00, resident_valid, 1'b0};
      if (resident_valid)
        mask |= STATUS_NEXT_ROUND;
      expect_register(REG_STATUS, expected, mask, what);
    endtask

    // basis images
    static task set_basis_data(element_t image);
      for (int i = 0; i < 4; i++) begin
        if (basis_data_model[i] !== image[32 * i +: 32]) begin
          write_register(REG_BASIS_DATA0 + 12'(4 * i), image[32 * i +: 32]);
          basis_data_model[i] = image[32 * i +: 32];
        end
      end
    endtask

    static task write_basis(int lane, int word, element_t image, bit all_lanes = 1'b0);
      set_basis_data(image);
      write_register(REG_BASIS_CMD, {15'h0, all_lanes, 5'h0, 3'(lane), 8'(word)});
      for (int l = 0; l < LANES; l++)
        if (all_lanes || l == lane) begin
          basis_model[l][word] = image;
          basis_written[l][word] = 1'b1;
        end
    endtask

    // A fold that reads a basis word the bench never wrote has no defined
    // result, so the test itself is at fault.
    static function void check_basis_written(int round);
      for (int lane = 0; lane < LANES; lane++) begin
        int words = (round < 9) ? 9 - round : int'(lane_role(round, lane) == 1);
        for (int i = 0; i < words; i++)
          if (!basis_written[lane][16 * round + i])
            fail($sformatf("round %0d reads basis word %0d of lane %0d, which was never written", round, 16 * round + i, lane));
      end
    endfunction

    // Only the words that a fold reads are written: round r below 9 reads the
    // offset and the images of pair-index bits 0 to 8 - r, and a straddling
    // round reads the offset of its lower lanes.
    static task load_basis(int first_round, int last_round);
      for (int round = first_round; round <= last_round; round++) begin
        for (int lane = 0; lane < LANES; lane++) begin
          int words = (round < 9) ? 9 - round : int'(lane_role(round, lane) == 1);
          for (int i = 0; i < words; i++)
            write_basis(lane, 16 * round + i, basis_vectors[256 * lane + 16 * round + i]);
        end
      end
    endtask

    // jobs
    static function int refusal_code(int first, int rounds, bit resident, int tiles);
      if (tiles == 0)
        return 1;
      if (rounds < 1 || rounds > 4)
        return 2;
      if (first + rounds > 12)
        return 3;
      if (resident && (!resident_valid || resident_next != first || tiles != 1))
        return 4;
      return 0;
    endfunction

    static function logic [31:0] job_word(int first, int rounds, bit resident, int tiles);
      return {8'h0, 8'(tiles), 7'h0, resident, 1'b0, 3'(rounds), 4'(first)};
    endfunction

    // Builds the expected ingress, rounds and egress of an accepted job, and
    // the resident tile that it leaves.
    static task expect_job(int first, int rounds, bit resident, int tiles, ref beat_t job_beats [$],
                           input int release_pending = 0);
      element_t state [LANES][LANE_ELEMENTS];
      element_t stream [TILE_ELEMENTS];
      element_t challenge [4];
      int base = chal_released + release_pending;
      if (base + rounds > chal_sequence.size())
        fail("bench error: a job starts before its challenges are queued");
      for (int k = 0; k < rounds; k++)
        challenge[k] = (base + k < chal_sequence.size()) ? chal_sequence[base + k] : '0;
      job_serial++;
      for (int tile = 0; tile < tiles; tile++) begin
        beat_t beats [$];
        if (resident)
          state = resident_state;
        else begin
          make_tile(stream, next_tile_index++);
          load_tile(state, stream);
          for (int b = 0; b < TILE_BEATS; b++)
            ingress_queue.push_back(ingress_beat(stream, b));
          ingress_queued += TILE_BEATS;
        end
        for (int k = 0; k < rounds; k++) begin
          round_entry_t entry;
          entry.round = first + k;
          entry.chal_index = (tile == 0) ? base + k : -1;
          entry.load_count = (!resident && k == 0) ? ingress_queued : -1;
          round_expected.push_back(entry);
          check_basis_written(first + k);
          fold_round(state, basis_model, first + k, challenge[k]);
        end
        egress_beats(state, first + rounds, beats);
        foreach (beats[b]) begin
          egress_entry_t entry;
          entry.beat = beats[b];
          entry.job = job_serial;
          entry.beat_index = job_beats.size();
          entry.release_count = (tile == tiles - 1 && b == beats.size() - 1) ? rounds : 0;
          egress_expected.push_back(entry);
          job_beats.push_back(beats[b]);
        end
      end
      resident_state = state;
    endtask

    // Sets up the bench for a job about to be started. job_code is the code
    // with which the design must refuse it, or 0 if it must run. A job set up
    // while the previous one still waits to release its challenges names
    // their count in release_pending.
    static task prepare_job(int first, int rounds, bit resident, int tiles, output beat_t job_beats [$],
                            input int forced_code = -1, input int release_pending = 0);
      int code = refusal_code(first, rounds, resident, tiles);
      job_beats.delete();
      if (job_running)
        code = 5;
      if (forced_code >= 0)
        code = forced_code;
      job_code = code;
      job_rises_at_start = busy_rises;
      if (code == 0) begin
        expect_job(first, rounds, resident, tiles, job_beats, release_pending);
        job_first = first;
        job_rounds = rounds;
        job_falls_at_start = busy_falls;
        job_abort_possible = 1'b0;
        rounds_allowed = 1 << 30;
      end
    endtask

    // Writes START and, for a job that must run, waits until sts_busy rises.
    static task issue_start(bit aligned = 1'b0);
      logic [1:0] response;
      job_start_time = $realtime;
      axi_write(REG_CTRL, 32'h1, response, 4'hF, 1'b1, aligned);
      if (response !== RESP_OKAY)
        fail($sformatf("START answered %b", response));
      if (job_code == 0) begin
        int waited = 0;
        while (busy_rises == job_rises_at_start && busy_falls == job_falls_at_start && waited < 40) begin
          core_step();
          waited++;
        end
        if (waited >= 40) begin
          logic [31:0] code;
          read_register(REG_ERROR, code);
          fail($sformatf("job (%0d, %0d) was not started, ERROR reads %0d", job_first, job_rounds, code));
          egress_expected.delete();
          round_expected.delete();
          flush_ingress();
          return;
        end
        job_running = 1'b1;
      end
    endtask

    static task start_job(int first, int rounds, bit resident, int tiles, output beat_t job_beats [$],
                          input int forced_code = -1, input bit write_config = 1'b1);
      if (write_config)
        write_register(REG_JOB_CFG, job_word(first, rounds, resident, tiles));
      prepare_job(first, rounds, resident, tiles, job_beats, forced_code);
      issue_start();
    endtask

    // Waits for the running job's end and checks that it left nothing behind.
    static task finish_job(int limit = 100000, bit check_irq = 1'b1);
      int waited = 0;
      if (!job_running)
        return;
      while (busy_falls == job_falls_at_start) begin
        core_step();
        if (++waited > limit) begin
          fail("job did not end");
          break;
        end
      end
      core_step(4);
      job_running = 1'b0;
      if (job_abort_possible) begin
        if (egress_expected.size() != 0 || round_expected.size() != 0)
          note($sformatf("aborted job left %0d egress beats and %0d rounds", egress_expected.size(),
                         round_expected.size()));
        egress_expected.delete();
        round_expected.delete();
        flush_ingress();
        resident_valid = 1'b0;
        return;
      end
      if (egress_expected.size() != 0)
        fail($sformatf("job ended with %0d egress beats missing", egress_expected.size()));
      if (round_expected.size() != 0)
        fail($sformatf("job ended with %0d rounds not started", round_expected.size()));
      if (ingress_queue.size() != 0)
        fail($sformatf("job ended with %0d ingress beats not taken", ingress_queue.size()));
      egress_expected.delete();
      round_expected.delete();
      flush_ingress();
      resident_valid = 1'b1;
      resident_next = job_first + job_rounds;
      if (check_irq) begin
        axi_step(4);
        expect_register(REG_IRQ_STATUS, 32'h1, 32'h1, "after a job: ");
        if (irq !== irq_enable_model[0])
          fail($sformatf("irq is %b after a job with the done interrupt %s", irq,
                         irq_enable_model[0] ? "enabled" : "disabled"));
      end
    endtask

    static task clear_irq();
      write_register(REG_IRQ_STATUS, 32'h3);
      expect_register(REG_IRQ_STATUS, 32'h0, 32'h3);
      axi_step();
      if (irq)
        fail("irq still high after IRQ_STATUS was cleared");
    endtask

    static task run_job(int first, int rounds, bit resident, int tiles);
      beat_t job_beats [$];
      start_job(first, rounds, resident, tiles, job_beats);
      finish_job();
      clear_irq();
    endtask

    // Waits until the core sees the given number of challenges.
    static task wait_challenges(int count);
      logic [31:0] data;
      for (int i = 0; i < 200; i++) begin
        read_register(REG_STATUS, data);
        if (int'(data[10:8]) == count)
          return;
        axi_step(4);
      end
      fail($sformatf("STATUS never showed %0d challenges", count));
    endtask

    static task wait_round(int round, int offset = 0);
      int waited = 0;
      while (!(round_current == round) && waited < 100000) begin
        core_step();
        waited++;
      end
      if (waited >= 100000)
        fail($sformatf("round %0d never started", round));
      core_step(offset);
    endtask

    // resets
    static task assert_core_reset();
      drive_rst_core_n = 1'b0;
      flush_ingress();
      egress_expected.delete();
      round_expected.delete();
      job_running = 1'b0;
      resident_valid = 1'b0;
      clear_challenge_model();
    endtask

    static task core_reset(int cycles = CORE_RESET_MIN);
      core_step();
      assert_core_reset();
      core_step(cycles);
      drive_rst_core_n = 1'b1;
    endtask

    static task assert_axi_reset();
      drive_rst_axi_n = 1'b0;
      axi_reset_count++;
      irq_enable_model = 2'b00;
      drive_awvalid = 1'b0;
      drive_wvalid = 1'b0;
      drive_arvalid = 1'b0;
      foreach (basis_data_model[i]) basis_data_model[i] = '0;
    endtask

    static task axi_reset(int cycles = AXI_RESET_MIN);
      axi_step();
      assert_axi_reset();
      axi_step(cycles);
      drive_rst_axi_n = 1'b1;
    endtask

    static task assert_fabric_reset();
      drive_rst_fabric_n = 1'b0;
      clear_challenge_model();
      if (job_running)
        job_abort_possible = 1'b1;
    endtask

    // called one fabric cycle before the release, so that a beat is presented
    // in the first cycle after it
    static task release_fabric_reset();
      @(posedge clk_fabric);
      hash_force_valid = 1'b1;
      fabric_step();
      drive_rst_fabric_n = 1'b1;
      if (job_running)
        rounds_allowed = rounds_started;
    endtask

    static task fabric_reset(int cycles = FABRIC_RESET_MIN);
      fabric_step();
      assert_fabric_reset();
      fabric_step(cycles - 1);
      release_fabric_reset();
    endtask

    // All three resets together, then the register file at its reset values.
    static task bring_up();
      drive_rst_core_n = 1'b0;
      drive_rst_axi_n = 1'b0;
      drive_rst_fabric_n = 1'b0;
      core_step(2 * CORE_RESET_MIN);
      bench_started = 1'b1;
      drive_rst_fabric_n = 1'b1;
      core_step(3);
      drive_rst_axi_n = 1'b1;
      core_step(5);
      drive_rst_core_n = 1'b1;
      core_step(8);
      foreach (basis_data_model[i]) basis_data_model[i] = '0;
      expect_register(REG_ID, ID_VALUE);
      expect_register(REG_STATUS, 32'h0, 32'hFFFF, "after reset: ");
      expect_register(REG_JOB_CFG, 32'h0, 32'h00FF_017F);
      expect_register(REG_IRQ_EN, 32'h0, 32'h3);
      expect_register(REG_IRQ_STATUS, 32'h0, 32'h3);
      expect_register(REG_ERROR, 32'h0, 32'hF);
      for (int i = 0; i < 4; i++)
        expect_register(REG_BASIS_DATA0 + 12'(4 * i), 32'h0);
      if (irq)
        fail("irq high after reset");
      write_register(REG_IRQ_EN, 32'h3);
    endtask

    // figures
    static task print_figures();
      $display("FIGURE round_cycles %0d", round0_cycles_max);
      $display("FIGURE fold_latency %0d", fold_latency_max);
      if (round0_cycles_max == 0)
        fail("no round 0 was timed");
      if (fold_latency_max == 0)
        fail("no fold latency was measured");
      if (round0_cycles_max > ROUND_CYCLES_GOAL)
        fail($sformatf("round_cycles %0d is over %0d", round0_cycles_max, ROUND_CYCLES_GOAL));
      if (fold_latency_max > FOLD_LATENCY_GOAL)
        fail($sformatf("fold_latency %0d is over %0d", fold_latency_max, FOLD_LATENCY_GOAL));
    endtask

    // checks the bench's own reference against a model file before the design is judged by it
    static function void compare_with_model(const ref beat_t job_beats [$], input bit passes_file,
                                            input int first_beat, input int count, input string what);
      if (job_beats.size() != count) begin
        fail($sformatf("%s: the reference has %0d beats, the model %0d", what, job_beats.size(), count));
        return;
      end
      for (int b = 0; b < count; b++)
        for (int slot = 0; slot < 4; slot++) begin
          int line = 4 * (first_beat + b) + slot;
          element_t model = passes_file ? expect_passes[line] : expect_workload[line];
          if (job_beats[b][128 * slot +: 128] !== model) begin
            fail($sformatf("%s: reference beat %0d slot %0d disagrees with the model", what, b, slot));
            return;
          end
        end
    endfunction

    // tests

    // sustained rate over four full tiles, then the rest of the last tile's rounds
    static task test_workload();
      beat_t job_beats [$];
      int start_cycle;
      real start_ns;
      watchdog_cycles = 60000;
      bring_up();
      load_basis(0, 11);
      queue_challenges(12, 1'b1, 0);
      wait_challenges(4);

      // the window of the four-tile job, for a power analysis of the sustained rate
      next_tile_index = 0;
      start_cycle = core_cycle;
      start_ns = $realtime;
      start_job(0, 4, 1'b0, 4, job_beats);
      compare_with_model(job_beats, 1'b0, 0, 256, "expect_workload.hex");
      finish_job();
      $display("FIGURE cycles %0d", last_busy_fall_cycle - start_cycle);
      $display("FIGURE workload_start_ns %0d", int'(start_ns));
      $display("FIGURE workload_end_ns %0d", int'(start_ns + (last_busy_fall_cycle - start_cycle) * period_ns));
      clear_irq();

      wait_challenges(4);
      run_job(4, 4, 1'b1, 1);
      wait_challenges(4);
      run_job(8, 4, 1'b1, 1);
      expect_idle_status(0);
      print_figures();
    endtask

    // one codeword through all twelve rounds with every challenge held early
    static task test_passes();
      beat_t job_beats [$];
      int first_beat [3] = '{0, 64, 68};
      int beat_count [3] = '{64, 4, 1};
      watchdog_cycles = 30000;
      bring_up();
      load_basis(0, 11);
      queue_challenges(12, 1'b1, 0);

      next_tile_index = 0;
      for (int pass = 0; pass < 3; pass++) begin
        wait_challenges(4);
        start_job(4 * pass, 4, pass != 0, 1, job_beats);
        compare_with_model(job_beats, 1'b1, first_beat[pass], beat_count[pass], "expect_passes.hex");
        finish_job();
        clear_irq();
      end

      // rounds 8 and 9 in one job, then 10 and 11 alone
      queue_challenges(12);
      next_tile_index = 1;
      wait_challenges(4);
      run_job(0, 4, 1'b0, 1);
      wait_challenges(4);
      run_job(4, 4, 1'b1, 1);
      wait_challenges(4);
      run_job(8, 2, 1'b1, 1);
      run_job(10, 1, 1'b1, 1);
      run_job(11, 1, 1'b1, 1);
      expect_idle_status(0);
    endtask

    // A START presented around the end of the job ahead of it. That job's
    // last egress beat is held and taken offset core cycles after the axi
    // edge at which the START is presented. A START that the core sees while
    // the job ahead runs is refused with code 5 and sent again. One seen
    // later, in the first idle cycle too, runs by its own JOB_CFG, whose
    // round count differs from the job ahead's.
    static task start_at_job_end(int offset, output bit refused);
      beat_t job_beats [$];
      logic [1:0] response;
      int falls;
      int rises;
      int waited = 0;
      string what = $sformatf("START at %0d cycles from the last beat of the job ahead: ", offset);
      queue_challenges(4);
      wait_challenges(4);

      // the job ahead: round 8 of a new tile, two egress beats
      egress_hold_beat = egress_beats_taken + 1;
      egress_hold_until = 1 << 30;
      start_job(8, 1, 1'b0, 1, job_beats);
      while (!(out_valid && egress_beats_taken == egress_hold_beat) && waited < 5000) begin
        core_step();
        waited++;
      end
      if (waited >= 5000)
        fail({what, "the last beat never came"});

      // the next job: rounds 9 to 11 of the resident tile
      write_register(REG_JOB_CFG, job_word(9, 3, 1'b1, 1));
      prepare_job(9, 3, 1'b1, 1, job_beats, 0, 1);
      falls = busy_falls;
      rises = busy_rises;
      // The START is at the port for the fourth axi edge from here, core
      // cycle + 9, and the held beat is taken offset cycles after that edge.
      axi_step();
      egress_hold_until = core_cycle + 8 + offset;
      axi_step(4);
      job_start_time = $realtime;
      axi_write(REG_CTRL, 32'h1, response, 4'hF, 1'b1, 1'b1);
      if (response !== RESP_OKAY)
        fail($sformatf("%sanswered %b", what, response));
      waited = 0;
      while (busy_falls == falls && waited < 200) begin
        core_step();
        waited++;
      end
      if (waited >= 200)
        fail({what, "the job ahead did not end"});
      core_step(8);
      egress_hold_beat = -1;

      refused = busy_rises == rises;
      if (refused) begin
        expect_register(REG_ERROR, 5, 32'hF, what);
        expect_register(REG_IRQ_STATUS, 32'h3, 32'h3, what);
        write_register(REG_IRQ_STATUS, 32'h3);
        job_rises_at_start = busy_rises;
        job_falls_at_start = busy_falls;
        issue_start();
      end else begin
        expect_register(REG_IRQ_STATUS, 32'h0, 32'h2, what);
        job_falls_at_start = falls + 1;
      end
      note($sformatf("%s%s", what, refused ? "refused" : $sformatf("taken, sts_busy low for %0d cycles",
                                                                    last_busy_rise_cycle - last_busy_fall_cycle)));
      finish_job();
      clear_irq();
    endtask

    // consecutive jobs of 3, 4, 1 and 2 rounds, challenges pushed whenever
    // there is room, then a START swept over the end of a job
    static task test_jobs();
      beat_t job_beats [$];
      int refusals = 0;
      int starts = 0;
      watchdog_cycles = 50000;
      bring_up();
      load_basis(0, 11);
      ingress_junk = 1'b1;
      chal_enable = 1'b0;
      queue_challenges(10);
      next_tile_index = 4;

      // the first tile's rounds wait for challenges that arrive after its load
      start_job(0, 3, 1'b0, 2, job_beats);
      core_step(1300);
      chal_enable = 1'b1;
      finish_job();
      clear_irq();
      start_job(3, 4, 1'b1, 1, job_beats);
      finish_job();
      clear_irq();
      start_job(7, 1, 1'b1, 1, job_beats);
      finish_job();
      clear_irq();
      start_job(8, 2, 1'b1, 1, job_beats);
      finish_job();
      clear_irq();

      // START swept over the end of a job, one core cycle a step
      for (int offset = -4; offset <= 4; offset++) begin
        bit refused;
        start_at_job_end(offset, refused);
        if (refused)
          refusals++;
        else
          starts++;
      end
      if (refusals == 0 || starts == 0)
        fail($sformatf("the START sweep did not cross a job's end: %0d refused, %0d started", refusals, starts));
      expect_idle_status(0);
    endtask

    // START of a job that must be refused with the given code
    static task expect_refusal(int first, int rounds, bit resident, int tiles, int code, int challenges = -1);
      beat_t job_beats [$];
      int rises = busy_rises;
      start_job(first, rounds, resident, tiles, job_beats, code);
      axi_step(4);
      expect_register(REG_ERROR, code, 32'hF, $sformatf("refusal %0d: ", code));
      expect_register(REG_IRQ_STATUS, 32'h2, 32'h2, $sformatf("refusal %0d: ", code));
      if (!irq)
        fail($sformatf("refusal %0d: irq low with the error bit enabled", code));
      if (code != 5 && busy_rises != rises)
        fail($sformatf("refusal %0d: the job was started", code));
      if (challenges >= 0)
        expect_idle_status(challenges, $sformatf("refusal %0d: ", code));
      write_register(REG_IRQ_STATUS, 32'h2);
      expect_register(REG_IRQ_STATUS, 32'h0, 32'h2);
    endtask

    // each illegal job between two legal ones
    static task test_illegal();
      beat_t job_beats [$];
      watchdog_cycles = 40000;
      bring_up();
      load_basis(0, 8);
      ingress_junk = 1'b1;
      queue_challenges(4);
      wait_challenges(4);
      next_tile_index = 4;

      expect_refusal(0, 1, 1'b1, 1, 4, 4);
      start_job(0, 1, 1'b0, 1, job_beats);
      core_step(200);
      expect_refusal(3, 2, 1'b1, 1, 5);
      finish_job();
      clear_irq();
      expect_register(REG_ERROR, 5, 32'hF, "after a job: ");

      expect_refusal(1, 4, 1'b0, 0, 1, 3);
      run_job(1, 1, 1'b1, 1);
      expect_refusal(2, 0, 1'b0, 1, 2, 2);
      expect_refusal(2, 5, 1'b0, 1, 2, 2);
      expect_refusal(2, 7, 1'b1, 1, 2, 2);
      run_job(2, 1, 1'b1, 1);
      expect_refusal(10, 3, 1'b0, 1, 3, 1);
      expect_refusal(12, 1, 1'b0, 1, 3, 1);
      expect_refusal(15, 4, 1'b0, 1, 3, 1);
      queue_challenges(4);
      run_job(3, 1, 1'b1, 1);
      wait_challenges(4);
      expect_refusal(5, 1, 1'b1, 1, 4, 4);
      expect_refusal(4, 1, 1'b1, 2, 4, 4);
      run_job(4, 1, 1'b1, 1);

      // the challenge buffer held in reset by the fabric domain
      fabric_step();
      assert_fabric_reset();
      fabric_step(12);
      expect_refusal(5, 1, 1'b1, 1, 6);
      expect_register(REG_STATUS, STATUS_CHAL_RESET, STATUS_CHAL_RESET, "fabric reset held: ");
      release_fabric_reset();
      queue_challenges(2);
      wait_challenges(2);
      run_job(5, 1, 1'b1, 1);
      run_job(6, 1, 1'b1, 1);
      expect_idle_status(0);
    endtask

    // core reset alone in mid-round with four challenges held, then a new job
    // presented in the first cycle after it
    static task test_core_reset();
      beat_t job_beats [$];
      watchdog_cycles = 30000;
      bring_up();
      load_basis(0, 7);
      queue_challenges(4);
      wait_challenges(4);
      next_tile_index = 4;
      start_job(0, 4, 1'b0, 1, job_beats);
      wait_round(1, 40);

      core_step();
      assert_core_reset();
      core_step(8);
      expect_register(REG_STATUS, STATUS_CHAL_RESET, STATUS_CHAL_RESET | STATUS_BUSY, "core reset held: ");
      queue_challenges(4);
      prepare_job(0, 4, 1'b0, 1, job_beats);
      while (core_reset_age < 24)
        axi_step();
      drive_rst_core_n = 1'b1;
      issue_start(1'b1);
      if (!job_running) begin
        prepare_job(0, 4, 1'b0, 1, job_beats);
        issue_start();
      end
      finish_job();
      clear_irq();
      expect_idle_status(0);

      queue_challenges(4);
      wait_challenges(4);
      run_job(4, 4, 1'b1, 1);
      expect_idle_status(0);
    endtask

    // resident job of one round whose tile is reloaded when it was lost
    static task next_resident_round(output int round);
      if (!resident_valid || resident_next >= 11) begin
        queue_challenges(1);
        run_job(0, 1, 1'b0, 1);
      end
      round = resident_next;
    endtask

    static task settle_after_fabric_reset();
      core_step(30);
      expect_idle_status(0, "after a fabric reset: ");
      if (!chal_ready)
        fail("chal_ready low with an empty buffer after a fabric reset");
    endtask

    // fabric reset alone: aborts, then swept over both challenge crossings
    static task test_fabric_reset();
      beat_t job_beats [$];
      int round;
      int taken;
      watchdog_cycles = 60000;
      bring_up();
      load_basis(0, 11);
      next_tile_index = 4;

      // in mid-round: the round finishes and no further round starts
      queue_challenges(4);
      start_job(0, 4, 1'b0, 1, job_beats);
      wait_round(1, 30);
      fabric_reset(10);
      finish_job();
      axi_step(4);
      expect_register(REG_ERROR, 7, 32'hF, "abort in mid-round: ");
      expect_register(REG_IRQ_STATUS, 32'h2, 32'h3, "abort in mid-round: ");
      clear_irq();
      settle_after_fabric_reset();

      // while a round waits for its challenge, held back here: no round starts
      chal_enable = 1'b0;
      queue_challenges(1);
      start_job(0, 1, 1'b0, 1, job_beats);
      while (ingress_queue.size() != 0)
        core_step();
      core_step(40);
      fabric_reset(FABRIC_RESET_MIN);
      chal_enable = 1'b1;
      finish_job();
      axi_step(4);
      expect_register(REG_ERROR, 7, 32'hF, "abort while a round waits: ");
      expect_register(REG_IRQ_STATUS, 32'h2, 32'h3, "abort while a round waits: ");
      clear_irq();
      settle_after_fabric_reset();

      // in mid-load: the load stops taking beats
      queue_challenges(4);
      start_job(0, 4, 1'b0, 1, job_beats);
      taken = ingress_taken;
      while (ingress_taken < taken + 300)
        core_step();
      fabric_reset(FABRIC_RESET_MIN);
      core_step(12);
      while (busy_falls == job_falls_at_start && core_reset_age == 0) begin
        if (in_ready)
          fail("in_ready high after a fabric reset aborted the load");
        core_step();
      end
      finish_job();
      axi_step(4);
      expect_register(REG_ERROR, 7, 32'hF, "abort in mid-load: ");
      expect_register(REG_IRQ_STATUS, 32'h2, 32'h3, "abort in mid-load: ");
      clear_irq();
      settle_after_fabric_reset();

      // in mid-egress: beats already issued still leave in order
      queue_challenges(4);
      egress_mode = 1;
      start_job(0, 1, 1'b0, 1, job_beats);
      taken = egress_beats_taken;
      while (egress_beats_taken < taken + 100)
        core_step();
      fabric_reset(FABRIC_RESET_MIN);
      core_step(12);
      taken = egress_beats_taken;
      finish_job();
      if (egress_beats_taken - taken > 32)
        fail($sformatf("%0d egress beats left after a fabric reset", egress_beats_taken - taken));
      axi_step(4);
      expect_register(REG_ERROR, 7, 32'hF, "abort in mid-egress: ");
      clear_irq();
      settle_after_fabric_reset();
      egress_mode = 0;

      // swept over a challenge write and over the release at a job's end
      for (int offset = 0; offset < 10; offset++) begin
        int accepted;
        logic [31:0] status;
        next_resident_round(round);
        queue_challenges(1);
        accepted = chal_accepted;
        while (chal_accepted == accepted)
          fabric_step();
        fabric_step(offset);
        assert_fabric_reset();
        queue_challenges(1);
        fabric_step(FABRIC_RESET_MIN - 1);
        release_fabric_reset();

        // the challenge offered through the reset is taken once both sides are out of it
        wait_challenges(1);
        expect_idle_status(1, "challenge offered through a fabric reset: ");
        start_job(round, 1, 1'b1, 1, job_beats);
        while (last_egress_job != job_serial && busy_falls == job_falls_at_start)
          core_step();
        fabric_step(offset);
        assert_fabric_reset();
        fabric_step(FABRIC_RESET_MIN - 1);
        release_fabric_reset();
        finish_job(100000, 1'b0);
        axi_step(4);
        read_register(REG_STATUS, status);
        if (status[1]) begin
          resident_valid = 1'b1;
          resident_next = round + 1;
          if (int'(status[7:4]) != round + 1)
            fail($sformatf("release sweep %0d: NEXT_ROUND %0d, expected %0d", offset, status[7:4], round + 1));
          expect_register(REG_IRQ_STATUS, 32'h1, 32'h3, "job ended before the fabric reset: ");
        end else begin
          resident_valid = 1'b0;
          expect_register(REG_ERROR, 7, 32'hF, "job aborted at its end: ");
          expect_register(REG_IRQ_STATUS, 32'h2, 32'h3, "job aborted at its end: ");
        end
        clear_irq();
        settle_after_fabric_reset();
      end

      next_resident_round(round);
      queue_challenges(1);
      run_job(round, 1, 1'b1, 1);
      if (hash_beats == 0)
        fail("no pass-through beat was seen");
    endtask

    // axi reset while a basis write waits in a lane, and core reset while a
    // START or BASIS_CMD waits for its answer
    static task test_axi_reset();
      beat_t job_beats [$];
      logic [1:0] response;
      logic [31:0] data;
      element_t image = random_element();
      int count;
      watchdog_cycles = 40000;
      bring_up();
      load_basis(0, 3);
      queue_challenges(4);
      wait_challenges(4);
      next_tile_index = 4;

      // round 2's offset of lane 3 is replaced in mid-round 0
      basis_model[3][32] = image;
      start_job(0, 4, 1'b0, 1, job_beats);
      wait_round(0, 100);
      set_basis_data(image);
      axi_write(REG_BASIS_CMD, {21'h0, 3'd3, 8'd32}, response, 4'hF, 1'b0);
      core_step(20);
      axi_step();
      assert_axi_reset();
      axi_step(10);
      drive_rst_axi_n = 1'b1;
      axi_read(REG_ID, data, response, 1'b1);
      if (data !== ID_VALUE || response !== RESP_OKAY)
        fail("ID read in the first cycle after the axi reset went wrong");
      expect_register(REG_JOB_CFG, 32'h0, 32'h00FF_017F, "after the axi reset: ");
      expect_register(REG_IRQ_EN, 32'h0, 32'h3, "after the axi reset: ");
      expect_register(REG_ERROR, 32'h0, 32'hF, "after the axi reset: ");
      for (int i = 0; i < 4; i++)
        expect_register(REG_BASIS_DATA0 + 12'(4 * i), 32'h0, 32'hFFFF_FFFF, "after the axi reset: ");
      expect_register(REG_STATUS, STATUS_BUSY, STATUS_BUSY, "after the axi reset: ");
      finish_job(100000, 1'b0);
      axi_step(4);
      expect_register(REG_IRQ_STATUS, 32'h1, 32'h3, "job end after the axi reset: ");
      if (irq)
        fail("irq high with IRQ_EN clear");
      write_register(REG_IRQ_EN, 32'h1);
      axi_step(2);
      if (!irq)
        fail("irq low with the done bit set and enabled");
      clear_irq();
      write_register(REG_IRQ_EN, 32'h3);

      // core reset while a BASIS_CMD waits for the end of round 0
      queue_challenges(4);
      wait_challenges(4);
      start_job(0, 4, 1'b0, 1, job_beats);
      wait_round(0, 100);
      // the image is the one already held, so the memory is right whether or not it lands
      set_basis_data(basis_model[5][48]);
      count = axi_b_count;
      axi_write(REG_BASIS_CMD, {21'h0, 3'd5, 8'd48}, response, 4'hF, 1'b0);
      core_step(10);
      core_reset(CORE_RESET_MIN);
      for (int i = 0; i < 100 && axi_b_count == count; i++)
        axi_step();
      if (axi_b_count != count + 1)
        fail("no answer to a BASIS_CMD waiting through a core reset");
      else if (last_bresp !== RESP_SLVERR)
        fail("a BASIS_CMD waiting through a core reset was not answered SLVERR");

      // START and BASIS_CMD while the core is held in reset
      core_step();
      assert_core_reset();
      core_step(6);
      write_register(REG_CTRL, 32'h1, RESP_SLVERR);
      write_register(REG_BASIS_CMD, {21'h0, 3'd5, 8'd48}, RESP_SLVERR);
      core_step(CORE_RESET_MIN);
      drive_rst_core_n = 1'b1;
      core_step(10);

      // Core reset in each cycle of a START crossing, from just before the
      // write is taken to after its answer. The job has no tile to load.
      write_register(REG_JOB_CFG, job_word(0, 1, 1'b0, 1));
      for (int offset = 0; offset < 9; offset++) begin
        count = axi_b_count;
        fork
          axi_write(REG_CTRL, 32'h1, response, 4'hF, 1'b0);
          begin
            core_step(offset);
            assert_core_reset();
            core_step(CORE_RESET_MIN);
            drive_rst_core_n = 1'b1;
          end
        join
        for (int i = 0; i < 100 && axi_b_count == count; i++)
          axi_step();
        if (axi_b_count != count + 1)
          fail($sformatf("START crossing %0d: no answer around a core reset", offset));
        core_step(10);
        expect_register(REG_STATUS, 32'h0, STATUS_BUSY | STATUS_RESIDENT, "after a START and a core reset: ");
      end

      // axi reset in each cycle of a refused START and its error event
      for (int offset = 0; offset < 6; offset++) begin
        write_register(REG_JOB_CFG, job_word(0, 1, 1'b0, 0));
        axi_write(REG_CTRL, 32'h1, response, 4'hF, 1'b0);
        axi_step(offset);
        assert_axi_reset();
        axi_step(AXI_RESET_MIN);
        drive_rst_axi_n = 1'b1;
        axi_step(4);
        read_register(REG_ERROR, data);
        if (data !== 32'h0 && data !== 32'h1)
          fail($sformatf("START crossing %0d: ERROR %0d after an axi reset", offset, data));
        expect_register(REG_IRQ_EN, 32'h0, 32'h3, "after the axi reset: ");
        write_register(REG_IRQ_STATUS, 32'h3);
      end
      write_register(REG_IRQ_EN, 32'h3);

      // normal operation afterwards
      queue_challenges(4);
      wait_challenges(4);
      run_job(0, 4, 1'b0, 1);
      expect_idle_status(0);
    endtask

    // ERROR after a core reset alone, and a START refused while the core is held in reset
    static task test_core_reset_error();
      watchdog_cycles = 20000;
      bring_up();

      // refusal, then a core reset with nothing waiting
      expect_refusal(0, 0, 1'b0, 1, 2, 0);
      clear_irq();
      core_reset(CORE_RESET_MIN);
      core_step(100);
      expect_register(REG_ERROR, 32'h0, 32'hF, "core reset after a refusal: ");
      expect_register(REG_IRQ_STATUS, 32'h0, 32'h3, "core reset after a refusal: ");
      if (irq)
        fail("irq high after a core reset alone");

      // START while the core is held in reset
      core_step();
      assert_core_reset();
      core_step(RESET_EFFECT + 2 * RESET_CROSS);
      write_register(REG_CTRL, 32'h1, RESP_SLVERR);
      axi_step(4);
      expect_register(REG_ERROR, 6, 32'hF, "START during a core reset: ");
      expect_register(REG_IRQ_STATUS, 32'h2, 32'h3, "START during a core reset: ");
      if (!irq)
        fail("START during a core reset: irq low with the error bit enabled");
      drive_rst_core_n = 1'b1;
      core_step(20);

      // a later core reset clears code 6 as well
      clear_irq();
      core_reset(CORE_RESET_MIN);
      core_step(100);
      expect_register(REG_ERROR, 32'h0, 32'hF, "core reset after a code 6: ");
      expect_register(REG_IRQ_STATUS, 32'h0, 32'h3, "core reset after a code 6: ");
      expect_idle_status(0);
    endtask

    // START held off in the core by an aborted job's error event, then answered by a core reset
    static task test_start_held_reset();
      beat_t job_beats [$];
      logic [1:0] response;
      logic [31:0] status;
      int writes;
      int answers;
      int waited = 0;
      bit busy_before;
      bit busy_after;
      watchdog_cycles = 20000;
      bring_up();
      load_basis(8, 11);
      queue_challenges(4);
      wait_challenges(4);
      next_tile_index = 4;

      // rounds 8 to 11 of a new tile, whose single beat waits for out_ready
      egress_hold_beat = egress_beats_taken;
      egress_hold_until = 1 << 30;
      start_job(8, 4, 1'b0, 1, job_beats);
      while (!out_valid && waited < 5000) begin
        core_step();
        waited++;
      end
      if (waited >= 5000)
        fail("the job's beat never came");

      // fabric reset: the job aborts and waits for its issued beat
      fabric_reset(FABRIC_RESET_MIN);
      status = STATUS_CHAL_RESET;
      for (int i = 0; i < 100 && (status & STATUS_CHAL_RESET) != 0; i++)
        read_register(REG_STATUS, status);
      if ((status & STATUS_CHAL_RESET) != 0)
        fail("STATUS.CHAL_RESET still set after the fabric reset");
      if ((status & STATUS_BUSY) == 0)
        fail("the aborted job ended before its beat was taken");
      write_register(REG_JOB_CFG, job_word(8, 4, 1'b0, 1));

      // an aborted job releases nothing
      if (egress_expected.size() == 1)
        egress_expected[0].release_count = 0;
      else
        fail($sformatf("%0d egress beats expected from the aborted job, not 1", egress_expected.size()));

      // The beat is taken in the cycle before the START's handshake, so the
      // job ends in the handshake cycle and its error event holds the START
      // off in the core for two cycles. The core reset comes in the cycle
      // after the handshake, before the core can answer.
      axi_step();
      egress_hold_until = core_cycle + 1;
      writes = axi_aw_count;
      answers = axi_b_count;
      fork
        axi_write(REG_CTRL, 32'h1, response, 4'hF, 1'b1, 1'b1);
        begin
          while (axi_aw_count == writes)
            core_step();
          assert_core_reset();
          if (axi_b_count != answers)
            fail("START answered before the core reset");
          core_step();
          busy_before = sts_busy;
          core_step();
          busy_after = sts_busy;
          core_step(CORE_RESET_MIN - 2);
          drive_rst_core_n = 1'b1;
        end
      join
      egress_hold_beat = -1;

      // sts_busy falls two cycles after the job's end, between the two samples
      if (!busy_before || busy_after)
        fail("the aborted job did not end in the cycle of the START's handshake, so the START was not held off");
      if (response !== RESP_SLVERR)
        fail($sformatf("START waiting through a core reset answered %b", response));
      core_step(100);
      expect_register(REG_ERROR, 32'h0, 32'hF, "START answered by a core reset: ");
      // The abort's error event sets the error bit just before the reset's
      // answer, and no write is taken while the START waits, so the bit seen
      // here is the abort's.
      expect_register(REG_IRQ_STATUS, 32'h2, 32'h3, "START answered by a core reset: ");
      clear_irq();
      expect_idle_status(0);

      // normal operation afterwards
      queue_challenges(4);
      wait_challenges(4);
      run_job(8, 4, 1'b0, 1);
      expect_idle_status(0);
    endtask

    // every reset at its minimum length, alone and together, after random traffic
    static task random_traffic(int cycles);
      logic [31:0] data;
      int end_cycle = core_cycle + cycles;
      while (core_cycle < end_cycle) begin
        case ($urandom_range(3))
          0: read_register(REG_ID, data);
          1: read_register(REG_STATUS, data);
          2: begin
            logic [31:0] value = $urandom;
            write_register(REG_BASIS_DATA0 + 12'(4 * $urandom_range(3)), value);
          end
          default: core_step($urandom_range(40));
        endcase
      end
      foreach (basis_data_model[i]) basis_data_model[i] = 'x;
    endtask

    static task test_min_resets();
      beat_t job_beats [$];
      logic [31:0] status;
      watchdog_cycles = 60000;
      bring_up();
      load_basis(0, 3);
      next_tile_index = 4;
      egress_mode = 1;
      for (int combination = 1; combination < 8; combination++) begin
        int core_delay = $urandom_range(3);
        int axi_delay = $urandom_range(3);
        int fabric_delay = $urandom_range(3);
        queue_challenges(4 - (chal_sequence.size() - chal_released));
        start_job(0, 4, 1'b0, 1, job_beats);
        random_traffic($urandom_range(1800, 150));
        if (busy_falls != job_falls_at_start) begin
          finish_job();
          write_register(REG_IRQ_STATUS, 32'h3);
        end

        fork
          if ((combination & 1) != 0) begin
            core_step(core_delay + 1);
            assert_core_reset();
            core_step(CORE_RESET_MIN);
            drive_rst_core_n = 1'b1;
          end
          if ((combination & 2) != 0) begin
            axi_step(axi_delay + 1);
            assert_axi_reset();
            axi_step(AXI_RESET_MIN);
            drive_rst_axi_n = 1'b1;
          end
          if ((combination & 4) != 0) begin
            fabric_step(fabric_delay + 1);
            assert_fabric_reset();
            fabric_step(FABRIC_RESET_MIN - 1);
            release_fabric_reset();
          end
        join
        core_step(20);

        // A job alive at the resets runs on through an axi reset and is
        // aborted by the others. One that ends as a fabric reset comes in may
        // still finish normally.
        if (job_running) begin
          finish_job(100000, 1'b0);
          axi_step(4);
          read_register(REG_STATUS, status);
          if (combination == 4 && status[1]) begin
            resident_valid = 1'b1;
            resident_next = 4;
          end else if (combination == 4)
            expect_register(REG_ERROR, 7, 32'hF, "job aborted by a fabric reset: ");
        end
        axi_step(4);
        read_register(REG_STATUS, status);
        if (status[1] !== resident_valid)
          fail($sformatf("reset combination %0d: STATUS.RESIDENT is %b", combination, status[1]));
        if ((combination & 2) != 0) begin
          expect_register(REG_IRQ_EN, 32'h0, 32'h3, "after an axi reset: ");
          expect_register(REG_JOB_CFG, 32'h0, 32'h00FF_017F, "after an axi reset: ");
          for (int i = 0; i < 4; i++)
            expect_register(REG_BASIS_DATA0 + 12'(4 * i), 32'h0, 32'hFFFF_FFFF, "after an axi reset: ");
          write_register(REG_IRQ_EN, 32'h3);
        end
        write_register(REG_IRQ_STATUS, 32'h3);
        expect_idle_status(chal_accepted - chal_released, $sformatf("reset combination %0d: ", combination));

        queue_challenges(4 - (chal_sequence.size() - chal_released));
        wait_challenges(4);
        run_job(0, 4, 1'b0, 1);
      end

      // core reset in each cycle of a challenge write
      egress_mode = 0;
      for (int offset = 0; offset < 8; offset++) begin
        int accepted = chal_accepted;
        queue_challenges(1);
        while (chal_accepted == accepted)
          core_step();
        core_step(offset);
        assert_core_reset();
        core_step(CORE_RESET_MIN);
        drive_rst_core_n = 1'b1;
        core_step(20);
        expect_idle_status(0, $sformatf("core reset %0d cycles after a challenge: ", offset));
      end
      queue_challenges(4);
      wait_challenges(4);
      run_job(0, 4, 1'b0, 1);
      expect_idle_status(0);
    endtask

    // egress throttled by out_ready, single-cycle drops included
    static task test_backpressure();
      watchdog_cycles = 40000;
      bring_up();
      load_basis(0, 11);
      queue_challenges(12);
      wait_challenges(4);
      next_tile_index = 4;
      ingress_gap_percent = 25;

      egress_mode = 2;
      run_job(0, 1, 1'b0, 2);
      egress_mode = 1;
      run_job(1, 3, 1'b1, 1);
      egress_mode = 3;
      wait_challenges(4);
      run_job(4, 4, 1'b1, 1);
      egress_mode = 1;
      wait_challenges(4);
      run_job(8, 2, 1'b1, 1);
      run_job(10, 1, 1'b1, 1);
      egress_mode = 3;
      run_job(11, 1, 1'b1, 1);
      egress_mode = 0;
      expect_idle_status(0);
    endtask

    static function void set_basis_model(int lane, int word, element_t image);
      for (int l = 0; l < LANES; l++)
        if (lane < 0 || lane == l) begin
          basis_model[l][word] = image;
          basis_written[l][word] = 1'b1;
        end
    endfunction

    // A job over rounds 0 to 3 of a new tile. A basis write goes out while
    // the tile loads, sharing the lanes' receive path with ingress, and each
    // round gets one in its middle, held by the lane until the round's last
    // twiddle read. Lane -1 stands for every lane. With program_next set, the
    // job also programs the next job and gets a START refused with code 5.
    static task job_with_held_images(int target_lane [4], int target_word [4], bit program_next);
      beat_t job_beats [$];
      logic [31:0] data;
      element_t images [4];
      element_t load_image = random_element();
      int response_cycle [4];
      int last_read_cycle [4];
      int last_write_cycle [4];
      int taken;

      // A word of a round after the write is read new in this job, and one
      // of an earlier round only by a later job.
      for (int k = 0; k < 4; k++)
        // round 3 is too short to rewrite BASIS_DATA in it, so it reuses round 2's image
        images[k] = (k == 3) ? images[2] : random_element();
      for (int k = 0; k < 4; k++)
        if (target_word[k] / 16 > k)
          set_basis_model(target_lane[k], target_word[k], images[k]);
      set_basis_model(-1, 5, load_image);

      if (program_next)
        start_job(0, 4, 1'b0, 1, job_beats);
      else begin
        prepare_job(0, 4, 1'b0, 1, job_beats);
        issue_start();
      end
      for (int k = 0; k < 4; k++)
        if (target_word[k] / 16 <= k)
          set_basis_model(target_lane[k], target_word[k], images[k]);
      taken = ingress_taken;
      while (ingress_taken < taken + 300)
        core_step();
      // an image for every lane reaches both rows, so one of them meets a beat
      write_basis(0, 5, load_image, 1'b1);

      for (int k = 0; k < 4; k++) begin
        set_basis_data(images[k]);
        wait_round(k, (256 >> k) / 4);
        if (k == 0 && program_next) begin
          write_register(REG_JOB_CFG, job_word(0, 4, 1'b0, 1));
          write_register(REG_CTRL, 32'h1);
          axi_step(4);
          expect_register(REG_ERROR, 5, 32'hF, "START during a job: ");
          read_register(REG_STATUS, data);
          if (!data[0] || data[15:12] !== 4'd0)
            fail($sformatf("STATUS 0x%08h during round 0", data));
          write_register(REG_IRQ_STATUS, 32'h2);
        end
        if (target_lane[k] < 0)
          write_register(REG_BASIS_CMD, {15'h0, 1'b1, 8'h0, 8'(target_word[k])});
        else
          write_register(REG_BASIS_CMD, {21'h0, 3'(target_lane[k]), 8'(target_word[k])});
        response_cycle[k] = core_cycle;
        while (round_current == k)
          core_step();
        last_read_cycle[k] = previous_last_read;
        last_write_cycle[k] = previous_last_write;
      end
      finish_job();
      clear_irq();

      // the response of a held image follows its write, which comes after the
      // round's last twiddle read and by the round's end
      for (int k = 0; k < 4; k++) begin
        if (response_cycle[k] <= last_read_cycle[k] - 2)
          fail($sformatf("basis write in round %0d answered before the round's last read", k));
        if (response_cycle[k] > last_write_cycle[k] + 12)
          fail($sformatf("basis write in round %0d answered %0d cycles after the round's end", k,
                         response_cycle[k] - last_write_cycle[k]));
      end
    endtask

    // register traffic and basis writes while a job runs
    static task test_axi_traffic();
      logic [1:0] response;
      logic [31:0] data;
      watchdog_cycles = 40000;
      bring_up();
      load_basis(0, 11);

      // register map
      expect_register(REG_ID, ID_VALUE);
      write_register(REG_ID, 32'h0, RESP_SLVERR);
      write_register(REG_STATUS, 32'hFFFF_FFFF, RESP_SLVERR);
      write_register(REG_ERROR, 32'hF, RESP_SLVERR);
      expect_register(REG_ID, ID_VALUE);
      expect_register(REG_ERROR, 32'h0, 32'hF);
      write_register(12'h01C, 32'hFFFF_FFFF, RESP_SLVERR);
      write_register(12'h800, 32'hFFFF_FFFF, RESP_SLVERR);
      read_register(12'h01C, data, RESP_SLVERR);
      read_register(12'h054, data, RESP_SLVERR);
      read_register(12'hFFC, data, RESP_SLVERR);
      expect_register(REG_CTRL, 32'h0);
      expect_register(REG_BASIS_CMD, 32'h0);
      write_register(REG_BASIS_DATA0 + 12'h4, 32'hFFFF_FFFF);
      write_register(REG_BASIS_DATA0 + 12'h4, 32'h1234_5678, RESP_OKAY, 4'b0101);
      expect_register(REG_BASIS_DATA0 + 12'h4, 32'hFF34_FF78);
      basis_data_model[1] = 32'hFF34_FF78;
      write_register(REG_JOB_CFG, 32'hFFFF_FFFF, RESP_OKAY, 4'b0010);
      expect_register(REG_JOB_CFG, 32'h0000_0100, 32'h00FF_017F);
      write_register(REG_IRQ_EN, 32'h2);
      expect_register(REG_IRQ_EN, 32'h2, 32'h3);
      write_register(REG_IRQ_EN, 32'h3);

      // a second write waits for the first response
      drive_bready = 1'b0;
      axi_write(REG_IRQ_EN, 32'h1, response, 4'hF, 1'b0);
      axi_step(3);
      fork
        axi_write(REG_JOB_CFG, job_word(1, 2, 1'b0, 3), response);
        begin
          axi_step(6);
          if (axi_aw_count != axi_b_count + 1)
            fail("second write taken while the first response waited");
          expect_register(REG_IRQ_EN, 32'h1, 32'h3, "read beside a waiting write: ");
          drive_bready = 1'b1;
        end
      join
      expect_register(REG_JOB_CFG, job_word(1, 2, 1'b0, 3), 32'h00FF_017F);
      write_register(REG_IRQ_EN, 32'h3);

      // read data held while RREADY is low
      drive_rready = 1'b0;
      fork
        axi_read(REG_ID, data, response);
        begin
          axi_step(5);
          drive_rready = 1'b1;
        end
      join
      if (data !== ID_VALUE)
        fail("ID read with RREADY held low returned the wrong value");

      queue_challenges(16);
      wait_challenges(4);
      next_tile_index = 4;

      // The held images cover every bit of the word address and several
      // lanes. Job A programs job B's JOB_CFG while it runs.
      job_with_held_images('{1, -1, 3, 0}, '{8'h16, 8'h21, 8'h33, 8'h08}, 1'b1);
      job_with_held_images('{2, 0, 6, 0}, '{8'h44, 8'h90, 8'h90, 8'hB0}, 1'b0);
      wait_challenges(4);
      run_job(4, 4, 1'b1, 1);
      wait_challenges(4);
      run_job(8, 4, 1'b1, 1);
      expect_register(REG_ERROR, 5, 32'hF, "after the jobs: ");
      expect_idle_status(0);
    endtask

    static task run_test(string name);
      case (name)
        "workload": test_workload();
        "passes": test_passes();
        "jobs": test_jobs();
        "illegal": test_illegal();
        "core_reset": test_core_reset();
        "fabric_reset": test_fabric_reset();
        "axi_reset": test_axi_reset();
        "core_reset_error": test_core_reset_error();
        "start_held_reset": test_start_held_reset();
        "min_resets": test_min_resets();
        "backpressure": test_backpressure();
        "axi_traffic": test_axi_traffic();
        default: fail($sformatf("unknown test %s", name));
      endcase
    endtask

  endclass

  initial begin
    int seed;
    int test_index;
    seed = 1;
    $timeformat(-9, 3, " ns", 10);
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("seed=%d", seed));
    test_index = 0;
    for (int i = 0; i < test_name.len(); i++)
      test_index = test_index * 7 + int'(test_name[i]);
    void'($urandom(seed + test_index));
    fabric_offset_ns = 0.05 + 0.037 * (test_index % 23);
    note($sformatf("test %s, clk_core %0.3f ns, clk_fabric offset %0.3f ns", test_name, period_ns, fabric_offset_ns));

    fork
      run_core_clock();
      run_fabric_clock();
    join_none

    read_vectors();
    check_reference();
    bench::run_test(test_name);

    core_step(20);
    note($sformatf("%0d jobs, %0d rounds, %0d ingress and %0d egress beats, %0d pass-through beats checked",
                   job_serial, rounds_started, ingress_taken, egress_beats_taken, hash_beats));
    if (ingress_queue.size() != 0 || egress_expected.size() != 0 || round_expected.size() != 0)
      fail("traffic left over at the end of the run");
    if (error_count != 0)
      $display("BENCH FAIL: %0d errors in test %s", error_count, test_name);
    else
      $display("BENCH PASS");
    $finish;
  end

endmodule
