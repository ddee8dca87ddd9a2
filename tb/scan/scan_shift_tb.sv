`timescale 1ns / 1ps
module scan_shift_tb;

    // SHIFT TIMING
    // scan_in changes 5 ns into the low phase and scan_out is sampled 5 ns before the rising edge,
    // so a lockup latch at the end of a chain has passed its bit by then.
    localparam real PERIOD = 50.0;
    localparam real DRIVE = 5.0;
    localparam real SAMPLE = 20.0;
    localparam int MAX_CYCLES = 65536;

    logic       scan_clk = 1'b0;
    logic [7:0] scan_in = '0;
    wire  [7:0] scan_out;
    logic [7:0] stimulus [MAX_CYCLES];

    chitina_dcs u_dut (
        .core_clk      (1'b0),
        .axi_clk       (1'b0),
        .scan_clk      (scan_clk),
        .core_rst_n    (1'b1),
        .axi_rst_n     (1'b1),
        .sample_valid  (1'b0),
        .sample_frame  (1'b0),
        .sample_data   (14'd0),
        .fit_valid     (),
        .fit_offset    (),
        .fit_spacing   (),
        .s_axi_awaddr  (14'd0),
        .s_axi_awvalid (1'b0),
        .s_axi_awready (),
        .s_axi_wdata   (32'd0),
        .s_axi_wstrb   (4'd0),
        .s_axi_wvalid  (1'b0),
        .s_axi_wready  (),
        .s_axi_bresp   (),
        .s_axi_bvalid  (),
        .s_axi_bready  (1'b0),
        .s_axi_araddr  (14'd0),
        .s_axi_arvalid (1'b0),
        .s_axi_arready (),
        .s_axi_rdata   (),
        .s_axi_rresp   (),
        .s_axi_rvalid  (),
        .s_axi_rready  (1'b0),
        .scan_mode     (1'b1),
        .scan_en       (1'b1),
        .scan_in       (scan_in),
        .scan_out      (scan_out)
    );

    // SHIFT
    initial begin
        string stimulus_file;
        string sample_file;
        int cycles;
        int samples;

        if (!$value$plusargs("stimulus=%s", stimulus_file) || !$value$plusargs("samples=%s", sample_file)
                || !$value$plusargs("cycles=%d", cycles)) begin
            $fatal(1, "usage: +stimulus=FILE +samples=FILE +cycles=N");
        end
        if (cycles < 1 || cycles > MAX_CYCLES) begin
            $fatal(1, "cycles %0d is outside 1 to %0d", cycles, MAX_CYCLES);
        end
        $readmemb(stimulus_file, stimulus, 0, cycles - 1);
        samples = $fopen(sample_file, "w");
        if (samples == 0) begin
            $fatal(1, "can't write %s", sample_file);
        end

        for (int cycle = 0; cycle < cycles; cycle++) begin
            #(DRIVE) scan_in = stimulus[cycle];
            #(SAMPLE - DRIVE) $fdisplay(samples, "%b", scan_out);
            #(PERIOD / 2 - SAMPLE) scan_clk = 1'b1;
            #(PERIOD / 2) scan_clk = 1'b0;
        end
        $fclose(samples);
        $finish;
    end

endmodule
