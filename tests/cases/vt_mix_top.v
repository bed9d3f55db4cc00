// Top with six partitions for the VT mix check
// The top's own three cells are LVT. The design has 24 SLVT cells of 45.

module nancy_cmu (core_clk, a, y);
  input core_clk;
  input a;
  output y;
  wire [6:0] chain;
  wire n1, n2;

  assign chain[0] = a;
  run_reader u_run0 (.core_clk(core_clk), .a(chain[0]), .y(chain[1]));
  run_reader u_run1 (.core_clk(core_clk), .a(chain[1]), .y(chain[2]));
  run_reader u_run2 (.core_clk(core_clk), .a(chain[2]), .y(chain[3]));
  run_reader u_run3 (.core_clk(core_clk), .a(chain[3]), .y(chain[4]));
  run_reader u_run4 (.core_clk(core_clk), .a(chain[4]), .y(chain[5]));
  run_reader u_run5 (.core_clk(core_clk), .a(chain[5]), .y(chain[6]));
  INVx1_ASAP7_75t_L u_top_0 (.A(chain[6]), .Y(n1));
  INVx1_ASAP7_75t_L u_top_1 (.A(n1), .Y(n2));
  BUFx2_ASAP7_75t_L u_top_2 (.A(n2), .Y(y));
endmodule
