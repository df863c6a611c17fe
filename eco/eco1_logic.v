// ECO 1 logic
// Each port is an attach point of the frozen netlist or a pin of a new flop, named in
// flow/eco1_cells.tcl. Flop outputs arrive inverted, since the kit's scan flops have only QN.
module eco1_logic (
  input  wire       acc_valid,
  input  wire       acc_we_n,
  input  wire [7:0] acc_addr_n,
  input  wire [3:0] acc_wdata_n,
  input  wire       acc_wdata18_n,
  input  wire       scan_mode,
  input  wire       por_n,
  input  wire       por_stage2_n_n,
  input  wire [4:0] state_n,
  input  wire [2:0] cmd_n,
  input  wire       window_n,
  input  wire       wait_n,
  input  wire [1:0] cmd_core_n,
  input  wire [1:0] wait_core_n,
  input  wire [3:0] disable_n,
  input  wire       refused_n,
  input  wire [3:0] rdata_low,
  input  wire       rdata_id,
  input  wire       rdata_status,
  output wire [3:0] disable_d,
  output wire       refused_d,
  output wire       cmd2_now_n,
  output wire       wait_now_n,
  output wire [3:0] rdata_low_d,
  output wire       rdata_id_d,
  output wire       rdata_status_d
);

  wire [7:0] addr = ~acc_addr_n;
  wire [4:0] state = ~state_n;
  wire [2:0] cmd = ~cmd_n;
  wire [1:0] cmd_core = ~cmd_core_n;
  wire [1:0] wait_core = ~wait_core_n;
  wire [3:0] core_disable = ~disable_n;
  wire       window = ~window_n;
  wire       waiting = ~wait_n;
  wire       refused = ~refused_n;

  // Power-on reset of the record, as the synchronizer gives it
  wire rec_rst = scan_mode ? !por_n : por_stage2_n_n;


  // Early terms of each access
  // They hold no access strobe, which comes late through the reset logic and so meets them only
  // in the last gate before each flop and read data pin. The keep attribute holds that cut.
  wire at_disable = addr == 8'h12;
  wire at_id = addr == 8'h00;
  wire at_status = addr == 8'h03;
  (* keep *) wire [3:0] disable_next = (!acc_we_n && at_disable) ? ~acc_wdata_n : core_disable;
  (* keep *) wire status_clear = !acc_we_n && at_status && !acc_wdata18_n;
  (* keep *) wire [3:0] disable_read = {4{acc_we_n && at_disable}} & core_disable;
  (* keep *) wire id_read = acc_we_n && at_id;
  (* keep *) wire status_read = acc_we_n && at_status && refused;

  // CORE_DISABLE and STATUS bit 18
  assign disable_d = rec_rst ? 4'd0 : acc_valid ? disable_next : core_disable;

  // Refusals where a SERVICE would be accepted (S_IDLE is state 1)
  wire idle = state == 5'd1;
  wire refuse_new = idle && cmd[2] && cmd[1:0] == 2'b00 && !window && !waiting && core_disable[cmd_core];
  wire refuse_held = idle && waiting && !window && cmd[2:1] == 2'b00 && core_disable[wait_core];

  assign refused_d = !rec_rst && ((refused && !(acc_valid && status_clear)) || refuse_new || refuse_held);

  assign cmd2_now_n = cmd_n[2] || refuse_new;
  assign wait_now_n = wait_n || refuse_held;

  // Read data of the new fields
  assign rdata_low_d = rdata_low | ({4{acc_valid}} & disable_read);
  assign rdata_id_d = rdata_id || (acc_valid && id_read);
  assign rdata_status_d = rdata_status || (acc_valid && status_read);

endmodule
