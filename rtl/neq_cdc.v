module neq_cdc (
  input  wire         fab_clk,
  input  wire         fab_rst_n,
  input  wire         fab_issue,
  input  wire [17:0]  fab_command,
  input  wire [127:0] fab_wdata,
  input  wire [30:0]  fab_seed,
  input  wire [3:0]   fab_gear_early,
  input  wire [3:0]   fab_gear_late,
  input  wire [3:0]   fab_gear_dd,
  input  wire [11:0]  fab_late_start,
  input  wire         fab_dropped_clear,
  output wire         fab_busy,
  output wire         fab_dropped,
  output wire         fab_line_down,
  output wire         fab_line_in_reset,
  output wire         fab_cmd_ready,
  output wire [31:0]  fab_rdata,

  input  wire         line_clk,
  input  wire         line_rst_n,
  output reg  [7:0]   cfg_req,
  output wire         cfg_write,
  output wire         cfg_macro,
  output wire [5:0]   cfg_onu,
  output wire [1:0]   cfg_row,
  output wire [1:0]   cfg_slice,
  output wire [127:0] cfg_wdata,
  input  wire [7:0]   cfg_ack,
  input  wire [255:0] cfg_rdata,
  output reg          cmd_set_valid,
  output reg          cmd_clear_valid,
  output reg          cmd_lock,
  output reg          cmd_clear_status,
  output wire [5:0]   cmd_onu,
  input  wire [21:0]  line_status,
  output reg  [30:0]  line_seed,
  output reg  [3:0]   line_gear_early,
  output reg  [3:0]   line_gear_late,
  output reg  [3:0]   line_gear_dd,
  output reg  [11:0]  line_late_start,
  output reg          line_configured
);

  /* verilator lint_off UNUSEDPARAM */
  `include "neq_coeffs.vh"
  /* verilator lint_on UNUSEDPARAM */

  localparam [3:0] OP_WRITE_ROW = 4'd1;
  localparam [3:0] OP_READ_ROW = 4'd2;
  localparam [3:0] OP_SET_VALID = 4'd3;
  localparam [3:0] OP_CLEAR_VALID = 4'd4;
  localparam [3:0] OP_LOCK = 4'd5;
  localparam [3:0] OP_CONFIG = 4'd6;
  localparam [3:0] OP_READ_STATUS = 4'd7;
  localparam [3:0] OP_CLEAR_STATUS = 4'd8;
  localparam [3:0] QUIET_CYCLES = 4'd8;

  reg          request_toggle;
  reg          busy;
  reg          dropped;
  reg          line_known;
  reg          line_was_up;
  reg          resend;
  reg  [31:0]  rdata;
  reg  [3:0]   held_opcode;
  reg  [13:0]  held_fields;
  reg  [127:0] held_data;

  reg          acknowledge_toggle;
  reg          line_ready;
  reg  [6:0]   ready_history;
  reg  [3:0]   quiet_count;
  reg          lane_wait;
  reg          finish;
  reg  [3:0]   command_opcode;
  reg  [2:0]   command_lane;
  reg          command_macro;
  reg  [5:0]   command_onu;
  reg  [1:0]   command_row;
  reg  [1:0]   command_slice;
  reg  [31:0]  line_result;

  // line state into the fabric domain
  wire acknowledge_seen;
  wire line_ready_seen;
  wire line_running;

  neq_sync u_acknowledge_sync (
    .clk (fab_clk),
    .d   (acknowledge_toggle),
    .q   (acknowledge_seen)
  );

  neq_sync u_line_ready_sync (
    .clk (fab_clk),
    .d   (line_ready),
    .q   (line_ready_seen)
  );

  neq_sync u_line_reset_sync (
    .clk (fab_clk),
    .d   (line_rst_n),
    .q   (line_running)
  );

  // fabric half
  wire        line_up = line_ready_seen && line_known;
  wire        auto_issue = resend && line_up && !busy && !fab_issue;
  wire        issue = fab_issue || auto_issue;
  wire [3:0]  issue_opcode = fab_issue ? fab_command[3:0] : OP_CONFIG;
  wire        held_read = held_opcode == OP_READ_ROW || held_opcode == OP_READ_STATUS;
  wire        complete = busy && acknowledge_seen == request_toggle;
  wire [63:0] config_word = {4'd0, fab_late_start, 4'd0, fab_gear_dd, fab_gear_late, fab_gear_early, 1'b0, fab_seed};

  // the ready level seen just after a fabric reset may predate that reset, so the line side is
  // trusted only once it has shown not ready since then; the fabric reset leaves a CONFIG owed,
  // so that every order of resets ends with the line domain configured from the register file
  always @(posedge fab_clk) begin
    if (!fab_rst_n) begin
      request_toggle <= 1'b0;
      busy <= 1'b0;
      dropped <= 1'b0;
      line_known <= 1'b0;
      line_was_up <= 1'b0;
      resend <= 1'b1;
      rdata <= 32'd0;
    end else begin
      if (!line_ready_seen) begin
        line_known <= 1'b1;
      end
      line_was_up <= line_up;

      if (line_was_up && !line_up) begin
        resend <= 1'b1;
      end else if (auto_issue) begin
        resend <= 1'b0;
      end

      if (issue) begin
        request_toggle <= !request_toggle;
        busy <= 1'b1;
      end else if (busy && !line_up) begin
        busy <= 1'b0;
      end else if (complete) begin
        busy <= 1'b0;
      end

      // a result seen in the cycle in which the line domain is first seen not ready completes the
      // command, so that DROPPED and a change of RDATA never come together
      if (busy && !line_up && !complete) begin
        dropped <= 1'b1;
      end else if (fab_dropped_clear) begin
        dropped <= 1'b0;
      end

      if (complete && held_read) begin
        rdata <= line_result;
      end
    end
  end

  // the held fields have no reset, because the line side may still be finishing their command
  // after a fabric reset alone
  always @(posedge fab_clk) begin
    if (issue) begin
      held_opcode <= issue_opcode;
    end
    if (fab_issue) begin
      held_fields <= fab_command[17:4];
    end
    if (fab_issue && issue_opcode == OP_WRITE_ROW) begin
      held_data <= fab_wdata;
    end else if (issue && issue_opcode == OP_CONFIG) begin
      held_data[63:0] <= config_word;
    end
  end

  assign fab_busy = busy;
  assign fab_dropped = dropped;
  assign fab_line_down = !line_up || resend;
  assign fab_line_in_reset = !line_running;
  assign fab_cmd_ready = line_up && !resend && !busy;
  assign fab_rdata = rdata;

  // fabric state into the line domain
  wire request_seen;
  wire fab_running;

  neq_sync u_request_sync (
    .clk (line_clk),
    .d   (request_toggle),
    .q   (request_seen)
  );

  neq_sync u_fab_reset_sync (
    .clk (line_clk),
    .d   (fab_rst_n),
    .q   (fab_running)
  );

  // line half
  wire       idle = !lane_wait && !finish;
  wire       accept = line_ready && idle && request_seen != acknowledge_toggle;
  wire       row_access = held_opcode == OP_WRITE_ROW || held_opcode == OP_READ_ROW;
  wire [7:0] lane_select = 8'd1 << held_fields[2:0];
  wire       lane_done = lane_wait && |(cfg_ack & cfg_req);
  wire       done = lane_done || finish;
  wire       not_ready_settled = !line_ready && ready_history == 7'd0;
  wire       follow = idle && not_ready_settled && acknowledge_toggle != request_seen;
  wire       quiet = quiet_count == QUIET_CYCLES;

  // While not ready the acknowledge follows the request, so a reset never replays a command.
  // It follows only eight cycles after ready falls, and ready rises only eight cycles after the
  // fabric reset ends and the acknowledge last changed. Both gaps (7.7 ns) exceed two fabric
  // cycles, so even with a cycle of synchronizer uncertainty on each bit the fabric side sees
  // ready low before any followed acknowledge, and the acknowledge before ready rises.
  always @(posedge line_clk) begin
    ready_history <= {ready_history[5:0], line_ready};

    if (!line_rst_n || !fab_running || done || follow) begin
      quiet_count <= 4'd0;
    end else if (!quiet) begin
      quiet_count <= quiet_count + 1'b1;
    end

    if (!line_rst_n) begin
      if (not_ready_settled) begin
        acknowledge_toggle <= request_seen;
      end
      line_ready <= 1'b0;
      lane_wait <= 1'b0;
      finish <= 1'b0;
      cfg_req <= 8'd0;
    end else begin
      if (done) begin
        acknowledge_toggle <= !acknowledge_toggle;
      end else if (follow) begin
        acknowledge_toggle <= request_seen;
      end
      line_ready <= fab_running && (line_ready || (idle && quiet && acknowledge_toggle == request_seen));

      if (accept && row_access) begin
        lane_wait <= 1'b1;
        cfg_req <= lane_select;
      end else if (lane_done) begin
        lane_wait <= 1'b0;
        cfg_req <= 8'd0;
      end
      finish <= accept && !row_access;
    end
  end

  // command fields
  always @(posedge line_clk) begin
    if (!line_rst_n) begin
      command_opcode <= 4'd0;
      command_lane <= 3'd0;
      command_macro <= 1'b0;
      command_onu <= 6'd0;
      command_row <= 2'd0;
      command_slice <= 2'd0;
    end else if (accept) begin
      command_opcode <= held_opcode;
      command_lane <= held_fields[2:0];
      command_macro <= held_fields[3];
      command_onu <= held_fields[9:4];
      command_row <= held_fields[11:10];
      command_slice <= held_fields[13:12];
    end
  end

  // burst controller commands
  always @(posedge line_clk) begin
    if (!line_rst_n) begin
      cmd_set_valid <= 1'b0;
      cmd_clear_valid <= 1'b0;
      cmd_lock <= 1'b0;
      cmd_clear_status <= 1'b0;
    end else begin
      cmd_set_valid <= accept && held_opcode == OP_SET_VALID;
      cmd_clear_valid <= accept && held_opcode == OP_CLEAR_VALID;
      cmd_lock <= accept && held_opcode == OP_LOCK;
      cmd_clear_status <= accept && held_opcode == OP_CLEAR_STATUS;
    end
  end

  // result, held until the next read completes
  always @(posedge line_clk) begin
    if (lane_done && command_opcode == OP_READ_ROW) begin
      line_result <= cfg_rdata[32*command_lane +: 32];
    end else if (finish && command_opcode == OP_READ_STATUS) begin
      line_result <= {10'd0, line_status};
    end
  end

  // line configuration
  always @(posedge line_clk) begin
    if (!line_rst_n) begin
      line_seed <= 31'h7fffffff;
      line_gear_early <= GEAR_EARLY_DEFAULT[3:0];
      line_gear_late <= GEAR_LATE_DEFAULT[3:0];
      line_gear_dd <= GEAR_DD_DEFAULT[3:0];
      line_late_start <= LATE_START_DEFAULT[11:0];
      line_configured <= 1'b0;
    end else if (finish && command_opcode == OP_CONFIG) begin
      line_seed <= held_data[30:0];
      line_gear_early <= held_data[35:32];
      line_gear_late <= held_data[39:36];
      line_gear_dd <= held_data[43:40];
      line_late_start <= held_data[59:48];
      line_configured <= 1'b1;
    end
  end

  assign cfg_write = command_opcode == OP_WRITE_ROW;
  assign cfg_macro = command_macro;
  assign cfg_onu = command_onu;
  assign cfg_row = command_row;
  assign cfg_slice = command_slice;
  assign cfg_wdata = held_data;
  assign cmd_onu = command_onu;

endmodule
