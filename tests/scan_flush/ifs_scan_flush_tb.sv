// Scan flush bench

`timescale 1ns/1ps

module ifs_scan_flush_tb;

  localparam int MaxCycles = 16384;

  logic        clk = 1'b0;
  logic [31:0] scan_in = '0;
  logic [31:0] scan_out;
  logic [31:0] vectors [MaxCycles];
  int          cycles;
  int          file;
  string       vector_file;
  string       output_file;

  // Shift mode, every other input held low
  ifs u_ifs (
    .clk       (clk),
    .reg_clk   (clk),
    .rst_n     (1'b1),
    .por_n     (1'b1),
    .reg_rst_n (1'b1),
    .scan_en   (1'b1),
    .scan_mode (1'b1),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  initial begin
    if (!$value$plusargs("vectors=%s", vector_file) || !$value$plusargs("out=%s", output_file) ||
        !$value$plusargs("cycles=%d", cycles) || cycles > MaxCycles) begin
      $display("FLUSH ERROR arguments");
      $finish;
    end
    $readmemh(vector_file, vectors, 0, cycles - 1);
    file = $fopen(output_file, "w");
    $display("flush: shifting %0d cycles at 100 MHz", cycles);

    // Apply a bit before each rising edge and record scan_out after it
    for (int cycle = 0; cycle < cycles; cycle++) begin
      scan_in = vectors[cycle];
      #5 clk = 1'b1;
      #5 clk = 1'b0;
      $fdisplay(file, "%h", scan_out);
      if (cycle % 1000 == 999) begin
        $display("flush: %0d cycles", cycle + 1);
      end
    end

    $fclose(file);
    $display("FLUSH DONE %0d", cycles);
    $finish;
  end

endmodule
