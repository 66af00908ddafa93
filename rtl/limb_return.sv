module limb_return
  import aut_pkg::*;
(
  input  logic               clk,
  input  logic [2*LANES-1:0] fail_in,
  output logic [2*LANES-1:0] fail_out
);

  logic [2*LANES-1:0] near;

  // two stages up the column. The placement holds near and the output
  // register at one and two thirds of the run by name, and every slice must
  // keep its own pair.
  (* keep *)
  always_ff @(posedge clk) begin
    near <= fail_in;
    fail_out <= near;
  end

endmodule
