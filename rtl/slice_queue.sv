module slice_queue #(
  parameter int DEPTH = 10,
  parameter int WIDTH = 154
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             ev_valid,
  input  logic [WIDTH-1:0] ev_data,
  input  logic             pop,
  output logic             head_valid,
  output logic [WIDTH-1:0] head_data,
  output logic             ev_credit
);

  localparam int STORE = DEPTH - 1;
  localparam int INDEX_BITS = $clog2(STORE);
  localparam int COUNT_BITS = $clog2(STORE + 1);

  logic                  input_valid;
  logic [WIDTH-1:0]      input_data;
  logic                  input_clock;
  logic [WIDTH-1:0]      store_data [STORE];
  logic [STORE-1:0]      store_clock;
  logic [STORE-1:0]      store_load;
  logic [INDEX_BITS-1:0] write_index;
  logic [INDEX_BITS-1:0] read_index;
  logic [COUNT_BITS-1:0] store_count;
  logic                  store_empty;
  logic                  head_free;
  logic                  input_to_head;
  logic                  input_to_store;
  logic                  store_to_head;
  logic                  head_load;
  logic                  head_clock;
  logic [WIDTH-1:0]      store_head;

  // partition input register
  clock_gate u_input_gate (
    .clk     (clk),
    .en      (ev_valid),
    .rst_n   (rst_n),
    .test_en (scan_en),
    .gclk    (input_clock)
  );

  always_ff @(posedge input_clock) begin
    input_data <= ev_data;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      input_valid <= 1'b0;
    end
    else begin
      input_valid <= ev_valid;
    end
  end

  // routing of arrivals
  assign store_empty = store_count == '0;
  assign head_free = !head_valid || pop;
  assign input_to_head = input_valid && head_free && store_empty;
  assign input_to_store = input_valid && !input_to_head;
  assign store_to_head = head_free && !store_empty;
  assign head_load = input_to_head || store_to_head;

  // storage behind the head
  for (genvar i = 0; i < STORE; i++) begin : g_store
    assign store_load[i] = input_to_store && write_index == INDEX_BITS'(i);

    clock_gate u_store_gate (
      .clk     (clk),
      .en      (store_load[i]),
      .rst_n   (rst_n),
      .test_en (scan_en),
      .gclk    (store_clock[i])
    );

    logic [WIDTH-1:0] data;

    always_ff @(posedge store_clock[i]) begin
      data <= input_data;
    end

    assign store_data[i] = data;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_index <= '0;
      read_index <= '0;
      store_count <= '0;
    end
    else begin
      if (input_to_store) begin
        write_index <= write_index == INDEX_BITS'(STORE - 1) ? '0 : write_index + 1'b1;
      end
      if (store_to_head) begin
        read_index <= read_index == INDEX_BITS'(STORE - 1) ? '0 : read_index + 1'b1;
      end
      store_count <= store_count + COUNT_BITS'(input_to_store) - COUNT_BITS'(store_to_head);
    end
  end

  // registered head
  clock_gate u_head_gate (
    .clk     (clk),
    .en      (head_load),
    .rst_n   (rst_n),
    .test_en (scan_en),
    .gclk    (head_clock)
  );

  always_comb begin
    store_head = '0;
    for (int i = 0; i < STORE; i++) begin
      store_head = store_head | (store_data[i] & {WIDTH{read_index == INDEX_BITS'(i)}});
    end
  end

  always_ff @(posedge head_clock) begin
    head_data <= store_empty ? input_data : store_head;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
      ev_credit <= 1'b0;
    end
    else begin
      head_valid <= head_load || (head_valid && !pop);
      ev_credit <= pop;
    end
  end

  // the spine never sends an event without a credit
  // assertions hold from the first reset on that lasts the 4 cycles of the
  // shortest reset (specification, Resets), since a random start can break
  // them before it. The registers between the reset pin and rst_n start at
  // random too, and a random low and then high at rst_n, before the pin's
  // reset had reached it, once enabled the assertions over random state.
  logic [2:0] reset_low = 3'd0;
  logic       reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (rst_n !== 1'b0) begin
      reset_low <= 3'd0;
    end else if (reset_low != 3'd4) begin
      reset_low <= reset_low + 3'd1;
    end
    if (rst_n === 1'b0 && reset_low == 3'd3) begin
      reset_seen <= 1'b1;
    end
  end

  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen) !(input_to_store && store_count == COUNT_BITS'(STORE) && !store_to_head));

endmodule
