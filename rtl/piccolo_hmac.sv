module piccolo_hmac
  import hmac_pkg::*;
(
  input  logic         clk,
  input  logic         cfg_clk,
  input  logic         rst_n,
  input  logic         cfg_rst_n,
  input  logic         test_mode,
  input  logic         scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [8:0]   scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [8:0]   scan_out,

  input  logic         s_hdr_tvalid,
  output logic         s_hdr_tready,
  input  logic [511:0] s_hdr_tdata,
  input  logic [63:0]  s_hdr_tkeep,
  input  logic         s_hdr_tlast,
  input  logic [63:0]  s_hdr_tuser,

  output logic         m_res_tvalid,
  input  logic         m_res_tready,
  output logic [511:0] m_res_tdata,
  output logic [63:0]  m_res_tkeep,
  output logic         m_res_tlast,
  output logic [71:0]  m_res_tuser,

  input  logic         s_axil_awvalid,
  output logic         s_axil_awready,
  input  logic [13:0]  s_axil_awaddr,
  input  logic         s_axil_wvalid,
  output logic         s_axil_wready,
  input  logic [31:0]  s_axil_wdata,
  input  logic [3:0]   s_axil_wstrb,
  output logic         s_axil_bvalid,
  input  logic         s_axil_bready,
  output logic [1:0]   s_axil_bresp,
  input  logic         s_axil_arvalid,
  output logic         s_axil_arready,
  input  logic [13:0]  s_axil_araddr,
  output logic         s_axil_rvalid,
  input  logic         s_axil_rready,
  output logic [31:0]  s_axil_rdata,
  output logic [1:0]   s_axil_rresp
);

  // clocks and resets
  logic       config_clock;
  logic       core_reset_n;
  logic       config_reset_n;
  logic [3:0] column_reset_n;

  top_reset_pipeline u_reset_pipeline (
    .clk            (clk),
    .cfg_clk        (cfg_clk),
    .rst_n          (rst_n),
    .cfg_rst_n      (cfg_rst_n),
    .test_mode      (test_mode),
    .config_clock   (config_clock),
    .core_reset_n   (core_reset_n),
    .config_reset_n (config_reset_n),
    .column_reset_n (column_reset_n)
  );

  // the top chain is stitched after placement
  assign scan_out[8] = 1'b0;

  // slice ports
  logic [7:0]             in_valid;
  logic [3:0][511:0]      in_data;
  logic [3:0]             in_last;
  logic [7:0]             in_job_valid;
  job_t                   in_job [4];
  logic [7:0]             in_credit;
  logic [7:0]             out_valid;
  logic [7:0]             out_ready;
  logic [7:0][511:0]      out_data;
  logic [7:0][63:0]       out_keep;
  logic [7:0]             out_last;
  logic [7:0][71:0]       out_user;
  logic [3:0]             key_valid;
  logic [3:0][5:0]        key_index;
  logic [3:0][4:0]        key_word;
  logic [3:0][31:0]       key_data;
  logic [7:0]             key_ready;

  // input stage
  logic         core_ready;
  logic         head_valid;
  logic [511:0] head_data;
  logic [6:0]   head_bytes;
  logic         head_last;
  logic [63:0]  head_user;
  logic         pop;

  top_input_stage u_input_stage (
    .clk          (clk),
    .reset_n      (core_reset_n),
    .scan_en      (scan_en),
    .core_ready   (core_ready),
    .s_hdr_tvalid (s_hdr_tvalid),
    .s_hdr_tready (s_hdr_tready),
    .s_hdr_tdata  (s_hdr_tdata),
    .s_hdr_tkeep  (s_hdr_tkeep),
    .s_hdr_tlast  (s_hdr_tlast),
    .s_hdr_tuser  (s_hdr_tuser),
    .head_valid   (head_valid),
    .head_data    (head_data),
    .head_bytes   (head_bytes),
    .head_last    (head_last),
    .head_user    (head_user),
    .head_pop     (pop)
  );

  // srh walker, its previous beat is the first broadcast stage
  logic pop_first;
  logic beat_valid;
  logic beat_last;
  logic job_valid;
  job_t job;
  logic credit_available;

  top_srh_walker u_srh_walker (
    .clk              (clk),
    .reset_n          (core_reset_n),
    .scan_en          (scan_en),
    .head_valid       (head_valid),
    .head_data        (head_data),
    .head_bytes       (head_bytes),
    .head_last        (head_last),
    .head_user        (head_user),
    .previous_beat    (in_data[0]),
    .credit_available (credit_available),
    .pop              (pop),
    .pop_first        (pop_first),
    .beat_valid       (beat_valid),
    .beat_last        (beat_last),
    .job_valid        (job_valid),
    .job              (job)
  );

  // dispatcher and order
  logic [2:0] first_target;
  logic [2:0] header_target;
  logic       order_push;
  logic [2:0] order_slice;
  logic [7:0] credit_return;
  logic       order_empty;
  logic [2:0] order_head;
  logic       order_pop;

  top_dispatcher u_dispatcher (
    .clk              (clk),
    .reset_n          (core_reset_n),
    .pop_first        (pop_first),
    .credit_return    (credit_return),
    .credit_available (credit_available),
    .first_target     (first_target),
    .header_target    (header_target),
    .order_push       (order_push),
    .order_slice      (order_slice)
  );

  top_order_fifo u_order_fifo (
    .clk        (clk),
    .reset_n    (core_reset_n),
    .scan_en    (scan_en),
    .push       (order_push),
    .push_slice (order_slice),
    .pop        (order_pop),
    .empty      (order_empty),
    .head_slice (order_head)
  );

  // key bus source
  logic        bus_key_valid;
  logic [5:0]  bus_key_index;
  logic [4:0]  bus_key_word;
  logic [31:0] bus_key_data;

  // broadcast chain, the east end of each array is left open
  /* verilator lint_off UNUSEDSIGNAL */
  logic [4:0]      chain_beat_load;
  logic [4:0]      chain_beat_valid;
  logic [4:0][2:0] chain_beat_target;
  logic [4:0]      chain_job_valid;
  logic [4:0][2:0] chain_job_target;
  /* verilator lint_on UNUSEDSIGNAL */

  assign chain_beat_load[0]   = pop;
  assign chain_beat_valid[0]  = beat_valid;
  assign chain_beat_target[0] = pop_first ? first_target : header_target;
  assign chain_job_valid[0]   = job_valid;
  assign chain_job_target[0]  = header_target;

  for (genvar c = 0; c < 4; c++) begin : g_broadcast
    logic [511:0] beat_data;
    logic         beat_last_in;
    job_t         job_in;

    if (c == 0) begin : g_first
      assign beat_data    = head_data;
      assign beat_last_in = beat_last;
      assign job_in       = job;
    end else begin : g_next
      assign beat_data    = in_data[c-1];
      assign beat_last_in = in_last[c-1];
      assign job_in       = in_job[c-1];
    end

    top_broadcast_stage #(.COLUMN(c)) u_broadcast_stage (
      .clk              (clk),
      .reset_n          (column_reset_n[c]),
      .scan_en          (scan_en),
      .beat_load        (chain_beat_load[c]),
      .beat_valid       (chain_beat_valid[c]),
      .beat_target      (chain_beat_target[c]),
      .beat_last        (beat_last_in),
      .beat_data        (beat_data),
      .job_valid        (chain_job_valid[c]),
      .job_target       (chain_job_target[c]),
      .job              (job_in),
      .key_valid        (bus_key_valid),
      .key_index        (bus_key_index),
      .key_word         (bus_key_word),
      .key_data         (bus_key_data),
      .in_valid         ({in_valid[c+4], in_valid[c]}),
      .in_data          (in_data[c]),
      .in_last          (in_last[c]),
      .in_job_valid     ({in_job_valid[c+4], in_job_valid[c]}),
      .in_job           (in_job[c]),
      .slice_key_valid  (key_valid[c]),
      .slice_key_index  (key_index[c]),
      .slice_key_word   (key_word[c]),
      .slice_key_data   (key_data[c]),
      .next_beat_valid  (chain_beat_valid[c+1]),
      .next_beat_target (chain_beat_target[c+1]),
      .next_job_valid   (chain_job_valid[c+1]),
      .next_job_target  (chain_job_target[c+1])
    );

    assign chain_beat_load[c+1] = chain_beat_valid[c+1];
  end

  // merge chain
  logic            advance_next;
  logic [7:0]      grant;
  logic [7:0]      done;
  logic [7:0]      key_ready_q;
  logic [4:0]      merge_valid;
  logic [4:0][511:0] merge_data;
  logic [4:0][63:0]  merge_keep;
  logic [4:0]      merge_last;
  logic [4:0][71:0]  merge_user;

  assign merge_valid[0] = 1'b0;
  assign merge_data[0]  = '0;
  assign merge_keep[0]  = '0;
  assign merge_last[0]  = 1'b0;
  assign merge_user[0]  = '0;

  for (genvar c = 0; c < 4; c++) begin : g_merge
    top_merge_stage #(
      .FIRST (c == 0)
    ) u_merge_stage (
      .clk           (clk),
      .reset_n       (column_reset_n[c]),
      .scan_en       (scan_en),
      .advance_next  (advance_next),
      .up_valid      (merge_valid[c]),
      .up_data       (merge_data[c]),
      .up_keep       (merge_keep[c]),
      .up_last       (merge_last[c]),
      .up_user       (merge_user[c]),
      .out_valid     ({out_valid[c+4], out_valid[c]}),
      .out_ready     ({out_ready[c+4], out_ready[c]}),
      .out_data      ({out_data[c+4], out_data[c]}),
      .out_keep      ({out_keep[c+4], out_keep[c]}),
      .out_last      ({out_last[c+4], out_last[c]}),
      .out_user      ({out_user[c+4], out_user[c]}),
      .in_credit     ({in_credit[c+4], in_credit[c]}),
      .key_ready     ({key_ready[c+4], key_ready[c]}),
      .grant         ({grant[c+4], grant[c]}),
      .done          ({done[c+4], done[c]}),
      .credit_return ({credit_return[c+4], credit_return[c]}),
      .key_ready_q   ({key_ready_q[c+4], key_ready_q[c]}),
      .down_valid    (merge_valid[c+1]),
      .down_data     (merge_data[c+1]),
      .down_keep     (merge_keep[c+1]),
      .down_last     (merge_last[c+1]),
      .down_user     (merge_user[c+1])
    );
  end

  top_merge_control u_merge_control (
    .clk          (clk),
    .reset_n      (core_reset_n),
    .advance_next (advance_next),
    .done         (done),
    .order_empty  (order_empty),
    .order_head   (order_head),
    .order_pop    (order_pop),
    .grant        (grant)
  );

  // output stage
  logic       count_valid;
  logic [7:0] count_verdict;

  top_output_stage u_output_stage (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .up_valid      (merge_valid[4]),
    .up_data       (merge_data[4]),
    .up_keep       (merge_keep[4]),
    .up_last       (merge_last[4]),
    .up_user       (merge_user[4]),
    .advance_next  (advance_next),
    .m_res_tvalid  (m_res_tvalid),
    .m_res_tready  (m_res_tready),
    .m_res_tdata   (m_res_tdata),
    .m_res_tkeep   (m_res_tkeep),
    .m_res_tlast   (m_res_tlast),
    .m_res_tuser   (m_res_tuser),
    .count_valid   (count_valid),
    .count_verdict (count_verdict)
  );

  // config
  logic             core_reset;
  logic [31:0]      pass_count;
  logic [31:0]      drop_count;
  logic [9:1][31:0] reason_count;
  logic             counter_clear;
  logic             status_clear;
  logic             key_request;
  logic [5:0]       key_request_index;
  logic [4:0]       key_request_word;
  logic [31:0]      key_request_data;
  logic             key_acknowledge;
  logic             key_error;

  top_register_file u_register_file (
    .clk           (clk),
    .reset_n       (core_reset_n),
    .scan_en       (scan_en),
    .count_valid   (count_valid),
    .count_verdict (count_verdict),
    .counter_clear (counter_clear),
    .status_clear  (status_clear),
    .key_ready     (key_ready_q),
    .core_ready    (core_ready),
    .core_reset    (core_reset),
    .pass_count    (pass_count),
    .drop_count    (drop_count),
    .reason_count  (reason_count)
  );

  top_axil_slave u_axil_slave (
    .config_clock      (config_clock),
    .reset_n           (config_reset_n),
    .scan_en           (scan_en),
    .s_axil_awvalid    (s_axil_awvalid),
    .s_axil_awready    (s_axil_awready),
    .s_axil_awaddr     (s_axil_awaddr),
    .s_axil_wvalid     (s_axil_wvalid),
    .s_axil_wready     (s_axil_wready),
    .s_axil_wdata      (s_axil_wdata),
    .s_axil_wstrb      (s_axil_wstrb),
    .s_axil_bvalid     (s_axil_bvalid),
    .s_axil_bready     (s_axil_bready),
    .s_axil_bresp      (s_axil_bresp),
    .s_axil_arvalid    (s_axil_arvalid),
    .s_axil_arready    (s_axil_arready),
    .s_axil_araddr     (s_axil_araddr),
    .s_axil_rvalid     (s_axil_rvalid),
    .s_axil_rready     (s_axil_rready),
    .s_axil_rdata      (s_axil_rdata),
    .s_axil_rresp      (s_axil_rresp),
    .core_ready        (core_ready),
    .core_reset        (core_reset),
    .pass_count        (pass_count),
    .drop_count        (drop_count),
    .reason_count      (reason_count),
    .counter_clear     (counter_clear),
    .status_clear      (status_clear),
    .key_request       (key_request),
    .key_request_index (key_request_index),
    .key_request_word  (key_request_word),
    .key_request_data  (key_request_data),
    .key_acknowledge   (key_acknowledge),
    .key_error         (key_error)
  );

  top_key_bridge u_key_bridge (
    .clk               (clk),
    .reset_n           (core_reset_n),
    .scan_en           (scan_en),
    .key_request       (key_request),
    .key_request_index (key_request_index),
    .key_request_word  (key_request_word),
    .key_request_data  (key_request_data),
    .core_ready        (core_ready),
    .key_acknowledge   (key_acknowledge),
    .key_error         (key_error),
    .key_valid         (bus_key_valid),
    .key_index         (bus_key_index),
    .key_word          (bus_key_word),
    .key_data          (bus_key_data)
  );

  // slices, column n mod 4, north row 0 to 3, south row 4 to 7
  hmac_slice u_slice_0 (
    .clk          (clk),
    .rst_n        (column_reset_n[0]),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .scan_in      (scan_in[0]),
    .scan_out     (scan_out[0]),
    .in_valid     (in_valid[0]),
    .in_data      (in_data[0]),
    .in_last      (in_last[0]),
    .in_job_valid (in_job_valid[0]),
    .in_job       (in_job[0]),
    .in_credit    (in_credit[0]),
    .out_valid    (out_valid[0]),
    .out_ready    (out_ready[0]),
    .out_data     (out_data[0]),
    .out_keep     (out_keep[0]),
    .out_last     (out_last[0]),
    .out_user     (out_user[0]),
    .key_valid    (key_valid[0]),
    .key_index    (key_index[0]),
    .key_word     (key_word[0]),
    .key_data     (key_data[0]),
    .key_ready    (key_ready[0])
  );

  hmac_slice u_slice_1 (
    .clk          (clk),
    .rst_n        (column_reset_n[1]),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .scan_in      (scan_in[1]),
    .scan_out     (scan_out[1]),
    .in_valid     (in_valid[1]),
    .in_data      (in_data[1]),
    .in_last      (in_last[1]),
    .in_job_valid (in_job_valid[1]),
    .in_job       (in_job[1]),
    .in_credit    (in_credit[1]),
    .out_valid    (out_valid[1]),
    .out_ready    (out_ready[1]),
    .out_data     (out_data[1]),
    .out_keep     (out_keep[1]),
    .out_last     (out_last[1]),
    .out_user     (out_user[1]),
    .key_valid    (key_valid[1]),
    .key_index    (key_index[1]),
    .key_word     (key_word[1]),
    .key_data     (key_data[1]),
    .key_ready    (key_ready[1])
  );

  hmac_slice u_slice_2 (
    .clk          (clk),
    .rst_n        (column_reset_n[2]),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .scan_in      (scan_in[2]),
    .scan_out     (scan_out[2]),
    .in_valid     (in_valid[2]),
    .in_data      (in_data[2]),
    .in_last      (in_last[2]),
    .in_job_valid (in_job_valid[2]),
    .in_job       (in_job[2]),
    .in_credit    (in_credit[2]),
    .out_valid    (out_valid[2]),
    .out_ready    (out_ready[2]),
    .out_data     (out_data[2]),
    .out_keep     (out_keep[2]),
    .out_last     (out_last[2]),
    .out_user     (out_user[2]),
    .key_valid    (key_valid[2]),
    .key_index    (key_index[2]),
    .key_word     (key_word[2]),
    .key_data     (key_data[2]),
    .key_ready    (key_ready[2])
  );

  hmac_slice u_slice_3 (
    .clk          (clk),
    .rst_n        (column_reset_n[3]),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .scan_in      (scan_in[3]),
    .scan_out     (scan_out[3]),
    .in_valid     (in_valid[3]),
    .in_data      (in_data[3]),
    .in_last      (in_last[3]),
    .in_job_valid (in_job_valid[3]),
    .in_job       (in_job[3]),
    .in_credit    (in_credit[3]),
    .out_valid    (out_valid[3]),
    .out_ready    (out_ready[3]),
    .out_data     (out_data[3]),
    .out_keep     (out_keep[3]),
    .out_last     (out_last[3]),
    .out_user     (out_user[3]),
    .key_valid    (key_valid[3]),
    .key_index    (key_index[3]),
    .key_word     (key_word[3]),
    .key_data     (key_data[3]),
    .key_ready    (key_ready[3])
  );

  hmac_slice u_slice_4 (
    .clk          (clk),
    .rst_n        (column_reset_n[0]),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .scan_in      (scan_in[4]),
    .scan_out     (scan_out[4]),
    .in_valid     (in_valid[4]),
    .in_data      (in_data[0]),
    .in_last      (in_last[0]),
    .in_job_valid (in_job_valid[4]),
    .in_job       (in_job[0]),
    .in_credit    (in_credit[4]),
    .out_valid    (out_valid[4]),
    .out_ready    (out_ready[4]),
    .out_data     (out_data[4]),
    .out_keep     (out_keep[4]),
    .out_last     (out_last[4]),
    .out_user     (out_user[4]),
    .key_valid    (key_valid[0]),
    .key_index    (key_index[0]),
    .key_word     (key_word[0]),
    .key_data     (key_data[0]),
    .key_ready    (key_ready[4])
  );

  hmac_slice u_slice_5 (
    .clk          (clk),
    .rst_n        (column_reset_n[1]),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .scan_in      (scan_in[5]),
    .scan_out     (scan_out[5]),
    .in_valid     (in_valid[5]),
    .in_data      (in_data[1]),
    .in_last      (in_last[1]),
    .in_job_valid (in_job_valid[5]),
    .in_job       (in_job[1]),
    .in_credit    (in_credit[5]),
    .out_valid    (out_valid[5]),
    .out_ready    (out_ready[5]),
    .out_data     (out_data[5]),
    .out_keep     (out_keep[5]),
    .out_last     (out_last[5]),
    .out_user     (out_user[5]),
    .key_valid    (key_valid[1]),
    .key_index    (key_index[1]),
    .key_word     (key_word[1]),
    .key_data     (key_data[1]),
    .key_ready    (key_ready[5])
  );

  hmac_slice u_slice_6 (
    .clk          (clk),
    .rst_n        (column_reset_n[2]),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .scan_in      (scan_in[6]),
    .scan_out     (scan_out[6]),
    .in_valid     (in_valid[6]),
    .in_data      (in_data[2]),
    .in_last      (in_last[2]),
    .in_job_valid (in_job_valid[6]),
    .in_job       (in_job[2]),
    .in_credit    (in_credit[6]),
    .out_valid    (out_valid[6]),
    .out_ready    (out_ready[6]),
    .out_data     (out_data[6]),
    .out_keep     (out_keep[6]),
    .out_last     (out_last[6]),
    .out_user     (out_user[6]),
    .key_valid    (key_valid[2]),
    .key_index    (key_index[2]),
    .key_word     (key_word[2]),
    .key_data     (key_data[2]),
    .key_ready    (key_ready[6])
  );

  hmac_slice u_slice_7 (
    .clk          (clk),
    .rst_n        (column_reset_n[3]),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .scan_in      (scan_in[7]),
    .scan_out     (scan_out[7]),
    .in_valid     (in_valid[7]),
    .in_data      (in_data[3]),
    .in_last      (in_last[3]),
    .in_job_valid (in_job_valid[7]),
    .in_job       (in_job[3]),
    .in_credit    (in_credit[7]),
    .out_valid    (out_valid[7]),
    .out_ready    (out_ready[7]),
    .out_data     (out_data[7]),
    .out_keep     (out_keep[7]),
    .out_last     (out_last[7]),
    .out_user     (out_user[7]),
    .key_valid    (key_valid[3]),
    .key_index    (key_index[3]),
    .key_word     (key_word[3]),
    .key_data     (key_data[3]),
    .key_ready    (key_ready[7])
  );

endmodule
