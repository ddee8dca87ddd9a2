module axi_lite_master (
    input  logic        axi_clk,
    input  logic        core_clk,
    input  logic        axi_rst_n,
    input  logic        judge_enable,
    output logic [13:0] awaddr,
    output logic        awvalid,
    input  logic        awready,
    output logic [31:0] wdata,
    output logic [3:0]  wstrb,
    output logic        wvalid,
    input  logic        wready,
    input  logic [1:0]  bresp,
    input  logic        bvalid,
    output logic        bready,
    output logic [13:0] araddr,
    output logic        arvalid,
    input  logic        arready,
    input  logic [31:0] rdata,
    input  logic [1:0]  rresp,
    input  logic        rvalid,
    output logic        rready
);

    localparam int ABORTED = -1;
    localparam int TIMEOUT_CYCLES = 4000;
    localparam int ERROR_LIMIT = 20;

    event drive_tick;
    event sample_tick;

    semaphore write_lock = new(1);
    semaphore read_lock = new(1);
    bit write_busy = 1'b0;
    bit read_busy = 1'b0;

    int errors = 0;
    int write_wait_cycles = 0;              // address phase cycles with READY low
    int read_wait_cycles = 0;
    int arbitrations = 0;                   // choices made with a read and a write both waiting

    initial begin
        awaddr = '0;
        awvalid = 1'b0;
        wdata = '0;
        wstrb = '0;
        wvalid = 1'b0;
        bready = 1'b0;
        araddr = '0;
        arvalid = 1'b0;
        rready = 1'b0;
    end

    function automatic void complain(string message);
        errors++;
        $display("BENCH FAIL at %0t: AXI %s", $time, message);
        if (errors >= ERROR_LIMIT) begin
            $display("BENCH FAIL: too many AXI errors");
            $finish;
        end
    endfunction

    task automatic give_up(string what);
        $display("BENCH FAIL at %0t: AXI %s never completed", $time, what);
        $finish;
    endtask

    // TICKS
    // Inputs change a quarter of an axi_clk period after the rising edge and outputs are read at three
    // quarters, so neither races the edge in RTL or in a zero-delay netlist.
    always @(posedge axi_clk) begin
        @(negedge core_clk);
        -> drive_tick;
        @(negedge core_clk);
        -> sample_tick;
    end

    // IDLE CHANNELS
    always @(drive_tick) begin
        if (!write_busy) begin
            awvalid = 1'b0;
            wvalid = 1'b0;
            bready = 1'b0;
        end
        if (!read_busy) begin
            arvalid = 1'b0;
            rready = 1'b0;
        end
    end

    // REQUESTS
    // Each channel is served by one process, so the protocol code exists once however often it is called.
    bit write_pending = 1'b0;
    logic [13:0] write_address;
    logic [31:0] write_data;
    logic [3:0] write_strobe;
    int write_address_delay;
    int write_data_delay;
    int write_ready_delay;
    int write_response;

    bit read_pending = 1'b0;
    logic [13:0] read_address;
    int read_ready_delay;
    logic [31:0] read_data;
    int read_response;

    // The response is OKAY (0), SLVERR (2), another code as it came, or ABORTED when axi_rst_n was asserted first.
    task automatic write(input logic [13:0] address, input logic [31:0] data, output int response,
                         input logic [3:0] strobe = 4'hf, input int address_delay = 0,
                         input int data_delay = 0, input int ready_delay = 0);
        write_lock.get(1);
        write_address = address;
        write_data = data;
        write_strobe = strobe;
        write_address_delay = address_delay;
        write_data_delay = data_delay;
        write_ready_delay = ready_delay;
        write_busy = 1'b1;
        write_pending = 1'b1;
        wait (!write_pending);
        response = write_response;
        write_lock.put(1);
    endtask

    task automatic read(input logic [13:0] address, output logic [31:0] data, output int response,
                        input int ready_delay = 0);
        read_lock.get(1);
        read_address = address;
        read_ready_delay = ready_delay;
        read_busy = 1'b1;
        read_pending = 1'b1;
        wait (!read_pending);
        data = read_data;
        response = read_response;
        read_lock.put(1);
    endtask

    // WRITE CHANNEL
    initial begin
        bit address_done;
        bit data_done;
        bit aborted;
        int cycle;

        forever begin
            wait (write_pending);
            address_done = 1'b0;
            data_done = 1'b0;
            aborted = 1'b0;
            cycle = 0;
            write_wait_cycles = 0;
            write_response = ABORTED;

            // address and data
            while (!aborted && !(address_done && data_done)) begin
                @(drive_tick);
                if (!axi_rst_n) begin
                    aborted = 1'b1;
                end else begin
                    awaddr = write_address;
                    wdata = write_data;
                    wstrb = write_strobe;
                    awvalid = !address_done && cycle >= write_address_delay;
                    wvalid = !data_done && cycle >= write_data_delay;
                    bready = 1'b0;
                    @(sample_tick);
                    if (awvalid && !awready)
                        write_wait_cycles++;
                    if (awvalid && awready)
                        address_done = 1'b1;
                    if (wvalid && wready)
                        data_done = 1'b1;
                    cycle++;
                    if (cycle > TIMEOUT_CYCLES)
                        give_up($sformatf("write to %h", write_address));
                end
            end

            // response
            cycle = 0;
            while (!aborted && write_response == ABORTED) begin
                @(drive_tick);
                if (!axi_rst_n) begin
                    aborted = 1'b1;
                end else begin
                    awvalid = 1'b0;
                    wvalid = 1'b0;
                    bready = cycle >= write_ready_delay;
                    @(sample_tick);
                    if (bvalid && bready)
                        write_response = int'(bresp);
                    cycle++;
                    if (cycle > TIMEOUT_CYCLES)
                        give_up($sformatf("write response from %h", write_address));
                end
            end

            if (aborted) begin
                awvalid = 1'b0;
                wvalid = 1'b0;
                bready = 1'b0;
            end
            write_busy = 1'b0;
            write_pending = 1'b0;
        end
    end

    // READ CHANNEL
    initial begin
        bit address_done;
        bit aborted;
        int cycle;

        forever begin
            wait (read_pending);
            address_done = 1'b0;
            aborted = 1'b0;
            cycle = 0;
            read_wait_cycles = 0;
            read_response = ABORTED;
            read_data = '0;

            // address
            while (!aborted && !address_done) begin
                @(drive_tick);
                if (!axi_rst_n) begin
                    aborted = 1'b1;
                end else begin
                    araddr = read_address;
                    arvalid = 1'b1;
                    rready = 1'b0;
                    @(sample_tick);
                    if (!arready)
                        read_wait_cycles++;
                    if (arready)
                        address_done = 1'b1;
                    cycle++;
                    if (cycle > TIMEOUT_CYCLES)
                        give_up($sformatf("read of %h", read_address));
                end
            end

            // data
            cycle = 0;
            while (!aborted && read_response == ABORTED) begin
                @(drive_tick);
                if (!axi_rst_n) begin
                    aborted = 1'b1;
                end else begin
                    arvalid = 1'b0;
                    rready = cycle >= read_ready_delay;
                    @(sample_tick);
                    if (rvalid && rready) begin
                        read_response = int'(rresp);
                        read_data = rdata;
                    end
                    cycle++;
                    if (cycle > TIMEOUT_CYCLES)
                        give_up($sformatf("read data from %h", read_address));
                end
            end

            if (aborted) begin
                arvalid = 1'b0;
                rready = 1'b0;
            end
            read_busy = 1'b0;
            read_pending = 1'b0;
        end
    end

    // SLAVE RULES
    bit write_open = 1'b0;
    bit read_open = 1'b0;
    int both_waited = 0;                    // samples in a row with a read and a write waiting
    int last_kind = -1;                     // 0 write, 1 read, -1 none since reset
    int reset_samples = 0;
    bit b_held = 1'b0;
    bit r_held = 1'b0;
    logic [1:0] held_bresp = '0;
    logic [1:0] held_rresp = '0;
    logic [31:0] held_rdata = '0;
    bit write_accept;
    bit read_accept;
    bit both_wait;

    always @(sample_tick) begin
        if (!axi_rst_n || !judge_enable) begin
            reset_samples = axi_rst_n ? 0 : reset_samples + 1;
            write_open = 1'b0;
            read_open = 1'b0;
            both_waited = 0;
            last_kind = -1;
            b_held = 1'b0;
            r_held = 1'b0;

            // Two synchronizer stages and the clearing edge come first.
            if (judge_enable && reset_samples > 3 && (awready || wready || arready || bvalid || rvalid))
                complain("READY or VALID high while the slave is held in reset");
        end else begin
            reset_samples = 0;
            write_accept = awvalid && awready && wvalid && wready;
            read_accept = arvalid && arready;
            both_wait = arvalid && awvalid && wvalid;

            // ready and response codes
            if (awready !== wready)
                complain("AWREADY and WREADY differ");
            if ((awvalid && awready) != (wvalid && wready))
                complain("write address and data accepted in different cycles");
            if (bvalid && bresp != 2'b00 && bresp != 2'b10)
                complain($sformatf("BRESP %b is neither OKAY nor SLVERR", bresp));
            if (rvalid && rresp != 2'b00 && rresp != 2'b10)
                complain($sformatf("RRESP %b is neither OKAY nor SLVERR", rresp));

            // responses held until taken
            if (b_held && (!bvalid || bresp !== held_bresp))
                complain("BVALID or BRESP changed before BREADY");
            if (r_held && (!rvalid || rresp !== held_rresp || rdata !== held_rdata))
                complain("RVALID, RRESP or RDATA changed before RREADY");

            // one access at a time
            if (bvalid && !write_open)
                complain("BVALID with no write open");
            if (rvalid && !read_open)
                complain("RVALID with no read open");
            if (bvalid && bready)
                write_open = 1'b0;
            if (rvalid && rready)
                read_open = 1'b0;
            if ((write_accept || read_accept) && (write_open || read_open))
                complain("an access accepted while another is open");
            if (write_accept && read_accept)
                complain("a read and a write accepted together");

            // arbitration
            // The slave registers its inputs, so its choice rests on what waited a cycle before the accept.
            if (both_wait && both_waited >= 2 && last_kind >= 0 && (write_accept || read_accept)) begin
                arbitrations++;
                if ((write_accept && last_kind == 0) || (read_accept && last_kind == 1))
                    complain("the kind served last went first while both waited");
            end
            both_waited = both_wait && !write_accept && !read_accept ? both_waited + 1 : 0;
            if (write_accept) begin
                write_open = 1'b1;
                last_kind = 0;
            end
            if (read_accept) begin
                read_open = 1'b1;
                last_kind = 1;
            end

            b_held = bvalid && !bready;
            held_bresp = bresp;
            r_held = rvalid && !rready;
            held_rresp = rresp;
            held_rdata = rdata;
        end
    end

endmodule
