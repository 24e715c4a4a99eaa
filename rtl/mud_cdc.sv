module mud_cdc (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         pclk,
    input  logic         presetn,
    input  logic         raw_rst_n,
    input  logic         raw_presetn,
    input  logic         test_mode,

    // pclk side
    input  logic         config_write,
    input  logic [135:0] config_set,
    output logic         send_pending,
    output logic         core_configured,
    output logic [15:0]  status_block_count,
    output logic [15:0]  status_input_error_count,
    output logic [15:0]  status_tap_error_count,
    output logic [15:0]  status_last_active,
    output logic [31:0]  status_last_mod,
    output logic [2:0]   status_event,

    // clk side
    output logic         cfg_valid,
    output logic [17:0]  cfg_scramble_init,
    output logic [3:0]   cfg_eq_shift,
    output logic [3:0]   cfg_chip_shift,
    output logic [3:0]   cfg_rg_shift,
    output logic [23:0]  cfg_active_threshold,
    output logic [8:0]   cfg_mod_low,
    output logic [8:0]   cfg_mod_high,
    output logic [15:0]  cfg_force_enable,
    output logic [15:0]  cfg_force_active,
    output logic [31:0]  cfg_force_mod,
    input  logic         ev_block_done,
    input  logic         ev_input_error,
    input  logic         ev_tap_error,
    input  logic [15:0]  last_active,
    input  logic [31:0]  last_mod
);

    // held sets: loaded only while no transfer is in flight, never reset
    logic [135:0] held_config;
    logic [98:0]  held_status;

    logic         core_reset_in_pclk_n;
    logic         core_up;
    logic         config_request;
    logic         config_ack_seen;
    logic         config_armed_seen;
    logic         config_start;
    logic         status_request_seen;
    logic         status_ack;
    logic         status_armed;
    logic         status_capture;

    logic         host_reset_in_clk_n;
    logic         host_up;
    logic         config_request_seen;
    logic         config_ack;
    logic         config_armed;
    logic         config_capture;
    logic         status_request;
    logic         status_ack_seen;
    logic         status_armed_seen;
    logic         status_start;
    logic         status_dirty;
    logic [2:0]   event_now;
    logic [2:0]   event_pending;
    logic [15:0]  block_count;
    logic [15:0]  input_error_count;
    logic [15:0]  tap_error_count;
    logic [15:0]  block_active;
    logic [31:0]  block_mod;

    // each side learns of a reset of the other from its own synchronizer on the other's reset port, which catches any pulse
    mud_reset_sync u_core_reset_in_pclk (
        .clk       (pclk),
        .rst_n_in  (raw_rst_n),
        .test_mode (test_mode),
        .rst_n_out (core_reset_in_pclk_n)
    );

    mud_sync u_core_up (
        .clk   (pclk),
        .rst_n (presetn),
        .d     (core_reset_in_pclk_n),
        .q     (core_up)
    );

    mud_reset_sync u_host_reset_in_clk (
        .clk       (clk),
        .rst_n_in  (raw_presetn),
        .test_mode (test_mode),
        .rst_n_out (host_reset_in_clk_n)
    );

    mud_sync u_host_up (
        .clk   (clk),
        .rst_n (rst_n),
        .d     (host_reset_in_clk_n),
        .q     (host_up)
    );

    // handshake synchronizers reset to the busy value, so neither side trusts a view older than its reset
    mud_sync #(.RESET_VALUE(1'b1)) u_config_ack_seen (
        .clk   (pclk),
        .rst_n (presetn),
        .d     (config_ack),
        .q     (config_ack_seen)
    );

    mud_sync #(.RESET_VALUE(1'b1)) u_config_request_seen (
        .clk   (clk),
        .rst_n (rst_n),
        .d     (config_request),
        .q     (config_request_seen)
    );

    mud_sync #(.RESET_VALUE(1'b1)) u_status_ack_seen (
        .clk   (clk),
        .rst_n (rst_n),
        .d     (status_ack),
        .q     (status_ack_seen)
    );

    mud_sync #(.RESET_VALUE(1'b1)) u_status_request_seen (
        .clk   (pclk),
        .rst_n (presetn),
        .d     (status_request),
        .q     (status_request_seen)
    );

    // a sender starts only when the receiver has seen the request low since its own reset
    mud_sync u_config_armed_seen (
        .clk   (pclk),
        .rst_n (presetn),
        .d     (config_armed),
        .q     (config_armed_seen)
    );

    mud_sync u_status_armed_seen (
        .clk   (clk),
        .rst_n (rst_n),
        .d     (status_armed),
        .q     (status_armed_seen)
    );

    // configuration send, pclk side
    assign config_start = core_up & send_pending & ~config_request & ~config_ack_seen & config_armed_seen;

    always_ff @(posedge pclk or negedge presetn) begin
        if (!presetn) begin
            send_pending <= 1'b1;
            config_request <= 1'b0;
            core_configured <= 1'b0;
        end else begin
            if (config_write || !core_up) begin
                send_pending <= 1'b1;
            end else if (config_start) begin
                send_pending <= 1'b0;
            end

            // a core reset drops the request, and the set is sent again once the core is up
            if (!core_up) begin
                config_request <= 1'b0;
            end else if (config_start) begin
                config_request <= 1'b1;
            end else if (config_request && config_ack_seen) begin
                config_request <= 1'b0;
            end

            if (!core_up) begin
                core_configured <= 1'b0;
            end else if (config_request && config_ack_seen) begin
                core_configured <= 1'b1;
            end
        end
    end

    always_ff @(posedge pclk) begin
        if (config_start) begin
            held_config <= config_set;
        end
    end

    // configuration capture, clk side
    // only a request that rose after the last reset is taken
    assign config_capture = config_request_seen & config_armed & ~config_ack;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            config_ack <= 1'b0;
            config_armed <= 1'b0;
            cfg_valid <= 1'b0;
        end else begin
            if (config_capture) begin
                config_ack <= 1'b1;
            end else if (!config_request_seen) begin
                config_ack <= 1'b0;
            end

            if (!config_request_seen) begin
                config_armed <= 1'b1;
            end else if (config_capture) begin
                config_armed <= 1'b0;
            end

            if (config_capture) begin
                cfg_valid <= 1'b1;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (config_capture) begin
            cfg_scramble_init <= held_config[17:0];
            cfg_eq_shift <= held_config[21:18];
            cfg_chip_shift <= held_config[25:22];
            cfg_rg_shift <= held_config[29:26];
            cfg_active_threshold <= held_config[53:30];
            cfg_mod_low <= held_config[62:54];
            cfg_mod_high <= held_config[71:63];
            cfg_force_enable <= held_config[87:72];
            cfg_force_active <= held_config[103:88];
            cfg_force_mod <= held_config[135:104];
        end
    end

    // status counts, clk side
    assign event_now = {ev_tap_error, ev_input_error, ev_block_done};

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            block_count <= '0;
            input_error_count <= '0;
            tap_error_count <= '0;
            block_active <= '0;
            block_mod <= '0;
        end else begin
            if (ev_block_done) begin
                block_count <= block_count + 16'd1;
                block_active <= last_active;
                block_mod <= last_mod;
            end
            if (ev_input_error) begin
                input_error_count <= input_error_count + 16'd1;
            end
            if (ev_tap_error) begin
                tap_error_count <= tap_error_count + 16'd1;
            end
        end
    end

    // status send, clk side
    assign status_start = host_up & status_dirty & ~status_request & ~status_ack_seen & status_armed_seen;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            status_dirty <= 1'b1;
            event_pending <= '0;
            status_request <= 1'b0;
        end else begin
            // a landed configuration also refreshes the status, so counts are right after an APB reset
            if ((event_now != 3'd0) || !host_up || config_capture) begin
                status_dirty <= 1'b1;
            end else if (status_start) begin
                status_dirty <= 1'b0;
            end

            if (!host_up) begin
                event_pending <= '0;
            end else if (status_start) begin
                event_pending <= event_now;
            end else begin
                event_pending <= event_pending | event_now;
            end

            if (!host_up) begin
                status_request <= 1'b0;
            end else if (status_start) begin
                status_request <= 1'b1;
            end else if (status_request && status_ack_seen) begin
                status_request <= 1'b0;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (status_start) begin
            held_status <= {event_pending, block_mod, block_active, tap_error_count, input_error_count, block_count};
        end
    end

    // status capture, pclk side
    assign status_capture = status_request_seen & status_armed & ~status_ack;

    always_ff @(posedge pclk or negedge presetn) begin
        if (!presetn) begin
            status_ack <= 1'b0;
            status_armed <= 1'b0;
            status_event <= '0;
            status_block_count <= '0;
            status_input_error_count <= '0;
            status_tap_error_count <= '0;
            status_last_active <= '0;
            status_last_mod <= '0;
        end else begin
            if (status_capture) begin
                status_ack <= 1'b1;
            end else if (!status_request_seen) begin
                status_ack <= 1'b0;
            end

            if (!status_request_seen) begin
                status_armed <= 1'b1;
            end else if (status_capture) begin
                status_armed <= 1'b0;
            end

            if (status_capture) begin
                status_event <= held_status[98:96];
                status_block_count <= held_status[15:0];
                status_input_error_count <= held_status[31:16];
                status_tap_error_count <= held_status[47:32];
                status_last_active <= held_status[63:48];
                status_last_mod <= held_status[95:64];
            end else begin
                status_event <= '0;
            end
        end
    end

endmodule
