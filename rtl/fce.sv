// FCE top: four lanes of receiver, extractor, fail bank, expander and transport stage, then the
// ordered merge, the dedup window, the record writer, and the AHB path to the register bridge.
module fce #(
    parameter int DEDUP_ENTRIES = 12
) (
    input  logic        stb_clk0,
    input  logic [7:0]  lane0_fail,
    input  logic        lane0_valid,
    input  logic        lane0_start,
    input  logic        stb_clk1,
    input  logic [7:0]  lane1_fail,
    input  logic        lane1_valid,
    input  logic        lane1_start,
    input  logic        stb_clk2,
    input  logic [7:0]  lane2_fail,
    input  logic        lane2_valid,
    input  logic        lane2_start,
    input  logic        stb_clk3,
    input  logic [7:0]  lane3_fail,
    input  logic        lane3_valid,
    input  logic        lane3_start,

    output logic [63:0] rec_data,
    output logic        rec_valid,
    input  logic        rec_ready,

    input  logic        fab_clk,
    input  logic        fab_rst_n,
    input  logic        ahb_hsel,
    input  logic [11:0] ahb_haddr,
    input  logic [1:0]  ahb_htrans,
    input  logic        ahb_hwrite,
    input  logic [2:0]  ahb_hsize,
    input  logic [31:0] ahb_hwdata,
    input  logic        ahb_hready,
    output logic [31:0] ahb_hrdata,
    output logic        ahb_hreadyout,
    output logic        ahb_hresp,

    input  logic        core_clk,
    input  logic        core_rst_n,
    input  logic        scan_en,
    input  logic        test_mode,
    input  logic [7:0]  scan_in,
    output logic [7:0]  scan_out
);

    logic core_reset_n;
    logic fab_reset_n;

    logic [3:0] lane_enable;
    logic [3:0] lane_enable_lanes;
    logic [3:0] lane_enable_merge;
    logic [159:0] ranges;

    logic [3:0] fifo_valid;
    logic [8:0] fifo_word [4];
    logic [3:0] fifo_read;
    logic [3:0] lane_ready;
    logic [3:0] fifo_overflow;

    logic [3:0] bank_full;
    logic [3:0] bank_write;
    logic [31:0] bank_write_word [4];
    logic [29:0] last_key [4];
    logic [3:0] extractor_holding;
    logic [3:0] fail_stored;
    logic [3:0] fail_lost;
    logic [3:0] cycle_overflow;

    logic [3:0] bank_valid;
    logic [31:0] bank_word [4];
    logic [3:0] bank_ready;
    logic [3:0] bank_holding;

    logic [3:0] table_request;
    logic table_write;
    logic [5:0] table_entry;
    logic table_half;
    logic [31:0] table_write_data;
    logic [3:0] table_done;
    logic [127:0] table_read_data;

    logic [3:0] expander_valid;
    logic [3:0] expander_holding;
    logic [98:0] expander_group [4];
    logic [29:0] expander_progress [4];
    logic [3:0] expander_idle;
    logic [3:0] expander_credit;

    logic [3:0] merge_in_valid;
    logic [4*99-1:0] merge_in_groups;
    logic [4*30-1:0] merge_in_progress;
    logic [3:0] merge_in_idle;
    logic [3:0] merge_credit;

    logic [3:0] lane_busy;

    logic merge_valid;
    logic [98:0] merge_group;
    logic merge_ready;
    logic closed_valid;
    logic [29:0] closed_key;
    logic closed_all;
    logic [3:0] waiting;

    logic window_valid;
    logic [63:0] window_record;
    logic window_ready;
    logic split_event;
    logic window_holding;

    logic record_sent;
    logic writer_holding;

    logic ahb_request;
    logic [11:2] held_address;
    logic held_write;
    logic [31:0] held_data;
    logic bridge_acknowledge;
    logic [31:0] bridge_read_data;
    logic bridge_read_error;
    logic core_running;

    // Resets
    reset_synchronizer u_core_reset (
        .clock       (core_clk),
        .reset_n_in  (core_rst_n),
        .test_mode   (test_mode),
        .reset_n_out (core_reset_n)
    );

    reset_synchronizer u_fab_reset (
        .clock       (fab_clk),
        .reset_n_in  (fab_rst_n),
        .test_mode   (test_mode),
        .reset_n_out (fab_reset_n)
    );

    // Lane 0
    lane_receiver u_receiver0 (
        .strobe_clock        (stb_clk0),
        .core_clock          (core_clk),
        .core_reset_n        (core_rst_n),
        .core_domain_reset_n (core_reset_n),
        .test_mode           (test_mode),
        .lane_fail           (lane0_fail),
        .lane_valid          (lane0_valid),
        .lane_start          (lane0_start),
        .fifo_valid          (fifo_valid[0]),
        .fifo_word           (fifo_word[0]),
        .fifo_read           (fifo_read[0]),
        .lane_ready          (lane_ready[0]),
        .fifo_overflow       (fifo_overflow[0])
    );

    fail_extractor u_extractor0 (
        .clock          (core_clk),
        .reset_n        (core_reset_n),
        .lane_enable    (lane_enable_lanes[0]),
        .fifo_valid     (fifo_valid[0]),
        .fifo_word      (fifo_word[0]),
        .fifo_read      (fifo_read[0]),
        .bank_full      (bank_full[0]),
        .bank_write     (bank_write[0]),
        .bank_word      (bank_write_word[0]),
        .last_key       (last_key[0]),
        .holding        (extractor_holding[0]),
        .fail_stored    (fail_stored[0]),
        .fail_lost      (fail_lost[0]),
        .cycle_overflow (cycle_overflow[0])
    );

    fail_bank u_bank0 (
        .clock      (core_clk),
        .reset_n    (core_reset_n),
        .write      (bank_write[0]),
        .write_word (bank_write_word[0]),
        .full       (bank_full[0]),
        .out_valid  (bank_valid[0]),
        .out_word   (bank_word[0]),
        .out_ready  (bank_ready[0]),
        .holding    (bank_holding[0])
    );

    compactor_expander #(
        .LANE    (0),
        .CREDITS (6)
    ) u_expander0 (
        .clock              (core_clk),
        .reset_n            (core_reset_n),
        .lane_enable        (lane_enable_lanes[0]),
        .bank_valid         (bank_valid[0]),
        .bank_word          (bank_word[0]),
        .bank_ready         (bank_ready[0]),
        .bank_holding       (bank_holding[0]),
        .extractor_holding  (extractor_holding[0]),
        .extractor_last_key (last_key[0]),
        .ranges             (ranges),
        .table_request      (table_request[0]),
        .table_write        (table_write),
        .table_entry        (table_entry),
        .table_half         (table_half),
        .table_write_data   (table_write_data),
        .table_done         (table_done[0]),
        .table_read_data    (table_read_data[32*0 +: 32]),
        .group_valid        (expander_valid[0]),
        .group              (expander_group[0]),
        .progress           (expander_progress[0]),
        .holding            (expander_holding[0]),
        .idle               (expander_idle[0]),
        .credit_return      (expander_credit[0])
    );

    lane_pipe u_pipe0 (
        .clock             (core_clk),
        .reset_n           (core_reset_n),
        .in_group_valid    (expander_valid[0]),
        .in_group          (expander_group[0]),
        .in_progress       (expander_progress[0]),
        .in_idle           (expander_idle[0]),
        .in_credit_return  (expander_credit[0]),
        .out_group_valid   (merge_in_valid[0]),
        .out_group         (merge_in_groups[99*0 +: 99]),
        .out_progress      (merge_in_progress[30*0 +: 30]),
        .out_idle          (merge_in_idle[0]),
        .out_credit_return (merge_credit[0])
    );

    // Lane 1
    lane_receiver u_receiver1 (
        .strobe_clock        (stb_clk1),
        .core_clock          (core_clk),
        .core_reset_n        (core_rst_n),
        .core_domain_reset_n (core_reset_n),
        .test_mode           (test_mode),
        .lane_fail           (lane1_fail),
        .lane_valid          (lane1_valid),
        .lane_start          (lane1_start),
        .fifo_valid          (fifo_valid[1]),
        .fifo_word           (fifo_word[1]),
        .fifo_read           (fifo_read[1]),
        .lane_ready          (lane_ready[1]),
        .fifo_overflow       (fifo_overflow[1])
    );

    fail_extractor u_extractor1 (
        .clock          (core_clk),
        .reset_n        (core_reset_n),
        .lane_enable    (lane_enable_lanes[1]),
        .fifo_valid     (fifo_valid[1]),
        .fifo_word      (fifo_word[1]),
        .fifo_read      (fifo_read[1]),
        .bank_full      (bank_full[1]),
        .bank_write     (bank_write[1]),
        .bank_word      (bank_write_word[1]),
        .last_key       (last_key[1]),
        .holding        (extractor_holding[1]),
        .fail_stored    (fail_stored[1]),
        .fail_lost      (fail_lost[1]),
        .cycle_overflow (cycle_overflow[1])
    );

    fail_bank u_bank1 (
        .clock      (core_clk),
        .reset_n    (core_reset_n),
        .write      (bank_write[1]),
        .write_word (bank_write_word[1]),
        .full       (bank_full[1]),
        .out_valid  (bank_valid[1]),
        .out_word   (bank_word[1]),
        .out_ready  (bank_ready[1]),
        .holding    (bank_holding[1])
    );

    compactor_expander #(
        .LANE    (1),
        .CREDITS (6)
    ) u_expander1 (
        .clock              (core_clk),
        .reset_n            (core_reset_n),
        .lane_enable        (lane_enable_lanes[1]),
        .bank_valid         (bank_valid[1]),
        .bank_word          (bank_word[1]),
        .bank_ready         (bank_ready[1]),
        .bank_holding       (bank_holding[1]),
        .extractor_holding  (extractor_holding[1]),
        .extractor_last_key (last_key[1]),
        .ranges             (ranges),
        .table_request      (table_request[1]),
        .table_write        (table_write),
        .table_entry        (table_entry),
        .table_half         (table_half),
        .table_write_data   (table_write_data),
        .table_done         (table_done[1]),
        .table_read_data    (table_read_data[32*1 +: 32]),
        .group_valid        (expander_valid[1]),
        .group              (expander_group[1]),
        .progress           (expander_progress[1]),
        .holding            (expander_holding[1]),
        .idle               (expander_idle[1]),
        .credit_return      (expander_credit[1])
    );

    lane_pipe u_pipe1 (
        .clock             (core_clk),
        .reset_n           (core_reset_n),
        .in_group_valid    (expander_valid[1]),
        .in_group          (expander_group[1]),
        .in_progress       (expander_progress[1]),
        .in_idle           (expander_idle[1]),
        .in_credit_return  (expander_credit[1]),
        .out_group_valid   (merge_in_valid[1]),
        .out_group         (merge_in_groups[99*1 +: 99]),
        .out_progress      (merge_in_progress[30*1 +: 30]),
        .out_idle          (merge_in_idle[1]),
        .out_credit_return (merge_credit[1])
    );

    // Lane 2
    lane_receiver u_receiver2 (
        .strobe_clock        (stb_clk2),
        .core_clock          (core_clk),
        .core_reset_n        (core_rst_n),
        .core_domain_reset_n (core_reset_n),
        .test_mode           (test_mode),
        .lane_fail           (lane2_fail),
        .lane_valid          (lane2_valid),
        .lane_start          (lane2_start),
        .fifo_valid          (fifo_valid[2]),
        .fifo_word           (fifo_word[2]),
        .fifo_read           (fifo_read[2]),
        .lane_ready          (lane_ready[2]),
        .fifo_overflow       (fifo_overflow[2])
    );

    fail_extractor u_extractor2 (
        .clock          (core_clk),
        .reset_n        (core_reset_n),
        .lane_enable    (lane_enable_lanes[2]),
        .fifo_valid     (fifo_valid[2]),
        .fifo_word      (fifo_word[2]),
        .fifo_read      (fifo_read[2]),
        .bank_full      (bank_full[2]),
        .bank_write     (bank_write[2]),
        .bank_word      (bank_write_word[2]),
        .last_key       (last_key[2]),
        .holding        (extractor_holding[2]),
        .fail_stored    (fail_stored[2]),
        .fail_lost      (fail_lost[2]),
        .cycle_overflow (cycle_overflow[2])
    );

    fail_bank u_bank2 (
        .clock      (core_clk),
        .reset_n    (core_reset_n),
        .write      (bank_write[2]),
        .write_word (bank_write_word[2]),
        .full       (bank_full[2]),
        .out_valid  (bank_valid[2]),
        .out_word   (bank_word[2]),
        .out_ready  (bank_ready[2]),
        .holding    (bank_holding[2])
    );

    compactor_expander #(
        .LANE    (2),
        .CREDITS (6)
    ) u_expander2 (
        .clock              (core_clk),
        .reset_n            (core_reset_n),
        .lane_enable        (lane_enable_lanes[2]),
        .bank_valid         (bank_valid[2]),
        .bank_word          (bank_word[2]),
        .bank_ready         (bank_ready[2]),
        .bank_holding       (bank_holding[2]),
        .extractor_holding  (extractor_holding[2]),
        .extractor_last_key (last_key[2]),
        .ranges             (ranges),
        .table_request      (table_request[2]),
        .table_write        (table_write),
        .table_entry        (table_entry),
        .table_half         (table_half),
        .table_write_data   (table_write_data),
        .table_done         (table_done[2]),
        .table_read_data    (table_read_data[32*2 +: 32]),
        .group_valid        (expander_valid[2]),
        .group              (expander_group[2]),
        .progress           (expander_progress[2]),
        .holding            (expander_holding[2]),
        .idle               (expander_idle[2]),
        .credit_return      (expander_credit[2])
    );

    lane_pipe u_pipe2 (
        .clock             (core_clk),
        .reset_n           (core_reset_n),
        .in_group_valid    (expander_valid[2]),
        .in_group          (expander_group[2]),
        .in_progress       (expander_progress[2]),
        .in_idle           (expander_idle[2]),
        .in_credit_return  (expander_credit[2]),
        .out_group_valid   (merge_in_valid[2]),
        .out_group         (merge_in_groups[99*2 +: 99]),
        .out_progress      (merge_in_progress[30*2 +: 30]),
        .out_idle          (merge_in_idle[2]),
        .out_credit_return (merge_credit[2])
    );

    // Lane 3
    lane_receiver u_receiver3 (
        .strobe_clock        (stb_clk3),
        .core_clock          (core_clk),
        .core_reset_n        (core_rst_n),
        .core_domain_reset_n (core_reset_n),
        .test_mode           (test_mode),
        .lane_fail           (lane3_fail),
        .lane_valid          (lane3_valid),
        .lane_start          (lane3_start),
        .fifo_valid          (fifo_valid[3]),
        .fifo_word           (fifo_word[3]),
        .fifo_read           (fifo_read[3]),
        .lane_ready          (lane_ready[3]),
        .fifo_overflow       (fifo_overflow[3])
    );

    fail_extractor u_extractor3 (
        .clock          (core_clk),
        .reset_n        (core_reset_n),
        .lane_enable    (lane_enable_lanes[3]),
        .fifo_valid     (fifo_valid[3]),
        .fifo_word      (fifo_word[3]),
        .fifo_read      (fifo_read[3]),
        .bank_full      (bank_full[3]),
        .bank_write     (bank_write[3]),
        .bank_word      (bank_write_word[3]),
        .last_key       (last_key[3]),
        .holding        (extractor_holding[3]),
        .fail_stored    (fail_stored[3]),
        .fail_lost      (fail_lost[3]),
        .cycle_overflow (cycle_overflow[3])
    );

    fail_bank u_bank3 (
        .clock      (core_clk),
        .reset_n    (core_reset_n),
        .write      (bank_write[3]),
        .write_word (bank_write_word[3]),
        .full       (bank_full[3]),
        .out_valid  (bank_valid[3]),
        .out_word   (bank_word[3]),
        .out_ready  (bank_ready[3]),
        .holding    (bank_holding[3])
    );

    compactor_expander #(
        .LANE    (3),
        .CREDITS (6)
    ) u_expander3 (
        .clock              (core_clk),
        .reset_n            (core_reset_n),
        .lane_enable        (lane_enable_lanes[3]),
        .bank_valid         (bank_valid[3]),
        .bank_word          (bank_word[3]),
        .bank_ready         (bank_ready[3]),
        .bank_holding       (bank_holding[3]),
        .extractor_holding  (extractor_holding[3]),
        .extractor_last_key (last_key[3]),
        .ranges             (ranges),
        .table_request      (table_request[3]),
        .table_write        (table_write),
        .table_entry        (table_entry),
        .table_half         (table_half),
        .table_write_data   (table_write_data),
        .table_done         (table_done[3]),
        .table_read_data    (table_read_data[32*3 +: 32]),
        .group_valid        (expander_valid[3]),
        .group              (expander_group[3]),
        .progress           (expander_progress[3]),
        .holding            (expander_holding[3]),
        .idle               (expander_idle[3]),
        .credit_return      (expander_credit[3])
    );

    lane_pipe u_pipe3 (
        .clock             (core_clk),
        .reset_n           (core_reset_n),
        .in_group_valid    (expander_valid[3]),
        .in_group          (expander_group[3]),
        .in_progress       (expander_progress[3]),
        .in_idle           (expander_idle[3]),
        .in_credit_return  (expander_credit[3]),
        .out_group_valid   (merge_in_valid[3]),
        .out_group         (merge_in_groups[99*3 +: 99]),
        .out_progress      (merge_in_progress[30*3 +: 30]),
        .out_idle          (merge_in_idle[3]),
        .out_credit_return (merge_credit[3])
    );

    // Lane status
    // A lane is busy while a word is held before its head buffer: in the extractor, the bank, the
    // expander (a word, a table read in flight or a waiting group) or on the way to the merge. The
    // progress key still trails the last key read while the progress is catching up. The key
    // compare alone misses a table read in flight once the cycle counter has saturated, since the
    // held word's key then equals the progress key, so the expander's own flag is counted too.
    always_comb begin
        for (int lane = 0; lane < 4; lane++) begin
            lane_busy[lane] = extractor_holding[lane] | bank_holding[lane] | expander_holding[lane]
                            | expander_valid[lane] | merge_in_valid[lane]
                            | (expander_progress[lane] != last_key[lane]);
        end
    end

    // Merge and window
    ordered_merge #(
        .DEPTH (6)
    ) u_merge (
        .clock         (core_clk),
        .reset_n       (core_reset_n),
        .test_mode     (test_mode),
        .lane_enable   (lane_enable_merge),
        .group_valid   (merge_in_valid),
        .groups        (merge_in_groups),
        .progress      (merge_in_progress),
        .idle          (merge_in_idle),
        .credit_return (merge_credit),
        .out_valid     (merge_valid),
        .out_group     (merge_group),
        .out_ready     (merge_ready),
        .closed_valid  (closed_valid),
        .closed_key    (closed_key),
        .closed_all    (closed_all),
        .waiting       (waiting)
    );

    dedup_window #(
        .ENTRIES (DEDUP_ENTRIES)
    ) u_window (
        .clock        (core_clk),
        .reset_n      (core_reset_n),
        .test_mode    (test_mode),
        .in_valid     (merge_valid),
        .in_group     (merge_group),
        .in_ready     (merge_ready),
        .closed_valid (closed_valid),
        .closed_key   (closed_key),
        .closed_all   (closed_all),
        .record_valid (window_valid),
        .record       (window_record),
        .record_ready (window_ready),
        .split_event  (split_event),
        .holding      (window_holding)
    );

    // Records
    record_writer u_writer (
        .clock        (core_clk),
        .reset_n      (core_reset_n),
        .record_valid (window_valid),
        .record       (window_record),
        .record_ready (window_ready),
        .rec_valid    (rec_valid),
        .rec_data     (rec_data),
        .rec_ready    (rec_ready),
        .record_sent  (record_sent),
        .holding      (writer_holding)
    );

    // Registers
    register_bridge u_bridge (
        .clock            (core_clk),
        .reset_n          (core_reset_n),
        .test_mode        (test_mode),
        .request          (ahb_request),
        .held_address     (held_address),
        .held_write       (held_write),
        .held_data        (held_data),
        .acknowledge      (bridge_acknowledge),
        .read_data        (bridge_read_data),
        .read_error       (bridge_read_error),
        .running          (core_running),
        .lane_enable       (lane_enable),
        .lane_enable_lanes (lane_enable_lanes),
        .lane_enable_merge (lane_enable_merge),
        .ranges           (ranges),
        .lane_ready       (lane_ready),
        .waiting          (waiting),
        .lane_busy        (lane_busy),
        .records_pending  (window_holding | writer_holding),
        .fifo_overflow    (fifo_overflow),
        .cycle_overflow   (cycle_overflow),
        .fail_lost        (fail_lost),
        .fail_stored      (fail_stored),
        .record_sent      (record_sent),
        .split_event      (split_event),
        .table_request    (table_request),
        .table_write      (table_write),
        .table_entry      (table_entry),
        .table_half       (table_half),
        .table_write_data (table_write_data),
        .table_done       (table_done),
        .table_read_data  (table_read_data)
    );

    ahb_slave u_ahb (
        .clock        (fab_clk),
        .reset_n      (fab_reset_n),
        .test_mode    (test_mode),
        .hsel         (ahb_hsel),
        .haddr        (ahb_haddr),
        .htrans       (ahb_htrans),
        .hwrite       (ahb_hwrite),
        .hsize        (ahb_hsize),
        .hwdata       (ahb_hwdata),
        .hready       (ahb_hready),
        .hrdata       (ahb_hrdata),
        .hreadyout    (ahb_hreadyout),
        .hresp        (ahb_hresp),
        .request      (ahb_request),
        .held_address (held_address),
        .held_write   (held_write),
        .held_data    (held_data),
        .acknowledge  (bridge_acknowledge),
        .read_data    (bridge_read_data),
        .read_error   (bridge_read_error),
        .core_running (core_running)
    );

    // Scan
    // The chains are stitched in layout, which also connects scan_in, scan_en and scan_out.
    assign scan_out = '0;

endmodule
