// ============================================================
// boxes.v  Macro and kit cell boxes for the first read
// ============================================================

(* blackbox *)
module fakeram_256x128 (input clk, input ce_in, input we_in, input [7:0] addr_in, input [127:0] wd_in, output [127:0] rd_out);
endmodule

(* blackbox *)
module ICGx1_ASAP7_75t_R (output GCLK, input CLK, input ENA, input SE);
endmodule
