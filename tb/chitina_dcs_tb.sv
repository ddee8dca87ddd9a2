module chitina_dcs_tb;

    // ADDRESS MAP
    localparam logic [13:0] ID_ADDRESS = 14'h0000;
    localparam logic [13:0] CTRL_ADDRESS = 14'h0004;
    localparam logic [13:0] FFT_SCALE_ADDRESS = 14'h0008;
    localparam logic [13:0] FORGET_ADDRESS = 14'h000C;
    localparam logic [13:0] MIN_WEIGHT_ADDRESS = 14'h0010;
    localparam logic [13:0] SEED_OFFSET_ADDRESS = 14'h0014;
    localparam logic [13:0] SEED_SPACING_ADDRESS = 14'h0018;
    localparam logic [13:0] STATUS_ADDRESS = 14'h0040;
    localparam logic [13:0] COMMAND_ADDRESS = 14'h0044;
    localparam logic [13:0] FIT_OFFSET_ADDRESS = 14'h0048;
    localparam logic [13:0] FIT_SPACING_ADDRESS = 14'h004C;
    localparam logic [13:0] FRAME_COUNT_ADDRESS = 14'h0050;
    localparam logic [13:0] DROP_COUNT_ADDRESS = 14'h0054;
    localparam logic [13:0] SINGULAR_COUNT_ADDRESS = 14'h0058;
    localparam logic [13:0] PASS_COUNT_ADDRESS = 14'h005C;
    localparam logic [13:0] WINDOW_BASE = 14'h0400;
    localparam logic [13:0] TWIDDLE_BASE = 14'h0800;
    localparam logic [13:0] ACCUM_I_BASE = 14'h1000;
    localparam logic [13:0] ACCUM_Q_BASE = 14'h1400;
    localparam logic [13:0] BINS_BASE = 14'h2000;

    localparam logic [31:0] ID_VALUE = 32'h4443_5301;

    // STATUS BITS
    localparam int ACQUIRING = 0;
    localparam int DRAINED = 1;
    localparam int CLEAR_PENDING = 2;
    localparam int FFT_OVERFLOW = 3;
    localparam int ACC_OVERFLOW = 4;

    // LIMITS AND CODES
    localparam int MAX_FRAMES = 64;
    localparam int MAX_OCCURRENCES = 512;
    localparam int MAX_PASSES = 256;
    localparam int LATENCY_LIMIT = 700;
    localparam int FRAME_CYCLES_LIMIT = 512;
    localparam int RESET_CYCLES = 16;       // 8 axi_clk cycles, the minimum
    localparam int ERROR_LIMIT = 20;

    localparam int OKAY = 0;
    localparam int SLVERR = 2;
    localparam int ABORTED = -1;

    localparam int FIT_NONE = 0;
    localparam int FIT_ANY = 1;
    localparam int FIT_CHECK = 2;

    // CLOCKS AND RESETS
    real period_ns = 12.0;
    string test_name = "";
    logic core_clk = 1'b0;
    logic axi_clk = 1'b0;
    logic scan_clk = 1'b0;
    logic core_rst_n = 1'b0;
    logic axi_rst_n = 1'b0;
    int branches_left;
    int core_cycle = 0;

    initial begin
        if (!$value$plusargs("period_ns=%f", period_ns))
            period_ns = 12.0;
        forever begin
            #(period_ns / 2.0);
            core_clk = 1'b1;
            axi_clk = ~axi_clk;
            #(period_ns / 2.0);
            core_clk = 1'b0;
        end
    end

    always @(posedge core_clk)
        core_cycle <= core_cycle + 1;

    // DESIGN
    logic        sample_valid = 1'b0;
    logic        sample_frame = 1'b0;
    logic [13:0] sample_data = '0;
    logic        fit_valid;
    logic [23:0] fit_offset;
    logic [23:0] fit_spacing;
    logic [13:0] s_axi_awaddr;
    logic        s_axi_awvalid;
    logic        s_axi_awready;
    logic [31:0] s_axi_wdata;
    logic [3:0]  s_axi_wstrb;
    logic        s_axi_wvalid;
    logic        s_axi_wready;
    logic [1:0]  s_axi_bresp;
    logic        s_axi_bvalid;
    logic        s_axi_bready;
    logic [13:0] s_axi_araddr;
    logic        s_axi_arvalid;
    logic        s_axi_arready;
    logic [31:0] s_axi_rdata;
    logic [1:0]  s_axi_rresp;
    logic        s_axi_rvalid;
    logic        s_axi_rready;
    logic        scan_mode = 1'b0;
    logic        scan_en = 1'b0;
    logic [7:0]  scan_in = '0;
    logic [7:0]  scan_out;
    bit          judge_axi = 1'b1;

    chitina_dcs dut (
        .core_clk      (core_clk),
        .axi_clk       (axi_clk),
        .scan_clk      (scan_clk),
        .core_rst_n    (core_rst_n),
        .axi_rst_n     (axi_rst_n),
        .sample_valid  (sample_valid),
        .sample_frame  (sample_frame),
        .sample_data   (sample_data),
        .fit_valid     (fit_valid),
        .fit_offset    (fit_offset),
        .fit_spacing   (fit_spacing),
        .s_axi_awaddr  (s_axi_awaddr),
        .s_axi_awvalid (s_axi_awvalid),
        .s_axi_awready (s_axi_awready),
        .s_axi_wdata   (s_axi_wdata),
        .s_axi_wstrb   (s_axi_wstrb),
        .s_axi_wvalid  (s_axi_wvalid),
        .s_axi_wready  (s_axi_wready),
        .s_axi_bresp   (s_axi_bresp),
        .s_axi_bvalid  (s_axi_bvalid),
        .s_axi_bready  (s_axi_bready),
        .s_axi_araddr  (s_axi_araddr),
        .s_axi_arvalid (s_axi_arvalid),
        .s_axi_arready (s_axi_arready),
        .s_axi_rdata   (s_axi_rdata),
        .s_axi_rresp   (s_axi_rresp),
        .s_axi_rvalid  (s_axi_rvalid),
        .s_axi_rready  (s_axi_rready),
        .scan_mode     (scan_mode),
        .scan_en       (scan_en),
        .scan_in       (scan_in),
        .scan_out      (scan_out)
    );

    axi_lite_master host (
        .axi_clk      (axi_clk),
        .core_clk     (core_clk),
        .axi_rst_n    (axi_rst_n),
        .judge_enable (judge_axi),
        .awaddr       (s_axi_awaddr),
        .awvalid      (s_axi_awvalid),
        .awready      (s_axi_awready),
        .wdata        (s_axi_wdata),
        .wstrb        (s_axi_wstrb),
        .wvalid       (s_axi_wvalid),
        .wready       (s_axi_wready),
        .bresp        (s_axi_bresp),
        .bvalid       (s_axi_bvalid),
        .bready       (s_axi_bready),
        .araddr       (s_axi_araddr),
        .arvalid      (s_axi_arvalid),
        .arready      (s_axi_arready),
        .rdata        (s_axi_rdata),
        .rresp        (s_axi_rresp),
        .rvalid       (s_axi_rvalid),
        .rready       (s_axi_rready)
    );

    // RESULTS
    int errors = 0;

    function automatic void fail(string message);
        errors++;
        $display("BENCH FAIL at %0t: %s", $time, message);
        if (errors >= ERROR_LIMIT) begin
            $display("BENCH FAIL: stopped after %0d mismatches", errors);
            $finish;
        end
    endfunction

    task automatic finish_bench();
        if (errors == 0 && host.errors == 0)
            $display("BENCH PASS");
        else
            $display("BENCH FAIL: %0d mismatches, %0d AXI rule errors", errors, host.errors);
        $finish;
    endtask

    function automatic string response_name(int response);
        case (response)
            OKAY: return "OKAY";
            1: return "EXOKAY";
            SLVERR: return "SLVERR";
            3: return "DECERR";
            default: return "no response (aborted by axi_rst_n)";
        endcase
    endfunction

    function automatic logic [31:0] sign_extend24(logic [23:0] value);
        return {{8{value[23]}}, value};
    endfunction

    function automatic int bit_reverse8(int value);
        int result = 0;
        for (int i = 0; i < 8; i++)
            result |= ((value >> i) & 1) << (7 - i);
        return result;
    endfunction

    // CASE FILES
    logic [31:0] config_words [0:7];
    logic [31:0] window_words [0:255];
    logic [31:0] twiddle_words [0:127];
    logic [31:0] sample_words [0:MAX_FRAMES*512-1];
    logic [31:0] frame_words [0:MAX_FRAMES-1];
    logic [31:0] fit_words [0:MAX_FRAMES*4-1];
    logic [31:0] line_words [0:MAX_FRAMES*256-1];
    logic [31:0] rot_words [0:MAX_FRAMES*512-1];
    logic [31:0] accum_words [0:511];
    logic [31:0] status_words [0:MAX_FRAMES-1];
    logic [31:0] file_words [0:MAX_FRAMES*512-1];
    logic [31:0] file_again [0:MAX_FRAMES*512-1];
    int frame_total = 0;
    bit accum_given = 1'b0;

    // A word counts as read when two loads over different fillings agree, so a missing or short file is seen.
    task automatic read_case_file(input string name, input int count, input bit required, output bit present);
        string path;

        path = {"tests/cases/", test_name, "/", name};
        for (int i = 0; i < count; i++) begin
            file_words[i] = 32'h0000_0000;
            file_again[i] = 32'hffff_ffff;
        end
        $readmemh(path, file_words);
        $readmemh(path, file_again);
        present = 1'b1;
        for (int i = 0; i < count; i++)
            if (file_words[i] !== file_again[i])
                present = 1'b0;
        if (!present && required)
            fail($sformatf("%s is missing or holds fewer than %0d words", path, count));
    endtask

    task automatic load_case();
        bit present;

        read_case_file("config.hex", 8, 1'b1, present);
        for (int i = 0; i < 8; i++)
            config_words[i] = file_words[i];
        frame_total = int'(config_words[5]);
        if (frame_total > MAX_FRAMES) begin
            fail($sformatf("config.hex gives %0d frame slots, more than %0d", frame_total, MAX_FRAMES));
            frame_total = MAX_FRAMES;
        end

        read_case_file("window.hex", 256, 1'b1, present);
        for (int i = 0; i < 256; i++)
            window_words[i] = file_words[i];
        read_case_file("twiddle.hex", 128, 1'b1, present);
        for (int i = 0; i < 128; i++)
            twiddle_words[i] = file_words[i];
        if (frame_total == 0)
            return;

        read_case_file("samples.hex", frame_total * 512, 1'b1, present);
        for (int i = 0; i < frame_total * 512; i++)
            sample_words[i] = file_words[i];
        read_case_file("frame_ctrl.hex", frame_total, 1'b1, present);
        for (int i = 0; i < frame_total; i++)
            frame_words[i] = file_words[i];
        read_case_file("expect_fit.hex", frame_total * 4, 1'b1, present);
        for (int i = 0; i < frame_total * 4; i++)
            fit_words[i] = file_words[i];
        read_case_file("expect_lines.hex", frame_total * 256, 1'b1, present);
        for (int i = 0; i < frame_total * 256; i++)
            line_words[i] = file_words[i];
        read_case_file("expect_rot.hex", frame_total * 512, 1'b1, present);
        for (int i = 0; i < frame_total * 512; i++)
            rot_words[i] = file_words[i];
        read_case_file("expect_status.hex", frame_total, 1'b1, present);
        for (int i = 0; i < frame_total; i++)
            status_words[i] = file_words[i];
        read_case_file("expect_accum.hex", 512, 1'b0, accum_given);
        for (int i = 0; i < 512; i++)
            accum_words[i] = file_words[i];

        for (int j = 0; j < frame_total; j++)
            if (fit_words[j * 4] > 2)
                fail($sformatf("expect_fit.hex gives status %0d for frame %0d", fit_words[j * 4], j));
    endtask

    function automatic int frame_status(int frame);
        return int'(fit_words[frame * 4]);
    endfunction

    function automatic int frame_idle(int frame);
        return int'(frame_words[frame][31:16]);
    endfunction

    function automatic int frame_break(int frame);
        return int'(frame_words[frame][9:0]);
    endfunction

    function automatic bit frame_early_mark(int frame);
        return frame_words[frame][10] && frame_words[frame][9:0] != 0;
    endfunction

    // A new run, a core reset or an axi reset takes place in the gap before the frame.
    function automatic bit frame_new_run(int frame);
        return frame_words[frame][13:11] != 0;
    endfunction

    function automatic int first_new_run();
        for (int j = 1; j < frame_total; j++)
            if (frame_new_run(j))
                return j;
        return frame_total;
    endfunction

    // REGISTER MODEL
    bit run_model = 1'b0;
    bit hold_model = 1'b0;
    bit clear_pending_model = 1'b0;
    bit acc_overflow_model = 1'b0;
    bit fft_overflow_expected = 1'b0;
    int run_good = 0;
    int run_dropped = 0;
    int run_singular = 0;
    bit counts_known = 1'b1;
    int pass_base = 0;
    int batch_passes = 0;
    logic [31:0] latest_fit_offset = '0;
    logic [31:0] latest_fit_spacing = '0;

    // ACCUMULATOR MODEL
    int accum_model [512];
    bit accum_known = 1'b0;
    int snapshot_count = 0;
    int snapshot [MAX_PASSES][512];
    int snapshot_fit_cycle [MAX_PASSES];
    bit snapshot_known [MAX_PASSES];

    function automatic void apply_pass(int frame, bit cleared, int fit_cycle);
        for (int k = 0; k < 512; k++) begin
            longint sum = longint'($signed(rot_words[frame * 512 + k]));
            if (!cleared)
                sum += longint'(accum_model[k]);
            if (sum > 64'sh7fff_ffff) begin
                sum = 64'sh7fff_ffff;
                acc_overflow_model = 1'b1;
            end
            if (sum < -64'sh8000_0000) begin
                sum = -64'sh8000_0000;
                acc_overflow_model = 1'b1;
            end
            accum_model[k] = int'(sum);
        end
        if (cleared)
            accum_known = 1'b1;
        batch_passes++;
        if (snapshot_count < MAX_PASSES) begin
            for (int k = 0; k < 512; k++)
                snapshot[snapshot_count][k] = accum_model[k];
            snapshot_fit_cycle[snapshot_count] = fit_cycle;
            snapshot_known[snapshot_count] = accum_known;
            snapshot_count++;
        end
    endfunction

    // FRAME BOOKS
    int occurrence_count = 0;
    int occurrence_frame [MAX_OCCURRENCES];
    int occurrence_mark [MAX_OCCURRENCES];
    int occurrence_last [MAX_OCCURRENCES];
    int occurrence_fit [MAX_OCCURRENCES];
    int planned_last [MAX_OCCURRENCES];
    int good_frames [$];                    // occurrences of good frames since core reset, in bin-buffer order
    bit parity_known = 1'b1;
    int expected_fits [$];
    bit book_frames = 1'b1;                 // frames count towards the run and the bin buffer
    bit restart_before_drain_style = 1'b0;  // a new run clears RUN inside the frame before it
    bit restart_busy = 1'b0;

    // FIT PORT
    int fit_mode = FIT_NONE;
    bit fit_watch = 1'b0;
    bit hold_watch = 1'b0;
    bit auto_passes = 1'b1;
    logic seen_valid = 1'b0;
    logic [23:0] seen_offset = '0;
    logic [23:0] seen_spacing = '0;
    int fit_history_cycle [$];
    logic [31:0] fit_history_offset [$];
    logic [31:0] fit_history_spacing [$];
    int worst_latency = 0;

    task automatic judge_fit();
        int occurrence;
        int frame;
        int latency;
        logic [23:0] want_offset;
        logic [23:0] want_spacing;

        if (expected_fits.size() == 0) begin
            fail($sformatf("fit_valid (offset %h, spacing %h) with no fitted frame outstanding",
                           fit_offset, fit_spacing));
            return;
        end
        occurrence = expected_fits.pop_front();
        frame = occurrence_frame[occurrence];
        want_offset = fit_words[frame * 4 + 1][23:0];
        want_spacing = fit_words[frame * 4 + 2][23:0];

        if (occurrence_last[occurrence] < 0 || core_cycle <= occurrence_last[occurrence]) begin
            fail($sformatf("fit_valid before the last sample of frame %0d", frame));
        end else begin
            latency = core_cycle - occurrence_last[occurrence];
            if (latency > worst_latency)
                worst_latency = latency;
            if (latency > LATENCY_LIMIT)
                fail($sformatf("frame %0d: fit %0d cycles after its last sample, limit %0d",
                               frame, latency, LATENCY_LIMIT));
        end
        if (fit_offset !== want_offset || fit_spacing !== want_spacing)
            fail($sformatf("frame %0d: expected fit offset %h spacing %h, got offset %h spacing %h",
                           frame, want_offset, want_spacing, fit_offset, fit_spacing));
        occurrence_fit[occurrence] = core_cycle;

        if (auto_passes) begin
            if (!hold_model) begin
                apply_pass(frame, clear_pending_model, core_cycle);
                clear_pending_model = 1'b0;
            end
        end
    endtask

    always @(negedge core_clk) begin
        if (fit_watch) begin
            if (fit_valid === 1'b1) begin
                if (seen_valid === 1'b1)
                    fail("fit_valid high in two successive cycles");
                latest_fit_offset = sign_extend24(fit_offset);
                latest_fit_spacing = sign_extend24(fit_spacing);
                fit_history_cycle.push_back(core_cycle);
                fit_history_offset.push_back(latest_fit_offset);
                fit_history_spacing.push_back(latest_fit_spacing);
                if (fit_mode == FIT_NONE)
                    fail($sformatf("fit_valid (offset %h, spacing %h) where no frame can give a fit",
                                   fit_offset, fit_spacing));
                else if (fit_mode == FIT_CHECK)
                    judge_fit();
            end else if (fit_valid !== 1'b0) begin
                fail("fit_valid is not 0 or 1 after reset");
            end else if (hold_watch && (fit_offset !== seen_offset || fit_spacing !== seen_spacing)) begin
                fail($sformatf("fit_offset or fit_spacing changed without fit_valid (%h %h to %h %h)",
                               seen_offset, seen_spacing, fit_offset, fit_spacing));
            end
        end
        seen_valid = fit_valid;
        seen_offset = fit_offset;
        seen_spacing = fit_spacing;
    end

    // SAMPLE DRIVER
    task automatic drive_gap(input int position, input int idle, input bit stray_marks);
        sample_valid = 1'b0;
        sample_frame = 1'b0;
        sample_data = '0;

        // Marks inside the two zero slots after a frame start nothing.
        if (stray_marks && idle > 1100) begin
            if (position == 100) begin
                sample_valid = 1'b1;
                sample_frame = 1'b1;
                sample_data = 14'h1555;
            end
            if (position >= 600 && position < 900) begin
                sample_valid = 1'b1;
                sample_frame = position == 600;
                sample_data = 14'(position * 37);
            end
        end
    endtask

    function automatic void book_frame(int frame, int occurrence);
        if (frame_status(frame) != 0)
            good_frames.push_back(occurrence);
        if (status_words[frame][0])
            fft_overflow_expected = 1'b1;
        case (frame_status(frame))
            0: run_dropped++;
            1: run_good++;
            default: begin
                run_good++;
                run_singular++;
            end
        endcase
    endfunction

    bit drive_pending = 1'b0;
    int drive_first;
    int drive_count;
    bit drive_checked;
    bit drive_stray_marks;

    task automatic drive_frames(input int first, input int count, input bit checked, input bit stray_marks = 1'b0);
        wait (!drive_pending);
        drive_first = first;
        drive_count = count;
        drive_checked = checked;
        drive_stray_marks = stray_marks;
        drive_pending = 1'b1;
        wait (!drive_pending);
    endtask

    // One process drives every batch of frames, so its code exists once.
    initial begin
        int base;
        int cursor;
        int frame;
        int occurrence;
        int break_position;
        bit early_mark;

        forever begin
            wait (drive_pending);

            // plan
            base = occurrence_count;
            if (base + drive_count > MAX_OCCURRENCES) begin
                fail("bench frame books full");
                $finish;
            end
            @(negedge core_clk);
            cursor = core_cycle + 1;
            for (int i = 0; i < drive_count; i++) begin
                cursor += frame_idle(drive_first + i) + 512;
                planned_last[base + i] = cursor;
                occurrence_frame[base + i] = drive_first + i;
                occurrence_mark[base + i] = -1;
                occurrence_last[base + i] = -1;
                occurrence_fit[base + i] = -1;
            end
            occurrence_count = base + drive_count;

            for (int i = 0; i < drive_count; i++) begin
                frame = drive_first + i;
                occurrence = base + i;
                break_position = frame_break(frame);
                early_mark = frame_early_mark(frame);

                // run restarts
                if (restart_before_drain_style && i + 1 < drive_count && frame_words[frame + 1][13:11] == 3'b001) begin
                    restart_busy = 1'b1;
                    fork
                        restart_before_drain(occurrence);
                    join_none
                end else if (i > 0 && frame_new_run(frame) && !restart_busy) begin
                    restart_busy = 1'b1;
                    fork
                        restart_in_gap(frame);
                    join_none
                end

                // gap
                for (int g = 0; g < frame_idle(frame); g++) begin
                    @(negedge core_clk);
                    drive_gap(g, frame_idle(frame), drive_stray_marks && i > 0);
                end

                // slot
                for (int t = 0; t < 512; t++) begin
                    @(negedge core_clk);
                    sample_valid = !(break_position != 0 && t == break_position && !early_mark);
                    sample_frame = t == 0 || (early_mark && t == break_position);
                    sample_data = sample_words[frame * 512 + t][13:0];
                    if (t == 0) begin
                        if (restart_busy && frame_new_run(frame))
                            fail($sformatf("the run restart before frame %0d was not done by its mark", frame));
                        occurrence_mark[occurrence] = core_cycle + 1;
                        if (drive_checked && frame_status(frame) == 1)
                            expected_fits.push_back(occurrence);
                        if (book_frames)
                            book_frame(frame, occurrence);
                    end
                end
                occurrence_last[occurrence] = core_cycle + 1;
                if (occurrence_last[occurrence] != planned_last[occurrence])
                    fail("bench sample driver left its plan");
            end

            @(negedge core_clk);
            sample_valid = 1'b0;
            sample_frame = 1'b0;
            sample_data = '0;
            drive_pending = 1'b0;
        end
    end

    // Back-to-back frames of full-scale DC, used where no expectation is needed.
    task automatic drive_dc_frames(input int count);
        for (int t = 0; t < 512 * count; t++) begin
            @(negedge core_clk);
            sample_valid = 1'b1;
            sample_frame = t % 512 == 0;
            sample_data = 14'h1fff;
        end
        @(negedge core_clk);
        sample_valid = 1'b0;
        sample_frame = 1'b0;
        sample_data = '0;
    endtask

    task automatic wait_fits();
        int deadline = core_cycle + LATENCY_LIMIT + 60;

        while (expected_fits.size() > 0 && core_cycle < deadline)
            @(negedge core_clk);
        if (expected_fits.size() > 0) begin
            fail($sformatf("%0d fits never came, the first for frame %0d",
                           expected_fits.size(), occurrence_frame[expected_fits[0]]));
            expected_fits.delete();
        end
    endtask

    // HOST ACCESS
    task automatic write_expect(input logic [13:0] address, input logic [31:0] data, input int expected,
                                input string what, input logic [3:0] strobe = 4'hf,
                                input int address_delay = 0, input int data_delay = 0);
        int response;

        host.write(address, data, response, strobe, address_delay, data_delay, 0);
        if (response != expected)
            fail($sformatf("%s: write of %h to %h answered %s, expected %s", what, data, address,
                           response_name(response), response_name(expected)));
    endtask

    task automatic write_okay(input logic [13:0] address, input logic [31:0] data, input string what);
        write_expect(address, data, OKAY, what);
    endtask

    task automatic read_okay(input logic [13:0] address, output logic [31:0] data, input string what);
        int response;

        host.read(address, data, response);
        if (response != OKAY)
            fail($sformatf("%s: read of %h answered %s", what, address, response_name(response)));
    endtask

    task automatic read_expect(input logic [13:0] address, input logic [31:0] expected, input string what);
        logic [31:0] data;
        int response;

        host.read(address, data, response);
        if (response != OKAY)
            fail($sformatf("%s: read of %h answered %s", what, address, response_name(response)));
        else if (data !== expected)
            fail($sformatf("%s: read of %h gave %h, expected %h", what, address, data, expected));
    endtask

    // Unmapped words also return 0 with SLVERR.
    task automatic read_refused(input logic [13:0] address, input bit zero_data, input string what);
        logic [31:0] data;
        int response;

        host.read(address, data, response, 1);
        if (response != SLVERR)
            fail($sformatf("%s: read of %h answered %s, expected SLVERR", what, address, response_name(response)));
        else if (zero_data && data !== 32'h0)
            fail($sformatf("%s: refused read of %h returned %h, expected 0", what, address, data));
    endtask

    task automatic read_status(output logic [31:0] status);
        read_okay(STATUS_ADDRESS, status, "STATUS");
    endtask

    // Polls STATUS until the masked bits reach the value.
    task automatic wait_status(input logic [31:0] mask, input logic [31:0] value, input int limit, input string what,
                               output logic [31:0] status);
        int start = core_cycle;

        do begin
            read_status(status);
            if ((status & mask) == value)
                return;
            repeat (8) @(negedge core_clk);
        end while (core_cycle - start < limit);
        fail($sformatf("%s: STATUS stayed %h for %0d cycles", what, status, limit));
    endtask

    // Reads STATUS until the bridge has left reset and answers OKAY.
    task automatic wait_core_answers(output logic [31:0] status);
        int response;
        int tries = 0;

        do begin
            host.read(STATUS_ADDRESS, status, response);
            tries++;
        end while (response != OKAY && tries < 40);
        if (response != OKAY)
            fail("core registers still refused 40 reads after reset");
    endtask

    function automatic logic [31:0] ctrl_value();
        return {30'b0, hold_model, run_model};
    endfunction

    task automatic write_ctrl(input bit run, input bit hold);
        run_model = run;
        hold_model = hold;
        write_okay(CTRL_ADDRESS, ctrl_value(), "CTRL");
    endtask

    // RESETS
    task automatic assert_resets(input bit core, input bit axi);
        if (core) begin
            core_rst_n = 1'b0;
            hold_watch = 1'b0;
        end
        if (axi) begin
            axi_rst_n = 1'b0;
        end
    endtask

    task automatic release_resets(input bit core, input bit axi);
        if (core) begin
            core_rst_n = 1'b1;
            latest_fit_offset = '0;
            latest_fit_spacing = '0;
            good_frames.delete();
            parity_known = 1'b1;
            expected_fits.delete();
            clear_pending_model = 1'b0;
            acc_overflow_model = 1'b0;
            fft_overflow_expected = 1'b0;
            pass_base = 0;
            batch_passes = 0;
            run_good = 0;
            run_dropped = 0;
            run_singular = 0;
            counts_known = 1'b1;
            fork
                begin
                    repeat (4) @(negedge core_clk);
                    if (core_rst_n)
                        hold_watch = 1'b1;
                end
            join_none
        end
        if (axi) begin
            axi_rst_n = 1'b1;
            run_model = 1'b0;
            hold_model = 1'b0;
        end
    endtask

    // Releases the resets at the next drive point and offers a read at the following one, so that the read
    // is seen in the first cycle after the edge that samples the release.
    task automatic release_with_read(input bit core, input bit axi, input logic [13:0] address,
                                     output logic [31:0] data, output int response, output int waited);
        @(host.drive_tick);
        release_resets(core, axi);
        host.read(address, data, response);
        waited = host.read_wait_cycles;
    endtask

    // Asserts the resets on a drive point so that the release after the minimum length is one too, and
    // checks the read offered in the first cycle after release.
    task automatic reset_pulse_with_first_access(input bit core, input bit axi, input logic [13:0] address,
                                                 input logic [31:0] expected, input string what);
        logic [31:0] data;
        int response;
        int waited;

        @(host.drive_tick);
        assert_resets(core, axi);
        repeat (RESET_CYCLES / 2 - 1) @(host.drive_tick);
        @(host.sample_tick);
        release_with_read(core, axi, address, data, response, waited);
        if (response != OKAY || data !== expected)
            fail($sformatf("%s: first read after release answered %s with %h, expected OKAY with %h",
                           what, response_name(response), data, expected));
        if (waited > 3)
            fail($sformatf("%s: first read after release waited %0d cycles, at most 3 allowed", what, waited));
    endtask

    task automatic check_config_reset_values(input string what);
        read_expect(ID_ADDRESS, ID_VALUE, {what, ": ID"});
        read_expect(CTRL_ADDRESS, 32'h0, {what, ": CTRL reset value"});
        read_expect(FFT_SCALE_ADDRESS, 32'h1ff, {what, ": FFT_SCALE reset value"});
        read_expect(FORGET_ADDRESS, 32'h4, {what, ": FORGET reset value"});
        read_expect(MIN_WEIGHT_ADDRESS, 32'h10, {what, ": MIN_WEIGHT reset value"});
        read_expect(SEED_OFFSET_ADDRESS, 32'h0, {what, ": SEED_OFFSET reset value"});
        read_expect(SEED_SPACING_ADDRESS, 32'h0, {what, ": SEED_SPACING reset value"});
    endtask

    task automatic check_core_reset_values(input string what, input bit expect_stopped);
        logic [31:0] status;

        wait_core_answers(status);
        if (status[31:5] != 0 || status[CLEAR_PENDING] || status[FFT_OVERFLOW] || status[ACC_OVERFLOW])
            fail($sformatf("%s: STATUS %h after reset, expected only ACQUIRING and DRAINED possible", what, status));
        if (expect_stopped && (status[ACQUIRING] || !status[DRAINED]))
            fail($sformatf("%s: STATUS %h after reset, expected DRAINED and not ACQUIRING", what, status));
        read_expect(COMMAND_ADDRESS, 32'h0, {what, ": COMMAND"});
        read_expect(FIT_OFFSET_ADDRESS, 32'h0, {what, ": FIT_OFFSET reset value"});
        read_expect(FIT_SPACING_ADDRESS, 32'h0, {what, ": FIT_SPACING reset value"});
        read_expect(FRAME_COUNT_ADDRESS, 32'h0, {what, ": FRAME_COUNT reset value"});
        read_expect(DROP_COUNT_ADDRESS, 32'h0, {what, ": DROP_COUNT reset value"});
        read_expect(SINGULAR_COUNT_ADDRESS, 32'h0, {what, ": SINGULAR_COUNT reset value"});
        read_expect(PASS_COUNT_ADDRESS, 32'h0, {what, ": PASS_COUNT reset value"});
    endtask

    // Every run starts with both resets asserted from time zero.
    task automatic power_on_reset();
        fit_watch = 1'b0;
        repeat (8) @(negedge core_clk);
        fit_watch = 1'b1;
        fit_mode = FIT_NONE;
        repeat (10) @(negedge core_clk);
        reset_pulse_tail(1'b1, 1'b1);
        check_config_reset_values("power-on reset");
        check_core_reset_values("power-on reset", 1'b1);
    endtask

    // Ends resets that have been asserted for at least the minimum, with the first-cycle read of ID.
    task automatic reset_pulse_tail(input bit core, input bit axi);
        logic [31:0] data;
        int response;
        int waited;

        @(host.sample_tick);
        release_with_read(core, axi, ID_ADDRESS, data, response, waited);
        if (response != OKAY || data !== ID_VALUE)
            fail($sformatf("first read after reset answered %s with %h, expected OKAY with ID",
                           response_name(response), data));
        if (waited > 3)
            fail($sformatf("first read after reset waited %0d cycles, at most 3 allowed", waited));
    endtask

    // SET-UP
    task automatic load_tables();
        for (int k = 0; k < 256; k++)
            write_okay(WINDOW_BASE + 14'(4 * k), window_words[k], "WINDOW load");
        for (int i = 0; i < 128; i++)
            write_okay(TWIDDLE_BASE + 14'(4 * i), twiddle_words[i], "TWIDDLE load");
    endtask

    task automatic check_tables(input string what);
        logic [31:0] data;

        for (int k = 0; k < 256; k++) begin
            read_okay(WINDOW_BASE + 14'(4 * k), data, what);
            if (data[15:0] !== window_words[k][15:0])
                fail($sformatf("%s: WINDOW[%0d] reads %h, expected %h", what, k, data[15:0], window_words[k][15:0]));
        end
        for (int i = 0; i < 128; i++) begin
            read_okay(TWIDDLE_BASE + 14'(4 * i), data, what);
            if (data !== twiddle_words[i])
                fail($sformatf("%s: TWIDDLE[%0d] reads %h, expected %h", what, i, data, twiddle_words[i]));
        end
    endtask

    task automatic configure_case();
        write_okay(FFT_SCALE_ADDRESS, config_words[0], "FFT_SCALE");
        write_okay(FORGET_ADDRESS, config_words[1], "FORGET");
        write_okay(MIN_WEIGHT_ADDRESS, config_words[2], "MIN_WEIGHT");
        write_okay(SEED_OFFSET_ADDRESS, config_words[3], "SEED_OFFSET");
        write_okay(SEED_SPACING_ADDRESS, config_words[4], "SEED_SPACING");
        check_configuration("configuration");
    endtask

    task automatic check_configuration(input string what);
        read_expect(FFT_SCALE_ADDRESS, config_words[0] & 32'h1ff, {what, ": FFT_SCALE"});
        read_expect(FORGET_ADDRESS, config_words[1] & 32'h7, {what, ": FORGET"});
        read_expect(MIN_WEIGHT_ADDRESS, config_words[2] & 32'hffff, {what, ": MIN_WEIGHT"});
        read_expect(SEED_OFFSET_ADDRESS, config_words[3] & 32'hff_ffff, {what, ": SEED_OFFSET"});
        read_expect(SEED_SPACING_ADDRESS, config_words[4] & 32'hff_ffff, {what, ": SEED_SPACING"});
    endtask

    // Clears the sticky status, requests a clear while stopped and starts acquisition.
    task automatic start_run();
        logic [31:0] status;
        logic [31:0] data;

        write_okay(STATUS_ADDRESS, 32'h18, "STATUS W1C");
        fft_overflow_expected = 1'b0;
        acc_overflow_model = 1'b0;
        write_okay(COMMAND_ADDRESS, 32'h1, "COMMAND CLEAR");
        clear_pending_model = 1'b1;
        read_status(status);
        if (!status[CLEAR_PENDING] || status[FFT_OVERFLOW] || status[ACC_OVERFLOW])
            fail($sformatf("STATUS %h after W1C and CLEAR while stopped, expected CLEAR_PENDING alone of bits 2 to 4",
                           status));
        read_okay(PASS_COUNT_ADDRESS, data, "PASS_COUNT");
        pass_base = int'(data[15:0]);
        batch_passes = 0;

        write_ctrl(1'b1, hold_model);
        wait_status(32'h1, 32'h1, 3000, "start of acquisition", status);
        run_good = 0;
        run_dropped = 0;
        run_singular = 0;
        counts_known = 1'b1;
        read_expect(FRAME_COUNT_ADDRESS, 32'h0, "FRAME_COUNT at run start");
        read_expect(DROP_COUNT_ADDRESS, 32'h0, "DROP_COUNT at run start");
        read_expect(SINGULAR_COUNT_ADDRESS, 32'h0, "SINGULAR_COUNT at run start");
    endtask

    task automatic stop_run();
        logic [31:0] status;

        write_ctrl(1'b0, hold_model);
        wait_status(32'h3, 32'h2, 3000, "stop", status);
    endtask

    // RUN RESTARTS
    task automatic check_run_counters(input string what);
        read_expect(FRAME_COUNT_ADDRESS, 32'(run_good & 16'hffff), {what, ": FRAME_COUNT"});
        read_expect(DROP_COUNT_ADDRESS, 32'(run_dropped & 16'hffff), {what, ": DROP_COUNT"});
        read_expect(SINGULAR_COUNT_ADDRESS, 32'(run_singular & 16'hffff), {what, ": SINGULAR_COUNT"});
    endtask

    task automatic begin_new_run(input string what);
        logic [31:0] status;

        wait_status(32'h1, 32'h1, 3000, {what, ": acquisition"}, status);
        run_good = 0;
        run_dropped = 0;
        run_singular = 0;
        check_run_counters({what, ": new run"});
    endtask

    // Drains, applies the resets the frame asks for and starts a new run before its mark.
    task automatic restart_in_gap(input int frame);
        logic [31:0] status;
        bit core = frame_words[frame][12];
        bit axi = frame_words[frame][13];
        string what = $sformatf("%s before frame %0d", core && axi ? "both resets" : (core ? "core reset" :
                                (axi ? "axi reset" : "new run")), frame);

        wait_fits();
        wait_status(32'h2, 32'h2, 3000, {what, ": drain"}, status);
        if (counts_known)
            check_run_counters({what, ": ending run"});

        if (core || axi) begin
            reset_pulse_with_first_access(core, axi, FORGET_ADDRESS, axi ? 32'h4 : config_words[1] & 32'h7, what);
            if (axi)
                check_config_reset_values(what);
            if (core)
                check_core_reset_values(what, axi);
            if (axi) begin
                configure_case();
                write_ctrl(1'b1, 1'b0);
            end
        end else begin
            write_ctrl(1'b0, hold_model);
            read_status(status);
            if (status[ACQUIRING])
                fail($sformatf("%s: STATUS %h with RUN cleared", what, status));
            read_expect(WINDOW_BASE + 14'(4 * 100), window_words[100] & 32'hffff, {what, ": WINDOW while stopped"});
            write_ctrl(1'b1, hold_model);
        end

        begin_new_run(what);
        restart_busy = 1'b0;
    endtask

    // Clears RUN inside the frame before a new run and sets it again before the pipeline drains.
    task automatic restart_before_drain(input int occurrence);
        logic [31:0] status;
        string what = $sformatf("RUN toggled around frame %0d", occurrence_frame[occurrence]);

        while (occurrence_mark[occurrence] < 0 || core_cycle < occurrence_mark[occurrence] + 256)
            @(negedge core_clk);
        write_ctrl(1'b0, hold_model);
        while (occurrence_last[occurrence] < 0)
            @(negedge core_clk);

        // stopped but not drained
        read_status(status);
        if (status[ACQUIRING] || status[DRAINED])
            fail($sformatf("%s: STATUS %h with RUN cleared and a frame in the pipeline", what, status));
        write_expect(WINDOW_BASE + 14'(4 * 17), 32'h0bad, SLVERR, {what, ": WINDOW write before the drain"});

        // draining
        write_ctrl(1'b1, hold_model);
        read_status(status);
        if (status[ACQUIRING])
            fail($sformatf("%s: STATUS %h, acquiring again before the drain", what, status));
        write_expect(TWIDDLE_BASE + 14'(4 * 17), 32'h0bad, SLVERR, {what, ": TWIDDLE write while draining"});
        write_okay(SEED_OFFSET_ADDRESS, config_words[3], "SEED_OFFSET");
        write_okay(SEED_SPACING_ADDRESS, config_words[4], "SEED_SPACING");

        begin_new_run(what);
        restart_busy = 1'b0;
    endtask

    // END OF A BATCH
    int readback_stride = 1;                // 1 reads every word back, more reads a spread subset

    task automatic check_accumulators(input string what, input bit against_file);
        logic [31:0] data;
        logic [31:0] want;
        int misses = 0;

        if (!accum_known && !against_file)
            return;
        for (int word = 0; word < 512; word += readback_stride) begin
            logic [13:0] address = word < 256 ? ACCUM_I_BASE + 14'(4 * word) : ACCUM_Q_BASE + 14'(4 * (word - 256));
            read_okay(address, data, what);
            want = against_file ? accum_words[word] : accum_model[word];
            if (data !== want) begin
                misses++;
                if (misses <= 4)
                    fail($sformatf("%s: %s[%0d] reads %h, expected %h", what, word < 256 ? "ACCUM_I" : "ACCUM_Q",
                                   word % 256, data, want));
            end
        end
        if (misses > 4)
            fail($sformatf("%s: %0d accumulator words differ in all", what, misses));
    endtask

    task automatic check_bins(input string what);
        logic [31:0] data;
        int count = good_frames.size();
        int last_frame;
        int previous_frame;
        int last_half;
        int misses [2][2];                  // [assumed half of the last frame][half read]

        if (count == 0)
            return;
        last_frame = occurrence_frame[good_frames[count - 1]];
        previous_frame = count > 1 ? occurrence_frame[good_frames[count - 2]] : -1;
        last_half = (count - 1) % 2;
        misses = '{'{0, 0}, '{0, 0}};

        for (int word = 0; word < 512; word += readback_stride) begin
            int half = word / 256;
            int k = word % 256;
            read_okay(BINS_BASE + 14'(4 * word), data, what);
            for (int assumed = 0; assumed < 2; assumed++) begin
                int frame = half == assumed ? last_frame : previous_frame;
                if (frame >= 0 && data !== line_words[frame * 256 + k])
                    misses[assumed][half]++;
            end
        end

        if (parity_known) begin
            for (int half = 0; half < 2; half++)
                if (misses[last_half][half] > 0)
                    fail($sformatf("%s: bin buffer half %0d differs from frame %0d in %0d words", what, half,
                                   half == last_half ? last_frame : previous_frame, misses[last_half][half]));
        end else if (misses[0][0] + misses[0][1] > 0 && misses[1][0] + misses[1][1] > 0) begin
            fail($sformatf("%s: bin buffer holds neither order of frames %0d and %0d", what, last_frame,
                           previous_frame));
        end
    endtask

    // Waits for the outstanding fits and the drain, then checks status, counters and read-back.
    task automatic finish_batch(input string what, input bit use_accum_file);
        logic [31:0] status;
        logic [31:0] expected_status;

        wait_fits();
        wait_status(32'h2, 32'h2, 3000, {what, ": drain"}, status);
        expected_status = {27'b0, acc_overflow_model, fft_overflow_expected, clear_pending_model, 1'b1, run_model};
        if (status !== expected_status)
            fail($sformatf("%s: STATUS %h, expected %h", what, status, expected_status));

        if (counts_known) begin
            read_expect(FRAME_COUNT_ADDRESS, 32'(run_good & 16'hffff), {what, ": FRAME_COUNT"});
            read_expect(DROP_COUNT_ADDRESS, 32'(run_dropped & 16'hffff), {what, ": DROP_COUNT"});
            read_expect(SINGULAR_COUNT_ADDRESS, 32'(run_singular & 16'hffff), {what, ": SINGULAR_COUNT"});
        end
        read_expect(PASS_COUNT_ADDRESS, 32'((pass_base + batch_passes) & 16'hffff), {what, ": PASS_COUNT"});
        read_expect(FIT_OFFSET_ADDRESS, latest_fit_offset, {what, ": FIT_OFFSET"});
        read_expect(FIT_SPACING_ADDRESS, latest_fit_spacing, {what, ": FIT_SPACING"});

        check_accumulators({what, ": accumulators"}, 1'b0);
        if (use_accum_file && accum_given)
            check_accumulators({what, ": accumulators against expect_accum.hex"}, 1'b1);
        check_bins({what, ": bin buffer"});
    endtask

    // BACKGROUND READERS
    bit background_stop = 1'b0;
    int bins_frames_read = 0;

    // Accepts a bin word written by any good frame of its half that may have landed between issue and done.
    task automatic judge_bin_read(input int word, input logic [31:0] value, input int issue, input int done,
                                  input string what);
        int half = word / 256;
        int k = word % 256;
        int lower = -1;

        if (!parity_known)
            return;
        for (int i = half; i < good_frames.size(); i += 2) begin
            int occurrence = good_frames[i];
            if (occurrence_last[occurrence] >= 0 && occurrence_last[occurrence] + LATENCY_LIMIT <= issue)
                lower = i;
        end
        if (lower < 0)
            return;
        for (int i = lower; i < good_frames.size(); i += 2) begin
            int occurrence = good_frames[i];
            if (i != lower && occurrence_mark[occurrence] > done)
                break;
            if (value === line_words[occurrence_frame[occurrence] * 256 + k])
                return;
        end
        fail($sformatf("%s: BINS[%0d] read %h, which no frame written around the read holds (frame %0d has %h)",
                       what, word, value, occurrence_frame[good_frames[lower]],
                       line_words[occurrence_frame[good_frames[lower]] * 256 + k]));
    endtask

    // Accepts an accumulator word as it stood after any pass that may have finished between issue and done.
    task automatic judge_accum_read(input int word, input logic [31:0] value, input int issue, input int done,
                                    input string what);
        int lower = -1;
        int upper = -1;

        for (int n = 0; n < snapshot_count; n++) begin
            if (snapshot_fit_cycle[n] + 320 <= issue)
                lower = n;
            if (snapshot_fit_cycle[n] <= done + 8)
                upper = n;
        end
        if (lower < 0 || !snapshot_known[lower])
            return;
        for (int n = lower; n <= upper; n++)
            if (value === snapshot[n][word])
                return;
        fail($sformatf("%s: %s[%0d] read %h, expected %h or a later pass's value", what,
                       word < 256 ? "ACCUM_I" : "ACCUM_Q", word % 256, value, snapshot[lower][word]));
    endtask

    // FIT_OFFSET and FIT_SPACING follow fit_offset and fit_spacing.
    task automatic follow_fit_registers();
        int seen = fit_history_cycle.size();
        int lower;
        int upper;
        logic [31:0] offset;
        logic [31:0] spacing;
        bit offset_found;
        bit spacing_found;

        while (!background_stop) begin
            if (fit_history_cycle.size() == seen) begin
                @(negedge core_clk);
                continue;
            end
            seen = fit_history_cycle.size();
            repeat (8) @(negedge core_clk);
            lower = fit_history_cycle.size() - 1;
            read_okay(FIT_OFFSET_ADDRESS, offset, "FIT_OFFSET during acquisition");
            read_okay(FIT_SPACING_ADDRESS, spacing, "FIT_SPACING during acquisition");
            upper = fit_history_cycle.size() - 1;
            offset_found = 1'b0;
            spacing_found = 1'b0;
            for (int n = lower; n <= upper; n++) begin
                if (offset === fit_history_offset[n])
                    offset_found = 1'b1;
                if (spacing === fit_history_spacing[n])
                    spacing_found = 1'b1;
            end
            if (!offset_found || !spacing_found)
                fail($sformatf("FIT_OFFSET %h and FIT_SPACING %h, expected %h and %h", offset, spacing,
                               fit_history_offset[lower], fit_history_spacing[lower]));
        end
    endtask

    // Reads each good frame's half of the bin buffer after its lines are written, until the frame two
    // later starts to overwrite it.
    task automatic follow_bins();
        int next = 0;
        logic [31:0] data;
        int issue;
        int matched;

        while (!background_stop) begin
            int occurrence;
            int frame;

            if (next >= good_frames.size()) begin
                @(negedge core_clk);
                continue;
            end
            occurrence = good_frames[next];
            if (next + 2 < good_frames.size() && occurrence_mark[good_frames[next + 2]] <= core_cycle) begin
                next++;
                continue;
            end
            if (occurrence_last[occurrence] < 0 || core_cycle < occurrence_last[occurrence] + LATENCY_LIMIT) begin
                @(negedge core_clk);
                continue;
            end

            frame = occurrence_frame[occurrence];
            matched = 0;
            for (int k = 0; k < 256; k++) begin
                int word = (next % 2) * 256 + k;
                issue = core_cycle;
                read_okay(BINS_BASE + 14'(4 * word), data, "bin buffer during acquisition");
                judge_bin_read(word, data, issue, core_cycle, "bin buffer during acquisition");
                if (data === line_words[frame * 256 + k])
                    matched++;
                if (background_stop)
                    break;
                if (next + 2 < good_frames.size() && occurrence_mark[good_frames[next + 2]] <= core_cycle)
                    break;
            end
            if (matched == 256)
                bins_frames_read++;
            next++;
        end
    endtask

    // IDLE
    task automatic test_idle();
        logic [31:0] status;
        int start;
        int n = 0;

        configure_case();
        read_status(status);
        if (status[ACQUIRING] || !status[DRAINED])
            fail($sformatf("STATUS %h before the idle time, expected stopped and drained", status));

        // config reads only, acquisition stopped
        start = core_cycle;
        while (core_cycle - start < 4200) begin
            case (n % 6)
                0: read_expect(ID_ADDRESS, ID_VALUE, "ID while idle");
                1: read_expect(CTRL_ADDRESS, 32'h0, "CTRL while idle");
                2: read_expect(FFT_SCALE_ADDRESS, config_words[0] & 32'h1ff, "FFT_SCALE while idle");
                3: read_expect(FORGET_ADDRESS, config_words[1] & 32'h7, "FORGET while idle");
                4: read_expect(MIN_WEIGHT_ADDRESS, config_words[2] & 32'hffff, "MIN_WEIGHT while idle");
                default: read_expect(SEED_SPACING_ADDRESS, config_words[4] & 32'hff_ffff, "SEED_SPACING while idle");
            endcase
            n++;
            repeat (60) @(negedge core_clk);
        end
        $display("idle: %0d core_clk cycles stopped with config reads only", core_cycle - start);

        // marks while stopped start nothing
        drive_dc_frames(2);
        repeat (1200) @(negedge core_clk);
        read_status(status);
        if (status[4:0] !== 5'b00010)
            fail($sformatf("STATUS %h after marks while stopped, expected only DRAINED", status));
        read_expect(FRAME_COUNT_ADDRESS, 32'h0, "FRAME_COUNT after marks while stopped");
        read_expect(DROP_COUNT_ADDRESS, 32'h0, "DROP_COUNT after marks while stopped");
        read_expect(PASS_COUNT_ADDRESS, 32'h0, "PASS_COUNT after marks while stopped");
    endtask

    // HOST TRAFFIC
    localparam logic [13:0] UNMAPPED [10] = '{14'h001C, 14'h003C, 14'h0060, 14'h03FC, 14'h0C00,
                                             14'h0FFC, 14'h1800, 14'h1FFC, 14'h2800, 14'h3FFC};

    task automatic register_rules_while_stopped();
        logic [31:0] status;

        // unmapped words
        for (int i = 0; i < 10; i++) begin
            read_refused(UNMAPPED[i], 1'b1, "unmapped read");
            write_expect(UNMAPPED[i], 32'hffff_ffff, SLVERR, "unmapped write");
        end

        // read-only words
        write_expect(ID_ADDRESS, 32'h0, SLVERR, "write to ID");
        write_expect(FIT_OFFSET_ADDRESS, 32'h1, SLVERR, "write to FIT_OFFSET");
        write_expect(FIT_SPACING_ADDRESS, 32'h1, SLVERR, "write to FIT_SPACING");
        write_expect(FRAME_COUNT_ADDRESS, 32'h1, SLVERR, "write to FRAME_COUNT");
        write_expect(DROP_COUNT_ADDRESS, 32'h1, SLVERR, "write to DROP_COUNT");
        write_expect(SINGULAR_COUNT_ADDRESS, 32'h1, SLVERR, "write to SINGULAR_COUNT");
        write_expect(PASS_COUNT_ADDRESS, 32'h1, SLVERR, "write to PASS_COUNT");
        write_expect(ACCUM_I_BASE + 14'(4 * 3), 32'h1, SLVERR, "write to ACCUM_I");
        write_expect(ACCUM_Q_BASE + 14'(4 * 200), 32'h1, SLVERR, "write to ACCUM_Q");
        write_expect(BINS_BASE + 14'(4 * 7), 32'h1, SLVERR, "write to BINS");
        write_expect(BINS_BASE + 14'(4 * 300), 32'h1, SLVERR, "write to BINS");
        read_expect(ID_ADDRESS, ID_VALUE, "ID after a write");
        check_core_reset_values("after refused writes", 1'b1);

        // partial strobes are not performed
        write_expect(FORGET_ADDRESS, 32'h0000_0007, SLVERR, "FORGET with WSTRB 0111", 4'b0111);
        read_expect(FORGET_ADDRESS, 32'h4, "FORGET after a refused strobe");
        write_expect(WINDOW_BASE + 14'(4 * 9), 32'h0000_1234, SLVERR, "WINDOW with WSTRB 1110", 4'b1110);
        write_expect(COMMAND_ADDRESS, 32'h1, SLVERR, "COMMAND with WSTRB 0001", 4'b0001);
        read_status(status);
        if (status[CLEAR_PENDING])
            fail("CLEAR written with a partial strobe was performed");

        // field widths
        write_okay(FFT_SCALE_ADDRESS, 32'hffff_ffff, "FFT_SCALE all ones");
        read_expect(FFT_SCALE_ADDRESS, 32'h1ff, "FFT_SCALE field");
        write_okay(FORGET_ADDRESS, 32'hffff_ffff, "FORGET all ones");
        read_expect(FORGET_ADDRESS, 32'h7, "FORGET field");
        write_okay(MIN_WEIGHT_ADDRESS, 32'hffff_ffff, "MIN_WEIGHT all ones");
        read_expect(MIN_WEIGHT_ADDRESS, 32'hffff, "MIN_WEIGHT field");
        write_okay(SEED_OFFSET_ADDRESS, 32'hffff_ffff, "SEED_OFFSET all ones");
        read_expect(SEED_OFFSET_ADDRESS, 32'hff_ffff, "SEED_OFFSET field");
        write_okay(SEED_SPACING_ADDRESS, 32'hffff_ffff, "SEED_SPACING all ones");
        read_expect(SEED_SPACING_ADDRESS, 32'hff_ffff, "SEED_SPACING field");
        write_okay(CTRL_ADDRESS, 32'hffff_fffc, "CTRL upper bits");
        read_expect(CTRL_ADDRESS, 32'h0, "CTRL field");
        write_okay(CTRL_ADDRESS, 32'h2, "CTRL HOLD");
        read_expect(CTRL_ADDRESS, 32'h2, "CTRL HOLD");
        write_okay(CTRL_ADDRESS, 32'h0, "CTRL");

        // address bits 1:0 ignored
        write_okay(FORGET_ADDRESS | 14'h3, 32'h5, "FORGET at byte 3");
        read_expect(FORGET_ADDRESS | 14'h1, 32'h5, "FORGET at byte 1");

        // write-only and W1C words
        read_expect(COMMAND_ADDRESS, 32'h0, "COMMAND reads 0");
        write_okay(STATUS_ADDRESS, 32'h7, "STATUS W1C of read-only bits");
        read_status(status);
        if (status[4:0] !== 5'b00010)
            fail($sformatf("STATUS %h after writing ones to its read-only bits", status));

        // A read and a write offered together, after a lone access of either kind. The configuration words
        // answer at once and the table words go through the bridge.
        for (int i = 0; i < 8; i++) begin
            logic [13:0] read_address = i < 4 ? ID_ADDRESS : WINDOW_BASE + 14'(4 * i);
            logic [13:0] write_address = i < 4 ? MIN_WEIGHT_ADDRESS : TWIDDLE_BASE + 14'(4 * (200 + i));
            logic [31:0] expected = i < 4 ? ID_VALUE : 32'h0000_1000 * i;
            if (i >= 4)
                write_okay(read_address, expected, "WINDOW before a contended read");
            if (i % 2 == 0)
                read_expect(ID_ADDRESS, ID_VALUE, "lone read");
            else
                write_okay(MIN_WEIGHT_ADDRESS, 32'h21, "lone write");
            fork
                read_expect(read_address, expected, "read offered with a write");
                write_okay(write_address, 32'h40 + 32'(i), "write offered with a read");
            join
        end
        if (host.arbitrations < 8)
            fail($sformatf("only %0d choices between a read and a write that waited together", host.arbitrations));

        // address and data in either order
        write_expect(MIN_WEIGHT_ADDRESS, 32'h55, OKAY, "MIN_WEIGHT data first", 4'hf, 3, 0);
        read_expect(MIN_WEIGHT_ADDRESS, 32'h55, "MIN_WEIGHT data first");
        write_expect(MIN_WEIGHT_ADDRESS, 32'haa, OKAY, "MIN_WEIGHT address first", 4'hf, 0, 3);
        read_expect(MIN_WEIGHT_ADDRESS, 32'haa, "MIN_WEIGHT address first");
    endtask

    // Reads aimed at the bin and accumulator words being written, mixed with other kinds, back to back.
    task automatic aimed_reads();
        int n = 0;
        int lag = 0;
        logic [31:0] data;
        int response;
        int issue;

        while (!background_stop) begin
            int since_fit = fit_history_cycle.size() > 0 ? core_cycle - fit_history_cycle[$] : 1_000_000;
            int word;
            int k;
            lag = (lag + 7) % 48;
            issue = core_cycle;

            if (n % 4 == 3) begin
                case ((n / 4) % 6)
                    0: read_expect(ID_ADDRESS, ID_VALUE, "ID during acquisition");
                    1: read_expect(FORGET_ADDRESS, config_words[1] & 32'h7, "FORGET during acquisition");
                    2: read_expect(COMMAND_ADDRESS, 32'h0, "COMMAND during acquisition");
                    3: read_refused(UNMAPPED[(n / 24) % 10], 1'b1, "unmapped read during acquisition");
                    4: read_refused(WINDOW_BASE + 14'(4 * (n % 256)), 1'b0, "WINDOW read during acquisition");
                    default: begin
                        read_okay(STATUS_ADDRESS, data, "STATUS during acquisition");
                        if (!data[ACQUIRING])
                            fail($sformatf("STATUS %h during acquisition", data));
                    end
                endcase
            end else if (n % 2 == 0 && since_fit < 300) begin
                k = since_fit + 16 - lag;
                k = k < 0 ? 0 : (k > 255 ? 255 : k);
                word = (n % 4 == 0) ? k : 256 + k;
                host.read(word < 256 ? ACCUM_I_BASE + 14'(4 * k) : ACCUM_Q_BASE + 14'(4 * k), data, response);
                if (response != OKAY)
                    fail($sformatf("accumulator read during a pass answered %s", response_name(response)));
                else
                    judge_accum_read(word, data, issue, core_cycle, "accumulator read during a pass");
            end else begin
                int latest = -1;
                int position;
                for (int i = 0; i < good_frames.size(); i++)
                    if (occurrence_mark[good_frames[i]] >= 0 && occurrence_mark[good_frames[i]] + 512 <= core_cycle)
                        latest = i;
                if (latest < 0) begin
                    repeat (4) @(negedge core_clk);
                    n++;
                    continue;
                end
                position = core_cycle - occurrence_mark[good_frames[latest]] - 512 + 16 - lag;
                k = (position >= 0 && position < 512) ? bit_reverse8(position / 2) : (n * 37) % 256;
                word = (latest % 2) * 256 + k;
                host.read(BINS_BASE + 14'(4 * word), data, response);
                if (response != OKAY)
                    fail($sformatf("bin read during acquisition answered %s", response_name(response)));
                else
                    judge_bin_read(word, data, issue, core_cycle, "bin read while a frame writes");
            end
            n++;
        end
    endtask

    // Writes of every kind back to back while acquiring. None may change a setting in use.
    task automatic write_bursts();
        int n = 0;

        while (!background_stop) begin
            case (n % 16)
                0: write_expect(CTRL_ADDRESS, ctrl_value(), OKAY, "CTRL while acquiring");
                1: write_expect(FFT_SCALE_ADDRESS, config_words[0], OKAY, "FFT_SCALE while acquiring", 4'hf, 2, 0);
                2: write_expect(FORGET_ADDRESS, config_words[1], OKAY, "FORGET while acquiring", 4'hf, 0, 2);
                3: write_expect(MIN_WEIGHT_ADDRESS, config_words[2], OKAY, "MIN_WEIGHT while acquiring");
                4: write_expect(SEED_OFFSET_ADDRESS, config_words[3] ^ 32'h5a_5a5a, OKAY, "SEED_OFFSET while acquiring");
                5: write_expect(SEED_SPACING_ADDRESS, config_words[4] ^ 32'h35_ca53, OKAY, "SEED_SPACING while acquiring");
                6: write_expect(WINDOW_BASE + 14'(4 * (n % 256)), 32'h7fff, SLVERR, "WINDOW write while acquiring");
                7: write_expect(TWIDDLE_BASE + 14'(4 * (n % 128)), 32'h1234_5678, SLVERR, "TWIDDLE write while acquiring");
                8: write_expect(ID_ADDRESS, 32'h0, SLVERR, "ID write while acquiring");
                9: write_expect(ACCUM_I_BASE + 14'(4 * (n % 256)), 32'h0, SLVERR, "ACCUM_I write while acquiring");
                10: write_expect(UNMAPPED[n % 10], 32'h0, SLVERR, "unmapped write while acquiring");
                11: write_expect(STATUS_ADDRESS, 32'h0, OKAY, "STATUS write of zeros while acquiring");
                12: write_expect(COMMAND_ADDRESS, 32'h0, OKAY, "COMMAND write of zeros while acquiring");
                13: write_expect(FORGET_ADDRESS, 32'h7, SLVERR, "FORGET with WSTRB 1110 while acquiring", 4'b1110);
                14: write_expect(BINS_BASE + 14'(4 * (n % 512)), 32'h0, SLVERR, "BINS write while acquiring");
                default: write_expect(PASS_COUNT_ADDRESS, 32'h0, SLVERR, "PASS_COUNT write while acquiring");
            endcase
            n++;
        end
    endtask

    // CLEAR AND HOLD
    localparam int NO_ACTION = 0;
    localparam int HOLD_ON = 1;
    localparam int HOLD_OFF = 2;
    localparam int CLEAR = 3;

    // Two actions per pass, each a kind and a phase in cycles from the pass's fit.
    localparam int ACTION_KIND [24][2] = '{
        '{NO_ACTION, NO_ACTION}, '{HOLD_ON, NO_ACTION}, '{CLEAR, NO_ACTION}, '{HOLD_OFF, NO_ACTION},
        '{HOLD_ON, NO_ACTION}, '{HOLD_OFF, NO_ACTION}, '{CLEAR, NO_ACTION}, '{NO_ACTION, NO_ACTION},
        '{HOLD_ON, NO_ACTION}, '{HOLD_OFF, NO_ACTION}, '{HOLD_ON, NO_ACTION}, '{HOLD_OFF, NO_ACTION},
        '{HOLD_ON, NO_ACTION}, '{HOLD_OFF, NO_ACTION}, '{CLEAR, NO_ACTION}, '{CLEAR, NO_ACTION},
        '{CLEAR, NO_ACTION}, '{CLEAR, NO_ACTION}, '{CLEAR, NO_ACTION}, '{HOLD_ON, CLEAR},
        '{HOLD_OFF, NO_ACTION}, '{CLEAR, HOLD_ON}, '{HOLD_OFF, NO_ACTION}, '{NO_ACTION, NO_ACTION}};
    localparam int ACTION_PHASE [24][2] = '{
        '{0, 0}, '{-120, 0}, '{-120, 0}, '{-120, 0},
        '{120, 0}, '{120, 0}, '{120, 0}, '{0, 0},
        '{-8, 0}, '{-3, 0}, '{-1, 0}, '{0, 0},
        '{1, 0}, '{3, 0}, '{-6, 0}, '{-2, 0},
        '{0, 0}, '{2, 0}, '{6, 0}, '{270, 280},
        '{-120, 0}, '{-120, -80}, '{280, 0}, '{0, 0}};

    // A request issued this far from a pass's fit is surely before or after its start.
    localparam int CERTAIN_MARGIN = 70;

    task automatic clear_hold_schedule(input int first_occurrence);
        int fitted [$];
        logic [31:0] data;
        logic [31:0] status;
        int pass_count_before;
        bit pending_before;
        int latency = 0;

        for (int i = 0; i < frame_total; i++)
            if (frame_status(i) == 1)
                fitted.push_back(first_occurrence + i);
        read_okay(PASS_COUNT_ADDRESS, data, "PASS_COUNT");
        pass_count_before = int'(data[15:0]);
        pending_before = clear_pending_model;

        for (int i = 0; i < fitted.size(); i++) begin
            int occurrence = fitted[i];
            int predicted;
            int actual;
            int hold_change = -1_000_000;
            bit hold_at_start;
            int clear_issue = -1_000_000;
            bit clear_issued = 1'b0;
            bit ran;
            bit pending_after;
            bit cleared;
            int row = i % 24;
            bit hold_before = hold_model;

            // actions around the predicted fit
            if (i > 0) begin
                predicted = planned_last[occurrence] + latency;
                for (int a = 0; a < 2; a++) begin
                    int kind = ACTION_KIND[row][a];
                    if (kind == NO_ACTION)
                        continue;
                    while (core_cycle < predicted + ACTION_PHASE[row][a])
                        @(negedge core_clk);
                    if (kind == CLEAR) begin
                        clear_issue = core_cycle;
                        clear_issued = 1'b1;
                        write_okay(COMMAND_ADDRESS, 32'h1, "CLEAR around a pass");
                    end else begin
                        hold_change = core_cycle;
                        write_ctrl(1'b1, kind == HOLD_ON);
                    end
                end
            end

            // the fit and the pass
            while (occurrence_fit[occurrence] < 0 && core_cycle < planned_last[occurrence] + LATENCY_LIMIT + 60)
                @(negedge core_clk);
            if (occurrence_fit[occurrence] < 0) begin
                fail("clear_hold: a fit never came, schedule abandoned");
                return;
            end
            actual = occurrence_fit[occurrence];
            if (i == 0)
                latency = actual - planned_last[occurrence];
            while (core_cycle < actual + 300)
                @(negedge core_clk);

            // outcome
            hold_at_start = hold_change < actual - CERTAIN_MARGIN ? hold_model : hold_before;
            read_okay(PASS_COUNT_ADDRESS, data, "PASS_COUNT after a pass");
            read_status(status);
            ran = int'(data[15:0]) != pass_count_before;
            pending_after = status[CLEAR_PENDING];
            if (((int'(data[15:0]) - pass_count_before) & 16'hffff) > 1)
                fail($sformatf("clear_hold: PASS_COUNT rose from %0d to %0d over one fit", pass_count_before,
                               data[15:0]));
            pass_count_before = int'(data[15:0]);

            // certain outcomes
            if (hold_change < actual - CERTAIN_MARGIN || hold_change > actual + CERTAIN_MARGIN) begin
                if (ran == hold_at_start)
                    fail($sformatf("clear_hold pass %0d: HOLD was %0d at the start but the pass %s", i,
                                   hold_at_start, ran ? "ran" : "was skipped"));
            end
            if (!ran && pending_after != (pending_before || clear_issued))
                fail($sformatf("clear_hold pass %0d: a skipped pass changed CLEAR_PENDING to %0d", i, pending_after));
            if (ran && !clear_issued && pending_after)
                fail($sformatf("clear_hold pass %0d: CLEAR_PENDING set with no request", i));
            if (ran && clear_issued && clear_issue < actual - CERTAIN_MARGIN && pending_after)
                fail($sformatf("clear_hold pass %0d: a clear requested before the pass was not consumed", i));
            if (clear_issued && clear_issue > actual + CERTAIN_MARGIN && !pending_after)
                fail($sformatf("clear_hold pass %0d: a clear requested during the pass was consumed by it", i));

            // model
            cleared = ran && (pending_before || (clear_issued && !pending_after));
            if (ran)
                apply_pass(occurrence_frame[occurrence], cleared, actual);
            clear_pending_model = pending_after;
            pending_before = pending_after;

            // a held pass leaves a consistent spectrum
            if (!ran && accum_known && hold_model) begin
                for (int k = 0; k < 4; k++)
                    read_expect(ACCUM_I_BASE + 14'(4 * (k * 61)), accum_model[k * 61], "accumulator while held");
            end
        end
        $display("clear_hold: %0d passes judged", fitted.size());
    endtask

    // SCALE AND DC
    // Full-scale DC with FFT_SCALE 0 and a flat window saturates in every stage 1 butterfly.
    task automatic overflow_status();
        logic [31:0] status;

        write_okay(STATUS_ADDRESS, 32'h18, "STATUS W1C");
        read_status(status);
        if (status[FFT_OVERFLOW] || status[ACC_OVERFLOW])
            fail($sformatf("STATUS %h after W1C while stopped", status));
        write_okay(FFT_SCALE_ADDRESS, 32'h0, "FFT_SCALE 0");
        for (int k = 0; k < 256; k++)
            write_okay(WINDOW_BASE + 14'(4 * k), 32'h8000, "flat WINDOW");
        write_ctrl(1'b1, 1'b0);
        wait_status(32'h1, 32'h1, 3000, "acquisition of DC frames", status);
        fit_mode = FIT_ANY;
        fork
            drive_dc_frames(3);

            // W1C while saturations keep coming leaves the bit set
            begin
                repeat (512 + 300) @(negedge core_clk);
                write_okay(STATUS_ADDRESS, 32'h08, "FFT_OVERFLOW W1C while saturating");
                read_status(status);
                if (!status[FFT_OVERFLOW])
                    fail($sformatf("STATUS %h: FFT_OVERFLOW clear while full-scale DC saturates", status));
            end
        join
        write_ctrl(1'b0, 1'b0);
        wait_status(32'h3, 32'h2, 3000, "drain of DC frames", status);
        repeat (200) @(negedge core_clk);
        fit_mode = FIT_NONE;
        read_status(status);
        if (!status[FFT_OVERFLOW])
            fail($sformatf("STATUS %h: no FFT_OVERFLOW after full-scale DC with FFT_SCALE 0", status));
        write_okay(STATUS_ADDRESS, 32'h10, "ACC_OVERFLOW W1C");
        read_status(status);
        if (!status[FFT_OVERFLOW])
            fail("W1C of ACC_OVERFLOW cleared FFT_OVERFLOW");
        write_okay(STATUS_ADDRESS, 32'h08, "FFT_OVERFLOW W1C");
        read_status(status);
        if (status[FFT_OVERFLOW])
            fail($sformatf("STATUS %h: FFT_OVERFLOW survived its W1C", status));
    endtask

    // RESET SWEEPS
    task automatic traffic_reads(input int stop_cycle);
        int n = 0;
        logic [31:0] data;

        while (core_cycle < stop_cycle) begin
            case (n % 4)
                0: read_expect(ID_ADDRESS, ID_VALUE, "ID in traffic");
                1: read_expect(FORGET_ADDRESS, config_words[1] & 32'h7, "FORGET in traffic");
                2: begin
                    read_okay(STATUS_ADDRESS, data, "STATUS in traffic");
                    if (!data[ACQUIRING])
                        fail($sformatf("STATUS %h in traffic", data));
                end
                default: read_okay(FRAME_COUNT_ADDRESS, data, "FRAME_COUNT in traffic");
            endcase
            n++;
        end
    endtask

    // Resets in the middle of a frame with AXI traffic just before, then a checked replay of the frames
    // up to the case's first new run.
    task automatic reset_in_traffic(input bit core, input bit axi, input string what);
        int replay = first_new_run();
        int traffic = replay < 3 ? replay : 3;
        int target;
        int in_progress;
        logic [31:0] status;
        logic [31:0] expected;

        // With axi_rst_n the frame after the reset must be ignored. A core reset alone keeps RUN, so the
        // traffic ends with the frame it breaks.
        fit_mode = FIT_ANY;
        counts_known = 1'b0;
        book_frames = 1'b0;
        accum_known = 1'b0;
        write_ctrl(1'b1, 1'b0);
        wait_status(32'h1, 32'h1, 3000, {what, ": acquisition"}, status);
        in_progress = occurrence_count + traffic - (axi && traffic > 1 ? 2 : 1);
        fork
            drive_frames(0, traffic, 1'b0);
            begin
                while (occurrence_count <= in_progress || occurrence_mark[in_progress] < 0)
                    @(negedge core_clk);
                target = occurrence_mark[in_progress] + 300;
                traffic_reads(target - 40);
                while (core_cycle < target)
                    @(negedge core_clk);
                expected = axi ? 32'h4 : config_words[1] & 32'h7;
                fork
                    begin
                        repeat (4) @(negedge core_clk);
                        if (core)
                            fit_mode = FIT_NONE;
                    end
                    reset_pulse_with_first_access(core, axi, FORGET_ADDRESS, expected, what);
                join
            end
        join

        // after release
        book_frames = 1'b1;
        if (axi)
            check_config_reset_values(what);
        if (axi && !core) begin
            good_frames.delete();
            parity_known = 1'b0;
        end
        if (core)
            check_core_reset_values(what, axi);
        wait_status(32'h2, 32'h2, 3000, {what, ": drain"}, status);
        if (!core) begin
            while (core_cycle < occurrence_last[in_progress] + LATENCY_LIMIT + 20)
                @(negedge core_clk);
        end
        fit_mode = FIT_NONE;
        if (axi) begin
            if (status[ACQUIRING])
                fail($sformatf("%s: STATUS %h, acquiring with RUN at its reset value", what, status));
            for (int k = 0; k < 256; k += 51)
                read_expect(WINDOW_BASE + 14'(4 * k), window_words[k] & 32'hffff, {what, ": WINDOW kept"});
            for (int i = 0; i < 128; i += 31)
                read_expect(TWIDDLE_BASE + 14'(4 * i), twiddle_words[i], {what, ": TWIDDLE kept"});
            configure_case();
        end

        start_run();
        fit_mode = FIT_CHECK;
        drive_frames(0, replay, 1'b1);
        finish_batch({what, ": replay"}, 1'b0);
    endtask

    // TWIDDLE words 128 to 255 are never read by the FFT, so they take the reset sweeps.
    logic [31:0] spare_twiddle [128];

    task automatic bridge_sweep();
        int write_cycles;
        int read_cycles;
        int start;
        int iteration = 0;
        logic [31:0] data;
        int response;
        int next_response;
        logic [31:0] status;

        for (int i = 0; i < 128; i++) begin
            spare_twiddle[i] = 32'h5000_0000 | 32'(i);
            write_okay(TWIDDLE_BASE + 14'(4 * (128 + i)), spare_twiddle[i], "spare TWIDDLE");
        end

        // length of a bridge transfer
        start = core_cycle;
        write_okay(TWIDDLE_BASE + 14'(4 * 128), spare_twiddle[0], "spare TWIDDLE");
        write_cycles = core_cycle - start;
        start = core_cycle;
        read_expect(TWIDDLE_BASE + 14'(4 * 128), spare_twiddle[0], "spare TWIDDLE");
        read_cycles = core_cycle - start;
        $display("resets: a table write takes %0d and a table read %0d core_clk cycles", write_cycles, read_cycles);

        for (int kind = 0; kind < 3; kind++) begin
            bit core = kind != 1;
            bit axi = kind != 0;
            for (int access = 0; access < 2; access++) begin
                int span = (access == 0 ? write_cycles : read_cycles) + 4;
                for (int offset = 0; offset <= span; offset++) begin
                    int word = iteration % 128;
                    int other = (iteration + 64) % 128;
                    logic [31:0] fresh = 32'ha000_0000 | (32'(kind) << 20) | (32'(access) << 16) | (32'(offset) << 8) | 32'(word);
                    string what = $sformatf("%s reset %0d cycles into a table %s",
                                            kind == 0 ? "core" : (kind == 1 ? "axi" : "both"), offset,
                                            access == 0 ? "write" : "read");
                    iteration++;

                    // access and reset
                    fork
                        begin
                            if (access == 0)
                                host.write(TWIDDLE_BASE + 14'(4 * (128 + word)), fresh, response);
                            else
                                host.read(TWIDDLE_BASE + 14'(4 * (128 + word)), data, response);
                        end
                        begin
                            @(host.drive_tick);
                            repeat (offset) @(negedge core_clk);
                            assert_resets(core, axi);
                            repeat (RESET_CYCLES) @(negedge core_clk);
                            release_resets(core, axi);
                        end
                    join

                    if (response != OKAY && response != SLVERR && response != ABORTED)
                        fail($sformatf("%s: answered %s", what, response_name(response)));
                    if (response == ABORTED && !axi)
                        fail($sformatf("%s: no response", what));
                    if (access == 1 && response == OKAY && data !== spare_twiddle[word])
                        fail($sformatf("%s: read %h, expected %h", what, data, spare_twiddle[word]));

                    // the first access after release gets its own answer
                    host.read(TWIDDLE_BASE + 14'(4 * (128 + other)), data, next_response);
                    if (next_response == OKAY && data !== spare_twiddle[other])
                        fail($sformatf("%s: next read got %h, expected %h", what, data, spare_twiddle[other]));
                    if (next_response != OKAY && !(core && next_response == SLVERR))
                        fail($sformatf("%s: next read answered %s", what, response_name(next_response)));
                    if (core)
                        wait_core_answers(status);

                    // A write cut off by a core reset may already have landed, but never in part.
                    if (access == 0) begin
                        read_okay(TWIDDLE_BASE + 14'(4 * (128 + word)), data, what);
                        if (response == OKAY && data !== fresh)
                            fail($sformatf("%s: answered OKAY but the word holds %h", what, data));
                        else if (response == SLVERR && !core && data !== spare_twiddle[word])
                            fail($sformatf("%s: answered SLVERR but the word holds %h", what, data));
                        else if (data !== fresh && data !== spare_twiddle[word])
                            fail($sformatf("%s: the word holds %h, neither old nor new", what, data));
                        spare_twiddle[word] = data;
                    end
                end
            end
        end
    endtask

    // The slave keeps answering through a long core reset: configuration OKAY, core words SLVERR.
    task automatic core_reset_accesses();
        logic [31:0] kept;

        read_okay(WINDOW_BASE + 14'(4 * 3), kept, "WINDOW before a core reset");
        @(host.drive_tick);
        assert_resets(1'b1, 1'b0);
        repeat (8) @(negedge core_clk);
        read_expect(FORGET_ADDRESS, 32'h4, "FORGET in core reset");
        write_okay(MIN_WEIGHT_ADDRESS, 32'h10, "MIN_WEIGHT in core reset");
        read_expect(MIN_WEIGHT_ADDRESS, 32'h10, "MIN_WEIGHT in core reset");
        read_refused(STATUS_ADDRESS, 1'b0, "STATUS in core reset");
        read_refused(WINDOW_BASE + 14'(4 * 3), 1'b0, "WINDOW in core reset");
        write_expect(WINDOW_BASE + 14'(4 * 3), 32'h0bad, SLVERR, "WINDOW write in core reset");
        read_refused(ACCUM_I_BASE + 14'(4 * 5), 1'b0, "ACCUM_I in core reset");
        read_refused(BINS_BASE + 14'(4 * 9), 1'b0, "BINS in core reset");
        read_refused(PASS_COUNT_ADDRESS, 1'b0, "PASS_COUNT in core reset");
        write_expect(COMMAND_ADDRESS, 32'h1, SLVERR, "CLEAR in core reset");
        write_expect(STATUS_ADDRESS, 32'h18, SLVERR, "STATUS W1C in core reset");
        reset_pulse_tail(1'b1, 1'b0);
        check_core_reset_values("after a long core reset", 1'b1);
        read_expect(WINDOW_BASE + 14'(4 * 3), kept, "WINDOW after a refused write in core reset");
    endtask

    // Scan shift with both resets applied directly, then a functional reset.
    task automatic scan_shift_then_reset();
        judge_axi = 1'b0;
        fit_watch = 1'b0;
        @(host.drive_tick);
        assert_resets(1'b1, 1'b1);
        repeat (RESET_CYCLES) @(negedge core_clk);
        scan_mode = 1'b1;
        scan_en = 1'b1;
        for (int i = 0; i < 16; i++) begin
            scan_in = 8'(i * 29);
            #25.0;
            scan_clk = 1'b1;
            #25.0;
            scan_clk = 1'b0;
        end
        scan_en = 1'b0;
        scan_mode = 1'b0;
        scan_in = '0;
        repeat (RESET_CYCLES) @(negedge core_clk);
        judge_axi = 1'b1;
        fit_watch = 1'b1;
        fit_mode = FIT_NONE;
        repeat (RESET_CYCLES) @(negedge core_clk);
        reset_pulse_tail(1'b1, 1'b1);
        check_config_reset_values("after scan shift");
        check_core_reset_values("after scan shift", 1'b1);
    endtask

    // RESETS AFTER THE CASE
    task automatic reset_extras();
        readback_stride = 7;
        for (int kind = 0; kind < 3; kind++)
            reset_in_traffic(kind != 1, kind != 0, kind == 0 ? "core reset in traffic" :
                             (kind == 1 ? "axi reset in traffic" : "both resets in traffic"));
        stop_run();
        bridge_sweep();
        core_reset_accesses();
        check_tables("tables after the reset sweeps");
        scan_shift_then_reset();
    endtask

    // WORKLOAD FIGURES
    task automatic workload_figures();
        int frame_cycles = 0;
        int pairs = 0;

        for (int j = 1; j < frame_total; j++) begin
            if (frame_status(j - 1) == 1 && frame_status(j) == 1 && frame_idle(j) == 0
                    && occurrence_fit[j - 1] >= 0 && occurrence_fit[j] >= 0) begin
                pairs++;
                if (occurrence_fit[j] - occurrence_fit[j - 1] > frame_cycles)
                    frame_cycles = occurrence_fit[j] - occurrence_fit[j - 1];
            end
        end
        if (pairs == 0)
            fail("workload has no back-to-back fitted frames to measure");
        $display("FIGURE frame_cycles %0d", frame_cycles);
        $display("FIGURE fit_latency_cycles %0d", worst_latency);
        if (frame_cycles > FRAME_CYCLES_LIMIT)
            fail($sformatf("sustained %0d cycles per fit, limit %0d", frame_cycles, FRAME_CYCLES_LIMIT));
    endtask

    // MAIN
    // Every case but idle runs one scenario: load, acquire the case's frames with the checks and host
    // activity that the case asks for, check the end state, then the case's own extras.
    initial begin
        int limit_cycles;
        int first_occurrence;
        bit follow_registers;

        $timeformat(-9, 0, " ns", 0);
        if (!$value$plusargs("test=%s", test_name)) begin
            $display("BENCH FAIL: no +test=<case>");
            $finish;
        end
        if (!$value$plusargs("period_ns=%f", period_ns))
            period_ns = 12.0;
        if (!(test_name inside {"workload", "idle", "impulse_tone", "host_traffic", "clear_hold", "seed_burst",
                                "dark_wrap", "singular", "resets", "breaks", "scale_dc"})) begin
            $display("BENCH FAIL: unknown test %s", test_name);
            $finish;
        end

        limit_cycles = test_name == "resets" ? 400_000 : 200_000;
        fork
            begin
                #(period_ns * limit_cycles);
                $display("BENCH FAIL at %0t: watchdog after %0d core_clk cycles", $time, limit_cycles);
                $finish;
            end
        join_none

        load_case();
        power_on_reset();
        hold_watch = 1'b1;
        if (test_name == "idle") begin
            test_idle();
            finish_bench();
        end

        // set-up
        if (test_name == "host_traffic")
            register_rules_while_stopped();
        restart_before_drain_style = test_name == "breaks";
        auto_passes = test_name != "clear_hold";
        follow_registers = test_name inside {"seed_burst", "dark_wrap", "singular", "resets", "breaks", "scale_dc"};
        load_tables();
        configure_case();
        start_run();

        // acquisition
        fit_mode = FIT_CHECK;
        first_occurrence = occurrence_count;
        background_stop = 1'b0;

        // Branches count themselves out, since a wide fork-join breaks Verilator's split functions.
        branches_left = 7;
        fork
            begin
                drive_frames(0, frame_total, 1'b1, test_name == "breaks");
                wait_fits();
                background_stop = 1'b1;
                branches_left--;
            end
            begin
                if (follow_registers)
                    follow_fit_registers();
                branches_left--;
            end
            begin
                if (test_name == "impulse_tone")
                    follow_bins();
                branches_left--;
            end
            begin
                if (test_name == "host_traffic")
                    aimed_reads();
                branches_left--;
            end
            begin
                if (test_name == "host_traffic")
                    write_bursts();
                branches_left--;
            end
            begin
                if (test_name == "clear_hold")
                    clear_hold_schedule(first_occurrence);
                branches_left--;
            end

            // Seeds written while acquiring wait for the next run start, and the restart writes them back.
            begin
                if (test_name == "breaks") begin
                    while (occurrence_mark[first_occurrence] < 0)
                        @(negedge core_clk);
                    repeat (100) @(negedge core_clk);
                    write_okay(SEED_OFFSET_ADDRESS, config_words[3] ^ 32'h5a_5a5a, "SEED_OFFSET while acquiring");
                    write_okay(SEED_SPACING_ADDRESS, config_words[4] ^ 32'h35_ca53, "SEED_SPACING while acquiring");
                end
                branches_left--;
            end
        join_none
        wait (branches_left == 0);

        // host traffic leftovers
        if (test_name == "host_traffic") begin
            if (host.arbitrations == 0)
                fail("no read and write ever waited together");
            $display("host_traffic: %0d choices between a waiting read and write", host.arbitrations);
            read_expect(SEED_OFFSET_ADDRESS, (config_words[3] ^ 32'h5a_5a5a) & 32'hff_ffff,
                        "SEED_OFFSET written while acquiring");
            write_okay(SEED_OFFSET_ADDRESS, config_words[3], "SEED_OFFSET");
            write_okay(SEED_SPACING_ADDRESS, config_words[4], "SEED_SPACING");
        end
        if (test_name == "impulse_tone")
            $display("impulse_tone: %0d of %0d good frames read back whole during acquisition", bins_frames_read,
                     good_frames.size());

        // end state
        finish_batch(test_name, test_name != "clear_hold");
        check_configuration({"configuration after ", test_name});
        if (test_name == "workload")
            workload_figures();
        if (test_name == "host_traffic") begin
            write_expect(WINDOW_BASE, 32'h1, SLVERR, "WINDOW write while acquiring and drained");
            read_refused(TWIDDLE_BASE, 1'b0, "TWIDDLE read while acquiring and drained");
        end
        if (hold_model)
            write_ctrl(1'b1, 1'b0);
        stop_run();
        check_tables({"tables after ", test_name});

        // extras
        if (test_name == "scale_dc")
            overflow_status();
        if (test_name == "resets")
            reset_extras();
        finish_bench();
    end

endmodule
