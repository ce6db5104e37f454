module rpt_merge (
  input  logic              clk,
  input  logic              rst_n,
  input  logic [3:0]        head_valid,
  input  logic [3:0][255:0] head_data,
  output logic [3:0]        head_pop,
  input  logic              space,
  output logic              write_valid,
  output logic [255:0]      write_data
);

  logic [1:0] last;

  // round-robin from the slice after the last one taken
  always_comb begin
    head_pop = 4'd0;
    if (space) begin
      for (int k = 1; k <= 4; k++) begin
        if (head_valid[2'(last + 2'(k))] && head_pop == 4'd0) begin
          head_pop[2'(last + 2'(k))] = 1'b1;
        end
      end
    end
  end

  // merged word
  assign write_valid = |head_pop;

  always_comb begin
    write_data = 256'd0;
    for (int s = 0; s < 4; s++) begin
      write_data = write_data | ({256{head_pop[s]}} & head_data[s]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last <= 2'd3;
    end else begin
      for (int s = 0; s < 4; s++) begin
        if (head_pop[s]) begin
          last <= 2'(s);
        end
      end
    end
  end

endmodule
