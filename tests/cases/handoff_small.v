module small (data_in, data_out);
  input data_in;
  output data_out;
  RM_IHPSG13_1P_256x16_c2_bm_bist u_ram ();
  sg13g2_buf_1 u_buf (.A(data_in), .X(data_out));
  sg13g2_fill_1 FILLER_0 ();
endmodule
