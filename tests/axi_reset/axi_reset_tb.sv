`timescale 1ns/1ps

module axi_reset_tb;

    // REGISTER MAP
    localparam logic [13:0] ID_ADDRESS = 14'h0000;
    localparam logic [13:0] CTRL_ADDRESS = 14'h0004;
    localparam logic [13:0] FFT_SCALE_ADDRESS = 14'h0008;
    localparam logic [13:0] STATUS_ADDRESS = 14'h0040;
    localparam logic [13:0] COMMAND_ADDRESS = 14'h0044;
    localparam logic [13:0] WINDOW_BASE = 14'h0400;
    localparam logic [13:0] TWIDDLE_BASE = 14'h0800;

    localparam int ACQUIRING = 0;
    localparam int DRAINED = 1;
    localparam int CLEAR_PENDING = 2;
    localparam int FFT_OVERFLOW = 3;

    localparam logic [31:0] BLOCK_ID = 32'h4443_5301;
    localparam logic [1:0]  OKAY = 2'b00;

    // TRIAL SETTINGS
    localparam int WINDOW_INDEX = 37;
    localparam logic [13:0] WINDOW_ADDRESS = WINDOW_BASE + 14'(4 * WINDOW_INDEX);
    localparam logic [31:0] WINDOW_WORD = 32'h0000_6a5c;
    localparam logic [31:0] FLAT_COEFFICIENT = 32'd32768;
    localparam logic [13:0] LOUD_SAMPLE = 14'sd8000;    // windowed to 4000, twice that saturates stage 1
    localparam int RESET_CORE_CYCLES = 20;
    localparam int QUIET_AXI_CYCLES = 16;
    localparam int READY_LIMIT = 200;
    localparam int RESPONSE_LIMIT = 400;
    localparam int POLL_LIMIT = 2000;
    localparam real PI = 3.14159265358979;
    localparam real WATCHDOG_NS = 2.0e6;

    typedef enum int {
        CLEAR_WRITE,
        WINDOW_WRITE,
        OVERFLOW_WRITE,
        STATUS_READ,
        WINDOW_READ
    } access_kind_t;

    // CLOCKS
    // Both rising edges fall together, so axi_clk toggles on every core_clk rise.
    logic core_clk = 1'b0;
    logic axi_clk = 1'b0;
    logic core_rst_n = 1'b0;
    logic axi_rst_n = 1'b0;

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
    logic        s_axi_bready = 1'b1;
    logic [13:0] s_axi_araddr = '0;
    logic        s_axi_arvalid = 1'b0;
    logic        s_axi_arready;
    logic [31:0] s_axi_rdata;
    logic [1:0]  s_axi_rresp;
    logic        s_axi_rvalid;
    logic        s_axi_rready = 1'b1;
    logic [7:0]  scan_out;

    chitina_dcs dut (
        .core_clk      (core_clk),
        .axi_clk       (axi_clk),
        .scan_clk      (1'b0),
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
        .scan_mode     (1'b0),
        .scan_en       (1'b0),
        .scan_in       (8'd0),
        .scan_out      (scan_out)
    );

    // RESPONSE MONITOR
    // BREADY and RREADY stay high, so every response lasts one cycle and the falling axi_clk edge sees it.
    int bvalid_cycles = 0;
    int rvalid_cycles = 0;

    always @(negedge axi_clk) begin
        if (s_axi_bvalid !== 1'b0)
            bvalid_cycles++;
        if (s_axi_rvalid !== 1'b0)
            rvalid_cycles++;
    end

    // AXI4-LITE MASTER
    // Inputs change and outputs are read 1 ns after each axi_clk rise, which leaves room for a reset
    // 3 ns after the edge at which a READY rose.
    int bench_errors = 0;

    task automatic bench_error(input string message);
        bench_errors++;
        $display("BENCH ERROR at %0t: %s", $time, message);
    endtask

    task automatic axi_step();
        @(posedge axi_clk);
        #1.0;
    endtask

    // Returns the cycles waited, or -1 if READY never came.
    task automatic wait_write_ready(output int cycles);
        cycles = 0;
        while (!(s_axi_awready === 1'b1 && s_axi_wready === 1'b1)) begin
            if (cycles == READY_LIMIT) begin
                cycles = -1;
                return;
            end
            axi_step();
            cycles++;
        end
    endtask

    task automatic wait_read_ready(output int cycles);
        cycles = 0;
        while (s_axi_arready !== 1'b1) begin
            if (cycles == READY_LIMIT) begin
                cycles = -1;
                return;
            end
            axi_step();
            cycles++;
        end
    endtask

    task automatic wait_write_response(output bit answered);
        int cycles = 0;

        answered = 1'b1;
        while (s_axi_bvalid !== 1'b1) begin
            if (cycles == RESPONSE_LIMIT) begin
                answered = 1'b0;
                return;
            end
            axi_step();
            cycles++;
        end
    endtask

    task automatic wait_read_response(output bit answered);
        int cycles = 0;

        answered = 1'b1;
        while (s_axi_rvalid !== 1'b1) begin
            if (cycles == RESPONSE_LIMIT) begin
                answered = 1'b0;
                return;
            end
            axi_step();
            cycles++;
        end
    endtask

    task automatic axi_write(input logic [13:0] address, input logic [31:0] data, output logic [1:0] response);
        int cycles;
        bit answered;

        response = 2'bxx;
        axi_step();
        s_axi_awaddr = address;
        s_axi_wdata = data;
        s_axi_wstrb = 4'hf;
        s_axi_awvalid = 1'b1;
        s_axi_wvalid = 1'b1;
        wait_write_ready(cycles);
        if (cycles < 0) begin
            s_axi_awvalid = 1'b0;
            s_axi_wvalid = 1'b0;
            bench_error($sformatf("write to %h never accepted", address));
            return;
        end

        axi_step();
        s_axi_awvalid = 1'b0;
        s_axi_wvalid = 1'b0;
        wait_write_response(answered);
        if (!answered) begin
            bench_error($sformatf("write to %h never answered", address));
            return;
        end
        response = s_axi_bresp;
        axi_step();
    endtask

    task automatic axi_read(input logic [13:0] address, output logic [31:0] data, output logic [1:0] response);
        int cycles;
        bit answered;

        data = 'x;
        response = 2'bxx;
        axi_step();
        s_axi_araddr = address;
        s_axi_arvalid = 1'b1;
        wait_read_ready(cycles);
        if (cycles < 0) begin
            s_axi_arvalid = 1'b0;
            bench_error($sformatf("read of %h never accepted", address));
            return;
        end

        axi_step();
        s_axi_arvalid = 1'b0;
        wait_read_response(answered);
        if (!answered) begin
            bench_error($sformatf("read of %h never answered", address));
            return;
        end
        data = s_axi_rdata;
        response = s_axi_rresp;
        axi_step();
    endtask

    task automatic write_okay(input logic [13:0] address, input logic [31:0] data);
        logic [1:0] response;

        axi_write(address, data, response);
        if (response !== OKAY)
            bench_error($sformatf("write of %h to %h answered %b", data, address, response));
    endtask

    task automatic read_okay(input logic [13:0] address, output logic [31:0] data);
        logic [1:0] response;

        axi_read(address, data, response);
        if (response !== OKAY)
            bench_error($sformatf("read of %h answered %b", address, response));
    endtask

    // TABLES
    // A flat window and the quarter-wave twiddle table keep every word of the pipeline defined.
    task automatic load_tables();
        logic [31:0] word;
        int cosine;
        int sine;

        for (int k = 0; k < 256; k++)
            write_okay(WINDOW_BASE + 14'(4 * k), FLAT_COEFFICIENT);
        for (int i = 0; i < 128; i++) begin
            cosine = $rtoi($floor(16384.0 * $cos(2.0 * PI * i / 512.0) + 0.5));
            sine = $rtoi($floor(16384.0 * $sin(2.0 * PI * i / 512.0) + 0.5));
            word = {16'(cosine), 16'(sine)};
            write_okay(TWIDDLE_BASE + 14'(4 * i), word);
        end
    endtask

    // ACQUISITION
    task automatic drive_frame();
        for (int position = 0; position < 512; position++) begin
            @(negedge core_clk);
            sample_valid = 1'b1;
            sample_frame = position == 0;
            sample_data = LOUD_SAMPLE;
        end
        @(negedge core_clk);
        sample_valid = 1'b0;
        sample_frame = 1'b0;
        sample_data = '0;
    endtask

    task automatic wait_status(input int bit_index, input logic value, output logic [31:0] status);
        int polls = 0;

        do begin
            read_okay(STATUS_ADDRESS, status);
            polls++;
        end while (status[bit_index] !== value && polls < POLL_LIMIT);
        if (status[bit_index] !== value)
            bench_error($sformatf("STATUS bit %0d never read %b (STATUS %h)", bit_index, value, status));
    endtask

    // With FFT_SCALE at 0, a frame of loud samples saturates the first butterfly stage.
    task automatic saturate_fft();
        logic [31:0] status;

        write_okay(FFT_SCALE_ADDRESS, 32'h0);
        write_okay(CTRL_ADDRESS, 32'h1);
        wait_status(ACQUIRING, 1'b1, status);
        drive_frame();
        write_okay(CTRL_ADDRESS, 32'h0);
        wait_status(ACQUIRING, 1'b0, status);
        wait_status(DRAINED, 1'b1, status);
    endtask

    // RESETS
    task automatic reset_core();
        logic [31:0] status;
        logic [1:0] response;
        int polls = 0;

        @(negedge core_clk);
        #1.0;
        core_rst_n = 1'b0;
        repeat (RESET_CORE_CYCLES) @(negedge core_clk);
        #1.0;
        core_rst_n = 1'b1;

        // Core accesses answer SLVERR until both bridge halves are out of reset.
        do begin
            axi_read(STATUS_ADDRESS, status, response);
            polls++;
        end while (response !== OKAY && polls < POLL_LIMIT);
        if (response !== OKAY)
            bench_error("core registers never answered OKAY after a core reset");
    endtask

    // TRIALS
    int trials = 0;
    int failed_trials = 0;

    function automatic logic [13:0] kind_address(input access_kind_t kind);
        case (kind)
            CLEAR_WRITE:    return COMMAND_ADDRESS;
            WINDOW_WRITE:   return WINDOW_ADDRESS;
            OVERFLOW_WRITE: return STATUS_ADDRESS;
            STATUS_READ:    return STATUS_ADDRESS;
            default:        return WINDOW_ADDRESS;
        endcase
    endfunction

    function automatic logic [31:0] kind_data(input access_kind_t kind, input int number);
        case (kind)
            CLEAR_WRITE:    return 32'h0000_0001;
            WINDOW_WRITE:   return 32'h0000_1200 + 32'(number);
            OVERFLOW_WRITE: return 32'h0000_0018;
            default:        return 32'h0;
        endcase
    endfunction

    function automatic string kind_name(input access_kind_t kind);
        case (kind)
            CLEAR_WRITE:    return "write COMMAND.CLEAR";
            WINDOW_WRITE:   return $sformatf("write WINDOW[%0d]", WINDOW_INDEX);
            OVERFLOW_WRITE: return "write STATUS W1C 0x18";
            STATUS_READ:    return "read STATUS";
            default:        return $sformatf("read WINDOW[%0d]", WINDOW_INDEX);
        endcase
    endfunction

    function automatic bit is_write(input access_kind_t kind);
        return kind == CLEAR_WRITE || kind == WINDOW_WRITE || kind == OVERFLOW_WRITE;
    endfunction

    // Brings back FFT_OVERFLOW = 1, CLEAR_PENDING = 0 and the known window word if a trial changed them.
    task automatic prepare(output string restored, output bit ready);
        logic [31:0] status;
        logic [31:0] word;

        restored = "";
        read_okay(STATUS_ADDRESS, status);
        if (status[CLEAR_PENDING] !== 1'b0) begin
            reset_core();
            restored = {restored, " core reset"};
            read_okay(STATUS_ADDRESS, status);
        end
        if (status[FFT_OVERFLOW] !== 1'b1) begin
            saturate_fft();
            restored = {restored, " frame"};
        end
        read_okay(WINDOW_ADDRESS, word);
        if (word !== WINDOW_WORD) begin
            write_okay(WINDOW_ADDRESS, WINDOW_WORD);
            restored = {restored, " window word"};
        end

        read_okay(STATUS_ADDRESS, status);
        read_okay(WINDOW_ADDRESS, word);
        ready = status[FFT_OVERFLOW] === 1'b1 && status[CLEAR_PENDING] === 1'b0 && status[ACQUIRING] === 1'b0
                && status[DRAINED] === 1'b1 && word === WINDOW_WORD;
        if (!ready)
            bench_error($sformatf("trial setup failed, STATUS %h, WINDOW[%0d] %h", status, WINDOW_INDEX, word));
    endtask

    // A withdrawn access drops its VALIDs together with the fall of axi_rst_n, offset_ns after the edge
    // at which READY rose and so ahead of the handshake edge. A completed one keeps them through that edge.
    task automatic run_trial(input access_kind_t kind, input bit withdraw, input int offset_ns);
        string restored;
        string faults;
        string outcome;
        string how;
        bit ready;
        bit answered;
        int ready_cycles;
        int bvalid_before;
        int rvalid_before;
        int bvalid_in_reset;
        int rvalid_in_reset;
        int bvalid_after;
        int rvalid_after;
        int responses;
        logic [1:0] response;
        logic [31:0] status;
        logic [31:0] word;
        logic [31:0] data;
        logic [31:0] new_word;

        trials++;
        faults = "";
        new_word = kind_data(kind, trials);
        prepare(restored, ready);
        if (!ready)
            faults = {faults, " setup"};

        // address phase
        bvalid_before = bvalid_cycles;
        rvalid_before = rvalid_cycles;
        bvalid_in_reset = 0;
        rvalid_in_reset = 0;
        axi_step();
        if (is_write(kind)) begin
            s_axi_awaddr = kind_address(kind);
            s_axi_wdata = new_word;
            s_axi_wstrb = 4'hf;
            s_axi_awvalid = 1'b1;
            s_axi_wvalid = 1'b1;
            wait_write_ready(ready_cycles);
        end else begin
            s_axi_araddr = kind_address(kind);
            s_axi_arvalid = 1'b1;
            wait_read_ready(ready_cycles);
        end
        if (ready_cycles < 0)
            faults = {faults, " READY never rose"};

        // withdrawal or handshake
        if (withdraw) begin
            #(offset_ns - 1.0);
            axi_rst_n = 1'b0;
            s_axi_awvalid = 1'b0;
            s_axi_wvalid = 1'b0;
            s_axi_arvalid = 1'b0;
            #(12.0 * RESET_CORE_CYCLES);
            axi_rst_n = 1'b1;
            bvalid_in_reset = bvalid_cycles - bvalid_before;
            rvalid_in_reset = rvalid_cycles - rvalid_before;
            repeat (QUIET_AXI_CYCLES) axi_step();
        end else begin
            axi_step();
            s_axi_awvalid = 1'b0;
            s_axi_wvalid = 1'b0;
            s_axi_arvalid = 1'b0;
            response = 2'bxx;
            data = 'x;
            if (is_write(kind)) begin
                wait_write_response(answered);
                response = s_axi_bresp;
            end else begin
                wait_read_response(answered);
                response = s_axi_rresp;
                data = s_axi_rdata;
            end
            if (!answered)
                faults = {faults, " no response"};
            else if (response !== OKAY)
                faults = {faults, $sformatf(" response %b", response)};
            repeat (QUIET_AXI_CYCLES) axi_step();
        end
        bvalid_after = bvalid_cycles - bvalid_before - bvalid_in_reset;
        rvalid_after = rvalid_cycles - rvalid_before - rvalid_in_reset;
        responses = is_write(kind) ? bvalid_in_reset + bvalid_after : rvalid_in_reset + rvalid_after;

        // The first access after the trial reads STATUS, so a stale WINDOW read response would show here.
        read_okay(STATUS_ADDRESS, status);
        read_okay(WINDOW_ADDRESS, word);

        // judgement
        if (withdraw) begin
            if (bvalid_in_reset != 0)
                faults = {faults, " BVALID during reset"};
            if (bvalid_after != 0)
                faults = {faults, " BVALID after reset"};
            if (rvalid_in_reset != 0)
                faults = {faults, " RVALID during reset"};
            if (rvalid_after != 0)
                faults = {faults, " RVALID after reset"};
            if (status[CLEAR_PENDING] !== 1'b0)
                faults = {faults, " CLEAR_PENDING set"};
            if (status[FFT_OVERFLOW] !== 1'b1)
                faults = {faults, " FFT_OVERFLOW cleared"};
            if (word !== WINDOW_WORD)
                faults = {faults, " window word changed"};
        end else begin
            if (responses != 1)
                faults = {faults, $sformatf(" %0d responses", responses)};
            case (kind)
                CLEAR_WRITE:
                    if (status[CLEAR_PENDING] !== 1'b1)
                        faults = {faults, " CLEAR_PENDING not set"};
                WINDOW_WRITE:
                    if (word !== new_word)
                        faults = {faults, " window word not written"};
                OVERFLOW_WRITE:
                    if (status[FFT_OVERFLOW] !== 1'b0)
                        faults = {faults, " FFT_OVERFLOW not cleared"};
                STATUS_READ:
                    if (data !== status)
                        faults = {faults, $sformatf(" read %h", data)};
                default:
                    if (data !== WINDOW_WORD)
                        faults = {faults, $sformatf(" read %h", data)};
            endcase
        end
        if (status[DRAINED] !== 1'b1 || status[ACQUIRING] !== 1'b0)
            faults = {faults, " block not stopped"};

        if (faults == "") begin
            outcome = "PASS";
        end else begin
            outcome = {"FAIL:", faults};
            failed_trials++;
        end
        if (withdraw)
            how = $sformatf("withdrawn with axi_rst_n at +%0d ns", offset_ns);
        else
            how = "completed";
        if (restored != "")
            restored = {", setup", restored};
        $display("trial %0d %s, %s: READY after %0d cycles, BVALID %0d+%0d, RVALID %0d+%0d, STATUS %h, WINDOW[%0d] %h%s: %s",
                 trials, kind_name(kind), how, ready_cycles, bvalid_in_reset, bvalid_after, rvalid_in_reset,
                 rvalid_after, status, WINDOW_INDEX, word, restored, outcome);
    endtask

    // MAIN
    initial begin
        logic [31:0] data;

        $timeformat(-9, 0, " ns", 0);
        fork
            begin
                #(WATCHDOG_NS);
                $display("BENCH ERROR: watchdog at %0t", $time);
                $display("BENCH FAIL");
                $finish(0);
            end
        join_none

        // reset of both domains, released away from the edges
        repeat (RESET_CORE_CYCLES) @(negedge core_clk);
        #1.0;
        core_rst_n = 1'b1;
        axi_rst_n = 1'b1;
        repeat (QUIET_AXI_CYCLES) axi_step();

        // setup
        read_okay(ID_ADDRESS, data);
        if (data !== BLOCK_ID)
            bench_error($sformatf("ID reads %h", data));
        load_tables();
        write_okay(WINDOW_ADDRESS, WINDOW_WORD);
        saturate_fft();
        read_okay(STATUS_ADDRESS, data);
        $display("setup: STATUS %h after the saturating frame, WINDOW[%0d] written with %h", data, WINDOW_INDEX,
                 WINDOW_WORD);

        // withdrawn writes and reads
        for (int kind = CLEAR_WRITE; kind <= WINDOW_READ; kind++) begin
            run_trial(access_kind_t'(kind), 1'b1, 3);
            run_trial(access_kind_t'(kind), 1'b1, 15);
        end

        // positive controls
        for (int kind = CLEAR_WRITE; kind <= WINDOW_READ; kind++)
            run_trial(access_kind_t'(kind), 1'b0, 0);

        $display("%0d trials, %0d failed, %0d bench errors", trials, failed_trials, bench_errors);
        if (failed_trials == 0 && bench_errors == 0 && trials == 15)
            $display("BENCH PASS");
        else
            $display("BENCH FAIL");
        $finish(0);
    end

endmodule
