// One 512x32 1RW+1R memory macro with its port registers.
module sram_512x32 #(
    parameter bit WDATA_REG = 1'b1,  // 0: write data goes straight to the macro pin
    parameter bit READ0     = 1'b1   // 0: port 0 only writes, and rdata0 is tied low
) (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,
    input  logic        cs0,
    input  logic        we0,
    input  logic [8:0]  addr0,
    input  logic [31:0] wdata0,
    output logic [31:0] rdata0,
    input  logic        cs1,
    input  logic [8:0]  addr1,
    output logic [31:0] rdata1
);

    // PORT REGISTERS
    // Chip selects and write enable are held active low, as the macro takes them.
    logic        csb0_q;
    logic        web0_q;
    logic [8:0]  addr0_q;
    logic        csb1_q;
    logic [8:0]  addr1_q;
    logic [31:0] dout0;
    logic [31:0] dout1;
    logic [31:0] din0;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            csb0_q <= 1'b1;
            web0_q <= 1'b1;
            csb1_q <= 1'b1;
        end else begin
            csb0_q <= ~cs0;
            web0_q <= ~we0;
            csb1_q <= ~cs1;
        end
    end

    always_ff @(posedge clk) begin
        addr0_q <= addr0;
        addr1_q <= addr1;
    end

    generate
        if (WDATA_REG) begin : g_wdata_reg
            logic [31:0] wdata0_q;

            always_ff @(posedge clk) begin
                wdata0_q <= wdata0;
            end
            assign din0 = wdata0_q;
        end else begin : g_wdata_direct
            assign din0 = wdata0;
        end
    endgenerate

    // READ REGISTERS
    // A read register is clocked only at the edge that ends a read of its port, so no logic sits in front
    // of it and it holds the last word read while the macro is idle. The macro registers the select once
    // more, so the read runs a cycle after the select register's and the enable is a copy of it.
    logic read0_q;
    logic read1_q;
    logic read1_clk;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            read0_q <= 1'b0;
            read1_q <= 1'b0;
        end else begin
            read0_q <= !csb0_q && web0_q;
            read1_q <= !csb1_q;
        end
    end

    generate
        if (READ0) begin : g_read0
            logic read0_clk;

            clock_gate u_read0_gate (
                .clk         (clk),
                .enable      (read0_q),
                .test_enable (scan_en),
                .gated_clk   (read0_clk)
            );

            always_ff @(posedge read0_clk) begin
                rdata0 <= dout0;
            end
        end else begin : g_write_only
            assign rdata0 = '0;
        end
    endgenerate

    clock_gate u_read1_gate (
        .clk         (clk),
        .enable      (read1_q),
        .test_enable (scan_en),
        .gated_clk   (read1_clk)
    );

    always_ff @(posedge read1_clk) begin
        rdata1 <= dout1;
    end

    // MACRO
    sky130_sram_2kbyte_1rw1r_32x512_8 u_macro (
        .clk0   (clk),
        .csb0   (csb0_q),
        .web0   (web0_q),
        .wmask0 (4'hf),
        .addr0  (addr0_q),
        .din0   (din0),
        .dout0  (dout0),
        .clk1   (clk),
        .csb1   (csb1_q),
        .addr1  (addr1_q),
        .dout1  (dout1)
    );

    // SAME-WORD CHECK
    // The check waits for a first reset in this domain, because from a random start the synchronizer
    // can read released before any reset, with both ports selected on one word. Only the assertion
    // reads the flag, so synthesis drops it.
    logic reset_seen = 1'b0;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            reset_seen <= 1'b1;
        end
    end

    always_ff @(posedge clk) begin
        if (rst_n && reset_seen && !csb0_q && !web0_q && !csb1_q) begin
            assert (addr0_q != addr1_q)
            else $error("sram_512x32: write and read of word %0d in one cycle", addr0_q);
        end
    end

endmodule
