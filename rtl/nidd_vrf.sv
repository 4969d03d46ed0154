// Vector register file and operand collectors of one SIMD.
module nidd_vrf (
  // CLOCK AND RESETS
  input  logic         clk,
  input  logic         rst_n,
  input  logic         rst_axi_n,

  // INTAKE
  input  logic         in_valid,
  output logic         in_ready,
  input  logic [1:0]   in_kind,
  input  logic [3:0]   in_wave,
  input  logic [5:0]   in_src0,
  input  logic [5:0]   in_src1,
  input  logic [5:0]   in_src2,
  input  logic [2:0]   in_src_valid,
  input  logic [5:0]   in_dst,
  input  logic [15:0]  in_lane_mask,
  input  logic [15:0]  in_opcode,
  input  logic [1:0]   in_segments,

  // DISPATCH
  output logic         dsp_valid,
  input  logic         dsp_ready,
  output logic [3:0]   dsp_wave,
  output logic [15:0]  dsp_opcode,
  output logic [15:0]  dsp_lane_mask,
  output logic [1:0]   dsp_dst_bank,
  output logic [6:0]   dsp_dst_row,
  output logic         dsp_error,
  output logic [511:0] dsp_operand0,
  output logic [511:0] dsp_operand1,
  output logic [511:0] dsp_operand2,

  // WRITE-BACK
  input  logic         wb_valid,
  output logic         wb_ready,
  input  logic [1:0]   wb_bank,
  input  logic [6:0]   wb_row,
  input  logic [15:0]  wb_lane_mask,
  input  logic [511:0] wb_data,

  // AXI4-LITE
  output logic         axi_aclk,
  input  logic         axi_awvalid,
  output logic         axi_awready,
  input  logic [11:0]  axi_awaddr,
  input  logic         axi_wvalid,
  output logic         axi_wready,
  input  logic [31:0]  axi_wdata,
  input  logic [3:0]   axi_wstrb,
  output logic         axi_bvalid,
  input  logic         axi_bready,
  output logic [1:0]   axi_bresp,
  input  logic         axi_arvalid,
  output logic         axi_arready,
  input  logic [11:0]  axi_araddr,
  output logic         axi_rvalid,
  input  logic         axi_rready,
  output logic [31:0]  axi_rdata,
  output logic [1:0]   axi_rresp,

  // TEST
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [62:0]  scan_in,
  output logic [62:0]  scan_out
);

  // CLOCKS AND RESETS
  logic        axi_clk;
  logic        clk_reset_port;
  logic        clk_reset;
  logic        axi_reset_port;
  logic        axi_reset;
  logic        axi_reset_port_seen;
  logic        axi_reset_seen;
  logic        axi_quiet;
  logic        axi_reset_async;
  logic        axi_reset_chain;
  logic        axi_response_held;

  // INTAKE HEAD
  logic        intake_valid;
  logic [1:0]  intake_kind;
  logic [3:0]  intake_wave;
  logic [5:0]  intake_src0;
  logic [5:0]  intake_src1;
  logic [5:0]  intake_src2;
  logic [2:0]  intake_src_valid;
  logic [5:0]  intake_dst;
  logic [15:0] intake_lane_mask;
  logic [15:0] intake_opcode;
  logic [1:0]  intake_segments;
  logic        intake_pop;
  logic        intake_stall;

  // BANK READS
  logic [3:0]  read_enable;
  logic [27:0] read_row;
  logic [11:0] read_collector;
  logic [11:0] read_slots;

  // DISPATCH SELECT
  logic        select_valid;
  logic [2:0]  select_collector;
  logic [2:0]  select_zero;
  logic [3:0]  select_wave;
  logic [15:0] select_opcode;
  logic [15:0] select_lane_mask;
  logic [1:0]  select_dst_bank;
  logic [6:0]  select_dst_row;
  logic        select_error;
  logic        dispatch_take;
  logic        dispatch_pop;

  // WRITE-BACK
  logic        write_accept;

  // REGISTER REQUESTS
  logic        request_toggle;
  logic        request_write;
  logic [9:0]  request_address;
  logic [31:0] request_data;
  logic [3:0]  request_strobe;
  logic        response_toggle;
  logic        response_error;
  logic [31:0] response_data;
  logic [3:0]  decay_shift;
  logic        stat_clear;
  logic [3:0]  stat_index;
  logic [31:0] stat_data;

  // RESET SYNCHRONIZERS
  vrf_reset_sync u_clk_reset_sync (
    .clk         (clk),
    .reset_n     (rst_n),
    .reset_async (),
    .reset_port  (clk_reset_port),
    .reset_core  (clk_reset),
    .reset_chain ()
  );

  // The AXI reset is also synchronized to clk, for the divider and the register block.
  vrf_reset_sync u_axi_reset_clk_sync (
    .clk         (clk),
    .reset_n     (rst_axi_n),
    .reset_async (),
    .reset_port  (axi_reset_port_seen),
    .reset_core  (axi_reset_seen),
    .reset_chain ()
  );

  vrf_reset_sync u_axi_reset_sync (
    .clk         (axi_clk),
    .reset_n     (rst_axi_n),
    .reset_async (axi_reset_async),
    .reset_port  (axi_reset_port),
    .reset_core  (axi_reset),
    .reset_chain (axi_reset_chain)
  );

  // CLOCK DIVIDER
  // The divider stops axi_clk only once every stage of the AXI reset chain is set and the slave
  // holds no response, ready or request toggle. Stages without a preset power up at either
  // value, and a clock stopped before they are set would release the readies early. These are
  // axi_clk registers, read in clk on a timed path.
  assign axi_quiet = axi_reset_chain & !axi_awready & !axi_wready & !axi_arready
                     & !axi_response_held & !request_toggle;

  vrf_clock_divider u_clock_divider (
    .clk            (clk),
    .clk_reset_port (clk_reset_port),
    .axi_reset_port (axi_reset_port_seen),
    .axi_quiet      (axi_quiet),
    .test_mode      (test_mode),
    .axi_clk        (axi_clk)
  );

  assign axi_aclk = axi_clk;

  // INTAKE QUEUE
  vrf_intake_queue u_intake_queue (
    .clk              (clk),
    .reset            (clk_reset),
    .reset_port       (clk_reset_port),
    .in_valid         (in_valid),
    .in_ready         (in_ready),
    .in_kind          (in_kind),
    .in_wave          (in_wave),
    .in_src0          (in_src0),
    .in_src1          (in_src1),
    .in_src2          (in_src2),
    .in_src_valid     (in_src_valid),
    .in_dst           (in_dst),
    .in_lane_mask     (in_lane_mask),
    .in_opcode        (in_opcode),
    .in_segments      (in_segments),
    .intake_valid     (intake_valid),
    .intake_kind      (intake_kind),
    .intake_wave      (intake_wave),
    .intake_src0      (intake_src0),
    .intake_src1      (intake_src1),
    .intake_src2      (intake_src2),
    .intake_src_valid (intake_src_valid),
    .intake_dst       (intake_dst),
    .intake_lane_mask (intake_lane_mask),
    .intake_opcode    (intake_opcode),
    .intake_segments  (intake_segments),
    .intake_pop       (intake_pop),
    .intake_stall     (intake_stall)
  );

  // CONTROL
  vrf_ctrl u_ctrl (
    .clk              (clk),
    .reset            (clk_reset),
    .intake_valid     (intake_valid),
    .intake_kind      (intake_kind),
    .intake_wave      (intake_wave),
    .intake_src0      (intake_src0),
    .intake_src1      (intake_src1),
    .intake_src2      (intake_src2),
    .intake_src_valid (intake_src_valid),
    .intake_dst       (intake_dst),
    .intake_lane_mask (intake_lane_mask),
    .intake_opcode    (intake_opcode),
    .intake_segments  (intake_segments),
    .intake_pop       (intake_pop),
    .intake_stall     (intake_stall),
    .read_enable      (read_enable),
    .read_row         (read_row),
    .read_collector   (read_collector),
    .read_slots       (read_slots),
    .select_valid     (select_valid),
    .select_collector (select_collector),
    .select_zero      (select_zero),
    .select_wave      (select_wave),
    .select_opcode    (select_opcode),
    .select_lane_mask (select_lane_mask),
    .select_dst_bank  (select_dst_bank),
    .select_dst_row   (select_dst_row),
    .select_error     (select_error),
    .dispatch_pop     (dispatch_pop),
    .stat_clear       (stat_clear),
    .decay_shift      (decay_shift),
    .stat_index       (stat_index),
    .stat_data        (stat_data),
    .test_mode        (test_mode),
    .scan_en          (scan_en),
    .scan_in          (scan_in[14:5]),
    .scan_out         (scan_out[14:5])
  );

  // DISPATCH STATION
  vrf_dispatch_station u_dispatch_station (
    .clk              (clk),
    .reset            (clk_reset),
    .select_valid     (select_valid),
    .select_wave      (select_wave),
    .select_opcode    (select_opcode),
    .select_lane_mask (select_lane_mask),
    .select_dst_bank  (select_dst_bank),
    .select_dst_row   (select_dst_row),
    .select_error     (select_error),
    .dsp_valid        (dsp_valid),
    .dsp_ready        (dsp_ready),
    .dsp_wave         (dsp_wave),
    .dsp_opcode       (dsp_opcode),
    .dsp_lane_mask    (dsp_lane_mask),
    .dsp_dst_bank     (dsp_dst_bank),
    .dsp_dst_row      (dsp_dst_row),
    .dsp_error        (dsp_error),
    .dispatch_take    (dispatch_take),
    .dispatch_pop     (dispatch_pop)
  );

  // WRITE-BACK STATION
  vrf_writeback_station u_writeback_station (
    .clk          (clk),
    .reset_port   (clk_reset_port),
    .wb_valid     (wb_valid),
    .wb_ready     (wb_ready),
    .write_accept (write_accept)
  );

  // LANE SLICES
  vrf_slice u_slice_0 (
    .clk              (clk),
    .reset            (clk_reset),
    .read_enable      (read_enable),
    .read_row         (read_row),
    .read_collector   (read_collector),
    .read_slots       (read_slots),
    .select_valid     (select_valid),
    .select_collector (select_collector),
    .select_zero      (select_zero),
    .dispatch_take    (dispatch_take),
    .operand0         (dsp_operand0[127:0]),
    .operand1         (dsp_operand1[127:0]),
    .operand2         (dsp_operand2[127:0]),
    .write_accept     (write_accept),
    .write_bank       (wb_bank),
    .write_row        (wb_row),
    .write_lane_mask  (wb_lane_mask[3:0]),
    .write_data       (wb_data[127:0]),
    .test_mode        (test_mode),
    .scan_en          (scan_en),
    .scan_in          (scan_in[26:15]),
    .scan_out         (scan_out[26:15])
  );

  vrf_slice u_slice_1 (
    .clk              (clk),
    .reset            (clk_reset),
    .read_enable      (read_enable),
    .read_row         (read_row),
    .read_collector   (read_collector),
    .read_slots       (read_slots),
    .select_valid     (select_valid),
    .select_collector (select_collector),
    .select_zero      (select_zero),
    .dispatch_take    (dispatch_take),
    .operand0         (dsp_operand0[255:128]),
    .operand1         (dsp_operand1[255:128]),
    .operand2         (dsp_operand2[255:128]),
    .write_accept     (write_accept),
    .write_bank       (wb_bank),
    .write_row        (wb_row),
    .write_lane_mask  (wb_lane_mask[7:4]),
    .write_data       (wb_data[255:128]),
    .test_mode        (test_mode),
    .scan_en          (scan_en),
    .scan_in          (scan_in[38:27]),
    .scan_out         (scan_out[38:27])
  );

  vrf_slice u_slice_2 (
    .clk              (clk),
    .reset            (clk_reset),
    .read_enable      (read_enable),
    .read_row         (read_row),
    .read_collector   (read_collector),
    .read_slots       (read_slots),
    .select_valid     (select_valid),
    .select_collector (select_collector),
    .select_zero      (select_zero),
    .dispatch_take    (dispatch_take),
    .operand0         (dsp_operand0[383:256]),
    .operand1         (dsp_operand1[383:256]),
    .operand2         (dsp_operand2[383:256]),
    .write_accept     (write_accept),
    .write_bank       (wb_bank),
    .write_row        (wb_row),
    .write_lane_mask  (wb_lane_mask[11:8]),
    .write_data       (wb_data[383:256]),
    .test_mode        (test_mode),
    .scan_en          (scan_en),
    .scan_in          (scan_in[50:39]),
    .scan_out         (scan_out[50:39])
  );

  vrf_slice u_slice_3 (
    .clk              (clk),
    .reset            (clk_reset),
    .read_enable      (read_enable),
    .read_row         (read_row),
    .read_collector   (read_collector),
    .read_slots       (read_slots),
    .select_valid     (select_valid),
    .select_collector (select_collector),
    .select_zero      (select_zero),
    .dispatch_take    (dispatch_take),
    .operand0         (dsp_operand0[511:384]),
    .operand1         (dsp_operand1[511:384]),
    .operand2         (dsp_operand2[511:384]),
    .write_accept     (write_accept),
    .write_bank       (wb_bank),
    .write_row        (wb_row),
    .write_lane_mask  (wb_lane_mask[15:12]),
    .write_data       (wb_data[511:384]),
    .test_mode        (test_mode),
    .scan_en          (scan_en),
    .scan_in          (scan_in[62:51]),
    .scan_out         (scan_out[62:51])
  );

  // AXI4-LITE SLAVE
  vrf_axi_slave u_axi_slave (
    .axi_clk         (axi_clk),
    .reset           (axi_reset),
    .reset_async     (axi_reset_async),
    .reset_port      (axi_reset_port),
    .clk_reset_port  (clk_reset_port),
    .axi_awvalid     (axi_awvalid),
    .axi_awready     (axi_awready),
    .axi_awaddr      (axi_awaddr),
    .axi_wvalid      (axi_wvalid),
    .axi_wready      (axi_wready),
    .axi_wdata       (axi_wdata),
    .axi_wstrb       (axi_wstrb),
    .axi_bvalid      (axi_bvalid),
    .axi_bready      (axi_bready),
    .axi_bresp       (axi_bresp),
    .axi_arvalid     (axi_arvalid),
    .axi_arready     (axi_arready),
    .axi_araddr      (axi_araddr),
    .axi_rvalid      (axi_rvalid),
    .axi_rready      (axi_rready),
    .axi_rdata       (axi_rdata),
    .axi_rresp       (axi_rresp),
    .request_toggle  (request_toggle),
    .request_write   (request_write),
    .request_address (request_address),
    .request_data    (request_data),
    .request_strobe  (request_strobe),
    .response_toggle (response_toggle),
    .response_error  (response_error),
    .response_data   (response_data),
    .response_held   (axi_response_held)
  );

  // REGISTERS
  vrf_registers u_registers (
    .clk             (clk),
    .reset           (clk_reset),
    .axi_reset       (axi_reset_seen),
    .request_toggle  (request_toggle),
    .request_write   (request_write),
    .request_address (request_address),
    .request_data    (request_data),
    .request_strobe  (request_strobe),
    .response_toggle (response_toggle),
    .response_error  (response_error),
    .response_data   (response_data),
    .decay_shift     (decay_shift),
    .stat_clear      (stat_clear),
    .stat_index      (stat_index),
    .stat_data       (stat_data)
  );

  // TOP SCAN CHAINS
  // The flow stitches the top's own chains, so their outputs are tied low here.
  assign scan_out[4:0] = '0;

endmodule
