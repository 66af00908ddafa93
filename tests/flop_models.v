`timescale 1ns/10ps

// The kit's flop primitives update at once, so in a zero-delay run a flop
// whose clock passes more tree buffers than its neighbour's takes the
// neighbour's new value. The simulation scripts remove the primitives from
// their copy of the cell models and read these modules, which update with
// nonblocking assignments.

module altos_dff (q, v, clk, d, xcr);
  output reg q;
  input v, clk, d, xcr;

  always @(posedge clk)
    q <= d;
endmodule

module altos_dff_sr_0 (q, v, clk, d, s, r, xcr);
  output reg q;
  input v, clk, d, s, r, xcr;

  always @(posedge clk or posedge s or posedge r)
    if (r)
      q <= 1'b0;
    else if (s)
      q <= 1'b1;
    else
      q <= d;
endmodule
