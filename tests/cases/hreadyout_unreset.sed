/if (!rst_n) begin/,/end else begin/{
  /ahb_hreadyout <= 1'b0;/d
}
