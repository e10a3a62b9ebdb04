// The memory test flag of releases 1.3 and 1.4 shows at no output until an END word, so the four-state reset check
// samples its register, which FLAG_STATE names in the view at hand, with the control outputs.
// A netlist names the register by an escaped name, which only white space ends, so a space follows each use.
module flag_probe;

  initial $display("xcheck: flag probe on");

  always @(negedge lewes_ra_reset_x_tb.clk) begin
    if (lewes_ra_reset_x_tb.core_checked && $isunknown(`FLAG_STATE )) begin
      lewes_ra_reset_x_tb.report_unknown("memory test flag", {3'b0, `FLAG_STATE });
    end
  end

endmodule
