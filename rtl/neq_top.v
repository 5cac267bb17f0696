module neq_top (
    input  wire         line_clk,
    input  wire         line_rst_n,
    input  wire         fab_clk,
    input  wire         fab_rst_n,

    input  wire [287:0] smp_data,
    output wire [287:0] sym_data,
    output wire         sym_valid,
    output wire         sym_first,
    output wire         sym_train,

    input  wire         map_valid,
    output wire         map_ready,
    input  wire [5:0]   map_onu,
    input  wire [15:0]  map_start,
    input  wire [11:0]  map_preamble,
    input  wire         map_sync,

    input  wire         ahb_hsel,
    input  wire [11:0]  ahb_haddr,
    input  wire [1:0]   ahb_htrans,
    input  wire         ahb_hwrite,
    input  wire [2:0]   ahb_hsize,
    input  wire [31:0]  ahb_hwdata,
    input  wire         ahb_hready,
    output wire         ahb_hreadyout,
    output wire [31:0]  ahb_hrdata,
    output wire         ahb_hresp,

    input  wire         scan_en,
    input  wire         scan_mode,
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [18:0]  scan_in,
    /* verilator lint_on UNUSEDSIGNAL */
    output wire [18:0]  scan_out
);

    localparam TAPS = 12;

    // reset synchronizers
    wire line_reset_n;
    wire line_released;
    wire fab_reset_n;
    /* verilator lint_off UNUSEDSIGNAL */
    wire fab_released;
    /* verilator lint_on UNUSEDSIGNAL */

    // the line reset is stretched so that the fabric side, on its slower clock, always sees it
    neq_rst_sync #(
        .STRETCH (16)
    ) u_line_reset (
        .clk      (line_clk),
        .rst_n_in (line_rst_n),
        .rst_n    (line_reset_n),
        .released (line_released)
    );

    neq_rst_sync u_fab_reset (
        .clk      (fab_clk),
        .rst_n_in (fab_rst_n),
        .rst_n    (fab_reset_n),
        .released (fab_released)
    );

    // register port and command crossing
    wire         fab_issue;
    wire [17:0]  fab_command;
    wire [127:0] fab_wdata;
    wire [30:0]  fab_seed;
    wire [3:0]   fab_gear_early;
    wire [3:0]   fab_gear_late;
    wire [3:0]   fab_gear_dd;
    wire [11:0]  fab_late_start;
    wire         fab_dropped_clear;
    wire         fab_busy;
    wire         fab_dropped;
    wire         fab_line_down;
    wire         fab_line_in_reset;
    wire         fab_cmd_ready;
    wire [31:0]  fab_rdata;

    neq_regs u_regs (
        .fab_clk           (fab_clk),
        .fab_rst_n         (fab_reset_n),
        .scan_en           (scan_en),
        .ahb_hsel          (ahb_hsel),
        .ahb_haddr         (ahb_haddr),
        .ahb_htrans        (ahb_htrans),
        .ahb_hwrite        (ahb_hwrite),
        .ahb_hsize         (ahb_hsize),
        .ahb_hwdata        (ahb_hwdata),
        .ahb_hready        (ahb_hready),
        .ahb_hreadyout     (ahb_hreadyout),
        .ahb_hrdata        (ahb_hrdata),
        .ahb_hresp         (ahb_hresp),
        .fab_issue         (fab_issue),
        .fab_command       (fab_command),
        .fab_wdata         (fab_wdata),
        .fab_seed          (fab_seed),
        .fab_gear_early    (fab_gear_early),
        .fab_gear_late     (fab_gear_late),
        .fab_gear_dd       (fab_gear_dd),
        .fab_late_start    (fab_late_start),
        .fab_dropped_clear (fab_dropped_clear),
        .fab_busy          (fab_busy),
        .fab_dropped       (fab_dropped),
        .fab_line_down     (fab_line_down),
        .fab_line_in_reset (fab_line_in_reset),
        .fab_cmd_ready     (fab_cmd_ready),
        .fab_rdata         (fab_rdata)
    );

    wire [7:0]   cfg_req;
    wire         cfg_write;
    wire         cfg_macro;
    wire [5:0]   cfg_onu;
    wire [1:0]   cfg_row;
    wire [1:0]   cfg_slice;
    wire [127:0] cfg_wdata;
    wire [7:0]   cfg_ack;
    wire [255:0] cfg_rdata;
    wire         cmd_set_valid;
    wire         cmd_clear_valid;
    wire         cmd_lock;
    wire         cmd_clear_status;
    wire [5:0]   cmd_onu;
    wire [21:0]  line_status;
    wire [30:0]  line_seed;
    wire [3:0]   line_gear_early;
    wire [3:0]   line_gear_late;
    wire [3:0]   line_gear_dd;
    wire [11:0]  line_late_start;
    wire         line_configured;

    neq_cdc u_cdc (
        .fab_clk           (fab_clk),
        .fab_rst_n         (fab_reset_n),
        .fab_issue         (fab_issue),
        .fab_command       (fab_command),
        .fab_wdata         (fab_wdata),
        .fab_seed          (fab_seed),
        .fab_gear_early    (fab_gear_early),
        .fab_gear_late     (fab_gear_late),
        .fab_gear_dd       (fab_gear_dd),
        .fab_late_start    (fab_late_start),
        .fab_dropped_clear (fab_dropped_clear),
        .fab_busy          (fab_busy),
        .fab_dropped       (fab_dropped),
        .fab_line_down     (fab_line_down),
        .fab_line_in_reset (fab_line_in_reset),
        .fab_cmd_ready     (fab_cmd_ready),
        .fab_rdata         (fab_rdata),
        .line_clk          (line_clk),
        .line_rst_n        (line_reset_n),
        .cfg_req           (cfg_req),
        .cfg_write         (cfg_write),
        .cfg_macro         (cfg_macro),
        .cfg_onu           (cfg_onu),
        .cfg_row           (cfg_row),
        .cfg_slice         (cfg_slice),
        .cfg_wdata         (cfg_wdata),
        .cfg_ack           (cfg_ack),
        .cfg_rdata         (cfg_rdata),
        .cmd_set_valid     (cmd_set_valid),
        .cmd_clear_valid   (cmd_clear_valid),
        .cmd_lock          (cmd_lock),
        .cmd_clear_status  (cmd_clear_status),
        .cmd_onu           (cmd_onu),
        .line_status       (line_status),
        .line_seed         (line_seed),
        .line_gear_early   (line_gear_early),
        .line_gear_late    (line_gear_late),
        .line_gear_dd      (line_gear_dd),
        .line_late_start   (line_late_start),
        .line_configured   (line_configured)
    );

    // windows
    wire [8*6*TAPS-1:0] lane_window;

    neq_window #(
        .TAPS (TAPS)
    ) u_window (
        .line_clk    (line_clk),
        .smp_data    (smp_data),
        .lane_window (lane_window)
    );

    // burst controller
    wire        ctl_train;
    wire        ctl_adapt;
    wire [1:0]  ctl_slot;
    wire [3:0]  ctl_gear;
    wire        ctl_start;
    wire [5:0]  ctl_onu;
    wire        ctl_store;
    wire        ctl_load;
    wire        ctl_defaults;
    wire [95:0] win_ref;
    wire        symbol_valid;
    wire        symbol_first;
    wire        symbol_train;

    neq_burst u_burst (
        .line_clk         (line_clk),
        .line_rst_n       (line_reset_n),
        .line_released    (line_released),
        .map_valid        (map_valid),
        .map_ready        (map_ready),
        .map_onu          (map_onu),
        .map_start        (map_start),
        .map_preamble     (map_preamble),
        .map_sync         (map_sync),
        .cmd_set_valid    (cmd_set_valid),
        .cmd_clear_valid  (cmd_clear_valid),
        .cmd_lock         (cmd_lock),
        .cmd_clear_status (cmd_clear_status),
        .cmd_onu          (cmd_onu),
        .line_seed        (line_seed),
        .line_gear_early  (line_gear_early),
        .line_gear_late   (line_gear_late),
        .line_gear_dd     (line_gear_dd),
        .line_late_start  (line_late_start),
        .line_configured  (line_configured),
        .line_status      (line_status),
        .ctl_train        (ctl_train),
        .ctl_adapt        (ctl_adapt),
        .ctl_slot         (ctl_slot),
        .ctl_gear         (ctl_gear),
        .ctl_start        (ctl_start),
        .ctl_onu          (ctl_onu),
        .ctl_store        (ctl_store),
        .ctl_load         (ctl_load),
        .ctl_defaults     (ctl_defaults),
        .win_ref          (win_ref),
        .symbol_valid     (symbol_valid),
        .symbol_first     (symbol_first),
        .symbol_train     (symbol_train)
    );

    // lanes
    wire [15:0]  lane_scan_out;
    wire [287:0] lane_symbols;

    neq_lane u_lane0 (
        .line_clk     (line_clk),
        .line_rst_n   (line_reset_n),
        .win_data     (lane_window[0*6*TAPS +: 6*TAPS]),
        .win_ref      (win_ref[11:0]),
        .ctl_train    (ctl_train),
        .ctl_adapt    (ctl_adapt),
        .ctl_slot     (ctl_slot),
        .ctl_gear     (ctl_gear),
        .ctl_start    (ctl_start),
        .ctl_onu      (ctl_onu),
        .ctl_store    (ctl_store),
        .ctl_load     (ctl_load),
        .ctl_defaults (ctl_defaults),
        .cfg_req      (cfg_req[0]),
        .cfg_write    (cfg_write),
        .cfg_macro    (cfg_macro),
        .cfg_onu      (cfg_onu),
        .cfg_row      (cfg_row),
        .cfg_slice    (cfg_slice),
        .cfg_wdata    (cfg_wdata),
        .cfg_ack      (cfg_ack[0]),
        .cfg_rdata    (cfg_rdata[31:0]),
        .sym_data     (lane_symbols[35:0]),
        .scan_en      (scan_en),
        .scan_mode    (scan_mode),
        .scan_in      (scan_in[1:0]),
        .scan_out     (lane_scan_out[1:0])
    );

    neq_lane u_lane1 (
        .line_clk     (line_clk),
        .line_rst_n   (line_reset_n),
        .win_data     (lane_window[1*6*TAPS +: 6*TAPS]),
        .win_ref      (win_ref[23:12]),
        .ctl_train    (ctl_train),
        .ctl_adapt    (ctl_adapt),
        .ctl_slot     (ctl_slot),
        .ctl_gear     (ctl_gear),
        .ctl_start    (ctl_start),
        .ctl_onu      (ctl_onu),
        .ctl_store    (ctl_store),
        .ctl_load     (ctl_load),
        .ctl_defaults (ctl_defaults),
        .cfg_req      (cfg_req[1]),
        .cfg_write    (cfg_write),
        .cfg_macro    (cfg_macro),
        .cfg_onu      (cfg_onu),
        .cfg_row      (cfg_row),
        .cfg_slice    (cfg_slice),
        .cfg_wdata    (cfg_wdata),
        .cfg_ack      (cfg_ack[1]),
        .cfg_rdata    (cfg_rdata[63:32]),
        .sym_data     (lane_symbols[71:36]),
        .scan_en      (scan_en),
        .scan_mode    (scan_mode),
        .scan_in      (scan_in[3:2]),
        .scan_out     (lane_scan_out[3:2])
    );

    neq_lane u_lane2 (
        .line_clk     (line_clk),
        .line_rst_n   (line_reset_n),
        .win_data     (lane_window[2*6*TAPS +: 6*TAPS]),
        .win_ref      (win_ref[35:24]),
        .ctl_train    (ctl_train),
        .ctl_adapt    (ctl_adapt),
        .ctl_slot     (ctl_slot),
        .ctl_gear     (ctl_gear),
        .ctl_start    (ctl_start),
        .ctl_onu      (ctl_onu),
        .ctl_store    (ctl_store),
        .ctl_load     (ctl_load),
        .ctl_defaults (ctl_defaults),
        .cfg_req      (cfg_req[2]),
        .cfg_write    (cfg_write),
        .cfg_macro    (cfg_macro),
        .cfg_onu      (cfg_onu),
        .cfg_row      (cfg_row),
        .cfg_slice    (cfg_slice),
        .cfg_wdata    (cfg_wdata),
        .cfg_ack      (cfg_ack[2]),
        .cfg_rdata    (cfg_rdata[95:64]),
        .sym_data     (lane_symbols[107:72]),
        .scan_en      (scan_en),
        .scan_mode    (scan_mode),
        .scan_in      (scan_in[5:4]),
        .scan_out     (lane_scan_out[5:4])
    );

    neq_lane u_lane3 (
        .line_clk     (line_clk),
        .line_rst_n   (line_reset_n),
        .win_data     (lane_window[3*6*TAPS +: 6*TAPS]),
        .win_ref      (win_ref[47:36]),
        .ctl_train    (ctl_train),
        .ctl_adapt    (ctl_adapt),
        .ctl_slot     (ctl_slot),
        .ctl_gear     (ctl_gear),
        .ctl_start    (ctl_start),
        .ctl_onu      (ctl_onu),
        .ctl_store    (ctl_store),
        .ctl_load     (ctl_load),
        .ctl_defaults (ctl_defaults),
        .cfg_req      (cfg_req[3]),
        .cfg_write    (cfg_write),
        .cfg_macro    (cfg_macro),
        .cfg_onu      (cfg_onu),
        .cfg_row      (cfg_row),
        .cfg_slice    (cfg_slice),
        .cfg_wdata    (cfg_wdata),
        .cfg_ack      (cfg_ack[3]),
        .cfg_rdata    (cfg_rdata[127:96]),
        .sym_data     (lane_symbols[143:108]),
        .scan_en      (scan_en),
        .scan_mode    (scan_mode),
        .scan_in      (scan_in[7:6]),
        .scan_out     (lane_scan_out[7:6])
    );

    neq_lane u_lane4 (
        .line_clk     (line_clk),
        .line_rst_n   (line_reset_n),
        .win_data     (lane_window[4*6*TAPS +: 6*TAPS]),
        .win_ref      (win_ref[59:48]),
        .ctl_train    (ctl_train),
        .ctl_adapt    (ctl_adapt),
        .ctl_slot     (ctl_slot),
        .ctl_gear     (ctl_gear),
        .ctl_start    (ctl_start),
        .ctl_onu      (ctl_onu),
        .ctl_store    (ctl_store),
        .ctl_load     (ctl_load),
        .ctl_defaults (ctl_defaults),
        .cfg_req      (cfg_req[4]),
        .cfg_write    (cfg_write),
        .cfg_macro    (cfg_macro),
        .cfg_onu      (cfg_onu),
        .cfg_row      (cfg_row),
        .cfg_slice    (cfg_slice),
        .cfg_wdata    (cfg_wdata),
        .cfg_ack      (cfg_ack[4]),
        .cfg_rdata    (cfg_rdata[159:128]),
        .sym_data     (lane_symbols[179:144]),
        .scan_en      (scan_en),
        .scan_mode    (scan_mode),
        .scan_in      (scan_in[9:8]),
        .scan_out     (lane_scan_out[9:8])
    );

    neq_lane u_lane5 (
        .line_clk     (line_clk),
        .line_rst_n   (line_reset_n),
        .win_data     (lane_window[5*6*TAPS +: 6*TAPS]),
        .win_ref      (win_ref[71:60]),
        .ctl_train    (ctl_train),
        .ctl_adapt    (ctl_adapt),
        .ctl_slot     (ctl_slot),
        .ctl_gear     (ctl_gear),
        .ctl_start    (ctl_start),
        .ctl_onu      (ctl_onu),
        .ctl_store    (ctl_store),
        .ctl_load     (ctl_load),
        .ctl_defaults (ctl_defaults),
        .cfg_req      (cfg_req[5]),
        .cfg_write    (cfg_write),
        .cfg_macro    (cfg_macro),
        .cfg_onu      (cfg_onu),
        .cfg_row      (cfg_row),
        .cfg_slice    (cfg_slice),
        .cfg_wdata    (cfg_wdata),
        .cfg_ack      (cfg_ack[5]),
        .cfg_rdata    (cfg_rdata[191:160]),
        .sym_data     (lane_symbols[215:180]),
        .scan_en      (scan_en),
        .scan_mode    (scan_mode),
        .scan_in      (scan_in[11:10]),
        .scan_out     (lane_scan_out[11:10])
    );

    neq_lane u_lane6 (
        .line_clk     (line_clk),
        .line_rst_n   (line_reset_n),
        .win_data     (lane_window[6*6*TAPS +: 6*TAPS]),
        .win_ref      (win_ref[83:72]),
        .ctl_train    (ctl_train),
        .ctl_adapt    (ctl_adapt),
        .ctl_slot     (ctl_slot),
        .ctl_gear     (ctl_gear),
        .ctl_start    (ctl_start),
        .ctl_onu      (ctl_onu),
        .ctl_store    (ctl_store),
        .ctl_load     (ctl_load),
        .ctl_defaults (ctl_defaults),
        .cfg_req      (cfg_req[6]),
        .cfg_write    (cfg_write),
        .cfg_macro    (cfg_macro),
        .cfg_onu      (cfg_onu),
        .cfg_row      (cfg_row),
        .cfg_slice    (cfg_slice),
        .cfg_wdata    (cfg_wdata),
        .cfg_ack      (cfg_ack[6]),
        .cfg_rdata    (cfg_rdata[223:192]),
        .sym_data     (lane_symbols[251:216]),
        .scan_en      (scan_en),
        .scan_mode    (scan_mode),
        .scan_in      (scan_in[13:12]),
        .scan_out     (lane_scan_out[13:12])
    );

    neq_lane u_lane7 (
        .line_clk     (line_clk),
        .line_rst_n   (line_reset_n),
        .win_data     (lane_window[7*6*TAPS +: 6*TAPS]),
        .win_ref      (win_ref[95:84]),
        .ctl_train    (ctl_train),
        .ctl_adapt    (ctl_adapt),
        .ctl_slot     (ctl_slot),
        .ctl_gear     (ctl_gear),
        .ctl_start    (ctl_start),
        .ctl_onu      (ctl_onu),
        .ctl_store    (ctl_store),
        .ctl_load     (ctl_load),
        .ctl_defaults (ctl_defaults),
        .cfg_req      (cfg_req[7]),
        .cfg_write    (cfg_write),
        .cfg_macro    (cfg_macro),
        .cfg_onu      (cfg_onu),
        .cfg_row      (cfg_row),
        .cfg_slice    (cfg_slice),
        .cfg_wdata    (cfg_wdata),
        .cfg_ack      (cfg_ack[7]),
        .cfg_rdata    (cfg_rdata[255:224]),
        .sym_data     (lane_symbols[287:252]),
        .scan_en      (scan_en),
        .scan_mode    (scan_mode),
        .scan_in      (scan_in[15:14]),
        .scan_out     (lane_scan_out[15:14])
    );

    // output banks
    neq_txout u_txout (
        .line_clk     (line_clk),
        .line_rst_n   (line_reset_n),
        .lane_symbols (lane_symbols),
        .symbol_valid (symbol_valid),
        .symbol_first (symbol_first),
        .symbol_train (symbol_train),
        .sym_data     (sym_data),
        .sym_valid    (sym_valid),
        .sym_first    (sym_first),
        .sym_train    (sym_train)
    );

    // the top's own chains are stitched after placement
    // The lanes' chains reach their outputs only in test mode, so in functional mode no path runs
    // from a lane register across the die to the north edge.
    assign scan_out[15:0] = lane_scan_out & {16{scan_mode}};
    assign scan_out[18:16] = 3'd0;

endmodule
