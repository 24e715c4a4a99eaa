module stream_inputs (
    input logic        clk,
    input logic        rst_n,
    input logic [31:0] sample_data,
    input logic        sample_valid,
    input logic        sample_last,
    input logic        sample_mark,
    input logic [31:0] tap_data,
    input logic        tap_valid,
    input logic        tap_last,
    input logic        tap_mark,
    input logic        cfg_valid,
    input logic        first_pass_done,
    input logic        residual_done,
    input logic        block_finished,
    input logic        chip_available,
    input logic [6:0]  committed,
    input logic        slot_issue,
    input logic [1:0]  free_release_half,
    input logic        free_search_mark,
    input logic [1:0]  free_set_release,
    input logic        free_tap_search_mark
);
    logic [1:0] half_full;
    logic [9:0] half_count0;
    logic [9:0] half_count1;
    logic [6:0] half_index0;
    logic [6:0] half_index1;
    logic [1:0] half_contiguous;
    logic [1:0] half_beginning;
    logic [1:0] half_reload;
    logic [6:0] stream_index;
    logic       stream_new_frame;
    logic       searching;
    logic       sample_frame_start;
    logic       sample_frame_marked;
    logic [1:0] release_half;
    logic [1:0] hold_tail;
    logic [1:0] hold_head;
    logic [4:0] hold_count;
    logic [1:0] edge_open;
    logic       limit_near;
    logic       search_mark;
    logic [1:0] set_full;
    logic [6:0] set_index0;
    logic [6:0] set_index1;
    logic [1:0] set_marked;
    logic [1:0] set_arriving;
    logic       tap_frame_start;
    logic       tap_frame_marked;
    logic       tap_set_begins;
    logic       tap_set_error;
    logic [1:0] set_release;
    logic       tap_search_mark;
    logic       tap_rd_en;
    logic [7:0] tap_rd_addr;

    // the controls that the streams take from the sequencer, or free ones in the open tasks
    logic [1:0] stream_release_half;
    logic       stream_search_mark;
    logic [1:0] stream_set_release;
    logic       stream_tap_search_mark;

`ifdef OPEN
    assign stream_release_half = free_release_half;
    assign stream_search_mark = free_search_mark;
    assign stream_set_release = free_set_release;
    assign stream_tap_search_mark = free_tap_search_mark;
`else
    assign stream_release_half = release_half;
    assign stream_search_mark = search_mark;
    assign stream_set_release = set_release;
    assign stream_tap_search_mark = tap_search_mark;
