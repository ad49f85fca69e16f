// The bank latency count in every IFFT engine
bind ifft_engine bank_latency u_bank_latency (
  .clk        (clk),
  .rst_n      (rst_n),
  .pass_read  (pass_read),
  .pass_write (pass_write),
  .bank_enable(bank_enable),
  .bank_write (bank_write)
);
