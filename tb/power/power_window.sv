module power_window;

    localparam int WINDOW_CYCLES = 2048;    // four frame slots
    localparam int IDLE_START_CYCLES = 400; // after both resets are released, inside the bench's stopped stretch
    localparam int WORKLOAD_START_FIT = 2;  // the pipeline is full from the second fit on

    chitina_dcs_tb bench ();

    // WINDOW
    string window_name = "";
    string dump_file = "";
    bit    in_window = 1'b0;
    int    released_cycles = 0;
    int    fits = 0;
    int    window_cycles = 0;
    int    window_fits = 0;
    int    window_samples = 0;
    realtime window_start = 0.0;

    initial begin
        if (!$value$plusargs("power_window=%s", window_name) || !(window_name inside {"idle", "workload"})) begin
            $display("POWER WINDOW ERROR: +power_window=idle or +power_window=workload is required");
            $finish;
        end
        if (!$value$plusargs("power_dump=%s", dump_file)) begin
            $display("POWER WINDOW ERROR: +power_dump=<file> is required");
            $finish;
        end
    end

    task automatic open_window();
        in_window = 1'b1;
        window_start = $realtime;
        $dumpfile(dump_file);
        $dumpvars(0, bench.dut);
    endtask

    always @(posedge bench.core_clk) begin
        if (bench.core_rst_n && bench.axi_rst_n)
            released_cycles++;
        if (bench.fit_valid === 1'b1)
            fits++;

        if (!in_window) begin
            if (window_name == "idle" && released_cycles == IDLE_START_CYCLES)
                open_window();
            if (window_name == "workload" && bench.fit_valid === 1'b1 && fits == WORKLOAD_START_FIT)
                open_window();
        end else begin
            window_cycles++;
            if (bench.fit_valid === 1'b1)
                window_fits++;
            if (bench.sample_valid)
                window_samples++;
            if (window_cycles == WINDOW_CYCLES) begin
                $display("POWER WINDOW %s from %0.1f ns to %0.1f ns: %0d core_clk cycles, %0d fits, %0d samples",
                         window_name, window_start, $realtime, window_cycles, window_fits, window_samples);
                $finish;
            end
        end
    end

endmodule
