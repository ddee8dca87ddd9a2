// Sample input, run control, slot machine and window multiply in front of the FFT.
module window_unit #(
    parameter int FFT_WIDTH = 14
) (
    input  logic                        clk,
    input  logic                        rst_n,
    input  logic                        scan_en,

    input  logic                        sample_valid,
    input  logic                        sample_frame,
    input  logic signed [13:0]          sample_data,

    input  logic                        cfg_run,
    input  logic                        line_busy,
    input  logic                        fit_busy,
    input  logic                        rotacc_busy,

    input  logic                        tab_req,
    input  logic                        tab_write,
    input  logic [7:0]                  tab_addr,
    input  logic [31:0]                 tab_wdata,
    output logic                        tab_ack,
    output logic [31:0]                 tab_rdata,

    output logic                        win_valid,
    output logic                        win_first,
    output logic                        win_last,
    output logic                        win_good,
    output logic signed [FFT_WIDTH-1:0] win_data,

    output logic                        run_start,
    output logic                        acquiring,
    output logic                        drained,
    output logic                        tables_free,
    output logic                        drop_event
);

    localparam int W = FFT_WIDTH;
    localparam int SHIFT = 29 - W;

    typedef enum logic [1:0] {
        STOPPED  = 2'd0,
        DRAINING = 2'd1,
        ACQUIRE  = 2'd2
    } run_state_t;

    run_state_t state;

    // PORT REGISTERS
    logic                 valid_q;
    logic                 frame_q;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            valid_q <= 1'b0;
            frame_q <= 1'b0;
        end else begin
            valid_q <= sample_valid;
            frame_q <= sample_frame;
        end
    end

    // SLOT MACHINE
    logic       slot_run_q;         // the previous cycle was a slot position
    logic       slot_last_q;        // and it was position 511
    logic       slot_good_q;        // and it belonged to an unbroken frame slot
    logic       slot_frame_q;       // the running slot is a frame slot
    logic       slot_prev_frame_q;  // the slot before it was a frame slot
    logic [8:0] slot_pos_q;
    logic       slot_clk;

    logic       slot_end;
    logic       continuing;
    logic       start_frame;
    logic       start_zero;
    logic       slot_run;
    logic [8:0] slot_pos;
    logic       broken;
    logic       keep;

    assign slot_end    = !slot_run_q || slot_last_q;
    assign continuing  = slot_run_q && !slot_last_q;
    assign start_frame = slot_end && (state == ACQUIRE) && valid_q && frame_q;
    assign start_zero  = slot_end && !start_frame && slot_run_q && (slot_frame_q || slot_prev_frame_q);
    assign slot_run    = continuing || start_frame || start_zero;
    assign slot_pos    = continuing ? slot_pos_q + 9'd1 : 9'd0;
    assign broken      = continuing && slot_good_q && (!valid_q || frame_q);
    assign keep        = start_frame || (continuing && slot_good_q && !broken);

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            slot_run_q        <= 1'b0;
            slot_last_q       <= 1'b0;
            slot_good_q       <= 1'b0;
            slot_frame_q      <= 1'b0;
            slot_prev_frame_q <= 1'b0;
            drop_event        <= 1'b0;
        end else begin
            slot_run_q  <= slot_run;
            slot_last_q <= slot_run && (slot_pos == 9'd511);
            slot_good_q <= keep;
            drop_event  <= broken;
            if (start_frame || start_zero) begin
                slot_frame_q      <= start_frame;
                slot_prev_frame_q <= slot_frame_q;
            end
        end
    end

    clock_gate u_slot_gate (
        .clk         (clk),
        .enable      (slot_run),
        .test_enable (scan_en),
        .gated_clk   (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
        slot_pos_q <= slot_pos;
    end

    // SAMPLE DATA REGISTER
    logic signed [13:0] data_q;
    logic               port_enable;
    logic               port_clk;

    // Samples are only needed while a frame slot can run.
    assign port_enable = (state != STOPPED) || slot_good_q;

    clock_gate u_port_gate (
        .clk         (clk),
        .enable      (port_enable),
        .test_enable (scan_en),
        .gated_clk   (port_clk)
    );

    always_ff @(posedge port_clk) begin
        data_q <= sample_data;
    end

    // PIPELINE FLAGS
    logic [2:0] stage_valid;
    logic [2:0] stage_first;
    logic [2:0] stage_last;
    logic [2:0] stage_keep;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            stage_valid <= 3'b000;
            stage_first <= 3'b000;
            stage_last  <= 3'b000;
            stage_keep  <= 3'b000;
            win_valid   <= 1'b0;
            win_first   <= 1'b0;
            win_last    <= 1'b0;
            win_good    <= 1'b0;
        end else begin
            stage_valid <= {stage_valid[1:0], slot_run};
            stage_first <= {stage_first[1:0], slot_run && (slot_pos == 9'd0)};
            stage_last  <= {stage_last[1:0], slot_run && (slot_pos == 9'd511)};
            stage_keep  <= {stage_keep[1:0], keep};
            win_valid   <= stage_valid[2];
            win_first   <= stage_first[2];
            win_last    <= stage_last[2];
            win_good    <= stage_last[2] && stage_keep[2];
        end
    end

    // WINDOW TABLE
    // The read for the next position is issued one cycle ahead, so between slots word 0 is read
    // speculatively for a frame that may start in the next cycle.
    logic [8:0]  next_pos;
    logic [7:0]  read_index;
    logic        read_enable;
    logic [31:0] coefficient_word;
    logic [31:0] table_word;
    logic [2:0]  table_pending;
    logic        table_busy;

    assign next_pos    = continuing ? slot_pos_q + 9'd2 : {8'd0, start_frame};
    assign read_index  = next_pos[8] ? ~next_pos[7:0] : next_pos[7:0];
    assign read_enable = (state != STOPPED) || slot_good_q;

    sram_256x32 u_table (
        .clk     (clk),
        .rst_n   (rst_n),
        .scan_en (scan_en),
        .cs0     (tab_req),
        .we0     (tab_write),
        .addr0   (tab_addr),
        .wdata0  (tab_wdata),
        .rdata0  (table_word),
        .cs1     (read_enable),
        .addr1   (read_index),
        .rdata1  (coefficient_word)
    );

    // HOST ACCESS
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            table_pending <= 3'b000;
        end else begin
            table_pending <= {table_pending[1:0], tab_req};
        end
    end

    assign table_busy = tab_req || (table_pending != 3'b000);
    assign tab_ack    = table_pending[2];
    assign tab_rdata  = table_word;

    // RUN CONTROL
    // Leaving STOPPED waits for a host table access to finish, since the table is read
    // speculatively from DRAINING on.
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            state     <= STOPPED;
            run_start <= 1'b0;
            drained   <= 1'b0;
        end else begin
            run_start <= 1'b0;
            drained   <= !slot_run_q && (stage_valid == 3'b000) && !win_valid
                         && !line_busy && !fit_busy && !rotacc_busy;
            case (state)
                STOPPED: begin
                    if (cfg_run && !table_busy) begin
                        state <= DRAINING;
                    end
                end
                DRAINING: begin
                    if (!cfg_run) begin
                        state <= STOPPED;
                    end else if (drained) begin
                        state     <= ACQUIRE;
                        run_start <= 1'b1;
                    end
                end
                default: begin
                    if (!cfg_run) begin
                        state <= STOPPED;
                    end
                end
            endcase
        end
    end

    assign acquiring   = (state == ACQUIRE);
    assign tables_free = (state == STOPPED) && drained;

    // SAMPLE DELAY
    logic signed [13:0] sample_delay1;
    logic signed [13:0] sample_delay2;
    logic               delay_clk;

    clock_gate u_delay_gate (
        .clk         (clk),
        .enable      (keep || stage_keep[0]),
        .test_enable (scan_en),
        .gated_clk   (delay_clk)
    );

    always_ff @(posedge delay_clk) begin
        sample_delay1 <= data_q;
        sample_delay2 <= sample_delay1;
    end

    // MULTIPLY
    logic [15:0]        coefficient;
    logic signed [21:0] product_high;
    logic signed [22:0] product_low;
    logic               product_clk;

    assign coefficient = coefficient_word[15:0];

    clock_gate u_product_gate (
        .clk         (clk),
        .enable      (stage_keep[1]),
        .test_enable (scan_en),
        .gated_clk   (product_clk)
    );

    // The rounding constant rides in the low partial product.
    always_ff @(posedge product_clk) begin
        product_high <= sample_delay2 * $signed({1'b0, coefficient[15:8]});
        product_low  <= sample_delay2 * $signed({1'b0, coefficient[7:0]}) + (23'sd1 <<< (SHIFT - 1));
    end

    // ROUND AND SATURATE
    logic signed [29:0] product_sum;
    logic signed [W:0]  scaled;
    logic signed [W-1:0] windowed;
    logic               output_clk;

    assign product_sum = (30'(product_high) <<< 8) + 30'(product_low);
    assign scaled      = product_sum[29:SHIFT];

    always_comb begin
        if (scaled[W] != scaled[W-1]) begin
            windowed = {scaled[W], {(W - 1){!scaled[W]}}};
        end else begin
            windowed = scaled[W-1:0];
        end
    end

    clock_gate u_output_gate (
        .clk         (clk),
        .enable      (stage_valid[2]),
        .test_enable (scan_en),
        .gated_clk   (output_clk)
    );

    always_ff @(posedge output_clk) begin
        win_data <= stage_keep[2] ? windowed : '0;
    end

endmodule
