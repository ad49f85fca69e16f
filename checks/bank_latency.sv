// Bank read to bank write of every pass, counted at the memory pins
// Bound into ifft_engine by checks/bank_latency_bind.sv. Reads and writes are paired in order,
// since a pass writes its groups in the order it read them. Counting starts at the first reset,
// because the engine's state before it is arbitrary.
module bank_latency (
  input logic       clk,
  input logic       rst_n,
  input logic       pass_read,
  input logic       pass_write,
  input logic [3:0] bank_enable,
  input logic [3:0] bank_write
);

  localparam int LIMIT = 10;

  logic   reset_seen = 1'b0;
  longint cycle = 0;
  longint read_cycles [$];
  longint pairs = 0;
  int     longest = 0;
  int     shortest = 0;
  int     latency;

  function automatic logic pair_taken(input logic [3:0] enable, input logic [3:0] write, input logic writing);
    logic [3:0] taken;
    taken = enable & (writing ? write : ~write);
    return taken[1:0] == 2'b11 || taken[3:2] == 2'b11;
  endfunction

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (rst_n !== 1'b1) begin
      read_cycles.delete();
      reset_seen <= reset_seen | (rst_n === 1'b0);
    end else if (reset_seen) begin
      if (pass_read) begin
        if (!pair_taken(bank_enable, bank_write, 1'b0)) begin
          $error("bank latency: a pass read at cycle %0d is not taken by both banks of a frame", cycle);
        end
        read_cycles.push_back(cycle);
      end
      if (pass_write) begin
        if (!pair_taken(bank_enable, bank_write, 1'b1)) begin
          $error("bank latency: a pass write at cycle %0d is not taken by both banks of a frame", cycle);
        end
        if (read_cycles.size() == 0) begin
          $error("bank latency: a pass write at cycle %0d has no read", cycle);
        end else begin
          latency = int'(cycle - read_cycles.pop_front());
          if (pairs == 0 || latency > longest) begin
            longest = latency;
          end
          if (pairs == 0 || latency < shortest) begin
            shortest = latency;
          end
          pairs++;
          if (latency > LIMIT) begin
            $error("bank latency: read at cycle %0d written %0d cycles later, the limit is %0d", cycle - latency, latency, LIMIT);
          end
        end
      end
    end
  end

  final begin
    if (read_cycles.size() != 0) begin
      $error("bank latency: %0d pass reads were never written", read_cycles.size());
    end
    $display("FIGURE bank_read_to_write_pairs %0d", pairs);
    $display("FIGURE bank_read_to_write_shortest %0d", shortest);
    $display("FIGURE bank_read_to_write %0d", longest);
  end

endmodule
