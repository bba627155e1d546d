// Unit testbench of the record writer: bypass, full buffer, backpressure and random traffic
`timescale 1ns / 1ps

module record_writer_tb;

    logic clock = 1'b0;
    logic reset_n = 1'b0;
    logic record_valid = 1'b0;
    logic [63:0] record = '0;
    logic record_ready;
    logic rec_valid;
    logic [63:0] rec_data;
    logic rec_ready = 1'b0;
    logic record_sent;
    logic holding;

    int errors = 0;
    int accepted = 0;
    int sent = 0;
    int sent_pulses = 0;
    logic [63:0] expected [$];
    logic [63:0] held_data;
    logic held_valid = 1'b0;

    always #4.1665 clock = ~clock;

    record_writer u_writer (
        .clock        (clock),
        .reset_n      (reset_n),
        .record_valid (record_valid),
        .record       (record),
        .record_ready (record_ready),
        .rec_valid    (rec_valid),
        .rec_data     (rec_data),
        .rec_ready    (rec_ready),
        .record_sent  (record_sent),
        .holding      (holding)
    );

    // Scoreboard, sampled just before each rising edge
    always @(negedge clock) begin
        if (reset_n) begin
            if (held_valid && (!rec_valid || rec_data !== held_data)) begin
                $display("BENCH FAIL: record changed under backpressure at %0t", $time);
                errors++;
            end
            if (record_sent) begin
                sent_pulses++;
            end
        end
    end

    always @(posedge clock) begin
        if (reset_n) begin
            if (record_valid && record_ready) begin
                expected.push_back(record);
                accepted++;
            end
            if (rec_valid && rec_ready) begin
                if (expected.size() == 0) begin
                    $display("BENCH FAIL: record %016h with nothing expected", rec_data);
                    errors++;
                end else begin
                    logic [63:0] head;
                    head = expected.pop_front();
                    if (rec_data !== head) begin
                        $display("BENCH FAIL: record %016h, expected %016h", rec_data, head);
                        errors++;
                    end
                end
                sent++;
            end
            held_valid <= rec_valid & ~rec_ready;
            held_data <= rec_data;
        end
    end

    function automatic logic [63:0] make_record(int number);
        return {32'(number) ^ 32'hC3A5_0F96, 32'(number) * 32'h9E37_79B9};
    endfunction

    task automatic wait_drained();
        int limit;
        limit = 0;
        while ((holding || expected.size() != 0) && limit < 5000) begin
            @(negedge clock);
            limit++;
        end
        if (holding || expected.size() != 0) begin
            $display("BENCH FAIL: %0d records not drained", expected.size());
            errors++;
        end
    endtask

    // A lone record into an empty writer appears one cycle later
    task automatic test_bypass();
        rec_ready = 1'b1;
        for (int i = 0; i < 4; i++) begin
            @(negedge clock);
            record_valid = 1'b1;
            record = make_record(1000 + i);
            @(negedge clock);
            record_valid = 1'b0;
            if (!rec_valid || rec_data !== make_record(1000 + i)) begin
                $display("BENCH FAIL: bypass took more than one cycle");
                errors++;
            end
            repeat (3) begin
                @(negedge clock);
            end
        end
        wait_drained();
    endtask

    // With the port stopped, the writer takes 512 records into the buffer and three into its queue
    task automatic test_full();
        int count;
        rec_ready = 1'b0;
        count = 0;
        @(negedge clock);
        record_valid = 1'b1;
        record = make_record(2000);
        while (count < 600 && record_ready) begin
            count++;
            @(negedge clock);
            record = make_record(2000 + count);
        end
        record_valid = 1'b0;
        repeat (5) begin
            @(negedge clock);
        end
        // 512 stored, three queued and one in the output register
        if (count != 516 || record_ready) begin
            $display("BENCH FAIL: full after %0d records, ready %0b", count, record_ready);
            errors++;
        end
        // The freed place reaches the macros through the queue and one read, two cycles
        rec_ready = 1'b1;
        repeat (2) begin
            @(negedge clock);
        end
        if (!record_ready) begin
            $display("BENCH FAIL: not ready after a record left the full buffer");
            errors++;
        end
        wait_drained();
    endtask

    // Random valid and ready, with stretches of each
    task automatic test_random(int cycles);
        int number;
        number = 5000;
        for (int i = 0; i < cycles; i++) begin
            @(negedge clock);
            if (record_valid && record_ready) begin
                number++;
            end
            case ((i / 300) % 4)
                0: rec_ready = ($urandom % 4) != 0;
                1: rec_ready = ($urandom % 4) == 0;
                2: rec_ready = 1'b1;
                default: rec_ready = ($urandom % 2) == 0;
            endcase
            if (!record_valid || record_ready) begin
                record_valid = ($urandom % 3) != 0;
                record = make_record(number);
            end
        end
        @(negedge clock);
        record_valid = 1'b0;
        rec_ready = 1'b1;
        wait_drained();
    endtask

    // Full rate both ways: a record enters and leaves every cycle
    task automatic test_rate();
        int start;
        rec_ready = 1'b0;
        for (int i = 0; i < 40; i++) begin
            @(negedge clock);
            record_valid = 1'b1;
            record = make_record(9000 + i);
        end
        @(negedge clock);
        rec_ready = 1'b1;
        start = sent;
        for (int i = 40; i < 240; i++) begin
            record = make_record(9000 + i);
            @(negedge clock);
        end
        record_valid = 1'b0;
        if (sent - start < 195) begin
            $display("BENCH FAIL: %0d records in 200 cycles from the buffer", sent - start);
            errors++;
        end
        wait_drained();
    endtask

    initial begin
        repeat (4) begin
            @(negedge clock);
        end
        reset_n = 1'b1;
        repeat (2) begin
            @(negedge clock);
        end
        if (holding || rec_valid) begin
            $display("BENCH FAIL: not empty after reset");
            errors++;
        end
        test_bypass();
        test_full();
        test_rate();
        test_random(4000);
        repeat (3) begin
            @(negedge clock);
        end
        if (sent_pulses != sent) begin
            $display("BENCH FAIL: %0d record_sent pulses for %0d records", sent_pulses, sent);
            errors++;
        end
        $display("records accepted %0d, sent %0d", accepted, sent);
        if (errors == 0) begin
            $display("BENCH PASS");
        end else begin
            $display("BENCH FAIL: %0d errors", errors);
        end
        $finish;
    end

    initial begin
        #1ms;
        $display("BENCH FAIL: watchdog");
        $finish;
    end

endmodule
