// Scan shift through every chain of the placed netlist
`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = 8;
  localparam real PERIOD_NS = 40.0;
  localparam int PATTERN_BITS = 512;

  // Zeros ahead of the marker, beyond the longest chain, so that the marker is the first 1 out
  localparam int FLUSH_MARGIN = 32;

  logic clk_scan = 1'b0;
  logic [7:0] scan_in = '0;
  wire [7:0] scan_out;

  wire coef_valid;
  wire [8:0] coef_addr;
  wire [63:0] coef_data;
  wire [15:0] coef_cmd;
  wire [7:0] ring_out_data;
  wire ring_out_frame;

  hearnet dut (
    .clk_line(1'b0),
    .clk_ring(1'b0),
    .clk_scan(clk_scan),
    .rst_line_n(1'b1),
    .rst_ring_n(1'b1),
    .sb_valid(1'b0),
    .sb_block_start(1'b0),
    .sb_index(6'd0),
    .sb_data(72'd0),
    .coef_valid(coef_valid),
    .coef_ready(1'b0),
    .coef_addr(coef_addr),
    .coef_data(coef_data),
    .coef_cmd(coef_cmd),
    .ring_in_data(8'd0),
    .ring_in_frame(1'b0),
    .ring_out_data(ring_out_data),
    .ring_out_frame(ring_out_frame),
    .scan_en(1'b1),
    .test_mode(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  int expected [CHAINS];
  int longest;
  int flush;
  int cycles;
  int errors;

  // Zeros, the marker and a pseudo-random pattern of the chain's own, and what came out
  bit stream [CHAINS][];
  logic observed [CHAINS][];

  function automatic bit stream_bit(int chain, int index);
    return (index >= 0 && index < stream[chain].size()) ? stream[chain][index] : 1'b0;
  endfunction

  task automatic fail(string message);
    $error("%s", message);
    errors++;
  endtask

  initial begin
    string name;
    bit [31:0] state;

    // Lengths from the chain report
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      name = $sformatf("length%0d=%%d", chain);
      if (!$value$plusargs(name, expected[chain]) || expected[chain] <= 0) begin
        $error("no length given for scan chain %0d", chain);
        $finish;
      end
      if (expected[chain] > longest) begin
        longest = expected[chain];
      end
    end
    flush = longest + FLUSH_MARGIN;

    // A chain up to twice its expected length still shows its marker.
    cycles = flush + 1 + PATTERN_BITS + 2 * longest;

    for (int chain = 0; chain < CHAINS; chain++) begin
      stream[chain] = new[flush + 1 + PATTERN_BITS];
      state = 32'h9E37_79B9 ^ (32'(chain + 1) * 32'h0100_0193);
      for (int i = 0; i < stream[chain].size(); i++) begin
        state ^= state << 13;
        state ^= state >> 17;
        state ^= state << 5;
        stream[chain][i] = (i == flush) ? 1'b1 : (i > flush) ? state[0] : 1'b0;
      end
      observed[chain] = new[cycles + 1];
    end

    // Shift
    // Inputs change on the falling edge and outputs are sampled a quarter period after the
    // rising edge, so that nothing races the zero-delay flops.
    for (int cycle = 0; cycle < cycles; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[chain] = stream_bit(chain, cycle);
      end
      #(PERIOD_NS / 2) clk_scan = 1'b1;
      #(PERIOD_NS / 4);
      for (int chain = 0; chain < CHAINS; chain++) begin
        observed[chain][cycle + 1] = scan_out[chain];
      end
      #(PERIOD_NS / 4) clk_scan = 1'b0;
    end

    // Length from the marker's arrival, then every later bit
    errors = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      int length;
      int mismatches;
      int first_bad;

      length = -1;
      for (int cycle = flush; cycle <= cycles; cycle++) begin
        if (observed[chain][cycle] === 1'b1) begin
          length = cycle - flush;
          break;
        end
      end
      if (length < 0) begin
        fail($sformatf("scan chain %0d broken: marker not seen at scan_out[%0d] within %0d cycles",
                       chain, chain, cycles));
        continue;
      end

      mismatches = 0;
      first_bad = -1;
      for (int cycle = length; cycle <= cycles; cycle++) begin
        if (observed[chain][cycle] !== stream_bit(chain, cycle - length)) begin
          mismatches++;
          if (first_bad < 0) begin
            first_bad = cycle;
          end
        end
      end
      if (mismatches > 0) begin
        fail($sformatf("scan chain %0d broken: %0d of %0d bits differ, first at cycle %0d (%b, expected %b)",
                       chain, mismatches, cycles - length + 1, first_bad, observed[chain][first_bad],
                       stream_bit(chain, first_bad - length)));
      end else if (length != expected[chain]) begin
        fail($sformatf("scan chain %0d: length %0d, chain report says %0d", chain, length, expected[chain]));
      end else begin
        $display("scan chain %0d: length %0d, %0d bits checked", chain, length, cycles - length + 1);
      end
    end

    if (errors > 0) begin
      $error("SCAN FAIL: %0d of %0d chains", errors, CHAINS);
    end else begin
      $display("SCAN PASS");
    end
    $finish;
  end

endmodule
