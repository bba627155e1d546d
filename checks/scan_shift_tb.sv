// Scan shift through all eight chains of the fce netlist
`timescale 1ns/1ps

module scan_shift_tb;
    localparam int CHAINS = 8;
    localparam int PATTERN_BITS = 512;
    localparam int MAX_LENGTH = 4096;
    localparam int MAX_CYCLES = MAX_LENGTH + PATTERN_BITS;
    localparam real HALF_PERIOD = 20.0;

    logic test_clk = 1'b0;
    logic [7:0] scan_in = '0;
    wire [7:0] scan_out;
    wire [63:0] rec_data;
    wire rec_valid;
    wire [31:0] ahb_hrdata;
    wire ahb_hreadyout;
    wire ahb_hresp;

    fce dut (
        .core_clk(test_clk),
        .stb_clk0(test_clk),
        .stb_clk1(test_clk),
        .stb_clk2(test_clk),
        .stb_clk3(test_clk),
        .fab_clk(test_clk),
        .core_rst_n(1'b1),
        .fab_rst_n(1'b1),
        .scan_en(1'b1),
        .test_mode(1'b1),
        .scan_in(scan_in),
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
        .rec_ready(1'b0),
        .ahb_hsel(1'b0),
        .ahb_haddr(12'h000),
        .ahb_htrans(2'b00),
        .ahb_hwrite(1'b0),
        .ahb_hsize(3'b010),
        .ahb_hwdata(32'h0),
        .ahb_hready(1'b1),
        .ahb_hrdata(ahb_hrdata),
        .ahb_hreadyout(ahb_hreadyout),
        .ahb_hresp(ahb_hresp)
    );

    int length [CHAINS];
    bit stream [CHAINS][MAX_CYCLES];
    bit observed [CHAINS][MAX_CYCLES];
    int cycles;
    int failures;

    // Pattern: a lone one in zeros, a lone zero in ones, then pseudo-random bits
    function automatic bit pattern_bit(int chain, int index, ref logic [31:0] lfsr);
        if (index < 64)
            return index == 32;
        if (index < 128)
            return index != 96;
        lfsr = {lfsr[30:0], lfsr[31] ^ lfsr[21] ^ lfsr[1] ^ lfsr[0]};
        return lfsr[0];
    endfunction

    initial begin
        int longest;
        logic [31:0] lfsr;

        longest = 0;
        for (int k = 0; k < CHAINS; k++) begin
            if (!$value$plusargs($sformatf("length%0d=%%d", k), length[k]) || length[k] < 1 || length[k] > MAX_LENGTH) begin
                $display("SCAN_SHIFT ERROR no valid +length%0d", k);
                $finish;
            end
            longest = longest > length[k] ? longest : length[k];
        end
        cycles = longest + PATTERN_BITS;

        for (int k = 0; k < CHAINS; k++) begin
            lfsr = 32'h1234_5678 ^ (32'h9e37_79b9 * (k + 1));
            for (int t = 0; t < cycles; t++)
                stream[k][t] = pattern_bit(k, t, lfsr);
        end

        // Drive after the falling edge, sample just before the rising edge
        for (int t = 0; t < cycles; t++) begin
            for (int k = 0; k < CHAINS; k++)
                scan_in[k] = stream[k][t];
            #(HALF_PERIOD * 0.5);
            for (int k = 0; k < CHAINS; k++)
                observed[k][t] = scan_out[k];
            #(HALF_PERIOD * 0.5);
            test_clk = 1'b1;
            #(HALF_PERIOD);
            test_clk = 1'b0;
        end

        failures = 0;
        $display("%-6s %8s %8s %10s  %s", "chain", "length", "measured", "mismatches", "result");
        for (int k = 0; k < CHAINS; k++) begin
            int mismatches;
            int measured;
            mismatches = 0;
            for (int t = 0; t < PATTERN_BITS; t++)
                if (observed[k][t + length[k]] != stream[k][t])
                    mismatches++;

            // The delay at which the whole pattern appears, if any
            measured = -1;
            for (int delay = 0; delay + PATTERN_BITS <= cycles && measured < 0; delay++) begin
                bit matched;
                matched = 1'b1;
                for (int t = 0; t < PATTERN_BITS && matched; t++)
                    if (observed[k][t + delay] != stream[k][t])
                        matched = 1'b0;
                if (matched)
                    measured = delay;
            end

            if (mismatches != 0)
                failures++;
            $display("%-6d %8d %8s %10d  %s", k, length[k], measured < 0 ? "none" : $sformatf("%0d", measured),
                mismatches, mismatches == 0 ? "ok" : "FAIL");
        end
        $display("SCAN_SHIFT %s %0d of %0d chains shift their pattern after exactly their length (%0d cycles)",
            failures == 0 ? "PASS" : "FAIL", CHAINS - failures, CHAINS, cycles);
        $finish;
    end
endmodule
