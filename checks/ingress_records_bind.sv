// Part record proof in the ingress
bind ingress ingress_records u_records (
  .clk             (clk),
  .rst_n           (rst_n),
  .part_valid      (part_valid),
  .part_info       (part_info),
  .descriptor_part (descriptor_part),
  .expected_part   (expected_part),
  .target_part     (target_part),
  .part_last       (part_last),
  .close_to_disable(close_to_disable),
  .at_part         (state == PART),
  .at_close        (state == CLOSE),
  .at_load         (state inside {REQUEST, LOAD, LOAD_END})
);
