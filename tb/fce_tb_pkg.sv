// Expected FCE records, computed from the lane words that the testbench drives
package fce_tb_pkg;

    localparam int LANES = 4;
    localparam int WINDOW_ENTRIES = 12;
    localparam int HITS_MAX = 127;


    localparam int STIM_WORD  = 0;
    localparam int STIM_PAUSE = 1;
    localparam int STIM_EVENT = 2;
    localparam int STIM_HOLD  = 3;
    localparam int STIM_SYNC  = 4;

    localparam logic [11:0] ADDR_ID      = 12'h000;
    localparam logic [11:0] ADDR_CTRL    = 12'h004;
    localparam logic [11:0] ADDR_STATUS  = 12'h008;
    localparam logic [11:0] ADDR_ERROR   = 12'h00C;
    localparam logic [11:0] ADDR_LOST    = 12'h010;
    localparam logic [11:0] ADDR_FAILS   = 12'h020;
    localparam logic [11:0] ADDR_RECORDS = 12'h030;
    localparam logic [11:0] ADDR_SPLITS  = 12'h034;
    localparam logic [11:0] ADDR_RANGE   = 12'h040;
    localparam logic [11:0] ADDR_TABLE   = 12'h800;

    localparam logic [31:0] ID_VALUE = 32'h4643_4501;
    localparam logic [31:0] RANGE_MASK = 32'h8007_FFFF;

    typedef struct packed {
        logic [2:0]  kind;
        logic        valid;
        logic        start;
        logic [7:0]  fail;
        logic [31:0] pause_ps;
    } stim_t;

    // Mask of the lowest count channels
    function automatic logic [7:0] low_channels(input int count);
        if (count <= 0)
            return 8'd0;
        if (count >= 8)
            return 8'hFF;
        return 8'((1 << count) - 1);
    endfunction

    // Lane n's part of total candidates spread evenly over the four lanes
    function automatic int lane_share(input int total, input int n);
        return total / LANES + (n < total % LANES ? 1 : 0);
    endfunction

    function automatic logic [11:0] table_address(input int lane, input int entry, input bit high);
        return ADDR_TABLE | 12'(lane << 9) | 12'(entry << 3) | 12'(high << 2);
    endfunction

    // Lane word queues and the bench's own random numbers
    class fce_stimulus;

        stim_t       queue [LANES][$];
        int unsigned random_state;

        function new(input int unsigned seed_value);
            random_state = seed_value == 0 ? 32'd1 : seed_value;
        endfunction

        function int unsigned random_word();
            random_state ^= random_state << 13;
            random_state ^= random_state >> 17;
            random_state ^= random_state << 5;
            return random_state;
        endfunction

        function int random_below(input int limit);
            if (limit <= 1)
                return 0;
            return int'(random_word() % limit);
        endfunction

        function bit random_percent(input int percent);
            return random_below(100) < percent;
        endfunction

        function void push_word(input int n, input bit start, input logic [7:0] fail_bits);
            stim_t entry;
            entry = '0;
            entry.kind = 3'(STIM_WORD);
            entry.valid = 1'b1;
            entry.start = start;
            entry.fail = fail_bits;
            queue[n].push_back(entry);
        endfunction

        function void push_idle(input int n, input int count);
            stim_t entry;
            entry = '0;
            entry.kind = 3'(STIM_WORD);
            for (int index = 0; index < count; index++)
                queue[n].push_back(entry);
        endfunction

        function void push_pause(input int n, input longint pause_ps);
            stim_t entry;
            entry = '0;
            entry.kind = 3'(STIM_PAUSE);
            entry.pause_ps = pause_ps[31:0];
            queue[n].push_back(entry);
        endfunction

        // Lanes that wait for the bench's lane_sync event leave it with their strobes in step
        function void push_sync(input int n);
            stim_t entry;
            entry = '0;
            entry.kind = 3'(STIM_SYNC);
            queue[n].push_back(entry);
        endfunction

        function void push_event(input int n);
            stim_t entry;
            entry = '0;
            entry.kind = 3'(STIM_EVENT);
            queue[n].push_back(entry);
        endfunction

        function void push_hold(input int n);
            stim_t entry;
            entry = '0;
            entry.kind = 3'(STIM_HOLD);
            queue[n].push_back(entry);
        endfunction

        // Clean pattern on one lane: the start word and length - 1 words
        function void push_clean_pattern(input int n, input int length);
            push_word(n, 1'b1, 8'd0);
            for (int cycle = 1; cycle < length; cycle++)
                push_word(n, 1'b0, 8'd0);
        endfunction

        // Random traffic on every lane, with equal pattern lengths so that every lane ends on the same key
        function void random_patterns(input int patterns, input int min_length, input int max_length, input int fail_percent,
                                      input int max_channels, input int gap_percent, input int stop_percent);
            int length;
            int stored [LANES];
            logic [7:0] mask;
            for (int n = 0; n < LANES; n++)
                stored[n] = 0;
            for (int pattern = 0; pattern < patterns; pattern++) begin
                length = min_length + random_below(max_length - min_length + 1);
                for (int n = 0; n < LANES; n++) begin
                    if (random_percent(stop_percent)) begin
                        push_idle(n, 4);
                        push_pause(n, 1000 + random_below(400_000));
                    end
                    for (int cycle = 0; cycle < length; cycle++) begin
                        mask = 8'd0;
                        if (stored[n] < 400 && random_percent(fail_percent)) begin
                            for (int channel = 0; channel < 1 + random_below(max_channels); channel++)
                                mask[random_below(8)] = 1'b1;
                        end
                        if (mask != 8'd0 || cycle == 0)
                            stored[n]++;
                        push_word(n, cycle == 0, mask);
                        if (random_percent(gap_percent))
                            push_idle(n, 1 + random_below(3));
                    end
                end
            end
        endfunction

        function bit empty(input int n);
            return queue[n].size() == 0;
        endfunction

    endclass

    typedef struct packed {
        logic [29:0]      key;
        logic [1:0]       lane;
        logic [2:0]       channel;
        logic             lost;
        logic [2:0]       slot_valid;
        logic [2:0][5:0]  chain;
        logic [2:0][13:0] cell_number;
        logic [31:0]      word;
        logic [63:0]      capture_ps;
    } group_t;

    typedef struct packed {
        logic             start;
        logic [7:0]       fail;
        logic             enabled;
        logic             uncertain;
        logic [7:0][31:0] ranges;
        logic [63:0]      capture_ps;
    } lane_word_t;

    typedef struct packed {
        logic [15:0] pattern;
        logic [13:0] cycle;
        logic [2:0]  mode;
        logic        enabled;
        logic        marker_due;
        logic        lost_due;
        logic        cycle_overflow;
        logic        started;
    } lane_state_t;

    function automatic bit key_older(input logic [29:0] a, input logic [29:0] b);
        logic [29:0] difference;
        difference = a - b;
        return difference[29];
    endfunction

    function automatic logic [2:0] mode_for(input logic [15:0] pattern, input logic [7:0][31:0] ranges);
        logic [2:0] mode;
        mode = 3'd0;
        for (int index = 0; index < 8; index++) begin
            if (ranges[index][31] && ranges[index][15:0] <= pattern)
                mode = ranges[index][18:16];
        end
        return mode;
    endfunction

    function automatic logic [20:0] table_slot(input logic [5:0] chain, input logic [13:0] pad);
        return {1'b1, chain, pad};
    endfunction

    function automatic logic [63:0] table_entry(input logic [20:0] slot0, input logic [20:0] slot1, input logic [20:0] slot2);
        return {1'b0, slot2, slot1, slot0};
    endfunction

    function automatic logic [63:0] make_record(input logic [29:0] key, input logic [5:0] chain, input logic [13:0] cell_number,
                                                input int hits, input logic [3:0] lanes, input bit split, input bit lost);
        logic [6:0] hit_field;
        hit_field = hits[6:0];
        return {key[29:14], key[13:0], chain, cell_number, hit_field, lanes, split, lost, 1'b0};
    endfunction

    function automatic string record_text(input logic [63:0] record);
        return $sformatf("(%0d,%0d) chain %0d cell %0d hits %0d lanes %b split %0d lost %0d res %0d",
                         record[63:48], record[47:34], record[33:28], record[27:14], record[13:7], record[6:3],
                         record[2], record[1], record[0]);
    endfunction

    function automatic logic [29:0] record_key(input logic [63:0] record);
        return record[63:34];
    endfunction

    class fce_scoreboard;

        logic [63:0] tables [LANES][64];
        bit [1:0]    table_known [LANES][64];
        logic [31:0] ranges [8];
        bit          enabled [LANES];
        bit          keep_uncertain [LANES];
        bit          dropped [longint];

        lane_word_t  log [LANES][$];
        lane_state_t start_state [LANES];
        lane_state_t end_state [LANES];

        group_t      lane_groups [LANES][$];
        group_t      merged [$];
        logic [63:0] expected [$];
        int          expected_splits;
        int          stored_fails [LANES];
        int          dropped_fails [LANES];
        int          unknown_reads;

        int          total_fails [LANES];
        int          total_lost [LANES];
        int          total_records;
        int          total_splits;
        bit          cycle_overflow [LANES];


        logic [63:0] received [$];
        longint      received_seen_ps [$];
        longint      received_cycle [$];
        int          errors;
        real         last_rate;
        real         last_spacing;
        real         latency_worst;
        real         latency_worst_last;

        function void fail(input string message);
            errors++;
            if (errors <= 40)
                $display("BENCH FAIL %s (at %0.3f ns)", message, $realtime);
        endfunction

        function void clear_received();
            received.delete();
            received_seen_ps.delete();
            received_cycle.delete();
        endfunction

        // Received records against the expected ones; a prefix is enough where a reset cut the stream
        function void compare_records(input string name, input bit prefix_only);
            int count;
            int shown;
            count = received.size() < expected.size() ? received.size() : expected.size();
            shown = 0;
            for (int index = 0; index < count; index++) begin
                if (received[index] !== expected[index]) begin
                    if (shown < 4)
                        fail($sformatf("%s: record %0d is %s, expected %s", name, index, record_text(received[index]),
                                       record_text(expected[index])));
                    shown++;
                end
            end
            if (shown > 4)
                fail($sformatf("%s: %0d records differ in all", name, shown));
            if (!prefix_only && received.size() < expected.size())
                fail($sformatf("%s: %0d records received, %0d expected; first missing %s", name, received.size(),
                               expected.size(), record_text(expected[received.size()])));
            if (received.size() > expected.size())
                fail($sformatf("%s: %0d records received, %0d expected; first extra %s", name, received.size(),
                               expected.size(), record_text(received[expected.size()])));
        endfunction

        // While a lane holds the merge, exactly the records up to its last key are out
        function void check_held(input string name, input logic [29:0] limit);
            int count;
            compute();
            count = 0;
            foreach (expected[index])
                if (!key_older(limit, record_key(expected[index])))
                    count++;
            if (received.size() != count)
                fail($sformatf("%s: %0d records out while held, %0d expected up to (%0d,%0d)", name, received.size(), count,
                               limit[29:14], limit[13:0]));
            for (int index = 0; index < received.size() && index < count; index++)
                if (received[index] !== expected[index])
                    fail($sformatf("%s: record %0d is %s, expected %s", name, index, record_text(received[index]),
                                   record_text(expected[index])));
        endfunction

        // Rate at the port over the records of a saturated stretch
        function real phase_rate();
            int first;
            int last;
            first = 64;
            last = received_cycle.size() - 65;
            if (last <= first)
                return 0.0;
            return real'(last - first) / real'(received_cycle[last] - received_cycle[first]);
        endfunction

        // Mean core cycles between the first records of successive keys, leaving out four keys at
        // either end of the phase, where the lanes fill and drain
        function real key_spacing();
            longint first_cycle [$];
            int count;
            for (int index = 0; index < received.size(); index++)
                if (index == 0 || record_key(received[index]) != record_key(received[index - 1]))
                    first_cycle.push_back(received_cycle[index]);
            count = first_cycle.size() - 9;
            if (count <= 0)
                return 0.0;
            return real'(first_cycle[4 + count] - first_cycle[4]) / real'(count);
        endfunction

        // Capture edge to rec_valid for the first record of each key, and for its last record
        function void measure_latency(input string name, input longint period_ps);
            logic [29:0] key;
            longint capture;
            real cycles;
            for (int index = 0; index < received.size(); index++) begin
                key = record_key(received[index]);
                capture = capture_of(key);
                if (capture < 0)
                    continue;
                cycles = real'(received_seen_ps[index] - period_ps - capture) / real'(period_ps);
                if (index == 0 || record_key(received[index - 1]) != key) begin
                    if (cycles > latency_worst) begin
                        latency_worst = cycles;
                        $display("latency %s: %0.2f cycles to %s", name, cycles, record_text(received[index]));
                    end
                end
                if (index + 1 == received.size() || record_key(received[index + 1]) != key)
                    if (cycles > latency_worst_last)
                        latency_worst_last = cycles;
            end
        endfunction

        // Shadow copies of what an accepted write changed
        function void note_write(input logic [11:0] address, input logic [31:0] data);
            if (address == ADDR_CTRL) begin
                for (int n = 0; n < LANES; n++)
                    enabled[n] = data[n];
                if (data[8])
                    clear_counters();
            end else if (address >= ADDR_RANGE && address < ADDR_RANGE + 12'h020) begin
                ranges[(address - ADDR_RANGE) >> 2] = data & RANGE_MASK;
            end else if (address >= ADDR_TABLE) begin
                set_table_half(address[10:9], address[8:3], address[2], data);
            end
        endfunction

        function logic [3:0] enable_mask();
            return {enabled[3], enabled[2], enabled[1], enabled[0]};
        endfunction

        function new();
            errors = 0;
            latency_worst = 0.0;
            latency_worst_last = 0.0;
            last_rate = 0.0;
            last_spacing = 0.0;
            for (int lane = 0; lane < LANES; lane++) begin
                for (int entry = 0; entry < 64; entry++) begin
                    tables[lane][entry] = 64'd0;
                    table_known[lane][entry] = 2'b00;
                end
            end
            for (int index = 0; index < 8; index++)
                ranges[index] = 32'd0;
            core_reset();
        endfunction

        // Core reset: lane counters, enables, ranges and counters return to their reset values
        function void core_reset();
            for (int lane = 0; lane < LANES; lane++) begin
                start_state[lane] = '{pattern: 16'hFFFF, cycle: 14'h3FFF, mode: 3'd0, enabled: 1'b1,
                                      marker_due: 1'b0, lost_due: 1'b0, cycle_overflow: 1'b0, started: 1'b0};
                end_state[lane] = start_state[lane];
                enabled[lane] = 1'b1;
                keep_uncertain[lane] = 1'b0;
                log[lane].delete();
                lane_groups[lane].delete();
            end
            for (int index = 0; index < 8; index++)
                ranges[index] = 32'd0;
            dropped.delete();
            clear_counters();
        endfunction

        function void clear_counters();
            for (int lane = 0; lane < LANES; lane++) begin
                total_fails[lane] = 0;
                total_lost[lane] = 0;
                cycle_overflow[lane] = 1'b0;
            end
            total_records = 0;
            total_splits = 0;
        endfunction

        function void set_table_half(input int lane, input int entry, input bit high, input logic [31:0] value);
            if (high)
                tables[lane][entry][63:32] = value;
            else
                tables[lane][entry][31:0] = value;
            table_known[lane][entry][high] = 1'b1;
        endfunction

        function logic [7:0][31:0] packed_ranges();
            logic [7:0][31:0] value;
            for (int index = 0; index < 8; index++)
                value[index] = ranges[index];
            return value;
        endfunction

        function void capture(input int lane, input bit start, input logic [7:0] fail, input bit uncertain, input longint capture_ps);
            lane_word_t word;
            word.start = start;
            word.fail = fail;
            word.enabled = enabled[lane];
            word.uncertain = uncertain;
            word.ranges = packed_ranges();
            word.capture_ps = capture_ps;
            log[lane].push_back(word);
        endfunction

        function int logged_fail_words(input int lane);
            int count;
            count = 0;
            foreach (log[lane][index])
                if (log[lane][index].fail != 8'd0)
                    count++;
            return count;
        endfunction

        // Extractor, fail bank and expander of one lane
        function void expand_lane(input int lane);
            lane_state_t state;
            lane_word_t word;
            group_t group;
            logic [63:0] entry;
            logic [20:0] slot;
            state = start_state[lane];
            lane_groups[lane].delete();
            stored_fails[lane] = 0;
            dropped_fails[lane] = 0;
            foreach (log[lane][index]) begin
                word = log[lane][index];
                if (word.uncertain && !keep_uncertain[lane])
                    continue;

                // Words ahead of the lane's first start belong to no pattern
                if (!word.start && !state.started)
                    continue;
                state.started = 1'b1;
                if (word.start) begin
                    state.pattern = state.pattern + 16'd1;
                    state.cycle = 14'd0;
                    if (word.enabled)
                        state.marker_due = 1'b1;
                end else if (state.cycle == 14'h3FFF) begin
                    state.cycle_overflow = 1'b1;
                end else begin
                    state.cycle = state.cycle + 14'd1;
                end
                if (word.enabled && !state.enabled)
                    state.marker_due = 1'b1;
                state.enabled = word.enabled;
                if (!word.enabled || word.fail == 8'd0)
                    continue;
                if (dropped.exists({lane[31:0], index[31:0]})) begin
                    dropped_fails[lane]++;
                    state.lost_due = 1'b1;
                    continue;
                end

                // A due marker is stored just ahead of the next stored fail word; a lost flag that it carries
                // passes on to that fail word
                if (state.marker_due) begin
                    state.mode = mode_for(state.pattern, word.ranges);
                    state.marker_due = 1'b0;
                end
                stored_fails[lane]++;
                for (int channel = 0; channel < 8; channel++) begin
                    if (!word.fail[channel])
                        continue;
                    if (table_known[lane][{state.mode, channel[2:0]}] != 2'b11)
                        unknown_reads++;
                    entry = tables[lane][{state.mode, channel[2:0]}];
                    group = '0;
                    group.key = {state.pattern, state.cycle};
                    group.lane = lane[1:0];
                    group.channel = channel[2:0];
                    group.lost = state.lost_due;
                    group.word = index;
                    group.capture_ps = word.capture_ps;
                    for (int position = 0; position < 3; position++) begin
                        slot = entry[21 * position +: 21];
                        if (slot[20] && slot[13:0] <= state.cycle) begin
                            group.slot_valid[position] = 1'b1;
                            group.chain[position] = slot[19:14];
                            group.cell_number[position] = state.cycle - slot[13:0];
                        end
                    end
                    if (group.slot_valid != 3'b000)
                        lane_groups[lane].push_back(group);
                end
                state.lost_due = 1'b0;
            end
            end_state[lane] = state;
        endfunction

        // Ordered merge: oldest key first, lower lane first on equal keys
        function void merge_lanes();
            int heads [LANES];
            int picked;
            merged.delete();
            for (int lane = 0; lane < LANES; lane++)
                heads[lane] = 0;
            forever begin
                picked = -1;
                for (int lane = 0; lane < LANES; lane++) begin
                    if (heads[lane] >= lane_groups[lane].size())
                        continue;
                    if (picked < 0 || key_older(lane_groups[lane][heads[lane]].key, lane_groups[picked][heads[picked]].key))
                        picked = lane;
                end
                if (picked < 0)
                    break;
                merged.push_back(lane_groups[picked][heads[picked]]);
                heads[picked]++;
            end
        endfunction

        // Dedup window with DEDUP_ENTRIES entries a window
        function void run_window();
            logic [29:0] window_key;
            bit          open;
            logic [5:0]  entry_chain [$];
            logic [13:0] entry_cell [$];
            int          entry_hits [$];
            logic [3:0]  entry_lanes [$];
            bit          entry_lost [$];
            logic [5:0]  new_chain [$];
            logic [13:0] new_cell [$];
            bit          split_keys [logic [29:0]];
            bit          found;
            group_t      group;
            expected.delete();
            expected_splits = 0;
            open = 1'b0;
            window_key = '0;
            foreach (merged[index]) begin
                group = merged[index];
                if (open && group.key != window_key) begin
                    foreach (entry_chain[entry])
                        expected.push_back(make_record(window_key, entry_chain[entry], entry_cell[entry], entry_hits[entry],
                                                       entry_lanes[entry], 1'b0, entry_lost[entry]));
                    open = 1'b0;
                end
                if (!open) begin
                    open = 1'b1;
                    window_key = group.key;
                    entry_chain.delete();
                    entry_cell.delete();
                    entry_hits.delete();
                    entry_lanes.delete();
                    entry_lost.delete();
                end

                // New candidates of the group
                new_chain.delete();
                new_cell.delete();
                for (int position = 0; position < 3; position++) begin
                    if (!group.slot_valid[position])
                        continue;
                    found = 1'b0;
                    foreach (entry_chain[entry])
                        if (entry_chain[entry] == group.chain[position] && entry_cell[entry] == group.cell_number[position])
                            found = 1'b1;
                    foreach (new_chain[entry])
                        if (new_chain[entry] == group.chain[position] && new_cell[entry] == group.cell_number[position])
                            found = 1'b1;
                    if (!found) begin
                        new_chain.push_back(group.chain[position]);
                        new_cell.push_back(group.cell_number[position]);
                    end
                end

                // Split: the whole group goes to a fresh window of the same key
                if (entry_chain.size() + new_chain.size() > WINDOW_ENTRIES) begin
                    split_keys[window_key] = 1'b1;
                    expected_splits++;
                    foreach (entry_chain[entry])
                        expected.push_back(make_record(window_key, entry_chain[entry], entry_cell[entry], entry_hits[entry],
                                                       entry_lanes[entry], 1'b0, entry_lost[entry]));
                    entry_chain.delete();
                    entry_cell.delete();
                    entry_hits.delete();
                    entry_lanes.delete();
                    entry_lost.delete();
                end

                for (int position = 0; position < 3; position++) begin
                    if (!group.slot_valid[position])
                        continue;
                    found = 1'b0;
                    foreach (entry_chain[entry]) begin
                        if (!found && entry_chain[entry] == group.chain[position] && entry_cell[entry] == group.cell_number[position]) begin
                            found = 1'b1;
                            if (entry_hits[entry] < HITS_MAX)
                                entry_hits[entry]++;
                            entry_lanes[entry] = entry_lanes[entry] | (4'b0001 << group.lane);
                            entry_lost[entry] = entry_lost[entry] | group.lost;
                        end
                    end
                    if (!found) begin
                        entry_chain.push_back(group.chain[position]);
                        entry_cell.push_back(group.cell_number[position]);
                        entry_hits.push_back(1);
                        entry_lanes.push_back(4'b0001 << group.lane);
                        entry_lost.push_back(group.lost);
                    end
                end
            end
            if (open)
                foreach (entry_chain[entry])
                    expected.push_back(make_record(window_key, entry_chain[entry], entry_cell[entry], entry_hits[entry],
                                                   entry_lanes[entry], 1'b0, entry_lost[entry]));
            foreach (expected[index])
                if (split_keys.exists(record_key(expected[index])))
                    expected[index] = expected[index] | 64'h4;
        endfunction

        // Expected records of the words logged since the phase began
        function void compute();
            unknown_reads = 0;
            for (int lane = 0; lane < LANES; lane++)
                expand_lane(lane);
            merge_lanes();
            run_window();
        endfunction

        // Latest capture time of the words that feed each key
        function longint capture_of(input logic [29:0] key);
            longint latest;
            latest = -1;
            foreach (merged[index])
                if (merged[index].key == key && longint'(merged[index].capture_ps) > latest)
                    latest = merged[index].capture_ps;
            return latest;
        endfunction

        // The phase is drained: its words become history
        function void next_phase();
            compute();
            for (int lane = 0; lane < LANES; lane++) begin
                total_fails[lane] += stored_fails[lane];
                total_lost[lane] += dropped_fails[lane];
                if (end_state[lane].cycle_overflow)
                    cycle_overflow[lane] = 1'b1;
                end_state[lane].cycle_overflow = 1'b0;
                start_state[lane] = end_state[lane];
                log[lane].delete();
                keep_uncertain[lane] = 1'b0;
            end
            total_records += expected.size();
            total_splits += expected_splits;
            dropped.delete();
        endfunction

    endclass

endpackage
