module mud_tap_in (
    input  logic        clk,
    input  logic        rst_n,
    input  logic [31:0] s_axis_tap_tdata,
    input  logic        s_axis_tap_tvalid,
    output logic        s_axis_tap_tready,
    input  logic        s_axis_tap_tlast,
    input  logic [0:0]  s_axis_tap_tuser,
    output logic        tap_wr_en,
    output logic [7:0]  tap_wr_addr,
    output logic [31:0] tap_wr_data,
    output logic [1:0]  set_full,
    output logic [6:0]  set_index0,
    output logic [6:0]  set_index1,
    output logic [1:0]  set_marked,
    output logic [1:0]  set_arriving,
    output logic        frame_start,
    output logic        frame_marked,
    output logic        set_begins,
    output logic        ev_tap_error,
    input  logic [1:0]  set_release,
    input  logic        search_mark
);

    localparam int FRAME_BLOCKS = 75;
    localparam logic [5:0] LAST_WORD = 6'd47;

    // boundary skid, two words
    logic [33:0] skid_word [2];
    logic [1:0]  skid_count;
    logic        push;
    logic        pop;
    logic [1:0]  skid_count_next;

    // set state at the head word
    logic        search_now;
    logic [6:0]  index_now;
    logic [1:0]  half_busy;
    logic [5:0]  word_count;
    logic        word_over;
    logic        set_dropped;
    logic        set_half;
    logic        set_mark;

    logic        head_valid;
    logic        head_mark;
    logic        head_last;
    logic        first_word;
    logic        drop_first;
    logic        free_half;
    logic        any_free;
    logic        write_half;
    logic        head_begin;
    logic        head_zero;
    logic        begin_counted;
    logic        frame_now;
    logic        later_now;
    logic        word_mark;
    logic        dropped;
    logic        can_take;
    logic        write_word;
    logic        set_end;
    logic        keep_set;
    logic        complete;
    logic [6:0]  set_index_now;
    logic [6:0]  index_after;

    logic        event_valid [2];
    logic        event_half [2];
    logic [6:0]  event_index [2];
    logic        event_marked [2];
    logic        event_frame [2];
    logic        event_later [2];

    logic [6:0]  set_index [2];

    // skid
    assign push = s_axis_tap_tvalid & s_axis_tap_tready;
    assign skid_count_next = skid_count + 2'(push) - 2'(pop);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            skid_count <= '0;
            s_axis_tap_tready <= 1'b0;
        end else begin
            skid_count <= skid_count_next;
            s_axis_tap_tready <= (skid_count_next < 2'd2);
        end
    end

    always_ff @(posedge clk) begin
        if (pop) begin
            skid_word[0] <= (skid_count == 2'd2) ? skid_word[1] : {s_axis_tap_tuser, s_axis_tap_tlast, s_axis_tap_tdata};
            skid_word[1] <= {s_axis_tap_tuser, s_axis_tap_tlast, s_axis_tap_tdata};
        end else if (push) begin
            if (skid_count == 2'd0) begin
                skid_word[0] <= {s_axis_tap_tuser, s_axis_tap_tlast, s_axis_tap_tdata};
            end else begin
                skid_word[1] <= {s_axis_tap_tuser, s_axis_tap_tlast, s_axis_tap_tdata};
            end
        end
    end

    // head word decision, the first word of a set picks a free half (half 0 first)
    assign head_valid = (skid_count != 2'd0);
    assign head_mark = skid_word[0][33];
    assign head_last = skid_word[0][32];
    assign first_word = (word_count == 6'd0) & ~word_over;
    assign drop_first = search_now & ~head_mark;
    assign any_free = ~(half_busy[0] & half_busy[1]);
    assign free_half = half_busy[0];
    assign write_half = first_word ? free_half : set_half;
    assign word_mark = first_word ? head_mark : set_mark;
    assign dropped = first_word ? drop_first : set_dropped;
    assign can_take = ~first_word | drop_first | any_free;
    assign pop = head_valid & can_take;
    assign write_word = pop & ~dropped & ~word_over;

    // word 0 of a set is counted once also while it waits for a half, and starts a frame at index 0
    assign head_begin = head_valid & first_word & ~drop_first;
    assign head_zero = head_mark | (index_now == 7'd0);
    assign frame_now = head_begin & ~begin_counted & head_zero;
    assign later_now = head_begin & ~begin_counted & ~head_zero;

    // a set is judged at its last word, and an unmarked one is ignored while searching
    assign set_end = pop & head_last;
    assign keep_set = ~dropped & ~(search_now & ~word_mark);
    assign complete = (word_count == LAST_WORD) & ~word_over;
    assign set_index_now = word_mark ? 7'd0 : index_now;
    assign index_after = (set_index_now == 7'(FRAME_BLOCKS - 1)) ? 7'd0 : set_index_now + 7'd1;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            search_now <= 1'b1;
            index_now <= '0;
            half_busy <= '0;
            word_count <= '0;
            word_over <= 1'b0;
            set_dropped <= 1'b0;
            set_half <= 1'b0;
            set_mark <= 1'b0;
            begin_counted <= 1'b0;
        end else begin
            half_busy <= half_busy & ~set_release;
            begin_counted <= head_begin & ~pop;

            if (pop && first_word) begin
                set_dropped <= drop_first;
                set_half <= free_half;
                set_mark <= head_mark;
            end

            if (set_end) begin
                word_count <= '0;
                word_over <= 1'b0;
            end else if (pop) begin
                word_count <= word_count + 6'd1;
                if (word_count == 6'd63) begin
                    word_over <= 1'b1;
                end
            end

            if (search_mark) begin
                search_now <= 1'b1;
            end else if (set_end && keep_set) begin
                search_now <= 1'b0;
            end

            if (set_end && keep_set) begin
                index_now <= index_after;
                if (complete) begin
                    half_busy[write_half] <= 1'b1;
                end
            end
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            ev_tap_error <= 1'b0;
        end else begin
            ev_tap_error <= set_end & keep_set & ~complete;
        end
    end

    // buffer write, half 1 at word 128
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            tap_wr_en <= 1'b0;
        end else begin
            tap_wr_en <= write_word & (word_count <= LAST_WORD);
        end
    end

    always_ff @(posedge clk) begin
        if (write_word) begin
            tap_wr_addr <= {write_half, 1'b0, word_count};
            tap_wr_data <= skid_word[0][31:0];
        end
    end

    // a full set shows two cycles after its last write
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            event_valid[0] <= 1'b0;
            event_valid[1] <= 1'b0;
        end else begin
            event_valid[0] <= set_end & keep_set & complete;
            event_valid[1] <= event_valid[0];
        end
    end

    // frame starts and later sets take the same two cycles, so a set stored before them is seen first
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            event_frame[0] <= 1'b0;
            event_frame[1] <= 1'b0;
            event_later[0] <= 1'b0;
            event_later[1] <= 1'b0;
        end else begin
            event_frame[0] <= frame_now;
            event_frame[1] <= event_frame[0];
            event_later[0] <= later_now;
            event_later[1] <= event_later[0];
        end
    end

    assign frame_start = event_frame[1];
    assign frame_marked = event_marked[1];
    assign set_begins = event_later[1];

    always_ff @(posedge clk) begin
        event_half[0] <= write_half;
        event_index[0] <= set_index_now;
        event_marked[0] <= word_mark;
        event_half[1] <= event_half[0];
        event_index[1] <= event_index[0];
        event_marked[1] <= event_marked[0];
    end

    // index and mark are read only with set_full, so they load without regard to a release
    for (genvar h = 0; h < 2; h++) begin : g_half
        always_ff @(posedge clk or negedge rst_n) begin
            if (!rst_n) begin
                set_full[h] <= 1'b0;
            end else if (set_release[h]) begin
                set_full[h] <= 1'b0;
            end else if (event_valid[1] && (event_half[1] == 1'(h))) begin
                set_full[h] <= 1'b1;
            end
        end

        always_ff @(posedge clk or negedge rst_n) begin
            if (!rst_n) begin
                set_index[h] <= '0;
                set_marked[h] <= 1'b0;
            end else if (event_valid[1] && (event_half[1] == 1'(h))) begin
                set_index[h] <= event_index[1];
                set_marked[h] <= event_marked[1];
            end
        end

        assign set_arriving[h] = event_valid[1] & (event_half[1] == 1'(h));
    end

    assign set_index0 = set_index[0];
    assign set_index1 = set_index[1];

endmodule
