module mud_sample_in (
    input  logic        clk,
    input  logic        rst_n,
    input  logic [31:0] s_axis_sample_tdata,
    input  logic        s_axis_sample_tvalid,
    output logic        s_axis_sample_tready,
    input  logic        s_axis_sample_tlast,
    input  logic [0:0]  s_axis_sample_tuser,
    output logic        in_wr_en,
    output logic [9:0]  in_wr_addr,
    output logic [31:0] in_wr_data,
    output logic [1:0]  half_full,
    output logic [9:0]  half_count0,
    output logic [9:0]  half_count1,
    output logic [6:0]  half_index0,
    output logic [6:0]  half_index1,
    output logic [1:0]  half_contiguous,
    output logic [1:0]  half_beginning,
    output logic [1:0]  half_reload,
    output logic [6:0]  stream_index,
    output logic        stream_new_frame,
    output logic        searching,
    output logic        frame_start,
    output logic        frame_marked,
    output logic        ev_input_error,
    input  logic [1:0]  release_half,
    input  logic [1:0]  hold_tail,
    input  logic [1:0]  hold_head,
    input  logic [4:0]  hold_count,
    input  logic [1:0]  edge_open,
    input  logic        limit_near,
    input  logic        search_mark
);

    localparam int FRAME_BLOCKS = 75;
    localparam logic [9:0] TAIL_CHIP = 10'd496;

    // boundary skid, two words
    logic [33:0] skid_word [2];
    logic [1:0]  skid_count;
    logic        push;
    logic        pop;
    logic [1:0]  skid_count_next;

    // stream state at the head word
    logic        search_now;
    logic        dropping;
    logic        follows_kept;
    logic        target_half;
    logic [9:0]  chip_count;
    logic [6:0]  index_now;
    logic [1:0]  half_busy;

    logic        head_valid;
    logic        head_mark;
    logic        head_last;
    logic        drop_word;
    logic        mid_block_mark;
    logic        head_frame;
    logic        frame_now;
    logic        frame_counted;
    logic        frame_pending;
    logic [9:0]  chip;
    logic        can_write;
    logic        below_hold;
    logic        write_word;
    logic        short_end;
    logic        complete;
    logic [6:0]  block_index;
    logic [6:0]  index_after;
    logic        contiguous;
    logic        error_mark;
    logic        error_short;
    logic        error_long;
    logic [1:0]  errors_now;
    logic [3:0]  errors_pending;
    logic        restart;
    logic        edge_chips;
    logic        mark_voided;
    logic        void_now;
    logic        edge_wait;
    logic [1:0]  cut_now;
    logic [1:0]  cut_edge_now;
    logic [1:0]  cut_first;
    logic [1:0]  cut_second;
    logic [1:0]  cut_edge_first;
    logic [1:0]  cut_edge_second;

    // writes reach the status two cycles after the buffer write, so a read of a counted chip is safe
    logic        event_valid [2];
    logic        event_half [2];
    logic [9:0]  event_chip [2];
    logic        event_short [2];
    logic        event_complete [2];
    logic [6:0]  event_block_index [2];
    logic        event_contiguous [2];
    logic [6:0]  event_index_after [2];
    logic        event_frame [2];
    logic        event_mark [2];
    logic        event_void [2];

    logic [9:0]  half_count [2];
    logic [6:0]  half_index [2];

    // skid
    assign push = s_axis_sample_tvalid & s_axis_sample_tready;
    assign skid_count_next = skid_count + 2'(push) - 2'(pop);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            skid_count <= '0;
            s_axis_sample_tready <= 1'b0;
        end else begin
            skid_count <= skid_count_next;
            s_axis_sample_tready <= (skid_count_next < 2'd2);
        end
    end

    always_ff @(posedge clk) begin
        if (pop) begin
            skid_word[0] <= (skid_count == 2'd2) ? skid_word[1] : {s_axis_sample_tuser, s_axis_sample_tlast, s_axis_sample_tdata};
            skid_word[1] <= {s_axis_sample_tuser, s_axis_sample_tlast, s_axis_sample_tdata};
        end else if (push) begin
            if (skid_count == 2'd0) begin
                skid_word[0] <= {s_axis_sample_tuser, s_axis_sample_tlast, s_axis_sample_tdata};
            end else begin
                skid_word[1] <= {s_axis_sample_tuser, s_axis_sample_tlast, s_axis_sample_tdata};
            end
        end
    end

    // head word decision
    assign head_valid = (skid_count != 2'd0);
    assign head_mark = skid_word[0][33];
    assign head_last = skid_word[0][32];
    assign drop_word = (search_now | dropping) & ~head_mark;
    assign mid_block_mark = head_mark & ~search_now & ~dropping & (chip_count != 10'd0);
    assign chip = head_mark ? 10'd0 : chip_count;
    assign can_write = ~half_busy[target_half] & ~(hold_tail[target_half] & (chip >= TAIL_CHIP))
                       & ~(hold_head[target_half] & (head_mark | (chip_count == 10'd0) | below_hold))
                       & ~(edge_wait & restart) & ~void_now;
    assign pop = head_valid & ~search_mark & (drop_word | can_write);
    assign write_word = pop & ~drop_word;
    assign short_end = head_last & (chip != 10'd511);
    assign complete = (chip == 10'd511);
    assign block_index = head_mark ? 7'd0 : index_now;
    assign index_after = (block_index == 7'(FRAME_BLOCKS - 1)) ? 7'd0 : block_index + 7'd1;

    // a start sees a cut three cycles late and may still take the chips before it as its next edge, so while
    // it can, chip 0 of that half waits for the cut to reach the count, and a mark in mid-block clears the
    // count first and then waits the same way
    assign restart = head_mark | (chip_count == 10'd0);
    assign edge_chips = (chip_count >= 10'd16);
    assign edge_wait = edge_open[target_half] & ((cut_edge_first[target_half] | cut_edge_second[target_half])
                                                 | ((cut_first[target_half] | cut_second[target_half]) & limit_near));
    assign void_now = head_valid & mid_block_mark & ~mark_voided & ~search_mark & edge_open[target_half]
                      & (edge_chips | limit_near);

    // the compare is a cycle old, which is safe because the count only climbs by one and chip 0 is held apart
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            below_hold <= 1'b0;
        end else begin
            below_hold <= chip_count < 10'(hold_count);
        end
    end

    // chip 0 of a block that takes index 0 starts a frame, counted once also while it waits for a half
    assign head_frame = head_valid
                        & (head_mark | (~search_now & ~dropping & (chip_count == 10'd0) & (index_now == 7'd0)));
    assign frame_now = head_frame & ~frame_counted & ~search_mark;

    // a mark on chip 0 of a block that follows on keeps the previous edge
    assign contiguous = follows_kept & ~(head_mark & (search_now | dropping | mid_block_mark));

    assign error_mark = write_word & mid_block_mark;
    assign error_short = write_word & short_end;
    assign error_long = write_word & complete & ~head_last;
    assign errors_now = 2'(error_mark) + 2'(error_short) + 2'(error_long);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            search_now <= 1'b1;
            dropping <= 1'b0;
            follows_kept <= 1'b0;
            target_half <= 1'b0;
            chip_count <= '0;
            index_now <= '0;
            half_busy <= '0;
            frame_counted <= 1'b0;
        end else if (search_mark) begin
            search_now <= 1'b1;
            dropping <= 1'b0;
            follows_kept <= 1'b0;
            target_half <= 1'b0;
            chip_count <= '0;
            half_busy <= '0;
            frame_counted <= 1'b0;
        end else begin
            half_busy <= half_busy & ~release_half;
            frame_counted <= head_frame & ~pop;
            if (pop & drop_word & dropping & head_last) begin
                dropping <= 1'b0;
            end
            if (write_word) begin
                search_now <= 1'b0;
                dropping <= 1'b0;
                if (short_end) begin
                    chip_count <= '0;
                    index_now <= index_after;
                    follows_kept <= 1'b0;
                end else if (complete) begin
                    chip_count <= '0;
                    index_now <= index_after;
                    target_half <= ~target_half;
                    half_busy[target_half] <= 1'b1;
                    dropping <= ~head_last;
                    follows_kept <= head_last;
                end else begin
                    chip_count <= chip + 10'd1;
                    index_now <= block_index;
                    follows_kept <= contiguous;
                end
            end
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            mark_voided <= 1'b0;
        end else if (search_mark | write_word) begin
            mark_voided <= 1'b0;
        end else if (void_now) begin
            mark_voided <= 1'b1;
        end
    end

    // cuts on their way to the count
    for (genvar h = 0; h < 2; h++) begin : g_cut
        assign cut_now[h] = ((write_word & short_end) | void_now) & (target_half == 1'(h));
        assign cut_edge_now[h] = cut_now[h] & edge_chips & ~(write_word & head_mark);
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            cut_first <= '0;
            cut_second <= '0;
            cut_edge_first <= '0;
            cut_edge_second <= '0;
        end else begin
            cut_first <= cut_now;
            cut_second <= cut_first;
            cut_edge_first <= cut_edge_now;
            cut_edge_second <= cut_edge_first;
        end
    end

    // one pulse per framing error
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            errors_pending <= '0;
            ev_input_error <= 1'b0;
        end else begin
            ev_input_error <= (errors_pending != 4'd0) | (errors_now != 2'd0);
            errors_pending <= errors_pending + 4'(errors_now) - 4'((errors_pending != 4'd0) | (errors_now != 2'd0));
        end
    end

    // buffer write
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            in_wr_en <= 1'b0;
        end else begin
            in_wr_en <= write_word;
        end
    end

    always_ff @(posedge clk) begin
        if (write_word) begin
            in_wr_addr <= {target_half, chip[8:0]};
            in_wr_data <= skid_word[0][31:0];
        end
    end

    // status events
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            event_valid[0] <= 1'b0;
            event_valid[1] <= 1'b0;
            event_void[0] <= 1'b0;
            event_void[1] <= 1'b0;
        end else begin
            event_valid[0] <= write_word & ~search_mark;
            event_valid[1] <= event_valid[0] & ~search_mark;
            event_void[0] <= void_now;
            event_void[1] <= event_void[0] & ~search_mark;
        end
    end

    always_ff @(posedge clk) begin
        event_half[0] <= target_half;
        event_chip[0] <= chip;
        event_short[0] <= short_end;
        event_complete[0] <= complete;
        event_block_index[0] <= block_index;
        event_contiguous[0] <= contiguous;
        event_index_after[0] <= (short_end | complete) ? index_after : block_index;
        event_half[1] <= event_half[0];
        event_chip[1] <= event_chip[0];
        event_short[1] <= event_short[0];
        event_complete[1] <= event_complete[0];
        event_block_index[1] <= event_block_index[0];
        event_contiguous[1] <= event_contiguous[0];
        event_index_after[1] <= event_index_after[0];
    end

    // frame starts take the same two cycles as the chips, so a block stored before the start is seen before it
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            event_frame[0] <= 1'b0;
            event_frame[1] <= 1'b0;
        end else begin
            event_frame[0] <= frame_now;
            event_frame[1] <= event_frame[0] & ~search_mark;
        end
    end

    always_ff @(posedge clk) begin
        event_mark[0] <= head_mark;
        event_mark[1] <= event_mark[0];
    end

    assign frame_start = event_frame[1];
    assign frame_marked = event_mark[1];

    // a frame start since the last complete block, so each block knows at its chip 0 whether it reloads the code
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            frame_pending <= 1'b0;
        end else if (frame_start) begin
            frame_pending <= 1'b1;
        end else if (event_valid[1] && event_complete[1]) begin
            frame_pending <= 1'b0;
        end
    end

    // status seen by the sequencer
    for (genvar h = 0; h < 2; h++) begin : g_half
        logic applies;

        assign applies = event_valid[1] & (event_half[1] == 1'(h));

        always_ff @(posedge clk or negedge rst_n) begin
            if (!rst_n) begin
                half_count[h] <= '0;
                half_full[h] <= 1'b0;
                half_index[h] <= '0;
                half_contiguous[h] <= 1'b0;
                half_reload[h] <= 1'b0;
            end else if (search_mark || release_half[h]) begin
                half_count[h] <= '0;
                half_full[h] <= 1'b0;
                half_contiguous[h] <= 1'b0;
            end else if (applies) begin
                half_count[h] <= event_short[1] ? 10'd0 : event_chip[1] + 10'd1;
                half_full[h] <= event_complete[1];
                if (event_chip[1] == 10'd0) begin
                    half_index[h] <= event_block_index[1];
                    half_contiguous[h] <= event_contiguous[1];
                    half_reload[h] <= frame_pending | frame_start;
                end
            end else if (event_void[1] && (event_half[1] == 1'(h))) begin
                half_count[h] <= '0;
            end
        end
    end

    // new blocks, in step with the status
    for (genvar h = 0; h < 2; h++) begin : g_begin
        assign half_beginning[h] = event_valid[1] & (event_half[1] == 1'(h)) & (event_chip[1] == 10'd0);
    end

    assign half_count0 = half_count[0];
    assign half_count1 = half_count[1];
    assign half_index0 = half_index[0];
    assign half_index1 = half_index[1];

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            stream_index <= '0;
            stream_new_frame <= 1'b1;
            searching <= 1'b1;
        end else if (search_mark) begin
            stream_new_frame <= 1'b1;
            searching <= 1'b1;
        end else if (event_valid[1]) begin
            stream_index <= event_index_after[1];
            stream_new_frame <= (event_short[1] | event_complete[1]) & (event_index_after[1] == 7'd0);
            searching <= 1'b0;
        end else if (frame_start) begin
            stream_index <= '0;
            stream_new_frame <= 1'b0;
            searching <= 1'b0;
        end
    end

endmodule
