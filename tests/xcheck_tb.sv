// Unknowns on the control outputs through reset and an idle run
`timescale 1ns/1ps

module xcheck_tb;

  localparam real LINE_PERIOD_NS = 6.51;
  localparam real RING_PERIOD_NS = 40.0;
  localparam int RESET_RING_CYCLES = 4;
  localparam int RUN_CYCLES = 400;

  // Phase of clk_ring against clk_line, so that their edges never meet in this run
  localparam real RING_OFFSET_NS = 11.3;

  logic clk_line = 1'b0;
  logic clk_ring = 1'b0;
  logic rst_line_n = 1'b1;
  logic rst_ring_n = 1'b1;

  wire coef_valid;
  wire [8:0] coef_addr;
  wire [63:0] coef_data;
  wire [15:0] coef_cmd;
  wire [7:0] ring_out_data;
  wire ring_out_frame;
  wire [7:0] scan_out;

  hearnet dut (
    .clk_line(clk_line),
    .clk_ring(clk_ring),
    .clk_scan(1'b0),
    .rst_line_n(rst_line_n),
    .rst_ring_n(rst_ring_n),
    .sb_valid(1'b0),
    .sb_block_start(1'b0),
    .sb_index(6'd0),
    .sb_data(72'd0),
    .coef_valid(coef_valid),
    .coef_ready(1'b1),
    .coef_addr(coef_addr),
    .coef_data(coef_data),
    .coef_cmd(coef_cmd),
    .ring_in_data(8'd0),
    .ring_in_frame(1'b0),
    .ring_out_data(ring_out_data),
    .ring_out_frame(ring_out_frame),
    .scan_en(1'b0),
    .test_mode(1'b0),
    .scan_in(8'd0),
    .scan_out(scan_out)
  );

  // Clocks
  always #(LINE_PERIOD_NS / 2) clk_line = ~clk_line;

  initial begin
    #(RING_OFFSET_NS);
    forever #(RING_PERIOD_NS / 2) clk_ring = ~clk_ring;
  end

  // Checks
  // Outputs are sampled on the falling edge of clk_line, half a cycle from the edges where
  // they change. The reset checks cover the time either reset is low.
  bit armed = 1'b0;
  int errors = 0;
  int line_cycles = 0;

  task automatic fail(string message);
    errors++;
    if (errors <= 20) begin
      $error("xcheck at %0.3f ns, line cycle %0d: %s", $realtime, line_cycles, message);
    end
  endtask

  always @(negedge clk_line) begin
    if (armed) begin
      line_cycles++;
      if ($isunknown(coef_valid)) begin
        fail($sformatf("coef_valid is %b", coef_valid));
      end
      if (coef_valid === 1'b1 && $isunknown(coef_addr)) begin
        fail($sformatf("coef_addr is %b while coef_valid is high", coef_addr));
      end
      if (coef_valid === 1'b1 && $isunknown(coef_cmd)) begin
        fail($sformatf("coef_cmd is %b while coef_valid is high", coef_cmd));
      end
      if ($isunknown(ring_out_frame)) begin
        fail($sformatf("ring_out_frame is %b", ring_out_frame));
      end
      if (ring_out_frame === 1'b0 && $isunknown(ring_out_data)) begin
        fail($sformatf("ring_out_data is %b while ring_out_frame is low", ring_out_data));
      end

      if (!rst_line_n && coef_valid !== 1'b0) begin
        fail($sformatf("coef_valid is %b during reset", coef_valid));
      end
      if (!rst_ring_n && ring_out_frame !== 1'b0) begin
        fail($sformatf("ring_out_frame is %b during reset", ring_out_frame));
      end
      if (!rst_ring_n && ring_out_data !== 8'd0) begin
        fail($sformatf("ring_out_data is %b during reset", ring_out_data));
      end
    end
  end

  // Sequence
  // The resets start high and fall after time zero, so that every register sees the edge.
  initial begin
    #1;
    rst_line_n = 1'b0;
    rst_ring_n = 1'b0;
    armed = 1'b1;

    repeat (RESET_RING_CYCLES) @(posedge clk_ring);
    @(negedge clk_ring) rst_ring_n = 1'b1;
    @(negedge clk_line) rst_line_n = 1'b1;

    repeat (RUN_CYCLES) @(negedge clk_line);

    $display("xcheck: %0d clk_line cycles checked, %0d failed checks", line_cycles, errors);
    if (errors > 0) begin
      $error("XCHECK FAIL: %0d failed checks", errors);
    end else begin
      $display("XCHECK PASS");
    end
    $finish;
  end

endmodule
