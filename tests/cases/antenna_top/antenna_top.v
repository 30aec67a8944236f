// Chip top for the antenna test

module antenna_top ();

  wire [159:0] downlink;

  sg13g2_buf_4 driver (
    .X(downlink[34])
  );

  aldabra_usx u_block (
    .dl_in(downlink)
  );

endmodule
