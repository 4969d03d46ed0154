module nidd_vrf_tb;
  timeunit 1ns;
  timeprecision 1ps;

  import vrf_model_pkg::*;

  // PORTS
  logic         clk = 1'b0;
  logic         rst_n = 1'b1;
  logic         rst_axi_n = 1'b1;

  logic         in_valid = 1'b0;
  logic         in_ready;
  logic [1:0]   in_kind = '0;
  logic [3:0]   in_wave = '0;
  logic [5:0]   in_src0 = '0;
  logic [5:0]   in_src1 = '0;
  logic [5:0]   in_src2 = '0;
  logic [2:0]   in_src_valid = '0;
  logic [5:0]   in_dst = '0;
  logic [15:0]  in_lane_mask = '0;
  logic [15:0]  in_opcode = '0;
  logic [1:0]   in_segments = '0;

  logic         dsp_valid;
  logic         dsp_ready = 1'b0;
  logic [3:0]   dsp_wave;
  logic [15:0]  dsp_opcode;
  logic [15:0]  dsp_lane_mask;
  logic [1:0]   dsp_dst_bank;
  logic [6:0]   dsp_dst_row;
  logic         dsp_error;
  logic [511:0] dsp_operand0;
  logic [511:0] dsp_operand1;
  logic [511:0] dsp_operand2;

  logic         wb_valid = 1'b0;
  logic         wb_ready;
  logic [1:0]   wb_bank = '0;
  logic [6:0]   wb_row = '0;
  logic [15:0]  wb_lane_mask = '0;
  logic [511:0] wb_data = '0;

  logic         axi_aclk;
  logic         axi_awvalid = 1'b0;
  logic         axi_awready;
  logic [11:0]  axi_awaddr = '0;
  logic         axi_wvalid = 1'b0;
  logic         axi_wready;
  logic [31:0]  axi_wdata = '0;
  logic [3:0]   axi_wstrb = '0;
  logic         axi_bvalid;
  logic         axi_bready = 1'b0;
  logic [1:0]   axi_bresp;
  logic         axi_arvalid = 1'b0;
  logic         axi_arready;
  logic [11:0]  axi_araddr = '0;
  logic         axi_rvalid;
  logic         axi_rready = 1'b0;
  logic [31:0]  axi_rdata;
  logic [1:0]   axi_rresp;

  logic         test_mode = 1'b0;
  logic         scan_en = 1'b0;
  logic [62:0]  scan_in = '0;
  logic [62:0]  scan_out;

  nidd_vrf dut (.*);

  // CONSTANTS
  localparam logic [1:0] KIND_OPERATION = 2'd0;
  localparam logic [1:0] KIND_LAUNCH = 2'd1;
  localparam logic [1:0] KIND_END = 2'd2;
  localparam logic [1:0] KIND_RESERVED = 2'd3;

  localparam logic [11:0] ADDRESS_ID = 12'h000;
  localparam logic [11:0] ADDRESS_CONTROL = 12'h004;
  localparam logic [11:0] ADDRESS_STATUS = 12'h008;
  localparam logic [11:0] ADDRESS_OCCUPANCY = 12'h00C;
  localparam logic [11:0] ADDRESS_CONFLICT_SCORE = 12'h010;
  localparam logic [11:0] ADDRESS_BANK_READS = 12'h020;
  localparam logic [11:0] ADDRESS_BANK_CONFLICTS = 12'h030;
  localparam logic [11:0] ADDRESS_DISPATCHES = 12'h040;
  localparam logic [11:0] ADDRESS_STALL_CYCLES = 12'h044;
  localparam logic [11:0] ADDRESS_REFUSED_LAUNCHES = 12'h048;
  localparam logic [11:0] ADDRESS_ERRORS = 12'h04C;

  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;
  localparam logic [31:0] CONTROL_RESET = 32'h0000_0400;
  localparam logic [31:0] ID_VALUE = 32'h5646_5204;

  localparam int TRAFFIC_NONE = 0;
  localparam int TRAFFIC_WORKLOAD = 1;
  localparam int TRAFFIC_RANDOM = 2;
  localparam int TRAFFIC_CONFLICT_FREE = 3;

  localparam int READY_ALWAYS = 0;
  localparam int READY_RANDOM = 1;
  localparam int READY_NEVER = 2;
  localparam int READY_ALTERNATE = 3;

  localparam int RESET_CLK = 1;
  localparam int RESET_AXI = 2;
  localparam int RESET_BOTH = 3;
  localparam int RESET_MINIMUM = 16;  // clk cycles, 8 of axi_clk
  localparam int POWER_ON_READ_LENGTH = 20;

  // Workload wave sizes, operations and the dispatches that bound its rate
  localparam int WORKLOAD_SIZE [16] = '{3, 3, 3, 3, 2, 2, 2, 2, 1, 1, 0, 0, 0, 0, 0, 0};
  localparam int WORKLOAD_OPERATIONS = 12000;
  localparam int RATE_FIRST_DISPATCH = 1200;
  localparam int RATE_LAST_DISPATCH = 10800;

  // TYPES
  typedef struct {
    logic [1:0]  kind;
    logic [3:0]  wave;
    logic [5:0]  source0;
    logic [5:0]  source1;
    logic [5:0]  source2;
    logic [2:0]  source_valid;
    logic [5:0]  destination;
    logic [15:0] lane_mask;
    logic [15:0] opcode;
    logic [1:0]  segments;
    longint      earliest_edge;
  } intake_item_t;

  typedef struct {
    logic [1:0]   bank;
    logic [6:0]   row;
    logic [15:0]  lane_mask;
    logic [15:0]  dispatched_mask;
    logic [511:0] data;
    logic [3:0]   wave;
    logic [15:0]  opcode;
    int           reset_epoch;
  } writeback_t;

  // RUN SETTINGS
  string test_name = "workload";
  int seed = 1;
  bit power_on_read = 0;
  real period_ns = 1.0;
  real drive_delay = 0.25;
  vrf_model model;

  // BENCH STATE
  longint edge_count = 0;
  bit checks_armed = 0;
  int reset_epoch = 0;
  int clk_reset_edges = 0;
  int clk_reset_falls = 0;
  longint edges_since_release = 0;
  int both_reset_edges = 0;
  longint edges_since_both = 0;
  logic clk_domain_held = 1'b0;
  realtime last_axi_rise = 0;

  // FAILURES
  int unsigned failures = 0;
  string first_failure = "";
  int axi_failures;
  int axi_responses;

  function automatic void fail(string message);
    failures++;
    if (failures == 1) begin
      first_failure = message;
      $display("BENCH FAIL: %s (clk edge %0d)", message, edge_count);
    end else begin
      $display("ERROR: %s (clk edge %0d)", message, edge_count);
    end
    $error("%s", message);
  endfunction

  intake_item_t intake_queue [$];
  bit intake_presenting = 0;
  logic [15:0] next_opcode = '0;
  int wave_pending [16];
  longint intake_edge_of [int];
  longint dispatch_edge_of [int];
  logic [511:0] operand0_of [int];
  int forced_delay_of [int];
  logic [511:0] forced_data_of [int];
  writeback_t writeback_plan [longint];
  longint writeback_edge_of [int];
  longint end_edge_of_wave [16];

  int traffic_mode = TRAFFIC_NONE;
  int traffic_waves [$];
  int workload_operations = 0;
  int ready_mode = READY_ALWAYS;
  int ready_percent = 100;
  bit full_lane_masks = 1;
  bit partial_writebacks = 0;

  // Expected statistics
  longint expected_bank_reads [4];
  bit bank_reads_exact = 1;
  longint expected_dispatches = 0;
  longint expected_errors = 0;
  longint expected_refused = 0;
  longint stall_low = 0;
  longint stall_high = 0;
  logic [3:0] last_refused_wave = '0;
  logic [31:0] expected_control = CONTROL_RESET;
  bit conflicts_must_be_zero = 0;
  bit keep_scores = 0;

  // Run figures
  longint intake_total = 0;
  longint dispatch_total = 0;
  longint writeback_total = 0;
  longint error_dispatch_total = 0;
  int latency_min = 1000;
  int latency_max = 0;
  int latency_read_min = 1000;
  bit latency_bound_on = 0;
  bit stream_window = 0;
  longint stream_edges = 0;
  longint stream_dispatch_gaps = 0;
  longint stream_intake_gaps = 0;
  longint stall_edges_ready_high = 0;
  longint quiet_edges = 0;
  bit workload_counting = 0;
  int workload_dispatches = 0;
  longint rate_first_edge = 0;
  longint rate_last_edge = 0;
  int axi_reads = 0;
  int axi_writes = 0;
  int axi_slverr = 0;
  int resets_applied = 0;

  // RANDOM HELPERS
  function automatic logic [511:0] random_data();
    logic [511:0] data;
    for (int t = 0; t < 16; t++)
      data[32*t +: 32] = $urandom;
    return data;
  endfunction

  function automatic bit chance(int percent);
    return $urandom_range(0, 99) < percent;
  endfunction

  // CLOCK
  initial begin : clock_source
    real half;
    if (!$value$plusargs("period_ns=%f", half))
      half = 1.0;
    half = half / 2.0;
    forever begin
      #(half);
      clk = ~clk;
    end
  end

  // AXI PROTOCOL CHECKER
  vrf_axi_checker axi_checker (
    .aclk(axi_aclk), .aresetn(rst_axi_n), .enable(checks_armed), .clk_domain_held(clk_domain_held),
    .awvalid(axi_awvalid), .awready(axi_awready), .awaddr(axi_awaddr),
    .wvalid(axi_wvalid), .wready(axi_wready), .wdata(axi_wdata), .wstrb(axi_wstrb),
    .bvalid(axi_bvalid), .bready(axi_bready), .bresp(axi_bresp),
    .arvalid(axi_arvalid), .arready(axi_arready), .araddr(axi_araddr),
    .rvalid(axi_rvalid), .rready(axi_rready), .rdata(axi_rdata), .rresp(axi_rresp),
    .failures(axi_failures),
    .responses(axi_responses)
  );

  // CLK-DOMAIN MONITOR
  // Handshakes are taken at the clk edge and the drivers move a quarter period later, so the
  // bench never races the design.

  bit intake_fire = 0;
  bit dispatch_fire = 0;
  bit writeback_fire = 0;
  bit dispatch_held = 0;
  logic [3:0]   held_wave;
  logic [15:0]  held_opcode;
  logic [15:0]  held_lane_mask;
  logic [8:0]   held_destination;
  logic         held_error;
  logic [511:0] held_operand0;
  logic [511:0] held_operand1;
  logic [511:0] held_operand2;
  longint no_progress_edges = 0;
  longint intake_wait_edges = 0;

  always @(negedge rst_n) begin
    clk_reset_edges = 0;
    clk_reset_falls++;
    reset_epoch++;
  end

  always @(posedge rst_n)
    edges_since_release = 0;

  always @(posedge clk) begin
    edge_count++;
    intake_fire = in_valid && in_ready;
    dispatch_fire = dsp_valid && dsp_ready;
    writeback_fire = wb_valid && wb_ready;

    check_resets();
    check_divider_on_clk();
    check_dispatch_hold();

    model.tick();
    if (intake_fire)
      take_intake();
    if (dispatch_fire)
      take_dispatch();
    take_writeback();
    count_stalls();
    check_progress();

    if (!rst_n && clk_reset_edges == 4)
      clear_clk_domain();
    clk_domain_held = (!rst_n && clk_reset_edges >= 5) || (rst_n && edges_since_release <= 5);
  end

  // Reset edges
  task automatic check_resets();
    if (!rst_n) begin
      clk_reset_edges++;
      if (clk_reset_edges >= 4 && in_ready)
        fail($sformatf("in_ready high at edge %0d of a clk-domain reset", clk_reset_edges));
      if (clk_reset_edges >= 4 && wb_ready)
        fail($sformatf("wb_ready high at edge %0d of a clk-domain reset", clk_reset_edges));
      if (clk_reset_edges >= 5 && dsp_valid && checks_armed)
        fail($sformatf("dsp_valid high at edge %0d of a clk-domain reset", clk_reset_edges));
      if (wb_valid)
        fail("write-back sent after a clk-domain reset began");
    end else begin
      edges_since_release++;
      if (checks_armed && edges_since_release <= 5 && (in_ready || wb_ready))
        fail($sformatf("ready high at edge %0d after a clk-domain reset", edges_since_release));
      if (checks_armed && edges_since_release >= 6 && !wb_ready)
        fail("wb_ready low outside a clk-domain reset");
    end

    if (!rst_n && !rst_axi_n) begin
      both_reset_edges++;
      edges_since_both = 0;
    end else begin
      both_reset_edges = 0;
      edges_since_both++;
    end
  endtask

  // axi_aclk rises in the same time step as clk, in either order with this process, so these
  // checks compare times and leave a margin of one edge.
  task automatic check_divider_on_clk();
    if (checks_armed && edges_since_both > 10 && $realtime - last_axi_rise > 2.5 * period_ns)
      fail("axi_aclk missed a rising edge");
    if (both_reset_edges >= 13 && axi_aclk)
      fail("axi_aclk high in a reset of both domains");
  endtask

  always @(posedge axi_aclk) begin
    if (both_reset_edges >= 13)
      fail("axi_aclk rose in a reset of both domains");
    if (checks_armed && edges_since_both > 10 && last_axi_rise > 0
        && ($realtime - last_axi_rise > 2.01 * period_ns || $realtime - last_axi_rise < 1.99 * period_ns))
      fail($sformatf("axi_aclk rose %.3f ns after its previous rise", $realtime - last_axi_rise));
    if (clk !== 1'b1)
      fail("axi_aclk rose away from a rising clk edge");
    last_axi_rise = $realtime;
  end

  // Dispatch offer held
  task automatic check_dispatch_hold();
    if (dispatch_held && rst_n && checks_armed) begin
      if (!dsp_valid)
        fail("dsp_valid fell before its handshake");
      else if (dsp_wave != held_wave || dsp_opcode != held_opcode || dsp_lane_mask != held_lane_mask
               || {dsp_dst_bank, dsp_dst_row} != held_destination || dsp_error != held_error
               || dsp_operand0 != held_operand0 || dsp_operand1 != held_operand1 || dsp_operand2 != held_operand2)
        fail("dispatch payload changed before its handshake");
    end
    dispatch_held = dsp_valid && !dsp_ready && rst_n;
    held_wave = dsp_wave;
    held_opcode = dsp_opcode;
    held_lane_mask = dsp_lane_mask;
    held_destination = {dsp_dst_bank, dsp_dst_row};
    held_error = dsp_error;
    held_operand0 = dsp_operand0;
    held_operand1 = dsp_operand1;
    held_operand2 = dsp_operand2;
  endtask

  // INTAKE HANDSHAKE
  task automatic take_intake();
    intake_total++;
    if (intake_presenting && intake_queue.size() > 0)
      void'(intake_queue.pop_front());
    intake_presenting = 0;
    intake_wait_edges = 0;

    case (in_kind)
      KIND_LAUNCH: begin
        if (!model.launch(in_wave, in_segments)) begin
          expected_refused++;
          last_refused_wave = in_wave;
        end
      end
      KIND_END: begin
        if (wave_pending[in_wave] != 0)
          fail($sformatf("end of wave %0d sent with %0d write-backs outstanding", in_wave, wave_pending[in_wave]));
        if (!model.end_wave(in_wave))
          expected_errors++;
        end_edge_of_wave[in_wave] = edge_count;
      end
      KIND_OPERATION: begin
        void'(model.operation(in_wave, in_src0, in_src1, in_src2, in_src_valid, in_dst, in_lane_mask, in_opcode));
        wave_pending[in_wave]++;
        intake_edge_of[int'(in_opcode)] = edge_count;
      end
      default: expected_errors++;
    endcase
  endtask

  // DISPATCH HANDSHAKE
  task automatic take_dispatch();
    string message;
    vrf_expected_t expected;
    int latency;

    if (!checks_armed)
      return;
    dispatch_total++;
    expected_dispatches++;
    no_progress_edges = 0;
    if (dsp_error) begin
      expected_errors++;
      error_dispatch_total++;
    end
    if (workload_counting) begin
      workload_dispatches++;
      if (workload_dispatches == RATE_FIRST_DISPATCH)
        rate_first_edge = edge_count;
      if (workload_dispatches == RATE_LAST_DISPATCH)
        rate_last_edge = edge_count;
    end

    message = model.check_dispatch(dsp_wave, dsp_opcode, dsp_lane_mask, dsp_dst_bank, dsp_dst_row, dsp_error,
                                   dsp_operand0, dsp_operand1, dsp_operand2);
    if (message != "")
      fail($sformatf("dispatch: %s", message));
    expected = model.last_expected;
    if (expected.opcode != dsp_opcode || expected.wave != dsp_wave)
      return;
    count_reads(expected);

    // Latency
    if (intake_edge_of.exists(int'(dsp_opcode))) begin
      latency = int'(edge_count - intake_edge_of[int'(dsp_opcode)]);
      if (expected.zero != 3'b111 && latency < latency_read_min)
        latency_read_min = latency;
      if (latency < latency_min)
        latency_min = latency;
      if (latency > latency_max)
        latency_max = latency;
      if (latency_bound_on && latency > 9)
        fail($sformatf("conflict-free operation 0x%04h dispatched %0d cycles after intake, more than 9", dsp_opcode,
                       latency));
    end
    dispatch_edge_of[int'(dsp_opcode)] = edge_count;
    operand0_of[int'(dsp_opcode)] = dsp_operand0;

    if (rst_n)
      plan_writeback();
  endtask

  // Reads granted
  task automatic count_reads(vrf_expected_t expected);
    bit [8:0] seen [$];
    if (model.alternatives() != 1 || expected.epoch != model.epoch[expected.wave]) begin
      for (int k = 0; k < 3; k++)
        if (!expected.zero[k])
          bank_reads_exact = 0;
      return;
    end
    for (int k = 0; k < 3; k++) begin
      bit [8:0] address;
      bit repeated = 0;
      if (expected.zero[k])
        continue;
      address = model.location(model.placements[0], expected.wave, expected.size, expected.source[k]);
      foreach (seen[i])
        if (seen[i] == address)
          repeated = 1;
      if (!repeated) begin
        seen.push_back(address);
        expected_bank_reads[address[8:7]]++;
      end
    end
  endtask

  // SIMD RESPONSE
  task automatic plan_writeback();
    writeback_t entry;
    longint free_edges [$];
    longint chosen;
    int key = int'(dsp_opcode);

    entry.bank = dsp_dst_bank;
    entry.row = dsp_dst_row;
    entry.dispatched_mask = dsp_lane_mask;
    entry.lane_mask = dsp_lane_mask;
    if (partial_writebacks && chance(30))
      entry.lane_mask = dsp_lane_mask & 16'($urandom);
    // A function call in an arm of ?: returns zero in this simulator, so this stays an if.
    if (forced_data_of.exists(key))
      entry.data = forced_data_of[key];
    else
      entry.data = random_data();
    entry.wave = dsp_wave;
    entry.opcode = dsp_opcode;
    entry.reset_epoch = reset_epoch;

    if (forced_delay_of.exists(key)) begin
      chosen = edge_count + forced_delay_of[key];
      while (writeback_plan.exists(chosen))
        chosen++;
    end else begin
      for (longint e = edge_count + 8; e <= edge_count + 20; e++)
        if (!writeback_plan.exists(e))
          free_edges.push_back(e);
      if (free_edges.size() == 0) begin
        fail("no free write-back slot");
        return;
      end
      chosen = free_edges[$urandom_range(0, free_edges.size() - 1)];
    end
    writeback_plan[chosen] = entry;
  endtask

  task automatic take_writeback();
    writeback_t entry;
    if (!wb_valid)
      return;
    if (!writeback_plan.exists(edge_count)) begin
      fail("write-back without a plan entry");
      return;
    end
    entry = writeback_plan[edge_count];
    writeback_plan.delete(edge_count);
    if (!wb_ready) begin
      fail("write-back refused outside a clk-domain reset");
      wave_pending[entry.wave]--;
      return;
    end
    if ((wb_lane_mask & ~entry.dispatched_mask) != '0)
      fail("write-back lane mask outside the dispatched lane mask");
    if (entry.reset_epoch != reset_epoch)
      fail("write-back of an operation dispatched before a clk-domain reset");
    model.write_back(wb_bank, wb_row, wb_lane_mask, wb_data);
    wave_pending[entry.wave]--;
    writeback_edge_of[int'(entry.opcode)] = edge_count;
    writeback_total++;
  endtask

  // STATISTICS AND WATCHDOGS
  task automatic count_stalls();
    if (in_valid && !in_ready) begin
      stall_high++;
      if (rst_n && edges_since_release > 12)
        stall_low++;
    end
    if (stream_window) begin
      stream_edges++;
      if (!dispatch_fire)
        stream_dispatch_gaps++;
      if (!intake_fire)
        stream_intake_gaps++;
    end
  endtask

  task automatic check_progress();
    if (!rst_n || !checks_armed) begin
      no_progress_edges = 0;
      intake_wait_edges = 0;
      return;
    end
    if (dsp_ready && model.outstanding_count() > 0 && !dispatch_fire)
      no_progress_edges++;
    else if (dispatch_fire || model.outstanding_count() == 0)
      no_progress_edges = 0;
    if (no_progress_edges == 2000)
      fail($sformatf("no dispatch for 2000 cycles with %0d operations outstanding", model.outstanding_count()));
    if (in_valid && !in_ready)
      intake_wait_edges++;
    if (intake_wait_edges == 2000)
      fail("in_ready low for 2000 cycles");
  endtask

  // Clk-domain reset, fourth edge
  task automatic clear_clk_domain();
    intake_item_t head;
    bit keep_head = intake_presenting && intake_queue.size() > 0;
    if (keep_head)
      head = intake_queue[0];
    intake_queue.delete();
    if (keep_head)
      intake_queue.push_back(head);
    model.reset();
    writeback_plan.delete();
    intake_edge_of.delete();
    for (int w = 0; w < 16; w++)
      wave_pending[w] = 0;
    clear_expected_statistics();
    expected_control = CONTROL_RESET;
    last_refused_wave = '0;
    stall_low = 0;
    stall_high = 0;
    if (!checks_armed)
      $display("power-on reset applied at clk edge %0d", edge_count);
    checks_armed = 1;
  endtask

  function automatic void clear_expected_statistics();
    for (int b = 0; b < 4; b++)
      expected_bank_reads[b] = 0;
    bank_reads_exact = 1;
    expected_dispatches = 0;
    expected_errors = 0;
    expected_refused = 0;
    stall_low = 0;
    stall_high = 0;
    conflicts_must_be_zero = 0;
  endfunction

  // CLK-DOMAIN DRIVERS

  task automatic clk_cycle();
    @(posedge clk);
    #(drive_delay);
  endtask

  task automatic clk_cycles(int count);
    repeat (count)
      clk_cycle();
  endtask

  // Intake offer
  initial begin : intake_driver
    forever begin
      clk_cycle();
      if (!intake_presenting && intake_queue.size() > 0) begin
        automatic intake_item_t item = intake_queue[0];
        automatic bit allowed = item.earliest_edge <= edge_count + 1;
        if (item.kind == KIND_END && wave_pending[item.wave] != 0)
          allowed = 0;
        if (allowed) begin
          in_kind = item.kind;
          in_wave = item.wave;
          in_src0 = item.source0;
          in_src1 = item.source1;
          in_src2 = item.source2;
          in_src_valid = item.source_valid;
          in_dst = item.destination;
          in_lane_mask = item.lane_mask;
          in_opcode = item.opcode;
          in_segments = item.segments;
          in_valid = 1'b1;
          intake_presenting = 1;
        end
      end
      if (!intake_presenting) begin
        in_valid = 1'b0;
        in_kind = 2'($urandom);
        in_src0 = 6'($urandom);
        in_opcode = 16'($urandom);
      end
    end
  end

  // Write-back offer
  initial begin : writeback_driver
    forever begin
      clk_cycle();
      if (rst_n && writeback_plan.exists(edge_count + 1)) begin
        automatic writeback_t entry = writeback_plan[edge_count + 1];
        wb_bank = entry.bank;
        wb_row = entry.row;
        wb_lane_mask = entry.lane_mask;
        wb_data = entry.data;
        wb_valid = 1'b1;
      end else begin
        wb_valid = 1'b0;
        wb_bank = 2'($urandom);
        wb_row = 7'($urandom);
        wb_lane_mask = 16'($urandom);
      end
    end
  end

  // Dispatch ready
  initial begin : ready_driver
    bit alternate;
    alternate = 0;
    forever begin
      clk_cycle();
      alternate = !alternate;
      if (!checks_armed)
        dsp_ready = 1'b0;
      else
        case (ready_mode)
          READY_ALWAYS: dsp_ready = 1'b1;
          READY_RANDOM: dsp_ready = chance(ready_percent);
          READY_NEVER: dsp_ready = 1'b0;
          default: dsp_ready = alternate;
        endcase
    end
  end

  // Traffic source
  initial begin : traffic_source
    forever begin
      clk_cycle();
      if (traffic_mode != TRAFFIC_NONE && rst_n && traffic_waves.size() > 0)
        while (intake_queue.size() < 3
               && !(traffic_mode == TRAFFIC_WORKLOAD && workload_operations == WORKLOAD_OPERATIONS))
          intake_queue.push_back(traffic_item());
    end
  end

  // ITEMS
  function automatic logic [15:0] new_opcode();
    next_opcode++;
    return next_opcode;
  endfunction

  function automatic intake_item_t operation_item(int wave, int source0, int source1, int source2, logic [2:0] valid,
                                                  int destination, logic [15:0] lane_mask);
    intake_item_t item;
    item.kind = KIND_OPERATION;
    item.wave = 4'(wave);
    item.source0 = 6'(source0);
    item.source1 = 6'(source1);
    item.source2 = 6'(source2);
    item.source_valid = valid;
    item.destination = 6'(destination);
    item.lane_mask = lane_mask;
    item.opcode = new_opcode();
    item.segments = 2'($urandom);
    item.earliest_edge = 0;
    return item;
  endfunction

  function automatic intake_item_t control_item(logic [1:0] kind, int wave, int segments_log2);
    intake_item_t item;
    item = operation_item(wave, $urandom_range(0, 63), $urandom_range(0, 63), $urandom_range(0, 63), 3'($urandom),
                          $urandom_range(0, 63), 16'($urandom));
    item.kind = kind;
    item.segments = 2'(segments_log2);
    return item;
  endfunction

  function automatic int registers_of(int wave);
    return 8 << model.size[wave];
  endfunction

  function automatic logic [15:0] lane_mask_choice();
    if (full_lane_masks || chance(50))
      return 16'hFFFF;
    return 16'($urandom_range(1, 65535));
  endfunction

  // Bank of a register
  function automatic int bank_of(int wave, int register_number);
    bit [3:0] banks = model.allowed_banks(4'(wave), register_number % (1 << model.size[wave]));
    for (int b = 0; b < 4; b++)
      if (banks == 4'(1 << b))
        return b;
    return -1;
  endfunction

  // Conflict-free operation
  function automatic intake_item_t conflict_free_item(int wave);
    int source [3];
    logic [2:0] valid;
    bit [3:0] used = '0;
    int registers = registers_of(wave);
    valid = chance(80) ? 3'b111 : 3'($urandom_range(0, 7));
    for (int k = 0; k < 3; k++) begin
      source[k] = $urandom_range(0, 63);
      if (!valid[k])
        continue;
      if (k > 0 && valid[0] && chance(15)) begin
        source[k] = source[0];
        continue;
      end
      valid[k] = 0;
      for (int attempt = 0; attempt < 40; attempt++) begin
        int candidate = $urandom_range(0, registers - 1);
        int bank = bank_of(wave, candidate);
        if (bank >= 0 && !used[bank]) begin
          used[bank] = 1;
          source[k] = candidate;
          valid[k] = 1;
          break;
        end
      end
    end
    return operation_item(wave, source[0], source[1], source[2], valid, $urandom_range(0, registers - 1),
                          lane_mask_choice());
  endfunction

  function automatic intake_item_t traffic_item();
    int wave;
    int registers;
    case (traffic_mode)
      TRAFFIC_WORKLOAD: begin
        wave = traffic_waves[workload_operations % traffic_waves.size()];
        workload_operations++;
        registers = registers_of(wave);
        return operation_item(wave, $urandom_range(0, registers - 1), $urandom_range(0, registers - 1),
                              $urandom_range(0, registers - 1), 3'b111, $urandom_range(0, registers - 1),
                              lane_mask_choice());
      end
      TRAFFIC_CONFLICT_FREE: begin
        wave = traffic_waves[$urandom_range(0, traffic_waves.size() - 1)];
        return conflict_free_item(wave);
      end
      default: begin
        wave = traffic_waves[$urandom_range(0, traffic_waves.size() - 1)];
        registers = registers_of(wave);
        return operation_item(wave, $urandom_range(0, registers - 1), $urandom_range(0, registers - 1),
                              $urandom_range(0, registers - 1), chance(70) ? 3'b111 : 3'($urandom),
                              $urandom_range(0, registers - 1), lane_mask_choice());
      end
    endcase
  endfunction

  // AXI MASTER

  int axi_reset_count = 0;
  bit axi_edge_in_reset = 1;
  bit aw_fire = 0;
  bit w_fire = 0;
  bit b_fire = 0;
  bit ar_fire = 0;
  bit r_fire = 0;
  logic [1:0] sampled_bresp;
  logic [1:0] sampled_rresp;
  logic [31:0] sampled_rdata;
  int clk_falls_at_request = 0;
  longint axi_edge_count = 0;

  always @(posedge axi_aclk) begin
    axi_edge_count++;
    axi_edge_in_reset = !rst_axi_n;
    aw_fire = axi_awvalid && axi_awready;
    w_fire = axi_wvalid && axi_wready;
    b_fire = axi_bvalid && axi_bready;
    ar_fire = axi_arvalid && axi_arready;
    r_fire = axi_rvalid && axi_rready;
    sampled_bresp = axi_bresp;
    sampled_rresp = axi_rresp;
    sampled_rdata = axi_rdata;
  end

  task automatic axi_cycle();
    @(posedge axi_aclk);
    #(drive_delay);
  endtask

  // Request start after reset
  task automatic axi_wait_start();
    while (!rst_axi_n || axi_edge_in_reset)
      axi_cycle();
  endtask

  task automatic read_transfer(input logic [11:0] address, output logic [31:0] data, output logic [1:0] response,
                               output bit aborted, output int clk_resets_met);
    int start_count;
    int delay = $urandom_range(0, 3);
    aborted = 0;
    data = '0;
    response = OKAY;
    clk_resets_met = 0;
    axi_wait_start();
    start_count = axi_reset_count;
    axi_araddr = address;
    axi_arvalid = 1'b1;
    axi_rready = chance(30);
    clk_falls_at_request = clk_reset_falls;
    while (1) begin
      axi_cycle();
      if (axi_reset_count != start_count) begin
        aborted = 1;
        return;
      end
      if (ar_fire)
        break;
    end
    clk_resets_met = clk_reset_falls - clk_falls_at_request;
    clk_falls_at_request = clk_reset_falls;
    axi_arvalid = 1'b0;
    axi_araddr = 12'($urandom);
    while (1) begin
      if (r_fire)
        break;
      if (axi_rvalid && !axi_rready) begin
        if (delay == 0)
          axi_rready = 1'b1;
        else
          delay--;
      end
      axi_cycle();
      if (axi_reset_count != start_count) begin
        aborted = 1;
        return;
      end
    end
    clk_resets_met += clk_reset_falls - clk_falls_at_request;
    if (!rst_n)
      clk_resets_met++;
    data = sampled_rdata;
    response = sampled_rresp;
    axi_rready = 1'b0;
    axi_reads++;
    if (response == SLVERR)
      axi_slverr++;
  endtask

  // Order 0 sends AW and W together, 1 AW first, 2 W first
  task automatic write_transfer(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe,
                                input int order, output logic [1:0] response, output bit aborted,
                                output int clk_resets_met);
    int start_count;
    int gap = $urandom_range(0, 3);
    int delay = $urandom_range(0, 3);
    bit address_done = 0;
    bit data_done = 0;
    aborted = 0;
    response = OKAY;
    clk_resets_met = 0;
    axi_wait_start();
    start_count = axi_reset_count;
    clk_falls_at_request = clk_reset_falls;
    if (order != 2) begin
      axi_awaddr = address;
      axi_awvalid = 1'b1;
    end
    if (order != 1) begin
      axi_wdata = data;
      axi_wstrb = strobe;
      axi_wvalid = 1'b1;
    end
    axi_bready = chance(30);
    while (1) begin
      axi_cycle();
      if (axi_reset_count != start_count) begin
        aborted = 1;
        return;
      end
      if (aw_fire) begin
        address_done = 1;
        axi_awvalid = 1'b0;
        axi_awaddr = 12'($urandom);
      end
      if (w_fire) begin
        data_done = 1;
        axi_wvalid = 1'b0;
        axi_wdata = $urandom;
        axi_wstrb = 4'($urandom);
      end
      if (b_fire)
        break;
      if (order == 1 && address_done && !data_done && !axi_wvalid) begin
        if (gap == 0) begin
          axi_wdata = data;
          axi_wstrb = strobe;
          axi_wvalid = 1'b1;
        end else
          gap--;
      end
      if (order == 2 && data_done && !address_done && !axi_awvalid) begin
        if (gap == 0) begin
          axi_awaddr = address;
          axi_awvalid = 1'b1;
        end else
          gap--;
      end
      if (axi_bvalid && !axi_bready) begin
        if (delay == 0)
          axi_bready = 1'b1;
        else
          delay--;
      end
    end
    clk_resets_met = clk_reset_falls - clk_falls_at_request;
    if (!rst_n)
      clk_resets_met++;
    response = sampled_bresp;
    axi_bready = 1'b0;
    axi_writes++;
    if (response == SLVERR)
      axi_slverr++;
  endtask

  // The simulator builds a copy of a timed task for every caller, so one process runs every transfer.
  bit request_pending = 0;
  bit request_write = 0;
  logic [11:0] request_address = '0;
  logic [31:0] request_data = '0;
  logic [3:0] request_strobe = '0;
  int request_order = 0;
  logic [31:0] result_data = '0;
  logic [1:0] result_response = '0;
  bit result_aborted = 0;
  int result_resets = 0;

  initial begin : axi_master
    forever begin
      wait (request_pending);
      if (request_write)
        write_transfer(request_address, request_data, request_strobe, request_order, result_response,
                       result_aborted, result_resets);
      else
        read_transfer(request_address, result_data, result_response, result_aborted, result_resets);
      request_pending = 0;
    end
  end

  task automatic axi_read(input logic [11:0] address, output logic [31:0] data, output logic [1:0] response,
                          output bit aborted, output int clk_resets_met);
    wait (!request_pending);
    request_write = 0;
    request_address = address;
    request_pending = 1;
    wait (!request_pending);
    data = result_data;
    response = result_response;
    aborted = result_aborted;
    clk_resets_met = result_resets;
  endtask

  task automatic axi_write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe,
                           input int order, output logic [1:0] response, output bit aborted,
                           output int clk_resets_met);
    wait (!request_pending);
    request_write = 1;
    request_address = address;
    request_data = data;
    request_strobe = strobe;
    request_order = order;
    request_pending = 1;
    wait (!request_pending);
    response = result_response;
    aborted = result_aborted;
    clk_resets_met = result_resets;
  endtask

  // REGISTER ACCESS
  task automatic read_register(input logic [11:0] address, output logic [31:0] value);
    logic [1:0] response;
    bit aborted;
    int met;
    axi_read(address, value, response, aborted, met);
    if (aborted)
      fail($sformatf("read of 0x%03h aborted", address));
    else if (response != OKAY)
      fail($sformatf("read of 0x%03h answered %0d", address, response));
  endtask

  task automatic write_register(input logic [11:0] address, input logic [31:0] value, input logic [3:0] strobe,
                                input logic [1:0] expected_response);
    logic [1:0] response;
    bit aborted;
    int met;
    axi_write(address, value, strobe, $urandom_range(0, 2), response, aborted, met);
    if (aborted)
      fail($sformatf("write of 0x%03h aborted", address));
    else if (response != expected_response)
      fail($sformatf("write of 0x%03h answered %0d, expected %0d", address, response, expected_response));
  endtask

  task automatic expect_register(input logic [11:0] address, input logic [31:0] expected, input string name);
    logic [31:0] value;
    read_register(address, value);
    if (value !== expected)
      fail($sformatf("%s reads 0x%08h, expected 0x%08h", name, value, expected));
  endtask

  // CONTROL write
  task automatic write_control(input logic [31:0] value, input logic [3:0] strobe);
    logic [31:0] merged = expected_control;
    write_register(ADDRESS_CONTROL, value, strobe, OKAY);
    if (strobe[1])
      merged[11:8] = value[11:8];
    expected_control = merged;
    if (strobe[1])
      model.set_decay_shift(int'(value[11:8]));
    if (strobe[0] && value[0])
      statistics_cleared();
  endtask

  // STAT_CLEAR
  function automatic void statistics_cleared();
    clear_expected_statistics();
    model.clear_scores();
  endfunction

  task automatic clear_statistics();
    if (!quiet())
      fail("statistics cleared with traffic in flight");
    write_control(expected_control | 32'h1, 4'b0001);
  endtask

  function automatic logic [31:0] expected_status();
    logic [31:0] status = '0;
    status[15:0] = model.active;
    status[22:16] = 7'(model.free_segments());
    status[27:24] = last_refused_wave;
    return status;
  endfunction

  function automatic logic [31:0] expected_occupancy();
    logic [31:0] occupancy = '0;
    for (int b = 0; b < 4; b++)
      occupancy[8*b +: 5] = 5'(16 - $countones(model.placements[0].free[b]));
    return occupancy;
  endfunction

  function automatic int occupancy_field(logic [31:0] value, int bank);
    return int'(value[8*bank +: 5]);
  endfunction

  // Register check with the pipeline empty
  task automatic check_registers_body(string when);
    logic [31:0] value;
    read_register(ADDRESS_ID, value);
    if (value[31:8] != 24'h564652 || value[7:0] < 3 || value[7:0] > 6)
      fail($sformatf("%s: ID reads 0x%08h", when, value));
    expect_register(ADDRESS_CONTROL, expected_control, {when, ": CONTROL"});
    expect_register(ADDRESS_STATUS, expected_status(), {when, ": STATUS"});
    if (model.alternatives() == 1)
      expect_register(ADDRESS_OCCUPANCY, expected_occupancy(), {when, ": OCCUPANCY"});
    for (int b = 0; b < 4; b++) begin
      logic [31:0] reads;
      read_register(ADDRESS_BANK_CONFLICTS + 12'(4 * b), value);
      if (conflicts_must_be_zero && value != 0)
        fail($sformatf("%s: BANK_CONFLICTS%0d reads %0d on conflict-free traffic", when, b, value));
      read_register(ADDRESS_BANK_READS + 12'(4 * b), reads);
      if (bank_reads_exact && reads != 32'(expected_bank_reads[b]))
        fail($sformatf("%s: BANK_READS%0d reads %0d, expected %0d", when, b, reads, expected_bank_reads[b]));
      // A bank grants a read in every cycle with a request pending, so every conflict cycle is also a read.
      if (value > reads)
        fail($sformatf("%s: BANK_CONFLICTS%0d reads %0d, above its %0d reads", when, b, value, reads));
    end
    expect_register(ADDRESS_DISPATCHES, 32'(expected_dispatches), {when, ": DISPATCHES"});
    read_register(ADDRESS_STALL_CYCLES, value);
    if (value < 32'(stall_low) || value > 32'(stall_high))
      fail($sformatf("%s: STALL_CYCLES reads %0d, expected %0d to %0d", when, value, stall_low, stall_high));
    expect_register(ADDRESS_REFUSED_LAUNCHES, 32'(expected_refused), {when, ": REFUSED_LAUNCHES"});
    expect_register(ADDRESS_ERRORS, 32'(expected_errors), {when, ": ERRORS"});
    $display("%s: registers match (dispatches %0d, errors %0d, refused %0d, stalls %0d)", when, expected_dispatches,
             expected_errors, expected_refused, value);
  endtask

  // Counter read in traffic
  task automatic check_dispatches_in_traffic();
    logic [31:0] value;
    longint low = expected_dispatches;
    longint high;
    read_register(ADDRESS_DISPATCHES, value);
    high = expected_dispatches + 4;
    if (value < 32'(low) || value > 32'(high))
      fail($sformatf("DISPATCHES reads %0d in traffic, expected %0d to %0d", value, low, high));
  endtask

  // SEQUENCES

  function automatic bit quiet();
    return intake_queue.size() == 0 && !intake_presenting && model.outstanding_count() == 0
           && writeback_plan.size() == 0 && !dsp_valid && !wb_valid;
  endfunction

  task automatic wait_quiet_body(string when);
    int waited = 0;
    traffic_mode = TRAFFIC_NONE;
    while (!quiet()) begin
      clk_cycle();
      waited++;
      if (waited == 5000) begin
        fail($sformatf("%s: pipeline not empty after 5000 cycles (%0d operations outstanding)", when,
                       model.outstanding_count()));
        finish_run();
      end
    end
    // Launches and ends still in control
    clk_cycles(24);
  endtask

  task automatic wait_intake_empty();
    int waited = 0;
    while (intake_queue.size() > 0 || intake_presenting) begin
      clk_cycle();
      waited++;
      if (waited == 5000) begin
        fail("intake queue not drained after 5000 cycles");
        finish_run();
      end
    end
  endtask

  task automatic push(intake_item_t item);
    intake_queue.push_back(item);
  endtask

  task automatic launch(int wave, int segments_log2);
    push(control_item(KIND_LAUNCH, wave, segments_log2));
  endtask

  task automatic end_wave(int wave);
    push(control_item(KIND_END, wave, 0));
  endtask

  // Conflict scores decide ties in placement, so they are cleared before a launch that follows reads.
  task automatic launch_waves_body(int sizes [16], bit [15:0] waves);
    if (model.score_zero != '1 && !keep_scores) begin
      wait_quiet_body("launch");
      write_control(expected_control | 32'h1, 4'b0001);
    end
    for (int w = 0; w < 16; w++)
      if (waves[w])
        launch(w, sizes[w]);
    wait_intake_empty();
    clk_cycles(80);
  endtask

  // Register fill
  task automatic fill_registers_body(bit [15:0] waves);
    for (int w = 0; w < 16; w++)
      if (waves[w] && model.active[w])
        for (int r = 0; r < registers_of(w); r++)
          push(operation_item(w, 0, 0, 0, 3'b000, r, 16'hFFFF));
    wait_intake_empty();
  endtask

  function automatic void use_waves(bit [15:0] waves);
    traffic_waves.delete();
    for (int w = 0; w < 16; w++)
      if (waves[w])
        traffic_waves.push_back(w);
  endfunction

  task automatic run_traffic(int mode, int cycles);
    traffic_mode = mode;
    clk_cycles(cycles);
    traffic_mode = TRAFFIC_NONE;
  endtask

  // RESETS
  // A reset starts and ends at a random phase away from the clk edges. The SIMD drops its pending
  // write-backs at once and the AXI master its requests.
  function automatic void assert_reset(int which);
    if (which != RESET_AXI) begin
      rst_n = 1'b0;
      wb_valid = 1'b0;
      writeback_plan.delete();
    end
    if (which != RESET_CLK) begin
      rst_axi_n = 1'b0;
      axi_reset_count++;
      axi_awvalid = 1'b0;
      axi_wvalid = 1'b0;
      axi_arvalid = 1'b0;
      axi_bready = 1'b0;
      axi_rready = 1'b0;
    end
  endfunction

  function automatic void release_reset(int which);
    if (which != RESET_AXI)
      rst_n = 1'b1;
    if (which != RESET_CLK)
      rst_axi_n = 1'b1;
  endfunction

  task automatic apply_reset(int which, int clk_cycles_long);
    real phase = 0.15 + 0.5 * real'($urandom_range(0, 1000)) / 1000.0;
    #(phase * period_ns);
    assert_reset(which);
    resets_applied++;
    #(real'(clk_cycles_long) * period_ns);
    release_reset(which);
    @(posedge clk);
    #(drive_delay);
  endtask

  // Overlapping resets
  // The second domain's reset follows the first by lag cycles. Each lasts the minimum
  // length, unless the first holds on until after the second ends.
  task automatic apply_overlapping_reset(int first, bit first_ends_first, int lag);
    int second = first == RESET_CLK ? RESET_AXI : RESET_CLK;
    int hold_on = $urandom_range(1, 6);
    real phase = 0.15 + 0.5 * real'($urandom_range(0, 1000)) / 1000.0;
    #(phase * period_ns);
    assert_reset(first);
    #(real'(lag) * period_ns);
    assert_reset(second);
    resets_applied++;
    if (first_ends_first) begin
      #(real'(RESET_MINIMUM - lag) * period_ns);
      release_reset(first);
      #(real'(lag) * period_ns);
      release_reset(second);
    end else begin
      #(real'(RESET_MINIMUM) * period_ns);
      release_reset(second);
      #(real'(hold_on) * period_ns);
      release_reset(first);
    end
    @(posedge clk);
    #(drive_delay);
  endtask

  // The power-on reset lasts the minimum length too, so that every run starts from it.
  // With +power_on_read it lasts 20 cycles and ID is read from the first axi_aclk edge after it.
  task automatic power_on_reset();
    #(0.3 * period_ns);
    rst_n = 1'b0;
    rst_axi_n = 1'b0;
    #(real'(power_on_read ? POWER_ON_READ_LENGTH : RESET_MINIMUM) * period_ns);
    rst_n = 1'b1;
    rst_axi_n = 1'b1;
    if (power_on_read)
      read_id_at_release();
    @(posedge clk);
    #(drive_delay);
    clk_cycles(12);
  endtask

  // ID read at the release
  task automatic read_id_at_release();
    longint release_edge;
    longint taken_edge;
    int waited = 0;
    axi_wait_start();
    release_edge = axi_edge_count;
    axi_araddr = ADDRESS_ID;
    axi_arvalid = 1'b1;
    axi_rready = 1'b1;
    while (!ar_fire && waited < 64) begin
      axi_cycle();
      waited++;
    end
    axi_arvalid = 1'b0;
    if (!ar_fire) begin
      fail("ID read offered at the release of the power-on reset not accepted in 64 AXI edges");
      axi_rready = 1'b0;
      return;
    end
    taken_edge = axi_edge_count - release_edge + 1;
    while (!r_fire && waited < 64) begin
      axi_cycle();
      waited++;
    end
    axi_rready = 1'b0;
    if (!r_fire)
      fail($sformatf("ID read accepted at AXI edge %0d after the power-on reset not answered", taken_edge));
    else if (sampled_rresp != OKAY || sampled_rdata != ID_VALUE)
      fail($sformatf("ID read after the power-on reset answered %0d with 0x%08h", sampled_rresp, sampled_rdata));
    else
      $display("power-on: ID read accepted at AXI edge %0d after the release and answered 0x%08h", taken_edge,
               sampled_rdata);
  endtask

  // SERVICES
  // Sequences used from many places run in one process, so that each is built once.
  localparam int SERVICE_CHECK = 0;
  localparam int SERVICE_QUIET = 1;
  localparam int SERVICE_LAUNCH = 2;
  localparam int SERVICE_FILL = 3;
  localparam int SERVICE_OCCUPANCY = 4;

  bit service_pending = 0;
  int service_command = 0;
  string service_label = "";
  int service_sizes [16];
  bit [15:0] service_waves = '0;
  int service_occupancy [4];

  initial begin : service
    forever begin
      wait (service_pending);
      case (service_command)
        SERVICE_CHECK: check_registers_body(service_label);
        SERVICE_QUIET: wait_quiet_body(service_label);
        SERVICE_LAUNCH: launch_waves_body(service_sizes, service_waves);
        SERVICE_FILL: fill_registers_body(service_waves);
        default: expect_occupancy_body(service_occupancy[0], service_occupancy[1], service_occupancy[2],
                                       service_occupancy[3], service_label);
      endcase
      service_pending = 0;
    end
  end

  task automatic request_service(int command);
    wait (!service_pending);
    service_command = command;
    service_pending = 1;
    wait (!service_pending);
  endtask

  task automatic check_registers(string when);
    service_label = when;
    request_service(SERVICE_CHECK);
  endtask

  task automatic wait_quiet(string when);
    service_label = when;
    request_service(SERVICE_QUIET);
  endtask

  task automatic launch_waves(int sizes [16], bit [15:0] waves);
    service_sizes = sizes;
    service_waves = waves;
    request_service(SERVICE_LAUNCH);
  endtask

  task automatic fill_registers(bit [15:0] waves);
    service_waves = waves;
    request_service(SERVICE_FILL);
  endtask

  task automatic expect_occupancy(int o0, int o1, int o2, int o3, string when);
    service_occupancy = '{o0, o1, o2, o3};
    service_label = when;
    request_service(SERVICE_OCCUPANCY);
  endtask

  // RUNS

  // WORKLOAD
  task automatic run_workload();
    logic [31:0] value;
    real rate;
    launch_waves(WORKLOAD_SIZE, 16'hFFFF);
    if (model.free_segments() != 6 || model.active != 16'hFFFF)
      fail($sformatf("workload placed with %0d free segments, active 0x%04h", model.free_segments(), model.active));
    expect_register(ADDRESS_OCCUPANCY, expected_occupancy(), "workload: OCCUPANCY");
    use_waves(16'hFFFF);
    full_lane_masks = 1;
    ready_mode = READY_ALWAYS;
    workload_counting = 1;
    traffic_mode = TRAFFIC_WORKLOAD;
    while (workload_operations < WORKLOAD_OPERATIONS) begin
      check_dispatches_in_traffic();
      clk_cycles(1000);
    end
    wait_quiet("workload");
    workload_counting = 0;
    check_registers("workload");
    read_register(ADDRESS_CONFLICT_SCORE, value);

    // Rate from the first to the last tenth of the dispatches
    if (workload_dispatches != WORKLOAD_OPERATIONS) begin
      fail($sformatf("workload dispatched %0d of %0d operations", workload_dispatches, WORKLOAD_OPERATIONS));
      return;
    end
    rate = real'(RATE_LAST_DISPATCH - RATE_FIRST_DISPATCH) / real'(rate_last_edge - rate_first_edge);
    $display("workload: %0d operations, dispatches %0d to %0d in %0d cycles, latency %0d to %0d cycles, scores 0x%08h",
             workload_dispatches, RATE_FIRST_DISPATCH, RATE_LAST_DISPATCH, rate_last_edge - rate_first_edge,
             latency_min, latency_max, value);
    $display("FIGURE dispatch_rate %.3f", rate);
  endtask

  // STREAM
  task automatic run_stream();
    int sizes [16] = '{2, 2, 3, 2, 3, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0};
    launch_waves(sizes, 16'h001F);
    use_waves(16'h001F);
    full_lane_masks = 0;
    ready_mode = READY_ALWAYS;
    latency_bound_on = 1;
    conflicts_must_be_zero = 1;
    fill_registers(16'h001F);
    traffic_mode = TRAFFIC_CONFLICT_FREE;
    clk_cycles(30);
    stream_window = 1;
    clk_cycles(1500);
    stream_window = 0;
    traffic_mode = TRAFFIC_NONE;
    wait_quiet("stream");
    check_registers("stream");
    $display("stream: %0d cycles, %0d without a dispatch, %0d without an intake, latency %0d to %0d cycles (%0d with a read)",
             stream_edges, stream_dispatch_gaps, stream_intake_gaps, latency_min, latency_max, latency_read_min);
    if (stream_dispatch_gaps != 0 || stream_intake_gaps != 0)
      fail($sformatf("conflict-free stream ran below one operation a cycle (%0d dispatch gaps, %0d intake gaps)",
                     stream_dispatch_gaps, stream_intake_gaps));
  endtask

  // BACKPRESSURE
  task automatic run_backpressure();
    int sizes [16] = '{3, 2, 2, 1, 1, 0, 0, 3, 0, 0, 0, 0, 0, 0, 0, 0};
    int percents [4] = '{50, 85, 15, 95};
    launch_waves(sizes, 16'h00FF);
    use_waves(16'h00FF);
    full_lane_masks = 0;
    partial_writebacks = 1;
    fill_registers(16'h00FF);
    wait_quiet("backpressure fill");

    // Random and alternating ready
    foreach (percents[i]) begin
      ready_mode = READY_RANDOM;
      ready_percent = percents[i];
      run_traffic(TRAFFIC_RANDOM, 400);
    end
    ready_mode = READY_ALTERNATE;
    run_traffic(TRAFFIC_RANDOM, 300);

    // Long stall, then a conflict-free stream
    use_waves(16'h0081);
    ready_mode = READY_NEVER;
    traffic_mode = TRAFFIC_CONFLICT_FREE;
    clk_cycles(150);
    if (!dsp_valid || in_ready)
      fail("pipeline not backed up to the intake after 150 cycles without dsp_ready");
    ready_mode = READY_ALWAYS;
    clk_cycles(40);
    stream_window = 1;
    clk_cycles(200);
    stream_window = 0;
    traffic_mode = TRAFFIC_NONE;
    ready_mode = READY_RANDOM;
    ready_percent = 60;
    wait_quiet("backpressure");
    ready_mode = READY_ALWAYS;
    conflicts_must_be_zero = 0;
    check_registers("backpressure");
    $display("backpressure: %0d dispatches, after the stall %0d of %0d cycles without a dispatch", dispatch_total,
             stream_dispatch_gaps, stream_edges);
    if (stream_dispatch_gaps != 0)
      fail($sformatf("after a stall the conflict-free stream left %0d cycles without a dispatch", stream_dispatch_gaps));
  endtask

  // UNBALANCED
  task automatic expect_occupancy_body(int o0, int o1, int o2, int o3, string when);
    logic [31:0] value;
    read_register(ADDRESS_OCCUPANCY, value);
    if (occupancy_field(value, 0) != o0 || occupancy_field(value, 1) != o1 || occupancy_field(value, 2) != o2
        || occupancy_field(value, 3) != o3)
      fail($sformatf("%s: OCCUPANCY 0x%08h, expected %0d %0d %0d %0d", when, value, o0, o1, o2, o3));
    if (model.alternatives() == 1 && value != expected_occupancy())
      fail($sformatf("%s: OCCUPANCY 0x%08h, model 0x%08h", when, value, expected_occupancy()));
  endtask

  // Segments of a wave per bank
  task automatic expect_spread(int wave, int per_bank, string when);
    int count [4] = '{0, 0, 0, 0};
    for (int slot = 0; slot < (1 << model.size[wave]); slot++) begin
      int bank = -1;
      bit [3:0] banks = model.allowed_banks(4'(wave), slot);
      for (int b = 0; b < 4; b++)
        if (banks == 4'(1 << b))
          bank = b;
      if (bank < 0)
        fail($sformatf("%s: segment slot %0d of wave %0d has banks 0x%0h", when, slot, wave, banks));
      else
        count[bank]++;
    end
    for (int b = 0; b < 4; b++)
      if (count[b] != per_bank)
        fail($sformatf("%s: wave %0d holds %0d segments in bank %0d, expected %0d", when, wave, count[b], b, per_bank));
  endtask

  task automatic verify_waves(bit [15:0] waves, int cycles, string when);
    use_waves(waves);
    fill_registers(waves);
    run_traffic(TRAFFIC_RANDOM, cycles);
    wait_quiet(when);
  endtask

  task automatic end_all_waves(string when);
    wait_quiet(when);
    for (int w = 0; w < 16; w++)
      if (model.active[w])
        end_wave(w);
    wait_quiet(when);
  endtask

  // One conflict cycle in the bank of a single-segment wave, checked against BANK_CONFLICTS
  // while no halving has happened since the last STAT_CLEAR
  task automatic add_conflict(int wave, output int score);
    logic [31:0] scores;
    logic [31:0] conflicts;
    int bank = bank_of(wave, 0);
    push(operation_item(wave, 0, 1, 0, 3'b011, 2, 16'hFFFF));
    wait_quiet("unbalanced conflict");
    read_register(ADDRESS_CONFLICT_SCORE, scores);
    read_register(ADDRESS_BANK_CONFLICTS + 12'(4 * bank), conflicts);
    score = int'(scores[8*bank +: 8]);
    if (conflicts != 32'(score))
      fail($sformatf("unbalanced: BANK_CONFLICTS%0d reads %0d with conflict score %0d and no halving", bank, conflicts,
                     score));
  endtask

  // Single-segment launch against the bank order of the occupancy and scores read before it
  task automatic expect_single_placement(int wave, string when);
    logic [31:0] occupancy;
    logic [31:0] scores;
    logic [31:0] after;
    logic [31:0] expected;
    int best = -1;
    read_register(ADDRESS_OCCUPANCY, occupancy);
    read_register(ADDRESS_CONFLICT_SCORE, scores);
    for (int b = 0; b < 4; b++) begin
      if (occupancy_field(occupancy, b) >= 16)
        continue;
      if (best < 0 || occupancy_field(occupancy, b) < occupancy_field(occupancy, best)
          || (occupancy_field(occupancy, b) == occupancy_field(occupancy, best)
              && scores[8*b +: 8] < scores[8*best +: 8]))
        best = b;
    end
    launch(wave, 0);
    wait_intake_empty();
    clk_cycles(20);
    read_register(ADDRESS_OCCUPANCY, after);
    expected = occupancy + (32'd1 << (8 * best));
    if (after != expected)
      fail($sformatf("%s: OCCUPANCY 0x%08h after a single segment into 0x%08h with scores 0x%08h, expected bank %0d",
                     when, after, occupancy, scores, best));
  endtask

  task automatic run_unbalanced();
    int sizes [16];
    logic [31:0] value;
    int scores [4];
    int score;

    // Occupancy 0 1 1 1
    sizes = '{default: 0};
    launch_waves(sizes, 16'h000F);
    end_wave(0);
    wait_quiet("unbalanced");
    expect_occupancy(0, 1, 1, 1, "unbalanced, after ending wave 0");
    sizes[4] = 2;
    launch_waves(sizes, 16'h0010);
    expect_spread(4, 1, "unbalanced 0 1 1 1");
    expect_occupancy(1, 2, 2, 2, "unbalanced, four segments into 0 1 1 1");
    verify_waves(16'h001E, 300, "unbalanced 0 1 1 1");
    conflicts_must_be_zero = 0;
    check_registers("unbalanced 0 1 1 1");

    // Occupancy 11 8 11 11
    for (int w = 1; w <= 4; w++)
      end_wave(w);
    wait_quiet("unbalanced");
    clear_statistics();
    sizes = '{3, 3, 3, 3, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0};
    launch_waves(sizes, 16'hFFFF);
    expect_occupancy(11, 11, 11, 11, "unbalanced, sixteen waves");
    end_wave(5);
    end_wave(9);
    end_wave(13);
    wait_quiet("unbalanced");
    expect_occupancy(11, 8, 11, 11, "unbalanced, after ending three waves of bank 1");
    sizes[5] = 3;
    launch_waves(sizes, 16'h0020);
    expect_spread(5, 2, "unbalanced 11 8 11 11");
    expect_occupancy(13, 10, 13, 13, "unbalanced, eight segments into 11 8 11 11");
    verify_waves(16'h00FF, 300, "unbalanced 11 8 11 11");

    // Conflict score decides a tie
    end_wave(8);
    end_wave(12);
    wait_quiet("unbalanced");
    write_control(32'h0000_0F00, 4'b0010);
    clear_statistics();
    use_waves(16'h0010);
    run_traffic(TRAFFIC_RANDOM, 200);
    wait_quiet("unbalanced scores");
    read_register(ADDRESS_CONFLICT_SCORE, value);
    for (int b = 0; b < 4; b++)
      scores[b] = int'(value[8*b +: 8]);
    if (scores[0] < 2 || scores[1] != 0 || scores[2] != 0 || scores[3] != 0)
      fail($sformatf("unbalanced: conflict scores 0x%08h after conflicts in bank 0 only", value));
    expect_occupancy(11, 10, 13, 13, "unbalanced, before the score tie");
    keep_scores = 1;
    sizes[8] = 0;
    sizes[9] = 0;
    sizes[12] = 0;
    launch_waves(sizes, 16'h0200);
    expect_occupancy(11, 11, 13, 13, "unbalanced, one segment into 11 10 13 13");
    launch_waves(sizes, 16'h0100);
    expect_occupancy(11, 12, 13, 13, "unbalanced, one segment into 11 11 13 13 with bank 0 scored higher");
    launch_waves(sizes, 16'h1000);
    expect_occupancy(12, 12, 13, 13, "unbalanced, one segment into 11 12 13 13");
    keep_scores = 0;
    verify_waves(16'hFFFF, 300, "unbalanced scores");
    conflicts_must_be_zero = 0;
    check_registers("unbalanced");

    // Full bank 0 against a wave that has a segment in every other bank
    end_all_waves("unbalanced full bank");
    clear_statistics();
    sizes = '{3, 3, 3, 3, 3, 3, 3, 0, 0, 0, 0, 0, 2, 0, 0, 0};
    launch_waves(sizes, 16'h0FFF);
    expect_occupancy(16, 15, 15, 15, "unbalanced, bank 0 full");
    end_wave(8);
    wait_quiet("unbalanced full bank");
    expect_occupancy(16, 14, 15, 15, "unbalanced, bank 0 full and bank 1 at 14");
    launch_waves(sizes, 16'h1000);
    expect_occupancy(16, 16, 16, 16, "unbalanced, four segments beside a full bank");
    verify_waves(16'h10FF, 200, "unbalanced full bank");

    // Conflict scores between tied banks, with single-segment waves
    end_all_waves("unbalanced score order");
    clear_statistics();
    sizes = '{default: 0};
    launch_waves(sizes, 16'h0FFF);
    expect_occupancy(3, 3, 3, 3, "unbalanced, twelve single segments");
    keep_scores = 1;
    repeat (3)
      add_conflict(1, score);
    end_wave(5);
    end_wave(7);
    wait_quiet("unbalanced score order");
    expect_single_placement(12, "unbalanced, banks 1 and 3 tied");
    score = 0;
    while (score < 4)
      add_conflict(0, score);
    end_wave(4);
    end_wave(11);
    wait_quiet("unbalanced score order");
    expect_single_placement(13, "unbalanced, banks 0, 1 and 3 tied");
    expect_single_placement(14, "unbalanced, banks 0 and 1 tied");
    keep_scores = 0;
    end_all_waves("unbalanced");
    clear_statistics();
    conflicts_must_be_zero = 0;
    check_registers("unbalanced end");
    $display("unbalanced: placements checked against the bank order, %0d dispatches", dispatch_total);
  endtask

  // RELAUNCH
  task automatic run_relaunch();
    int sizes [16] = '{1, 2, 0, 3, 1, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0};
    int held = 0;
    launch_waves(sizes, 16'h001F);
    fill_registers(16'h001F);
    wait_quiet("relaunch fill");
    write_control(32'h0000_0000, 4'b0010);
    for (int iteration = 0; iteration < 10; iteration++) begin
      int wave = $urandom_range(0, 4);
      int next_wave = chance(50) ? wave : 5 + iteration % 11;
      int size = $urandom_range(0, 3);
      intake_item_t late;
      longint writeback_edge;
      longint end_edge;

      use_waves(16'h001F);
      run_traffic(TRAFFIC_RANDOM, 60);
      wait_quiet("relaunch");

      // Late write-back, end and relaunch
      late = operation_item(wave, 0, 1, 2, 3'b111, $urandom_range(0, registers_of(wave) - 1), 16'hFFFF);
      forced_delay_of[int'(late.opcode)] = 20;
      push(late);
      while (!dispatch_edge_of.exists(int'(late.opcode)))
        clk_cycle();
      end_wave(wave);
      if (next_wave != wave && model.active[next_wave])
        end_wave(next_wave);
      clk_cycles(2);
      clear_statistics_in_flight();
      launch(next_wave, size);
      wait_intake_empty();
      clk_cycles(20);
      writeback_edge = writeback_edge_of[int'(late.opcode)];
      end_edge = end_edge_of_wave[wave];
      if (end_edge <= writeback_edge)
        fail($sformatf("end of wave %0d taken at edge %0d, before its last write-back at edge %0d", wave, end_edge,
                       writeback_edge));
      if (writeback_edge - dispatch_edge_of[int'(late.opcode)] >= 19)
        held++;

      // New wave on the freed rows
      if (model.active[next_wave]) begin
        use_waves(16'(1 << next_wave));
        fill_registers(16'(1 << next_wave));
        run_traffic(TRAFFIC_RANDOM, 120);
        wait_quiet("relaunch");
      end
      if (next_wave != wave) begin
        if (model.active[next_wave])
          end_wave(next_wave);
        wait_quiet("relaunch");
        clear_statistics();
        launch(wave, sizes[wave]);
        wait_intake_empty();
        clk_cycles(20);
      end
      sizes[wave] = model.size[wave];
      if (!model.active[wave]) begin
        clear_statistics();
        launch(wave, 0);
        wait_intake_empty();
        clk_cycles(20);
        sizes[wave] = 0;
      end
    end
    wait_quiet("relaunch");
    conflicts_must_be_zero = 0;
    check_registers("relaunch");
    $display("relaunch: 10 ends around a late write-back (%0d held 19 or 20 cycles), %0d dispatches", held,
             dispatch_total);
  endtask

  // STAT_CLEAR with only write-backs outstanding
  task automatic clear_statistics_in_flight();
    if (model.outstanding_count() != 0)
      fail("statistics cleared with operations in flight");
    write_control(expected_control | 32'h1, 4'b0001);
  endtask

  // ERRORS
  task automatic run_errors();
    int sizes [16] = '{0, 1, 2, 3, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0};
    logic [31:0] value;
    launch_waves(sizes, 16'h000F);
    fill_registers(16'h000F);
    wait_quiet("errors fill");
    full_lane_masks = 0;

    for (int round = 0; round < 6; round++) begin
      // Inactive wave
      push(operation_item(9 + round % 6, 1, 2, 3, 3'b111, 0, 16'hFFFF));
      // Destination outside the allocation
      push(operation_item(0, 0, 1, 2, 3'b111, 8 + round, 16'hFFFF));
      // Source outside the allocation
      push(operation_item(1, 3, 16 + round, 5, 3'b111, round, 16'hFFFF));
      push(operation_item(2, 40 + round, 1, 31, 3'b011, round + 1, 16'hFFFF));
      // Unused source outside the allocation
      push(operation_item(0, 7, 60, 3, 3'b101, round, 16'hFFFF));
      // Registers that the errors would hit
      push(operation_item(0, 0, 1, 2, 3'b111, 3, 16'hFFFF));
      push(operation_item(1, round, 0, 15, 3'b111, 4, 16'hFFFF));
      push(operation_item(2, round + 1, 0, 1, 3'b111, 5, 16'hFFFF));
      push(control_item(KIND_RESERVED, round, 0));
      end_wave(12);
      wait_quiet("errors");
      check_registers($sformatf("errors round %0d", round));
      clear_statistics();
      launch(1, 2);
      launch(round % 4 + 4, 3);
      wait_quiet("errors");
      end_wave(round % 4 + 4);
      use_waves(16'h000F);
      run_traffic(TRAFFIC_RANDOM, 50);
      wait_quiet("errors");
    end

    // Error dispatch in the cycle of an end or a reserved kind
    for (int gap = 0; gap < 12; gap++) begin
      string second;
      second = "a reserved kind";
      wait_quiet("errors");
      clear_statistics();
      push(operation_item(15, 1, 2, 3, 3'b111, 0, 16'hFFFF));
      for (int i = 0; i < gap / 2; i++)
        push(operation_item(0, 0, 0, 0, 3'b000, i, 16'hFFFF));
      if (gap % 2 == 0) begin
        push(control_item(KIND_RESERVED, gap, 0));
      end else begin
        second = "an end of an inactive wave";
        end_wave(14);
      end
      wait_quiet("errors");
      expect_register(ADDRESS_ERRORS, 32'(expected_errors), {"ERRORS after an error dispatch and ", second});
    end

    // A launch that does not fit
    wait_quiet("errors");
    clear_statistics();
    launch(5, 3);
    launch(6, 3);
    launch(7, 3);
    launch(8, 3);
    launch(10, 3);
    launch(11, 3);
    launch(13, 3);
    wait_quiet("errors");
    read_register(ADDRESS_STATUS, value);
    if (value[27:24] != 4'd13 || value[22:16] != 7'd1)
      fail($sformatf("STATUS 0x%08h, expected wave 13 refused and one free segment", value));
    conflicts_must_be_zero = 0;
    check_registers("errors");
    $display("errors: %0d error dispatches, ERRORS and REFUSED_LAUNCHES checked after each of 6 rounds",
             error_dispatch_total);
  endtask

  // AXI
  task automatic run_axi();
    int sizes [16] = '{1, 0, 0, 2, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0};
    logic [11:0] unmapped [8] = '{12'h014, 12'h018, 12'h01C, 12'h050, 12'h054, 12'h100, 12'h800, 12'hFFC};
    logic [11:0] read_only [16] = '{12'h000, 12'h008, 12'h00C, 12'h010, 12'h020, 12'h024, 12'h028, 12'h02C,
                                    12'h030, 12'h034, 12'h038, 12'h03C, 12'h040, 12'h044, 12'h048, 12'h04C};
    logic [31:0] value;
    logic [31:0] previous;
    logic [1:0] response;
    bit aborted;
    int met;
    int scores [4];

    // Reset values
    check_registers("axi after reset");
    expect_register(ADDRESS_CONFLICT_SCORE, 32'h0, "CONFLICT_SCORE after reset");
    read_register(ADDRESS_ID, previous);
    expect_register(ADDRESS_ID + 12'h3, previous, "ID with address bits 1:0 set");
    expect_register(ADDRESS_ID + 12'h2, previous, "ID with address bit 1 set");

    // Unmapped addresses
    foreach (unmapped[i]) begin
      axi_read(unmapped[i], value, response, aborted, met);
      if (response != SLVERR || value != 0)
        fail($sformatf("read of unmapped 0x%03h answered %0d with 0x%08h", unmapped[i], response, value));
      write_register(unmapped[i], $urandom, 4'hF, SLVERR);
    end

    // Traffic, then every counter
    launch_waves(sizes, 16'h000F);
    use_waves(16'h000F);
    fill_registers(16'h000F);
    run_traffic(TRAFFIC_RANDOM, 400);
    check_dispatches_in_traffic();
    wait_quiet("axi");
    conflicts_must_be_zero = 0;
    check_registers("axi after traffic");

    // Read-only registers
    foreach (read_only[i]) begin
      read_register(read_only[i], previous);
      write_register(read_only[i], ~previous, 4'hF, SLVERR);
      read_register(read_only[i], value);
      if (read_only[i] == ADDRESS_CONFLICT_SCORE) begin
        // Scores may halve between the two reads
        for (int b = 0; b < 4; b++)
          if (value[8*b +: 8] != previous[8*b +: 8] && value[8*b +: 8] != previous[8*b +: 8] >> 1)
            fail($sformatf("write to CONFLICT_SCORE changed it from 0x%08h to 0x%08h", previous, value));
      end else if (value != previous)
        fail($sformatf("write to read-only 0x%03h changed it from 0x%08h to 0x%08h", read_only[i], previous, value));
    end

    // CONTROL byte lanes
    write_control(32'hFFFF_FFFE, 4'b0000);
    expect_register(ADDRESS_CONTROL, CONTROL_RESET, "CONTROL after a write without strobes");
    write_control(32'hFFFF_FFFE, 4'b1101);
    expect_register(ADDRESS_CONTROL, CONTROL_RESET, "CONTROL after a write outside byte 1");
    write_control(32'h0000_0A00, 4'b0010);
    expect_register(ADDRESS_CONTROL, 32'h0000_0A00, "CONTROL after DECAY_SHIFT 10");
    write_control(32'hFFFF_FFFE, 4'b1111);
    expect_register(ADDRESS_CONTROL, 32'h0000_0F00, "CONTROL after all ones");
    read_register(ADDRESS_DISPATCHES, value);
    if (value == 0)
      fail("DISPATCHES zero before STAT_CLEAR");
    write_control(32'h0000_0001, 4'b0010);
    read_register(ADDRESS_DISPATCHES, value);
    if (value == 0)
      fail("STAT_CLEAR in byte 0 taken from a write that strobed only byte 1");
    expect_register(ADDRESS_CONTROL, 32'h0000_0000, "CONTROL after DECAY_SHIFT 0");

    // Conflict score and DECAY_SHIFT
    clear_statistics();
    check_registers("axi after STAT_CLEAR");
    expect_register(ADDRESS_CONFLICT_SCORE, 32'h0, "CONFLICT_SCORE after STAT_CLEAR");
    write_control(32'h0000_0F00, 4'b0010);
    use_waves(16'h0002);
    run_traffic(TRAFFIC_RANDOM, 150);
    wait_quiet("axi scores");
    read_register(ADDRESS_CONFLICT_SCORE, value);
    for (int b = 0; b < 4; b++)
      scores[b] = int'(value[8*b +: 8]);
    if (scores[model.placements[0].map[1][0][5:4]] < 8)
      fail($sformatf("conflict score 0x%08h after 150 cycles of conflicts in one bank", value));
    clk_cycles(200);
    read_register(ADDRESS_CONFLICT_SCORE, previous);
    for (int b = 0; b < 4; b++)
      if (int'(previous[8*b +: 8]) < scores[b] / 2)
        fail($sformatf("conflict score fell from 0x%08h to 0x%08h at DECAY_SHIFT 15", value, previous));
    write_control(32'h0000_0000, 4'b0010);
    clk_cycles(160);
    expect_register(ADDRESS_CONFLICT_SCORE, 32'h0, "CONFLICT_SCORE 160 cycles after DECAY_SHIFT 0");
    read_register(ADDRESS_BANK_CONFLICTS + 12'(4 * model.placements[0].map[1][0][5:4]), value);
    if (value == 0)
      fail("BANK_CONFLICTS zero after three-source operations in one bank");

    // AW and W in every order
    for (int i = 0; i < 24; i++) begin
      logic [31:0] data = $urandom;
      axi_write(ADDRESS_CONTROL, data & 32'hFFFF_FFFE, 4'b0010, i % 3, response, aborted, met);
      if (response != OKAY)
        fail($sformatf("CONTROL write in order %0d answered %0d", i % 3, response));
      expected_control[11:8] = data[11:8];
      model.set_decay_shift(int'(data[11:8]));
      expect_register(ADDRESS_CONTROL, expected_control, "CONTROL after a write");
    end
    write_control(CONTROL_RESET, 4'b0010);
    wait_quiet("axi");
    check_registers("axi");
    $display("axi: %0d reads and %0d writes, %0d answered SLVERR, %0d responses checked for protocol", axi_reads,
             axi_writes, axi_slverr, axi_responses);
  endtask

  // HAZARDS
  task automatic run_hazards();
    int sizes [16] = '{2, 0, 3, 1, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0};
    logic [511:0] old_data;
    logic [511:0] new_data;
    logic [31:0] value;
    int reads_before;
    int same_edge_old = -1;
    string table_text = "";
    launch_waves(sizes, 16'h000F);
    fill_registers(16'h000F);
    wait_quiet("hazards fill");

    // Write-back at W against a read taken at W + offset
    latency_bound_on = 1;
    old_data = random_data();
    for (int offset = -7; offset <= 2; offset++) begin
      intake_item_t writer;
      intake_item_t reader;
      int target = $urandom_range(0, 31);
      longint writeback_edge;
      longint reader_edge;
      logic [511:0] seen;

      writer = operation_item(0, 0, 0, 0, 3'b000, target, 16'hFFFF);
      forced_delay_of[int'(writer.opcode)] = 12;
      forced_data_of[int'(writer.opcode)] = old_data;
      push(writer);
      wait_quiet("hazards");
      new_data = random_data();
      writer = operation_item(0, 0, 0, 0, 3'b000, target, 16'hFFFF);
      forced_delay_of[int'(writer.opcode)] = 12;
      forced_data_of[int'(writer.opcode)] = new_data;
      push(writer);
      while (!dispatch_edge_of.exists(int'(writer.opcode)))
        clk_cycle();
      writeback_edge = dispatch_edge_of[int'(writer.opcode)] + 12;
      reader = operation_item(0, target, 0, 0, 3'b001, (target + 1) % 32, 16'hFFFF);
      reader.earliest_edge = writeback_edge + offset;
      push(reader);
      wait_quiet("hazards");
      reader_edge = intake_edge_of[int'(reader.opcode)];
      seen = operand0_of[int'(reader.opcode)];
      if (writeback_edge_of[int'(writer.opcode)] != writeback_edge)
        fail("hazards: write-back not at its planned edge");
      if (reader_edge != writeback_edge + offset)
        fail($sformatf("hazards: read taken at offset %0d instead of %0d", reader_edge - writeback_edge, offset));
      table_text = {table_text, $sformatf(" %0d:%s", offset, seen == new_data ? "new" : seen == old_data ? "old" : "?")};
      if (offset == -3 && dispatch_edge_of[int'(reader.opcode)] - writeback_edge == 4)
        same_edge_old = seen == old_data;
      old_data = new_data;
    end
    $display("hazards: read at intake edge W+offset of a write-back at W:%s", table_text);
    if (same_edge_old == 0)
      fail("read and write of one row on one edge did not return the old data");

    // Sources in one bank and merged reads
    wait_quiet("hazards");
    clear_statistics();
    for (int i = 0; i < 60; i++) begin
      int a = $urandom_range(0, 7);
      int b = $urandom_range(0, 7);
      case (i % 4)
        0: push(operation_item(1, a, (a + 1) % 8, (a + 2) % 8, 3'b111, b, 16'hFFFF));
        1: push(operation_item(1, a, a, a, 3'b111, b, 16'hFFFF));
        2: push(operation_item(3, a, a + 8, a, 3'b111, b, 16'hFFFF));
        default: push(operation_item(2, a, a + 4, a, 3'b111, b + 8, 16'hFFFF));
      endcase
    end
    latency_bound_on = 0;
    wait_quiet("hazards banks");
    conflicts_must_be_zero = 0;
    check_registers("hazards banks");
    read_register(ADDRESS_BANK_CONFLICTS + 12'(4 * model.placements[0].map[1][0][5:4]), value);
    if (value == 0)
      fail("three sources in one bank counted no conflict");

    // Reads after recent write-backs
    use_waves(16'h000F);
    ready_mode = READY_RANDOM;
    ready_percent = 80;
    partial_writebacks = 1;
    for (int i = 0; i < 400; i++) begin
      int wave = $urandom_range(0, 3);
      int registers = registers_of(wave);
      int r = $urandom_range(0, registers - 1);
      push(operation_item(wave, r, (r + 1) % registers, $urandom_range(0, registers - 1), 3'b111, r, lane_mask_choice()));
      if (chance(50))
        clk_cycles($urandom_range(1, 6));
      while (intake_queue.size() > 2)
        clk_cycle();
    end
    ready_mode = READY_ALWAYS;
    wait_quiet("hazards");
    check_registers("hazards");
    $display("hazards: %0d dispatches, latency %0d to %0d cycles", dispatch_total, latency_min, latency_max);
  endtask

  // RESET RUNS
  // Random start state
  task automatic random_start(int which);
    int sizes [16];
    for (int w = 0; w < 16; w++)
      sizes[w] = $urandom_range(0, 2);
    launch_waves(sizes, 16'($urandom) | 16'h0001);
    use_waves(model.active);
    ready_mode = READY_RANDOM;
    ready_percent = 70;
    full_lane_masks = 0;
    partial_writebacks = 1;
    traffic_mode = TRAFFIC_RANDOM;
    clk_cycles($urandom_range(50, 400));
  endtask

  // Restart after a clk-domain reset
  task automatic restart_traffic(string when);
    int sizes [16];
    traffic_mode = TRAFFIC_NONE;
    wait_intake_empty();
    clk_cycles(8);
    for (int w = 0; w < 16; w++)
      sizes[w] = $urandom_range(0, 2);
    if (model.alternatives() != 1 || model.active != 0)
      clear_statistics_quiet_wait(when);
    launch_waves(sizes, 16'hF00F & ~model.active);
    use_waves(model.active);
  endtask

  task automatic clear_statistics_quiet_wait(string when);
    wait_quiet(when);
    clear_statistics();
  endtask

  // Reset in mid-traffic
  // Order 0 asserts and releases both resets together. Orders 1 to 4 overlap them: clk first
  // and released first, clk first and released last, then the same with the AXI reset first.
  task automatic reset_in_traffic(int which, int clk_cycles_long, int order);
    logic [31:0] value;
    logic [1:0] response;
    bit aborted;
    int met;
    longint dispatches_before;
    logic [31:0] control_before;
    bit stop_reads = 0;

    write_control(32'h0000_0700, 4'b0010);
    control_before = expected_control;
    random_start(which);
    if (!in_valid)
      clk_cycles(3);
    dispatches_before = dispatch_total;

    fork
      while (!stop_reads) begin
        axi_read(ADDRESS_CONTROL, value, response, aborted, met);
        if (!aborted && !((response == OKAY && (value == control_before || value == CONTROL_RESET))
                          || (response == SLVERR && value == 0 && met > 0)))
          fail($sformatf("CONTROL read around a reset answered %0d with 0x%08h", response, value));
      end
      begin
        if (!in_valid)
          fail("reset in traffic without in_valid high");
        if (order == 0)
          apply_reset(which, clk_cycles_long);
        else
          apply_overlapping_reset(order <= 2 ? RESET_CLK : RESET_AXI, order % 2 == 1, $urandom_range(1, 8));
        stop_reads = 1;
      end
    join

    // Access after the reset
    axi_read(ADDRESS_CONTROL, value, response, aborted, met);
    if (which == RESET_AXI) begin
      if (aborted || response != OKAY || value != control_before)
        fail($sformatf("CONTROL after an AXI reset answered %0d with 0x%08h", response, value));
    end else begin
      if (aborted || response != OKAY || value != CONTROL_RESET)
        fail($sformatf("CONTROL after a clk-domain reset answered %0d with 0x%08h", response, value));
      expected_control = CONTROL_RESET;
    end
    if (which == RESET_AXI) begin
      use_waves(model.active);
      clk_cycles(100);
      if (dispatch_total <= dispatches_before)
        fail("no dispatch after an AXI reset in traffic");
    end else begin
      restart_traffic("reset");
      traffic_mode = TRAFFIC_RANDOM;
      clk_cycles(150);
    end
    traffic_mode = TRAFFIC_NONE;
    ready_mode = READY_ALWAYS;
    wait_quiet("after a reset in traffic");
    conflicts_must_be_zero = 0;
    check_registers("after a reset in traffic");
  endtask

  // Transfer length
  int transfer_cycles = 4;

  task automatic measure_transfer();
    longint start;
    logic [31:0] value;
    logic [1:0] response;
    bit aborted;
    int met;
    axi_wait_start();
    start = axi_edge_count;
    axi_read(ADDRESS_CONTROL, value, response, aborted, met);
    transfer_cycles = int'(axi_edge_count - start);
    start = axi_edge_count;
    axi_write(ADDRESS_CONTROL, expected_control, 4'b0010, 0, response, aborted, met);
    if (int'(axi_edge_count - start) > transfer_cycles)
      transfer_cycles = int'(axi_edge_count - start);
  endtask

  // Reset in each cycle of a transfer
  // The sweep steps in clk cycles, so that a reset starts in either half of an axi_clk cycle.
  task automatic reset_in_transfer(int which);
    int sweeps = 0;
    measure_transfer();
    for (int cycle = 0; cycle <= 2 * transfer_cycles + 3; cycle++)
      for (int kind = 0; kind < 4; kind++) begin
        logic [31:0] written = 32'(($urandom_range(1, 14)) << 8);
        logic [31:0] previous = expected_control;
        logic [31:0] value;
        logic [1:0] response;
        bit aborted;
        int met;
        bit reset_done = 0;
        int order = kind == 0 ? 0 : kind - 1;

        axi_wait_start();
        axi_cycle();
        fork
          if (kind == 0) begin
            axi_read(ADDRESS_CONTROL, value, response, aborted, met);
            if (!aborted && !((response == OKAY && (value == previous || value == CONTROL_RESET))
                              || (response == SLVERR && value == 0 && met > 0)))
              fail($sformatf("CONTROL read with a reset in cycle %0d answered %0d with 0x%08h", cycle, response, value));
            if (!aborted && response == OKAY && value == CONTROL_RESET && previous != CONTROL_RESET && met == 0)
              fail("CONTROL read returned the reset value without a clk-domain reset");
          end else begin
            axi_write(ADDRESS_CONTROL, written, 4'b0010, order, response, aborted, met);
            if (!aborted && response == SLVERR && met == 0)
              fail($sformatf("CONTROL write with a reset in cycle %0d answered SLVERR", cycle));
          end
          begin
            repeat (cycle / 2)
              axi_cycle();
            if (cycle % 2)
              clk_cycle();
            apply_reset(which, RESET_MINIMUM);
            reset_done = 1;
          end
        join
        sweeps++;

        // Read after the reset
        axi_read(ADDRESS_CONTROL, value, response, aborted, met);
        if (aborted || response != OKAY)
          fail($sformatf("CONTROL read right after a reset answered %0d", response));
        case (which)
          RESET_AXI:
            if (!(value == previous || (kind != 0 && value == written)))
              fail($sformatf("CONTROL 0x%08h after an AXI reset in a transfer, expected 0x%08h or 0x%08h", value,
                             previous, written));
          RESET_BOTH:
            if (value != CONTROL_RESET)
              fail($sformatf("CONTROL 0x%08h after a reset of both domains", value));
          default:
            if (!(value == CONTROL_RESET || (kind != 0 && value == written)))
              fail($sformatf("CONTROL 0x%08h after a clk-domain reset in a transfer", value));
        endcase
        expected_control = value;
        model.set_decay_shift(int'(value[11:8]));
        if (value[0])
          fail("CONTROL STAT_CLEAR reads 1");
      end
    $display("reset in transfer: %0d resets over %0d clk cycles of CONTROL reads and writes", sweeps,
             2 * transfer_cycles + 4);
  endtask

  // Intake offer in the first cycle after a reset
  task automatic reset_with_intake(int which);
    longint release_edge;
    if (which == RESET_AXI)
      return;
    wait_quiet("reset with intake");
    fork
      apply_reset(which, RESET_MINIMUM);
      begin
        while (rst_n)
          #(0.05 * period_ns);
        while (!rst_n)
          #(0.05 * period_ns);
        release_edge = edge_count;
        begin
          intake_item_t item = control_item(KIND_LAUNCH, 3, 1);
          item.earliest_edge = release_edge + 1;
          push(item);
        end
      end
    join
    wait_intake_empty();
    clk_cycles(20);
    if (!model.active[3])
      fail("launch offered in the first cycle after a reset was not placed");
    expect_register(ADDRESS_STATUS, expected_status(), "STATUS after a launch in the first cycle after a reset");
    use_waves(16'h0008);
    fill_registers(16'h0008);
    run_traffic(TRAFFIC_RANDOM, 50);
    wait_quiet("reset with intake");
    conflicts_must_be_zero = 0;
    check_registers("reset with intake");
  endtask

  // AXI reset against a pending response
  // The reset falls 4 to 11 cycles after the offer, with the response readies high, or 0 to 3
  // cycles after the response is raised, with its ready held low. Either way the response is
  // lost: the valids are low for the whole reset and nothing is handed over after it.
  task automatic reset_with_response();
    for (int held = 0; held < 2; held++)
      for (int write = 0; write < 2; write++)
        for (int delay = held ? 0 : 4; delay <= (held ? 3 : 11); delay++)
          reset_against_response(write, held, delay);
    $display("reset with a response pending: %0d resets", resets_applied);
  endtask

  task automatic reset_against_response(bit write, bit held, int delay);
    string request;
    string moment;
    logic [31:0] previous = expected_control;
    logic [31:0] written = {previous[31:12], 4'h3, previous[7:0]};
    logic [31:0] value;
    logic [1:0] response;
    bit aborted;
    int met;
    int waited = 0;
    longint assert_edge;
    bit handed_over = 0;

    request = "DISPATCHES read";
    if (write)
      request = "CONTROL write";
    moment = "its offer";
    if (held)
      moment = "its response";

    // Offer
    wait (!request_pending);
    axi_wait_start();
    if (write) begin
      axi_awaddr = ADDRESS_CONTROL;
      axi_wdata = 32'h0000_0300;
      axi_wstrb = 4'b0010;
      axi_awvalid = 1'b1;
      axi_wvalid = 1'b1;
      axi_bready = !held;
    end else begin
      axi_araddr = ADDRESS_DISPATCHES;
      axi_arvalid = 1'b1;
      axi_rready = !held;
    end
    while (held ? !(axi_bvalid || axi_rvalid) && waited < 64 : waited < delay) begin
      clk_cycle();
      waited++;
      if (aw_fire)
        axi_awvalid = 1'b0;
      if (w_fire)
        axi_wvalid = 1'b0;
      if (ar_fire)
        axi_arvalid = 1'b0;
    end
    if (held) begin
      if (!(axi_bvalid || axi_rvalid)) begin
        fail($sformatf("%s with its response ready low not answered in 64 cycles", request));
        return;
      end
      clk_cycles(delay);
    end

    // Reset, readies as they were
    rst_axi_n = 1'b0;
    axi_reset_count++;
    resets_applied++;
    axi_awvalid = 1'b0;
    axi_wvalid = 1'b0;
    axi_arvalid = 1'b0;
    assert_edge = axi_edge_count;
    for (int c = 0; c < 20; c++) begin
      #(period_ns);
      if (axi_edge_count > assert_edge && (b_fire || r_fire))
        handed_over = 1;
    end
    rst_axi_n = 1'b1;
    axi_bready = 1'b1;
    axi_rready = 1'b1;
    for (int c = 0; c < 24; c++) begin
      clk_cycle();
      if (axi_edge_count > assert_edge && (b_fire || r_fire))
        handed_over = 1;
    end
    axi_bready = 1'b0;
    axi_rready = 1'b0;
    if (handed_over)
      fail($sformatf("response to a %s reset %0d cycles after %s handed over", request, delay, moment));

    // CONTROL after the reset
    axi_read(ADDRESS_CONTROL, value, response, aborted, met);
    if (aborted || response != OKAY || !(value == previous || (write && value == written)))
      fail($sformatf("CONTROL after an AXI reset against a %s answered %0d with 0x%08h", request, response, value));
    expected_control = value;
    model.set_decay_shift(int'(value[11:8]));
  endtask

  task automatic run_reset(int which, string name);
    if (which == RESET_AXI)
      reset_with_response();
    reset_in_traffic(which, RESET_MINIMUM, 0);
    reset_in_traffic(which, RESET_MINIMUM + $urandom_range(1, 12), 0);
    if (which == RESET_BOTH)
      for (int order = 1; order <= 4; order++)
        reset_in_traffic(which, RESET_MINIMUM, order);
    reset_in_transfer(which);
    reset_with_intake(which);
    if (which != RESET_AXI) begin
      restart_traffic("reset end");
      traffic_mode = TRAFFIC_RANDOM;
      clk_cycles(200);
    end else begin
      traffic_mode = TRAFFIC_RANDOM;
      clk_cycles(100);
    end
    wait_quiet(name);
    conflicts_must_be_zero = 0;
    check_registers(name);
    $display("%s: %0d resets, %0d dispatches, %0d AXI reads and %0d writes (%0d SLVERR)", name, resets_applied,
             dispatch_total, axi_reads, axi_writes, axi_slverr);
  endtask

  // RANDOM
  task automatic run_random();
    int sizes [16];
    for (int round = 0; round < 10; round++) begin
      bit [15:0] live;
      for (int w = 0; w < 16; w++)
        sizes[w] = $urandom_range(0, 3);
      clear_statistics_quiet_wait("random");
      launch_waves(sizes, 16'($urandom) & ~model.active);
      live = model.active;
      use_waves(live);
      ready_mode = READY_RANDOM;
      ready_percent = $urandom_range(40, 100);
      full_lane_masks = chance(50);
      partial_writebacks = chance(50);
      traffic_mode = chance(30) ? TRAFFIC_CONFLICT_FREE : TRAFFIC_RANDOM;
      for (int i = 0; i < 6; i++) begin
        clk_cycles($urandom_range(20, 80));
        if (chance(30))
          push(control_item(KIND_RESERVED, $urandom_range(0, 15), 0));
        if (chance(30))
          push(operation_item($urandom_range(0, 15), $urandom_range(0, 63), $urandom_range(0, 63),
                              $urandom_range(0, 63), 3'($urandom), $urandom_range(0, 63), 16'($urandom)));
        if (chance(30))
          launch($urandom_range(0, 15), 0);
        if (i == 3)
          check_dispatches_in_traffic();
      end
      traffic_mode = TRAFFIC_NONE;
      wait_quiet("random");
      for (int w = 0; w < 16; w++)
        if (model.active[w] && chance(50))
          end_wave(w);
      if (chance(30))
        end_wave($urandom_range(0, 15));
      wait_quiet("random");
      ready_mode = READY_ALWAYS;
      conflicts_must_be_zero = 0;
      check_registers($sformatf("random round %0d", round));
    end
    $display("random: %0d dispatches, %0d errors, %0d refused launches, alternatives %0d", dispatch_total,
             error_dispatch_total, expected_refused, model.alternatives());
  endtask

  // RUN PROCESSES
  // Each run has its own process, so that the simulator builds smaller functions.
  bit run_started = 0;
  bit run_finished = 0;

  initial begin : workload_run
    wait (run_started);
    if (test_name == "workload") begin
      run_workload();
      run_finished = 1;
    end
  end

  initial begin : stream_run
    wait (run_started);
    if (test_name == "stream") begin
      run_stream();
      run_finished = 1;
    end
  end

  initial begin : backpressure_run
    wait (run_started);
    if (test_name == "backpressure") begin
      run_backpressure();
      run_finished = 1;
    end
  end

  initial begin : unbalanced_run
    wait (run_started);
    if (test_name == "unbalanced") begin
      run_unbalanced();
      run_finished = 1;
    end
  end

  initial begin : relaunch_run
    wait (run_started);
    if (test_name == "relaunch") begin
      run_relaunch();
      run_finished = 1;
    end
  end

  initial begin : errors_run
    wait (run_started);
    if (test_name == "errors") begin
      run_errors();
      run_finished = 1;
    end
  end

  initial begin : axi_run
    wait (run_started);
    if (test_name == "axi") begin
      run_axi();
      run_finished = 1;
    end
  end

  initial begin : hazards_run
    wait (run_started);
    if (test_name == "hazards") begin
      run_hazards();
      run_finished = 1;
    end
  end

  initial begin : reset_run
    wait (run_started);
    if (test_name inside {"reset_clk", "reset_axi", "reset_both"}) begin
      run_reset(test_name == "reset_clk" ? RESET_CLK : test_name == "reset_axi" ? RESET_AXI : RESET_BOTH, test_name);
      run_finished = 1;
    end
  end

  initial begin : random_run
    wait (run_started);
    if (test_name == "random") begin
      run_random();
      run_finished = 1;
    end
  end

  // MAIN

  task automatic finish_run();
    if (axi_failures != 0 && failures == 0)
      first_failure = "AXI protocol";
    failures += axi_failures;
    $display("run %s seed %0d: %0d clk cycles, %0d operations taken, %0d dispatched, %0d write-backs, %0d resets",
             test_name, seed, edge_count, intake_total, dispatch_total, writeback_total, resets_applied);
    if (model.truncated)
      fail("model placements truncated");
    if (failures == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d failed checks, first: %s", failures, first_failure);
    $finish;
  endtask

  initial begin : watchdog
    #(1.0);
    #(50000.0 * period_ns);
    fail("watchdog: run did not finish");
    finish_run();
  end

  initial begin : main
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.0;
    power_on_read = test_name == "power_on" || $test$plusargs("power_on_read");
    drive_delay = 0.25 * period_ns;
    void'($urandom(seed));
    for (int w = 0; w < 16; w++) begin
      wave_pending[w] = 0;
      end_edge_of_wave[w] = 0;
    end
    clear_expected_statistics();
    model = new();
    $display("run %s seed %0d period %.3f ns", test_name, seed, period_ns);

    power_on_reset();
    if (test_name == "power_on")
      $display("power-on: reset and ID read only");
    else if (!(test_name inside {"workload", "stream", "backpressure", "unbalanced", "relaunch", "errors", "axi",
                                 "hazards", "reset_clk", "reset_axi", "reset_both", "random"}))
      fail($sformatf("unknown test %s", test_name));
    else begin
      run_started = 1;
      wait (run_finished);
    end
    finish_run();
  end

endmodule
