// Data bank and row of a block point
module svr_fft_bank_map (
  input  logic [7:0] point,
  output logic [1:0] bank,
  output logic [4:0] row
);

  // Digits d3 d2 d1 d0 of the point index in base 4. Every radix-4 stage of
  // either direction then finds its four words of a group in four banks.
  assign bank = point[7:6] + point[5:4] + point[3:2] + {point[1], 1'b0};
  assign row = {point[7:6], point[5:4], point[1]};

endmodule
