module sram_wrappers_tb;

    localparam int HALF_PERIOD_NS = 6;
    localparam int ERROR_LIMIT = 20;
    localparam int WATCHDOG_NS = 10_000;

    localparam logic [8:0] ADDRESS_A = 9'h1a5;
    localparam logic [8:0] ADDRESS_B = 9'h03c;
    localparam logic [8:0] ADDRESS_C = 9'h1ff;
    localparam logic [31:0] WORD_A = 32'h5aa5_c33c;
    localparam logic [31:0] WORD_B = 32'h0f1e_2d3b;
    localparam logic [31:0] WORD_C = 32'hdead_beef;

    // CLOCK AND STIMULUS
    // Stimulus changes on falling edges, so every rising edge samples settled inputs.
    logic        clk = 1'b0;
    logic        rst_n = 1'b0;
    logic        cs0 = 1'b0;
    logic        we0 = 1'b0;
    logic        cs1 = 1'b0;
    logic [8:0]  addr0 = '0;
    logic [8:0]  addr1 = '0;
    logic [31:0] wdata0 = '0;
    logic [31:0] wdata0_late = '0;  // one cycle behind, for the instance without a write data register

    always #HALF_PERIOD_NS clk = ~clk;

    always_ff @(posedge clk) begin
        wdata0_late <= wdata0;
    end

    // WRAPPERS
    logic [31:0] table256_rdata0;
    logic [31:0] table256_rdata1;
    logic [31:0] table512_rdata0;
    logic [31:0] table512_rdata1;
    logic [31:0] delay256_rdata0;
    logic [31:0] delay256_rdata1;

    sram_256x32 u_table256 (
        .clk     (clk),
        .rst_n   (rst_n),
        .scan_en (1'b0),
        .cs0     (cs0),
        .we0     (we0),
        .addr0   (addr0[7:0]),
        .wdata0  (wdata0),
        .rdata0  (table256_rdata0),
        .cs1     (cs1),
        .addr1   (addr1[7:0]),
        .rdata1  (table256_rdata1)
    );

    sram_512x32 u_table512 (
        .clk     (clk),
        .rst_n   (rst_n),
        .scan_en (1'b0),
        .cs0     (cs0),
        .we0     (we0),
        .addr0   (addr0),
        .wdata0  (wdata0),
        .rdata0  (table512_rdata0),
        .cs1     (cs1),
        .addr1   (addr1),
        .rdata1  (table512_rdata1)
    );

    sram_256x32 #(
        .READ0     (1'b0),
        .WDATA_REG (1'b0)
    ) u_delay256 (
        .clk     (clk),
        .rst_n   (rst_n),
        .scan_en (1'b0),
        .cs0     (cs0),
        .we0     (we0),
        .addr0   (addr0[7:0]),
        .wdata0  (wdata0_late),
        .rdata0  (delay256_rdata0),
        .cs1     (cs1),
        .addr1   (addr1[7:0]),
        .rdata1  (delay256_rdata1)
    );

    // RESULTS
    int errors = 0;

    function automatic void fail(string message);
        errors++;
        $error("%s", message);
        if (errors >= ERROR_LIMIT) begin
            $finish;
        end
    endfunction

    // The verdict is printed from a final block because Verilator prints its own $finish line after
    // anything an initial block displays, and the make target reads the verdict from the last line.
    bit done = 1'b0;

    final begin
        if (done && errors == 0) begin
            $display("BENCH PASS");
        end else if (done) begin
            $display("BENCH FAIL: %0d mismatches", errors);
        end else begin
            $display("BENCH FAIL: %0d mismatches, stopped before the end of the stimulus", errors);
        end
    end

    // CHIP SELECTS AT THE MACROS
    // At each rising edge the macro pins still carry what the port registers took at the edge before,
    // so they are compared with the requests of that edge. A port must be deselected whenever that edge
    // saw reset or no request. The first edge is skipped, since the registers have no reset value yet.
    // They start at 0 in Verilator, so at that edge the kit model warns of a write and a read of word 0.
    logic [5:0] macro_csb;
    logic       edge_seen = 1'b0;
    logic       rst_n_taken;
    logic       cs0_taken;
    logic       cs1_taken;

    assign macro_csb = {u_table256.u_macro.csb0, u_table256.u_macro.csb1,
                        u_table512.u_macro.csb0, u_table512.u_macro.csb1,
                        u_delay256.u_macro.csb0, u_delay256.u_macro.csb1};

    always @(posedge clk) begin
        if (edge_seen && (!rst_n_taken || !cs0_taken) && (macro_csb & 6'b101010) != 6'b101010) begin
            fail($sformatf("csb0 low at a macro (csb0/csb1 of table256, table512, delay256: %b) after rst_n %b cs0 %b",
                           macro_csb, rst_n_taken, cs0_taken));
        end
        if (edge_seen && (!rst_n_taken || !cs1_taken) && (macro_csb & 6'b010101) != 6'b010101) begin
            fail($sformatf("csb1 low at a macro (csb0/csb1 of table256, table512, delay256: %b) after rst_n %b cs1 %b",
                           macro_csb, rst_n_taken, cs1_taken));
        end
        edge_seen   <= 1'b1;
        rst_n_taken <= rst_n;
        cs0_taken   <= cs0;
        cs1_taken   <= cs1;
    end

    // READ DATA
    // The delay instance has no port 0 read register, so its rdata0 must stay low.
    task automatic expect_words(logic [31:0] word0, logic [31:0] word1, string when);
        if (table256_rdata0 !== word0 || table512_rdata0 !== word0 || delay256_rdata0 !== 32'h0) begin
            fail($sformatf("%s: rdata0 %h (table256) %h (table512) %h (delay256), expected %h %h 00000000",
                           when, table256_rdata0, table512_rdata0, delay256_rdata0, word0, word0));
        end
        if (table256_rdata1 !== word1 || table512_rdata1 !== word1 || delay256_rdata1 !== word1) begin
            fail($sformatf("%s: rdata1 %h (table256) %h (table512) %h (delay256), expected %h",
                           when, table256_rdata1, table512_rdata1, delay256_rdata1, word1));
        end
    endtask

    task automatic next_cycle();
        @(negedge clk);
        cs0 = 1'b0;
        we0 = 1'b0;
        cs1 = 1'b0;
    endtask

    task automatic write_word(logic [8:0] address, logic [31:0] word);
        next_cycle();
        cs0    = 1'b1;
        we0    = 1'b1;
        addr0  = address;
        wdata0 = word;
    endtask

    // Idle cycles with the addresses, write data and write enable still moving
    task automatic idle_cycles(int count, logic [31:0] word0, logic [31:0] word1, string when);
        repeat (count) begin
            next_cycle();
            expect_words(word0, word1, when);
            we0    = 1'($urandom);
            addr0  = 9'($urandom);
            addr1  = 9'($urandom);
            wdata0 = $urandom;
        end
    endtask

    // MAIN
    // A read sampled at rising edge n reaches the read register at edge n + 2, as the address register
    // takes it at n, the macro at n + 1, and the gated register at n + 2.
    initial begin
        fork
            begin
                #WATCHDOG_NS;
                fail("watchdog");
                $finish;
            end
        join_none

        // Reset with requests held low
        repeat (4) next_cycle();
        rst_n = 1'b1;
        repeat (4) next_cycle();

        // First words
        write_word(ADDRESS_A, WORD_A);
        write_word(ADDRESS_B, WORD_B);
        next_cycle();
        cs0   = 1'b1;
        addr0 = ADDRESS_A;
        cs1   = 1'b1;
        addr1 = ADDRESS_B;
        next_cycle();
        next_cycle();
        next_cycle();
        expect_words(WORD_A, WORD_B, "first reads");
        idle_cycles(6, WORD_A, WORD_B, "idle after the first reads");

        // Port 0 write, then reads of one word on port 0 and port 1 a cycle apart
        write_word(ADDRESS_C, WORD_C);
        next_cycle();
        expect_words(WORD_A, WORD_B, "edge of the write request");
        cs0   = 1'b1;
        addr0 = ADDRESS_C;
        next_cycle();
        expect_words(WORD_A, WORD_B, "edge of the port 0 read request");
        cs1   = 1'b1;
        addr1 = ADDRESS_C;
        addr0 = ADDRESS_A;
        next_cycle();
        expect_words(WORD_A, WORD_B, "one edge after the port 0 read request");
        addr1 = ADDRESS_A;
        next_cycle();
        expect_words(WORD_C, WORD_B, "two edges after the port 0 read request");
        next_cycle();
        expect_words(WORD_C, WORD_C, "two edges after the port 1 read request");
        idle_cycles(8, WORD_C, WORD_C, "idle after the second reads");

        // Reset again with both ports requested
        next_cycle();
        rst_n = 1'b0;
        cs0   = 1'b1;
        we0   = 1'b0;
        cs1   = 1'b1;
        repeat (4) begin
            @(negedge clk);
            expect_words(WORD_C, WORD_C, "second reset");
        end
        next_cycle();
        rst_n = 1'b1;
        idle_cycles(4, WORD_C, WORD_C, "after the second reset");

        done = 1'b1;
        $finish;
    end

endmodule

// SCAN CLOCK GATE
// Zero-delay model from the cell's Liberty function: the enable latch is open while CLK is low.
module sky130_fd_sc_hd__sdlclkp_2 (
    input  logic CLK,
    input  logic GATE,
    input  logic SCE,
    output logic GCLK
);

    logic enable_latched;

    always_latch begin
        if (!CLK) begin
            enable_latched = GATE || SCE;
        end
    end

    assign GCLK = CLK && enable_latched;

endmodule
