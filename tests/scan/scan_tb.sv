// Scan shift through every chain of the tridacna_dsk netlist
`timescale 1ns / 1ps
module scan_tb;

  parameter int CHAINS = 8;
  localparam int MAX_CYCLES = 8192;
  localparam int MARKER_BITS = 16;
  localparam logic [MARKER_BITS-1:0] MARKER = 16'b1111_0000_1100_1010;
  localparam real HALF_PERIOD = 20.0;

  logic core_clk = 1'b0;
  logic ring_clk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;

  // Both resets stay released. In scan_mode they reach the flops straight
  // from the ports, and an asserted reset would clear the chains.
  tridacna_dsk dut (
    .core_clk       (core_clk),
    .core_rst_n     (1'b1),
    .ring_clk       (ring_clk),
    .ring_rst_n     (1'b1),
    .pt_tvalid      (1'b0),
    .pt_tready      (),
    .pt_tdata       (64'd0),
    .pt_tuser       (1'b0),
    .pt_tlast       (1'b0),
    .imu_valid      (1'b0),
    .imu_ready      (),
    .imu_data       (128'd0),
    .ring_in_valid  (1'b0),
    .ring_in_data   (32'd0),
    .ring_out_valid (),
    .ring_out_data  (),
    .pc_tvalid      (),
    .pc_tready      (1'b1),
    .pc_tdata       (),
    .pc_tlast       (),
    .scan_en        (1'b1),
    .scan_mode      (1'b1),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // chain table from the database trace
  bit traced [CHAINS];
  int clock_of [CHAINS];
  int length [CHAINS];
  bit inverted [CHAINS];
  string clock_name [CHAINS];

  // pattern bits and what came out, one row of MAX_CYCLES per chain
  logic pattern [CHAINS * MAX_CYCLES];
  logic observed [CHAINS * MAX_CYCLES];

  function automatic int pattern_bits(int chain);
    return length[chain] + 64;
  endfunction

  task automatic read_chains(string path);
    int handle, chain, flops, flip, count;
    string clock;
    handle = $fopen(path, "r");
    if (handle == 0) begin
      $display("FAIL scan: cannot open %s", path);
      $finish;
    end
    while (!$feof(handle)) begin
      count = $fscanf(handle, "%d %s %d %d\n", chain, clock, flops, flip);
      if (count != 4) begin
        if (count > 0) $display("FAIL scan: unreadable line in %s", path);
        break;
      end
      if (chain < 0 || chain >= CHAINS) begin
        $display("FAIL scan: chain %0d outside the %0d scan ports", chain, CHAINS);
        continue;
      end
      clock_name[chain] = clock;
      length[chain] = flops;
      inverted[chain] = flip[0];
      if (clock == "core_clk") clock_of[chain] = 0;
      else if (clock == "ring_clk") clock_of[chain] = 1;
      else begin
        $display("FAIL scan chain %0d: %0d flops on %s, a clock the testbench does not drive",
                 chain, flops, clock);
        continue;
      end
      if (length[chain] + pattern_bits(chain) > MAX_CYCLES) begin
        $display("FAIL scan chain %0d: %0d flops, longer than the testbench holds", chain, flops);
        continue;
      end
      traced[chain] = 1'b1;
    end
    $fclose(handle);
  endtask

  // marker, then a 16-bit LFSR sequence per chain
  task automatic make_patterns();
    logic [15:0] lfsr;
    for (int chain = 0; chain < CHAINS; chain++) begin
      lfsr = 16'hACE1 ^ (16'h1111 * (chain + 1));
      for (int bit_index = 0; bit_index < pattern_bits(chain); bit_index++) begin
        if (bit_index < MARKER_BITS) begin
          pattern[chain * MAX_CYCLES + bit_index] = MARKER[MARKER_BITS - 1 - bit_index];
        end else begin
          pattern[chain * MAX_CYCLES + bit_index] = lfsr[0];
          lfsr = {lfsr[0] ^ lfsr[2] ^ lfsr[3] ^ lfsr[5], lfsr[15:1]};
        end
      end
    end
  endtask

  // Only the given clock runs, so a flop on the other clock breaks its chain.
  // Input and output change in the low phase, 10 ns before each rising edge.
  task automatic shift(int clock);
    int cycles = 0;
    for (int chain = 0; chain < CHAINS; chain++)
      if (traced[chain] && clock_of[chain] == clock && length[chain] + pattern_bits(chain) > cycles)
        cycles = length[chain] + pattern_bits(chain);

    for (int cycle = 0; cycle < cycles; cycle++) begin
      #(HALF_PERIOD / 2);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (traced[chain] && clock_of[chain] == clock) begin
          observed[chain * MAX_CYCLES + cycle] = scan_out[chain];
          scan_in[chain] = cycle < pattern_bits(chain) ? pattern[chain * MAX_CYCLES + cycle] : 1'b0;
        end
      end
      #(HALF_PERIOD / 2);
      if (clock == 0) core_clk = 1'b1;
      else ring_clk = 1'b1;
      #HALF_PERIOD;
      core_clk = 1'b0;
      ring_clk = 1'b0;
    end
  endtask

  function automatic logic expected(int chain, int bit_index);
    return pattern[chain * MAX_CYCLES + bit_index] ^ inverted[chain];
  endfunction

  // A bit applied before edge n reaches scan_out after edge n + length - 1,
  // so it is seen in the sample before edge n + length.
  task automatic judge(int chain);
    int wrong = 0;
    int marker_at = -1;
    bit match;
    for (int bit_index = 0; bit_index < pattern_bits(chain); bit_index++)
      if (observed[chain * MAX_CYCLES + length[chain] + bit_index] !== expected(chain, bit_index))
        wrong++;

    for (int cycle = 0; cycle + MARKER_BITS <= length[chain] + pattern_bits(chain) && marker_at < 0; cycle++) begin
      match = 1'b1;
      for (int bit_index = 0; bit_index < MARKER_BITS; bit_index++)
        if (observed[chain * MAX_CYCLES + cycle + bit_index] !== expected(chain, bit_index))
          match = 1'b0;
      if (match) marker_at = cycle;
    end

    if (wrong == 0)
      $display("PASS scan chain %0d: %0d flops on %s, %0d bits back after %0d clocks",
               chain, length[chain], clock_name[chain], pattern_bits(chain), length[chain]);
    else if (marker_at >= 0)
      $display("FAIL scan chain %0d: %0d flops on %s, %0d of %0d bits wrong, marker back after %0d clocks",
               chain, length[chain], clock_name[chain], wrong, pattern_bits(chain), marker_at);
    else
      $display("FAIL scan chain %0d: %0d flops on %s, %0d of %0d bits wrong, marker never seen",
               chain, length[chain], clock_name[chain], wrong, pattern_bits(chain));
  endtask

  initial begin
    string path;
    if (!$value$plusargs("chains=%s", path)) begin
      $display("FAIL scan: no +chains file");
      $finish;
    end
    read_chains(path);
    make_patterns();

    shift(0);
    shift(1);

    for (int chain = 0; chain < CHAINS; chain++)
      if (traced[chain]) judge(chain);
    $display("scan shift done at %0t", $time);
    $finish;
  end

endmodule
