// Mousebird-IPP top

module ipp_top (
  input  logic          clk,
  input  logic          rst_n,
  input  logic [7:0]    dsc_valid,
  input  logic [1023:0] dsc_data,
  output logic [7:0]    dsc_ready,
  output logic [7:0]    dec_valid,
  output logic [511:0]  dec_data,
  input  logic [7:0]    dec_ready,
  input  logic          pclk,
  input  logic          apb_presetn,
  input  logic          apb_psel,
  input  logic          apb_penable,
  input  logic          apb_pwrite,
  input  logic [15:0]   apb_paddr,
  input  logic [31:0]   apb_pwdata,
  output logic [31:0]   apb_prdata,
  output logic          apb_pready,
  output logic          apb_pslverr,
  input  logic          tck,
  input  logic          tms,
  input  logic          tdi,
  output logic          tdo,
  input  logic [7:0]    scan_in,
  output logic [7:0]    scan_out,
  input  logic          scan_en,
  input  logic          test_mode
);

  logic          slice_reset_n;
  logic          port_enable;
  logic          lane_reset_n;
  logic          control_reset_n;
  logic          core_held;

  logic          write_request;
  logic [2:0]    write_table;
  logic [7:0]    write_address;
  logic [63:0]   write_data;
  logic          write_ack;
  logic          write_issue;
  logic          read_request;
  logic [2:0]    read_slice;
  logic [2:0]    read_event;
  logic [31:0]   read_data;
  logic          read_ack;
  logic [7:0]    read_select;
  logic [2:0]    read_event_select;
  logic [255:0]  slice_counts;

  logic          tw_valid;
  logic [2:0]    tw_table;
  logic [7:0]    tw_addr;
  logic [63:0]   tw_data;
  logic [7:0]    tw_ack;
  logic [7:0]    slice_ack;

  logic          hold_out;
  logic          enable_out;
  logic          valid_out;
  logic [1:0]    op_out;
  logic [7:0]    address_out;
  logic          data_out;
  logic          clear_out;
  logic          bist_hold;
  logic          bist_en;
  logic          bist_valid;
  logic [1:0]    bist_op;
  logic [7:0]    bist_addr;
  logic          bist_data;
  logic          bist_clear;
  logic [7:0]    bist_quiet;
  logic [63:0]   bist_fail;
  logic [7:0]    slice_quiet;
  logic [63:0]   slice_fail;
  logic          mbist_running;
  logic          mbist_done;
  logic [78:0]   mbist_result;
  logic          start_flag;

  logic [7:0]    slice_dec_valid;
  logic [511:0]  slice_dec_data;
  logic [7:0]    slice_dec_ready;
  logic [7:0]    skid_idle;
  logic [39:0]   events;

  // Scan chains are stitched after placement
  assign scan_out = 8'd0;

  // Core reset staging
  ipp_core_reset u_core_reset (
    .clk             (clk),
    .rst_n           (rst_n),
    .slice_reset_n   (slice_reset_n),
    .port_enable     (port_enable),
    .lane_reset_n    (lane_reset_n),
    .control_reset_n (control_reset_n),
    .core_held       (core_held)
  );

  // APB slave
  ipp_apb_slave u_apb_slave (
    .pclk          (pclk),
    .apb_presetn   (apb_presetn),
    .scan_en       (scan_en),
    .apb_psel      (apb_psel),
    .apb_penable   (apb_penable),
    .apb_pwrite    (apb_pwrite),
    .apb_paddr     (apb_paddr),
    .apb_pwdata    (apb_pwdata),
    .apb_prdata    (apb_prdata),
    .apb_pready    (apb_pready),
    .apb_pslverr   (apb_pslverr),
    .write_request (write_request),
    .write_table   (write_table),
    .write_address (write_address),
    .write_data    (write_data),
    .write_ack     (write_ack),
    .read_request  (read_request),
    .read_slice    (read_slice),
    .read_event    (read_event),
    .read_data     (read_data),
    .read_ack      (read_ack),
    .core_held     (core_held)
  );

  // Table-write broadcaster, held while MBIST owns the slices
  ipp_broadcaster u_broadcaster (
    .clk             (clk),
    .control_reset_n (control_reset_n),
    .write_request   (write_request),
    .hold            (hold_out),
    .slice_ack       (slice_ack),
    .issue           (write_issue),
    .write_ack       (write_ack)
  );

  // Counter reads
  ipp_counter_read u_counter_read (
    .clk          (clk),
    .lane_reset_n (lane_reset_n),
    .scan_en      (scan_en),
    .read_request (read_request),
    .read_slice   (read_slice),
    .read_event   (read_event),
    .slice_select (read_select),
    .event_select (read_event_select),
    .slice_counts (slice_counts),
    .read_data    (read_data),
    .read_ack     (read_ack)
  );

  // TAP
  ipp_tap u_tap (
    .tck           (tck),
    .tms           (tms),
    .tdi           (tdi),
    .tdo           (tdo),
    .mbist_running (mbist_running),
    .mbist_done    (mbist_done),
    .mbist_result  (mbist_result),
    .start_flag    (start_flag)
  );

  // MBIST sequencer
  ipp_mbist_sequencer u_mbist_sequencer (
    .clk             (clk),
    .control_reset_n (control_reset_n),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .start_flag      (start_flag),
    .slice_quiet     (slice_quiet),
    .skid_idle       (skid_idle),
    .slice_fail      (slice_fail),
    .bist_hold       (hold_out),
    .bist_en         (enable_out),
    .bist_valid      (valid_out),
    .bist_op         (op_out),
    .bist_addr       (address_out),
    .bist_data       (data_out),
    .bist_clear      (clear_out),
    .running         (mbist_running),
    .done            (mbist_done),
    .result          (mbist_result)
  );

  // Spine registers
  ipp_spine u_spine (
    .clk             (clk),
    .control_reset_n (control_reset_n),
    .scan_en         (scan_en),
    .issue           (write_issue),
    .write_table     (write_table),
    .write_address   (write_address),
    .write_data      (write_data),
    .tw_valid        (tw_valid),
    .tw_table        (tw_table),
    .tw_addr         (tw_addr),
    .tw_data         (tw_data),
    .hold_in         (hold_out),
    .enable_in       (enable_out),
    .valid_in        (valid_out),
    .op_in           (op_out),
    .address_in      (address_out),
    .data_in         (data_out),
    .clear_in        (clear_out),
    .bist_hold       (bist_hold),
    .bist_en         (bist_en),
    .bist_valid      (bist_valid),
    .bist_op         (bist_op),
    .bist_addr       (bist_addr),
    .bist_data       (bist_data),
    .bist_clear      (bist_clear),
    .tw_ack          (tw_ack),
    .bist_quiet      (bist_quiet),
    .bist_fail       (bist_fail),
    .slice_ack       (slice_ack),
    .slice_quiet     (slice_quiet),
    .slice_fail      (slice_fail)
  );

  // Decision skids and event counters of each slice
  for (genvar s = 0; s < 8; s++) begin : g_lane
    ipp_decision_skid u_skid (
      .clk          (clk),
      .lane_reset_n (lane_reset_n),
      .port_enable  (port_enable),
      .scan_en      (scan_en),
      .in_valid     (slice_dec_valid[s]),
      .in_data      (slice_dec_data[64*s +: 64]),
      .in_ready     (slice_dec_ready[s]),
      .out_valid    (dec_valid[s]),
      .out_data     (dec_data[64*s +: 64]),
      .out_ready    (dec_ready[s]),
      .idle         (skid_idle[s])
    );

    ipp_event_counters u_counters (
      .clk          (clk),
      .lane_reset_n (lane_reset_n),
      .scan_en      (scan_en),
      .events       (events[5*s +: 5]),
      .read_select  (read_select[s]),
      .read_event   (read_event_select),
      .read_count   (slice_counts[32*s +: 32])
    );
  end

  // Slice 0
  ipp_slice u_slice0 (
    .clk              (clk),
    .rst_n            (slice_reset_n),
    .dsc_valid        (dsc_valid[0]),
    .dsc_data         (dsc_data[127:0]),
    .dsc_ready        (dsc_ready[0]),
    .dec_valid        (slice_dec_valid[0]),
    .dec_data         (slice_dec_data[63:0]),
    .dec_ready        (slice_dec_ready[0]),
    .tw_valid         (tw_valid),
    .tw_table         (tw_table),
    .tw_addr          (tw_addr),
    .tw_data          (tw_data),
    .tw_ack           (tw_ack[0]),
    .evt_bridged      (events[0]),
    .evt_routed       (events[1]),
    .evt_dropped      (events[2]),
    .evt_parity       (events[3]),
    .evt_backpressure (events[4]),
    .bist_hold        (bist_hold),
    .bist_quiet       (bist_quiet[0]),
    .bist_en          (bist_en),
    .bist_valid       (bist_valid),
    .bist_op          (bist_op),
    .bist_addr        (bist_addr),
    .bist_data        (bist_data),
    .bist_clear       (bist_clear),
    .bist_fail        (bist_fail[7:0]),
    .scan_in          (scan_in[0]),
    .scan_out         (),
    .scan_en          (scan_en),
    .test_mode        (test_mode)
  );

  // Slice 1
  ipp_slice u_slice1 (
    .clk              (clk),
    .rst_n            (slice_reset_n),
    .dsc_valid        (dsc_valid[1]),
    .dsc_data         (dsc_data[255:128]),
    .dsc_ready        (dsc_ready[1]),
    .dec_valid        (slice_dec_valid[1]),
    .dec_data         (slice_dec_data[127:64]),
    .dec_ready        (slice_dec_ready[1]),
    .tw_valid         (tw_valid),
    .tw_table         (tw_table),
    .tw_addr          (tw_addr),
    .tw_data          (tw_data),
    .tw_ack           (tw_ack[1]),
    .evt_bridged      (events[5]),
    .evt_routed       (events[6]),
    .evt_dropped      (events[7]),
    .evt_parity       (events[8]),
    .evt_backpressure (events[9]),
    .bist_hold        (bist_hold),
    .bist_quiet       (bist_quiet[1]),
    .bist_en          (bist_en),
    .bist_valid       (bist_valid),
    .bist_op          (bist_op),
    .bist_addr        (bist_addr),
    .bist_data        (bist_data),
    .bist_clear       (bist_clear),
    .bist_fail        (bist_fail[15:8]),
    .scan_in          (scan_in[1]),
    .scan_out         (),
    .scan_en          (scan_en),
    .test_mode        (test_mode)
  );

  // Slice 2
  ipp_slice u_slice2 (
    .clk              (clk),
    .rst_n            (slice_reset_n),
    .dsc_valid        (dsc_valid[2]),
    .dsc_data         (dsc_data[383:256]),
    .dsc_ready        (dsc_ready[2]),
    .dec_valid        (slice_dec_valid[2]),
    .dec_data         (slice_dec_data[191:128]),
    .dec_ready        (slice_dec_ready[2]),
    .tw_valid         (tw_valid),
    .tw_table         (tw_table),
    .tw_addr          (tw_addr),
    .tw_data          (tw_data),
    .tw_ack           (tw_ack[2]),
    .evt_bridged      (events[10]),
    .evt_routed       (events[11]),
    .evt_dropped      (events[12]),
    .evt_parity       (events[13]),
    .evt_backpressure (events[14]),
    .bist_hold        (bist_hold),
    .bist_quiet       (bist_quiet[2]),
    .bist_en          (bist_en),
    .bist_valid       (bist_valid),
    .bist_op          (bist_op),
    .bist_addr        (bist_addr),
    .bist_data        (bist_data),
    .bist_clear       (bist_clear),
    .bist_fail        (bist_fail[23:16]),
    .scan_in          (scan_in[2]),
    .scan_out         (),
    .scan_en          (scan_en),
    .test_mode        (test_mode)
  );

  // Slice 3
  ipp_slice u_slice3 (
    .clk              (clk),
    .rst_n            (slice_reset_n),
    .dsc_valid        (dsc_valid[3]),
    .dsc_data         (dsc_data[511:384]),
    .dsc_ready        (dsc_ready[3]),
    .dec_valid        (slice_dec_valid[3]),
    .dec_data         (slice_dec_data[255:192]),
    .dec_ready        (slice_dec_ready[3]),
    .tw_valid         (tw_valid),
    .tw_table         (tw_table),
    .tw_addr          (tw_addr),
    .tw_data          (tw_data),
    .tw_ack           (tw_ack[3]),
    .evt_bridged      (events[15]),
    .evt_routed       (events[16]),
    .evt_dropped      (events[17]),
    .evt_parity       (events[18]),
    .evt_backpressure (events[19]),
    .bist_hold        (bist_hold),
    .bist_quiet       (bist_quiet[3]),
    .bist_en          (bist_en),
    .bist_valid       (bist_valid),
    .bist_op          (bist_op),
    .bist_addr        (bist_addr),
    .bist_data        (bist_data),
    .bist_clear       (bist_clear),
    .bist_fail        (bist_fail[31:24]),
    .scan_in          (scan_in[3]),
    .scan_out         (),
    .scan_en          (scan_en),
    .test_mode        (test_mode)
  );

  // Slice 4
  ipp_slice u_slice4 (
    .clk              (clk),
    .rst_n            (slice_reset_n),
    .dsc_valid        (dsc_valid[4]),
    .dsc_data         (dsc_data[639:512]),
    .dsc_ready        (dsc_ready[4]),
    .dec_valid        (slice_dec_valid[4]),
    .dec_data         (slice_dec_data[319:256]),
    .dec_ready        (slice_dec_ready[4]),
    .tw_valid         (tw_valid),
    .tw_table         (tw_table),
    .tw_addr          (tw_addr),
    .tw_data          (tw_data),
    .tw_ack           (tw_ack[4]),
    .evt_bridged      (events[20]),
    .evt_routed       (events[21]),
    .evt_dropped      (events[22]),
    .evt_parity       (events[23]),
    .evt_backpressure (events[24]),
    .bist_hold        (bist_hold),
    .bist_quiet       (bist_quiet[4]),
    .bist_en          (bist_en),
    .bist_valid       (bist_valid),
    .bist_op          (bist_op),
    .bist_addr        (bist_addr),
    .bist_data        (bist_data),
    .bist_clear       (bist_clear),
    .bist_fail        (bist_fail[39:32]),
    .scan_in          (scan_in[4]),
    .scan_out         (),
    .scan_en          (scan_en),
    .test_mode        (test_mode)
  );

  // Slice 5
  ipp_slice u_slice5 (
    .clk              (clk),
    .rst_n            (slice_reset_n),
    .dsc_valid        (dsc_valid[5]),
    .dsc_data         (dsc_data[767:640]),
    .dsc_ready        (dsc_ready[5]),
    .dec_valid        (slice_dec_valid[5]),
    .dec_data         (slice_dec_data[383:320]),
    .dec_ready        (slice_dec_ready[5]),
    .tw_valid         (tw_valid),
    .tw_table         (tw_table),
    .tw_addr          (tw_addr),
    .tw_data          (tw_data),
    .tw_ack           (tw_ack[5]),
    .evt_bridged      (events[25]),
    .evt_routed       (events[26]),
    .evt_dropped      (events[27]),
    .evt_parity       (events[28]),
    .evt_backpressure (events[29]),
    .bist_hold        (bist_hold),
    .bist_quiet       (bist_quiet[5]),
    .bist_en          (bist_en),
    .bist_valid       (bist_valid),
    .bist_op          (bist_op),
    .bist_addr        (bist_addr),
    .bist_data        (bist_data),
    .bist_clear       (bist_clear),
    .bist_fail        (bist_fail[47:40]),
    .scan_in          (scan_in[5]),
    .scan_out         (),
    .scan_en          (scan_en),
    .test_mode        (test_mode)
  );

  // Slice 6
  ipp_slice u_slice6 (
    .clk              (clk),
    .rst_n            (slice_reset_n),
    .dsc_valid        (dsc_valid[6]),
    .dsc_data         (dsc_data[895:768]),
    .dsc_ready        (dsc_ready[6]),
    .dec_valid        (slice_dec_valid[6]),
    .dec_data         (slice_dec_data[447:384]),
    .dec_ready        (slice_dec_ready[6]),
    .tw_valid         (tw_valid),
    .tw_table         (tw_table),
    .tw_addr          (tw_addr),
    .tw_data          (tw_data),
    .tw_ack           (tw_ack[6]),
    .evt_bridged      (events[30]),
    .evt_routed       (events[31]),
    .evt_dropped      (events[32]),
    .evt_parity       (events[33]),
    .evt_backpressure (events[34]),
    .bist_hold        (bist_hold),
    .bist_quiet       (bist_quiet[6]),
    .bist_en          (bist_en),
    .bist_valid       (bist_valid),
    .bist_op          (bist_op),
    .bist_addr        (bist_addr),
    .bist_data        (bist_data),
    .bist_clear       (bist_clear),
    .bist_fail        (bist_fail[55:48]),
    .scan_in          (scan_in[6]),
    .scan_out         (),
    .scan_en          (scan_en),
    .test_mode        (test_mode)
  );

  // Slice 7
  ipp_slice u_slice7 (
    .clk              (clk),
    .rst_n            (slice_reset_n),
    .dsc_valid        (dsc_valid[7]),
    .dsc_data         (dsc_data[1023:896]),
    .dsc_ready        (dsc_ready[7]),
    .dec_valid        (slice_dec_valid[7]),
    .dec_data         (slice_dec_data[511:448]),
    .dec_ready        (slice_dec_ready[7]),
    .tw_valid         (tw_valid),
    .tw_table         (tw_table),
    .tw_addr          (tw_addr),
    .tw_data          (tw_data),
    .tw_ack           (tw_ack[7]),
    .evt_bridged      (events[35]),
    .evt_routed       (events[36]),
    .evt_dropped      (events[37]),
    .evt_parity       (events[38]),
    .evt_backpressure (events[39]),
    .bist_hold        (bist_hold),
    .bist_quiet       (bist_quiet[7]),
    .bist_en          (bist_en),
    .bist_valid       (bist_valid),
    .bist_op          (bist_op),
    .bist_addr        (bist_addr),
    .bist_data        (bist_data),
    .bist_clear       (bist_clear),
    .bist_fail        (bist_fail[63:56]),
    .scan_in          (scan_in[7]),
    .scan_out         (),
    .scan_en          (scan_en),
    .test_mode        (test_mode)
  );

endmodule
