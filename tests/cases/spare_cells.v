module pdr ();
  wire logic_b;
  wire spare_g01_used;

  sg13g2_inv_1 _11_ (.Y(logic_b));
  sg13g2_nand2_1 _12_ (.A(spare_g01_used));
endmodule