`endif

    mud_sample_in u_sample_in (.clk(clk), .rst_n(rst_n), .s_axis_sample_tdata(sample_data),
        .s_axis_sample_tvalid(sample_valid), .s_axis_sample_tready(), .s_axis_sample_tlast(sample_last),
        .s_axis_sample_tuser(sample_mark), .in_wr_en(), .in_wr_addr(), .in_wr_data(), .half_full(half_full),
        .half_count0(half_count0), .half_count1(half_count1), .half_index0(half_index0), .half_index1(half_index1),
        .half_contiguous(half_contiguous), .half_beginning(half_beginning), .half_reload(half_reload),
        .stream_index(stream_index), .stream_new_frame(stream_new_frame),
        .searching(searching), .frame_start(sample_frame_start), .frame_marked(sample_frame_marked),
        .ev_input_error(), .release_half(stream_release_half), .hold_tail(hold_tail), .hold_head(hold_head),
        .hold_count(hold_count), .edge_open(edge_open), .limit_near(limit_near), .search_mark(stream_search_mark));

    mud_tap_in u_tap_in (.clk(clk), .rst_n(rst_n), .s_axis_tap_tdata(tap_data), .s_axis_tap_tvalid(tap_valid),
        .s_axis_tap_tready(), .s_axis_tap_tlast(tap_last), .s_axis_tap_tuser(tap_mark), .tap_wr_en(),
        .tap_wr_addr(), .tap_wr_data(), .set_full(set_full), .set_index0(set_index0), .set_index1(set_index1),
        .set_marked(set_marked), .set_arriving(set_arriving), .frame_start(tap_frame_start),
        .frame_marked(tap_frame_marked), .set_begins(tap_set_begins), .ev_tap_error(tap_set_error),
        .set_release(stream_set_release), .search_mark(stream_tap_search_mark));

    // the engine's replies to the sequencer are free, which covers every timing of the engine
    mud_sequencer u_sequencer (.clk(clk), .rst_n(rst_n), .cfg_valid(cfg_valid), .cfg_scramble_init(18'd0),
        .cfg_eq_shift(4'd0), .cfg_chip_shift(4'd0), .cfg_rg_shift(4'd0), .cfg_active_threshold(24'd0),
        .cfg_mod_low(9'd0), .cfg_mod_high(9'd0), .cfg_force_enable(16'd0), .cfg_force_active(16'd0),
        .cfg_force_mod(32'd0), .scramble_init(), .eq_shift(), .chip_shift(), .rg_shift(), .active_threshold(),
        .mod_low(), .mod_high(), .force_enable(), .force_active(), .force_mod(), .half_full(half_full),
        .half_count0(half_count0), .half_count1(half_count1), .half_index0(half_index0), .half_index1(half_index1),
        .half_contiguous(half_contiguous), .half_beginning(half_beginning), .half_reload(half_reload),
        .stream_index(stream_index), .stream_new_frame(stream_new_frame),
        .searching(searching), .sample_frame_start(sample_frame_start),
        .sample_frame_marked(sample_frame_marked),
        .release_half(release_half), .hold_tail(hold_tail), .hold_head(hold_head), .hold_count(hold_count),
        .edge_open(edge_open), .limit_near(limit_near), .search_mark(search_mark), .set_full(set_full), .set_index0(set_index0), .set_index1(set_index1),
        .set_marked(set_marked), .set_arriving(set_arriving), .tap_frame_start(tap_frame_start),
        .tap_frame_marked(tap_frame_marked), .tap_set_begins(tap_set_begins), .tap_set_error(tap_set_error),
        .set_release(set_release), .tap_search_mark(tap_search_mark), .frame_load(), .block_advance(),
        .pass_start(), .first_pass(), .chip_mode(), .second_pass(), .engine_active(), .classifier_clear(),
        .decide(), .previous_valid(), .first_pass_done(first_pass_done), .residual_done(residual_done),
        .block_finished(block_finished), .in_rd_en(), .in_rd_addr(), .in_read_zero(), .tap_rd_en(tap_rd_en),
        .tap_rd_addr(tap_rd_addr), .res_rd_en(), .res_rd_addr(), .push(), .push_source(), .push_zero(),
        .edge_select(), .chip_pop(), .chip_available(chip_available), .window_load(), .lane_first(),
        .lane_last(), .results_ready(), .results_tag(), .results_chip(), .capture_previous(), .previous_index(),
        .capture_raw(), .committed(committed), .slot_issue(slot_issue), .ev_tap_error());

    // power-up reset in the first cycle, and later core resets at any time
    logic powered = 1'b0;

    always_ff @(posedge clk) begin
        powered <= 1'b1;
    end

    always_comb begin
        if (!powered) assume (!rst_n);
    end

`ifdef KEEP_SET
`define TAP_SETS
`endif
`ifdef DROP_FIRST
`define TAP_SETS
`endif

`ifdef TAP_SETS
    // tap sets and the sequencer's search rule, the invariants behind the proofs
    logic in_set;
    logic kept_in_set;
    logic [1:0] set_arrived;

    assign in_set = ~u_tap_in.first_word;
    assign kept_in_set = in_set & ~u_tap_in.set_dropped;
    assign set_arrived = set_full & ~u_sequencer.set_full_before;

`ifndef OPEN
    always_ff @(posedge clk) begin
        // a set that is being kept never sees a search start
        if (kept_in_set && !u_tap_in.set_mark) assert (!u_tap_in.search_now);

        // the sample stream searches only before the first block with a set
        if (searching) assert (!u_sequencer.current_valid && half_full == 2'b00);

        // until then a held set holds its half, and the half being written holds none
        if (!u_sequencer.current_valid) begin
            assert ((set_full & ~u_tap_in.half_busy) == 2'b00);
            if (kept_in_set) assert (!set_full[u_tap_in.set_half]);
        end

        // no set reaches the sequencer while the next one is on its way
        if (u_tap_in.event_valid[0] || u_tap_in.event_valid[1]) assert (set_arrived == 2'b00);
    end
`endif
`endif

`ifdef KEEP_SET
    // survivor 93: keep_set with word_mark stuck at 1 in ~word_mark, read only at set_end
    logic mutant_keep_set;

    assign mutant_keep_set = ~u_tap_in.dropped;

    always_ff @(posedge clk) begin
        if (rst_n && u_tap_in.set_end) assert (mutant_keep_set == u_tap_in.keep_set);
`ifdef COVER
        // an unmarked set kept past its first word
        cover (rst_n && u_tap_in.set_end && in_set && !u_tap_in.dropped && !u_tap_in.word_mark);
`endif
    end
