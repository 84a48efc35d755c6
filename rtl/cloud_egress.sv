// Point-cloud stream master.
// Beats from the array go into the output register when it is free and into
// a small FIFO behind it otherwise. The array stops reading while eg_space is
// low but cannot stop the beats already in its pipeline, so eg_space is high
// only while the egress can take every beat that can still arrive.
module cloud_egress #(
  parameter int ROW_LANES = tridacna_pkg::ROW_LANES
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,

  input  logic        ob_valid,
  input  logic [95:0] ob_data,
  input  logic        ob_last,
  output logic        eg_space,

  output logic        pc_tvalid,
  input  logic        pc_tready,
  output logic [95:0] pc_tdata,
  output logic        pc_tlast
);

  // A read shows on ob 5, 6 or 7 cycles later (three, two or one lanes), so
  // after the egress state that eg_space reports, up to 6, 5 or 3 more
  // beats can arrive at the lanes' highest read rate. eg_space is high while
  // that many fit beside the output register.
  localparam int CREDIT = (ROW_LANES == 3) ? 6 : ((ROW_LANES == 2) ? 5 : 3);
  localparam int DEPTH = CREDIT + 1;
  localparam int STORE = DEPTH - 1;
  localparam int INDEX_BITS = $clog2(STORE);
  localparam int COUNT_BITS = $clog2(DEPTH + 1);

  logic [COUNT_BITS-1:0] count;
  logic [INDEX_BITS-1:0] store_write;
  logic [INDEX_BITS-1:0] store_read;
  logic [96:0]           store [STORE];

  logic head_free;
  logic store_empty;
  logic to_store;
  logic from_store;
  logic pop;

  assign pop = pc_tvalid && pc_tready;
  assign head_free = !pc_tvalid || pc_tready;
  assign store_empty = (count == COUNT_BITS'(pc_tvalid));
  assign from_store = head_free && !store_empty;
  assign to_store = ob_valid && !(head_free && store_empty);

  // output register
  logic [96:0] head_next;

  assign head_next = store_empty ? {ob_last, ob_data} : store[store_read];

  // The head loads through an enable, since pc_tready reaches it and port
  // registers must be clocked with the mean of the tree.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pc_tvalid <= 1'b0;
      pc_tlast <= 1'b0;
    end else if (head_free) begin
      pc_tvalid <= !store_empty || ob_valid;
      pc_tlast <= head_next[96];
    end
  end

  always_ff @(posedge clk) begin
    if (head_free) begin
      pc_tdata <= head_next[95:0];
    end
  end

  // Every beat is written at the FIFO write index, and the index moves on
  // only when the beat stays there, so pc_tready reaches no store enable.
  for (genvar e = 0; e < STORE; e++) begin : g_store
    logic        entry_clk;
    logic [96:0] entry;

    clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (ob_valid && (store_write == INDEX_BITS'(e))),
      .test_enable (test_enable),
      .gclk        (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry <= {ob_last, ob_data};
    end

    assign store[e] = entry;
  end

  logic [COUNT_BITS-1:0] count_next;

  assign count_next = count + COUNT_BITS'(ob_valid) - COUNT_BITS'(pop);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count <= '0;
      store_write <= '0;
      store_read <= '0;
      eg_space <= 1'b0;
    end else begin
      count <= count_next;
      eg_space <= count_next <= COUNT_BITS'(DEPTH - CREDIT);
      if (to_store) begin
        store_write <= (store_write == INDEX_BITS'(STORE - 1)) ? '0 : store_write + 1'b1;
      end
      if (from_store) begin
        store_read <= (store_read == INDEX_BITS'(STORE - 1)) ? '0 : store_read + 1'b1;
      end

      egress_overflow: assert (!(ob_valid && !pop && (count == COUNT_BITS'(DEPTH))))
        else $error("output beat arrived at a full egress");
    end
  end

endmodule
