// Control and status registers, event counters and the AXI address map.
// Every register here is on clk, since the events are single clk cycles and
// the dispatch core reads PLANE_HEALTH on clk. An access from the slave holds
// for a whole axi_clk cycle, so writes act only in its second clk cycle, when
// axi_phase is high. Reads are decoded from the slave's registers and taken
// into its read data register at the next axi_clk edge.
module voqd_register_block (
  input  logic            clk,
  input  logic            axi_reset,
  input  logic            core_reset,
  input  logic            axi_phase,

  input  logic            write_execute,
  input  logic [9:0]      write_address,
  input  logic [3:0]      health_data,
  input  logic            health_strobe,
  output logic            write_error,
  input  logic            read_execute,
  input  logic [9:0]      read_address,
  output logic [31:0]     read_data,
  output logic            read_error,
  output logic            read_done,

  output logic            reach_write_request,
  output logic            reach_read_request,
  input  logic            reach_read_valid,
  input  logic [31:0]     reach_read_result,

  output logic [3:0]      plane_health,
  input  logic            core_ready,
  input  logic [3:0]      desc_active,
  input  logic [3:0]      backlog_parity,
  input  logic [3:0][6:0] credit_count,

  input  logic            drop_event,
  input  logic            req_error_event,
  input  logic            cont_drop_event,
  input  logic [8:0]      cont_drop_dest,
  input  logic [15:0]     cont_drop_first_seq,
  input  logic [15:0]     cont_drop_last_seq,
  input  logic [3:0]      credit_error_event
);

  // Word addresses (byte address / 4)
  localparam logic [9:0] ADDRESS_ID              = 10'h000;
  localparam logic [9:0] ADDRESS_PLANE_HEALTH    = 10'h001;
  localparam logic [9:0] ADDRESS_STATUS          = 10'h002;
  localparam logic [9:0] ADDRESS_PARITY_ERROR    = 10'h003;
  localparam logic [9:0] ADDRESS_DROP_COUNT      = 10'h004;
  localparam logic [9:0] ADDRESS_CONT_DROP_COUNT = 10'h005;
  localparam logic [9:0] ADDRESS_CONT_DROP_DEST  = 10'h006;
  localparam logic [9:0] ADDRESS_CONT_DROP_SEQ   = 10'h007;
  localparam logic [9:0] ADDRESS_CREDIT_ERROR    = 10'h008;
  localparam logic [9:0] ADDRESS_REQ_ERROR_COUNT = 10'h009;
  localparam logic [9:0] ADDRESS_CREDIT_P0       = 10'h00C;
  localparam logic [9:0] ADDRESS_CREDIT_P1       = 10'h00D;
  localparam logic [9:0] ADDRESS_CREDIT_P2       = 10'h00E;
  localparam logic [9:0] ADDRESS_CREDIT_P3       = 10'h00F;

  localparam logic [31:0] BLOCK_ID = 32'h564F_5144;

  logic        write_commit;
  logic        write_is_reach;
  logic        read_is_reach;

  logic [15:0] drop_count;
  logic [15:0] cont_drop_count;
  logic        cont_drop_logged;
  logic [8:0]  cont_drop_logged_dest;
  logic [15:0] cont_drop_logged_first;
  logic [15:0] cont_drop_logged_last;
  logic [3:0][7:0] credit_error_count;
  logic [15:0] req_error_count;

  logic        clear_drop;
  logic        clear_cont_drop;
  logic        clear_credit_error;
  logic        clear_req_error;
  logic        count_enable;

  // Address decode
  // REACH covers byte addresses 0x800 to 0x9FC.
  assign write_is_reach = write_address[9:7] == 3'b100;
  assign read_is_reach = read_address[9:7] == 3'b100;

  always_comb begin
    case (write_address)
      ADDRESS_ID,
      ADDRESS_PLANE_HEALTH,
      ADDRESS_STATUS,
      ADDRESS_PARITY_ERROR,
      ADDRESS_DROP_COUNT,
      ADDRESS_CONT_DROP_COUNT,
      ADDRESS_CONT_DROP_DEST,
      ADDRESS_CONT_DROP_SEQ,
      ADDRESS_CREDIT_ERROR,
      ADDRESS_REQ_ERROR_COUNT,
      ADDRESS_CREDIT_P0,
      ADDRESS_CREDIT_P1,
      ADDRESS_CREDIT_P2,
      ADDRESS_CREDIT_P3: write_error = 1'b0;
      default:           write_error = !write_is_reach;
    endcase
  end

  // Write strobes on clk
  assign write_commit = write_execute && axi_phase;
  assign clear_drop = write_commit && write_address == ADDRESS_DROP_COUNT;
  assign clear_cont_drop = write_commit && write_address == ADDRESS_CONT_DROP_COUNT;
  assign clear_credit_error = write_commit && write_address == ADDRESS_CREDIT_ERROR;
  assign clear_req_error = write_commit && write_address == ADDRESS_REQ_ERROR_COUNT;

  // Reach table access
  assign reach_write_request = write_execute && write_is_reach;
  assign reach_read_request = read_execute && read_is_reach;

  // Plane health
  always_ff @(posedge clk) begin
    if (axi_reset) begin
      plane_health <= 4'hF;
    end else if (write_commit && write_address == ADDRESS_PLANE_HEALTH && health_strobe) begin
      plane_health <= health_data;
    end
  end

  // Event counters
  // Events are ignored from the edge at which the core's own synchronizer
  // sees a core reset, since passes in flight then are lost.
  assign count_enable = !core_reset;

  always_ff @(posedge clk) begin
    if (axi_reset || clear_drop) begin
      drop_count <= '0;
    end else if (count_enable && drop_event && drop_count != 16'hFFFF) begin
      drop_count <= drop_count + 16'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (axi_reset || clear_cont_drop) begin
      cont_drop_count <= '0;
    end else if (count_enable && cont_drop_event && cont_drop_count != 16'hFFFF) begin
      cont_drop_count <= cont_drop_count + 16'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (axi_reset || clear_req_error) begin
      req_error_count <= '0;
    end else if (count_enable && req_error_event && req_error_count != 16'hFFFF) begin
      req_error_count <= req_error_count + 16'd1;
    end
  end

  for (genvar p = 0; p < 4; p++) begin : g_credit_error
    always_ff @(posedge clk) begin
      if (axi_reset || clear_credit_error) begin
        credit_error_count[p] <= '0;
      end else if (count_enable && credit_error_event[p] && credit_error_count[p] != 8'hFF) begin
        credit_error_count[p] <= credit_error_count[p] + 8'd1;
      end
    end
  end

  // Continuation drop log
  // Each drop overwrites the log, so it holds the latest one.
  always_ff @(posedge clk) begin
    if (axi_reset) begin
      cont_drop_logged <= 1'b0;
      cont_drop_logged_dest <= '0;
      cont_drop_logged_first <= '0;
      cont_drop_logged_last <= '0;
    end else if (count_enable && cont_drop_event) begin
      cont_drop_logged <= 1'b1;
      cont_drop_logged_dest <= cont_drop_dest;
      cont_drop_logged_first <= cont_drop_first_seq;
      cont_drop_logged_last <= cont_drop_last_seq;
    end
  end

  // Read multiplexer
  always_comb begin
    read_data = '0;
    read_error = 1'b0;
    case (read_address)
      ADDRESS_ID:              read_data = BLOCK_ID;
      ADDRESS_PLANE_HEALTH:    read_data[3:0] = plane_health;
      ADDRESS_STATUS:          read_data[7:0] = {desc_active, 3'b000, core_ready};
      ADDRESS_PARITY_ERROR:    read_data[3:0] = backlog_parity;
      ADDRESS_DROP_COUNT:      read_data[15:0] = drop_count;
      ADDRESS_CONT_DROP_COUNT: read_data[15:0] = cont_drop_count;
      ADDRESS_CONT_DROP_DEST:  read_data = {cont_drop_logged, 22'd0, cont_drop_logged_dest};
      ADDRESS_CONT_DROP_SEQ:   read_data = {cont_drop_logged_last, cont_drop_logged_first};
      ADDRESS_CREDIT_ERROR:    read_data = credit_error_count;
      ADDRESS_REQ_ERROR_COUNT: read_data[15:0] = req_error_count;
      ADDRESS_CREDIT_P0:       read_data[6:0] = credit_count[0];
      ADDRESS_CREDIT_P1:       read_data[6:0] = credit_count[1];
      ADDRESS_CREDIT_P2:       read_data[6:0] = credit_count[2];
      ADDRESS_CREDIT_P3:       read_data[6:0] = credit_count[3];
      default: begin
        if (read_is_reach) begin
          read_data = reach_read_result;
        end else begin
          read_error = 1'b1;
        end
      end
    endcase
  end

  assign read_done = !read_is_reach || reach_read_valid;

endmodule
