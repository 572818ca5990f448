module formal_assert (
  input wire condition
);

  always @* assert (condition);

endmodule

module formal_assume (
  input wire condition
);

  always @* assume (condition);

endmodule
