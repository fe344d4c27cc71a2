// ----------------------------------------------------------------------
// qzpe.sv : Qualicum-ZPE top level, unit wiring and resets
// ----------------------------------------------------------------------

module qzpe #(
  parameter int LANES   = 8,
  parameter int ENGINES = LANES / 2
) (
  input  logic         clk_core,
  input  logic         rst_core_n,
  input  logic         clk_fab,
  input  logic         rst_fab_n,

  input  logic [255:0] s_axis_tdata,
  input  logic [31:0]  s_axis_tkeep,
  input  logic         s_axis_tlast,
  input  logic [0:0]   s_axis_tuser,
  input  logic         s_axis_tvalid,
  output logic         s_axis_tready,

  output logic [127:0] m_axis_tdata,
  output logic [15:0]  m_axis_tkeep,
  output logic         m_axis_tlast,
  output logic [0:0]   m_axis_tuser,
  output logic         m_axis_tvalid,
  input  logic         m_axis_tready,

  output logic [47:0]  m_axi_araddr,
  output logic [7:0]   m_axi_arlen,
  output logic [2:0]   m_axi_arsize,
  output logic [1:0]   m_axi_arburst,
  output logic [3:0]   m_axi_arcache,
  output logic [2:0]   m_axi_arprot,
  output logic         m_axi_arvalid,
  input  logic         m_axi_arready,
  input  logic [255:0] m_axi_rdata,
  input  logic [1:0]   m_axi_rresp,
  input  logic         m_axi_rlast,
  input  logic         m_axi_rvalid,
  output logic         m_axi_rready,

  input  logic         scan_en,
  input  logic [17:0]  scan_in,
  output logic [17:0]  scan_out
);

  // ----------------------------------------------------------------------
  // Resets
  // ----------------------------------------------------------------------

  logic core_rst_by_core;
  logic core_rst_by_fab;
  logic fab_rst_by_core;
  logic fab_rst;
  logic core_rst;
  logic fab_side_rst;

  qzpe_reset_sync u_core_rst_core (
    .clk       (clk_core),
    .rst_n_raw (rst_core_n),
    .rst       (core_rst_by_core)
  );

  qzpe_reset_sync u_core_rst_fab (
    .clk       (clk_core),
    .rst_n_raw (rst_fab_n),
    .rst       (core_rst_by_fab)
  );

  qzpe_reset_sync u_fab_rst_core (
    .clk       (clk_fab),
    .rst_n_raw (rst_core_n),
    .rst       (fab_rst_by_core)
  );

  qzpe_reset_sync u_fab_rst_fab (
    .clk       (clk_fab),
    .rst_n_raw (rst_fab_n),
    .rst       (fab_rst)
  );

  // Either reset clears the core domain, while in the fabric domain the
  // core reset reaches only the clock-crossing halves and the flush state
  assign core_rst     = core_rst_by_core | core_rst_by_fab;
  assign fab_side_rst = fab_rst | fab_rst_by_core;

  // Each core unit takes its reset from a register of its own, so that its
  // reset tree has a whole cycle. The stream ports' valid and ready
  // registers also take core_rst itself and still fall within three cycles.
  logic rst_in_port;
  logic rst_ctrl;
  logic rst_block_buf;
  logic rst_scanner;
  logic rst_match_table;
  logic rst_match_select;
  logic rst_fse_build;
  logic rst_seq_encode;
  logic rst_frame_writer;
  logic rst_out_port;
  logic rst_ref_fetch;
  logic rst_addr_fifo;
  logic rst_data_fifo;

  always_ff @(posedge clk_core) begin
    rst_in_port      <= core_rst;
    rst_ctrl         <= core_rst;
    rst_block_buf    <= core_rst;
    rst_scanner      <= core_rst;
    rst_match_table  <= core_rst;
    rst_match_select <= core_rst;
    rst_fse_build    <= core_rst;
    rst_seq_encode   <= core_rst;
    rst_frame_writer <= core_rst;
    rst_out_port     <= core_rst;
    rst_ref_fetch    <= core_rst;
    rst_addr_fifo    <= core_rst;
    rst_data_fifo    <= core_rst;
  end

  // Scan chains are stitched in the layout flow
  assign scan_out = '0;

  // ----------------------------------------------------------------------
  // Unit signals
  // ----------------------------------------------------------------------

  // commands
  logic                      cmd_valid;
  logic [7:0]                cmd_opcode;
  logic [7:0]                cmd_tag;
  logic [47:0]               cmd_base;
  logic [31:0]               cmd_len;
  logic                      cmd_ready;
  logic                      cmd_deciding;
  logic                      cmd_load_start;
  logic                      cmd_encode_start;
  logic [47:0]               ref_base;
  logic [21:0]               ref_len;
  logic [21:0]               loaded_len;
  logic [26:0]               file_len;

  // file data
  logic                      data_expect;
  logic [26:0]               data_len;
  logic                      data_end;
  logic [2:0]                data_code;
  logic [26:0]               wr_pos;
  logic                      wr_end;
  logic [1:0]                slot_release;
  logic [1:0]                slot_scan_done;

  // completion and status
  logic                      load_done;
  logic [31:0]               load_entries;
  logic                      frame_done;
  logic [31:0]               frame_bytes;
  logic [31:0]               frame_seqs;
  logic [15:0]               frame_blocks;
  logic                      reads_idle;
  logic [15:0]               read_errors;
  logic                      stat_valid;
  logic [127:0]              stat_data;
  logic                      stat_ready;

  // block buffer ports
  logic                      buf_wr_valid;
  logic [10:0]               buf_wr_addr;
  logic [255:0]              buf_wr_data;
  logic                      buf_lit_req;
  logic [10:0]               buf_lit_addr;
  logic                      buf_lit_gnt;
  logic [127:0]              buf_lit_rdata;
  logic                      buf_lit_rvalid;
  logic [ENGINES-1:0]        buf_ext_req;
  logic [ENGINES-1:0][10:0]  buf_ext_addr;
  logic [ENGINES-1:0]        buf_ext_gnt;
  logic [ENGINES-1:0][127:0] buf_ext_rdata;
  logic [ENGINES-1:0]        buf_ext_rvalid;
  logic                      buf_scan_req;
  logic [10:0]               buf_scan_addr;
  logic                      buf_scan_gnt;
  logic [127:0]              buf_scan_rdata;
  logic                      buf_scan_rvalid;

  // reference load stream
  logic                      ld_valid;
  logic [255:0]              ld_data;
  logic [5:0]                ld_count;
  logic                      ld_last;
  logic                      ld_ready;

  // engine reference reads
  logic [ENGINES-1:0]        rq_valid;
  logic [ENGINES-1:0][20:0]  rq_off;
  logic [ENGINES-1:0][4:0]   rq_beats;
  logic [ENGINES-1:0]        rq_ready;
  logic [ENGINES-1:0]        rd_valid;
  logic [255:0]              rd_data;
  logic                      rd_err;
  logic [ENGINES-1:0]        rd_ready;

  // candidates and match table
  logic                      cand_valid;
  logic [25:0]               cand_pos;
  logic [20:0]               cand_ref;
  logic                      cand_ready;
  logic [26:0]               scan_done_pos;
  logic [26:0]               skip_pos;
  logic                      table_clear_busy;
  logic [LANES-1:0]          table_req_valid;
  logic                      table_req_insert;
  logic [LANES-1:0][7:0]     table_req_bank;
  logic [LANES-1:0][7:0]     table_req_row;
  logic [LANES-1:0][10:0]    table_req_tag;
  logic [20:0]               table_req_pos;
  logic [LANES-1:0]          table_req_accept;
  logic [7:0]                table_bank_busy;
  logic [7:0]                table_bank_hit;
  logic [7:0][20:0]          table_bank_ref;

  // sequences and block ends
  logic                      seq_wr_valid;
  logic                      seq_wr_slot;
  logic [7:0]                seq_wr_index;
  logic [63:0]               seq_wr_data;
  logic [5:0]                seq_wr_llcode;
  logic [5:0]                seq_wr_mlcode;
  logic [4:0]                seq_wr_ofcode;
  logic                      blk_valid;
  logic                      blk_slot;
  logic [8:0]                blk_nseq;
  logic [15:0]               blk_size;
  logic                      blk_last;
  logic                      blk_ready;
  logic [1:0]                seq_slot_free;
  logic [15:0]               encode_errors;
  logic                      engines_idle;

  // table build
  logic                      build_start;
  logic                      build_slot;
  logic [8:0]                build_nseq;
  logic                      build_done;
  logic                      ll_rle;
  logic                      of_rle;
  logic                      ml_rle;
  logic [7:0]                desc_total;
  logic                      desc_start;
  logic                      desc_valid;
  logic [55:0]               desc_data;
  logic [5:0]                desc_count;
  logic                      desc_pad;
  logic                      desc_last;
  logic                      desc_ready;
  logic [5:0]                ll_lookup_code;
  logic [6:0]                ll_lookup_start;
  logic [6:0]                ll_lookup_next;
  logic [5:0]                ml_lookup_code;
  logic [6:0]                ml_lookup_start;
  logic [6:0]                ml_lookup_next;
  logic [4:0]                of_lookup_code;
  logic [6:0]                of_lookup_start;
  logic [6:0]                of_lookup_next;

  // sequence passes
  logic                      pass_start;
  logic [1:0]                pass_mode;
  logic                      pass_slot;
  logic [8:0]                pass_nseq;
  logic                      size_done;
  logic [11:0]               size_bytes;
  logic [14:0]               size_matched;
  logic                      span_valid;
  logic [14:0]               span_literals;
  logic [14:0]               span_match;
  logic                      span_ready;
  logic                      bits_valid;
  logic [79:0]               bits_data;
  logic [6:0]                bits_count;
  logic                      bits_last;
  logic                      bits_ready;

  // frame beats
  logic                      frm_valid;
  logic [127:0]              frm_data;
  logic [15:0]               frm_keep;
  logic                      frm_last;
  logic                      frm_ready;

  // clock crossing
  logic                      areq_valid;
  logic [46:0]               areq_data;
  logic                      areq_ready;
  logic                      fab_areq_valid;
  logic [46:0]               fab_areq_data;
  logic                      fab_areq_ready;
  logic                      resp_valid;
  logic [258:0]              resp_data;
  logic                      resp_ready;
  logic                      fab_resp_valid;
  logic [258:0]              fab_resp_data;
  logic [3:0]                fab_resp_free;

  // ----------------------------------------------------------------------
  // Input port and control
  // ----------------------------------------------------------------------

  qzpe_in_port u_in_port (
    .clk            (clk_core),
    .rst            (rst_in_port),
    .rst_port       (core_rst),
    .scan_en        (scan_en),
    .s_axis_tdata   (s_axis_tdata),
    .s_axis_tkeep   (s_axis_tkeep),
    .s_axis_tlast   (s_axis_tlast),
    .s_axis_tuser   (s_axis_tuser),
    .s_axis_tvalid  (s_axis_tvalid),
    .s_axis_tready  (s_axis_tready),
    .cmd_valid      (cmd_valid),
    .cmd_opcode     (cmd_opcode),
    .cmd_tag        (cmd_tag),
    .cmd_base       (cmd_base),
    .cmd_len        (cmd_len),
    .cmd_ready      (cmd_ready),
    .cmd_deciding   (cmd_deciding),
    .data_expect    (data_expect),
    .data_len       (data_len),
    .data_end       (data_end),
    .data_code      (data_code),
    .wr_valid       (buf_wr_valid),
    .wr_addr        (buf_wr_addr),
    .wr_data        (buf_wr_data),
    .wr_pos         (wr_pos),
    .wr_end         (wr_end),
    .slot_release   (slot_release),
    .slot_scan_done (slot_scan_done)
  );

  qzpe_ctrl u_ctrl (
    .clk              (clk_core),
    .rst              (rst_ctrl),
    .cmd_valid        (cmd_valid),
    .cmd_opcode       (cmd_opcode),
    .cmd_tag          (cmd_tag),
    .cmd_base         (cmd_base),
    .cmd_len          (cmd_len),
    .cmd_ready        (cmd_ready),
    .cmd_deciding     (cmd_deciding),
    .data_expect      (data_expect),
    .data_len         (data_len),
    .data_end         (data_end),
    .data_code        (data_code),
    .cmd_load_start   (cmd_load_start),
    .cmd_encode_start (cmd_encode_start),
    .ref_base         (ref_base),
    .ref_len          (ref_len),
    .loaded_len       (loaded_len),
    .file_len         (file_len),
    .load_done        (load_done),
    .load_entries     (load_entries),
    .frame_done       (frame_done),
    .frame_bytes      (frame_bytes),
    .frame_seqs       (frame_seqs),
    .frame_blocks     (frame_blocks),
    .reads_idle       (reads_idle),
    .read_errors      (read_errors),
    .encode_errors    (encode_errors),
    .engines_idle     (engines_idle),
    .stat_valid       (stat_valid),
    .stat_data        (stat_data),
    .stat_ready       (stat_ready)
  );

  // ----------------------------------------------------------------------
  // Block buffer
  // ----------------------------------------------------------------------

  qzpe_block_buf #(
    .ENGINES (ENGINES)
  ) u_block_buf (
    .clk         (clk_core),
    .rst         (rst_block_buf),
    .scan_en     (scan_en),
    .wr_valid    (buf_wr_valid),
    .wr_addr     (buf_wr_addr),
    .wr_data     (buf_wr_data),
    .lit_req     (buf_lit_req),
    .lit_addr    (buf_lit_addr),
    .lit_gnt     (buf_lit_gnt),
    .lit_rdata   (buf_lit_rdata),
    .lit_rvalid  (buf_lit_rvalid),
    .ext_req     (buf_ext_req),
    .ext_addr    (buf_ext_addr),
    .ext_gnt     (buf_ext_gnt),
    .ext_rdata   (buf_ext_rdata),
    .ext_rvalid  (buf_ext_rvalid),
    .scan_req    (buf_scan_req),
    .scan_addr   (buf_scan_addr),
    .scan_gnt    (buf_scan_gnt),
    .scan_rdata  (buf_scan_rdata),
    .scan_rvalid (buf_scan_rvalid)
  );

  // ----------------------------------------------------------------------
  // Scanner and match table
  // ----------------------------------------------------------------------

  qzpe_scanner #(
    .LANES (LANES)
  ) u_scanner (
    .clk              (clk_core),
    .rst              (rst_scanner),
    .scan_en          (scan_en),
    .cmd_load_start   (cmd_load_start),
    .cmd_encode_start (cmd_encode_start),
    .ref_len          (ref_len),
    .loaded_len       (loaded_len),
    .file_len         (file_len),
    .data_end         (data_end),
    .wr_pos           (wr_pos),
    .scan_req         (buf_scan_req),
    .scan_addr        (buf_scan_addr),
    .scan_gnt         (buf_scan_gnt),
    .scan_rdata       (buf_scan_rdata),
    .scan_rvalid      (buf_scan_rvalid),
    .ld_valid         (ld_valid),
    .ld_data          (ld_data),
    .ld_count         (ld_count),
    .ld_last          (ld_last),
    .ld_ready         (ld_ready),
    .cand_valid       (cand_valid),
    .cand_pos         (cand_pos),
    .cand_ref         (cand_ref),
    .cand_ready       (cand_ready),
    .scan_done_pos    (scan_done_pos),
    .skip_pos         (skip_pos),
    .load_done        (load_done),
    .load_entries     (load_entries),
    .table_clear_busy (table_clear_busy),
    .table_req_valid  (table_req_valid),
    .table_req_insert (table_req_insert),
    .table_req_bank   (table_req_bank),
    .table_req_row    (table_req_row),
    .table_req_tag    (table_req_tag),
    .table_req_pos    (table_req_pos),
    .table_req_accept (table_req_accept),
    .table_bank_busy  (table_bank_busy),
    .table_bank_hit   (table_bank_hit),
    .table_bank_ref   (table_bank_ref)
  );

  qzpe_match_table #(
    .LANES (LANES)
  ) u_match_table (
    .clk            (clk_core),
    .rst            (rst_match_table),
    .scan_en        (scan_en),
    .cmd_load_start (cmd_load_start),
    .clear_busy     (table_clear_busy),
    .req_valid      (table_req_valid),
    .req_insert     (table_req_insert),
    .req_bank       (table_req_bank),
    .req_row        (table_req_row),
    .req_tag        (table_req_tag),
    .req_pos        (table_req_pos),
    .req_accept     (table_req_accept),
    .bank_busy      (table_bank_busy),
    .bank_hit       (table_bank_hit),
    .bank_ref       (table_bank_ref)
  );

  // ----------------------------------------------------------------------
  // Reference fetch, clock crossing and fabric port
  // ----------------------------------------------------------------------

  qzpe_ref_fetch #(
    .ENGINES (ENGINES)
  ) u_ref_fetch (
    .clk              (clk_core),
    .rst              (rst_ref_fetch),
    .scan_en          (scan_en),
    .cmd_load_start   (cmd_load_start),
    .cmd_encode_start (cmd_encode_start),
    .ref_base         (ref_base),
    .ref_len          (ref_len),
    .ld_valid         (ld_valid),
    .ld_data          (ld_data),
    .ld_count         (ld_count),
    .ld_last          (ld_last),
    .ld_ready         (ld_ready),
    .rq_valid         (rq_valid),
    .rq_off           (rq_off),
    .rq_beats         (rq_beats),
    .rq_ready         (rq_ready),
    .rd_valid         (rd_valid),
    .rd_data          (rd_data),
    .rd_err           (rd_err),
    .rd_ready         (rd_ready),
    .reads_idle       (reads_idle),
    .read_errors      (read_errors),
    .areq_valid       (areq_valid),
    .areq_data        (areq_data),
    .areq_ready       (areq_ready),
    .resp_valid       (resp_valid),
    .resp_data        (resp_data),
    .resp_ready       (resp_ready)
  );

  qzpe_async_fifo #(
    .WIDTH (47),
    .DEPTH (4)
  ) u_addr_fifo (
    .wr_clk   (clk_core),
    .wr_rst   (rst_addr_fifo),
    .wr_valid (areq_valid),
    .wr_data  (areq_data),
    .wr_ready (areq_ready),
    .wr_free  (),
    .rd_clk   (clk_fab),
    .rd_rst   (fab_side_rst),
    .rd_valid (fab_areq_valid),
    .rd_data  (fab_areq_data),
    .rd_ready (fab_areq_ready),
    .scan_en  (scan_en)
  );

  qzpe_async_fifo #(
    .WIDTH (259),
    .DEPTH (8)
  ) u_data_fifo (
    .wr_clk   (clk_fab),
    .wr_rst   (fab_side_rst),
    .wr_valid (fab_resp_valid),
    .wr_data  (fab_resp_data),
    .wr_ready (),
    .wr_free  (fab_resp_free),
    .rd_clk   (clk_core),
    .rd_rst   (rst_data_fifo),
    .rd_valid (resp_valid),
    .rd_data  (resp_data),
    .rd_ready (resp_ready),
    .scan_en  (scan_en)
  );

  qzpe_fab_port #(
    .FREE_W (4)
  ) u_fab_port (
    .clk           (clk_fab),
    .rst           (fab_rst),
    .core_rst      (fab_rst_by_core),
    .req_valid     (fab_areq_valid),
    .req_data      (fab_areq_data),
    .req_ready     (fab_areq_ready),
    .resp_valid    (fab_resp_valid),
    .resp_data     (fab_resp_data),
    .resp_free     (fab_resp_free),
    .m_axi_araddr  (m_axi_araddr),
    .m_axi_arlen   (m_axi_arlen),
    .m_axi_arsize  (m_axi_arsize),
    .m_axi_arburst (m_axi_arburst),
    .m_axi_arcache (m_axi_arcache),
    .m_axi_arprot  (m_axi_arprot),
    .m_axi_arvalid (m_axi_arvalid),
    .m_axi_arready (m_axi_arready),
    .m_axi_rdata   (m_axi_rdata),
    .m_axi_rresp   (m_axi_rresp),
    .m_axi_rlast   (m_axi_rlast),
    .m_axi_rvalid  (m_axi_rvalid),
    .m_axi_rready  (m_axi_rready)
  );

  // ----------------------------------------------------------------------
  // Match selection and extend engines
  // ----------------------------------------------------------------------

  qzpe_match_select #(
    .ENGINES (ENGINES)
  ) u_match_select (
    .clk              (clk_core),
    .rst              (rst_match_select),
    .scan_en          (scan_en),
    .cmd_encode_start (cmd_encode_start),
    .file_len         (file_len),
    .loaded_len       (loaded_len),
    .wr_pos           (wr_pos),
    .wr_end           (wr_end),
    .cand_valid       (cand_valid),
    .cand_pos         (cand_pos),
    .cand_ref         (cand_ref),
    .cand_ready       (cand_ready),
    .scan_done_pos    (scan_done_pos),
    .skip_pos         (skip_pos),
    .slot_scan_done   (slot_scan_done),
    .ext_req          (buf_ext_req),
    .ext_addr         (buf_ext_addr),
    .ext_gnt          (buf_ext_gnt),
    .ext_rdata        (buf_ext_rdata),
    .ext_rvalid       (buf_ext_rvalid),
    .rq_valid         (rq_valid),
    .rq_off           (rq_off),
    .rq_beats         (rq_beats),
    .rq_ready         (rq_ready),
    .rd_valid         (rd_valid),
    .rd_data          (rd_data),
    .rd_err           (rd_err),
    .rd_ready         (rd_ready),
    .seq_wr_valid     (seq_wr_valid),
    .seq_wr_slot      (seq_wr_slot),
    .seq_wr_index     (seq_wr_index),
    .seq_wr_data      (seq_wr_data),
    .seq_wr_llcode    (seq_wr_llcode),
    .seq_wr_mlcode    (seq_wr_mlcode),
    .seq_wr_ofcode    (seq_wr_ofcode),
    .blk_valid        (blk_valid),
    .blk_slot         (blk_slot),
    .blk_nseq         (blk_nseq),
    .blk_size         (blk_size),
    .blk_last         (blk_last),
    .blk_ready        (blk_ready),
    .seq_slot_free    (seq_slot_free),
    .encode_errors    (encode_errors),
    .engines_idle     (engines_idle)
  );

  // ----------------------------------------------------------------------
  // Sequence encoder, table builder and frame writer
  // ----------------------------------------------------------------------

  qzpe_fse_build u_fse_build (
    .clk             (clk_core),
    .rst             (rst_fse_build),
    .scan_en         (scan_en),
    .seq_wr_valid    (seq_wr_valid),
    .seq_wr_slot     (seq_wr_slot),
    .seq_wr_llcode   (seq_wr_llcode),
    .seq_wr_mlcode   (seq_wr_mlcode),
    .seq_wr_ofcode   (seq_wr_ofcode),
    .build_start     (build_start),
    .build_slot      (build_slot),
    .build_nseq      (build_nseq),
    .build_done      (build_done),
    .ll_rle          (ll_rle),
    .of_rle          (of_rle),
    .ml_rle          (ml_rle),
    .desc_total      (desc_total),
    .desc_start      (desc_start),
    .desc_valid      (desc_valid),
    .desc_data       (desc_data),
    .desc_count      (desc_count),
    .desc_pad        (desc_pad),
    .desc_last       (desc_last),
    .desc_ready      (desc_ready),
    .ll_lookup_code  (ll_lookup_code),
    .ll_lookup_start (ll_lookup_start),
    .ll_lookup_next  (ll_lookup_next),
    .ml_lookup_code  (ml_lookup_code),
    .ml_lookup_start (ml_lookup_start),
    .ml_lookup_next  (ml_lookup_next),
    .of_lookup_code  (of_lookup_code),
    .of_lookup_start (of_lookup_start),
    .of_lookup_next  (of_lookup_next)
  );

  qzpe_seq_encode u_seq_encode (
    .clk             (clk_core),
    .rst             (rst_seq_encode),
    .scan_en         (scan_en),
    .seq_wr_valid    (seq_wr_valid),
    .seq_wr_slot     (seq_wr_slot),
    .seq_wr_index    (seq_wr_index),
    .seq_wr_data     (seq_wr_data),
    .pass_start      (pass_start),
    .pass_mode       (pass_mode),
    .pass_slot       (pass_slot),
    .pass_nseq       (pass_nseq),
    .pass_busy       (),
    .size_done       (size_done),
    .size_bytes      (size_bytes),
    .size_matched    (size_matched),
    .span_valid      (span_valid),
    .span_literals   (span_literals),
    .span_match      (span_match),
    .span_ready      (span_ready),
    .bits_valid      (bits_valid),
    .bits_data       (bits_data),
    .bits_count      (bits_count),
    .bits_last       (bits_last),
    .bits_ready      (bits_ready),
    .ll_rle          (ll_rle),
    .ml_rle          (ml_rle),
    .of_rle          (of_rle),
    .ll_lookup_code  (ll_lookup_code),
    .ll_lookup_start (ll_lookup_start),
    .ll_lookup_next  (ll_lookup_next),
    .ml_lookup_code  (ml_lookup_code),
    .ml_lookup_start (ml_lookup_start),
    .ml_lookup_next  (ml_lookup_next),
    .of_lookup_code  (of_lookup_code),
    .of_lookup_start (of_lookup_start),
    .of_lookup_next  (of_lookup_next)
  );

  qzpe_frame_writer u_frame_writer (
    .clk              (clk_core),
    .rst              (rst_frame_writer),
    .scan_en          (scan_en),
    .cmd_encode_start (cmd_encode_start),
    .file_len         (file_len),
    .loaded_len       (loaded_len),
    .frame_done       (frame_done),
    .frame_bytes      (frame_bytes),
    .frame_seqs       (frame_seqs),
    .frame_blocks     (frame_blocks),
    .blk_valid        (blk_valid),
    .blk_slot         (blk_slot),
    .blk_nseq         (blk_nseq),
    .blk_size         (blk_size),
    .blk_last         (blk_last),
    .blk_ready        (blk_ready),
    .seq_slot_free    (seq_slot_free),
    .slot_release     (slot_release),
    .lit_req          (buf_lit_req),
    .lit_addr         (buf_lit_addr),
    .lit_gnt          (buf_lit_gnt),
    .lit_rdata        (buf_lit_rdata),
    .lit_rvalid       (buf_lit_rvalid),
    .build_start      (build_start),
    .build_slot       (build_slot),
    .build_nseq       (build_nseq),
    .build_done       (build_done),
    .ll_rle           (ll_rle),
    .of_rle           (of_rle),
    .ml_rle           (ml_rle),
    .desc_total       (desc_total),
    .desc_start       (desc_start),
    .desc_valid       (desc_valid),
    .desc_data        (desc_data),
    .desc_count       (desc_count),
    .desc_pad         (desc_pad),
    .desc_last        (desc_last),
    .desc_ready       (desc_ready),
    .pass_start       (pass_start),
    .pass_mode        (pass_mode),
    .pass_slot        (pass_slot),
    .pass_nseq        (pass_nseq),
    .size_done        (size_done),
    .size_bytes       (size_bytes),
    .size_matched     (size_matched),
    .span_valid       (span_valid),
    .span_literals    (span_literals),
    .span_match       (span_match),
    .span_ready       (span_ready),
    .bits_valid       (bits_valid),
    .bits_data        (bits_data),
    .bits_count       (bits_count),
    .bits_last        (bits_last),
    .bits_ready       (bits_ready),
    .frm_valid        (frm_valid),
    .frm_data         (frm_data),
    .frm_keep         (frm_keep),
    .frm_last         (frm_last),
    .frm_ready        (frm_ready)
  );

  // ----------------------------------------------------------------------
  // Output port
  // ----------------------------------------------------------------------

  qzpe_out_port u_out_port (
    .clk           (clk_core),
    .rst           (rst_out_port),
    .rst_port      (core_rst),
    .scan_en       (scan_en),
    .frm_valid     (frm_valid),
    .frm_data      (frm_data),
    .frm_keep      (frm_keep),
    .frm_last      (frm_last),
    .frm_ready     (frm_ready),
    .stat_valid    (stat_valid),
    .stat_data     (stat_data),
    .stat_ready    (stat_ready),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tkeep  (m_axis_tkeep),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tuser  (m_axis_tuser),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tready (m_axis_tready)
  );

endmodule
