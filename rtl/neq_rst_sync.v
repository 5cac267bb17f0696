module neq_rst_sync #(
  parameter STRETCH = 0
) (
  input  wire clk,
  input  wire rst_n_in,
  output wire rst_n,
  // the synchronizer's output, which falls one edge before a stretched reset takes hold
  output wire released
);

  neq_sync u_pad_sync (
    .clk (clk),
    .d   (rst_n_in),
    .q   (released)
  );

  generate
    if (STRETCH == 0) begin : g_direct
      assign rst_n = released;
    end else begin : g_stretch
      localparam integer COUNT_WIDTH = $clog2(STRETCH + 1);
      localparam integer LAST_COUNT = STRETCH - 1;

      reg [COUNT_WIDTH-1:0] hold_count;
      reg                   hold_done;

      always @(posedge clk) begin
        if (!released) begin
          hold_count <= {COUNT_WIDTH{1'b0}};
          hold_done <= 1'b0;
        end else if (!hold_done) begin
          hold_count <= hold_count + 1'b1;
          hold_done <= hold_count == LAST_COUNT[COUNT_WIDTH-1:0];
        end
      end

      assign rst_n = hold_done;
    end
  endgenerate

endmodule
