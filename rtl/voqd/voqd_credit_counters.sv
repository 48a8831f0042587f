// Credit counters of the four planes
module voqd_credit_counters (
  input  logic            clk,
  input  logic            core_reset,
  input  logic [3:0][1:0] credit_return,
  input  logic [3:0][1:0] credit_spend,
  output logic [3:0][6:0] credit_count,
  output logic [3:0]      credit_error_event
);

  for (genvar plane = 0; plane < 4; plane++) begin : g_plane

    logic [2:0][7:0] with_return;
    logic [2:0][6:0] without_return;
    logic [2:0]      refused;
    logic [6:0]      count_next;
    logic            error_next;

    // We form the outcome of every spend ahead of the selector's late result.
    // A return of 3, or one that would lift the counter above 127, is refused.
    always_comb begin
      for (int spend = 0; spend < 3; spend++) begin
        with_return[spend]    = {1'b0, credit_count[plane]} + {6'd0, credit_return[plane]} - 8'(spend);
        without_return[spend] = credit_count[plane] - 7'(spend);
        refused[spend]        = (credit_return[plane] == 2'd3) || with_return[spend][7];
      end
    end

    always_comb begin
      case (credit_spend[plane])
        2'd1: begin
          count_next = refused[1] ? without_return[1] : with_return[1][6:0];
          error_next = refused[1];
        end
        2'd2: begin
          count_next = refused[2] ? without_return[2] : with_return[2][6:0];
          error_next = refused[2];
        end
        default: begin
          count_next = refused[0] ? without_return[0] : with_return[0][6:0];
          error_next = refused[0];
        end
      endcase
    end

    always_ff @(posedge clk) begin
      if (core_reset) begin
        credit_count[plane]       <= '0;
        credit_error_event[plane] <= 1'b0;
      end else begin
        credit_count[plane]       <= count_next;
        credit_error_event[plane] <= error_next;
      end
    end

  end

endmodule
