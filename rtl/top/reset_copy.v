module reset_copy (
    input  clk,
    input  run,
    output rst
);

reg rst_q;

// Keep stops synthesis from merging the copies back into one register that
// drives every unit.
(* keep *)
always @(posedge clk) begin
    rst_q <= ~run;
end

assign rst = rst_q;

endmodule
