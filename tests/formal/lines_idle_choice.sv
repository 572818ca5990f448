module lines_idle_choice (
  output wire [127:0] value
);

  assign value = $anyconst;

endmodule
