module hearnet (clk_line,
    clk_ring,
    clk_scan,
    coef_ready,
    coef_valid,
    sb_valid,
    scan_en,
    test_mode,
    sb_data);
 input clk_line;
 input clk_ring;
 input clk_scan;
 input coef_ready;
 output coef_valid;
 input sb_valid;
 input scan_en;
 input test_mode;
 input [1:0] sb_data;

endmodule
