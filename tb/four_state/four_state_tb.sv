`timescale 1ns/1ps

module four_state_tb;

    // ADDRESS MAP
    localparam logic [13:0] ID_ADDRESS = 14'h0000;
    localparam logic [13:0] CTRL_ADDRESS = 14'h0004;
    localparam logic [13:0] FFT_SCALE_ADDRESS = 14'h0008;
    localparam logic [13:0] FORGET_ADDRESS = 14'h000C;
    localparam logic [13:0] MIN_WEIGHT_ADDRESS = 14'h0010;
    localparam logic [13:0] STATUS_ADDRESS = 14'h0040;
    localparam logic [13:0] COMMAND_ADDRESS = 14'h0044;
    localparam logic [13:0] FIT_OFFSET_ADDRESS = 14'h0048;
    localparam logic [13:0] FRAME_COUNT_ADDRESS = 14'h0050;
    localparam logic [13:0] PASS_COUNT_ADDRESS = 14'h005C;
    localparam logic [13:0] WINDOW_BASE = 14'h0400;
    localparam logic [13:0] TWIDDLE_BASE = 14'h0800;
    localparam logic [13:0] ACCUM_I_BASE = 14'h1000;
    localparam logic [13:0] BINS_BASE = 14'h2000;

    localparam int RESET_CYCLES = 16;       // 8 axi_clk cycles
    localparam int FIT_WAIT_CYCLES = 3000;
    localparam int WATCHDOG_CYCLES = 40000;
    localparam int REPORT_LIMIT = 20;
    localparam real PI = 3.14159265358979;

    // CLOCKS AND RESETS
    logic core_clk = 1'b0;
    logic axi_clk = 1'b0;
    logic scan_clk = 1'b0;
    logic core_rst_n = 1'b0;
    logic axi_rst_n = 1'b0;

    // Both rising edges fall together, so axi_clk toggles on every core_clk rise.
    always begin
        #6.0;
        core_clk = 1'b1;
        axi_clk = ~axi_clk;
        #6.0;
        core_clk = 1'b0;
    end

    // DESIGN
    logic        sample_valid = 1'b0;
    logic        sample_frame = 1'b0;
    logic [13:0] sample_data = '0;
    logic        fit_valid;
    logic [23:0] fit_offset;
    logic [23:0] fit_spacing;
    logic [13:0] s_axi_awaddr = '0;
    logic        s_axi_awvalid = 1'b0;
    logic        s_axi_awready;
    logic [31:0] s_axi_wdata = '0;
    logic [3:0]  s_axi_wstrb = 4'hf;
    logic        s_axi_wvalid = 1'b0;
    logic        s_axi_wready;
    logic [1:0]  s_axi_bresp;
    logic        s_axi_bvalid;
    logic        s_axi_bready = 1'b0;
    logic [13:0] s_axi_araddr = '0;
    logic        s_axi_arvalid = 1'b0;
    logic        s_axi_arready;
    logic [31:0] s_axi_rdata;
    logic [1:0]  s_axi_rresp;
    logic        s_axi_rvalid;
    logic        s_axi_rready = 1'b0;
    logic        scan_mode = 1'b0;
    logic        scan_en = 1'b0;
    logic [7:0]  scan_in = '0;
    logic [7:0]  scan_out;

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

    // UNKNOWN OUTPUT CHECK
    // Outputs are sampled at the falling core_clk edge, half a cycle after every register has settled.
    bit checking = 1'b0;
    int checked_cycles = 0;
    int unknown_cycles = 0;
    int unknown_reports = 0;
    int bench_errors = 0;
    int fits_seen = 0;

    function automatic bit unknown_output(input string name, input bit unknown, input logic [31:0] value);
        if (unknown && unknown_reports < REPORT_LIMIT)
            $display("UNKNOWN at %0t, cycle %0d after release: %s = %b", $time, checked_cycles, name, value);
        if (unknown)
            unknown_reports++;
        return unknown;
    endfunction

    // Icarus 13 finds unknown bits in a concatenation of known words, so every output is tested alone.
    always @(negedge core_clk) begin
        if (checking) begin
            bit bad;

            checked_cycles++;
            bad = 1'b0;
            bad |= unknown_output("fit_valid", $isunknown(fit_valid), 32'(fit_valid));
            bad |= unknown_output("s_axi_awready", $isunknown(s_axi_awready), 32'(s_axi_awready));
            bad |= unknown_output("s_axi_wready", $isunknown(s_axi_wready), 32'(s_axi_wready));
            bad |= unknown_output("s_axi_bvalid", $isunknown(s_axi_bvalid), 32'(s_axi_bvalid));
            bad |= unknown_output("s_axi_bresp", $isunknown(s_axi_bresp), 32'(s_axi_bresp));
            bad |= unknown_output("s_axi_arready", $isunknown(s_axi_arready), 32'(s_axi_arready));
            bad |= unknown_output("s_axi_rvalid", $isunknown(s_axi_rvalid), 32'(s_axi_rvalid));
            bad |= unknown_output("s_axi_rresp", $isunknown(s_axi_rresp), 32'(s_axi_rresp));
            bad |= unknown_output("scan_out", $isunknown(scan_out), 32'(scan_out));

            // data words only while their valid is high
            if (fit_valid === 1'b1) begin
                bad |= unknown_output("fit_offset", $isunknown(fit_offset), 32'(fit_offset));
                bad |= unknown_output("fit_spacing", $isunknown(fit_spacing), 32'(fit_spacing));
                fits_seen++;
            end
            if (s_axi_rvalid === 1'b1)
                bad |= unknown_output("s_axi_rdata", $isunknown(s_axi_rdata), s_axi_rdata);

            if (bad)
                unknown_cycles++;
        end
    end

    // AXI4-LITE MASTER
    // Inputs change at the first falling core_clk edge after an axi_clk rise, outputs are read at the second.
    task automatic drive_point();
        @(posedge axi_clk);
        @(negedge core_clk);
    endtask

    task automatic sample_point();
        @(negedge core_clk);
    endtask

    task automatic axi_write(input logic [13:0] address, input logic [31:0] data, output logic [1:0] response);
        int cycles;

        drive_point();
        s_axi_awaddr = address;
        s_axi_wdata = data;
        s_axi_awvalid = 1'b1;
        s_axi_wvalid = 1'b1;
        cycles = 0;
        do begin
            sample_point();
            cycles++;
            if (cycles > 200) begin
                $display("BENCH ERROR: write to %h never accepted", address);
                $finish;
            end
            if (s_axi_awready !== 1'b1)
                drive_point();
        end while (s_axi_awready !== 1'b1);

        drive_point();
        s_axi_awvalid = 1'b0;
        s_axi_wvalid = 1'b0;
        s_axi_bready = 1'b1;
        cycles = 0;
        do begin
            sample_point();
            cycles++;
            if (cycles > 200) begin
                $display("BENCH ERROR: write to %h never answered", address);
                $finish;
            end
            if (s_axi_bvalid !== 1'b1)
                drive_point();
        end while (s_axi_bvalid !== 1'b1);
        response = s_axi_bresp;

        drive_point();
        s_axi_bready = 1'b0;
    endtask

    task automatic axi_read(input logic [13:0] address, output logic [31:0] data, output logic [1:0] response);
        int cycles;

        drive_point();
        s_axi_araddr = address;
        s_axi_arvalid = 1'b1;
        cycles = 0;
        do begin
            sample_point();
            cycles++;
            if (cycles > 200) begin
                $display("BENCH ERROR: read of %h never accepted", address);
                $finish;
            end
            if (s_axi_arready !== 1'b1)
                drive_point();
        end while (s_axi_arready !== 1'b1);

        drive_point();
        s_axi_arvalid = 1'b0;
        s_axi_rready = 1'b1;
        cycles = 0;
        do begin
            sample_point();
            cycles++;
            if (cycles > 200) begin
                $display("BENCH ERROR: read of %h never answered", address);
                $finish;
            end
            if (s_axi_rvalid !== 1'b1)
                drive_point();
        end while (s_axi_rvalid !== 1'b1);
        data = s_axi_rdata;
        response = s_axi_rresp;

        drive_point();
        s_axi_rready = 1'b0;
    endtask

    task automatic write_okay(input logic [13:0] address, input logic [31:0] data);
        logic [1:0] response;

        axi_write(address, data, response);
        if (response !== 2'b00) begin
            $display("BENCH ERROR: write of %h to %h answered %b", data, address, response);
            bench_errors++;
        end
    endtask

    task automatic read_okay(input logic [13:0] address, output logic [31:0] data);
        logic [1:0] response;

        axi_read(address, data, response);
        if (response !== 2'b00) begin
            $display("BENCH ERROR: read of %h answered %b", address, response);
            bench_errors++;
        end
    endtask

    // TABLES
    // A flat window and the quarter-wave twiddle table, so that every line of the frame is defined.
    task automatic load_tables();
        logic [31:0] word;
        int cosine;
        int sine;

        for (int k = 0; k < 256; k++)
            write_okay(WINDOW_BASE + 14'(4 * k), 32'd32768);
        for (int i = 0; i < 128; i++) begin
            cosine = $rtoi($floor(16384.0 * $cos(2.0 * PI * i / 512.0) + 0.5));
            sine = $rtoi($floor(16384.0 * $sin(2.0 * PI * i / 512.0) + 0.5));
            word = {16'(cosine), 16'(sine)};
            write_okay(TWIDDLE_BASE + 14'(4 * i), word);
        end
    endtask

    // ACQUISITION
    // One frame that holds a single pulse, which puts every line at phase zero. With FFT_SCALE at 0 each
    // line keeps the pulse's full height, so the frame carries enough weight for a fit.
    task automatic drive_frame();
        for (int position = 0; position < 512; position++) begin
            @(negedge core_clk);
            sample_valid = 1'b1;
            sample_frame = position == 0;
            sample_data = position == 0 ? 14'sd4000 : 14'sd0;
        end
        @(negedge core_clk);
        sample_valid = 1'b0;
        sample_frame = 1'b0;
        sample_data = '0;
    endtask

    // MAIN
    initial begin
        logic [31:0] data;
        int waited;

        $timeformat(-9, 0, " ns", 0);
        fork
            begin
                repeat (WATCHDOG_CYCLES) @(posedge core_clk);
                $display("BENCH ERROR: watchdog after %0d core_clk cycles", WATCHDOG_CYCLES);
                $finish;
            end
        join_none

        // reset of the minimum length, released away from both edges
        repeat (RESET_CYCLES) @(posedge core_clk);
        @(negedge core_clk);
        #1.0;
        core_rst_n = 1'b1;
        axi_rst_n = 1'b1;
        @(negedge core_clk);
        checking = 1'b1;

        // configuration traffic
        read_okay(ID_ADDRESS, data);
        if (data !== 32'h4443_5301) begin
            $display("BENCH ERROR: ID reads %h", data);
            bench_errors++;
        end
        write_okay(FFT_SCALE_ADDRESS, 32'h0);
        write_okay(FORGET_ADDRESS, 32'h2);
        write_okay(MIN_WEIGHT_ADDRESS, 32'h10);
        read_okay(STATUS_ADDRESS, data);
        load_tables();
        read_okay(WINDOW_BASE + 14'(4 * 17), data);
        write_okay(COMMAND_ADDRESS, 32'h1);

        // short acquisition with reads alongside
        write_okay(CTRL_ADDRESS, 32'h1);
        waited = 0;
        do begin
            read_okay(STATUS_ADDRESS, data);
            waited++;
        end while (data[0] !== 1'b1 && waited < 20);
        if (data[0] !== 1'b1) begin
            $display("BENCH ERROR: STATUS %h, acquisition never started", data);
            bench_errors++;
        end
        fork
            drive_frame();
            begin
                repeat (4) begin
                    read_okay(STATUS_ADDRESS, data);
                    read_okay(FRAME_COUNT_ADDRESS, data);
                end
            end
        join
        waited = 0;
        while (fits_seen == 0 && waited < FIT_WAIT_CYCLES) begin
            @(negedge core_clk);
            waited++;
        end
        if (fits_seen == 0) begin
            $display("BENCH ERROR: no fit within %0d cycles of the frame", FIT_WAIT_CYCLES);
            bench_errors++;
        end
        repeat (400) @(negedge core_clk);
        read_okay(FIT_OFFSET_ADDRESS, data);
        read_okay(PASS_COUNT_ADDRESS, data);
        read_okay(ACCUM_I_BASE + 14'(4 * 5), data);
        read_okay(BINS_BASE + 14'(4 * 9), data);
        write_okay(CTRL_ADDRESS, 32'h0);
        read_okay(STATUS_ADDRESS, data);
        repeat (20) @(negedge core_clk);

        $display("FOUR-STATE cycles %0d unknown_cycles %0d fits %0d bench_errors %0d",
                 checked_cycles, unknown_cycles, fits_seen, bench_errors);
        $finish;
    end

endmodule
