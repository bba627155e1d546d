// Four-state reset check of the control outputs of the fce gate netlist
`timescale 1ns/1ps

module xprop_tb;
    reg core_clk = 1'b0;
    reg fab_clk = 1'b0;
    reg stb_clk = 1'b0;
    reg core_rst_n = 1'b1;
    reg fab_rst_n = 1'b1;
    reg ahb_hsel = 1'b0;
    reg [11:0] ahb_haddr = 12'h000;
    reg [1:0] ahb_htrans = 2'b00;
    reg ahb_hwrite = 1'b0;
    wire [7:0] scan_out;
    wire [63:0] rec_data;
    wire rec_valid;
    wire [31:0] ahb_hrdata;
    wire ahb_hreadyout;
    wire ahb_hresp;

    fce dut (
        .core_clk(core_clk),
        .stb_clk0(stb_clk),
        .stb_clk1(stb_clk),
        .stb_clk2(stb_clk),
        .stb_clk3(stb_clk),
        .fab_clk(fab_clk),
        .core_rst_n(core_rst_n),
        .fab_rst_n(fab_rst_n),
        .scan_en(1'b0),
        .test_mode(1'b0),
        .scan_in(8'h00),
        .scan_out(scan_out),
        .lane0_fail(8'h00),
        .lane0_valid(1'b0),
        .lane0_start(1'b0),
        .lane1_fail(8'h00),
        .lane1_valid(1'b0),
        .lane1_start(1'b0),
        .lane2_fail(8'h00),
        .lane2_valid(1'b0),
        .lane2_start(1'b0),
        .lane3_fail(8'h00),
        .lane3_valid(1'b0),
        .lane3_start(1'b0),
        .rec_data(rec_data),
        .rec_valid(rec_valid),
        .rec_ready(1'b1),
        .ahb_hsel(ahb_hsel),
        .ahb_haddr(ahb_haddr),
        .ahb_htrans(ahb_htrans),
        .ahb_hwrite(ahb_hwrite),
        .ahb_hsize(3'b010),
        .ahb_hwdata(32'h0),
        .ahb_hready(1'b1),
        .ahb_hrdata(ahb_hrdata),
        .ahb_hreadyout(ahb_hreadyout),
        .ahb_hresp(ahb_hresp)
    );

    // Scenario: all clocks, fab_clk stopped, or core_clk and strobes stopped
    reg [8*16-1:0] scenario;
    reg core_running;
    reg fab_running;
    integer samples = 0;
    integer unknown = 0;
    reg [8*160-1:0] first_unknown = "";

    always #4.1665 if (core_running) core_clk = ~core_clk;
    always #5.0 if (core_running) stb_clk = ~stb_clk;
    always #10.0 if (fab_running) fab_clk = ~fab_clk;

    task sample;
        input [8*32-1:0] where;
        begin
            samples = samples + 1;
            if ((^{rec_valid, ahb_hreadyout, ahb_hresp}) === 1'bx) begin
                if (unknown == 0)
                    $sformat(first_unknown, "%0s at %0.1f ns: rec_valid=%b ahb_hreadyout=%b ahb_hresp=%b",
                        where, $realtime, rec_valid, ahb_hreadyout, ahb_hresp);
                unknown = unknown + 1;
            end
        end
    endtask

    // Samples 1 ns after each falling edge of a running clock, once the resets have acted
    reg checking = 1'b0;
    always @(negedge core_clk) if (checking) begin #1; sample("core_clk"); end
    always @(negedge fab_clk) if (checking) begin #1; sample("fab_clk"); end

    integer wait_cycles;

    initial begin
        if (!$value$plusargs("scenario=%s", scenario)) begin
            $display("XPROP ERROR no +scenario");
            $finish;
        end
        core_running = scenario != "no_core";
        fab_running = scenario != "no_fab";
        if (scenario != "all" && scenario != "no_fab" && scenario != "no_core") begin
            $display("XPROP ERROR unknown scenario %0s", scenario);
            $finish;
        end

        // Both resets asserted with every clock stopped
        {core_running, fab_running} = 2'b00;
        #10;
        core_rst_n = 1'b0;
        fab_rst_n = 1'b0;
        #1;
        sample("reset, clocks stopped");
        checking = 1'b1;

        // Clocks of the scenario, resets held for six cycles and released
        core_running = scenario != "no_core";
        fab_running = scenario != "no_fab";
        #120;
        core_rst_n = 1'b1;
        #7;
        fab_rst_n = 1'b1;
        #200;

        // One AHB read of ID, where the fab domain runs
        if (fab_running) begin
            @(posedge fab_clk);
            #2;
            ahb_hsel = 1'b1;
            ahb_htrans = 2'b10;
            ahb_haddr = 12'h000;
            @(posedge fab_clk);
            #2;
            ahb_hsel = 1'b0;
            ahb_htrans = 2'b00;
            wait_cycles = 0;
            while (ahb_hreadyout !== 1'b1 && wait_cycles < 40) begin
                @(posedge fab_clk);
                #2;
                wait_cycles = wait_cycles + 1;
            end
        end
        #300;
        checking = 1'b0;
        sample("end");

        if (unknown == 0)
            $display("XPROP PASS %-8s %5d samples, rec_valid ahb_hreadyout ahb_hresp known after reset", scenario, samples);
        else
            $display("XPROP FAIL %-8s %5d of %0d samples unknown, first %0s", scenario, unknown, samples, first_unknown);
        $finish;
    end
endmodule
