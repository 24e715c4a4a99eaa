module dwina_mud #(
    parameter int LANES = 5
) (
    // north edge streams, clock and reset
    input  logic        clk,
    input  logic        rst_n,
    input  logic [31:0] s_axis_sample_tdata,
    input  logic        s_axis_sample_tvalid,
    output logic        s_axis_sample_tready,
    input  logic        s_axis_sample_tlast,
    input  logic [0:0]  s_axis_sample_tuser,
    input  logic [31:0] s_axis_tap_tdata,
    input  logic        s_axis_tap_tvalid,
    output logic        s_axis_tap_tready,
    input  logic        s_axis_tap_tlast,
    input  logic [0:0]  s_axis_tap_tuser,

    // south edge symbols
    output logic [31:0] m_axis_symbol_tdata,
    output logic        m_axis_symbol_tvalid,
    input  logic        m_axis_symbol_tready,
    output logic        m_axis_symbol_tlast,
    output logic [5:0]  m_axis_symbol_tuser,

    // west end registers
    input  logic        pclk,
    input  logic        presetn,
    input  logic [11:0] paddr,
    input  logic        psel,
    input  logic        penable,
    input  logic        pwrite,
    input  logic [31:0] pwdata,
    output logic [31:0] prdata,
    output logic        pready,
    output logic        pslverr,
    output logic        irq,

    // west end scan
    input  logic        scan_en,
    input  logic        test_mode,
    // verilator lint_off UNUSEDSIGNAL
    input  logic [7:0]  scan_in,
    // verilator lint_on UNUSEDSIGNAL
    output logic [7:0]  scan_out
);

    logic core_rst_n;
    logic apb_rst_n;

    // configuration in the core
    logic        cfg_valid;
    logic [17:0] cfg_scramble_init;
    logic [3:0]  cfg_eq_shift;
    logic [3:0]  cfg_chip_shift;
    logic [3:0]  cfg_rg_shift;
    logic [23:0] cfg_active_threshold;
    logic [8:0]  cfg_mod_low;
    logic [8:0]  cfg_mod_high;
    logic [15:0] cfg_force_enable;
    logic [15:0] cfg_force_active;
    logic [31:0] cfg_force_mod;

    // configuration of the running block
    logic [17:0] scramble_init;
    logic [3:0]  eq_shift;
    logic [3:0]  chip_shift;
    logic [3:0]  rg_shift;
    logic [23:0] active_threshold;
    logic [8:0]  mod_low;
    logic [8:0]  mod_high;
    logic [15:0] force_enable;
    logic [15:0] force_active;
    logic [31:0] force_mod;

    // status events
    logic        ev_block_done;
    logic        ev_input_error;
    logic        ev_tap_error;
    logic [15:0] last_active;
    logic [31:0] last_mod;

    // input half status
    logic        in_wr_en;
    logic [9:0]  in_wr_addr;
    logic [31:0] in_wr_data;
    logic [1:0]  half_full;
    logic [9:0]  half_count0;
    logic [9:0]  half_count1;
    logic [6:0]  half_index0;
    logic [6:0]  half_index1;
    logic [1:0]  half_contiguous;
    logic [1:0]  half_beginning;
    logic [1:0]  half_reload;
    logic [6:0]  stream_index;
    logic        stream_new_frame;
    logic        searching;
    logic        sample_frame_start;
    logic        sample_frame_marked;
    logic [1:0]  release_half;
    logic [1:0]  hold_tail;
    logic [1:0]  hold_head;
    logic [4:0]  hold_count;
    logic [1:0]  edge_open;
    logic        limit_near;
    logic        search_mark;

    // tap set status
    logic        tap_wr_en;
    logic [7:0]  tap_wr_addr;
    logic [31:0] tap_wr_data;
    logic [1:0]  set_full;
    logic [6:0]  set_index0;
    logic [6:0]  set_index1;
    logic [1:0]  set_marked;
    logic [1:0]  set_arriving;
    logic        tap_frame_start;
    logic        tap_frame_marked;
    logic        tap_set_begins;
    logic        tap_set_error;
    logic [1:0]  set_release;
    logic        tap_search_mark;

    // buffer ports
    logic        in_rd_en;
    logic [9:0]  in_rd_addr;
    logic [31:0] in_rd_data;
    logic        in_read_zero;
    logic [31:0] in_word;
    logic        tap_rd_en;
    logic [7:0]  tap_rd_addr;
    // verilator lint_off UNUSEDSIGNAL
    logic [31:0] tap_rd_data;
    // verilator lint_on UNUSEDSIGNAL
    logic        res_rd_en;
    logic [8:0]  res_rd_addr;
    logic [31:0] res_rd_data;
    logic        res_wr_en;
    logic [8:0]  res_wr_addr;
    logic [31:0] res_wr_data;
    logic        sym_wr_en;
    logic [8:0]  sym_wr_addr;
    logic [31:0] sym_wr_data;
    logic        sym_rd_en;
    logic [8:0]  sym_rd_addr;
    logic [31:0] sym_rd_data;

    // phases and scrambler
    logic        frame_load;
    logic        block_advance;
    logic        pass_start;
    logic        first_pass;
    logic        chip_mode;
    logic        second_pass;
    logic        engine_active;
    logic        classifier_clear;
    logic        decide;
    logic        previous_valid;
    logic        first_pass_done;
    logic        residual_done;
    logic        block_finished;
    logic        code_i;
    logic        code_q;
    logic        despread_step;
    logic        regen_step;

    // window and lanes
    logic        push;
    logic [1:0]  push_source;
    logic        push_zero;
    logic [3:0]  edge_select;
    logic [31:0] edge_word;
    logic        chip_pop;
    logic [17:0] chip_value;
    logic        chip_available;
    logic        window_load;
    logic        lane_first;
    logic        lane_last;
    logic        results_ready;
    logic        results_tag;
    logic [9:0]  results_chip;
    logic [LANES*9-1:0]  lane_i;
    logic [LANES*9-1:0]  lane_q;
    logic [LANES*26-1:0] lane_result_i;
    logic [LANES*26-1:0] lane_result_q;
    logic        window_clk;

    // equalizer results and transform
    logic        round_valid;
    logic        round_tag;
    logic [9:0]  round_chip;
    logic [26:0] round_i;
    logic [26:0] round_q;
    logic        symbol_valid;
    logic [3:0]  element_select;
    logic [21:0] element_i;
    logic [21:0] element_q;
    logic        sample_valid;
    logic [3:0]  sample_code;
    logic [15:0] sample_i;
    logic [15:0] sample_q;

    // decisions
    logic [15:0]  active;
    logic [31:0]  modulation;
    logic [239:0] spacing;

    // regeneration and output
    logic        slice_valid;
    logic [3:0]  slice_code;
    logic [17:0] slice_i;
    logic [17:0] slice_q;
    logic        capture_previous;
    logic [2:0]  previous_index;
    logic        capture_raw;
    logic        slot_credit;
    logic        slot_issue;
    logic [6:0]  committed;
    logic        output_taken;
    logic        out_valid;
    logic [31:0] out_data;
    logic [5:0]  out_user;
    logic        out_last;

    assign scan_out = '0;

    // resets
    mud_reset_sync u_core_reset (
        .clk       (clk),
        .rst_n_in  (rst_n),
        .test_mode (test_mode),
        .rst_n_out (core_rst_n)
    );

    mud_reset_sync u_apb_reset (
        .clk       (pclk),
        .rst_n_in  (presetn),
        .test_mode (test_mode),
        .rst_n_out (apb_rst_n)
    );

    // registers and crossings
    mud_regs u_regs (
        .pclk                 (pclk),
        .presetn              (apb_rst_n),
        .paddr                (paddr),
        .psel                 (psel),
        .penable              (penable),
        .pwrite               (pwrite),
        .pwdata               (pwdata),
        .prdata               (prdata),
        .pready               (pready),
        .pslverr              (pslverr),
        .irq                  (irq),
        .raw_presetn          (presetn),
        .test_mode            (test_mode),
        .clk                  (clk),
        .rst_n                (core_rst_n),
        .raw_rst_n            (rst_n),
        .cfg_valid            (cfg_valid),
        .cfg_scramble_init    (cfg_scramble_init),
        .cfg_eq_shift         (cfg_eq_shift),
        .cfg_chip_shift       (cfg_chip_shift),
        .cfg_rg_shift         (cfg_rg_shift),
        .cfg_active_threshold (cfg_active_threshold),
        .cfg_mod_low          (cfg_mod_low),
        .cfg_mod_high         (cfg_mod_high),
        .cfg_force_enable     (cfg_force_enable),
        .cfg_force_active     (cfg_force_active),
        .cfg_force_mod        (cfg_force_mod),
        .ev_block_done        (ev_block_done),
        .ev_input_error       (ev_input_error),
        .ev_tap_error         (ev_tap_error),
        .last_active          (last_active),
        .last_mod             (last_mod)
    );

    // streams in
    mud_sample_in u_sample_in (
        .clk                  (clk),
        .rst_n                (core_rst_n),
        .s_axis_sample_tdata  (s_axis_sample_tdata),
        .s_axis_sample_tvalid (s_axis_sample_tvalid),
        .s_axis_sample_tready (s_axis_sample_tready),
        .s_axis_sample_tlast  (s_axis_sample_tlast),
        .s_axis_sample_tuser  (s_axis_sample_tuser),
        .in_wr_en             (in_wr_en),
        .in_wr_addr           (in_wr_addr),
        .in_wr_data           (in_wr_data),
        .half_full            (half_full),
        .half_count0          (half_count0),
        .half_count1          (half_count1),
        .half_index0          (half_index0),
        .half_index1          (half_index1),
        .half_contiguous      (half_contiguous),
        .half_beginning       (half_beginning),
        .half_reload          (half_reload),
        .stream_index         (stream_index),
        .stream_new_frame     (stream_new_frame),
        .searching            (searching),
        .frame_start          (sample_frame_start),
        .frame_marked         (sample_frame_marked),
        .ev_input_error       (ev_input_error),
        .release_half         (release_half),
        .hold_tail            (hold_tail),
        .hold_head            (hold_head),
        .hold_count           (hold_count),
        .edge_open            (edge_open),
        .limit_near           (limit_near),
        .search_mark          (search_mark)
    );

    mud_tap_in u_tap_in (
        .clk               (clk),
        .rst_n             (core_rst_n),
        .s_axis_tap_tdata  (s_axis_tap_tdata),
        .s_axis_tap_tvalid (s_axis_tap_tvalid),
        .s_axis_tap_tready (s_axis_tap_tready),
        .s_axis_tap_tlast  (s_axis_tap_tlast),
        .s_axis_tap_tuser  (s_axis_tap_tuser),
        .tap_wr_en         (tap_wr_en),
        .tap_wr_addr       (tap_wr_addr),
        .tap_wr_data       (tap_wr_data),
        .set_full          (set_full),
        .set_index0        (set_index0),
        .set_index1        (set_index1),
        .set_marked        (set_marked),
        .set_arriving      (set_arriving),
        .frame_start       (tap_frame_start),
        .frame_marked      (tap_frame_marked),
        .set_begins        (tap_set_begins),
        .ev_tap_error      (tap_set_error),
        .set_release       (set_release),
        .search_mark       (tap_search_mark)
    );

    // buffers
    mud_buffer #(
        .BANKS     (4),
        .READ_PORT (1)
    ) u_in_buf (
        .clk     (clk),
        .rst_n   (core_rst_n),
        .wr_en   (in_wr_en),
        .wr_addr (in_wr_addr),
        .wr_data (in_wr_data),
        .rd_en   (in_rd_en),
        .rd_addr (in_rd_addr),
        .rd_data (in_rd_data)
    );

    mud_buffer #(
        .BANKS     (1),
        .READ_PORT (1)
    ) u_tap_buf (
        .clk     (clk),
        .rst_n   (core_rst_n),
        .wr_en   (tap_wr_en),
        .wr_addr (tap_wr_addr),
        .wr_data (tap_wr_data),
        .rd_en   (tap_rd_en),
        .rd_addr (tap_rd_addr),
        .rd_data (tap_rd_data)
    );

    mud_buffer #(
        .BANKS     (2),
        .READ_PORT (0)
    ) u_res_buf (
        .clk     (clk),
        .rst_n   (core_rst_n),
        .wr_en   (res_wr_en),
        .wr_addr (res_wr_addr),
        .wr_data (res_wr_data),
        .rd_en   (res_rd_en),
        .rd_addr (res_rd_addr),
        .rd_data (res_rd_data)
    );

    mud_buffer #(
        .BANKS     (2),
        .READ_PORT (0)
    ) u_sym_buf (
        .clk     (clk),
        .rst_n   (core_rst_n),
        .wr_en   (sym_wr_en),
        .wr_addr (sym_wr_addr),
        .wr_data (sym_wr_data),
        .rd_en   (sym_rd_en),
        .rd_addr (sym_rd_addr),
        .rd_data (sym_rd_data)
    );

    // edge and missing words read as zero
    assign in_word = in_read_zero ? 32'd0 : in_rd_data;

    // block sequence
    mud_sequencer #(
        .LANES (LANES)
    ) u_sequencer (
        .clk                  (clk),
        .rst_n                (core_rst_n),
        .cfg_valid            (cfg_valid),
        .cfg_scramble_init    (cfg_scramble_init),
        .cfg_eq_shift         (cfg_eq_shift),
        .cfg_chip_shift       (cfg_chip_shift),
        .cfg_rg_shift         (cfg_rg_shift),
        .cfg_active_threshold (cfg_active_threshold),
        .cfg_mod_low          (cfg_mod_low),
        .cfg_mod_high         (cfg_mod_high),
        .cfg_force_enable     (cfg_force_enable),
        .cfg_force_active     (cfg_force_active),
        .cfg_force_mod        (cfg_force_mod),
        .scramble_init        (scramble_init),
        .eq_shift             (eq_shift),
        .chip_shift           (chip_shift),
        .rg_shift             (rg_shift),
        .active_threshold     (active_threshold),
        .mod_low              (mod_low),
        .mod_high             (mod_high),
        .force_enable         (force_enable),
        .force_active         (force_active),
        .force_mod            (force_mod),
        .half_full            (half_full),
        .half_count0          (half_count0),
        .half_count1          (half_count1),
        .half_index0          (half_index0),
        .half_index1          (half_index1),
        .half_contiguous      (half_contiguous),
        .half_beginning       (half_beginning),
        .half_reload          (half_reload),
        .stream_index         (stream_index),
        .stream_new_frame     (stream_new_frame),
        .searching            (searching),
        .sample_frame_start   (sample_frame_start),
        .sample_frame_marked  (sample_frame_marked),
        .release_half         (release_half),
        .hold_tail            (hold_tail),
        .hold_head            (hold_head),
        .hold_count           (hold_count),
        .edge_open            (edge_open),
        .limit_near           (limit_near),
        .search_mark          (search_mark),
        .set_full             (set_full),
        .set_index0           (set_index0),
        .set_index1           (set_index1),
        .set_marked           (set_marked),
        .set_arriving         (set_arriving),
        .tap_frame_start      (tap_frame_start),
        .tap_frame_marked     (tap_frame_marked),
        .tap_set_begins       (tap_set_begins),
        .tap_set_error        (tap_set_error),
        .set_release          (set_release),
        .tap_search_mark      (tap_search_mark),
        .frame_load           (frame_load),
        .block_advance        (block_advance),
        .pass_start           (pass_start),
        .first_pass           (first_pass),
        .chip_mode            (chip_mode),
        .second_pass          (second_pass),
        .engine_active        (engine_active),
        .classifier_clear     (classifier_clear),
        .decide               (decide),
        .previous_valid       (previous_valid),
        .first_pass_done      (first_pass_done),
        .residual_done        (residual_done),
        .block_finished       (block_finished),
        .in_rd_en             (in_rd_en),
        .in_rd_addr           (in_rd_addr),
        .in_read_zero         (in_read_zero),
        .tap_rd_en            (tap_rd_en),
        .tap_rd_addr          (tap_rd_addr),
        .res_rd_en            (res_rd_en),
        .res_rd_addr          (res_rd_addr),
        .push                 (push),
        .push_source          (push_source),
        .push_zero            (push_zero),
        .edge_select          (edge_select),
        .chip_pop             (chip_pop),
        .chip_available       (chip_available),
        .window_load          (window_load),
        .lane_first           (lane_first),
        .lane_last            (lane_last),
        .results_ready        (results_ready),
        .results_tag          (results_tag),
        .results_chip         (results_chip),
        .capture_previous     (capture_previous),
        .previous_index       (previous_index),
        .capture_raw          (capture_raw),
        .committed            (committed),
        .slot_issue           (slot_issue),
        .ev_tap_error         (ev_tap_error)
    );

    mud_scrambler u_scrambler (
        .clk           (clk),
        .rst_n         (core_rst_n),
        .init          (scramble_init),
        .frame_load    (frame_load),
        .block_advance (block_advance),
        .pass_start    (pass_start),
        .chip_step     (despread_step | regen_step),
        .c_i           (code_i),
        .c_q           (code_q)
    );

    // window and lanes stop between passes and in the decisions
    mud_clock_gate u_window_gate (
        .clk     (clk),
        .enable  (engine_active),
        .scan_en (scan_en),
        .gclk    (window_clk)
    );

    mud_window #(
        .LANES (LANES)
    ) u_window (
        .clk           (window_clk),
        .push          (push),
        .push_source   (push_source),
        .push_zero     (push_zero),
        .sample_word   (in_word),
        .residual_word (res_rd_data),
        .edge_word     (edge_word),
        .chip_value    (chip_value),
        .load          (window_load),
        .chip_mode     (chip_mode),
        .lane_i        (lane_i),
        .lane_q        (lane_q)
    );

    for (genvar i = 0; i < LANES; i++) begin : g_lane
        logic lane_clk;

        mud_clock_gate u_lane_gate (
            .clk     (clk),
            .enable  (engine_active),
            .scan_en (scan_en),
            .gclk    (lane_clk)
        );

        mud_lane u_lane (
            .clk      (lane_clk),
            .rst_n    (core_rst_n),
            .sample_i (lane_i[9 * i +: 9]),
            .sample_q (lane_q[9 * i +: 9]),
            .tap_i    (tap_rd_data[11:0]),
            .tap_q    (tap_rd_data[27:16]),
            .first    (lane_first),
            .last     (lane_last),
            .result_i (lane_result_i[26 * i +: 26]),
            .result_q (lane_result_q[26 * i +: 26])
        );
    end

    // equalizer results, descramble and transform
    mud_despread #(
        .LANES (LANES)
    ) u_despread (
        .clk             (clk),
        .rst_n           (core_rst_n),
        .scan_en         (scan_en),
        .round_shift     (chip_mode ? rg_shift : eq_shift),
        .pass_start      (pass_start),
        .first_pass      (first_pass),
        .chip_mode       (chip_mode),
        .results_ready   (results_ready),
        .results_tag     (results_tag),
        .first_chip      (results_chip),
        .lane_result_i   (lane_result_i),
        .lane_result_q   (lane_result_q),
        .round_valid     (round_valid),
        .round_tag       (round_tag),
        .round_chip      (round_chip),
        .round_i         (round_i),
        .round_q         (round_q),
        .code_i          (code_i),
        .code_q          (code_q),
        .chip_step       (despread_step),
        .respread_valid  (slice_valid & chip_mode),
        .respread_i      (slice_i),
        .respread_q      (slice_q),
        .symbol_valid    (symbol_valid),
        .element_select  (element_select),
        .element_i       (element_i),
        .element_q       (element_q),
        .store_en        (sym_wr_en),
        .store_addr      (sym_wr_addr),
        .store_data      (sym_wr_data),
        .sample_valid    (sample_valid),
        .sample_code     (sample_code),
        .sample_i        (sample_i),
        .sample_q        (sample_q),
        .first_pass_done (first_pass_done)
    );

    // decisions
    mud_classifier u_classifier (
        .clk              (clk),
        .rst_n            (core_rst_n),
        .scan_en          (scan_en),
        .clear            (classifier_clear),
        .sample_valid     (sample_valid),
        .sample_code      (sample_code),
        .sample_i         (sample_i),
        .sample_q         (sample_q),
        .decide           (decide),
        .active_threshold (active_threshold),
        .mod_low          (mod_low),
        .mod_high         (mod_high),
        .force_enable     (force_enable),
        .force_active     (force_active),
        .force_mod        (force_mod),
        .active           (active),
        .modulation       (modulation),
        .spacing          (spacing),
        .decided          ()
    );

    // regeneration
    mud_regen #(
        .LANES (LANES)
    ) u_regen (
        .clk              (clk),
        .rst_n            (core_rst_n),
        .chip_mode        (chip_mode),
        .second_pass      (second_pass),
        .pass_start       (pass_start),
        .previous_valid   (previous_valid),
        .chip_shift       (chip_shift),
        .rg_shift         (rg_shift),
        .active           (active),
        .modulation       (modulation),
        .spacing          (spacing),
        .symbol_rd_en     (sym_rd_en),
        .symbol_rd_addr   (sym_rd_addr),
        .symbol_rd_data   (sym_rd_data),
        .slice_valid      (slice_valid),
        .slice_code       (slice_code),
        .slice_i          (slice_i),
        .slice_q          (slice_q),
        .symbol_valid     (symbol_valid),
        .element_select   (element_select),
        .element_i        (element_i),
        .element_q        (element_q),
        .code_i           (code_i),
        .code_q           (code_q),
        .chip_step        (regen_step),
        .chip_pop         (chip_pop),
        .chip_value       (chip_value),
        .chip_available   (chip_available),
        .slot_credit      (slot_credit),
        .slot_issue       (slot_issue),
        .round_valid      (round_valid),
        .round_tag        (round_tag),
        .round_chip       (round_chip),
        .round_i          (round_i),
        .round_q          (round_q),
        .raw_word         (in_word),
        .residual_wr_en   (res_wr_en),
        .residual_wr_addr (res_wr_addr),
        .residual_wr_data (res_wr_data),
        .residual_done    (residual_done),
        .capture_previous (capture_previous),
        .previous_index   (previous_index),
        .residual_word    (res_rd_data),
        .capture_raw      (capture_raw),
        .edge_select      (edge_select),
        .edge_word        (edge_word)
    );

    // second pass output
    mud_combine u_combine (
        .clk            (clk),
        .rst_n          (core_rst_n),
        .pass_start     (pass_start),
        .second_pass    (second_pass),
        .active         (active),
        .modulation     (modulation),
        .slice_valid    (slice_valid),
        .slice_code     (slice_code),
        .slice_i        (slice_i),
        .slice_q        (slice_q),
        .element_i      (element_i),
        .element_q      (element_q),
        .slot_issue     (slot_issue),
        .output_taken   (output_taken),
        .slot_credit    (slot_credit),
        .committed      (committed),
        .out_valid      (out_valid),
        .out_data       (out_data),
        .out_user       (out_user),
        .out_last       (out_last),
        .block_finished (block_finished)
    );

    // the combiner's credit keeps the queue from filling, so in_ready is not needed
    mud_symbol_out u_symbol_out (
        .clk                  (clk),
        .rst_n                (core_rst_n),
        .in_valid             (out_valid),
        .in_ready             (),
        .in_data              (out_data),
        .in_user              (out_user),
        .in_last              (out_last),
        .m_axis_symbol_tdata  (m_axis_symbol_tdata),
        .m_axis_symbol_tvalid (m_axis_symbol_tvalid),
        .m_axis_symbol_tready (m_axis_symbol_tready),
        .m_axis_symbol_tlast  (m_axis_symbol_tlast),
        .m_axis_symbol_tuser  (m_axis_symbol_tuser)
    );

    // a block counts when its last word is taken
    always_ff @(posedge clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            output_taken <= 1'b0;
            ev_block_done <= 1'b0;
        end else begin
            output_taken <= m_axis_symbol_tvalid & m_axis_symbol_tready;
            ev_block_done <= m_axis_symbol_tvalid & m_axis_symbol_tready & m_axis_symbol_tlast;
        end
    end

    logic [15:0] finished_active;
    logic [31:0] finished_mod;

    always_ff @(posedge clk) begin
        if (block_finished) begin
            finished_active <= active;
            finished_mod <= modulation;
        end
    end

    // loaded while a last word waits rather than at its handshake, to keep tready off 48 enables; the
    // count still takes the values of the block that it counts
    always_ff @(posedge clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            last_active <= '0;
            last_mod <= '0;
        end else if (m_axis_symbol_tvalid & m_axis_symbol_tlast) begin
            last_active <= finished_active;
            last_mod <= finished_mod;
        end
    end

endmodule
