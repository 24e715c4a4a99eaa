module mud_regs (
    input  logic         pclk,
    input  logic         presetn,
    input  logic [11:0]  paddr,
    input  logic         psel,
    input  logic         penable,
    input  logic         pwrite,
    input  logic [31:0]  pwdata,
    output logic [31:0]  prdata,
    output logic         pready,
    output logic         pslverr,
    output logic         irq,
    input  logic         raw_presetn,
    input  logic         test_mode,

    // core side of the crossings
    input  logic         clk,
    input  logic         rst_n,
    input  logic         raw_rst_n,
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

    localparam logic [11:0] ADDRESS_ID = 12'h000;
    localparam logic [11:0] ADDRESS_CONFIG_STATUS = 12'h004;
    localparam logic [11:0] ADDRESS_SCRAMBLE_INIT = 12'h010;
    localparam logic [11:0] ADDRESS_SCALE = 12'h014;
    localparam logic [11:0] ADDRESS_ACTIVE_THRESHOLD = 12'h018;
    localparam logic [11:0] ADDRESS_MOD_THRESHOLD = 12'h01C;
    localparam logic [11:0] ADDRESS_FORCE_ENABLE = 12'h020;
    localparam logic [11:0] ADDRESS_FORCE_ACTIVE = 12'h024;
    localparam logic [11:0] ADDRESS_FORCE_MOD = 12'h028;
    localparam logic [11:0] ADDRESS_BLOCK_COUNT = 12'h040;
    localparam logic [11:0] ADDRESS_INPUT_ERROR_COUNT = 12'h044;
    localparam logic [11:0] ADDRESS_TAP_ERROR_COUNT = 12'h048;
    localparam logic [11:0] ADDRESS_LAST_ACTIVE = 12'h04C;
    localparam logic [11:0] ADDRESS_LAST_MOD = 12'h050;
    localparam logic [11:0] ADDRESS_IRQ_STATUS = 12'h060;
    localparam logic [11:0] ADDRESS_IRQ_ENABLE = 12'h064;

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
    logic [2:0]  irq_status;
    logic [2:0]  irq_enable;

    logic [135:0] config_set;
    logic         config_write;
    logic         send_pending;
    logic         core_configured;
    logic [15:0]  status_block_count;
    logic [15:0]  status_input_error_count;
    logic [15:0]  status_tap_error_count;
    logic [15:0]  status_last_active;
    logic [31:0]  status_last_mod;
    logic [2:0]   status_event;

    logic        access_next;
    logic        write_done;
    logic        mapped;
    logic        read_only;
    logic        config_address;
    logic [31:0] read_value;

    // decode
    always_comb begin
        mapped = 1'b1;
        read_only = 1'b0;
        read_value = '0;
        case (paddr)
            ADDRESS_ID: begin
                read_value = 32'h4D55_4431;
                read_only = 1'b1;
            end
            ADDRESS_CONFIG_STATUS: begin
                read_value = {30'd0, core_configured, send_pending};
                read_only = 1'b1;
            end
            ADDRESS_SCRAMBLE_INIT: read_value = {14'd0, scramble_init};
            ADDRESS_SCALE: read_value = {12'd0, rg_shift, 4'd0, chip_shift, 4'd0, eq_shift};
            ADDRESS_ACTIVE_THRESHOLD: read_value = {8'd0, active_threshold};
            ADDRESS_MOD_THRESHOLD: read_value = {7'd0, mod_high, 7'd0, mod_low};
            ADDRESS_FORCE_ENABLE: read_value = {16'd0, force_enable};
            ADDRESS_FORCE_ACTIVE: read_value = {16'd0, force_active};
            ADDRESS_FORCE_MOD: read_value = force_mod;
            ADDRESS_BLOCK_COUNT: begin
                read_value = {16'd0, status_block_count};
                read_only = 1'b1;
            end
            ADDRESS_INPUT_ERROR_COUNT: begin
                read_value = {16'd0, status_input_error_count};
                read_only = 1'b1;
            end
            ADDRESS_TAP_ERROR_COUNT: begin
                read_value = {16'd0, status_tap_error_count};
                read_only = 1'b1;
            end
            ADDRESS_LAST_ACTIVE: begin
                read_value = {16'd0, status_last_active};
                read_only = 1'b1;
            end
            ADDRESS_LAST_MOD: begin
                read_value = status_last_mod;
                read_only = 1'b1;
            end
            ADDRESS_IRQ_STATUS: read_value = {29'd0, irq_status};
            ADDRESS_IRQ_ENABLE: read_value = {29'd0, irq_enable};
            default: mapped = 1'b0;
        endcase
    end

    assign config_address = (paddr >= ADDRESS_SCRAMBLE_INIT) && (paddr <= ADDRESS_FORCE_MOD);

    // pready rises in the cycle after the setup phase, or after a setup phase that fell in reset
    assign access_next = psel & (~penable | ~pready);
    assign write_done = psel & penable & pready & pwrite & mapped & ~read_only;

    always_ff @(posedge pclk or negedge presetn) begin
        if (!presetn) begin
            pready <= 1'b0;
            pslverr <= 1'b0;
            prdata <= '0;
        end else begin
            pready <= access_next;
            if (access_next) begin
                pslverr <= ~mapped | (pwrite & read_only);
                prdata <= (pwrite | ~mapped) ? 32'd0 : read_value;
            end
        end
    end

    // configuration registers
    always_ff @(posedge pclk or negedge presetn) begin
        if (!presetn) begin
            scramble_init <= 18'h00001;
            eq_shift <= 4'd8;
            chip_shift <= 4'd6;
            rg_shift <= 4'd10;
            active_threshold <= 24'h000200;
            mod_low <= 9'd282;
            mod_high <= 9'd349;
            force_enable <= '0;
            force_active <= '0;
            force_mod <= '0;
            irq_enable <= '0;
        end else if (write_done) begin
            case (paddr)
                ADDRESS_SCRAMBLE_INIT: scramble_init <= pwdata[17:0];
                ADDRESS_SCALE: begin
                    eq_shift <= pwdata[3:0];
                    chip_shift <= pwdata[11:8];
                    rg_shift <= pwdata[19:16];
                end
                ADDRESS_ACTIVE_THRESHOLD: active_threshold <= pwdata[23:0];
                ADDRESS_MOD_THRESHOLD: begin
                    mod_low <= pwdata[8:0];
                    mod_high <= pwdata[24:16];
                end
                ADDRESS_FORCE_ENABLE: force_enable <= pwdata[15:0];
                ADDRESS_FORCE_ACTIVE: force_active <= pwdata[15:0];
                ADDRESS_FORCE_MOD: force_mod <= pwdata;
                ADDRESS_IRQ_ENABLE: irq_enable <= pwdata[2:0];
                default: ;
            endcase
        end
    end

    always_ff @(posedge pclk or negedge presetn) begin
        if (!presetn) begin
            config_write <= 1'b0;
        end else begin
            config_write <= write_done & config_address;
        end
    end

    assign config_set = {force_mod, force_active, force_enable, mod_high, mod_low, active_threshold, rg_shift, chip_shift, eq_shift, scramble_init};

    // an event in the same cycle as its clear keeps the bit set
    always_ff @(posedge pclk or negedge presetn) begin
        if (!presetn) begin
            irq_status <= '0;
            irq <= 1'b0;
        end else begin
            if (write_done && (paddr == ADDRESS_IRQ_STATUS)) begin
                irq_status <= (irq_status & ~pwdata[2:0]) | status_event;
            end else begin
                irq_status <= irq_status | status_event;
            end
            irq <= |(irq_status & irq_enable);
        end
    end

    mud_cdc u_cdc (
        .clk                      (clk),
        .rst_n                    (rst_n),
        .pclk                     (pclk),
        .presetn                  (presetn),
        .raw_rst_n                (raw_rst_n),
        .raw_presetn              (raw_presetn),
        .test_mode                (test_mode),
        .config_write             (config_write),
        .config_set               (config_set),
        .send_pending             (send_pending),
        .core_configured          (core_configured),
        .status_block_count       (status_block_count),
        .status_input_error_count (status_input_error_count),
        .status_tap_error_count   (status_tap_error_count),
        .status_last_active       (status_last_active),
        .status_last_mod          (status_last_mod),
        .status_event             (status_event),
        .cfg_valid                (cfg_valid),
        .cfg_scramble_init        (cfg_scramble_init),
        .cfg_eq_shift             (cfg_eq_shift),
        .cfg_chip_shift           (cfg_chip_shift),
        .cfg_rg_shift             (cfg_rg_shift),
        .cfg_active_threshold     (cfg_active_threshold),
        .cfg_mod_low              (cfg_mod_low),
        .cfg_mod_high             (cfg_mod_high),
        .cfg_force_enable         (cfg_force_enable),
        .cfg_force_active         (cfg_force_active),
        .cfg_force_mod            (cfg_force_mod),
        .ev_block_done            (ev_block_done),
        .ev_input_error           (ev_input_error),
        .ev_tap_error             (ev_tap_error),
        .last_active              (last_active),
        .last_mod                 (last_mod)
    );

endmodule
