// Unit testbench of one lane, from the pins to the merge input
`timescale 1ps/1ps

module lane_tb;

    localparam int CORE_PERIOD = 8333;
    localparam int STROBE_PERIOD = 10000;
    localparam int HEAD_DEPTH = 6;
    localparam int LANE = 1;

    typedef struct {
        logic [29:0] key;
        logic [7:0]  mask;
        int          mode;
    } word_t;

    typedef struct {
        bit          valid;
        bit          start;
        logic [7:0]  mask;
        logic [29:0] key;
    } beat_t;

    // Clocks and resets
    logic core_clock = 1'b0;
    logic strobe_clock = 1'b0;
    logic strobe_run = 1'b1;
    logic core_rst_n = 1'b0;
    logic core_reset_n;

    always #(CORE_PERIOD / 2) core_clock = ~core_clock;

    initial begin
        #($urandom_range(STROBE_PERIOD - 1));
        forever begin
            #(STROBE_PERIOD / 2);
            if (strobe_run || strobe_clock) begin
                strobe_clock = ~strobe_clock;
            end
        end
    end

    reset_synchronizer u_core_reset (
        .clock       (core_clock),
        .reset_n_in  (core_rst_n),
        .test_mode   (1'b0),
        .reset_n_out (core_reset_n)
    );

    // Lane pins
    logic [7:0] lane_fail = '0;
    logic       lane_valid = 1'b0;
    logic       lane_start = 1'b0;
    logic       lane_enable = 1'b1;
    logic [159:0] ranges = '0;

    // Bridge port
    logic        table_request = 1'b0;
    logic        table_write = 1'b0;
    logic [5:0]  table_entry = '0;
    logic        table_half = 1'b0;
    logic [31:0] table_write_data = '0;
    logic        table_done;
    logic [31:0] table_read_data;

    // Lane internals
    logic        fifo_valid;
    logic [8:0]  fifo_word;
    logic        fifo_read;
    logic        lane_ready;
    logic        fifo_overflow;
    logic        bank_full;
    logic        bank_write;
    logic [31:0] bank_write_word;
    logic [29:0] last_key;
    logic        extractor_holding;
    logic        fail_stored;
    logic        fail_lost;
    logic        cycle_overflow;
    logic        bank_valid;
    logic [31:0] bank_word;
    logic        bank_ready;
    logic        bank_holding;
    logic        group_valid;
    logic [98:0] group;
    logic [29:0] progress;
    logic        idle;
    logic        expander_credit;
    logic        merge_valid;
    logic [98:0] merge_group;
    logic [29:0] merge_progress;
    logic        merge_idle;
    logic        merge_credit;

    lane_receiver u_receiver (
        .strobe_clock        (strobe_clock),
        .core_clock          (core_clock),
        .core_reset_n        (core_rst_n),
        .core_domain_reset_n (core_reset_n),
        .test_mode           (1'b0),
        .lane_fail           (lane_fail),
        .lane_valid          (lane_valid),
        .lane_start          (lane_start),
        .fifo_valid          (fifo_valid),
        .fifo_word           (fifo_word),
        .fifo_read           (fifo_read),
        .lane_ready          (lane_ready),
        .fifo_overflow       (fifo_overflow)
    );

    fail_extractor u_extractor (
        .clock          (core_clock),
        .reset_n        (core_reset_n),
        .lane_enable    (lane_enable),
        .fifo_valid     (fifo_valid),
        .fifo_word      (fifo_word),
        .fifo_read      (fifo_read),
        .bank_full      (bank_full),
        .bank_write     (bank_write),
        .bank_word      (bank_write_word),
        .last_key       (last_key),
        .holding        (extractor_holding),
        .fail_stored    (fail_stored),
        .fail_lost      (fail_lost),
        .cycle_overflow (cycle_overflow)
    );

    fail_bank u_bank (
        .clock      (core_clock),
        .reset_n    (core_reset_n),
        .write      (bank_write),
        .write_word (bank_write_word),
        .full       (bank_full),
        .out_valid  (bank_valid),
        .out_word   (bank_word),
        .out_ready  (bank_ready),
        .holding    (bank_holding)
    );

    compactor_expander #(
        .LANE    (LANE),
        .CREDITS (HEAD_DEPTH)
    ) u_expander (
        .clock              (core_clock),
        .reset_n            (core_reset_n),
        .lane_enable        (lane_enable),
        .bank_valid         (bank_valid),
        .bank_word          (bank_word),
        .bank_ready         (bank_ready),
        .bank_holding       (bank_holding),
        .extractor_holding  (extractor_holding),
        .extractor_last_key (last_key),
        .ranges             (ranges),
        .table_request      (table_request),
        .table_write        (table_write),
        .table_entry        (table_entry),
        .table_half         (table_half),
        .table_write_data   (table_write_data),
        .table_done         (table_done),
        .table_read_data    (table_read_data),
        .group_valid        (group_valid),
        .group              (group),
        .progress           (progress),
        .idle               (idle),
        .credit_return      (expander_credit)
    );

    lane_pipe u_pipe (
        .clock             (core_clock),
        .reset_n           (core_reset_n),
        .in_group_valid    (group_valid),
        .in_group          (group),
        .in_progress       (progress),
        .in_idle           (idle),
        .in_credit_return  (expander_credit),
        .out_group_valid   (merge_valid),
        .out_group         (merge_group),
        .out_progress      (merge_progress),
        .out_idle          (merge_idle),
        .out_credit_return (merge_credit)
    );

    // Checker state
    int errors = 0;
    longint core_cycles = 0;
    logic [63:0] table_versions [64][$];
    int          table_index [64];
    word_t       expected [$];
    int          head_channel = 0;
    bit          head_started = 0;
    bit          allow_drops = 0;
    bit          skipped = 0;
    int          lost_rule = 0;
    bit          head_lost_known = 0;
    bit          head_lost = 0;
    int          last_pattern_received = -1;
    int          received = 0;
    int          received_words = 0;
    logic [29:0] last_progress = '1;
    bit          check_enable = 1;
    bit          equal_key_allowed = 0;
    int          pop_mode = 1;
    int          head_count = 0;
    longint      arrival_cycle [$];
    longint      arrival_time [$];
    bit          lag_enable = 0;
    logic [29:0] lag_key [$];
    longint      lag_capture [$];
    real         lag_worst = 0.0;
    int          stored_count = 0;
    int          lost_count = 0;
    int          sent_fail_words = 0;
    int          overflow_count = 0;

    // Lane model
    logic [15:0] model_pattern = 16'hFFFF;
    logic [13:0] model_cycle = 14'h3FFF;
    int          model_mode = 0;
    bit          model_enable = 1;
    beat_t       drive_queue [$];

    function automatic void fail(string text);
        errors++;
        $display("BENCH ERROR at %0t: %s", $time, text);
    endfunction

    function automatic bit older(logic [29:0] a, logic [29:0] b);
        logic [29:0] difference;
        difference = a - b;
        return difference[29];
    endfunction

    function automatic int mode_for(logic [15:0] pattern);
        int mode;
        mode = 0;
        for (int index = 0; index < 8; index++) begin
            if (ranges[20*index+19] && ranges[20*index +: 16] <= pattern) begin
                mode = int'(ranges[20*index+16 +: 3]);
            end
        end
        return mode;
    endfunction

    // Slots of one table entry at one cycle, as {valid, chain, cell} x 3
    function automatic logic [62:0] slots_for(logic [63:0] entry, logic [13:0] cycle);
        logic [62:0] slots;
        for (int slot = 0; slot < 3; slot++) begin
            logic [13:0] pad;
            pad = entry[21*slot +: 14];
            slots[21*slot+20] = entry[21*slot+20] && pad <= cycle;
            slots[21*slot+14 +: 6] = entry[21*slot+14 +: 6];
            slots[21*slot +: 14] = cycle - pad;
        end
        return slots;
    endfunction

    function automatic bit any_slot(logic [62:0] slots);
        return slots[20] | slots[41] | slots[62];
    endfunction

    function automatic bit slots_match(logic [62:0] got, logic [62:0] want);
        for (int slot = 0; slot < 3; slot++) begin
            if (got[21*slot+20] != want[21*slot+20]) begin
                return 0;
            end
            if (want[21*slot+20] && got[21*slot +: 20] != want[21*slot +: 20]) begin
                return 0;
            end
        end
        return 1;
    endfunction

    // Next channel of the head word that gives a group, or -1
    function automatic int next_channel(word_t word, int from);
        for (int channel = from; channel < 8; channel++) begin
            int entry;
            entry = word.mode * 8 + channel;
            if (word.mask[channel] && any_slot(slots_for(table_versions[entry][table_index[entry]], word.key[13:0]))) begin
                return channel;
            end
        end
        return -1;
    endfunction

    function automatic void pop_word();
        void'(expected.pop_front());
        head_channel = 0;
        head_started = 0;
        head_lost_known = 0;
    endfunction

    function automatic void check_group(logic [98:0] value);
        logic [29:0] key;
        logic [2:0]  channel;
        logic        lost;
        logic [62:0] slots;
        key = value[98:69];
        channel = value[66:64];
        lost = value[63];
        slots = value[62:0];
        if (value[68:67] != 2'(LANE)) begin
            fail($sformatf("lane field %0d", value[68:67]));
        end
        forever begin
            word_t word;
            int want_channel;
            int entry;
            bit matched;
            if (expected.size() == 0) begin
                fail($sformatf("unexpected group key %h channel %0d", key, channel));
                return;
            end
            word = expected[0];
            want_channel = next_channel(word, head_channel);
            if (want_channel < 0) begin
                pop_word();
                continue;
            end
            matched = 0;
            entry = word.mode * 8 + want_channel;
            if (key == word.key && channel == 3'(want_channel)) begin
                for (int version = table_index[entry]; version < table_versions[entry].size(); version++) begin
                    if (!matched && slots_match(slots, slots_for(table_versions[entry][version], key[13:0]))) begin
                        matched = 1;
                        table_index[entry] = version;
                    end
                end
            end
            if (matched) begin
                if (!head_started) begin
                    received_words++;
                    head_lost_known = 1;
                    // After drops the first stored fail word carries lost, also when a new
                    // pattern's marker took the flag first. With lost_rule 2 words are skipped
                    // by a disabled lane, which loses nothing.
                    if (!skipped || lost_rule == 2) begin
                        head_lost = 0;
                    end else if (int'(key[29:14]) == last_pattern_received) begin
                        head_lost = 1;
                    end else if (lost_rule == 1) begin
                        head_lost = 1;
                    end else begin
                        head_lost = lost;
                    end
                    skipped = 0;
                    last_pattern_received = int'(key[29:14]);
                end
                if (lost != head_lost) begin
                    fail($sformatf("lost %0d on key %h channel %0d", lost, key, channel));
                end
                head_started = 1;
                head_channel = want_channel + 1;
                received++;
                return;
            end
            if (allow_drops && !head_started) begin
                pop_word();
                skipped = 1;
                continue;
            end
            fail($sformatf("group key %h channel %0d slots %h, expected key %h channel %0d slots %h",
                           key, channel, slots, word.key, want_channel,
                           slots_for(table_versions[entry][table_index[entry]], word.key[13:0])));
            return;
        end
    endfunction

    // Words left after the last group must give no group
    function automatic void check_drained();
        while (expected.size() != 0) begin
            if (next_channel(expected[0], head_channel) >= 0) begin
                fail($sformatf("missing group of key %h", expected[0].key));
                pop_word();
            end else begin
                pop_word();
            end
        end
    endfunction

    // Merge model: head buffer, pop, credit register
    always @(posedge core_clock or negedge core_reset_n) begin
        if (!core_reset_n) begin
            head_count = 0;
            merge_credit <= 1'b0;
            last_progress = '1;
        end else begin
            bit pop;
            core_cycles++;
            pop = head_count > 0 && (pop_mode == 1 || (pop_mode == 2 && $urandom_range(1) == 1));
            merge_credit <= pop;
            if (pop) begin
                head_count--;
            end
            if (older(merge_progress, last_progress)) begin
                fail($sformatf("progress moved back from %h to %h", last_progress, merge_progress));
            end
            if (merge_valid) begin
                if (head_count == HEAD_DEPTH) begin
                    fail("group beyond the credits");
                end
                head_count++;
                arrival_cycle.push_back(core_cycles);
                arrival_time.push_back($time);
                // Past a saturated cycle counter a group can repeat the progress key
                if (equal_key_allowed && merge_group[98:69] == last_progress) begin
                    $display("group at the saturated key %h", merge_group[98:69]);
                end else if (!older(last_progress, merge_group[98:69]) || !older(merge_progress, merge_group[98:69])) begin
                    fail($sformatf("group key %h not newer than progress %h / %h",
                                   merge_group[98:69], last_progress, merge_progress));
                end
                if (check_enable) begin
                    check_group(merge_group);
                end
            end
            last_progress = merge_progress;
            while (lag_key.size() != 0 && !older(merge_progress, lag_key[0])) begin
                real lag;
                lag = real'($time - lag_capture[0]) / real'(CORE_PERIOD);
                lag_worst = (lag > lag_worst) ? lag : lag_worst;
                void'(lag_key.pop_front());
                void'(lag_capture.pop_front());
            end
        end
    end

    // Extractor counters
    always @(posedge core_clock) begin
        if (core_reset_n) begin
            stored_count += int'(fail_stored);
            lost_count += int'(fail_lost);
            overflow_count += int'(cycle_overflow);
        end
    end

    // Lane driver, on the falling strobe edge
    always @(negedge strobe_clock) begin
        if (drive_queue.size() != 0) begin
            beat_t beat;
            beat = drive_queue.pop_front();
            lane_valid <= beat.valid;
            lane_start <= beat.start;
            lane_fail <= beat.mask;
            if (lag_enable && beat.valid) begin
                lag_key.push_back(beat.key);
                lag_capture.push_back($time + STROBE_PERIOD / 2);
            end
        end else begin
            lane_valid <= 1'b0;
            lane_start <= 1'b0;
            lane_fail <= '0;
        end
    end

    // Queue one shift cycle and add it to the model
    task automatic send(bit start, logic [7:0] mask);
        beat_t beat;
        beat.valid = 1;
        beat.start = start;
        beat.mask = mask;
        if (start) begin
            model_pattern = model_pattern + 16'd1;
            model_cycle = '0;
            model_mode = mode_for(model_pattern);
        end else if (model_cycle != 14'h3FFF) begin
            model_cycle = model_cycle + 14'd1;
        end
        beat.key = {model_pattern, model_cycle};
        if (model_enable && mask != 8'd0) begin
            word_t word;
            word.key = {model_pattern, model_cycle};
            word.mask = mask;
            word.mode = model_mode;
            expected.push_back(word);
            sent_fail_words++;
        end
        drive_queue.push_back(beat);
    endtask

    task automatic send_gap(int count);
        beat_t beat;
        beat.valid = 0;
        beat.start = 0;
        beat.mask = '0;
        beat.key = '0;
        repeat (count) begin
            drive_queue.push_back(beat);
        end
    endtask

    function automatic logic [7:0] random_mask();
        int choice;
        choice = $urandom_range(99);
        if (choice < 45) begin
            return 8'(1 << $urandom_range(7));
        end else if (choice < 80) begin
            return 8'((1 << $urandom_range(7)) | (1 << $urandom_range(7)));
        end else if (choice < 95) begin
            return 8'($urandom_range(255, 1));
        end
        return 8'hFF;
    endfunction

    // Wait until every word sent has left the receiver and the extractor
    task automatic wait_lane_quiet();
        wait (drive_queue.size() == 0);
        repeat (6) @(posedge strobe_clock);
        repeat (4) @(posedge core_clock);
        while (fifo_valid || extractor_holding) begin
            @(posedge core_clock);
        end
    endtask

    // Wait until every group has reached the merge input
    task automatic wait_drained(int limit);
        int count;
        wait_lane_quiet();
        count = 0;
        while ((extractor_holding || bank_holding || u_expander.expander_holding || group_valid || merge_valid)
               && count < limit) begin
            @(posedge core_clock);
            count++;
        end
        repeat (4) @(posedge core_clock);
        if (count >= limit) begin
            fail("lane did not drain");
        end
    endtask

    // Bridge accesses, one core cycle each
    task automatic table_access(bit write, int entry, bit half, logic [31:0] data);
        logic [63:0] current;
        @(posedge core_clock);
        #100;
        table_request = 1'b1;
        table_write = write;
        table_entry = 6'(entry);
        table_half = half;
        table_write_data = data;
        @(posedge core_clock);
        #100;
        table_request = 1'b0;
        current = table_versions[entry][table_versions[entry].size() - 1];
        if (write) begin
            if (!table_done) begin
                fail("table write not done");
            end
            if (half) begin
                current[63:32] = data;
            end else begin
                current[31:0] = data;
            end
            table_versions[entry].push_back(current);
        end else begin
            if (table_done) begin
                fail("table read done early");
            end
            @(posedge core_clock);
            #100;
            if (!table_done) begin
                fail("table read not done");
            end
            if (table_read_data != (half ? current[63:32] : current[31:0])) begin
                fail($sformatf("table read entry %0d half %0d gave %h", entry, half, table_read_data));
            end
        end
        @(posedge core_clock);
        #100;
        if (table_done) begin
            fail("table done held");
        end
    endtask

    task automatic table_load(int entry, logic [63:0] value);
        table_access(1, entry, 0, value[31:0]);
        table_access(1, entry, 1, value[63:32]);
        table_versions[entry] = {value};
        table_index[entry] = 0;
    endtask

    function automatic logic [20:0] random_slot(int max_pad);
        logic [20:0] slot;
        slot[20] = ($urandom_range(9) < 7);
        slot[19:14] = 6'($urandom_range(63));
        slot[13:0] = 14'($urandom_range(max_pad));
        return slot;
    endfunction

    function automatic logic [63:0] full_entry();
        logic [63:0] value;
        value[63] = 1'b0;
        for (int slot = 0; slot < 3; slot++) begin
            value[21*slot +: 21] = {1'b1, 6'($urandom_range(63)), 14'd0};
        end
        return value;
    endfunction

    // Background bridge traffic during expansion
    bit bridge_busy = 0;
    int changing_entry = -1;

    task automatic bridge_traffic(int accesses);
        bridge_busy = 1;
        repeat (accesses) begin
            int choice;
            int entry;
            repeat ($urandom_range(12)) @(posedge core_clock);
            choice = $urandom_range(9);
            if (choice < 4) begin
                table_access(0, $urandom_range(63), 1'($urandom_range(1)), '0);
            end else if (choice < 7) begin
                // Mode 7 is not used until later
                entry = 56 + $urandom_range(7);
                table_access(1, entry, 1'($urandom_range(1)), $urandom);
                table_index[entry] = table_versions[entry].size() - 1;
            end else if (choice < 9) begin
                // New chains in an entry in use, pad offsets kept at 0
                logic [63:0] value;
                value = full_entry();
                table_access(1, changing_entry, 0, value[31:0]);
                table_access(1, changing_entry, 1, value[63:32]);
            end else begin
                entry = $urandom_range(63);
                table_access(1, entry, 0, table_versions[entry][table_versions[entry].size() - 1][31:0]);
            end
        end
        bridge_busy = 0;
    endtask

    function automatic void set_range(int index, bit enable, int mode, int first);
        ranges[20*index +: 20] = {enable, 3'(mode), 16'(first)};
    endfunction

    // Random patterns
    task automatic random_patterns(int patterns, int max_length, int fail_percent, int gap_percent);
        repeat (patterns) begin
            int length;
            length = $urandom_range(max_length, 2);
            for (int index = 0; index < length; index++) begin
                logic [7:0] mask;
                mask = ($urandom_range(99) < fail_percent) ? random_mask() : 8'd0;
                if ($urandom_range(99) < gap_percent) begin
                    send_gap($urandom_range(3, 1));
                end
                send(index == 0, mask);
            end
            if ($urandom_range(9) == 0) begin
                // Strobe stops between patterns, after four idle cycles
                send_gap(4);
                wait (drive_queue.size() == 0);
                repeat (2) @(posedge strobe_clock);
                strobe_run = 1'b0;
                repeat ($urandom_range(40, 5)) @(posedge core_clock);
                strobe_run = 1'b1;
            end
        end
    endtask

    function automatic void check_progress_final(string phase);
        if (merge_progress != {model_pattern, model_cycle}) begin
            fail($sformatf("%s: progress %h, last key %h", phase, merge_progress, {model_pattern, model_cycle}));
        end
        if (progress != last_key) begin
            fail($sformatf("%s: expander progress %h, extractor key %h", phase, progress, last_key));
        end
    endfunction

    // Throughput of a backlog drained at one pop a cycle
    task automatic measure_backlog(string name, int words, logic [7:0] mask, bit exact);
        int groups;
        int first;
        longint span;
        pop_mode = 0;
        groups = 0;
        first = arrival_cycle.size();
        for (int index = 0; index < words; index++) begin
            send(0, mask);
            groups += $countones(mask);
        end
        wait_lane_quiet();
        repeat (40) @(posedge core_clock);
        pop_mode = 1;
        wait_drained(4000);
        span = arrival_cycle[arrival_cycle.size() - 1] - arrival_cycle[first + HEAD_DEPTH];
        $display("FIGURE backlog_%s_groups_per_cycle %0.3f", name,
                 real'(arrival_cycle.size() - first - HEAD_DEPTH - 1) / real'(span));
        if (arrival_cycle.size() - first != groups) begin
            fail($sformatf("backlog %s: %0d groups, expected %0d", name, arrival_cycle.size() - first, groups));
        end
        // One bubble is allowed where the stalled skid restarts
        if (exact && span > longint'(arrival_cycle.size() - first - HEAD_DEPTH)) begin
            fail($sformatf("backlog %s drained in %0d cycles", name, span));
        end
    endtask

    // Latency of a lone failing word, capture edge to the merge input register
    task automatic measure_latency(logic [7:0] mask, output real cycles);
        int first;
        longint start_time;
        send(0, mask);
        wait (drive_queue.size() == 0);
        @(posedge strobe_clock);
        start_time = $time;
        first = arrival_cycle.size();
        while (arrival_cycle.size() < first + $countones(mask)) begin
            @(posedge core_clock);
        end
        cycles = real'(arrival_time[arrival_time.size() - 1] - start_time) / real'(CORE_PERIOD);
        repeat (20) @(posedge core_clock);
    endtask

    initial begin
        real latency;
        real worst_latency;
        int newest_pattern;
        int lost_before;
        int stored_before;
        int fails_before;
        int before_overflows;

        for (int entry = 0; entry < 64; entry++) begin
            table_versions[entry] = {64'd0};
            table_index[entry] = 0;
        end

        repeat (5) @(posedge core_clock);
        core_rst_n = 1'b1;
        repeat (5) @(posedge strobe_clock);
        if (!lane_ready) begin
            fail("lane not ready after reset");
        end
        if (progress != '1 || idle) begin
            fail("progress or idle after reset");
        end

        // Tables: modes 0 to 5 random, 6 full, 7 loaded later
        for (int entry = 0; entry < 48; entry++) begin
            table_load(entry, {1'b0, random_slot(30), random_slot(30), random_slot(30)});
        end
        for (int entry = 48; entry < 56; entry++) begin
            table_load(entry, full_entry());
        end
        changing_entry = 6 * 8 + 2;

        set_range(0, 1, 1, 0);
        set_range(1, 1, 2, 5);
        set_range(2, 1, 3, 12);
        set_range(3, 1, 0, 20);
        set_range(4, 0, 7, 2);
        set_range(5, 1, 4, 30);
        set_range(6, 1, 6, 58);

        // Random traffic with random pops and bridge accesses
        $display("phase random");
        pop_mode = 2;
        fork
            random_patterns(58, 40, 30, 15);
            bridge_traffic(150);
        join
        wait_drained(4000);
        check_drained();
        check_progress_final("random");
        $display("random: %0d groups of %0d words", received, received_words);

        // Latency and backlog, mode 6 from pattern 58 on
        $display("phase latency");
        pop_mode = 1;
        send(1, 8'd0);
        send(0, 8'd0);
        wait_drained(200);
        worst_latency = 0.0;
        for (int index = 0; index < 8; index++) begin
            repeat ($urandom_range(7)) @(posedge core_clock);
            measure_latency(8'h10, latency);
            worst_latency = (latency > worst_latency) ? latency : worst_latency;
        end
        $display("FIGURE lane_latency_cycles %0.2f", worst_latency);
        measure_latency(8'h13, latency);
        $display("FIGURE lane_latency_three_channels_cycles %0.2f", latency);

        // Progress of a lane that shifts without fails, capture edge to the merge input
        lag_enable = 1;
        for (int index = 0; index < 200; index++) begin
            send(index == 100, 8'd0);
        end
        wait_drained(400);
        lag_enable = 0;
        $display("FIGURE lane_progress_lag_cycles %0.2f", lag_worst);
        // Capture to the FIFO read takes up to about 5.2 cycles, then progress needs 3 more edges
        // and a pattern start 2 more, so a lag past 10.5 cycles means a shift cycle was held back
        if (lag_worst > 10.5) begin
            fail($sformatf("progress lags %0.2f cycles behind the lane", lag_worst));
        end
        if (lag_key.size() != 0) begin
            fail("progress did not reach the last key");
        end
        wait_drained(200);
        check_drained();

        $display("phase backlog");
        measure_backlog("one_channel", 300, 8'h04, 1);
        measure_backlog("eight_channels", 40, 8'hFF, 1);
        fork
            measure_backlog("with_bridge", 200, 8'h24, 0);
            begin
                wait (pop_mode == 1);
                bridge_traffic(30);
            end
        join
        wait (!bridge_busy);
        check_drained();
        check_progress_final("backlog");

        // Bank overflow: fill with the output stalled, then start new patterns
        $display("phase overflow");
        allow_drops = 1;
        lost_rule = 1;
        lost_before = lost_count;
        stored_before = stored_count;
        fails_before = sent_fail_words;
        pop_mode = 0;
        send(1, 8'h01);
        for (int index = 0; index < 600; index++) begin
            send(0, 8'(1 << (index % 8)));
        end
        wait_lane_quiet();
        if (!bank_full) begin
            fail("bank not full");
        end
        send(1, 8'h02);
        for (int index = 0; index < 30; index++) begin
            send(0, 8'h03);
        end
        send(1, 8'h00);
        send(0, 8'h04);
        newest_pattern = int'(model_pattern);
        wait_lane_quiet();
        pop_mode = 1;
        repeat (80) @(posedge core_clock);
        for (int index = 0; index < 40; index++) begin
            send(0, 8'h08);
            send_gap(8);
        end
        wait_drained(8000);
        if (last_pattern_received != newest_pattern) begin
            fail($sformatf("last group of pattern %0d, expected %0d", last_pattern_received, newest_pattern));
        end
        if (lost_count == lost_before) begin
            fail("no fail word lost");
        end
        if (stored_count - stored_before + lost_count - lost_before != sent_fail_words - fails_before) begin
            fail($sformatf("stored %0d and lost %0d of %0d fail words", stored_count - stored_before,
                           lost_count - lost_before, sent_fail_words - fails_before));
        end

        // Second overflow inside one pattern: the next stored fail word carries lost
        pop_mode = 0;
        for (int index = 0; index < 560; index++) begin
            send(0, 8'h80);
        end
        wait_lane_quiet();
        pop_mode = 1;
        repeat (60) @(posedge core_clock);
        for (int index = 0; index < 10; index++) begin
            send(0, 8'h01);
        end
        wait_drained(8000);
        check_drained();
        check_progress_final("overflow");
        allow_drops = 0;
        lost_rule = 0;
        $display("overflow: %0d fail words lost", lost_count - lost_before);

        // Lane disable mid-pattern with words stored
        $display("phase disable");
        pop_mode = 0;
        send(1, 8'h11);
        for (int index = 0; index < 20; index++) begin
            send(0, (index % 3 == 0) ? 8'h05 : 8'h00);
        end
        wait_lane_quiet();
        @(posedge core_clock);
        #100;
        lane_enable = 1'b0;
        model_enable = 0;
        for (int index = 0; index < 30; index++) begin
            send(0, 8'hFF);
        end
        send(1, 8'h01);
        send(0, 8'h01);
        wait_lane_quiet();
        if (idle) begin
            fail("idle with words stored");
        end
        pop_mode = 1;
        wait_drained(2000);
        if (!idle || !merge_idle) begin
            fail("not idle after the stored words left");
        end
        check_progress_final("disabled");
        @(posedge core_clock);
        #100;
        lane_enable = 1'b1;
        model_enable = 1;
        for (int index = 0; index < 12; index++) begin
            send(0, 8'h21);
        end
        wait_drained(2000);
        if (idle) begin
            fail("idle after enable");
        end
        check_drained();
        check_progress_final("enabled");

        // New range for the next pattern, mode 7 loaded while the lane runs
        $display("phase range");
        for (int entry = 56; entry < 64; entry++) begin
            table_load(entry, {1'b0, random_slot(10), random_slot(10), random_slot(10)});
        end
        set_range(7, 1, 7, int'(model_pattern) + 2);
        pop_mode = 2;
        random_patterns(6, 30, 40, 10);
        wait_drained(4000);
        check_drained();
        check_progress_final("range");

        // Lane enable toggled while words flow
        $display("phase toggle");
        allow_drops = 1;
        lost_rule = 2;
        pop_mode = 2;
        fork
            random_patterns(20, 40, 40, 5);
            begin
                repeat (30) begin
                    repeat ($urandom_range(120, 10)) @(posedge core_clock);
                    #100;
                    lane_enable = ~lane_enable;
                end
                #100;
                lane_enable = 1'b1;
            end
        join
        for (int index = 0; index < 10; index++) begin
            send(0, random_mask());
        end
        wait_drained(4000);
        check_drained();
        check_progress_final("toggle");
        allow_drops = 0;
        lost_rule = 0;

        // Cycle counter saturation, with fails at the last counted cycle and past it
        $display("phase saturation");
        before_overflows = overflow_count;
        equal_key_allowed = 1;
        send(1, 8'h00);
        for (int index = 1; index < 16390; index++) begin
            if (index == 16386) begin
                send_gap(20);
            end
            send(0, (index == 16383 || index == 200 || index == 16386) ? 8'h01 : 8'h00);
        end
        wait_drained(4000);
        equal_key_allowed = 0;
        if (overflow_count - before_overflows != 6 || model_cycle != 14'h3FFF) begin
            fail($sformatf("%0d cycle overflows", overflow_count - before_overflows));
        end
        check_drained();
        check_progress_final("saturation");
        send(1, 8'h02);
        send(0, 8'h02);
        wait_drained(400);
        check_drained();

        // FIFO overflow: one-cycle patterns with fails need two core cycles each
        $display("phase fifo overflow");
        check_enable = 0;
        for (int index = 0; index < 60; index++) begin
            send(1, 8'h01);
        end
        wait_drained(4000);
        if (!fifo_overflow) begin
            fail("no FIFO overflow");
        end

        // Core reset in mid-traffic
        $display("phase reset");
        for (int index = 0; index < 100; index++) begin
            send(index % 20 == 0, random_mask());
        end
        repeat (40) @(posedge strobe_clock);
        core_rst_n = 1'b0;
        drive_queue.delete();
        expected.delete();
        head_channel = 0;
        head_started = 0;
        repeat (3) @(posedge core_clock);
        if (lane_ready) begin
            fail("lane ready in reset");
        end
        core_rst_n = 1'b1;
        model_pattern = 16'hFFFF;
        model_cycle = 14'h3FFF;
        model_mode = 0;
        if (fifo_valid || bank_holding || progress != '1) begin
            fail("state left after reset");
        end
        repeat (6) @(posedge strobe_clock);
        if (!lane_ready || fifo_overflow) begin
            fail("lane ready or FIFO overflow wrong after reset");
        end
        check_enable = 1;
        pop_mode = 2;
        random_patterns(8, 30, 30, 10);
        wait_drained(4000);
        check_drained();
        check_progress_final("reset");

        $display("%0d groups of %0d words checked, %0d core cycles", received, received_words, core_cycles);
        if (errors == 0) begin
            $display("BENCH PASS");
        end else begin
            $display("BENCH FAIL (%0d errors)", errors);
        end
        $finish;
    end

    initial begin
        #400ms;
        $display("BENCH FAIL (watchdog)");
        $finish;
    end

endmodule
