// Part records of the ingress: no granted LTE part closes its group
// Bound into ingress by checks/ingress_records_bind.sv and proven by k-induction with every
// input free.
module ingress_records
  import tx_ifft_pkg::*;
(
  input logic       clk,
  input logic       rst_n,
  input logic       part_valid,
  input part_info_t part_info,
  input logic [1:0] descriptor_part,
  input logic [1:0] expected_part,
  input logic [1:0] target_part,
  input logic       part_last,
  input logic       close_to_disable,
  input logic       at_part,
  input logic       at_close,
  input logic       at_load
);

  // reset in the first cycle, free after it
  logic started = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  always_comb begin
    if (!started) begin
      assume (!rst_n);
    end
  end

  // A loaded part's record is a granted one with zero clear. Cut-short loads are held
  // too, so that a broken ingress fails within a few cycles of reset instead of after
  // a whole 256-beat load.
  always_comb begin
    if (started) begin
      lte_record_not_last: assert (!(part_valid && part_info.granted && part_info.part == PART_LTE
                                     && part_info.group_last));
    end
  end

  // The ingress can wait in REQUEST or LOAD for any number of cycles, so the record alone
  // is not inductive at any depth. These carry an LTE descriptor from its decode to its
  // record: a close toward it stops at an LTE position, the part step then expects LTE,
  // and the load keeps part_last clear.
  always_comb begin
    if (started) begin
      invariant_close: assert (!(at_close && !close_to_disable && descriptor_part == PART_LTE
                                 && target_part != PART_LTE));
      invariant_part: assert (!(at_part && descriptor_part == PART_LTE && expected_part != PART_LTE));
      invariant_load: assert (!(at_load && descriptor_part == PART_LTE && part_last));
    end
  end

endmodule