`endif

`ifdef DROP_FIRST
    // survivor 111 of an earlier draw: drop_first stuck at 0, so the mutant writes a dropped set into the free half and judges it
    // as not dropped, with its own set_dropped always 0
    logic       mutant_write;
    logic [1:0] spoiled = 2'b00;

    assign mutant_write = u_tap_in.pop & u_tap_in.dropped & ~u_tap_in.word_over & (u_tap_in.word_count <= 6'd47);

    // the buffer keeps its words through a core reset, so only a whole kept set cleans a half again
    always_ff @(posedge clk) begin
        for (int h = 0; h < 2; h++) begin
            if (rst_n && mutant_write && u_tap_in.write_half == 1'(h)) begin
                spoiled[h] <= 1'b1;
            end else if (rst_n && u_tap_in.set_end && u_tap_in.keep_set && u_tap_in.complete
                         && u_tap_in.write_half == 1'(h)) begin
                spoiled[h] <= 1'b0;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (rst_n) begin
            // both pop alike, judge the set alike, write only before the first block and read clean halves
            if (u_tap_in.head_valid && u_tap_in.first_word && u_tap_in.drop_first) assert (u_tap_in.any_free);
            if (u_tap_in.set_end && u_tap_in.dropped) assert (u_tap_in.search_now && !u_tap_in.word_mark);
            if (mutant_write) assert (u_sequencer.block_idle && !u_sequencer.current_valid);
            if (tap_rd_en) assert (!spoiled[tap_rd_addr[7]]);
        end
`ifdef COVER
        cover (rst_n && u_tap_in.pop && u_tap_in.first_word && u_tap_in.drop_first);
        cover (rst_n && u_tap_in.set_end && u_tap_in.dropped && in_set);
        cover (rst_n && mutant_write && in_set);
`endif
    end

`ifndef OPEN
    always_ff @(posedge clk) begin
        // a search starts with both halves free and ends before the first block
        if (u_tap_in.search_now) assert (u_tap_in.half_busy == 2'b00 && !u_sequencer.current_valid);
        if (in_set && u_tap_in.set_dropped) assert (u_tap_in.search_now && !u_tap_in.set_mark);
        if (!u_sequencer.current_valid) begin
            assert (u_sequencer.block_state == 3'd0 && u_sequencer.block_idle);
            assert (!u_sequencer.pass_start && u_sequencer.pass_state == 2'd0);
        end

        // spoiled words never reach a held or used set
        assert ((set_full & spoiled) == 2'b00);
        if (u_sequencer.current_valid) assert (!spoiled[u_sequencer.current_set]);
    end
`endif
`endif

`ifdef CONTIGUOUS
    // survivor 96: half_contiguous loaded at every chip of a half instead of at its chip 0
    logic [1:0] mutant_contiguous;

    for (genvar h = 0; h < 2; h++) begin : g_half
        always_ff @(posedge clk or negedge rst_n) begin
            if (!rst_n) begin
                mutant_contiguous[h] <= 1'b0;
            end else if (stream_search_mark || stream_release_half[h]) begin
                mutant_contiguous[h] <= 1'b0;
            end else if (u_sample_in.event_valid[1] && u_sample_in.event_half[1] == 1'(h)) begin
                mutant_contiguous[h] <= u_sample_in.event_contiguous[1];
            end
        end
    end

    // the edge flag each half will hold once the writes on their way have landed
    logic [1:0] recorded_after [2];

    always_comb begin
        for (int h = 0; h < 2; h++) begin
            recorded_after[1][h] = half_contiguous[h];
            if (u_sample_in.event_valid[1] && u_sample_in.event_half[1] == 1'(h)
                && u_sample_in.event_chip[1] == 10'd0) begin
                recorded_after[1][h] = u_sample_in.event_contiguous[1];
            end
            recorded_after[0][h] = recorded_after[1][h];
            if (u_sample_in.event_valid[0] && u_sample_in.event_half[0] == 1'(h)
                && u_sample_in.event_chip[0] == 10'd0) begin
                recorded_after[0][h] = u_sample_in.event_contiguous[0];
            end
        end
    end

    always_ff @(posedge clk) begin
        assert (mutant_contiguous == half_contiguous);
`ifdef COVER
        cover (rst_n && u_sample_in.event_valid[1] && u_sample_in.event_chip[1] != 10'd0);
`endif
    end

`ifndef OPEN
    always_ff @(posedge clk) begin
        // every later chip of a block carries the flag of its chip 0
        if (u_sample_in.chip_count != 10'd0) begin
            assert (u_sample_in.follows_kept == recorded_after[0][u_sample_in.target_half]);
        end

        // a busy half takes no writes, a full one has none on their way, and a block reads a full half
        for (int h = 0; h < 2; h++) begin
            if (u_sample_in.half_busy[h]) begin
                assert (!(u_sample_in.chip_count != 10'd0 && u_sample_in.target_half == 1'(h)));
            end
            if (half_full[h]) begin
                assert (u_sample_in.half_busy[h]);
                for (int stage = 0; stage < 2; stage++) begin
                    assert (!(u_sample_in.event_valid[stage] && u_sample_in.event_half[stage] == 1'(h)));
                end
            end
        end
        assert (u_sequencer.block_idle == (u_sequencer.block_state == 3'd0));
        if (!u_sequencer.block_idle) assert (half_full[u_sequencer.block_half]);

        // the copies of the head half agree, so a block discarded alone frees the half that it fills
        assert (u_sequencer.start_half == u_sequencer.head_half && u_sequencer.tail_half == u_sequencer.head_half);
    end
`endif
`endif
endmodule
