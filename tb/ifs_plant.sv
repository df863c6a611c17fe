// SRAM fault plants and select check
// Each plant is bound into every instance of one kit SRAM model and reaches the model's
// array by an upward name, so the same file serves the RTL and a flat netlist. A plant
// acts only on the instance that the test names in the package.

module ifs_plant_256x128 (
  input logic clk,
  input logic ce_in
);
  import ifs_tb_pkg::*;

  string site;

  initial begin
    site = plant_register($sformatf("%m"), "fakeram_256x128");
  end

  // Overwrite cells after the model's own update at the rising edge
  always @(negedge clk) begin
    foreach (plant_stucks[i]) begin
      if (plant_stucks[i].site == site) begin
        fakeram_256x128.mem[plant_stucks[i].address][plant_stucks[i].bit_index] = plant_stucks[i].value;
      end
    end
    foreach (plant_flips[i]) begin
      if (!plant_flips[i].done && plant_flips[i].site == site) begin
        fakeram_256x128.mem[plant_flips[i].address][plant_flips[i].bit_index] ^= 1'b1;
        plant_flips[i].done = 1;
      end
    end
    if (plant_counting && ce_in) begin
      plant_accesses[site]++;
    end
  end
endmodule

module ifs_plant_256x64 (
  input logic clk,
  input logic ce_in
);
  import ifs_tb_pkg::*;

  string site;

  initial begin
    site = plant_register($sformatf("%m"), "fakeram_256x64");
  end

  always @(negedge clk) begin
    foreach (plant_stucks[i]) begin
      if (plant_stucks[i].site == site) begin
        fakeram_256x64.mem[plant_stucks[i].address][plant_stucks[i].bit_index] = plant_stucks[i].value;
      end
    end
    foreach (plant_flips[i]) begin
      if (!plant_flips[i].done && plant_flips[i].site == site) begin
        fakeram_256x64.mem[plant_flips[i].address][plant_flips[i].bit_index] ^= 1'b1;
        plant_flips[i].done = 1;
      end
    end
    if (plant_counting && ce_in) begin
      plant_accesses[site]++;
    end
  end
endmodule

module ifs_plant_256x32 (
  input logic clk,
  input logic ce_in
);
  import ifs_tb_pkg::*;

  string site;

  initial begin
    site = plant_register($sformatf("%m"), "fakeram7_256x32");
  end

  always @(negedge clk) begin
    foreach (plant_stucks[i]) begin
      if (plant_stucks[i].site == site) begin
        fakeram7_256x32.mem[plant_stucks[i].address][plant_stucks[i].bit_index] = plant_stucks[i].value;
      end
    end
    foreach (plant_flips[i]) begin
      if (!plant_flips[i].done && plant_flips[i].site == site) begin
        fakeram7_256x32.mem[plant_flips[i].address][plant_flips[i].bit_index] ^= 1'b1;
        plant_flips[i].done = 1;
      end
    end
    if (plant_counting && ce_in) begin
      plant_accesses[site]++;
    end
  end
endmodule

bind fakeram_256x128 ifs_plant_256x128 u_plant (.clk(clk), .ce_in(ce_in));
bind fakeram_256x64 ifs_plant_256x64 u_plant (.clk(clk), .ce_in(ce_in));
bind fakeram7_256x32 ifs_plant_256x32 u_plant (.clk(clk), .ce_in(ce_in));

// BIST select check
// The timing constraints hold every wrapper's select register by case analysis, so the select
// may change only in a cycle in which neither side of the port mux enables the macro.
module ifs_select_check (
  input logic clk,
  input logic sel_q,
  input logic ce,
  input logic bist_ce_q
);
  import ifs_tb_pkg::*;

  string site;
  logic sel_previous;

  initial begin
    site = design_site($sformatf("%m"), "u_select");
    select_checks++;
    sel_previous = 1'b0;
  end

  // Sample between edges, after the wrapper's registers have moved
  always @(negedge clk) begin
    if (checking && sel_q != sel_previous) begin
      select_changes++;
      if (ce || bist_ce_q) begin
        bench_fail($sformatf("%s: BIST select went to %0b with the macro enabled (ce %0b, bist_ce_q %0b)", site, sel_q, ce, bist_ce_q));
      end
    end
    sel_previous = sel_q;
  end
endmodule

// Bind the check into the RTL wrappers, which a flat netlist does not have
`ifndef IFS_FLAT_NETLIST
bind ifs_sram_256x128 ifs_select_check u_select (.clk(clk), .sel_q(sel_q), .ce(ce), .bist_ce_q(bist_ce_q));
bind ifs_sram_256x64 ifs_select_check u_select (.clk(clk), .sel_q(sel_q), .ce(ce), .bist_ce_q(bist_ce_q));
bind ifs_sram_256x32 ifs_select_check u_select (.clk(clk), .sel_q(sel_q), .ce(ce), .bist_ce_q(bist_ce_q));
`endif
